# ==============================================================================
# Makefile  Build targets of ourense_ceq
# ==============================================================================

include tools/tools.mk
include tools/tests.mk

# CLOCK_TRUNKS = 1 builds the trial clock distribution with trunks and the
# floorplan that goes with it, and CLOCK_TRUNKS = 2 the trial with trunks for
# clk_core and for clk_div2's crossing registers alone, each in a build folder
# of its own
export CLOCK_TRUNKS ?= 0
BUILD       := $(CURDIR)/build/flow$(if $(filter 1,$(CLOCK_TRUNKS)),_trunks)$(if $(filter 2,$(CLOCK_TRUNKS)),_hybrid)
SYNTH_DIR   := $(BUILD)/synth
VIEWS_DIR   := $(BUILD)/views
STAMPS      := $(BUILD)/stamps
DB_DIR      := $(BUILD)/db
LAYOUT_WORK := $(BUILD)/layout
RESULTS     := $(LAYOUT_WORK)/results/sky130hd/ourense_ceq/base
TREE_TRIALS := $(BUILD)/tree_trials.txt

TOP         := ourense_ceq
FUNC_SDC    := constraints/ourense_ceq_func.sdc
SHIFT_SDC   := constraints/ourense_ceq_shift.sdc
SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

NETLIST     ?= $(SYNTH_DIR)/netlist.v

RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The SRAM's own 0.04 ns pin slew limit would stop slew repair at the slow
# corner, and its LEF has no antenna gate areas, so the flow reads copies.
# Placement and the clock tree read a copy without pin limits. The ECO stage
# reads one that holds every SRAM input but the clocks to 0.30 ns. A kit
# buffer of size 2 or more gives 0.10 to 0.17 ns at ss into one pin and 20 fF
# of wire, and routes into the macros' crowded pin edges measured up to
# 0.25 ns from a buffer at the pin (R27, R29). With the limit at placement, the
# clk_div2 tree came out 0.8 ns slower on R21's placement than on one placed
# without it.
SRAM_INPUT_SLEW := 0.300
SRAM_INPUT_LIB  := $(VIEWS_DIR)/$(SRAM)_inputs.lib

FLOOR_INPUTS := flow/config.mk flow/pins.tcl flow/floorplan.tcl flow/macros.tcl flow/regions.tcl \
                flow/pdn.tcl flow/fastroute.tcl $(FUNC_SDC)
PLACE_INPUTS := flow/config.mk flow/spares.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/padding.tcl \
                tools/copy_registers_on.tcl tools/copy_registers_off.tcl
CTS_INPUTS   := flow/config.mk flow/pre_cts.tcl flow/clock_trunks.tcl flow/post_cts.tcl flow/clock_tree.tcl \
                flow/trunk_trims.tcl flow/padding.tcl tools/tools.mk
ROUTE_INPUTS := flow/config.mk flow/fastroute.tcl flow/padding.tcl tools/tools.mk
ECO_INPUTS   := flow/eco.tcl flow/clock_trims.tcl flow/clock_tails.tcl flow/fastroute.tcl flow/padding.tcl flow/extract.tcl flow/read_parasitics.tcl \
                $(FUNC_SDC) tools/tools.mk
GDS_INPUTS   := flow/config.mk tools/tools.mk

.PHONY: all array-order array-order-test synth parasitics timing-place timing-cts timing-route timing-shift timing-route-fast timing-shift-fast clock-report clock-report-test floorplan place cts route gds early check-floorplan check-floorplan-test picture equivalence \
        crossing-report bench divphase reset-x scan-shift routed-check flow-check flow-check-test ci units clean FORCE \
        check-utilization signoff freeze-equivalence freeze-equivalence-units despreader-proof \
        solver-flush-check
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksum of a stage's inputs and is rewritten only when the
# checksum changes, so a stage is redone only when its inputs' content does.
# The stamps are worked out under make -n too (+), or a dry run would plan
# every stage. A stamp that changes in a dry run stays changed, so its stage is
# redone by the next real run even if the input is set back.
define content_stamp
	+@mkdir -p $(STAMPS)
	+@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(STAMPS)/floorplan: $(NETLIST) $(FLOOR_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/place: $(DB_DIR)/floorplan.odb $(PLACE_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/trials: $(DB_DIR)/placed.odb flow/tree_trial.tcl flow/padding.tcl tools/tools.mk FORCE
	$(content_stamp)

$(STAMPS)/cts: $(DB_DIR)/placed.odb $(TREE_TRIALS) $(CTS_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/route: $(DB_DIR)/cts.odb $(ROUTE_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/eco: $(DB_DIR)/routed_flow.odb $(ECO_INPUTS) $(SRAM_INPUT_LIB) FORCE
	$(content_stamp)

$(STAMPS)/gds: $(DB_DIR)/routed.odb $(GDS_INPUTS) FORCE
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

$(VIEWS_DIR)/$(SRAM).lib: $(KIT_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(VIEWS_DIR)
	sed '/^ *max_transition *: *0.04 *;/d' $< > $@

$(SRAM_INPUT_LIB): $(KIT_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib Makefile
	@mkdir -p $(VIEWS_DIR)
	awk '/^ *max_transition *: *0.04 *;/ {next} \
	     /^    (bus|pin)\(/ {group = $$0} \
	     {print} \
	     /^ *direction *: *input *;/ && group !~ /clk[01]/ {print "        max_transition : $(SRAM_INPUT_SLEW) ;"}' $< > $@.new
	@test $$(grep -c 'max_transition : $(SRAM_INPUT_SLEW) ;' $@.new) -eq 7 || { echo "expected 7 SRAM input groups in $@" >&2; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

floorplan: $(DB_DIR)/floorplan.def

$(DB_DIR)/floorplan.odb: $(STAMPS)/floorplan $(VIEWS)
	@mkdir -p $(RESULTS) $(DB_DIR)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(DB_DIR)/floorplan.def: $(DB_DIR)/floorplan.odb
	$(call LAYOUT_WRITE_DEF,$<,$@)

place: $(DB_DIR)/placed.def

$(DB_DIR)/placed.odb: $(STAMPS)/place
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) place place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_place.odb $@

$(DB_DIR)/placed.def: $(DB_DIR)/placed.odb
	$(call LAYOUT_WRITE_DEF,$<,$@)

cts: $(DB_DIR)/cts.def

# A clock tree is tried at each cluster diameter on the placed layout, each in
# a session of its own, and the clock-tree stage builds the one whose clk_div2
# tree is the least deep. The trials are listed by depth.
CLOCK_TREE_DIAMETER = $(word 2,$(shell head -1 $(TREE_TRIALS) 2>/dev/null))
$(TREE_TRIALS): $(STAMPS)/trials
	rm -rf $(BUILD)/trials
	mkdir -p $(BUILD)/trials
	printf '%s\n' $(CLOCK_TREE_DIAMETERS) | xargs -P 4 -I {} sh -c \
	    'TRIAL_DIAMETER={} TRIAL_DB=$(RESULTS)/3_place.odb TRIAL_SDC=$(RESULTS)/3_place.sdc \
	     TRIAL_OUT=$(BUILD)/trials/{}.txt PDK_ROOT=$(PDK_ROOT) \
	     $(TREE_TRIAL) > $(BUILD)/trials/{}.log 2>&1'
	test $$(cat $(BUILD)/trials/*.txt | wc -l) -eq $(words $(CLOCK_TREE_DIAMETERS))
	sort -g -k 4 $(BUILD)/trials/*.txt > $@
	cat $@

$(DB_DIR)/cts.odb: $(STAMPS)/cts
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	test -n "$(CLOCK_TREE_DIAMETER)"
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) cts
	cp $(RESULTS)/4_cts.odb $@

$(DB_DIR)/cts.def: $(DB_DIR)/cts.odb
	$(call LAYOUT_WRITE_DEF,$<,$@)

# The ECO stage repairs setup on the routed database with the kit's maximum RC
# extraction, and the GDS is made from its result. The flow's own results are
# removed first, because the flow goes by file times and would keep them after
# a change to the settings alone.
route: $(DB_DIR)/routed.def

$(DB_DIR)/routed_flow.odb: $(STAMPS)/route
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) route
	cp $(RESULTS)/5_route.odb $@

$(DB_DIR)/routed.odb: $(STAMPS)/eco
	ECO_IN=$(DB_DIR)/routed_flow.odb ECO_OUT=$@.new ECO_REPORT=$(BUILD)/eco.txt CEQ_SDC=$(CURDIR)/$(FUNC_SDC) \
	    CEQ_SRAM_LIB=$(SRAM_INPUT_LIB) SRAM_INPUT_SLEW=$(SRAM_INPUT_SLEW) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	    CEQ_VIEWS=$(VIEWS_DIR) EXTRACT_COMMAND="$(EXTRACT_COMMAND)" \
	    ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" \
	    $(call LAYOUT_RUN,flow/eco.tcl,$(BUILD)/eco.log) || { tail -5 $(BUILD)/eco.log >&2; exit 1; }
	cat $(BUILD)/eco.txt
	mv $@.new $@
	cp $@ $(RESULTS)/5_route.odb

$(DB_DIR)/routed.def: $(DB_DIR)/routed.odb
	$(call LAYOUT_WRITE_DEF,$<,$@)

gds: $(DB_DIR)/final.gds $(DB_DIR)/final.def

# The flow's copy of the routed database is renewed, so that the GDS is made
# from the ECO stage's result whatever the file times in the flow's folder.
$(DB_DIR)/final.gds: $(STAMPS)/gds
	rm -f $(RESULTS)/6_*
	cp $(DB_DIR)/routed.odb $(RESULTS)/5_route.odb
	$(LAYOUT_FLOW) $(SKIP_FLOW_SYNTH) finish
	cp $(RESULTS)/6_final.gds $@
	cp $(RESULTS)/6_final.odb $(DB_DIR)/final.odb

$(DB_DIR)/final.def: $(DB_DIR)/final.gds
	$(call LAYOUT_WRITE_DEF,$(DB_DIR)/final.odb,$@)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Every figure of record at a corner is timed on one extraction of that corner,
# made as sign-off makes it: the DEF read back with the platform's LEFs, the
# kit's calibre rules of the corner and the kit's nominal cut resistances. The
# router's own extraction of R43 gave the clock trunks 9% less capacitance
# than sign-off's, so OpenROAD extracts (runs/r10_extraction.rst). A routed
# stage's parasitics are build/flow/parasitics/STAGE/CORNER.spef.
PARASITICS      := $(BUILD)/parasitics
EXTRACT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ROUTED_STAGES   := routed final
EXTRACT_COMMAND := openroad -no_splash -no_init -threads 4 -exit $(CURDIR)/flow/extract.tcl

# stage_spef DATABASE CORNER: the parasitics of a routed stage, empty for
# an unrouted one
stage_spef = $(if $(filter $(ROUTED_STAGES),$(basename $(notdir $(1)))),$(PARASITICS)/$(basename $(notdir $(1)))/$(2).spef)

define extract_corner
$(PARASITICS)/%/$(1).spef: $(DB_DIR)/%.def $(VIEWS) flow/extract.tcl
	@mkdir -p $$(@D)
	EXTRACT_DEF=$$< EXTRACT_CORNER=$(1) EXTRACT_SPEF=$$@ CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(EXTRACT_COMMAND) > $$@.log 2>&1 || { tail -3 $$@.log >&2; exit 1; }
	@grep '^extract: $(1),' $$@.log
endef
$(foreach corner,$(EXTRACT_CORNERS),$(eval $(call extract_corner,$(corner))))

# Kept when a report's pattern rule asked for them. The script writes each
# file whole or not at all.
.PRECIOUS: $(PARASITICS)/%.spef

parasitics: $(foreach corner,$(EXTRACT_CORNERS),$(PARASITICS)/routed/$(corner).spef)

# Slow-corner timing of a saved stage with the sign-off constraints, one
# mode per session
timing-place: $(DB_DIR)/placed.odb
	STAGE_DB=$< CEQ_SDC=$(CURDIR)/$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_place.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_place.txt

timing-cts: $(DB_DIR)/cts.odb
	STAGE_DB=$< CLOCK_TREE_BUILT=1 CEQ_SDC=$(CURDIR)/$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_cts.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_cts.txt

timing-route: $(DB_DIR)/routed.odb $(PARASITICS)/routed/ss_100C_1v60.spef
	STAGE_DB=$< STAGE_SPEF=$(word 2,$^) CLOCK_TREE_BUILT=1 STAGE_ROUTED=1 SRAM_INPUT_SLEW=$(SRAM_INPUT_SLEW) \
	    CEQ_SDC=$(CURDIR)/$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) CEQ_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_route.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_route.txt

timing-shift: $(DB_DIR)/routed.odb $(PARASITICS)/routed/ss_100C_1v60.spef
	STAGE_DB=$< STAGE_SPEF=$(word 2,$^) CLOCK_TREE_BUILT=1 STAGE_ROUTED=1 CEQ_SDC=$(CURDIR)/$(SHIFT_SDC) \
	    CEQ_VIEWS=$(VIEWS_DIR) CEQ_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_shift.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_shift.txt

# Fast-corner timing of the routed layout in both modes, each in a session of
# its own on the ff extraction, for hold
timing-route-fast: $(DB_DIR)/routed.odb $(PARASITICS)/routed/ff_n40C_1v95.spef
	STAGE_DB=$< STAGE_SPEF=$(word 2,$^) CORNER=fast CLOCK_TREE_BUILT=1 STAGE_ROUTED=1 CEQ_SDC=$(CURDIR)/$(FUNC_SDC) \
	    CEQ_VIEWS=$(VIEWS_DIR) CEQ_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_route_fast.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_route_fast.txt

timing-shift-fast: $(DB_DIR)/routed.odb $(PARASITICS)/routed/ff_n40C_1v95.spef
	STAGE_DB=$< STAGE_SPEF=$(word 2,$^) CORNER=fast CLOCK_TREE_BUILT=1 STAGE_ROUTED=1 CEQ_SDC=$(CURDIR)/$(SHIFT_SDC) \
	    CEQ_VIEWS=$(VIEWS_DIR) CEQ_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	    $(call LAYOUT_RUN,flow/report_timing.tcl,$(BUILD)/timing_shift_fast.txt)
	@sed -n '/per capturing clock/,/^$$/p' $(BUILD)/timing_shift_fast.txt

# ------------------------------------------------------------------------------
# Clock and crossing reports
# ------------------------------------------------------------------------------

REPORTS := $(BUILD)/reports/base

CROSSING_DB      ?= $(firstword $(wildcard $(DB_DIR)/routed.odb) $(DB_DIR)/cts.odb)
CROSSING_DIR     := $(REPORTS)/crossing
CROSSING_EXCERPT := signoff/reports/crossings.txt
CROSSING_CORNERS := ss_100C_1v60 ff_n40C_1v95

crossing-report: $(CROSSING_CORNERS:%=$(CROSSING_DIR)/%.tsv)
	python3 scripts/crossing_summary.py $^ --database $(CROSSING_DB) \
	    --full $(CROSSING_DIR)/crossings.txt --excerpt $(CROSSING_EXCERPT) --generator "make crossing-report"

# Each corner is timed in a session of its own and afresh on every call,
# because the database can change under the same name.
$(CROSSING_DIR)/%.tsv: $(VIEWS) $(call stage_spef,$(CROSSING_DB),%) FORCE
	@mkdir -p $(CROSSING_DIR)
	CROSSING_CORNER=$* CROSSING_DB=$(CROSSING_DB) CROSSING_SPEF=$(call stage_spef,$(CROSSING_DB),$*) CROSSING_TABLE=$@ \
	    CEQ_SDC=$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) CEQ_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	    $(call LAYOUT_RUN,scripts/crossing_report.tcl,$(CROSSING_DIR)/$*.log) \
	    || { grep -i error $(CROSSING_DIR)/$*.log >&2; exit 1; }

# Insertion delay and skew of the clock trees at both corners, on the tree
# stage unless another database is named. A routed stage (CLOCK_REPORT_ROUTED=1)
# is timed on its extraction at each corner.
CLOCK_REPORT_DB     ?= $(DB_DIR)/cts.odb
CLOCK_REPORT_ROUTED ?= 0
CLOCK_REPORT_DIR    := $(REPORTS)
CLOCK_REPORT_SPEFS   = $(if $(filter 1,$(CLOCK_REPORT_ROUTED)),$(or $(strip $(call stage_spef,$(CLOCK_REPORT_DB),ss_100C_1v60) \
                       $(call stage_spef,$(CLOCK_REPORT_DB),ff_n40C_1v95)),$(error $(CLOCK_REPORT_DB) is no routed stage)))

clock-report: $(CLOCK_REPORT_DB) $(CLOCK_REPORT_SPEFS)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; for corner in slow fast; do \
	    spef=$(call stage_spef,$(CLOCK_REPORT_DB),ss_100C_1v60); \
	    test $$corner = fast && spef=$(call stage_spef,$(CLOCK_REPORT_DB),ff_n40C_1v95); \
	    STAGE_DB=$< STAGE_ROUTED=$(CLOCK_REPORT_ROUTED) STAGE_SPEF=$$spef CORNER=$$corner CEQ_SDC=$(CURDIR)/$(FUNC_SDC) \
	        CEQ_VIEWS=$(VIEWS_DIR) CEQ_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	        CLOCK_REPORT_SINKS=$(CLOCK_REPORT_DIR)/clock_sinks_$$corner.tsv CLOCK_REPORT_PENDING=$(CURDIR)/signoff/pending \
	        $(call LAYOUT_RUN,scripts/clock_report.tcl,$(CLOCK_REPORT_DIR)/clock_report_$$corner.txt) || status=1; \
	    sed -n '/^clock_report:/,$$p' $(CLOCK_REPORT_DIR)/clock_report_$$corner.txt; \
	done; exit $$status

# The report must fail at the fast corner, which has no insertion limit, with
# the skew limit lowered under every domain's skew, and name pclk among the
# misses. With every skew key in a pending list it must pass with them open.
CLOCK_REPORT_TEST := $(BUILD)/clock_report_test
CLOCK_REPORT_FAST  = STAGE_DB=$(CLOCK_REPORT_DB) STAGE_ROUTED=$(CLOCK_REPORT_ROUTED) \
                     STAGE_SPEF=$(call stage_spef,$(CLOCK_REPORT_DB),ff_n40C_1v95) CORNER=fast \
                     CEQ_SDC=$(CURDIR)/$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) CEQ_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
                     CLOCK_REPORT_SKEW_LIMIT=0.0

clock-report-test: $(CLOCK_REPORT_DB) $(CLOCK_REPORT_SPEFS)
	rm -rf $(CLOCK_REPORT_TEST)
	mkdir -p $(CLOCK_REPORT_TEST)
	! $(CLOCK_REPORT_FAST) CLOCK_REPORT_PENDING=$(CURDIR)/signoff/pending \
	    $(call LAYOUT_RUN,scripts/clock_report.tcl,$(CLOCK_REPORT_TEST)/tight.txt)
	grep -E '^pclk +[0-9]+ .* MISS$$' $(CLOCK_REPORT_TEST)/tight.txt
	grep -E '^clock_report: [0-9]+ target\(s\) missed at the fast corner$$' $(CLOCK_REPORT_TEST)/tight.txt
	echo 'clock_skew/*  listed for the test' > $(CLOCK_REPORT_TEST)/pending
	$(CLOCK_REPORT_FAST) CLOCK_REPORT_PENDING=$(CLOCK_REPORT_TEST)/pending \
	    $(call LAYOUT_RUN,scripts/clock_report.tcl,$(CLOCK_REPORT_TEST)/listed.txt)
	grep -E '^pclk +[0-9]+ .* OPEN$$' $(CLOCK_REPORT_TEST)/listed.txt
	grep -E '^clock_report: every target met at the fast corner but [0-9]+ open in the pending list$$' \
	    $(CLOCK_REPORT_TEST)/listed.txt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Signal nets without wires on the routed database
routed-check: $(DB_DIR)/routed.odb
	STAGE_DB=$< $(call LAYOUT_RUN,flow/check_routed.tcl,$(BUILD)/unrouted.txt)
	@tail -1 $(BUILD)/unrouted.txt

flow-check: routed-check timing-route timing-shift timing-route-fast timing-shift-fast
	python3 scripts/check_flow.py --build $(BUILD) --pending signoff/pending

# The check must fail on router violations and on slew violations left by
# the ECO stage, on a hold miss at ff that the pending list does not hold,
# and on an ff slack table that is missing or has a line it cannot read. Each
# case edits one copy of the reports and must print its own failure. The
# same hold miss passes as open once a pending list holds it.
FLOW_CHECK_TEST    := $(BUILD)/flow_check_test
ROUTE_METRICS      := layout/logs/sky130hd/$(TOP)/base/5_2_route.json
FLOW_CHECK_REPORTS := unrouted.txt eco.txt timing_route.txt timing_shift.txt timing_route_fast.txt timing_shift_fast.txt
FAST_HEADING       := /^fast corner, per capturing clock/
FAST_TABLE         := $(FAST_HEADING),/^$$/

# flow_check_fails FILE SED_SCRIPT PATTERN
define flow_check_fails
	sed '$(2)' $(BUILD)/$(1) > $(FLOW_CHECK_TEST)/$(1)
	! python3 scripts/check_flow.py --build $(FLOW_CHECK_TEST) --pending signoff/pending \
	    > $(FLOW_CHECK_TEST)/$(1).result 2>&1
	grep '$(3)' $(FLOW_CHECK_TEST)/$(1).result
	cp $(BUILD)/$(1) $(FLOW_CHECK_TEST)/$(1)
endef

flow-check-test: flow-check
	rm -rf $(FLOW_CHECK_TEST)
	mkdir -p $(FLOW_CHECK_TEST)/$(dir $(ROUTE_METRICS))
	cp $(BUILD)/$(ROUTE_METRICS) $(FLOW_CHECK_TEST)/$(ROUTE_METRICS)
	cp $(addprefix $(BUILD)/,$(FLOW_CHECK_REPORTS)) $(FLOW_CHECK_TEST)
	python3 scripts/check_flow.py --build $(FLOW_CHECK_TEST) --pending signoff/pending > $(FLOW_CHECK_TEST)/copies.result
	$(call flow_check_fails,eco.txt,s/^router violations .*/router violations 3/,^FAIL $(TOP):routing:rules )
	$(call flow_check_fails,eco.txt,s/^slew violations .*/slew violations 2/,^FAIL $(TOP):electrical:slew/func/)
	$(call flow_check_fails,timing_route_fast.txt,$(FAST_TABLE) s/^\(clk_core .*\) [^ ]*$$/\1 -0.042/,^FAIL $(TOP):slack:hold/func/ff_n40C_1v95 .*clk_core hold WNS -0.042 ns)
	sed '$(FAST_TABLE) s/^\(clk_core .*\) [^ ]*$$/\1 -0.042/' $(BUILD)/timing_route_fast.txt > $(FLOW_CHECK_TEST)/timing_route_fast.txt
	echo '$(TOP):slack:hold/func/ff_n40C_1v95  listed for the test' > $(FLOW_CHECK_TEST)/pending
	python3 scripts/check_flow.py --build $(FLOW_CHECK_TEST) --pending $(FLOW_CHECK_TEST)/pending > $(FLOW_CHECK_TEST)/listed.result
	grep '^OPEN $(TOP):slack:hold/func/ff_n40C_1v95 ' $(FLOW_CHECK_TEST)/listed.result
	cp $(BUILD)/timing_route_fast.txt $(FLOW_CHECK_TEST)/timing_route_fast.txt
	$(call flow_check_fails,timing_shift_fast.txt,$(FAST_HEADING)d,no fast corner slack table)
	$(call flow_check_fails,timing_shift_fast.txt,$(FAST_TABLE) s/^\(scan_clk .*\)/\1 x/,unread line in the fast corner slack table)

ci:
	scripts/ci.sh

units:
	@for unit in tests/unit/*/run.sh; do bash $$unit || exit 1; done

# Flip-flop names against their bits, as the RTL comparison's reader sees them
array-order:
	python3 scripts/check_array_order.py --design design.json --stubs tests/array_order/cells.sv

# The check must fail on an unpacked register array, for that reason
array-order-test:
	@mkdir -p $(BUILD)
	python3 scripts/check_array_order.py --top unpacked tests/array_order/unpacked.sv \
	    > $(BUILD)/array_order_test.txt; test $$? -eq 1
	grep -q ' 2 not at their own index$$' $(BUILD)/array_order_test.txt

early: $(DB_DIR)/placed.def
	signoff run signoff/ourense_ceq.toml --early $< --out $(BUILD)/early

check-floorplan: $(DB_DIR)/placed.def $(NETLIST) $(DB_DIR)/floorplan.def $(DB_DIR)/final.def
	python3 scripts/check_floorplan.py --def $< --netlist $(NETLIST) --floorplan-def $(DB_DIR)/floorplan.def \
	    --final-def $(DB_DIR)/final.def --config flow/config.mk --pending signoff/pending \
	    --report $(BUILD)/check_floorplan.txt

# Starting utilization of the synthesized netlist in the floorplan, with the
# placed figure beside it once there is a placement
check-utilization: $(NETLIST) $(DB_DIR)/floorplan.def
	python3 scripts/check_floorplan.py --netlist $(NETLIST) --floorplan-def $(DB_DIR)/floorplan.def \
	    $(addprefix --def ,$(wildcard $(DB_DIR)/placed.def)) --utilization --config flow/config.mk \
	    --report $(BUILD)/check_utilization.txt

# The check must fail on a macro moved into the keep-out, on a missing DEF, on
# a netlist with cells added, on a cell of no known size, and on a spare cell
# removed, moved, connected or put on a clock net
check-floorplan-test: $(DB_DIR)/placed.def $(NETLIST) $(DB_DIR)/floorplan.def $(DB_DIR)/final.def
	python3 scripts/check_floorplan.py --self-test --def $< --netlist $(NETLIST) \
	    --floorplan-def $(DB_DIR)/floorplan.def --final-def $(DB_DIR)/final.def --config flow/config.mk

PICTURE_DEF   ?= $(DB_DIR)/final.def
PICTURE_TITLE ?= $(notdir $(BUILD)), final layout

picture: $(PICTURE_DEF) $(VIEWS)
	python3 scripts/picture.py --def $(PICTURE_DEF) \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	    --lef $(VIEWS_DIR)/$(SRAM).lef --out $(BUILD)/layout.png --title "$(PICTURE_TITLE)"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The routed netlist is proved against the RTL, with a fresh synthesis of the
# RTL as a guide. The checker refuses a path through a symbolic link, so it
# works under the real path of build/eq. EQUIVALENCE_NETLIST may name another
# netlist of the layout in place of the one written from routed.odb.
EQUIVALENCE_DIR     ?= $(or $(realpath build),$(CURDIR)/build)/eq/$(notdir $(patsubst %/,%,$(BUILD)))
EQUIVALENCE_NETLIST ?= $(EQUIVALENCE_DIR)/routed.v
EQUIVALENCE_RTL     ?= $(abspath $(RTL_FILES))
EQUIVALENCE_DB      ?= $(DB_DIR)/routed.odb
EQUIVALENCE_GUIDE   ?= $(SYNTH_DIR)/netlist.v

equivalence:
	rm -rf $(EQUIVALENCE_DIR)/synth $(EQUIVALENCE_DIR)/inputs $(EQUIVALENCE_DIR)/job.yaml $(EQUIVALENCE_DIR)/report.json
	@mkdir -p $(EQUIVALENCE_DIR)/synth $(EQUIVALENCE_DIR)/inputs
	printf '%s\n' $(EQUIVALENCE_RTL) > $(EQUIVALENCE_DIR)/synth/files.f
	$(call SYNTHESIZE,$(TOP),$(EQUIVALENCE_DIR)/synth/files.f,$(FUNC_SDC),$(EQUIVALENCE_DIR)/synth,$(EQUIVALENCE_DIR)/inputs/stages)
	@cmp -s $(EQUIVALENCE_DIR)/synth/netlist.v $(EQUIVALENCE_GUIDE) || \
	    echo "equivalence: the RTL no longer gives $(EQUIVALENCE_GUIDE)" >&2
	$(call EQUIVALENCE_REFERENCE,$(TOP),$(EQUIVALENCE_RTL),$(EQUIVALENCE_DIR))
ifeq ($(EQUIVALENCE_NETLIST),$(EQUIVALENCE_DIR)/routed.v)
	@test -f $(EQUIVALENCE_DB) || { echo "equivalence: $(EQUIVALENCE_DB) is missing" >&2; exit 1; }
	$(call EQUIVALENCE_WRITE_NETLIST,$(EQUIVALENCE_DB),$(EQUIVALENCE_NETLIST))
endif
	$(call EQUIVALENCE_JOB,$(TOP),$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_DIR))
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR))

# The RTL as recoded after the freeze is proved equal to the frozen RTL. A
# netlist synthesized from the recoded RTL is compared with the frozen RTL's
# reference, whose register arrays are renamed as the packed vectors that
# replaced them, so that the checker can pair their flip-flops by name.
RTL_FREEZE     := e892cc6
FREEZE_DIR     := $(or $(realpath build),$(CURDIR)/build)/eq/freeze
PACKED_ARRAYS  := $(addprefix u_apb_regs.,stage_offset stage_noise_shift stage_amp_shift stage_llr_shift stage_code) \
                  $(addprefix u_chan_est.,term_sum term_difference window accumulator bank_sum bank_chip) \
                  $(addprefix u_ingress.,offset_block offset_slot start_slot) \
                  $(addprefix g_lane[*].u_lane.,symbol_fifo.storage tap_bank.bank sample_window.window) \
                  $(addprefix g_lane[*].u_lane.fir.,sample_re sample_im tap_re tap_im high_re high_im low_re low_im) \
                  $(addprefix u_slot_buffer.,read_address reads_left lane_address a_capture b_capture) \
                  u_softbit_fifo.owed *.stage \
                  $(addprefix u_tap_solver.,pending deadline prev_energy) \
                  $(addprefix u_tap_solver.core.,hn_re hn_im product_re product_im z_re z_im l_re l_im v_re v_im) \
                  $(addprefix u_tracker.,pilots_seen pilot_re pilot_im pilot_power sum_sf2 sum_sf4 queue_user)

# The reference writer joins an array's inner unpacked dimension into each
# element with element 0 in the top bits, so these are renamed in packed order
# as groups of the given width.
PACKED_INNER   := $(addprefix u_tap_solver.core.,l_re=18 l_im=18)

freeze-equivalence:
	rm -rf $(FREEZE_DIR)
	@mkdir -p $(FREEZE_DIR)/frozen $(FREEZE_DIR)/synth $(FREEZE_DIR)/inputs
	git archive $(RTL_FREEZE) rtl design.json | tar -x -C $(FREEZE_DIR)/frozen
	printf '%s\n' $(abspath $(RTL_FILES)) > $(FREEZE_DIR)/synth/files.f
	$(call SYNTHESIZE,$(TOP),$(FREEZE_DIR)/synth/files.f,$(FUNC_SDC),$(FREEZE_DIR)/synth,$(FREEZE_DIR)/inputs/stages)
	cd $(FREEZE_DIR)/frozen && $(call EQUIVALENCE_REFERENCE,$(TOP),$(shell git show $(RTL_FREEZE):design.json | \
	    python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))"),$(FREEZE_DIR))
	mv $(FREEZE_DIR)/inputs/reference.v $(FREEZE_DIR)/inputs/frozen.v
	python3 scripts/pack_arrays.py --netlist $(FREEZE_DIR)/inputs/frozen.v --output $(FREEZE_DIR)/inputs/reference.v \
	    $(foreach array,$(PACKED_ARRAYS),--array '$(array)') $(foreach array,$(PACKED_INNER),--inner '$(array)') \
	    > $(FREEZE_DIR)/pack_arrays.log
	$(call EQUIVALENCE_JOB,$(TOP),$(FREEZE_DIR)/synth/netlist.v,$(FREEZE_DIR))
	$(call EQUIVALENCE,$(FREEZE_DIR))

# The same comparison unit by unit. Each unit instantiated by the top is
# synthesized alone with the parameters that the top gives it and compared
# with its frozen reference, and the top's own logic is compared with every
# unit kept as a box. The frozen units' unpacked array ports, and the top's
# connections to them, list element 0 in their top bits where the packed ports
# list it in their bottom bits, so the reference takes them in packed order.
FREEZE_UNITS_DIR  := $(or $(realpath build),$(CURDIR)/build)/eq/freeze_units
FREEZE_UNITS      := tap_solver lane0 lane1 lane2 chan_est slot_buffer ingress tracker \
                     demapper softbit_fifo apb_regs ctrl_port clkgen top
FREEZE_UNIT_JOBS  := 3
FREEZE_FILES      := $(shell git show $(RTL_FREEZE):design.json 2>/dev/null | \
                       python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))")
FREEZE_BOXES      := ceq_clkgen ceq_apb_regs ceq_ctrl_port ceq_ingress ceq_slot_buffer ceq_chan_est \
                     ceq_tap_solver ceq_lane ceq_demapper ceq_tracker ceq_softbit_fifo

# Clocks by domain, as name:period in ns
freeze_clocks_clkgen   := clk_core:8.680 pclk:25.000 scan_clk:40.000
freeze_clocks_apb_regs := pclk:25.000 clk_div4:34.720
freeze_clocks_top      := clk_core:8.680 pclk:25.000 scan_clk:40.000
freeze_core_units      := ingress lane0 lane1 lane2
freeze_div2_units      := slot_buffer chan_est tap_solver
freeze_boxes_top       := $(FREEZE_BOXES)

freeze_module     = $(if $(filter lane%,$(1)),ceq_lane,$(if $(filter top,$(1)),$(TOP),ceq_$(1)))
freeze_parameters = $(if $(filter lane%,$(1)),LANE=$(1:lane%=%),$(if $(filter clkgen top,$(1)),,LANES=3))
freeze_clocks     = $(or $(freeze_clocks_$(1)),$(if $(filter $(freeze_core_units),$(1)),clk:8.680, \
                    $(if $(filter $(freeze_div2_units),$(1)),clk:17.360,clk:34.720)))
freeze_prefix     = $(if $(filter lane%,$(1)),g_lane[*].u_lane.,u_$(1).)
freeze_arrays     = $(patsubst $(call freeze_prefix,$(1))%,%,$(filter $(call freeze_prefix,$(1))%,$(PACKED_ARRAYS))) \
                    $(if $(filter clkgen apb_regs,$(1)),*.stage)
freeze_inner      = $(patsubst $(call freeze_prefix,$(1))%,%,$(filter $(call freeze_prefix,$(1))%,$(PACKED_INNER)))

freeze-equivalence-units:
	rm -rf $(FREEZE_UNITS_DIR)
	@mkdir -p $(FREEZE_UNITS_DIR)/frozen
	git archive $(RTL_FREEZE) rtl design.json | tar -x -C $(FREEZE_UNITS_DIR)/frozen
	-@$(MAKE) --no-print-directory -k -j $(FREEZE_UNIT_JOBS) NUM_CORES=$(FREEZE_UNIT_THREADS) \
	    $(addprefix freeze-unit-,$(FREEZE_UNITS))
	@python3 tools/freeze_summary.py --work $(FREEZE_UNITS_DIR) $(FREEZE_UNITS)

# One unit's job, whose outcome file holds the checker's exit status and the
# seconds that the check took
freeze-unit-%: unit_dir = $(FREEZE_UNITS_DIR)/$*
freeze-unit-%: module = $(call freeze_module,$*)
freeze-unit-%: boxes = $(freeze_boxes_$*)
freeze-unit-%: removed = $(if $(filter top,$*),scan_out)
freeze-unit-%:
	@rm -rf $(unit_dir)
	@mkdir -p $(unit_dir)/synth $(unit_dir)/inputs
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(unit_dir)/synth/files.f
	@$(foreach clock,$(call freeze_clocks,$*),printf 'create_clock -name %s -period %s [get_ports %s]\n' \
	    $(word 1,$(subst :, ,$(clock))) $(word 2,$(subst :, ,$(clock))) $(word 1,$(subst :, ,$(clock))) \
	    >> $(unit_dir)/synth/unit.sdc;)

	$(call FREEZE_UNIT_SYNTHESIZE,$(module),$(unit_dir)/synth/files.f,$(unit_dir)/synth/unit.sdc,$(unit_dir)/synth,$(unit_dir)/inputs/stages,$(call freeze_parameters,$*),$(boxes))

	cd $(FREEZE_UNITS_DIR)/frozen && $(call FREEZE_UNIT_REFERENCE,$(module),$(FREEZE_FILES),$(unit_dir),$(call freeze_parameters,$*),$(boxes),$(removed))
	mv $(unit_dir)/inputs/reference.v $(unit_dir)/inputs/frozen.v
	python3 scripts/unpacked_ports.py --netlist $(unit_dir)/inputs/frozen.v --parameter LANES=3 \
	    --source $(FREEZE_UNITS_DIR)/frozen/rtl/$(module).sv --module $(module) \
	    $(foreach box,$(boxes),--box $(box)=$(FREEZE_UNITS_DIR)/frozen/rtl/$(box).sv) \
	    --boxes $(unit_dir)/inputs/reference.v.boxes --output $(unit_dir)/inputs/ports.v > $(unit_dir)/ports.log
	$(if $(strip $(call freeze_arrays,$*)), \
	    python3 scripts/pack_arrays.py --netlist $(unit_dir)/inputs/ports.v --output $(unit_dir)/inputs/reference.v \
	        $(foreach array,$(call freeze_arrays,$*),--array '$(array)') \
	        $(foreach array,$(call freeze_inner,$*),--inner '$(array)') > $(unit_dir)/pack_arrays.log, \
	    cp $(unit_dir)/inputs/ports.v $(unit_dir)/inputs/reference.v)

	$(call FREEZE_UNIT_JOB,$(module),$(unit_dir)/synth/netlist.v,$(unit_dir),$(foreach clock,$(call freeze_clocks,$*),$(word 1,$(subst :, ,$(clock)))),$(removed))
	@start=$$(date +%s); ( $(call EQUIVALENCE,$(unit_dir)) ) > $(unit_dir)/verdict.txt; status=$$?; \
	    echo "$$status $$(( $$(date +%s) - start ))" > $(unit_dir)/outcome; \
	    echo "$*: $$(cat $(unit_dir)/verdict.txt)"; exit $$status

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

# Despreader mutant against the RTL at the lane's chip pace, and two bad
# inputs that the proof must refuse
despreader-proof:
	$(if $(DESPREADER_PROOF_COMMAND),$(DESPREADER_PROOF_COMMAND),@echo "despreader-proof: no command line is set" >&2; exit 1)

# Solver flush mutant against the RTL at every cancel offset of a solve, and a
# bad input that must differ
solver-flush-check:
	$(if $(SOLVER_FLUSH_COMMAND),$(SOLVER_FLUSH_COMMAND),@echo "solver-flush-check: no command line is set" >&2; exit 1)

# Shift through every chain of the latest saved placement or routing
SCAN_SHIFT_DB ?= $(firstword $(wildcard $(DB_DIR)/routed.odb $(DB_DIR)/placed.odb) $(DB_DIR)/routed.odb)

scan-shift:
	STAGE_DB=$(SCAN_SHIFT_DB) STITCH_LOG=$(LAYOUT_WORK)/logs/sky130hd/$(TOP)/base/3_3_place_gp.log \
	    $(SCAN_SHIFT_TOOLS) SIM_BANNER="$(SIM_BANNER)" tests/scan/run.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The layout is built as make gds builds it, then the sign-off command and the
# project's own checks run on it, each into a log of its own. The sign-off
# run is the run of record, so it writes its figures to runs/signoff.csv. Every item runs
# whatever the others gave, and the summary fails on a failed item and on a
# missing or unread result. It runs outside CI.
SIGNOFF_CONFIG := signoff/ourense_ceq.toml
SIGNOFF_LOGS   ?= $(CURDIR)/build/signoff_make
SIGNOFF_OUT    ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_BUILD  := $(patsubst $(CURDIR)/%,%,$(BUILD))
SIGNOFF_MAKE    = $(MAKE) --no-print-directory

# signoff_item NAME,COMMAND: log, exit status, start and end of one item
signoff_item = start=$$(date +%s); ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
    echo "$$? $$start $$(date +%s)" > $(SIGNOFF_LOGS)/$(1).status

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	python3 scripts/signoff_summary.py --begin --logs $(SIGNOFF_LOGS) --build $(BUILD) --signoff-out $(SIGNOFF_OUT)
	$(call signoff_item,gds,$(SIGNOFF_MAKE) gds)
	$(call signoff_item,signoff,signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) --out $(SIGNOFF_OUT) --record)
	$(call signoff_item,scan-shift,$(SIGNOFF_MAKE) scan-shift SCAN_SHIFT_DB=$(DB_DIR)/routed.odb)
	$(call signoff_item,reset-x,$(SIGNOFF_MAKE) reset-x)
	$(call signoff_item,divphase,$(SIGNOFF_MAKE) divphase)
	$(call signoff_item,clock-report,$(SIGNOFF_MAKE) clock-report CLOCK_REPORT_DB=$(DB_DIR)/routed.odb CLOCK_REPORT_ROUTED=1)
	$(call signoff_item,crossing-report,$(SIGNOFF_MAKE) crossing-report CROSSING_DB=$(DB_DIR)/routed.odb)
	$(call signoff_item,check-floorplan,$(SIGNOFF_MAKE) check-floorplan)
	$(call signoff_item,check-utilization,$(SIGNOFF_MAKE) check-utilization)
	$(call signoff_item,flow-check,$(SIGNOFF_MAKE) flow-check)
	$(call signoff_item,equivalence,$(SIGNOFF_MAKE) equivalence)
	python3 scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) --build $(BUILD) --signoff-out $(SIGNOFF_OUT) \
	    --summary $(SIGNOFF_LOGS)/summary.txt

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

include flow/views.mk
