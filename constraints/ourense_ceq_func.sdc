# ==============================================================================
# ourense_ceq_func.sdc  Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode controls
# ------------------------------------------------------------------------------

# Functional mode: every tree root selects its functional clock and every scan
# flop takes its functional data. The layout flow sets FLOW_SCAN_FREE and
# leaves scan_en free, so that the shift paths get hold repair on the
# functional trees.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 8.680 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# ------------------------------------------------------------------------------
# clk_div2 and clk_div4
# ------------------------------------------------------------------------------

# The divider's muxes are found by name among the kit's mux cells, with any
# hierarchy separator, so that synthesis (hierarchical) and sign-off (flat)
# find the same leaf pins.
proc divided_clock_pin {divider} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2*" *] {
        if {[regexp "u_clkgen.u_${divider}_mux" [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {[llength $found] != 1} {
        error "expected one clock mux for $divider, found [llength $found]"
    }
    return [get_pins -of_objects [lindex $found 0] -filter "direction == output"]
}

set div2_pin [divided_clock_pin div2]
set div4_pin [divided_clock_pin div4]

# The divided clocks are defined on the test clock mux outputs, after the
# divider registers, because a clock on a divider's own Q stops the tree
# builder. Both rise on clk_core rising edges and clk_div4 rises with clk_div2.
create_generated_clock -name clk_div2 -source [get_ports clk_core] \
    -master_clock clk_core -edges {1 3 5} $div2_pin
create_generated_clock -name clk_div4 -source [get_ports clk_core] \
    -master_clock clk_core -edges {1 5 9} $div4_pin

set_clock_uncertainty -setup 0.521 [get_clocks clk_div2]
set_clock_uncertainty -hold  0.050 [get_clocks clk_div2]
set_clock_uncertainty -setup 1.042 [get_clocks clk_div4]
set_clock_uncertainty -hold  0.050 [get_clocks clk_div4]

# ------------------------------------------------------------------------------
# clk_div4_out
# ------------------------------------------------------------------------------

create_generated_clock -name clk_div4_out -source $div4_pin \
    -master_clock clk_div4 -divide_by 1 [get_ports clk_div4_out]
set_clock_uncertainty -setup 1.042 [get_clocks clk_div4_out]
set_clock_uncertainty -hold  0.050 [get_clocks clk_div4_out]

# ------------------------------------------------------------------------------
# pclk
# ------------------------------------------------------------------------------

create_clock -name pclk -period 25.000 [get_ports pclk]
set_clock_uncertainty -setup 0.750 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [get_clocks pclk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own arcs get twice the derate
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Drivers, loads and limits
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM inputs carry a 0.04 ns limit that no cell meets, and the timer sets
# slew limits only on the design, its ports and clocks. The flow's copy of the
# SRAM view holds those pins to 0.30 ns, what a kit buffer at the macro's edge
# gives at ss, and the routed-flow check measures them. Sign-off holds them to the
# design limit below, with the pins listed in its settings.
set_max_transition 1.500 [current_design]

# ------------------------------------------------------------------------------
# West interface: samples on clk_core
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set dfe_inputs [get_ports dfe_*]
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 3.900 $dfe_inputs
set_input_delay {*}$core_edge -min 0.000 $dfe_inputs

# ------------------------------------------------------------------------------
# North interface: control words against clk_div4_out
# ------------------------------------------------------------------------------

set ccd_inputs [get_ports {ccd_valid ccd_user* ccd_format* ccd_beta_*}]
set_input_delay -clock clk_div4_out -max 17.400 $ccd_inputs
set_input_delay -clock clk_div4_out -min 0.000 $ccd_inputs
set_output_delay -clock clk_div4_out -max 13.900 [get_ports ccd_ready]
set_output_delay -clock clk_div4_out -min 0.000 [get_ports ccd_ready]

# ------------------------------------------------------------------------------
# East interface: soft bits against clk_div4_out
# ------------------------------------------------------------------------------

set sb_outputs [get_ports {sb_data* sb_valid}]
set_output_delay -clock clk_div4_out -max 13.900 $sb_outputs
set_output_delay -clock clk_div4_out -min 0.000 $sb_outputs
set_input_delay -clock clk_div4_out -max 17.400 [get_ports sb_ready]
set_input_delay -clock clk_div4_out -min 0.000 [get_ports sb_ready]

# ------------------------------------------------------------------------------
# South interface: APB on pclk
# ------------------------------------------------------------------------------

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set pclk_edge [at_mean_arrival pclk]
set_input_delay {*}$pclk_edge -max 12.500 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.000 $apb_inputs
set_output_delay {*}$pclk_edge -max 12.500 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.000 $apb_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and presetn are asserted at any time and released through reset
# synchronizers. The bound keeps the raw reset within one clk_core period of
# every synchronizer, and no hold check applies to an asynchronous input.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 8.680 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Crossings between pclk and clk_div4
# ------------------------------------------------------------------------------

# The APB settings image and the status snapshot are held across a four-phase
# handshake whose request and acknowledge pass two-stage synchronizers. Each
# word must settle within the shorter period (pclk) so that it is stable before
# the synchronized request can load it. Hold does not apply between the two
# asynchronous clocks.
set_max_delay 25.000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_div4]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_div4]
set_max_delay 25.000 -ignore_clock_latency -from [get_clocks clk_div4] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_div4] -to [get_clocks pclk]

# Every scan chain passes from the pclk tree to the clk_core root tree through
# a lockup latch. That path carries data only in shift, where one scan clock
# times it, so here it takes the same bound as the handshakes. scan_en is held
# low, but the scan data pins keep their setup checks.
set_max_delay 25.000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# In functional mode scan_in reaches only scan data pins, which scan_en holds
# off, and every chain ends on a clk_core flop, so both ports are timed on
# clk_core with half a period each way.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -max 4.340 $scan_inputs
set_input_delay {*}$core_edge -min 0.000 $scan_inputs
set_output_delay {*}$core_edge -max 4.340 $scan_outputs
set_output_delay {*}$core_edge -min 0.000 $scan_outputs

