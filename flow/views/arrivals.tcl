# ==============================================================================
# arrivals.tcl  Mean clock arrivals of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
read_parasitics $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Mean arrival and reference register of each clock
# ------------------------------------------------------------------------------

# Only clocks that reach registers have a mean. The reference register is the
# one that at_mean_arrival gives the constraints, listed with its own early and
# late arrival for comparison.
set stream [open $::env(VIEWS_ARRIVALS) w]
puts $stream "# corner $corner"
puts $stream "# constraints $::env(VIEWS_SDC)"
puts $stream [join {clock mean_ns reference early_ns late_ns} \t]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set mean [mean_clock_arrival $clock]
    set edge [at_mean_arrival $clock]
    if {$mean == 0.0 || [llength $edge] != 4} {
        continue
    }
    set pin [lindex $edge 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $stream [join [list $clock [format %.4f $mean] [get_full_name $pin] \
                            [format %.4f $early] [format %.4f $late]] \t]
}
close $stream
