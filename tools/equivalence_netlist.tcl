# ==============================================================================
# equivalence_netlist.tcl  Routed netlist for the equivalence check
# ==============================================================================

read_db $::env(STAGE_DB)

# Fill, tap, spacer and antenna diode cells have no logic, so they are left out
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
