# ==============================================================================
# read_parasitics.tcl  Extracted parasitics of a routed layout
# ==============================================================================

# read_parasitics SPEF: the parasitics of flow/extract.tcl for the timer. A
# routed net that the file leaves without parasitics stops the session, so
# that a file of another layout is never timed in part.
proc read_parasitics {spef} {
    if {![file readable $spef]} {
        error "cannot read the parasitics $spef"
    }
    read_spef $spef

    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        error "cannot read the parasitic annotation report"
    }
    set routed_unannotated {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set block [ord::get_db_block]
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            set term [$block findITerm $name]
        }
        if {$term eq "NULL"} {
            error "unannotated driver $name is neither a pin nor a port of the layout"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend routed_unannotated [$net getName]
        }
    }
    if {[llength $routed_unannotated]} {
        error "[llength $routed_unannotated] routed nets have no parasitics in $spef, first [lindex $routed_unannotated 0]"
    }
    puts "read_parasitics: [file tail $spef], $count drivers without parasitics, none of them routed"
}
