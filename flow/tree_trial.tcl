# ==============================================================================
# tree_trial.tcl  One clock tree built on the placed layout, for the choice of
#                 the sink cluster diameter
# ==============================================================================

# The clock-tree stage builds its tree once, with the cluster diameter that
# these trials found fastest for clk_div2. A tree built on the placed layout
# in a fresh session is the tree that the stage builds with the same settings
# (R42: 8.840 ns mean clk_div2 arrival at 120 um in both). Trees built one
# after another in one session are not: the same diameter gave trees 3.5 and
# 4.7 ns deep in one stage run (R42), so the stage does not build again.
#
# The figure is the depth of the clk_div2 tree: the mean arrival at its
# registers less the arrival at its root mux's output. The clk_core tree that
# reaches the divider here is rebuilt by the clock tree script, which moves
# the divider onto the clk_core root, so it is left out of the figure.

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views $::env(CEQ_VIEWS)
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]

set diameter $::env(TRIAL_DIAMETER)
clock_tree_synthesis {*}$::env(CEQ_TREE_OPTIONS) -sink_clustering_max_diameter $diameter

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set times {}
foreach pin [all_registers -rise_clock clk_div2 -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend times [get_property $pin arrival_max_rise]
    }
}
if {![llength $times]} {
    error "tree_trial: no clk_div2 register found"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set root [get_property [get_pins u_clkgen.u_div2_mux.u_cell/X] arrival_max_rise]

set channel [open $::env(TRIAL_OUT) w]
puts $channel [format "diameter %s depth %.3f mean %.3f root %.3f" $diameter [expr {$mean - $root}] $mean $root]
close $channel
