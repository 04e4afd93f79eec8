# ==============================================================================
# clock_tree.tcl  Clock roots, divider tap and tree alignment
# ==============================================================================

set ::block [ord::get_db_block]
set ::db [ord::get_db]

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# A new clock cell goes beside the given instance, takes its input from
# input_net and drives the given loads on a net of its own.
set ::clock_cells {}
proc add_clock_cell {master_name input_net loads beside} {
    set index [llength $::clock_cells]
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] clock_align_$index]
    set output_net [odb::dbNet_create $::block clock_align_net_$index]
    $output_net setSigType CLOCK
    lassign [$beside getLocation] x y
    $inst setLocation [expr {$x - 6000}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    move_loads $loads $output_net
    lappend ::clock_cells $inst
    return $inst
}

# ------------------------------------------------------------------------------
# Sink cluster diameter
# ------------------------------------------------------------------------------

# Where the sink clusters fall decides the depth of the clk_div2 tree. The
# stage builds the tree once, with the diameter that trials on the placed
# layout found fastest (flow/tree_trial.tcl). Trees built again in the same
# session came out up to 1.2 ns deeper at the same diameter (R42), so the
# tree is kept as built, and its depth is printed to compare with the trial.
proc divided_depth {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set times {}
    foreach pin [all_registers -rise_clock clk_div2 -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend times [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    expr {$mean - [get_property [get_pins u_clkgen.u_div2_mux.u_cell/X] arrival_max_rise]}
}
puts [format "clock_tree: clk_div2 tree %.3f ns deep at a cluster diameter of %s um" [divided_depth] \
          $::env(CEQ_TREE_DIAMETER)]

# ------------------------------------------------------------------------------
# Root muxes and divider
# ------------------------------------------------------------------------------

set roots {}
foreach inst [$::block getInsts] {
    if {[string match *__mux2_* [[$inst getMaster] getName]] &&
        [regexp {u_clkgen.u_(core|div2|div4|pclk)_mux} [$inst getName] -> root]} {
        dict set roots $root $inst
    }
}
if {[dict size $roots] != 4} {
    error "clock_tree: expected four root muxes, found [dict keys $roots]"
}
set core_mux [dict get $roots core]
set core_net [[$core_mux findITerm X] getNet]

# Each divider register is found behind its mux's functional input
set dividers {}
foreach root {div2 div4} {
    set net [[[dict get $roots $root] findITerm A0] getNet]
    set divider ""
    while {$divider eq ""} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "clock_tree: no divider register ahead of the $root mux"
        }
        set driver [$driver getInst]
        if {[$driver findITerm CLK] ne "NULL"} {
            set divider $driver
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    lappend dividers $divider

    # Buffers that placement repair put between the divider and its mux are
    # taken out of the clock's way. The mux takes the divider's output net,
    # and a buffer left without loads is removed.
    set mux_input [[dict get $roots $root] findITerm A0]
    set old_net [$mux_input getNet]
    set q_net [[$divider findITerm Q] getNet]
    if {$old_net ne $q_net} {
        $mux_input disconnect
        $mux_input connect $q_net
        while {$old_net ne $q_net && [llength [net_loads $old_net]] == 0} {
            set buffer [[net_driver $old_net] getInst]
            set input_net [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old_net
            set old_net $input_net
        }
    }
}

# ------------------------------------------------------------------------------
# clk_core port
# ------------------------------------------------------------------------------

# The tree builder moves the root mux towards the middle of its sinks and
# feeds it from the clk_core pin through two inverters. The mux goes back
# beside the pin, next to the dividers, and the inverters are taken out.
set port [$::block findBTerm clk_core]
set port_box [$port getBBox]
$core_mux setLocation [expr {[$port_box xMin] - 40000}] [expr {[$port_box yMin] - 2000}]
set port_net [$port getNet]
set mux_input [$core_mux findITerm A0]
set chain {}
set net [$mux_input getNet]
while {$net ne $port_net} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [net_loads $net]] != 1} {
        error "clock_tree: clk_core pin does not reach the root mux through one chain"
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
}
set inverters [llength [lsearch -all [lmap inst $chain {[$inst getMaster] getName}] *inv*]]
if {$inverters % 2} {
    error "clock_tree: odd number of inverters between the clk_core pin and the root mux"
}
if {[llength $chain]} {
    move_loads [list $mux_input] $port_net
    foreach inst $chain {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            set output [$inst findITerm X]
        }
        set output_net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
}

# ------------------------------------------------------------------------------
# Divider on the tree root
# ------------------------------------------------------------------------------

# The tree builder clocks the two divider registers at the leaves of the
# clk_core tree, so the divided clocks would start a whole clk_core insertion
# late. They are moved onto the root mux's own net, and every other load of
# that net moves behind one strong buffer beside the mux. The mux then drives
# a short net and the dividers see a sharp edge. The lockup latch behind a
# divider in its scan chain moves with it.
set early_pins {}
foreach divider $dividers {
    lappend early_pins [$divider findITerm CLK]
    foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
        set latch [$iterm getInst]
        if {[string match scan_lockup_* [$latch getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend early_pins [$latch findITerm GATE_N]
        }
    }
    # With the mux as its only clock load, size 2 gives the earliest output
    # (0.66 ns at ss, 0.69 ns for size 4).
    regsub {_[0-9]+$} [[$divider getMaster] getName] _2 sized
    $divider swapMaster [$::db findMaster $sized]
}

# Each divided clock's mux drives the first inverter of a tree that spans the
# die, so it is made as strong as the clk_core mux, which synthesis can leave
# smaller (mux2_2 on R62, 0.07 ns slower to the dividers). The divider
# register goes beside its mux and the net between them is kept from repair,
# because a buffer that repair put on that net after the tree was built moved
# the whole clk_div4 tree 0.6 ns earlier on one trial placement.
$core_mux swapMaster [$::db findMaster sky130_fd_sc_hd__mux2_8]
foreach root {div2 div4} divider $dividers {
    set mux [dict get $roots $root]
    $mux swapMaster [$::db findMaster sky130_fd_sc_hd__mux2_8]
    lassign [$mux getLocation] x y
    $divider setLocation [expr {$x - 12000}] $y
    $divider setPlacementStatus PLACED
}

# The builder can put a divided tree's first inverter far from its mux: on
# R62 clk_div2's stood 215 um away, and the mux's slow edge over that wire
# made every clk_div2 register 0.19 ns later than on R61, where it stood
# beside the mux. The first cell goes beside the mux, so that it drives the
# long wire instead.
foreach root {div2 div4} {
    set mux [dict get $roots $root]
    set loads [net_loads [[$mux findITerm X] getNet]]
    set first [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$first eq "" || ![string match clkbuf_* [$first getName]]} {
        puts "clock_tree: the $root mux drives [llength $loads] loads, its first tree cell stays"
        continue
    }
    lassign [$mux getLocation] x y
    $first setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
    $first setPlacementStatus PLACED
    puts "clock_tree: [$first getName] beside the $root mux"
}

# The divider's output also fed its own next state, the other divider, the
# scan path and an inverter that repair had put in, 35 fF in all, which gave a
# clock-to-output of 0.78 ns at ss (R21). Those loads move behind one small
# buffer beside the divider, so that its output drives the mux alone.
set ::divider_buffers {}
foreach root {div2 div4} divider $dividers {
    set mux_input [[dict get $roots $root] findITerm A0]
    set q_net [[$divider findITerm Q] getNet]
    set loads {}
    foreach iterm [net_loads $q_net] {
        if {$iterm ne $mux_input} {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        set index [llength $::divider_buffers]
        set buffer [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__buf_2] divider_load_$index]
        set output_net [odb::dbNet_create $::block divider_load_net_$index]
        lassign [$divider getLocation] x y
        $buffer setLocation [expr {$x - 4000}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $q_net
        [$buffer findITerm X] connect $output_net
        move_loads $loads $output_net
        lappend ::divider_buffers $buffer
    }
    set_dont_touch [get_nets -of_objects [get_pins [$divider getName]/Q]]
}

set tree_loads {}
foreach iterm [net_loads $core_net] {
    if {$iterm ni $early_pins} {
        lappend tree_loads $iterm
    }
}
set core_root [add_clock_cell sky130_fd_sc_hd__clkbuf_16 $core_net $tree_loads $core_mux]
move_loads $early_pins $core_net
puts "clock_tree: dividers and [llength $early_pins] pins on [$core_net getName]"

# ------------------------------------------------------------------------------
# Detached trunk roots
# ------------------------------------------------------------------------------

# With CLOCK_TRUNKS = 2 the crossing trunks of a divided clock hang on a root
# buffer whose input stayed open while the builder built the mux's tree
# (clock_trunks.tcl). It now takes the mux's output.
if {[info exists ::detached_roots]} {
    foreach {clock root} $::detached_roots {
        set mux [dict get $roots [dict get {clk_div2 div2 clk_div4 div4} $clock]]
        [$root findITerm A] connect [[$mux findITerm X] getNet]
        puts "clock_tree: [$root getName] on the $clock mux's net"
    }
}

# ------------------------------------------------------------------------------
# Timing of the trees
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc mean_arrival {clock} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend times [late_arrival $pin]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# ------------------------------------------------------------------------------
# Branches across the SRAMs
# ------------------------------------------------------------------------------

# With clock trunks (pre_cts.tcl) the trunk groups are trimmed instead, after
# the delay chain procedures below.
if {![info exists ::tap_groups]} {
    # The tree builder times each wire as a straight run, but below met5 no wire
    # crosses an SRAM, so a branch from one side of a macro to the other is routed
    # round it. On R50 one clk_div2 cell north of slot buffer macro 0 fed three
    # leaves south of it, and their 61 registers came 0.22 ns after the clock's
    # mean after routing, over the crossing skew limit from clk_core, while the
    # placement estimate had them on the mean. A tree cell whose input wire would
    # have to go round a macro takes its input from another net of the same tree
    # and polarity that reaches it without one, the net that keeps the estimated
    # mean of its registers nearest to what the tree builder gave them, without
    # delaying the clock's latest register by more than 10 ps. No cell moves.
    set ::macro_boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    proc crosses {x1 y1 x2 y2 box} {
        lassign $box left bottom right top
        if {$y1 == $y2} {
            return [expr {$y1 > $bottom && $y1 < $top && max($x1, $x2) > $left && min($x1, $x2) < $right}]
        }
        expr {$x1 > $left && $x1 < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top}
    }

    # Both L-shaped runs between the two points meet a macro
    proc round_macro {from to} {
        lassign $from x1 y1
        lassign $to x2 y2
        foreach box $::macro_boxes {
            if {([crosses $x1 $y1 $x2 $y1 $box] || [crosses $x2 $y1 $x2 $y2 $box]) &&
                ([crosses $x1 $y1 $x1 $y2 $box] || [crosses $x1 $y2 $x2 $y2 $box])} {
                return 1
            }
        }
        return 0
    }

    proc output_iterm {inst} {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            set output [$inst findITerm X]
        }
        return $output
    }

    # Buffers and inverters below a net in breadth-first order, with the parity
    # of inversions on each net. Clock gates end the walk.
    proc tree_nets {root_net} {
        set nets [dict create $root_net 0]
        set pending [list $root_net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {__(clkbuf|clkdlybuf4s[0-9]+|clkinv|bufinv|inv|buf)_} $master] || [[$iterm getMTerm] getName] ne "A"} {
                    continue
                }
                set next [[output_iterm $inst] getNet]
                if {$next eq "NULL" || [dict exists $nets $next]} {
                    continue
                }
                dict set nets $next [expr {([dict get $nets $net] + [string match *inv* $master]) % 2}]
                lappend pending $next
            }
        }
        return $nets
    }

    proc register_pins {clock} {
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {![get_property [get_cells -of_objects $pin] is_macro]} {
                lappend pins $pin
            }
        }
        return $pins
    }

    proc latest_arrival {clock} {
        tcl::mathfunc::max {*}[lmap pin [register_pins $clock] {late_arrival $pin}]
    }

    proc group_mean {pins} {
        expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}
    }

    set ::branch_reach 400000
    set ::branch_tries 6
    set ::branch_allowance 0.10
    proc reroute_branches {clock root_net} {
        set nets [tree_nets $root_net]
        set sinks [dict create]
        foreach pin [register_pins $clock] {
            dict set sinks [sta::sta_to_db_pin $pin] $pin
        }
        dict for {net parity} $nets {
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            set from [[$driver getInst] getLocation]
            foreach load [net_loads $net] {
                set cell [$load getInst]
                set output [output_iterm $cell]
                if {[$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "A" || $output eq "NULL" ||
                    ![dict exists $nets [$output getNet]] || ![round_macro $from [$cell getLocation]]} {
                    continue
                }

                # Registers below the cell, and the nets that can't feed it
                set below [tree_nets [$output getNet]]
                set pins {}
                dict for {below_net unused} $below {
                    foreach iterm [net_loads $below_net] {
                        if {[dict exists $sinks $iterm]} {
                            lappend pins [dict get $sinks $iterm]
                        }
                    }
                }
                if {![llength $pins]} {
                    continue
                }
                set aim [group_mean $pins]
                set before [latest_arrival $clock]
                set wanted [expr {[late_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]}]

                set ranked {}
                dict for {candidate candidate_parity} $nets {
                    set candidate_driver [net_driver $candidate]
                    if {$candidate eq $net || $candidate_parity != $parity || [dict exists $below $candidate] ||
                        $candidate_driver eq "" || [llength [$candidate getBTerms]]} {
                        continue
                    }
                    set place [[$candidate_driver getInst] getLocation]
                    lassign $place x y
                    lassign [$cell getLocation] cell_x cell_y
                    if {abs($x - $cell_x) + abs($y - $cell_y) > $::branch_reach || [round_macro $place [$cell getLocation]]} {
                        continue
                    }
                    set pin [get_pins [[$candidate_driver getInst] getName]/[[$candidate_driver getMTerm] getName]]
                    lappend ranked [list $candidate [expr {abs([late_arrival $pin] - $wanted)}]]
                }
                set best $net
                set best_gap 1e9
                foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$::branch_tries - 1}]] {
                    move_loads [list $load] [lindex $candidate 0]
                    estimate_parasitics -placement
                    set gap [expr {abs([group_mean $pins] - $aim)}]
                    if {[latest_arrival $clock] <= $before + 0.01 && $gap < $best_gap} {
                        set best [lindex $candidate 0]
                        set best_gap $gap
                    }
                }
                if {$best_gap > $::branch_allowance} {
                    set best $net
                }
                move_loads [list $load] $best
                estimate_parasitics -placement
                set result [expr {$best eq $net ? "stays" : [format "now on %s, %.3f ns from its mean" [$best getName] $best_gap]}]
                puts [format "clock_tree: %s %s with %d registers round a macro from %s, %d nets tried, %s" \
                          $clock [$cell getName] [llength $pins] [[$driver getInst] getName] \
                          [llength [lrange $ranked 0 [expr {$::branch_tries - 1}]]] $result]
            }
        }
    }

    foreach {clock root} {clk_div2 div2 clk_core core clk_div4 div4} {
        reroute_branches $clock [[[dict get $roots $root] findITerm X] getNet]
    }
}

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

# Delay cells with their expected delay
set ::delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.60
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.30
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.20
    sky130_fd_sc_hd__clkbuf_2        0.15
    sky130_fd_sc_hd__clkbuf_1        0.10
}

# Cells go in ahead of the loads while the measured time lies more than the
# tolerance (50 ps unless given) below the aim, each time the largest cell
# whose listed delay passes the aim by 50 ps at most. A cell stays if it brings
# the time nearer to the aim without passing it by more than the allowance.
# Otherwise it is taken out again and listed with the delay that it showed, or
# as too long for the time short, so that a smaller one is tried next. The delays depend on the edge and the load
# at each place, so each chain starts from the nominal list.
proc delay_loads {input_net loads beside measure aim {allowance 0.05} {tolerance 0.05} {cells ""}} {
    if {$cells eq ""} {
        set cells $::delay_cells
    }
    for {set step 0} {$step < 16} {incr step} {
        set before [{*}$measure]
        set short [expr {$aim - $before}]
        if {$short <= $tolerance} {
            break
        }
        set master ""
        set best 0.0
        foreach {name delay} $cells {
            if {$delay <= $short + 0.05 && $delay > $best} {
                set master $name
                set best $delay
            }
        }
        if {$master eq ""} {
            break
        }
        set cell [add_clock_cell $master $input_net $loads $beside]
        estimate_parasitics -placement
        set after [{*}$measure]
        dict set cells $master [expr {$after - $before}]
        if {$after > $aim + $allowance || abs($aim - $after) >= abs($short)} {
            dict set cells $master [expr {max($after - $before, $short + 0.06)}]
            move_loads $loads $input_net
            set output_net [[$cell findITerm X] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output_net
            set ::clock_cells [lrange $::clock_cells 0 end-1]
            estimate_parasitics -placement
        } else {
            set loads [list [$cell findITerm A]]
        }
    }
}

# ------------------------------------------------------------------------------
# Chain trim
# ------------------------------------------------------------------------------

# At the root the smallest delay cell still gives about 0.15 ns, so a chain
# ends up to 80 ps past its aim. The cell that drives the tree, and later the
# one nearest the mux, are tried in each size of the clock buffers and delay
# cells, and the size whose mean lies nearest the aim without passing it by
# more than the allowance is kept. clk_core has 40 ps, because its limits
# bind, and the other roots 80 ps. The chains themselves are built to the same
# allowances, because a clk_core chain kept one cell 72 ps past its aim that no
# size of it brought back (first make signoff run on 524d641). With 20 ps a
# chain stopped 64 ps short, because the smallest step there was 0.09 ns
# (make signoff run on 948125b).
set ::trim_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}

proc trim_chain {cell measure aim allowance} {
    set best [[$cell getMaster] getName]
    set best_time [{*}$measure]
    foreach name $::trim_cells {
        $cell swapMaster [$::db findMaster $name]
        set time [{*}$measure]
        set fits [expr {$time <= $aim + $allowance}]
        set best_fits [expr {$best_time <= $aim + $allowance}]
        if {($fits && (!$best_fits || abs($time - $aim) < abs($best_time - $aim))) ||
            (!$fits && !$best_fits && $time < $best_time)} {
            set best $name
            set best_time $time
        }
    }
    $cell swapMaster [$::db findMaster $best]
    return $best
}

# ------------------------------------------------------------------------------
# Trunk trims
# ------------------------------------------------------------------------------

if {[info exists ::tap_groups]} {
    source [file join [file dirname [info script]] trunk_trims.tcl]
}

# ------------------------------------------------------------------------------
# One arrival for the synchronous trees
# ------------------------------------------------------------------------------

# The tree builder balances each clock on its own. clk_div2 reaches its
# registers last, because of the divider, so clk_core, clk_div4 and pclk are
# delayed at their roots. Two limits bound the aim for clk_core. After repair
# and routing its latest register came 0.02 ns after the mean aimed at here,
# so a mean of 3.93 ns keeps 50 ps of the 4.0 ns insertion limit (R25). The
# latest crossing pair came up to 0.15 ns beyond the gap between the two
# means, where the clk_core reset synchronizer feeds the clk_div2 one beside
# the root (first make signoff run of d830156), so a gap of 0.40 ns keeps
# 50 ps of the 0.6 ns crossing skew limit. The aim lies halfway between the
# two bounds, which gives each limit the same margin. Late arrivals carry the 5% derate of the constraints, so these times
# read 5% longer here. pclk is asynchronous and is brought to the same aim, so
# that in scan shift its registers sit with the others on scan_clk.
if {[info exists ::tap_groups]} {
    set latest [pins_mean $::crossing_registers]
    set insertion_aim [expr {3.80 * 1.05}]
    set crossing_aim [expr {$latest - 0.35 * 1.05}]
} else {
    set latest [mean_arrival clk_div2]
    set insertion_aim [expr {3.93 * 1.05}]
    set crossing_aim [expr {$latest - 0.40 * 1.05}]
}
set aim [expr {($insertion_aim + $crossing_aim) / 2.0}]
puts [format "clock_tree: insertion bound %.3f ns, crossing bound %.3f ns" $insertion_aim $crossing_aim]
set root_muxes [dict create clk_core $core_mux clk_div4 [dict get $roots div4] pclk [dict get $roots pclk]]

# With CLOCK_TRUNKS = 2 clk_core's groups and clk_div4 are brought to their
# aims in the ECO stage, on the extraction, and only pclk is delayed here.
if {[info exists ::trunk_mode] && $::trunk_mode == 2} {
    set root_muxes [dict create pclk [dict get $roots pclk]]
}
dict for {clock mux} $root_muxes {
    set root_net [[$mux findITerm X] getNet]
    set loads {}
    foreach iterm [net_loads $root_net] {
        if {$iterm ni $early_pins} {
            lappend loads $iterm
        }
    }
    set allowance [expr {$clock eq "clk_core" ? 0.04 : 0.08}]
    set first [llength $::clock_cells]
    delay_loads $root_net $loads $mux [list mean_arrival $clock] $aim $allowance
    set trimmed {}
    if {[llength $::clock_cells] > $first} {
        lappend trimmed [trim_chain [lindex $::clock_cells $first] [list mean_arrival $clock] $aim $allowance]

        # What the trim left short is made up ahead of the chain, where a cell
        # drives one input and its sizes lie closer together.
        set head [lindex $::clock_cells end]
        set count [llength $::clock_cells]
        delay_loads $root_net [list [$head findITerm A]] $mux [list mean_arrival $clock] $aim $allowance 0.02
        if {[llength $::clock_cells] > $count} {
            lappend trimmed [trim_chain [lindex $::clock_cells end] [list mean_arrival $clock] $aim $allowance]
        }
    }
    puts [format "clock_tree: %s mean arrival %.3f ns, aim %.3f ns, clk_div2 %.3f ns, last cell %s" \
              $clock [mean_arrival $clock] $aim $latest $trimmed]
}

# ------------------------------------------------------------------------------
# Scan clock inputs of the root muxes
# ------------------------------------------------------------------------------

# In shift every root mux takes scan_clk on A1 from one net, so the divided
# trees would lose the divider's delay against the clk_core tree and the
# crossings would fail hold. Each mux's A1 is delayed until its lead over the
# clk_core mux's A1 matches the lead of its functional A0 over that mux's A0,
# measured from each clock's own pin. A probe clock on scan_clk gives the A1
# arrivals while the functional constraints stay in force. The scan clock
# reaches these inputs with a slow edge, which makes even the smallest cell
# slow, so a chain may pass its aim by 0.2 ns, well within shift's margins.
create_clock -name shift_probe -period 40.000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_probe]
estimate_parasitics -placement

proc input_lead {mux reference pin} {
    set own [get_pins [$mux getName]/$pin]
    set other [get_pins [$reference getName]/$pin]
    expr {[late_arrival $own] - [late_arrival $other]}
}

foreach root {div2 div4 pclk} {
    set mux [dict get $roots $root]
    set input [$mux findITerm A1]
    set aim [input_lead $mux $core_mux A0]
    delay_loads [$input getNet] [list $input] $mux [list input_lead $mux $core_mux A1] $aim 0.2
    puts [format "clock_tree: %s mux scan input %.3f ns after the clk_core mux's, functional input %.3f ns" \
              $root [input_lead $mux $core_mux A1] $aim]
}
delete_clock [get_clocks shift_probe]

# ------------------------------------------------------------------------------
# clk_div4_out branch
# ------------------------------------------------------------------------------

# The exported clock leaves through a port buffer that the tree builder hangs
# at a leaf, so the port sees the clock after the registers whose ports are
# timed against it. The buffer is made strong and takes its input from the
# clk_div4 tree net whose arrival, plus the buffer's own delay to the port,
# comes nearest the registers' mean.
set export_port [get_ports clk_div4_out]
set export_buffer [net_driver [[$::block findBTerm clk_div4_out] getNet]]
set export_buffer [$export_buffer getInst]
$export_buffer swapMaster [$::db findMaster sky130_fd_sc_hd__clkbuf_8]
estimate_parasitics -placement
set export_input [$export_buffer findITerm A]
set export_pin [get_pins [$export_buffer getName]/A]

# Candidate nets are the mux's own net and those of the clk_div4 tree below
# it through buffers, down to its first inverter or gate. The buffer moves
# beside the chosen net's driver, and the choice is made twice because the
# buffer's own delay changes with its place.
set candidates {}
set pending [list [[[dict get $roots div4] findITerm X] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [net_driver $net]
    lappend candidates [list $net $driver]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {__(clkbuf|clkdlybuf4s[0-9]+|buf)_} [[$inst getMaster] getName]] && $inst ne $export_buffer} {
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}
for {set round 0} {$round < 2} {incr round} {
    set export_delay [expr {[late_arrival $export_port] - [late_arrival $export_pin]}]
    set wanted [expr {[mean_arrival clk_div4] - $export_delay}]
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net driver
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend ranked [list $net $driver [expr {abs([late_arrival $pin] - $wanted)}]]
    }
    lassign [lindex [lsort -real -index 2 $ranked] 0] best driver
    move_loads [list $export_input] $best
    lassign [[$driver getInst] getLocation] x y
    $export_buffer setLocation [expr {$x + 6000}] $y
    estimate_parasitics -placement
}

# What the tree leaves short is made up with delay cells ahead of the buffer
for {set step 0} {$step < 8} {incr step} {
    set short [expr {[mean_arrival clk_div4] - [late_arrival $export_port]}]
    set master ""
    foreach {name delay} $::delay_cells {
        if {$short >= 0.1 && $delay <= $short + 0.05} {
            set master $name
            break
        }
    }
    if {$master eq ""} {
        break
    }
    add_clock_cell $master [$export_input getNet] [list $export_input] $export_buffer
    estimate_parasitics -placement
}
puts [format "clock_tree: clk_div4_out at %.3f ns, clk_div4 registers at %.3f ns" \
          [late_arrival $export_port] [mean_arrival clk_div4]]

foreach inst $::clock_cells {
    set_dont_touch [get_cells [$inst getName]]
}
