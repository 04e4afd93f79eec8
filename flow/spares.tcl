# ==============================================================================
# spares.tcl  Spare cell groups ahead of global placement
# ==============================================================================

# The flow sources hooks inside a procedure, and the procedures below share
# these.
global block db dbu clusters closed rows row_bottoms row_height taken segment_width group_rows \
    spare_area spare_counts tie_cells pending_inputs

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# Each cluster has one tie cell, whose HI and LO outputs hold every input of
# the cluster. The unit groups near the demapper's LLR registers, the FIFO's
# write side, the APB registers and the ingress take several clusters.
set clusters {
    standard {inv_2 2 nand2_1 2 nor2_1 2 and2_2 1 or2_2 1 mux2_2 1 buf_2 1 sdfxtp_1 1}
    logic    {inv_2 3 nand2_2 3 nor2_2 3 and2_2 2 or2_2 2 mux2_2 1 buf_2 1}
}

# Unit groups: name, clusters and their registers. The FIFO's write pointer
# lies beside either macro's write port from one placement to the next, so
# each FIFO macro gets a group beside its write port's chip select instead.
set unit_groups {
    demapper   {logic logic logic standard}  {^u_demapper\.word_data\\?\[([0-9]+)\\?\]}
    apb        {standard standard}            {^u_apb_regs\.}
    ingress    {standard standard}            {^u_ingress\.}
}
set fifo_macros {^u_softbit_fifo\.g_macro\\?\[([0-9]+)\\?\]}
set fifo_pin    csb0

# The demapper word holds the four 6-bit LLRs in bits 0 to 23
set llr_bits 24

set grid_pitch      200.0
set grid_reach      60.0
set unit_reach      150.0
set macro_clearance 30.0
set segment_width   24.0
set group_rows      8

# ------------------------------------------------------------------------------
# Unit places from a first placement
# ------------------------------------------------------------------------------

# A placement without timing or routability, held by the unit regions, shows
# where each unit's registers will lie. The cells are then put back as they
# were, so that global placement starts as it would without this step.
set saved {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED PLACED SUGGESTED}} {
        lappend saved [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    }
}
global_placement -density [place_density_with_lb_addon] -overflow 0.2

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set anchors {}
foreach {name contents pattern} $unit_groups {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || ![regexp $pattern [$inst getName] -> bit]} {
            continue
        }
        if {$name eq "demapper" && $bit >= $llr_bits} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
    }
    if {![llength $xs]} {
        error "spares: no registers match $pattern"
    }
    dict set anchors spare_$name [list $contents [median $xs] [median $ys] "[llength $xs] registers"]
}

foreach entry $saved {
    lassign $entry inst status location
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $fifo_macros [$inst getName] -> index]} {
        lassign [[$inst findITerm $fifo_pin] getAvgXY] found x y
        dict set anchors spare_fifo_write_$index [list {standard standard} \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] "$fifo_pin of FIFO macro $index"]
    }
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Macros with their halo and a routing margin, the keep-out and the soft
# blockages over the macro row gaps are closed to spares.
set closed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round($macro_clearance * $dbu)}]
        lappend closed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                             [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_closed {xl yl xh yh} {
    foreach box $::closed {
        lassign $box bxl byl bxh byh
        if {$xl < $bxh && $bxl < $xh && $yl < $byh && $byl < $yh} {
            return 1
        }
    }
    return 0
}

# Rows by their bottom edge, cut into segments at macros and the keep-out,
# and the placed cells (taps) that occupy them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [$box yMax]]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex [dict get $rows [lindex $row_bottoms 0]] 0 4] - [lindex $row_bottoms 0]}]

array set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    foreach bottom $row_bottoms {
        if {$bottom >= [$box yMax]} {
            break
        }
        if {$bottom + $row_height > [$box yMin]} {
            lappend taken($bottom) [list [$box xMin] [$box xMax]]
        }
    }
}

proc is_free {bottom xl xh} {
    if {![info exists ::taken($bottom)]} {
        return 1
    }
    foreach span $::taken($bottom) {
        if {$xl < [lindex $span 1] && [lindex $span 0] < $xh} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Group placement
# ------------------------------------------------------------------------------

# The cells fill rows from the one at the group's centre outwards, each row
# over a segment of segment_width um, stepping round taps and other cells. A
# tie cell keeps one free site on each side, as its placement padding asks.
proc fit_group {cells cx cy} {
    set dbu $::dbu
    set half [expr {round($::segment_width * $dbu / 2)}]
    set centre_row [expr {int(floor(($cy * $dbu - [lindex $::row_bottoms 0]) / $::row_height))}]
    set order {}
    for {set step 0} {$step < $::group_rows} {incr step} {
        set offset [expr {$step % 2 ? ($step + 1) / 2 : -($step / 2)}]
        lappend order [expr {$centre_row + $offset}]
    }
    set places {}
    set index 0
    set pending {}
    foreach row_index $order {
        if {$row_index < 0 || $row_index >= [llength $::row_bottoms]} {
            continue
        }
        set bottom [lindex $::row_bottoms $row_index]
        foreach segment [dict get $::rows $bottom] {
            if {$index >= [llength $cells]} {
                break
            }
            lassign $segment row_xl row_xh site orient top
            set start [expr {max(round($cx * $dbu) - $half, $row_xl)}]
            set end [expr {min(round($cx * $dbu) + $half, $row_xh)}]
            if {$end <= $start || [is_closed $start $bottom $end $top]} {
                continue
            }
            set x [expr {$row_xl + int(ceil(double($start - $row_xl) / $site)) * $site}]
            while {$index < [llength $cells]} {
                lassign [lindex $cells $index] name master
                set width [$master getWidth]
                set pad [expr {[string match *conb* [$master getName]] ? $site : 0}]
                set fitted 0
                while {$x + $width + $pad <= $end} {
                    if {$x - $pad >= $row_xl
                        && [is_free $bottom [expr {$x - $pad}] [expr {$x + $width + $pad}]]
                        && [is_free_pending $pending $bottom [expr {$x - $pad}] [expr {$x + $width + $pad}]]} {
                        set fitted 1
                        break
                    }
                    incr x $site
                }
                if {!$fitted} {
                    break
                }
                lappend places [list $name $master $x $bottom $orient]
                lappend pending [list $bottom [expr {$x - $pad}] [expr {$x + $width + $pad}]]
                set x [expr {$x + $width + $pad}]
                incr index
            }
        }
    }
    if {$index < [llength $cells]} {
        return {}
    }
    return $places
}

proc is_free_pending {pending bottom xl xh} {
    foreach span $pending {
        lassign $span row sxl sxh
        if {$row == $bottom && $xl < $sxh && $sxl < $xh} {
            return 0
        }
    }
    return 1
}

# The nearest place to (cx, cy) within reach um, tried on a 10 um lattice in
# rings of growing distance
proc find_place {cells cx cy reach} {
    set places [fit_group $cells $cx $cy]
    if {[llength $places]} {
        return $places
    }
    for {set ring 1} {$ring * 10.0 <= $reach} {incr ring} {
        set offsets {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) == $ring} {
                    lappend offsets [list [expr {hypot($i, $j)}] $i $j]
                }
            }
        }
        foreach offset [lsort -real -index 0 $offsets] {
            lassign $offset distance i j
            set places [fit_group $cells [expr {$cx + 10.0 * $i}] [expr {$cy + 10.0 * $j}]]
            if {[llength $places]} {
                return $places
            }
        }
    }
    return {}
}

# The cells of a group, flops first and the tie cell of each cluster in the
# middle of it
proc group_cells {group contents} {
    set cells {}
    set counts {}
    set cluster_index 0
    foreach cluster $contents {
        set members {}
        foreach {kind count} [dict get $::clusters $cluster] {
            for {set k 0} {$k < $count} {incr k} {
                set short [regsub {_[0-9]+$} $kind ""]
                set number [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
                dict set counts $short [expr {$number + 1}]
                lappend members [list ${group}_${short}_$number [$::db findMaster sky130_fd_sc_hd__$kind]]
            }
        }
        set middle [expr {[llength $members] / 2}]
        set tie [list ${group}_tie_$cluster_index [$::db findMaster sky130_fd_sc_hd__conb_1]]
        set members [linsert $members $middle $tie]
        lappend cells {*}[lsort -index 0 -command flop_first $members]
        incr cluster_index
    }
    return $cells
}

proc flop_first {a b} {
    expr {[string match *_sdfxtp_* $b] - [string match *_sdfxtp_* $a]}
}

# ------------------------------------------------------------------------------
# Cells, ties and protection
# ------------------------------------------------------------------------------

# Every input is tied, the clock pin of a flop too, and outputs stay open.
# Gates, tie cells and tie nets are dont_touch. Flops are held by their fixed
# place and tied pins alone, because a dont_touch flop has been seen to stop
# the tree builder (ODB-0370).
set spare_area 0.0
set spare_counts {}
proc build_group {group places} {
    foreach place $places {
        lassign $place name master x y orient
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::taken($y) [list $x [expr {$x + [$master getWidth]}]]
        set short [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
        dict incr ::spare_counts $short
        set ::spare_area [expr {$::spare_area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        if {$short eq "conb_1"} {
            foreach pin {HI LO} {
                set net [odb::dbNet_create $::block "${name}_[string tolower $pin]"]
                [$inst findITerm $pin] connect $net
            }
            lappend ::tie_cells $inst
        } else {
            lappend ::pending_inputs $inst
        }
    }
}

# Inputs are tied once each cluster's tie cell exists, alternating HI and LO
# over the gates, and LO on every flop pin.
proc tie_inputs {} {
    foreach inst $::pending_inputs {
        set tie [tie_of $inst]
        set high [[$tie findITerm HI] getNet]
        set low [[$tie findITerm LO] getNet]
        set flop [[$inst getMaster] isSequential]
        set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            $iterm connect [expr {!$flop && $count % 2 ? $high : $low}]
            incr count
        }
        if {!$flop} {
            $inst setDoNotTouch 1
        }
    }
    set ::pending_inputs {}
    foreach tie $::tie_cells {
        $tie setDoNotTouch 1
        [[$tie findITerm HI] getNet] setDoNotTouch 1
        [[$tie findITerm LO] getNet] setDoNotTouch 1
    }
}

# The tie cell of a cell's cluster is the nearest tie cell of its group
proc tie_of {inst} {
    set group [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] ""]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach tie $::tie_cells {
        if {[regsub {_tie_[0-9]+$} [$tie getName] ""] ne $group} {
            continue
        }
        lassign [$tie getLocation] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tie
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Unit groups
# ------------------------------------------------------------------------------

set tie_cells {}
set pending_inputs {}
set report {}
foreach group [lsort [dict keys $anchors]] {
    lassign [dict get $anchors $group] contents cx cy found_from
    set cells [group_cells $group $contents]
    set places [find_place $cells $cx $cy $unit_reach]
    if {![llength $places]} {
        error "spares: no room for $group within $unit_reach um of ($cx, $cy)"
    }
    build_group $group $places
    set xs [lmap place $places { lindex $place 2 }]
    set ys [lmap place $places { lindex $place 3 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] + $row_height) / 2.0 / $dbu}]
    lappend report [format "spares: %-22s %3d cells about (%.1f, %.1f), %s about (%.1f, %.1f)" \
        $group [llength $cells] $x $y $found_from $cx $cy]
}

# ------------------------------------------------------------------------------
# Spread groups
# ------------------------------------------------------------------------------

# One group on every point of a 200 um lattice over the core that has room
# within 60 um, skipping macros, the keep-out and the row gaps
set core [$block getCoreArea]
set core_xl [expr {double([$core xMin]) / $dbu}]
set core_yl [expr {double([$core yMin]) / $dbu}]
set core_xh [expr {double([$core xMax]) / $dbu}]
set core_yh [expr {double([$core yMax]) / $dbu}]
set skipped 0
set column 0
for {set cx [expr {$core_xl + $grid_pitch / 2}]} {$cx < $core_xh} {set cx [expr {$cx + $grid_pitch}]} {
    set row 0
    for {set cy [expr {$core_yl + $grid_pitch / 2}]} {$cy < $core_yh} {set cy [expr {$cy + $grid_pitch}]} {
        set group [format "spare_grid_c%02d_r%02d" $column $row]
        set cells [group_cells $group {standard}]
        set places [find_place $cells $cx $cy $grid_reach]
        if {[llength $places]} {
            build_group $group $places
        } else {
            incr skipped
        }
        incr row
    }
    incr column
}
tie_inputs
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set groups [expr {[llength $tie_cells] > 0 ? [llength [lsort -unique [lmap tie $tie_cells {
    regsub {_tie_[0-9]+$} [$tie getName] ""
}]]] : 0}]
puts [join $report \n]
puts [format "spares: %d groups (%d lattice points without room), %d cells, %.1f um2" \
    $groups $skipped [tcl::mathop::+ {*}[dict values $spare_counts]] $spare_area]
dict for {master count} $spare_counts {
    puts [format "spares: %-10s %4d" $master $count]
}
