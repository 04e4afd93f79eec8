# ==============================================================================
# trunk_trims.tcl  Trunk groups trimmed to their clocks' aims
# ==============================================================================

set ::sta_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set ::sta_pins [sta::sta_to_db_pin $pin] $pin
}

# A trim cell takes its edge from the end of a trunk, so the trims use cells
# of size 2 and up, whose delay depends less on that edge.
set ::trim_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.60
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.30
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.20
    sky130_fd_sc_hd__clkbuf_4        0.15
    sky130_fd_sc_hd__clkbuf_8        0.10
}

proc pins_mean {iterms} {
    set times {}
    foreach iterm $iterms {
        if {[dict exists $::sta_pins $iterm]} {
            lappend times [late_arrival [dict get $::sta_pins $iterm]]
        }
    }
    if {![llength $times]} {
        error "clock_tree: a trunk group has no timed register"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Each trunk group is delayed at its tap, or at its clock gate's input, to
# the aim of its clock, in late arrivals. A divided clock's crossing groups go
# to their latest, and no earlier than 0.47 ns before its latest other group,
# which keeps 0.1 ns of the domain's skew limit. clk_core's groups go to their
# latest, and no earlier than 0.40 ns before either divided clock's aim,
# which keeps the spread of the groups and 0.1 ns of the crossing limit.
proc group_cells {clock {kinds {tap region gate}}} {
    set groups {}
    foreach group $::tap_groups {
        if {[lindex $group 0] eq $clock && [lindex $group 3] in $kinds} {
            lappend groups $group
        }
    }
    return $groups
}

proc latest_group {clock {kinds {tap region gate}}} {
    tcl::mathfunc::max {*}[lmap group [group_cells $clock $kinds] {pins_mean [lindex $group 2]}]
}

proc latest_or_zero {clock kinds} {
    if {![llength [group_cells $clock $kinds]]} {
        return 0.0
    }
    latest_group $clock $kinds
}

# Where a divided clock has no region groups (CLOCK_TRUNKS = 2), its other
# registers hang on the builder's tree from the mux, and the latest of them
# stands in for the latest region group.
proc latest_other {clock} {
    set grouped [dict create]
    foreach group $::tap_groups {
        foreach iterm [lindex $group 2] {
            dict set grouped $iterm 1
        }
    }
    set latest 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro] && ![dict exists $grouped [sta::sta_to_db_pin $pin]]} {
            set latest [expr {max($latest, [late_arrival $pin])}]
        }
    }
    return $latest
}

foreach clock {clk_div2 clk_div4} {
    set other [expr {[llength [group_cells $clock region]] ? [latest_or_zero $clock region] : [latest_other $clock]}]
    dict set trim_aims $clock [expr {max([latest_or_zero $clock tap], $other - 0.47)}]
}
dict set trim_aims clk_core [expr {max([latest_group clk_core], [dict get $trim_aims clk_div2] - 0.40,
                                       [dict get $trim_aims clk_div4] - 0.40)}]
dict set trim_aims clk_div4 [expr {max([dict get $trim_aims clk_div4], [dict get $trim_aims clk_core])}]

# With CLOCK_TRUNKS = 2 the groups are trimmed here only to a lower aim, 0.40
# ns below it for clk_core and 0.25 ns for clk_div2's crossing groups, because
# routing made R55's groups 0.2 to 0.48 ns later than this estimate, the more
# the longer their delay chains, and a trim can't be taken back. The ECO stage
# brings them to their aims on the extraction (clock_trims.tcl).
set trim_lead [dict create clk_core 0.0 clk_div2 0.0 clk_div4 0.0]
if {$::trunk_mode == 2} {
    set trim_lead [dict create clk_core 0.40 clk_div2 0.25 clk_div4 0.25]
}
foreach group $::tap_groups {
    lassign $group clock cell iterms
    set input [$cell findITerm [expr {[is_clock_gate $cell] ? "CLK" : "A"}]]
    set before [pins_mean $iterms]
    delay_loads [$input getNet] [list $input] $cell [list pins_mean $iterms] \
        [expr {[dict get $trim_aims $clock] - [dict get $trim_lead $clock]}] 0.03 0.03 $::trim_delay_cells
    puts [format "clock_tree: %s %s %d registers from %.3f ns to %.3f ns, aim %.3f ns" $clock [$cell getName] \
              [llength $iterms] $before [pins_mean $iterms] [dict get $trim_aims $clock]]
}
set ::crossing_registers [concat {*}[lmap group [group_cells clk_div2 tap] {lindex $group 2}]]

