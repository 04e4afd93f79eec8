# ==============================================================================
# tools.mk  Command lines of the team's tools
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
# Placement repeats exactly only at one thread count, and the layout's clock
# figures were reached at eight (R17).
NUM_CORES ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# synthesize TOP FILE_LIST SDC OUT_DIR [STAGES_DIR]
SYNTHESIZE = EDA_NO_STAMP=1 NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
    gatesyn --run-record $(4)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(4)/synth.log 2>&1

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    OPENROAD_EXE=/usr/local/bin/laypnr \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(LAYOUT_WORK) \
    NUM_CORES=$(NUM_CORES) \
    CEQ_SDC=$(CURDIR)/constraints/ourense_ceq_func.sdc \
    CEQ_VIEWS=$(VIEWS_DIR) \
    CEQ_TOOLS=$(CURDIR)/tools \
    SYNTH_NETLIST_FILES=$(NETLIST) \
    CTS_ARGS="$(CLOCK_TREE_OPTIONS) -sink_clustering_max_diameter $(CLOCK_TREE_DIAMETER)" \
    CEQ_TREE_DIAMETER="$(CLOCK_TREE_DIAMETER)"

# laypnr clones a gate or root mux that drives far sinks, which put the divider
# behind a copy of the clk_core root mux, so cloning is off. At its default
# slew aim (163 ps at ss) the clk_div2 tree took 14 levels and 3.6 ns. A load
# ratio of 1.2 with the register pins held to 250 ps, and clusters of up to 64
# sinks, gave 2.9 to 3.0 ns on the R10 placement, and the clock pins stay near
# 200 ps at ss. A tree is tried with clusters of each diameter below, in um,
# each in a session of its own on the placed layout, and the stage builds the
# fastest clk_div2 tree once: 120 um served R10's placement best and 200 um
# R22's, by 0.9 ns. Every level of the trees
# but the nets at the registers is routed with the non-default rule, which took
# 0.1 ns and a third of the routed spread off clk_div2 on R25's tree. A skew
# limit of 80 ps took another 0.12 ns off the clk_div2 mean on R26's placement.
CLOCK_TREE_OPTIONS   = -no_gate_clones -load_ratio 1.2 -max_sink_slew 0.25 -sink_clustering_size 64 \
                       -apply_ndr full -max_skew 0.08
CLOCK_TREE_DIAMETERS = 100 120 140 160 180 200 220 240

# One trial tree: TRIAL_DIAMETER, TRIAL_DB, TRIAL_SDC and TRIAL_OUT are set by
# the caller
TREE_TRIAL = CEQ_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)" CEQ_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
    /usr/local/bin/laypnr -threads 2 -exit -no_init flow/tree_trial.tcl

# The ECO stage's setup repair moves no standing cells, so that only the cells
# that it adds or resizes need routing again.
ECO_REPAIR_OPTIONS = -skip_cell_moves

# layout_def DATABASE DEF
LAYOUT_WRITE_DEF = printf 'read_db %s\nwrite_def %s\n' $(1) $(2) > $(2).tcl && \
    /usr/local/bin/laypnr -exit -no_init $(2).tcl > $(2).log 2>&1

# layout_run SCRIPT LOG
LAYOUT_RUN = /usr/local/bin/laypnr -exit -no_init $(1) > $(2) 2>&1

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# simulate FILE_LIST TOP SEED
SIMULATE = poppy sim -f $(1) --top $(2) --seed $(3)
VERILATE = poppy verilate

# Scan shift run: netlist writer, two-state build and four-state run
SCAN_SHIFT_TOOLS = NETLIST_WRITER="/usr/local/bin/laypnr -exit -no_init" \
    VERILATE="$(VERILATE)" \
    FOUR_STATE_SIM="poppy sim -nospecify --seed 1 --top ceq_scan_tb -f"

# The testbench's own runs, each a full command line
FOUR_STATE = poppy sim --seed 1 --threads 1 --build-threads 4
BENCH_COMMAND    ?= FOUR_STATE_SIM="$(FOUR_STATE) --top ceq_tb -f" tests/bench/run.sh
DIVPHASE_COMMAND ?= FOUR_STATE_SIM="$(FOUR_STATE) --top ceq_divphase_tb -f" tests/divphase/run.sh
RESET_X_COMMAND  ?= FOUR_STATE_SIM="$(FOUR_STATE) --top ceq_reset_x_tb -f" tests/reset_x/run.sh

# Despreader mutant against the RTL at the lane's chip pace, with two bad inputs
DESPREADER_PROOF_COMMAND ?= tools/despreader_proof.sh

# Solver flush mutant beside the RTL in a two-state simulation, with a bad input
SOLVER_FLUSH_COMMAND ?= VERILATE="$(VERILATE)" tests/proof/solver_flush/run.sh

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Reference, routed netlist, job and proof of the last layout against the RTL.
# The scan outputs leave both sides, because the RTL ties them low.
EQUIVALENCE_CLOCKS    = clk_core pclk scan_clk
EQUIVALENCE_CONSTANT  = scan_en=0
EQUIVALENCE_REMOVED   = scan_out
EQUIVALENCE_BUDGET    = 900
EQUIVALENCE_LIBRARIES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib

# equivalence_reference TOP FILES OUT_DIR
EQUIVALENCE_REFERENCE = gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) \
    $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) --findings $(3)/reference.findings \
    -o $(3)/inputs/reference.v $(2) > $(3)/reference.log 2>&1

# equivalence_write_netlist DATABASE NETLIST
EQUIVALENCE_WRITE_NETLIST = STAGE_DB=$(1) NETLIST_OUT=$(2) \
    $(call LAYOUT_RUN,tools/equivalence_netlist.tcl,$(2).log)

# equivalence_job TOP NETLIST WORK_DIR
EQUIVALENCE_JOB = python3 tools/equivalence_job.py --top $(1) --netlist $(2) --work $(3) \
    $(addprefix --library ,$(EQUIVALENCE_LIBRARIES)) $(addprefix --clock ,$(EQUIVALENCE_CLOCKS)) \
    $(addprefix --constant ,$(EQUIVALENCE_CONSTANT)) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) \
    --budget $(EQUIVALENCE_BUDGET) --threads $(NUM_CORES)

# equivalence WORK_DIR, where the checker exits 0 only on a proof
EQUIVALENCE = cd $(1) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    grep -h Verdict eqcheck.out; exit $$status

# ------------------------------------------------------------------------------
# Equivalence to the frozen RTL, unit by unit
# ------------------------------------------------------------------------------

# Three unit jobs run side by side at two threads each, and each stops at its
# own wall and memory budget.
FREEZE_UNIT_THREADS = 2
FREEZE_UNIT_BUDGET  = 1800
FREEZE_UNIT_MEMORY  = 3.5

# freeze_unit_synthesize TOP FILE_LIST SDC OUT_DIR STAGES_DIR PARAMETERS BOXES
FREEZE_UNIT_SYNTHESIZE = SYNTH_PARAMETERS="$(6)" SYNTH_BLACKBOXES="$(7)" \
    $(call SYNTHESIZE,$(1),$(2),$(3),$(4),$(5))

# freeze_unit_reference TOP FILES OUT_DIR PARAMETERS BOXES REMOVED_PORTS
FREEZE_UNIT_REFERENCE = gatesyn ref --top $(1) $(addprefix -G ,$(4)) \
    $(if $(5),--boxes-by-parameters $(addprefix --blackbox ,$(5))) \
    $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) $(addprefix --remove-port ,$(6)) \
    --findings $(3)/reference.findings -o $(3)/inputs/reference.v $(2) > $(3)/reference.log 2>&1

# freeze_unit_job TOP NETLIST WORK_DIR CLOCKS REMOVED_PORTS
FREEZE_UNIT_JOB = python3 tools/equivalence_job.py --top $(1) --netlist $(2) --work $(3) \
    $(addprefix --library ,$(EQUIVALENCE_LIBRARIES)) $(addprefix --clock ,$(4)) \
    $(addprefix --remove-port ,$(5)) --budget $(FREEZE_UNIT_BUDGET) --memory $(FREEZE_UNIT_MEMORY) \
    --threads $(NUM_CORES)
