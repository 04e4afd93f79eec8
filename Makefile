# ==============================================================================
# Makefile  Build targets of ourense_ceq
# ==============================================================================

include tools/tools.mk

BUILD       := $(CURDIR)/build/flow
SYNTH_DIR   := $(BUILD)/synth
VIEWS_DIR   := $(BUILD)/views
STAMPS      := $(BUILD)/stamps
DB_DIR      := $(BUILD)/db
LAYOUT_WORK := $(BUILD)/layout
RESULTS     := $(LAYOUT_WORK)/results/sky130hd/ourense_ceq/base

TOP         := ourense_ceq
FUNC_SDC    := constraints/ourense_ceq_func.sdc
SHIFT_SDC   := constraints/ourense_ceq_shift.sdc
SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

NETLIST     ?= $(SYNTH_DIR)/netlist.v

RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOOR_INPUTS := flow/config.mk flow/pins.tcl flow/floorplan.tcl flow/macros.tcl flow/regions.tcl \
                flow/pdn.tcl flow/fastroute.tcl $(FUNC_SDC)
PLACE_INPUTS := flow/config.mk flow/global_place.tcl flow/scan_stitch.tcl flow/padding.tcl \
                tools/copy_registers_on.tcl tools/copy_registers_off.tcl
CTS_INPUTS   := flow/config.mk flow/post_cts.tcl flow/clock_tree.tcl flow/padding.tcl tools/tools.mk

.PHONY: all synth timing-place timing-cts timing-route timing-shift clock-report floorplan place cts route gds early check-floorplan check-floorplan-test picture equivalence \
        crossing-report bench divphase reset-x scan-shift routed-check flow-check flow-check-test ci units clean FORCE
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksum of a stage's inputs and is rewritten only when the
# checksum changes, so a stage is redone only when its inputs' content does.
define content_stamp
	@mkdir -p $(STAMPS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(STAMPS)/floorplan: $(NETLIST) $(FLOOR_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/place: $(DB_DIR)/floorplan.odb $(PLACE_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/cts: $(DB_DIR)/placed.odb $(CTS_INPUTS) FORCE
	$(content_stamp)

FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/netlist.v

$(SYNTH_DIR)/netlist.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)/run
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/run/files.f
	$(call SYNTHESIZE,$(TOP),$(SYNTH_DIR)/run/files.f,$(FUNC_SDC),$(SYNTH_DIR)/run)
	@if cmp -s $(SYNTH_DIR)/run/netlist.v $@; then touch -r $@ $(SYNTH_DIR)/run/netlist.v; else cp $(SYNTH_DIR)/run/netlist.v $@; fi
	python3 scripts/unit_cells.py $(SYNTH_DIR)/run/netlist.v > $(SYNTH_DIR)/units.txt
	@cat $(SYNTH_DIR)/units.txt

# ------------------------------------------------------------------------------
# Run-time views
# ------------------------------------------------------------------------------

# The SRAM's own 0.04 ns pin slew limit would stop slew repair at the slow
# corner, and its LEF has no antenna gate areas, so the flow reads copies.
$(VIEWS_DIR)/$(SRAM).lib: $(KIT_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(VIEWS_DIR)
	sed '/^ *max_transition *: *0.04 *;/d' $< > $@

$(VIEWS_DIR)/$(SRAM).lef: $(KIT_SRAM)/lef/$(SRAM).lef
	@mkdir -p $(VIEWS_DIR)
	awk '{print} /DIRECTION INPUT ;/ {print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

VIEWS := $(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The flow copies the netlist and constraints in place of its own synthesis,
# which -o keeps it from rerunning.
SKIP_FLOW_SYNTH = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

floorplan: $(DB_DIR)/floorplan.odb

$(DB_DIR)/floorplan.odb: $(STAMPS)/floorplan $(VIEWS)
	@mkdir -p $(RESULTS) $(DB_DIR)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	$(call LAYOUT_WRITE_DEF,$@,$(DB_DIR)/floorplan.def)

place: $(DB_DIR)/placed.def

$(DB_DIR)/placed.odb: $(STAMPS)/place
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) place place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_place.odb $@

$(DB_DIR)/placed.def: $(DB_DIR)/placed.odb
	$(call LAYOUT_WRITE_DEF,$<,$@)

cts: $(DB_DIR)/cts.def

$(DB_DIR)/cts.odb: $(STAMPS)/cts
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) cts
	cp $(RESULTS)/4_cts.odb $@

$(DB_DIR)/cts.def: $(DB_DIR)/cts.odb
	$(call LAYOUT_WRITE_DEF,$<,$@)

# Routing, the ECO stage and the GDS follow the clock tree stage by file
# times, without stamps of their own. The ECO stage repairs setup on the routed
# database with the kit's maximum RC extraction, and the GDS is made from its
# result.
route: $(DB_DIR)/routed.def

$(DB_DIR)/routed_flow.odb: $(DB_DIR)/cts.odb
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) route
	cp $(RESULTS)/5_route.odb $@

$(DB_DIR)/routed.odb: $(DB_DIR)/routed_flow.odb flow/eco.tcl flow/fastroute.tcl flow/padding.tcl
	ECO_IN=$< ECO_OUT=$@.new ECO_REPORT=$(BUILD)/eco.txt CEQ_SDC=$(CURDIR)/$(FUNC_SDC) \
	    CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	    ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" \
	    $(call LAYOUT_RUN,flow/eco.tcl,$(BUILD)/eco.log) || { tail -5 $(BUILD)/eco.log >&2; exit 1; }
	cat $(BUILD)/eco.txt
	mv $@.new $@
	cp $@ $(RESULTS)/5_route.odb

$(DB_DIR)/routed.def: $(DB_DIR)/routed.odb
	$(call LAYOUT_WRITE_DEF,$<,$@)

gds: $(DB_DIR)/final.gds $(DB_DIR)/final.def

$(DB_DIR)/final.gds: $(DB_DIR)/routed.odb
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) finish
	cp $(RESULTS)/6_final.gds $@
	cp $(RESULTS)/6_final.odb $(DB_DIR)/final.odb

$(DB_DIR)/final.def: $(DB_DIR)/final.gds
	$(call LAYOUT_WRITE_DEF,$(DB_DIR)/final.odb,$@)

# Slow-corner timing of a saved stage with the sign-off constraints
timing-place: $(DB_DIR)/placed.odb
	STAGE_DB=$< CEQ_SDC=$(CURDIR)/$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_place.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_place.txt

timing-cts: $(DB_DIR)/cts.odb
	STAGE_DB=$< CLOCK_TREE_BUILT=1 CEQ_SDC=$(CURDIR)/$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_cts.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_cts.txt

timing-route: $(DB_DIR)/routed.odb
	STAGE_DB=$< CLOCK_TREE_BUILT=1 STAGE_ROUTED=1 CEQ_SDC=$(CURDIR)/$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_route.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_route.txt

timing-shift: $(DB_DIR)/routed.odb
	STAGE_DB=$< CLOCK_TREE_BUILT=1 STAGE_ROUTED=1 CEQ_SDC=$(CURDIR)/$(SHIFT_SDC) CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_shift.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_shift.txt

# ------------------------------------------------------------------------------
# Crossing report
# ------------------------------------------------------------------------------

CROSSING_DIR     := $(CURDIR)/build/crossing
CROSSING_DB      ?= $(firstword $(wildcard build/flow/db/routed.odb) build/flow/db/cts.odb)
CROSSING_CORNERS := ss_100C_1v60 ff_n40C_1v95

crossing-report: $(CROSSING_CORNERS:%=$(CROSSING_DIR)/%.tsv)
	python3 scripts/crossing_summary.py $^ --database $(CROSSING_DB) \
	    --full $(CROSSING_DIR)/crossings.txt --excerpt signoff/reports/crossings.txt

# Each corner is timed in a session of its own and afresh on every call,
# because the database can change under the same name.
$(CROSSING_DIR)/%.tsv: $(VIEWS) FORCE
	@mkdir -p $(CROSSING_DIR)
	CROSSING_CORNER=$* CROSSING_DB=$(CROSSING_DB) CROSSING_TABLE=$@ CEQ_SDC=$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) \
	    FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	    $(call LAYOUT_RUN,scripts/crossing_report.tcl,$(CROSSING_DIR)/$*.log) \
	    || { grep -i error $(CROSSING_DIR)/$*.log >&2; exit 1; }

# Insertion delay and skew of the clock trees at both corners, on the tree
# stage unless another database is named (CLOCK_REPORT_ROUTED=1 extracts)
CLOCK_REPORT_DB     ?= $(DB_DIR)/cts.odb
CLOCK_REPORT_ROUTED ?= 0

clock-report: $(CLOCK_REPORT_DB)
	@status=0; for corner in slow fast; do \
	    STAGE_DB=$< STAGE_ROUTED=$(CLOCK_REPORT_ROUTED) CORNER=$$corner CEQ_SDC=$(CURDIR)/$(FUNC_SDC) \
	        CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	        $(call LAYOUT_RUN,scripts/clock_report.tcl,$(BUILD)/clock_report_$$corner.txt) || status=1; \
	    sed -n '/^clock_report:/,$$p' $(BUILD)/clock_report_$$corner.txt; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Signal nets without wires on the routed database
routed-check: $(DB_DIR)/routed.odb
	STAGE_DB=$< $(call LAYOUT_RUN,flow/check_routed.tcl,$(BUILD)/unrouted.txt)
	@tail -1 $(BUILD)/unrouted.txt

flow-check: routed-check timing-route timing-shift
	python3 scripts/check_flow.py --build $(BUILD) --pending signoff/pending

# The check must fail on router violations left by the ECO stage
FLOW_CHECK_TEST := $(BUILD)/flow_check_test
ROUTE_METRICS   := layout/logs/sky130hd/$(TOP)/base/5_2_route.json

flow-check-test: flow-check
	rm -rf $(FLOW_CHECK_TEST)
	mkdir -p $(FLOW_CHECK_TEST)/$(dir $(ROUTE_METRICS))
	cp $(BUILD)/$(ROUTE_METRICS) $(FLOW_CHECK_TEST)/$(ROUTE_METRICS)
	cp $(BUILD)/unrouted.txt $(BUILD)/timing_route.txt $(BUILD)/timing_shift.txt $(FLOW_CHECK_TEST)
	sed 's/^router violations .*/router violations 3/' $(BUILD)/eco.txt > $(FLOW_CHECK_TEST)/eco.txt
	! python3 scripts/check_flow.py --build $(FLOW_CHECK_TEST) --pending signoff/pending

ci:
	scripts/ci.sh

units:
	@for unit in tests/unit/*/run.sh; do bash $$unit || exit 1; done

early: $(DB_DIR)/placed.def
	signoff run signoff/ourense_ceq.toml --early $< --out $(BUILD)/early

check-floorplan: $(DB_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	    --report $(BUILD)/check_floorplan.txt

# The check must fail on a macro moved into the keep-out and on a missing DEF
check-floorplan-test: $(DB_DIR)/placed.def
	python3 scripts/check_floorplan.py --self-test --def $< --config flow/config.mk

PICTURE_DEF ?= $(DB_DIR)/placed.def

picture: $(PICTURE_DEF) $(VIEWS)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(BUILD)/placement.png CEQ_VIEWS=$(VIEWS_DIR) \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The routed netlist is proved against the RTL, with a fresh synthesis of the
# RTL as a guide. The checker refuses a path through a symbolic link, so it
# works under the real path of build/eq. EQUIVALENCE_NETLIST may name another
# netlist of the layout in place of the one written from routed.odb.
EQUIVALENCE_DIR     := $(or $(realpath build),$(CURDIR)/build)/eq/$(notdir $(patsubst %/,%,$(BUILD)))
EQUIVALENCE_NETLIST ?= $(EQUIVALENCE_DIR)/routed.v

equivalence:
	rm -rf $(EQUIVALENCE_DIR)/synth $(EQUIVALENCE_DIR)/inputs $(EQUIVALENCE_DIR)/job.yaml $(EQUIVALENCE_DIR)/report.json
	@mkdir -p $(EQUIVALENCE_DIR)/synth $(EQUIVALENCE_DIR)/inputs
	printf '%s\n' $(abspath $(RTL_FILES)) > $(EQUIVALENCE_DIR)/synth/files.f
	$(call SYNTHESIZE,$(TOP),$(EQUIVALENCE_DIR)/synth/files.f,$(FUNC_SDC),$(EQUIVALENCE_DIR)/synth,$(EQUIVALENCE_DIR)/inputs/stages)
	@cmp -s $(EQUIVALENCE_DIR)/synth/netlist.v $(SYNTH_DIR)/netlist.v || \
	    echo "equivalence: the RTL no longer gives $(SYNTH_DIR)/netlist.v" >&2
	$(call EQUIVALENCE_REFERENCE,$(TOP),$(abspath $(RTL_FILES)),$(EQUIVALENCE_DIR))
ifeq ($(EQUIVALENCE_NETLIST),$(EQUIVALENCE_DIR)/routed.v)
	@test -f $(DB_DIR)/routed.odb || { echo "equivalence: $(DB_DIR)/routed.odb is missing" >&2; exit 1; }
	$(call EQUIVALENCE_WRITE_NETLIST,$(DB_DIR)/routed.odb,$(EQUIVALENCE_NETLIST))
endif
	$(call EQUIVALENCE_JOB,$(TOP),$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_DIR))
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR))

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The command lines are set in tools/tools.mk with the testbench
bench:
	@mkdir -p build/bench
	$(if $(BENCH_COMMAND),$(BENCH_COMMAND),@echo "bench: no command line is set" >&2; exit 1)

divphase:
	@mkdir -p build/bench
	$(if $(DIVPHASE_COMMAND),$(DIVPHASE_COMMAND),@echo "divphase: no command line is set" >&2; exit 1)

reset-x:
	@mkdir -p build/bench
	$(if $(RESET_X_COMMAND),$(RESET_X_COMMAND),@echo "reset-x: no command line is set" >&2; exit 1)

# Shift through every chain of the latest saved placement or routing
scan-shift:
	STITCH_LOG=$(LAYOUT_WORK)/logs/sky130hd/$(TOP)/base/3_3_place_gp.log $(SCAN_SHIFT_TOOLS) tests/scan/run.sh

clean:
	rm -rf $(BUILD)
