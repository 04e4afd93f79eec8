# ==============================================================================
# flat_arcs.tcl  Port arcs of the flat block, one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
read_parasitics $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arc figures of a path
# ------------------------------------------------------------------------------

# Times as an abstract states them: the data delay from the port, the capture
# clock's latency from its source port and the library check, without
# uncertainty. A generated clock counts from the port at the head of its path.
proc source_port {path} {
    foreach pin [$path pins] {
        if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
            return [get_full_name $pin]
        }
    }
    error "no clock port on the path to [get_full_name [$path pin]]"
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

set stream [open $::env(VIEWS_FLAT_ARCS) w]
puts $stream "# corner $corner"
puts $stream "# constraints $::env(VIEWS_SDC)"
puts $stream [join {port kind edge related value_ns endpoint} \t]

# ------------------------------------------------------------------------------
# Inputs: setup and hold against each capturing clock
# ------------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        lappend clock_ports [get_full_name [get_property $clock sources]]
    }
}
foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
    if {$port in $clock_ports} {
        continue
    }
    foreach edge {rise fall} {
        foreach {side kind} {max setup min hold} {
            set worst {}
            foreach end [find_timing_paths -from [get_ports $port] -${edge}_from [get_ports $port] \
                             -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {[$end is_path_delay]} {
                    set delayed [get_full_name [get_property $end endpoint]]
                    puts $stream [join [list $port max_delay $edge - [ns [$end data_arrival_time]] $delayed] \t]
                    continue
                }
                if {![$end is_check]} {
                    continue
                }
                # Point arrivals count from the launching edge, unlike the path's
                set points [get_property $end points]
                set delay [expr {([get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]) * 1e-9}]
                set latency [$end target_clk_delay]
                if {$kind eq "setup"} {
                    set value [expr {$delay - $latency + [$end margin]}]
                } else {
                    set value [expr {$latency - $delay + [$end margin]}]
                }
                set related [source_port [$end target_clk_path]]
                if {![dict exists $worst $related] || $value > [lindex [dict get $worst $related] 0]} {
                    dict set worst $related [list $value [get_full_name [get_property $end endpoint]]]
                }
            }
            dict for {related record} $worst {
                lassign $record value endpoint
                puts $stream [join [list $port $kind $edge $related [ns $value] $endpoint] \t]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Outputs: clock to output, latest and earliest
# ------------------------------------------------------------------------------

foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
    foreach edge {rise fall} {
        foreach {side kind} {max output_max min output_min} {
            set worst {}
            foreach end [find_timing_paths -to [get_ports $port] -${edge}_to [get_ports $port] \
                             -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {[$end source_clk] in {NULL {}}} {
                    continue
                }
                set value [expr {[get_property [lindex [get_property $end points] end] arrival] * 1e-9}]
                set related [source_port [$end path]]
                if {[dict exists $worst $related]} {
                    set held [lindex [dict get $worst $related] 0]
                    if {$side eq "max" ? $value <= $held : $value >= $held} {
                        continue
                    }
                }
                dict set worst $related [list $value [get_full_name [get_property $end startpoint]]]
            }
            dict for {related record} $worst {
                lassign $record value startpoint
                puts $stream [join [list $port $kind $edge $related [ns $value] $startpoint] \t]
            }
        }
    }
}
close $stream
