# ==============================================================================
# floorplan.tcl  Keep-out, rows and scan flop swap
# ==============================================================================

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------

# The keep-out takes the east fifth of the width and the north quarter of the
# height, so it follows the outline if the outline is resized.
set die [$block getDieArea]
set keepout_xl [expr {[$die xMax] - ([$die xMax] - [$die xMin]) / 5}]
set keepout_yl [expr {[$die yMax] - ([$die yMax] - [$die yMin]) / 4}]
set keepout_xh [$die xMax]
set keepout_yh [$die yMax]
puts "keep-out: [lmap value [list $keepout_xl $keepout_yl $keepout_xh $keepout_yh] {expr {$value / $dbu}}] um"

# Rows that reach into the keep-out are cut at its west face, so that neither
# taps nor cells can be placed there.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_yl || [$box xMax] <= $keepout_xl} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($keepout_xl - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
            $orient HORIZONTAL $sites $spacing
    }
}

odb::dbBlockage_create $block $keepout_xl $keepout_yl $keepout_xh $keepout_yh

foreach layer_name {met1 met2 met3 met4} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer $keepout_xl $keepout_yl $keepout_xh $keepout_yh
}

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------

# Each flop takes the scan twin of the same drive, with its scan enable on
# scan_en. The scan data pins stay open until the chains are stitched by
# location after global placement.
set scan_twins {
    dfxtp_1 sdfxtp_1  dfxtp_2 sdfxtp_2  dfxtp_4 sdfxtp_4
    dfxbp_1 sdfxbp_1  dfxbp_2 sdfxbp_2
    dfrtp_1 sdfrtp_1  dfrtp_2 sdfrtp_2  dfrtp_4 sdfrtp_4
    dfrbp_1 sdfrbp_1  dfrbp_2 sdfrbp_2
    dfstp_1 sdfstp_1  dfstp_2 sdfstp_2  dfstp_4 sdfstp_4
    dfsbp_1 sdfsbp_1  dfsbp_2 sdfsbp_2
    dfrtn_1 sdfrtn_1
    dfbbp_1 sdfbbp_1  dfbbn_1 sdfbbn_1  dfbbn_2 sdfbbn_2
    edfxtp_1 sedfxtp_1
    edfxbp_1 sedfxbp_1
}

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(.+)$} $master_name -> short]} {
        continue
    }
    if {![dict exists $scan_twins $short]} {
        if {[[$inst getMaster] isSequential] && ![string match *clkp* $short] && ![string match sdf* $short]} {
            lappend unswapped "[$inst getName] ($short)"
        }
        continue
    }
    # The scan twin has two more pins, which swapMaster refuses, so the flop
    # is created again under its own name with the same connections.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $short]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
if {[llength $unswapped]} {
    error "scan swap: no scan twin for [llength $unswapped] sequential cells: [lrange $unswapped 0 9]"
}
