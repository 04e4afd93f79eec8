# ==============================================================================
# check_routed.tcl  Count signal nets left without wires
# ==============================================================================

read_db $::env(STAGE_DB)

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        puts "unrouted [$net getName]"
        incr unrouted
    }
}
puts "unrouted nets $unrouted"
