# ==============================================================================
# llr_clip.mk  Build targets of the release 1.1 LLR clip ECO
# ==============================================================================

# The Makefile does not include these rules. The RTL holds the clip itself
# from commit ce6fabb on, so the patches no longer apply to the tree. They run
# as part of the Makefile at tag v1.2 (commit 66436e6), where they stood.

# The released RTL, scripts and settings stay as they are, so that make still
# builds the 1.0.1 layout. The ECO's RTL, model and testbench are patches that
# are applied to a copy of the tracked files, whose cases the patched model
# writes again. The sign-off command reads the copy from the checkout's top,
# so it gets a design file with the copy's paths.
ECO_PATCHES  := $(addprefix eco/llr_clip/,rtl.patch model.patch bench.patch)
ECO_WORK     := build/eco
ECO_TREE     := $(ECO_WORK)/tree
ECO_DESIGN   := $(ECO_WORK)/design.json
ECO_BUILD    := $(CURDIR)/$(ECO_WORK)/flow
ECO_NETLIST  := $(ECO_BUILD)/synth/netlist.v
ECO_RTL      := $(addprefix $(CURDIR)/$(ECO_TREE)/,$(RTL_FILES))
ECO_SOURCES  := $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard model/*.py model/ceq/*.py tb/*.sv) \
                tests/bench/run.sh tests/sim_files.py scripts/eco_design.py

.PHONY: eco-tree eco-synth eco-bench eco-bench-released eco-bench-released-test eco-route eco-gds \
        eco-equivalence eco-timing eco-clock-report eco-crossing-report eco-signoff

eco-tree: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SOURCES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -p1 --batch --forward -d $(ECO_TREE) < $$patch || exit 1; done
	cd $(ECO_TREE) && python3 model/gen_cases.py > $(CURDIR)/$(ECO_WORK)/gen_cases.log
	python3 scripts/eco_design.py --design $(ECO_TREE)/design.json --tree $(ECO_TREE) --output $@

# Synthesis of the patched RTL, as the released RTL is synthesized
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(ECO_BUILD)/synth/run
	printf '%s\n' $(ECO_RTL) > $(ECO_BUILD)/synth/run/files.f
	$(call SYNTHESIZE,$(TOP),$(ECO_BUILD)/synth/run/files.f,$(FUNC_SDC),$(ECO_BUILD)/synth/run)
	cp $(ECO_BUILD)/synth/run/netlist.v $@
	python3 scripts/unit_cells.py $@ > $(ECO_BUILD)/synth/units.txt
	@cat $(ECO_BUILD)/synth/units.txt

eco-bench: $(ECO_DESIGN)
	cd $(ECO_TREE) && $(BENCH_COMMAND)

# The patched testbench's workload run must fail on the released RTL, and
# fail on its own check, with LLRs at -32 on sb_data. The test gives it the
# patched RTL in place of the released one, which the check must refuse.
ECO_RELEASED     := $(ECO_WORK)/released
ECO_RELEASED_RTL ?= $(CURDIR)/rtl

eco-bench-released: $(ECO_DESIGN)
	rm -rf $(ECO_RELEASED)
	mkdir -p $(ECO_RELEASED)
	cd $(ECO_TREE) && git -C $(CURDIR) ls-files -z | xargs -0 cp --parents -t $(CURDIR)/$(ECO_RELEASED)
	cp $(ECO_RELEASED_RTL)/*.sv $(ECO_RELEASED)/rtl
	printf '+test=workload\n' > $(ECO_RELEASED)/runs.txt
	cd $(ECO_RELEASED) && BENCH_RUNS=runs.txt $(BENCH_COMMAND) > bench.txt 2>&1; \
	    status=$$?; cat bench.txt; test $$status -ne 0
	grep -q '^ERROR at .*: user [0-3] word [0-9]*: LLR [0-3] is -32$$' $(ECO_RELEASED)/build/bench/top/test=workload.log
	grep -q '^llr floor: [0-9]* LLRs at -31, [1-9][0-9]* at -32$$' $(ECO_RELEASED)/build/bench/top/test=workload.log
	grep '^llr floor: ' $(ECO_RELEASED)/build/bench/top/test=workload.log

eco-bench-released-test: $(ECO_DESIGN)
	! $(MAKE) --no-print-directory eco-bench-released ECO_RELEASED_RTL=$(CURDIR)/$(ECO_TREE)/rtl

# The ECO runs on the released routed database and writes its own beside it.
# The GDS is made as the base's is, by the flow's final stage in a variant of
# its own.
ECO_DB_IN   := $(DB_DIR)/routed.odb
ECO_DB      := $(DB_DIR)/eco_routed.odb
ECO_REPORT  := $(BUILD)/eco_clip.txt
ECO_RESULTS := $(LAYOUT_WORK)/results/sky130hd/$(TOP)/eco

eco-route: $(DB_DIR)/eco_routed.def

$(ECO_DB): $(ECO_DB_IN) flow/eco_clip.tcl flow/fastroute.tcl $(SRAM_INPUT_LIB)
	ECO_IN=$(ECO_DB_IN) ECO_OUT=$@.new ECO_REPORT=$(ECO_REPORT) CEQ_SDC=$(CURDIR)/$(FUNC_SDC) \
	    CEQ_SRAM_LIB=$(SRAM_INPUT_LIB) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	    $(call LAYOUT_RUN,flow/eco_clip.tcl,$(BUILD)/eco_clip.log) || { tail -5 $(BUILD)/eco_clip.log >&2; exit 1; }
	cat $(ECO_REPORT)
	mv $@.new $@

$(DB_DIR)/eco_routed.def: $(ECO_DB)
	$(call LAYOUT_WRITE_DEF,$<,$@)

eco-gds: $(DB_DIR)/eco_final.gds $(DB_DIR)/eco_final.def

$(DB_DIR)/eco_final.gds: $(ECO_DB) $(VIEWS)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DB) $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-finish do-gds
	cp $(ECO_RESULTS)/6_final.gds $@
	cp $(ECO_RESULTS)/6_final.odb $(DB_DIR)/eco_final.odb

$(DB_DIR)/eco_final.def: $(DB_DIR)/eco_final.gds
	$(call LAYOUT_WRITE_DEF,$(DB_DIR)/eco_final.odb,$@)

# The ECO's routed netlist against the patched RTL, as the base's is proved
eco-equivalence: $(ECO_NETLIST)
	@test -f $(ECO_DB) || { echo "eco-equivalence: $(ECO_DB) is missing" >&2; exit 1; }
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_RTL="$(ECO_RTL)" EQUIVALENCE_DB=$(ECO_DB) \
	    EQUIVALENCE_DIR=$(or $(realpath build),$(CURDIR)/build)/eq/eco EQUIVALENCE_GUIDE=$(ECO_NETLIST)

# Setup and hold of the released and the ECO's routed layouts at ss and ff,
# each corner in a session of its own on its extraction
ECO_TIMING_CORNERS := ss_100C_1v60 ff_n40C_1v95

eco-timing: $(foreach stage,routed eco_routed,$(foreach corner,$(ECO_TIMING_CORNERS),$(PARASITICS)/$(stage)/$(corner).spef))
	@status=0; for stage in routed eco_routed; do for corner in $(ECO_TIMING_CORNERS); do \
	    STAGE_DB=$(DB_DIR)/$$stage.odb STAGE_SPEF=$(PARASITICS)/$$stage/$$corner.spef STAGE_CORNER=$$corner \
	        CEQ_SDC=$(CURDIR)/$(FUNC_SDC) CEQ_VIEWS=$(VIEWS_DIR) CEQ_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	        $(call LAYOUT_RUN,flow/eco_timing.tcl,$(BUILD)/eco_timing_$${stage}_$$corner.txt) || status=1; \
	    grep '^eco_timing:' $(BUILD)/eco_timing_$${stage}_$$corner.txt; \
	done; done; exit $$status

# Clock and crossing reports of the ECO's routed layout, into
# build/flow/reports/eco
eco-clock-report:
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DB=$(ECO_DB) CLOCK_REPORT_ROUTED=1

eco-crossing-report:
	$(MAKE) --no-print-directory crossing-report CROSSING_DB=$(ECO_DB)

ECO_SIGNOFF_CONFIG := signoff/ourense_ceq_eco.toml
ECO_SIGNOFF_OUT    ?= build/signoff/ourense_ceq_eco

eco-signoff: $(ECO_NETLIST) $(DB_DIR)/eco_final.def
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) --out $(ECO_SIGNOFF_OUT)
