# ==============================================================================
# clock_trunks.tcl  Region taps and repeated trunks of the clock trees
# ==============================================================================

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::trunk_mode [expr {[info exists ::env(CLOCK_TRUNKS)] ? $::env(CLOCK_TRUNKS) : 1}]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Groups with leaf buffers, and the region groups below which the builder
# builds, by their most sinks and largest span (um). Repeaters stand at most
# one stage length apart, which keeps their edges near 0.2 ns at ss.
set ::group_sinks    100
set ::group_span     300.0
set ::group_least    30
set ::leaf_sinks     32
set ::leaf_span      250.0
set ::leaf_cell      sky130_fd_sc_hd__clkbuf_8
set ::region_sinks   600
set ::region_span    600.0
set ::root_trunks    8
set ::stage_length   600.0
set ::trunk_cell     sky130_fd_sc_hd__clkbuf_16
set ::repeater_cell  sky130_fd_sc_hd__clkinv_16
set ::macro_halo     15.0

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc to_um {value} {
    expr {$value / double([$::block getDbUnitsPerMicron])}
}

proc to_dbu {value} {
    expr {round($value * [$::block getDbUnitsPerMicron])}
}

# SRAMs, and the PLL keep-out, which takes no cell and no wire below met5
set ::obstacles {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::obstacles [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
}
foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [to_um [$box xMax]] - [to_um [$box xMin]] > 100.0} {
        lappend ::obstacles [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
}

proc segment_clear {x1 y1 x2 y2} {
    foreach box $::obstacles {
        lassign $box left bottom right top
        set left [expr {$left - $::macro_halo}]
        set bottom [expr {$bottom - $::macro_halo}]
        set right [expr {$right + $::macro_halo}]
        set top [expr {$top + $::macro_halo}]
        if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
            return 0
        }
    }
    return 1
}

proc point_clear {x y} {
    segment_clear $x $y $x $y
}

# The nearest point outside every obstacle, searched on rings of 20 um
proc clear_point {x y} {
    if {[point_clear $x $y]} {
        return [list $x $y]
    }
    for {set ring 20} {$ring < 1000} {incr ring 20} {
        foreach {dx dy} [list $ring 0 -$ring 0 0 $ring 0 -$ring] {
            if {[point_clear [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    error "clock_trunks: no free place near $x $y"
}

proc path_length {points} {
    set length 0.0
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
        lassign [lrange $points $i [expr {$i + 3}]] x1 y1 x2 y2
        set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $length
}

# The shortest way along free columns and rows, found on the grid of the end
# points and the lines just beside each obstacle. Each bend costs 50 um, so
# that among ways of one length the straightest is taken.
proc trunk_path {x0 y0 x1 y1} {
    set gap [expr {$::macro_halo + 20.0}]
    set columns [list $x0 $x1]
    set rows [list $y0 $y1]
    foreach box $::obstacles {
        lassign $box left bottom right top
        lappend columns [expr {$left - $gap}] [expr {$right + $gap}]
        lappend rows [expr {$bottom - $gap}] [expr {$top + $gap}]
    }
    set columns [lsort -real -unique $columns]
    set rows [lsort -real -unique $rows]
    set start [list [lsearch -exact -real $columns $x0] [lsearch -exact -real $rows $y0] none]
    set goal [list [lsearch -exact -real $columns $x1] [lsearch -exact -real $rows $y1]]

    # Dijkstra over grid points and the direction of arrival
    set cost [dict create $start 0.0]
    set back [dict create]
    set open [dict create $start 0.0]
    set done [dict create]
    set found ""
    while {[dict size $open]} {
        set node ""
        set least 1e12
        dict for {key value} $open {
            if {$value < $least} {
                set node $key
                set least $value
            }
        }
        dict unset open $node
        dict set done $node 1
        lassign $node i j heading
        if {$i == [lindex $goal 0] && $j == [lindex $goal 1]} {
            set found $node
            break
        }
        foreach {di dj direction} {1 0 x -1 0 x 0 1 y 0 -1 y} {
            set ni [expr {$i + $di}]
            set nj [expr {$j + $dj}]
            if {$ni < 0 || $nj < 0 || $ni >= [llength $columns] || $nj >= [llength $rows]} {
                continue
            }
            set next [list $ni $nj $direction]
            if {[dict exists $done $next]} {
                continue
            }
            set xa [lindex $columns $i]
            set ya [lindex $rows $j]
            set xb [lindex $columns $ni]
            set yb [lindex $rows $nj]
            if {![segment_clear $xa $ya $xb $yb]} {
                continue
            }
            set step [expr {abs($xb - $xa) + abs($yb - $ya) + ($heading ne "none" && $heading ne $direction ? 50.0 : 0.0)}]
            set total [expr {$least + $step}]
            if {![dict exists $cost $next] || $total < [dict get $cost $next]} {
                dict set cost $next $total
                dict set back $next $node
                dict set open $next $total
            }
        }
    }
    if {$found eq ""} {
        error "clock_trunks: no free way from $x0 $y0 to $x1 $y1"
    }

    # Grid points back to the start, with the straight runs merged
    set points {}
    set node $found
    while {1} {
        lassign $node i j
        set points [linsert $points 0 [lindex $columns $i] [lindex $rows $j]]
        if {![dict exists $back $node]} {
            break
        }
        set node [dict get $back $node]
    }
    set merged [lrange $points 0 1]
    for {set k 2} {$k + 1 < [llength $points]} {incr k 2} {
        lassign [lrange $merged end-3 end] xa ya xb yb
        lassign [lrange $points $k [expr {$k + 1}]] xc yc
        if {[llength $merged] >= 4 && (($xa == $xb && $xb == $xc) || ($ya == $yb && $yb == $yc))} {
            set merged [lreplace $merged end-1 end $xc $yc]
        } else {
            lappend merged $xc $yc
        }
    }
    return $merged
}

# The point at a given distance along a path
proc path_point {points distance} {
    if {[llength $points] < 4} {
        return [lrange $points 0 1]
    }
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
        lassign [lrange $points $i [expr {$i + 3}]] x1 y1 x2 y2
        set run [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $run || $i + 4 >= [llength $points]} {
            set share [expr {$run > 0 ? min(1.0, $distance / $run) : 0.0}]
            return [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
        }
        set distance [expr {$distance - $run}]
    }
}

# ------------------------------------------------------------------------------
# Roots and sinks
# ------------------------------------------------------------------------------

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [to_um $x] [to_um $y]
}

proc trunk_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc trunk_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set ::trunk_roots {}
foreach inst [$::block getInsts] {
    if {[string match *__mux2_* [[$inst getMaster] getName]] &&
        [regexp {u_clkgen.u_(core|div2|div4)_mux} [$inst getName] -> root]} {
        dict set ::trunk_roots [dict get {core clk_core div2 clk_div2 div4 clk_div4} $root] $inst
    }
}
if {[dict size $::trunk_roots] != 3} {
    error "clock_trunks: expected three synchronous root muxes, found [dict keys $::trunk_roots]"
}

# The divider registers, each found behind its mux's functional input, and
# the lockup latches behind them stay on the clk_core mux's own net. So does
# the clk_div4_out port buffer on the clk_div4 mux's net, which the clock tree
# script hangs where its arrival fits.
set ::root_pins {}
foreach clock {clk_div2 clk_div4} {
    set net [[[dict get $::trunk_roots $clock] findITerm A0] getNet]
    while {1} {
        set driver [trunk_driver $net]
        if {$driver eq ""} {
            error "clock_trunks: no divider register ahead of the $clock mux"
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    lappend ::root_pins [$inst findITerm CLK]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set latch [$iterm getInst]
        if {[string match scan_lockup_* [$latch getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend ::root_pins [$latch findITerm GATE_N]
        }
    }
}
set export_net [[$::block findBTerm clk_div4_out] getNet]
lappend ::root_pins [[[trunk_driver $export_net] getInst] findITerm A]

# Registers with a timing path to or from another synchronous clock. Only
# they are bound by the crossing skew limit, so they get taps of their own
# that can be brought to the other clocks' arrival.
set ::crossing_insts [dict create]
set synchronous {clk_core clk_div2 clk_div4}
foreach launch $synchronous {
    foreach capture $synchronous {
        if {$launch eq $capture} {
            continue
        }
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
                       -group_path_count 200000 -endpoint_path_count 4 -unique_paths_to_endpoint]
        foreach path $paths {
            foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
                set iterm [sta::sta_to_db_pin $point]
                if {$iterm ne "NULL" && $iterm ne ""} {
                    dict set ::crossing_insts [[$iterm getInst] getName] 1
                }
            }
        }
    }
}
puts "clock_trunks: [dict size $::crossing_insts] registers on crossing paths"

proc is_clock_gate {inst} {
    regexp {__s?dlclkp_} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Sinks are split at the median of the longer side until each group fits a
# tap. A clock gate is a group of its own, and its gated sinks count for its
# place.
proc split_sinks {sinks count span {macros 1}} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $count && $width <= $span &&
                                  $height <= $span && !($macros && [spans_macro $sinks]))} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $count $span $macros] \
        [split_sinks [lrange $sorted $half end] $count $span $macros]
}

# A group of fewer than tap_least sinks joins the group whose middle lies
# nearest, so that a few scattered registers don't each take a trunk.
proc group_middle {group} {
    list [median [lmap sink $group {lindex $sink 1}]] [median [lmap sink $group {lindex $sink 2}]]
}

proc group_span {group} {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

proc join_small_groups {groups span} {
    set kept {}
    while {[llength $groups]} {
        set sizes [lmap group $groups {llength $group}]
        set smallest [lsearch -exact -integer $sizes [tcl::mathfunc::min {*}$sizes]]
        set group [lindex $groups $smallest]
        set groups [lreplace $groups $smallest $smallest]
        if {[llength $group] >= $::group_least} {
            return [concat $kept [list $group] $groups]
        }

        # The nearest group that stays within one and a half spans once joined
        lassign [group_middle $group] x y
        set nearest -1
        set distance 1e12
        for {set k 0} {$k < [llength $groups]} {incr k} {
            lassign [group_middle [lindex $groups $k]] gx gy
            set joined [concat [lindex $groups $k] $group]
            if {abs($gx - $x) + abs($gy - $y) < $distance && [group_span $joined] <= 1.5 * $span} {
                set nearest $k
                set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            }
        }
        if {$nearest < 0} {
            lappend kept $group
        } else {
            set groups [lreplace $groups $nearest $nearest [concat [lindex $groups $nearest] $group]]
        }
    }
    return $kept
}

# Sinks on two sides of an SRAM
proc spans_macro {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    foreach box $::obstacles {
        lassign $box left bottom right top
        if {($x1 < $right && $x2 > $left && $y1 < $bottom && $y2 > $top) ||
            ($y1 < $top && $y2 > $bottom && $x1 < $left && $x2 > $right)} {
            return 1
        }
    }
    return 0
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc place_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lassign [clear_point $x $y] x y
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# One chain of trunk cells from the root net to a tap: a clkbuf_16 beside the
# root, then clkinv_16 repeaters evenly spread along the way, at most one
# stage length apart. The count of repeaters is even, so that the trunk does
# not invert and its tap is a buffer: the flow's clock inverter repair
# replaces an inverter that drives registers. Returns the net that feeds the
# tap.
proc build_trunk {name root_net from to} {
    set from [clear_point {*}$from]
    set points [trunk_path {*}$from {*}$to]
    set length [path_length $points]
    set stages [expr {max(1, int(ceil($length / $::stage_length)))}]
    if {$stages % 2 == 0} {
        incr stages
    }
    set net $root_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [path_point $points [expr {$length * $stage / $stages}]] x y
        set cell [place_cell [expr {$stage ? $::repeater_cell : $::trunk_cell}] ${name}_$stage $x $y]
        [$cell findITerm A] connect $net
        set net [new_clock_net ${name}_net_$stage]
        [output_pin $cell] connect $net
    }
    lappend ::trunk_lengths [list $name $length $stages]
    return $net
}

proc output_pin {inst} {
    set pin [$inst findITerm X]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Y]
    }
    return $pin
}

proc move_sink {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set ::trunk_lengths {}
set ::tap_groups {}
set ::clock_tree_nets {}

# build_trunks CLOCK ROOT_NET SINKS GATES: a trunk from the root net to a tap
# for each group of sinks, with leaf buffers of its own, and to each clock
# gate, which moves to the median of its gated sinks. A sink is a list of
# its clock pin and place. The groups are listed in tap_groups for the trims.
proc build_trunks {clock root_net sinks region_sinks gates {region_leaves 0} {root_trunks ""}} {
    if {$root_trunks eq ""} {
        set root_trunks $::root_trunks
    }
    set root_place [pin_place [trunk_driver $root_net]]
    set ends {}
    if {[llength $sinks]} {
        foreach group [join_small_groups [split_sinks $sinks $::group_sinks $::group_span] $::group_span] {
            lassign [clear_point {*}[group_middle $group]] x y
            lappend ends [list tap $x $y $group]
        }
    }
    if {[llength $region_sinks] && $region_leaves} {
        foreach group [join_small_groups [split_sinks $region_sinks $::group_sinks $::group_span] $::group_span] {
            lassign [clear_point {*}[group_middle $group]] x y
            lappend ends [list region $x $y $group]
        }
    } elseif {[llength $region_sinks]} {
        foreach group [join_small_groups [split_sinks $region_sinks $::region_sinks $::region_span 0] \
                           $::region_span] {
            lassign [clear_point {*}[group_middle $group]] x y
            lappend ends [list region $x $y $group]
        }
    }
    foreach gate_pin $gates {
        set gated [lmap iterm [trunk_loads [[[$gate_pin getInst] findITerm GCLK] getNet]] {list $iterm {*}[pin_place $iterm]}]
        lassign [clear_point {*}[group_middle $gated]] x y
        lappend ends [list gate $x $y $gate_pin]
    }

    # At most root_trunks cells hang on the root net, so that its edge stays
    # sharp. With more trunks, the farthest half of them start on the root
    # net itself and the others on root buffers beside the root, which share
    # them evenly.
    lassign $root_place root_x root_y
    set ends [lsort -decreasing -real -index end [lmap end $ends {
        list {*}$end [expr {abs([lindex $end 1] - $root_x) + abs([lindex $end 2] - $root_y)}]
    }]]
    set count [llength $ends]
    set direct $count
    set buffers 0
    if {$count > $root_trunks} {
        set direct [expr {$root_trunks / 2}]
        set buffers [expr {$root_trunks - $direct}]
    }
    set share [expr {$buffers ? int(ceil(double($count - $direct) / $buffers)) : 0}]
    set feeds [lrepeat $direct $root_net]
    for {set first $direct} {$first < $count} {incr first $share} {
        set count_here [llength [lrange $ends $first [expr {$first + $share - 1}]]]
        set buffer [place_cell $::trunk_cell clock_root_${clock}_$first {*}$root_place]
        [$buffer findITerm A] connect $root_net
        set buffer_net [new_clock_net clock_root_net_${clock}_$first]
        [$buffer findITerm X] connect $buffer_net
        lappend feeds {*}[lrepeat $count_here $buffer_net]
    }

    set index [llength $::tap_groups]
    foreach end $ends feed_net $feeds {
        lassign $end kind x y payload distance
        set feed [build_trunk clock_trunk_${clock}_$index $feed_net $root_place [list $x $y]]
        if {$kind eq "gate"} {
            set gate [$payload getInst]
            $gate setLocation [to_dbu $x] [to_dbu $y]
            move_sink $payload $feed
            set gated_net [[$gate findITerm GCLK] getNet]
            lappend ::clock_tree_nets [$gated_net getName]
            lappend ::tap_groups [list $clock $gate [trunk_loads $gated_net] gate]
            incr index
            continue
        }
        set tap [place_cell $::trunk_cell clock_${kind}_${clock}_$index $x $y]
        [$tap findITerm A] connect $feed
        set tap_net [new_clock_net clock_${kind}_net_${clock}_$index]
        [output_pin $tap] connect $tap_net
        lappend ::tap_groups [list $clock $tap [lmap sink $payload {lindex $sink 0}] $kind]
        if {$kind eq "region" && !$region_leaves} {
            foreach sink $payload {
                move_sink [lindex $sink 0] $tap_net
            }
            lappend ::clock_tree_nets [$tap_net getName]
            incr index
            continue
        }
        # With CLOCK_TRUNKS = 2 a tap whose sinks fit one leaf drives them
        # itself, which saves the leaf buffer's stage
        set leaf_groups [split_sinks $payload $::leaf_sinks $::leaf_span]
        if {$::trunk_mode == 2 && [llength $leaf_groups] == 1} {
            foreach sink $payload {
                move_sink [lindex $sink 0] $tap_net
            }
            incr index
            continue
        }
        set leaf_index 0
        foreach leaf_group $leaf_groups {
            lassign [group_middle $leaf_group] leaf_x leaf_y
            set leaf [place_cell $::leaf_cell clock_leaf_${clock}_${index}_$leaf_index $leaf_x $leaf_y]
            [$leaf findITerm A] connect $tap_net
            set leaf_net [new_clock_net clock_leaf_net_${clock}_${index}_$leaf_index]
            [$leaf findITerm X] connect $leaf_net
            foreach sink $leaf_group {
                move_sink [lindex $sink 0] $leaf_net
            }
            incr leaf_index
        }
        incr index
    }

    # Trunk nets route with twice the spacing, as the tree builder's upper levels
    foreach entry $::trunk_lengths {
        lassign $entry name length stages
        if {[string match clock_trunk_${clock}_* $name] && ![dict exists $::ruled $name]} {
            for {set stage 0} {$stage < $stages} {incr stage} {
                assign_ndr -ndr clock_trunk -net ${name}_net_$stage
            }
            dict set ::ruled $name 1
            puts [format "clock_trunks: %s %.0f um in %d stages" $name $length $stages]
        }
    }
    puts [format "clock_trunks: %s %d sinks on taps with leaves, %d on region taps, %d trunks, %d gates" \
              $clock [llength $sinks] [llength $region_sinks] [llength $ends] [llength $gates]]
}

create_ndr -name clock_trunk -spacing {met1:met4 *2}
set ::ruled [dict create]

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

# The whole clk_core tree hangs on trunks: the ungated registers on taps with
# leaf buffers, and each lane's clock gate, below which the builder builds.
set core_net [[[dict get $::trunk_roots clk_core] findITerm X] getNet]
set sinks {}
set gates {}
foreach iterm [trunk_loads $core_net] {
    if {$iterm in $::root_pins} {
        continue
    }
    if {[is_clock_gate [$iterm getInst]]} {
        lappend gates $iterm
    } else {
        lappend sinks [list $iterm {*}[pin_place $iterm]]
    }
}
build_trunks clk_core $core_net $sinks {} $gates

# ------------------------------------------------------------------------------
# clk_div2 and clk_div4
# ------------------------------------------------------------------------------

# CLOCK_TRUNKS = 1: the crossing registers of clk_div2 and clk_div4 get taps
# with leaf buffers, which can be brought to clk_core's arrival. clk_div2's
# other registers and its SRAM clock pins get region taps, below which the
# builder builds. clk_div4's others, the soft-bit FIFO beside the far bottom
# row, get taps with leaf buffers too, because they are few and far.
#
# CLOCK_TRUNKS = 2: only clk_div2's crossing registers get trunks, taps and
# leaf buffers. They hang on one root buffer beside the mux, whose input stays
# open while the builder builds its own tree from the mux for every other
# sink of the divided clocks, so that the builder neither balances the trunks
# nor finds them on the mux's net. The clock tree script connects the root
# buffer to the mux once the trees are built (::detached_roots).
set ::detached_roots {}
foreach clock {clk_div2 clk_div4} {
    set mux [dict get $::trunk_roots $clock]
    set net [[$mux findITerm X] getNet]
    set sinks {}
    set region_sinks {}
    foreach iterm [trunk_loads $net] {
        if {$iterm in $::root_pins} {
            continue
        }
        set sink [list $iterm {*}[pin_place $iterm]]
        if {[dict exists $::crossing_insts [[$iterm getInst] getName]]} {
            lappend sinks $sink
        } else {
            lappend region_sinks $sink
        }
    }
    if {$::trunk_mode == 2} {
        if {$clock eq "clk_div2"} {
            lassign [pin_place [$mux findITerm X]] x y
            set root [place_cell $::trunk_cell clock_root_${clock}_crossing $x $y]
            set root_net [new_clock_net clock_root_net_${clock}_crossing]
            [$root findITerm X] connect $root_net
            lappend ::detached_roots $clock $root
            build_trunks $clock $root_net $sinks {} {}
        }
        lappend ::clock_tree_nets [$net getName]
        continue
    }
    build_trunks $clock $net $sinks $region_sinks {} [expr {$clock eq "clk_div4"}]
}

# The pclk tree is left to the builder as a whole
set pclk_mux [$::block findInst u_clkgen.u_pclk_mux.u_cell]
if {$pclk_mux eq "NULL"} {
    error "clock_trunks: no pclk root mux"
}
lappend ::clock_tree_nets [[[$pclk_mux findITerm X] getNet] getName]

