# ==============================================================================
# crossing_report.tcl  Crossing endpoints of the synchronous clocks, one corner
# ==============================================================================

set corner   $::env(CROSSING_CORNER)
set database $::env(CROSSING_DB)
set table    $::env(CROSSING_TABLE)

if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
    error "unknown corner $corner, expected ss_100C_1v60 or ff_n40C_1v95"
}
if {![file readable $database]} {
    error "cannot read the database $database"
}

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------------------

# One corner is loaded per session. With both loaded, a divided clock takes
# the slow corner's latency up to its divider at the fast corner too.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
read_liberty $::env(CEQ_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $database
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A routed database is timed on the extraction of the corner that
# flow/extract.tcl made from its DEF, as sign-off times it.
set notes {}
set spef [expr {[info exists ::env(CROSSING_SPEF)] ? $::env(CROSSING_SPEF) : ""}]
if {$routed} {
    if {$spef eq ""} {
        error "[file tail $database] is routed, and no extraction of it is named"
    }
    source $::env(CEQ_FLOW)/read_parasitics.tcl
    read_parasitics $spef
    set parasitics "extracted, [file tail [file dirname $spef]]/[file tail $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, the database is not routed"
}

# The extracted parasitics are in place before the constraints are read, so
# that the port budgets take their reference pins from the same timing.
set ::clock_tree_built 1
read_sdc $::env(CEQ_SDC)
set_propagated_clock [all_clocks]

set tree [file join [file dirname $database] cts.odb]
if {[file normalize $tree] ne [file normalize $database] && [file exists $tree]
        && [file mtime $tree] > [file mtime $database]} {
    lappend notes "[file tail $tree] is newer than [file tail $database], whose tree may be out of date"
}

# ------------------------------------------------------------------------------
# Clock latency at a register pin
# ------------------------------------------------------------------------------

# The latency is the mean of the early and late arrival of the clock's edge,
# less the ideal edge time, so that the derates cancel. Where the clock
# reaches the pin both upright and inverted, the edge that clocks the cell is
# taken from the pin's name (CLK_N and GATE_N are falling-edge pins).
proc clock_latency {pin clock edge} {
    global latencies
    set key "[get_full_name $pin] $clock $edge"
    if {[dict exists $latencies $key]} {
        return [dict get $latencies $key]
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set pattern "\\($clock [string map {^ \\^} $edge]\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    set rise {}
    set fall {}
    foreach {line rise_early rise_late fall_early fall_late} [regexp -all -inline $pattern $text] {
        if {$rise_early ne "---"} {
            lappend rise $rise_early $rise_late
        }
        if {$fall_early ne "---"} {
            lappend fall $fall_early $fall_late
        }
    }
    if {[llength $rise] && [llength $fall]} {
        set times [expr {[string match *_N [get_property $pin name]] ? $fall : $rise}]
    } else {
        set times [concat $rise $fall]
    }
    if {![llength $times]} {
        error "no arrival of $clock $edge at [get_full_name $pin]"
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set ideal [sta::time_sta_ui [lindex $waveform [expr {$edge eq "v"}]]]
    set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    set latency [expr {$mean - $ideal}]
    dict set latencies $key $latency
    return $latency
}
set latencies {}

# ------------------------------------------------------------------------------
# Worst path to each crossing endpoint
# ------------------------------------------------------------------------------

# The launch clock pin is the one that follows the startpoint on the path's
# own pin list, which also holds for a macro's data output. A path from an
# input port has no pin there and is skipped, because its clock is a budget.
proc path_record {end launch} {
    set path [$end path]
    set start [get_property $end startpoint]
    set pins [$path pins]
    set launch_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    if {$launch_pin eq ""} {
        return {}
    }
    if {![regexp " $launch (\[v^\])( |$)" [$path tag] -> launch_edge]} {
        error "no $launch edge on the path to [get_full_name [get_property $end endpoint]]"
    }
    set capture_edge [[$end target_clk_edge] transition]
    set capture_clock [get_name [[$end target_clk_edge] clock]]
    set capture_pin [get_property $end endpoint_clock_pin]
    set launch_latency [clock_latency $launch_pin $launch $launch_edge]
    set capture_latency [clock_latency $capture_pin $capture_clock $capture_edge]
    return [list \
        [format %.4f [get_property $end slack]] \
        [string map {" " _} [$end check_role]] \
        [get_full_name [get_cells -of_objects $start]] \
        [format %.4f $launch_latency] \
        [format %.4f $capture_latency] \
        [format %.4f [expr {$capture_latency - $launch_latency}]]]
}

set clocks {clk_core clk_div2 clk_div4}
set rows {}
set counts {}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }
        # A few paths are taken to each endpoint so that one from a register
        # is still found where a port's path is worse.
        set found {}
        foreach side {max min} {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                          -path_delay $side -group_path_count 10000000 -endpoint_path_count 4]
            foreach end $ends {
                set record [path_record $end $launch]
                if {![llength $record]} {
                    continue
                }
                set endpoint [get_full_name [get_property $end endpoint]]
                if {![dict exists $found $endpoint $side]
                        || [lindex $record 0] < [lindex [dict get $found $endpoint $side] 0]} {
                    dict set found $endpoint $side $record
                }
            }
        }
        dict for {endpoint sides} $found {
            set row [list $launch $capture $endpoint]
            foreach side {max min} {
                if {[dict exists $sides $side]} {
                    lappend row {*}[dict get $sides $side]
                } else {
                    lappend row - - - - - -
                }
            }
            lappend rows $row
        }
        dict set counts "$launch $capture" [dict size $found]
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# Paths are named from the top of the checkout
set shown $database
if {[string first "[pwd]/" $database] == 0} {
    set shown [string range $database [string length "[pwd]/"] end]
}

set stream [open $table w]
puts $stream "# corner      $corner"
puts $stream "# database    $shown"
puts $stream "# stage       [expr {$routed ? {routed} : {clock tree}}]"
puts $stream "# parasitics  $parasitics"
puts $stream "# constraints $::env(CEQ_SDC)"
foreach note $notes {
    puts $stream "# note        $note"
}
set columns {launch_clock capture_clock endpoint}
foreach side {setup hold} {
    lappend columns ${side}_slack ${side}_check ${side}_launch ${side}_launch_latency \
        ${side}_capture_latency ${side}_skew
}
puts $stream [join $columns \t]
foreach row $rows {
    puts $stream [join $row \t]
}
close $stream

puts "\n$corner, crossing endpoints by launch and capture clock"
dict for {pair count} $counts {
    puts [format "%-10s %-10s %6d" {*}$pair $count]
}
puts "parasitics: $parasitics"
foreach note $notes {
    puts "note: $note"
}
