# ==============================================================================
# clock_report.tcl  Insertion delay and skew of the clock trees
# ==============================================================================

proc fail {message} {
    puts "clock_report: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# pclk is asynchronous to the rest, so it is held to the skew limit within
# its own domain and takes no part in the crossing pairs.
set synchronous     {clk_core clk_div2 clk_div4}
set domains         [concat $synchronous pclk]
set insertion_limit {clk_core 4.0 clk_div2 4.8 clk_div4 4.8}
set skew_limit      0.6
set crossing_limit  0.6
set export_limit    0.3

# The report's test lowers the skew limit to see a miss on a real layout
if {[info exists ::env(CLOCK_REPORT_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_REPORT_SKEW_LIMIT)
}

# ------------------------------------------------------------------------------
# Pending list
# ------------------------------------------------------------------------------

# A missed figure whose key (clock_skew/pclk, for one) matches a pattern of
# the pending list is reported as open and does not fail the report.
set pending {}
if {[info exists ::env(CLOCK_REPORT_PENDING)]} {
    if {[catch {open $::env(CLOCK_REPORT_PENDING)} stream]} {
        fail "cannot read the pending list: $stream"
    }
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend pending [lindex [split $line] 0]
        }
    }
    close $stream
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

# One corner per session, because with two loaded a divided clock takes the
# slow corner's latency up to its divider at the fast corner too.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set routed [expr {[info exists ::env(STAGE_ROUTED)] && $::env(STAGE_ROUTED)}]

if {[catch {
    if {![file readable $::env(STAGE_DB)]} {
        error "cannot read $::env(STAGE_DB)"
    }
    read_liberty $kit/sky130_fd_sc_hd__[dict get $corner_libs $corner].lib
    read_liberty $::env(CEQ_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
    read_db $::env(STAGE_DB)
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

    # A routed stage is timed on the extraction of the corner that
    # flow/extract.tcl made from its DEF, as sign-off times it.
    if {$routed} {
        source $::env(CEQ_FLOW)/read_parasitics.tcl
        read_parasitics $::env(STAGE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(CEQ_SDC)
    set_propagated_clock [all_clocks]
    if {!$routed} {
        estimate_parasitics -placement
    }
} message]} {
    fail "cannot read the design: $message"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Midway between early and late arrival of the rising edge, which is the
# latency from the clk_core pin for every synchronous clock and from its own
# pin for pclk
proc insertion {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# The divider registers drive the divided clocks' root muxes and are the
# source of those clocks, not sinks of clk_core.
set dividers {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2*" *] {
    if {![regexp {u_clkgen.u_div[24]_mux} [get_full_name $cell]]} {
        continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach source [get_fanin -to $inputs -flat -only_cells] {
        if {[clock_pin $source] ne ""} {
            lappend dividers [get_full_name $source]
        }
    }
}
if {[llength $dividers] != 2} {
    fail "expected two divider registers, found [llength $dividers]"
}

set sinks {}
foreach clock $domains {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $dividers} {
            continue
        }
        set time [insertion $pin]
        if {$time eq ""} {
            fail "no arrival at [get_full_name $pin]"
        }
        dict set sinks $clock [get_full_name $pin] $time
    }
    if {![dict exists $sinks $clock]} {
        fail "no registers on $clock"
    }
}

# Every sink's insertion, for comparison with sign-off's arrivals
if {[info exists ::env(CLOCK_REPORT_SINKS)]} {
    set stream [open $::env(CLOCK_REPORT_SINKS) w]
    dict for {clock pins} $sinks {
        dict for {pin time} $pins {
            puts $stream [join [list $clock $pin [format %.6f $time]] \t]
        }
    }
    close $stream
}

set misses 0
set listed 0
proc verdict {key value limit} {
    if {$value <= $limit} {
        return ok
    }
    foreach pattern $::pending {
        if {[string match $pattern $key]} {
            incr ::listed
            return OPEN
        }
    }
    incr ::misses
    return MISS
}

# The worse of two results
proc worse {first second} {
    foreach result {MISS OPEN} {
        if {$result in [list $first $second]} {
            return $result
        }
    }
    return ok
}

# ------------------------------------------------------------------------------
# Insertion and skew per domain
# ------------------------------------------------------------------------------

puts "\nclock_report: $corner corner, [file tail $::env(STAGE_DB)], times in ns from the clk_core pin"
puts "\nRegisters by domain (rising edge, without the divider; pclk from its own pin)"
puts [format "%-10s %8s %8s %8s %8s %8s %8s  %s" domain registers min mean max limit skew result]
foreach clock $domains {
    set times [lsort -real [dict values [dict get $sinks $clock]]]
    set low [lindex $times 0]
    set high [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set result [verdict clock_skew/$clock $skew $skew_limit]
    set limit "-"
    if {$corner eq "slow" && [dict exists $insertion_limit $clock]} {
        set limit [dict get $insertion_limit $clock]
        set result [worse $result [verdict clock_insertion/$clock $high $limit]]
    }
    puts [format "%-10s %8d %8.3f %8.3f %8.3f %8s %8.3f  %s" $clock [llength $times] $low $mean $high $limit $skew $result]
}

# SRAM clock pins are shown for reference and held to no limit
set macro_sinks {}
foreach cell [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {/clk[01]$} [get_full_name $pin]]} {
            dict lappend macro_sinks [get_name [lindex [get_property $pin clocks] 0]] [insertion $pin]
        }
    }
}
puts "\nSRAM clock pins"
puts [format "%-10s %8s %8s %8s" domain pins min max]
foreach clock [lsort [dict keys $macro_sinks]] {
    set times [lsort -real [dict get $macro_sinks $clock]]
    puts [format "%-10s %8d %8.3f %8.3f" $clock [llength $times] [lindex $times 0] [lindex $times end]]
}

# ------------------------------------------------------------------------------
# Crossing registers
# ------------------------------------------------------------------------------

# Skew is the launch register's insertion less the capture register's, over
# the worst setup and the worst hold path to every crossing endpoint. Scan data
# pins are left out because their paths carry data only in shift.
puts "\nCrossing register pairs (launch minus capture insertion)"
puts [format "%-10s %-10s %6s %8s %8s %8s  %-8s %s" launch capture pairs min max limit result "worst pair"]
foreach launch $synchronous {
    foreach capture $synchronous {
        if {$launch eq $capture} {
            continue
        }
        set pairs {}
        foreach side {max min} {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                          -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                set endpoint [get_property $end endpoint]
                if {[regexp {/SCD$} [get_full_name $endpoint]]} {
                    continue
                }
                set from [clock_pin [get_cells -of_objects [get_property $end startpoint]]]
                set to [clock_pin [get_cells -of_objects $endpoint]]
                if {$from eq "" || $to eq ""} {
                    continue
                }
                set key "[get_full_name $from] [get_full_name $to]"
                if {![dict exists $pairs $key]} {
                    dict set pairs $key [expr {[insertion $from] - [insertion $to]}]
                }
            }
        }
        if {![dict size $pairs]} {
            puts [format "%-10s %-10s %6d" $launch $capture 0]
            continue
        }
        set ranked [lsort -real -stride 2 -index 1 $pairs]
        set low [lindex $ranked 1]
        set high [lindex $ranked end]
        set worst [expr {abs($low) > abs($high) ? [lindex $ranked 0] : [lindex $ranked end-1]}]
        set result [verdict clock_crossing/$launch/$capture [expr {max(abs($low), abs($high))}] $crossing_limit]
        puts [format "%-10s %-10s %6d %8.3f %8.3f %8.3f  %-8s %s" $launch $capture [dict size $pairs] \
                  $low $high $crossing_limit $result $worst]
    }
}

# ------------------------------------------------------------------------------
# Exported clock
# ------------------------------------------------------------------------------

# The east outputs and north inputs are timed against clk_div4_out, so its
# port is held to the clk_div4 registers on those paths.
set export [insertion [get_ports clk_div4_out]]
if {$export eq ""} {
    fail "no arrival at clk_div4_out"
}
set port_registers {}
set inputs [get_ports {ccd_valid ccd_user* ccd_format* ccd_beta_* sb_ready}]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend port_registers [clock_pin [get_cells -of_objects $pin]]
}
set outputs [get_ports {sb_data* sb_valid ccd_ready}]
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    lappend port_registers [clock_pin [get_cells -of_objects $pin]]
}
set offsets {}
foreach pin [lsort -unique $port_registers] {
    if {$pin ne ""} {
        lappend offsets [expr {[insertion $pin] - $export}]
    }
}
set offsets [lsort -real $offsets]
set worst [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets end]))}]
puts "\nclk_div4_out against the clk_div4 port registers (register minus port)"
puts [format "%-10s %8s %9s %8s %8s %8s  %s" port arrival registers min max limit result]
puts [format "%-10s %8.3f %9d %8.3f %8.3f %8.3f  %s" clk_div4_out $export [llength $offsets] \
          [lindex $offsets 0] [lindex $offsets end] $export_limit [verdict clock_export $worst $export_limit]]

if {$misses} {
    puts "\nclock_report: $misses target(s) missed at the $corner corner"
    exit 1
}
if {$listed} {
    puts "\nclock_report: every target met at the $corner corner but $listed open in the pending list"
} else {
    puts "\nclock_report: every target met at the $corner corner"
}
