# ==============================================================================
# views.mk  Hand-off views of the block and their checks
# ==============================================================================

# BUILD names the run, HANDOFF the folder of its views, which are made from
# the final layout unless HANDOFF_STAGE names another routed stage.
HANDOFF_STAGE   ?= final
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_DB      := $(BUILD)/db/$(HANDOFF_STAGE).odb
HANDOFF_DEF     := $(BUILD)/db/$(HANDOFF_STAGE).def
HANDOFF_GDS     := $(BUILD)/db/$(HANDOFF_STAGE).gds
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
HANDOFF_CHECKS  := $(HANDOFF)/checks
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/report.json

# Every session reads the same database, run-time SRAM views and flow home
HANDOFF_SESSION = VIEWS_DB=$(HANDOFF_DB) CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

# each_corner COMMAND: COMMAND once for every corner, side by side, with the
# corner in $corner. each_mode_and_corner does so for one mode after the
# other, with the mode in $mode. Both fail if any run fails.
define each_corner
	@status=0; jobs=""; \
	for corner in $(HANDOFF_CORNERS); do ( $(1) ) & jobs="$$jobs $$!"; done; \
	for job in $$jobs; do wait $$job || status=1; done; exit $$status
endef

define each_mode_and_corner
	@status=0; for mode in $(HANDOFF_MODES); do jobs=""; \
	    for corner in $(HANDOFF_CORNERS); do ( $(1) ) & jobs="$$jobs $$!"; done; \
	    for job in $$jobs; do wait $$job || status=1; done; \
	done; exit $$status
endef

.PHONY: views views-inputs views-parasitics views-arrivals views-sdc views-liberty views-lef views-layout \
        views-crossing views-divphase views-manifest views-check views-check-lef views-check-liberty \
        views-check-test

views: views-manifest

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

views-inputs:
	@for file in $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef; do \
	    test -f $$file || { echo "views: $$file is missing" >&2; exit 1; }; done
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_CHECKS)

# ------------------------------------------------------------------------------
# Parasitics and netlists
# ------------------------------------------------------------------------------

# The SPEF of each corner is the handed-off layout's extraction of record, which
# sign-off's own extraction equals
views-parasitics: views-inputs $(HANDOFF_CORNERS:%=$(PARASITICS)/$(HANDOFF_STAGE)/%.spef)
	@for corner in $(HANDOFF_CORNERS); do \
	    cp $(PARASITICS)/$(HANDOFF_STAGE)/$$corner.spef $(HANDOFF)/$(TOP)_$$corner.spef || exit 1; done

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The mean clock arrivals are read with the source constraints, one mode and
# corner per session.
views-arrivals: views-parasitics
	$(call each_mode_and_corner,VIEWS_CORNER=$$corner VIEWS_SPEF=$(HANDOFF)/$(TOP)_$$corner.spef \
	    VIEWS_SDC=constraints/$(TOP)_$$mode.sdc VIEWS_ARRIVALS=$(HANDOFF_WORK)/arrivals_$${mode}_$$corner.tsv \
	    $(HANDOFF_SESSION) $(call LAYOUT_RUN,flow/views/arrivals.tcl,$(HANDOFF_WORK)/arrivals_$${mode}_$$corner.log) \
	    || { echo "views: arrivals of $$mode at $$corner failed" >&2; exit 1; })

# Each mode and corner gets standalone constraints and a copy without
# drivers for the timing abstract.
views-sdc: views-arrivals
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/standalone_sdc.py write --sdc constraints/$(TOP)_$$mode.sdc --mode $$mode --corner $$corner \
	        --arrivals $(HANDOFF_WORK)/arrivals_$${mode}_$$corner.tsv --out $(HANDOFF)/$(TOP)_$${mode}_$$corner.sdc \
	        --no-drivers $(HANDOFF_WORK)/$(TOP)_$${mode}_$${corner}_abstract.sdc \
	        --budgets $(HANDOFF_WORK)/budgets_$${mode}_$$corner.tsv || exit 1; \
	done; done
	python3 scripts/standalone_sdc.py report --out $(HANDOFF)/port_budgets.txt \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/budgets_$(mode)_$(corner).tsv))

# ------------------------------------------------------------------------------
# Timing abstracts
# ------------------------------------------------------------------------------

# One corner per session, because with several loaded every view would take
# the slow corner's clock-to-output.
views-liberty: views-sdc
	$(call each_mode_and_corner,VIEWS_CORNER=$$corner VIEWS_SPEF=$(HANDOFF)/$(TOP)_$$corner.spef \
	    VIEWS_SDC=$(HANDOFF_WORK)/$(TOP)_$${mode}_$${corner}_abstract.sdc \
	    VIEWS_LIBRARY=$(TOP)_$${mode}_$$corner VIEWS_LIBERTY=$(HANDOFF)/$(TOP)_$${mode}_$$corner.lib \
	    $(HANDOFF_SESSION) $(call LAYOUT_RUN,flow/views/timing_model.tcl,$(HANDOFF_WORK)/liberty_$${mode}_$$corner.log) \
	    || { echo "views: abstract of $$mode at $$corner failed" >&2; exit 1; })

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

# The router's abstract blocks every layer over the whole die, so the keep-out
# is opened again below met5 from the DEF's routing blockages. The same
# session writes both netlists.
views-lef: views-inputs
	VIEWS_ABSTRACT=$(HANDOFF_WORK)/$(TOP)_router.lef VIEWS_NETLIST=$(HANDOFF)/$(TOP).v \
	    VIEWS_NETLIST_SUPPLIES=$(HANDOFF)/$(TOP)_supplies.v $(HANDOFF_SESSION) \
	    $(call LAYOUT_RUN,flow/views/abstract.tcl,$(HANDOFF_WORK)/abstract.log) \
	    || { tail -5 $(HANDOFF_WORK)/abstract.log >&2; exit 1; }
	python3 scripts/abstract_lef.py --lef $(HANDOFF_WORK)/$(TOP)_router.lef --def $(HANDOFF_DEF) --out $(HANDOFF)/$(TOP).lef

# The flow's GDS has the kit's SRAM layouts merged in already
views-layout: views-inputs
	cp $(HANDOFF_GDS) $(HANDOFF)/$(TOP).gds
	cp $(HANDOFF_DEF) $(HANDOFF)/$(TOP).def
	$(or $(PYTHON_EXE),python3) scripts/gds_macros.py --gds $(HANDOFF)/$(TOP).gds --top $(TOP) --macro $(SRAM) \
	    --def $(HANDOFF)/$(TOP).def --report $(HANDOFF_CHECKS)/gds_macros.txt

# ------------------------------------------------------------------------------
# Crossing report and divider phase
# ------------------------------------------------------------------------------

HANDOFF_CROSSING := $(HANDOFF)/crossings

views-crossing: views-inputs $(CROSSING_CORNERS:%=$(PARASITICS)/$(HANDOFF_STAGE)/%.spef)
	@mkdir -p $(HANDOFF_CROSSING)
	@status=0; jobs=""; for corner in $(CROSSING_CORNERS); do \
	    ( CROSSING_CORNER=$$corner CROSSING_DB=$(HANDOFF_DB) CROSSING_TABLE=$(HANDOFF_CROSSING)/$$corner.tsv \
	        CROSSING_SPEF=$(PARASITICS)/$(HANDOFF_STAGE)/$$corner.spef CEQ_SDC=$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) \
	        CEQ_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	        $(call LAYOUT_RUN,scripts/crossing_report.tcl,$(HANDOFF_WORK)/crossing_$$corner.log) \
	        || { grep -i error $(HANDOFF_WORK)/crossing_$$corner.log >&2; exit 1; } ) & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; exit $$status
	python3 scripts/crossing_summary.py $(CROSSING_CORNERS:%=$(HANDOFF_CROSSING)/%.tsv) --database $(HANDOFF_DB) \
	    --full $(HANDOFF_CROSSING)/crossings.txt --excerpt $(HANDOFF_CROSSING)/excerpt.txt

# The simulation works in build/bench/divphase, whose logs are copied here
views-divphase: views-inputs
	@mkdir -p $(HANDOFF)/divphase
	@$(if $(DIVPHASE_COMMAND),,echo "views: no divider phase command line is set" >&2; exit 1)
	$(DIVPHASE_COMMAND) > $(HANDOFF)/divphase/divphase.txt 2>&1; status=$$?; \
	    cp build/bench/divphase/verilator.log build/bench/divphase/four_state.log $(HANDOFF)/divphase/ || status=1; \
	    tail -1 $(HANDOFF)/divphase/divphase.txt; exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

define check_lef
	@mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/check_lef.py --lef $(HANDOFF)/$(TOP).lef --def $(HANDOFF)/$(TOP).def \
	    --report $(HANDOFF_CHECKS)/lef.txt
endef

# Flat port arcs of each mode and corner, timed with the abstract's own
# constraints, against the abstract's tables, and the views' mean clock
# arrivals against sign-off's of the same layout
define check_liberty
	@mkdir -p $(HANDOFF_CHECKS)
	$(call each_mode_and_corner,VIEWS_CORNER=$$corner VIEWS_SPEF=$(HANDOFF)/$(TOP)_$$corner.spef \
	    VIEWS_SDC=$(HANDOFF_WORK)/$(TOP)_$${mode}_$${corner}_abstract.sdc \
	    VIEWS_FLAT_ARCS=$(HANDOFF_WORK)/flat_$${mode}_$$corner.tsv \
	    $(HANDOFF_SESSION) $(call LAYOUT_RUN,flow/views/flat_arcs.tcl,$(HANDOFF_WORK)/flat_$${mode}_$$corner.log) \
	    || { echo "views: flat arcs of $$mode at $$corner failed" >&2; exit 1; })
	python3 scripts/check_liberty.py --folder $(HANDOFF) --work $(HANDOFF_WORK) --top $(TOP) \
	    --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --signoff $(HANDOFF_SIGNOFF) \
	    --report $(HANDOFF_CHECKS)/liberty.txt
endef

views-check: views-check-lef views-check-liberty

views-check-lef:
	$(check_lef)

views-check-liberty:
	$(check_liberty)

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

# The checks run here too, so that their reports are listed in the manifest
views-manifest: views-liberty views-lef views-layout views-crossing views-divphase
	$(check_lef)
	$(check_liberty)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run $(BUILD) --database $(HANDOFF_DB)

# Both checks must fail on a pin moved by 2 um, on one arc shifted by 50 ps,
# on a sign-off arrival moved by 20 ps and without the sign-off report
views-check-test:
	python3 scripts/check_lef.py --self-test --lef $(HANDOFF)/$(TOP).lef --def $(HANDOFF)/$(TOP).def
	python3 scripts/check_liberty.py --self-test --folder $(HANDOFF) --work $(HANDOFF_WORK) --top $(TOP) \
	    --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --signoff $(HANDOFF_SIGNOFF)
