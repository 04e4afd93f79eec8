# ==============================================================================
# macros.tcl  SRAM placement by rows and channel blockages
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Macros by group and index
# ------------------------------------------------------------------------------

set slot_macros {}
set fifo_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {u_slot_buffer\D*(\d+)} $name -> index]} {
        dict set slot_macros $index $inst
    } elseif {[regexp {u_softbit_fifo\D*(\d+)} $name -> index]} {
        dict set fifo_macros $index $inst
    } else {
        error "macro $name belongs to no planned row"
    }
}
if {[dict size $slot_macros] != 10 || [dict size $fifo_macros] != 2} {
    error "expected 10 slot-buffer and 2 FIFO macros, found [dict size $slot_macros] and [dict size $fifo_macros]"
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Each row lists its macros west to east, as slot-buffer (S) or FIFO (F)
# indexes, with the x of the first one, the gap between neighbours, the y of
# the row and the orientation. Row N is mirrored so that port B faces the lane
# band, and the rows below keep port B to the north. Every y puts the macro's
# top edge 0.8 um above a multiple of 6.9 um, where its pins meet the routing
# grid. The gaps line up from row to row, so that the bottom row's port A
# wiring finds a way north.
#
# With the trial clock trunks (CLOCK_TRUNKS), the soft-bit FIFO takes the
# bottom row's west places and slot-buffer macros 7 and 8 stand in the back
# end beside the generator. The slot buffer's capture registers are crossing
# registers into the lanes, and the bottom row lies 3.5 to 4.3 mm from the
# clock generator (record R52 and R53).
set macro_width 683.1
set macro_height 416.54
set macros [dict create]
dict for {index inst} $slot_macros {
    dict set macros S$index $inst
}
dict for {index inst} $fifo_macros {
    dict set macros F$index $inst
}
set trunks [expr {[info exists ::env(CLOCK_TRUNKS)] && $::env(CLOCK_TRUNKS) == 1}]
set bottom [expr {$trunks ? {F0 F1 S9} : {S7 S8 S9}}]
set column [expr {$trunks ? {S7 S8} : {F0 F1}}]
set rows [list \
    [list {S0 S1 S2}    340.0 95.0  2137.26 MX] \
    [list {S3 S4 S5 S6} 250.0 95.0   598.56 R0] \
    [list $bottom       300.0 100.0   60.36 R0]]
set site_width 0.46
set channel_blockages {}
foreach row $rows {
    lassign $row names x gap y orient
    set previous_xh ""
    foreach name $names {
        set inst [dict get $macros $name]
        set xl [expr {round($x / $site_width) * $site_width}]
        $inst setOrient $orient
        $inst setLocation [to_dbu $xl] [to_dbu $y]
        $inst setPlacementStatus FIRM
        if {$previous_xh ne ""} {
            lappend channel_blockages [list $previous_xh $y $xl [expr {$y + $macro_height}]]
        }
        set previous_xh [expr {$xl + $macro_width}]
        set x [expr {$x + $macro_width + $gap}]
    }
}

# The soft-bit FIFO stands in the back end as a column of two, west of the
# east pins. Unlike the slot buffer it is not turned on its side, because a
# turned macro's met4 ring runs parallel to the met5 straps and could not be
# joined.
set column_x 2587.28
foreach name $column y {1067.76 1523.16} {
    set inst [dict get $macros $name]
    $inst setOrient R0
    $inst setLocation [to_dbu $column_x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# The gaps between macros of one row carry the side pins' wiring. Soft
# blockages keep the global placer from filling them, which overflowed their
# mouths in global routing, while repair buffers may still go there.
foreach box $channel_blockages {
    lassign $box xl yl xh yh
    set blockage [odb::dbBlockage_create $block [to_dbu $xl] [to_dbu $yl] [to_dbu $xh] [to_dbu $yh]]
    $blockage setSoft
}

foreach index [lsort -integer [dict keys $slot_macros]] {
    set inst [dict get $slot_macros $index]
    puts [format "SB%-2d %-44s %s %s" $index [$inst getName] [$inst getOrient] [$inst getLocation]]
}
foreach index [lsort -integer [dict keys $fifo_macros]] {
    set inst [dict get $fifo_macros $index]
    puts [format "SBF%-1d %-44s %s %s" $index [$inst getName] [$inst getOrient] [$inst getLocation]]
}
