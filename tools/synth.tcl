# ==============================================================================
# synth.tcl  Synthesis script for gatesyn
# ==============================================================================

lassign $argv top file_list sdc_file out_dir stages_dir

set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef -library $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Scan flops come from the swap after the floorplan, lockup latches from the
# stitch, and the kit's probe and bleeder cells have no use here.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep their RTL names and are never joined or dropped for being
# constant, so that the equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers

# Each unit keeps its hierarchy, so that every cell's name begins with its
# unit's instance path. The floorplan's regions select cells by that name.
set_flatten_separator .
set units {ceq_clkgen ceq_ingress ceq_slot_buffer ceq_chan_est ceq_tap_solver
    ceq_lane ceq_tracker ceq_demapper ceq_softbit_fifo ceq_ctrl_port ceq_apb_regs}

# A unit synthesized as its own top holds none of the others, and units taken
# as boxes have no hierarchy. Naming an absent module to keep is an error.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set boxes $::env(SYNTH_BLACKBOXES)
}
if {$top eq "ourense_ceq" && [llength $boxes] == 0} {
    set_keep_hierarchy {*}$units
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources {}
foreach line [split [string trim [read [set handle [open $file_list]]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $handle

# A unit synthesized as its own top takes the parameters that the top gives it
# (SYNTH_PARAMETERS, name=value words). The top's own logic is synthesized
# with its units as boxes named by their parameters (SYNTH_BLACKBOXES).
set options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach value $::env(SYNTH_PARAMETERS) { lappend options -parameter $value }
}
if {[llength $boxes] > 0} {
    lappend options -boxes_by_parameters
    foreach module $boxes { lappend options -blackbox $module }
}
read_rtl -top $top {*}$options -include [file dirname [lindex $sources 0]] {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is
if {$stages_dir eq ""} {
    synthesize
} else {
    synthesize -stages $stages_dir
}
write_netlist -flat -paths $out_dir/netlist.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
stat > $out_dir/stat.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
