# ==============================================================================
# global_place.tcl  Region release and scan stitch after global placement
# ==============================================================================

# Repair buffers and lockup latches join no region and the legalizer keeps
# such cells out of one, so the regions go once global placement has put each
# unit in its place.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
