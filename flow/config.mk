# ==============================================================================
# config.mk  Layout settings of ourense_ceq
# ==============================================================================

FLOW_SETTINGS := $(dir $(lastword $(MAKEFILE_LIST)))
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME                        = ourense_ceq
export DESIGN_NICKNAME                    = ourense_ceq
export PLATFORM                           = sky130hd
export SDC_FILE                           = $(CEQ_SDC)
export FLOW_SCAN_FREE                     = 1

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The SRAM has a typical view only. Both corners read a run-time copy of it
# without the 0.04 ns pin slew limit, and its LEF copy carries gate areas for
# the antenna check.
export CORNERS                            = slow fast
export SLOW_LIB_FILES                     = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CEQ_VIEWS)/$(SRAM).lib
export FAST_LIB_FILES                     = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(CEQ_VIEWS)/$(SRAM).lib
export ADDITIONAL_LEFS                    = $(CEQ_VIEWS)/$(SRAM).lef
export ADDITIONAL_GDS                     = $(KIT_SRAM)/gds/$(SRAM).gds

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export DIE_AREA                           = 0 0 3300 2640
export CORE_AREA                          = 10 10 3290 2630
export FOOTPRINT_TCL                      = $(FLOW_SETTINGS)pins.tcl
export POST_FLOORPLAN_TCL                 = $(FLOW_SETTINGS)floorplan.tcl
export MACRO_PLACEMENT_TCL                = $(FLOW_SETTINGS)macros.tcl
export POST_MACRO_PLACE_TCL               = $(FLOW_SETTINGS)regions.tcl
export PDN_TCL                            = $(FLOW_SETTINGS)pdn.tcl
export FASTROUTE_TCL                      = $(FLOW_SETTINGS)fastroute.tcl
export MIN_ROUTING_LAYER                  = met1
export MAX_ROUTING_LAYER                  = met4
export MIN_CLK_ROUTING_LAYER              = met3

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY                      = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL       = $(FLOW_SETTINGS)spares.tcl
export MACRO_PLACE_HALO                   = 10 10
export GPL_ROUTABILITY_DRIVEN             = 1
export GPL_TIMING_DRIVEN                  = 1
export PRE_GLOBAL_PLACE_TCL               = $(CEQ_TOOLS)/copy_registers_on.tcl
export POST_GLOBAL_PLACE_TCL              = $(FLOW_SETTINGS)global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL   = $(CEQ_TOOLS)/copy_registers_off.tcl
export TNS_END_PERCENT                    = 100
export PRE_DETAIL_PLACE_TCL               = $(FLOW_SETTINGS)padding.tcl
export SKIP_REPORT_METRICS                = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# CLOCK_TRUNKS = 1 or 2 builds the clock trunks of a trial distribution ahead
# of the tree builder (runs/r15_clock_trunks.rst)
export PRE_CTS_TCL                        = $(FLOW_SETTINGS)$(if $(filter 1 2,$(CLOCK_TRUNKS)),pre_cts.tcl,padding.tcl)
export SKIP_CTS_REPAIR_TIMING             = 1
export POST_CTS_TCL                       = $(FLOW_SETTINGS)post_cts.tcl
export HOLD_SLACK_MARGIN                  = 0.15

# Sign-off extracts the slow corner at its maximum RC, and its setup slack came
# out 0.43 ns below the flow's on the slot buffer's lane-select paths (S02).
export SETUP_SLACK_MARGIN                 = 0.2

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL               = $(FLOW_SETTINGS)padding.tcl

# The channels of the south macro row stay over capacity in global routing
# (about 12,000 gcell edges since R07), which the detailed router has cleared
# in every run. The global router would stop at about that figure, so it may
# finish with the overflow, and the detailed router's violation count decides.
export GLOBAL_ROUTE_ARGS                  = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                            -verbose -allow_congestion
