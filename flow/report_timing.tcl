# ==============================================================================
# report_timing.tcl  Timing of a saved stage at one corner
# ==============================================================================

# The stage is timed with the sign-off constraints, so scan_en is held low
# here, unlike in the flow's own runs. One corner is loaded per session
# (CORNER, slow unless set), because with both loaded the divided trees took
# the slow delays at the fast corner too and scan_clk hold read 0.3 ns too
# low (R27).
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $corner_libs $corner]} {
    puts "report_timing: unknown corner $corner"
    exit 1
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners $corner
read_liberty -corner $corner $kit/sky130_fd_sc_hd__[dict get $corner_libs $corner].lib
read_liberty -corner $corner $::env(CEQ_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# A routed stage is timed on the corner's extraction that extract.tcl made
# from its DEF, read before the constraints as sign-off reads it.
set routed [expr {[info exists ::env(STAGE_ROUTED)] && $::env(STAGE_ROUTED)}]
if {$routed} {
    source [file join [file dirname [info script]] read_parasitics.tcl]
    read_parasitics $::env(STAGE_SPEF)
}

set tree [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(CEQ_SDC)
if {$tree} {
    set_propagated_clock [all_clocks]
}
if {!$routed} {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------

proc clock_slack {clock side} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 500000 \
                   -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack -corner $::corner]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [lindex [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1 \
                           -sort_by_slack -corner $::corner] 0]
    set worst [expr {$worst eq "" ? "none" : [format %.3f [get_property $worst slack]]}]
    return [list $worst $total [llength $paths]]
}

puts "\n$corner corner, per capturing clock"
puts [format "%-14s %10s %10s %9s %10s" clock "WNS (ns)" "TNS (ns)" "failing" "hold (ns)"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [clock_slack $clock max] wns tns count
    lassign [clock_slack $clock min] hold
    puts [format "%-14s %10s %10.2f %9d %10s" $clock $wns $tns $count $hold]
}
puts ""

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach side {max min} {
        report_checks -path_delay $side -corner $corner -path_group $clock -group_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew} -digits 3
    }
}

# ------------------------------------------------------------------------------
# SRAM input slew
# ------------------------------------------------------------------------------

if {[info exists ::env(SRAM_INPUT_SLEW)]} {
    set limit $::env(SRAM_INPUT_SLEW)
    set count 0
    set over 0
    set worst 0.0
    set worst_pin none
    foreach instance [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {[regexp {/(clk0|clk1)$} [get_full_name $pin]]} {
                continue
            }
            set slew [get_property $pin slew_max]
            incr count
            if {$slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts "\n$corner corner, SRAM input slew"
    puts [format "sram inputs %d over %d worst %.3f limit %.3f at %s" $count $over $worst $limit $worst_pin]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

if {$tree} {
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -setup -corner $corner -digits 3

    # Register insertion from the clock's source pin, as the mean of early
    # and late arrival, without lockup latches, macros, gates and dividers
    source /opt/signoff/sdc.tcl
    puts "\n$corner corner, register insertion delay from the clock's port"
    puts [format "%-10s %8s %8s %8s %8s" clock registers "min" "mean" "max"]
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    foreach clock [lsearch -all -inline -regexp $clocks {^(clk_core|clk_div2|clk_div4|pclk|scan_clk)$}] {
        set values {}
        set found [::clock_arrival::sinks $clock]
        if {[dict exists $found $corner]} {
            dict for {pin time} [dict get $found $corner] {
                if {![string match scan_lockup* [get_full_name $pin]]} {
                    lappend values $time
                }
            }
        }
        if {![llength $values]} {
            puts [format "%-10s %8d" $clock 0]
            continue
        }
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "%-10s %8d %8.3f %8.3f %8.3f" $clock [llength $values] [lindex $values 0] $mean [lindex $values end]]
    }
}
