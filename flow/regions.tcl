# ==============================================================================
# regions.tcl  Unit regions by distance from the clk_core pin
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each unit's cells are held in its region of the floorplan during global
# placement, so that every clk_core register stays within 3.0 mm of the
# clk_core pin and the lanes sit next to the clock generator. The placer keeps
# other cells out of a region, so the slot buffer, which follows its macros,
# has none. The regions are released after global placement (see
# global_place.tcl) because repair buffers join no region.
set regions {
    clock_generator {u_clkgen\.}                                           2440 1980 2637 2137
    ingress         {u_ingress\.}                                          10   2090 335  2370
    solver          {u_chan_est\.|u_tap_solver\.}                          10   1015 1000 2090
    back_end        {u_tracker\.|u_demapper\.|u_softbit_fifo\.|u_ctrl_port\.} 2440 1015 3290 1980
    apb             {u_apb_regs\.}                                         2560 10   3290 590
}

# The lanes share the band from x 1000 to 2440 equally, lane 0 at its east end.
# With CLOCK_TRUNKS = 2 the band starts 60 um higher, above the capture strip
# (below).
set lane_bottom [expr {[info exists ::env(CLOCK_TRUNKS)] && $::env(CLOCK_TRUNKS) == 2 ? 1075 : 1015}]
set lane_ids {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
        dict set lane_ids $lane 1
    }
}
set lanes [dict size $lane_ids]
set lane_width [expr {1440.0 / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set east [expr {2440.0 - $lane * $lane_width}]
    lappend regions lane_$lane [format {g_lane\\?\[%d\\?\]\.} $lane] \
        [format %.0f [expr {$east - $lane_width}]] $lane_bottom [format %.0f $east] 2137
}

# With the trial clock trunks the soft-bit FIFO's macros stand in the bottom
# row (macros.tcl), and its logic follows them.
if {[info exists ::env(CLOCK_TRUNKS)] && $::env(CLOCK_TRUNKS) == 1} {
    set back_end [lsearch -exact $regions back_end]
    lset regions [expr {$back_end + 1}] {u_tracker\.|u_demapper\.|u_ctrl_port\.}
}

# With CLOCK_TRUNKS = 2 the port B capture registers of the bottom row's
# slot-buffer macros, which launch into the lanes and lie 3.4 to 3.7 mm of
# trunk from the clock generator beside their macros, stand in a strip at the
# south edge of the lane band instead, about 1.2 mm nearer (record R55 to
# R57). The lanes' regions start above the strip.
set capture_insts {}
if {[info exists ::env(CLOCK_TRUNKS)] && $::env(CLOCK_TRUNKS) == 2} {
    set bottom_row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [lindex [$inst getLocation] 1] < 500 * $dbu} {
            dict set bottom_row [$inst getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^u_slot_buffer\.b_capture} [$inst getName]]} {
            continue
        }
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$data getNet] getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $bottom_row [[$iterm getInst] getName]]} {
                lappend capture_insts $inst
            }
        }
    }
    if {[llength $capture_insts] != 32 * [dict size $bottom_row]} {
        error "regions: expected [expr {32 * [dict size $bottom_row]}] bottom-row capture registers,\
               found [llength $capture_insts]"
    }
    lappend regions capture {^$} 1000 1015 2440 $lane_bottom
}

set groups {}
foreach {name pattern xl yl xh yh} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
        [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    dict set groups $name [list $group $pattern 0]
}

foreach inst $capture_insts {
    lassign [dict get $groups capture] group pattern count
    $group addInst $inst
    dict set groups capture [list $group $pattern [incr count]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || $inst in $capture_insts} {
        continue
    }
    set inst_name [$inst getName]
    dict for {name entry} $groups {
        lassign $entry group pattern count
        if {[regexp "^($pattern)" $inst_name]} {
            $group addInst $inst
            dict set groups $name [list $group $pattern [incr count]]
            break
        }
    }
}

dict for {name entry} $groups {
    puts [format "region %-16s %6d cells" $name [lindex $entry 2]]
}
