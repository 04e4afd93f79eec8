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

foreach clock {clk_div2 clk_div4} {
    dict set trim_aims $clock [expr {max([latest_or_zero $clock tap], [latest_or_zero $clock region] - 0.47)}]
}
dict set trim_aims clk_core [expr {max([latest_group clk_core], [dict get $trim_aims clk_div2] - 0.40,
                                       [dict get $trim_aims clk_div4] - 0.40)}]
dict set trim_aims clk_div4 [expr {max([dict get $trim_aims clk_div4], [dict get $trim_aims clk_core])}]
foreach group $::tap_groups {
    lassign $group clock cell iterms
    set input [$cell findITerm [expr {[is_clock_gate $cell] ? "CLK" : "A"}]]
    set before [pins_mean $iterms]
    delay_loads [$input getNet] [list $input] $cell [list pins_mean $iterms] [dict get $trim_aims $clock] 0.03 0.03 \
        $::trim_delay_cells
    puts [format "clock_tree: %s %s %d registers from %.3f ns to %.3f ns, aim %.3f ns" $clock [$cell getName] \
              [llength $iterms] $before [pins_mean $iterms] [dict get $trim_aims $clock]]
}
set ::crossing_registers [concat {*}[lmap group [group_cells clk_div2 tap] {lindex $group 2}]]

