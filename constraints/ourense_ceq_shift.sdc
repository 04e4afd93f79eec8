# ==============================================================================
# ourense_ceq_shift.sdc  Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode controls
# ------------------------------------------------------------------------------

# Shift mode: every tree root selects scan_clk, every clock gate is open
# through its test enable and every scan flop takes its scan data.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# scan_clk
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# clk_div4_out
# ------------------------------------------------------------------------------

# The clk_div4 tree carries scan_clk in shift, and clk_div4_out forwards it as
# it forwards clk_div4 in functional mode. It is a generated clock here too,
# because as a data output its edge would be held against a register clock pin
# across the whole unshared tree. The mux is found by name among the kit's mux
# cells, as in the functional constraints.
set div4_mux {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2*" *] {
    if {[regexp {u_clkgen.u_div4_mux} [get_full_name $cell]]} {
        lappend div4_mux $cell
    }
}
if {[llength $div4_mux] != 1} {
    error "expected one clock mux for div4, found [llength $div4_mux]"
}
set div4_pin [get_pins -of_objects $div4_mux -filter "direction == output"]
create_generated_clock -name clk_div4_out -source $div4_pin \
    -master_clock scan_clk -divide_by 1 [get_ports clk_div4_out]
set_clock_uncertainty -setup 1.200 [get_clocks clk_div4_out]
set_clock_uncertainty -hold  0.050 [get_clocks clk_div4_out]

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
# Scan ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 10.000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0.000 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 10.000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0.000 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# The tester holds the functional inputs steady during shift, and the outputs
# are not strobed. They keep the scan clock so that no endpoint is left open.
set functional_inputs [get_ports {dfe_* ccd_valid ccd_user* ccd_format* ccd_beta_* sb_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set functional_outputs [get_ports {ccd_ready sb_data* sb_valid apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$scan_edge -max 10.000 $functional_inputs
set_input_delay {*}$scan_edge -min 0.000 $functional_inputs
set_output_delay {*}$scan_edge -max 10.000 $functional_outputs
set_output_delay {*}$scan_edge -min 0.000 $functional_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The tester holds rst_n and presetn inactive (high) through shift, and every
# synchronized reset follows the raw input while scan_mode is high, so both are
# constants in this mode and start no timing path.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
