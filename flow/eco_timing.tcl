# ==============================================================================
# eco_timing.tcl  Setup and hold of a routed stage at one corner
# ==============================================================================

# Used by the release 1.1 ECO, which runs from the Makefile at tag v1.2
# (commit 66436e6) only.

# One corner is loaded per session, as sign-off times them, on the stage's
# extraction of that corner.
set corner $::env(STAGE_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners $corner
read_liberty -corner $corner $kit/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $::env(CEQ_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(CEQ_FLOW)/read_parasitics.tcl
read_parasitics $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CEQ_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Whole layout
# ------------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# ------------------------------------------------------------------------------
# LLR registers
# ------------------------------------------------------------------------------

# The D pins of word bits 0 to 23, which the ECO feeds
set pins {}
foreach cell [get_cells -regexp {u_demapper\.word_data.*}] {
    if {![regexp {word_data\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> bit] || $bit >= 24} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[regexp {/D$} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
}
if {[llength $pins] != 24} {
    puts "eco_timing: found [llength $pins] LLR register D pins, expected 24"
    exit 1
}

proc worst_to {pins side} {
    set path [lindex [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return none
    }
    format %.3f [get_property $path slack]
}

set llr_setup [worst_to $pins max]
set llr_hold [worst_to $pins min]
report_checks -to $pins -path_delay min -format full_clock_expanded -digits 3

puts [format "eco_timing: %s %s setup %.3f ns, TNS %.2f ns, hold %.3f ns; LLR registers setup %s ns, hold %s ns" \
          [file rootname [file tail $::env(STAGE_DB)]] $corner $setup $total $hold $llr_setup $llr_hold]
