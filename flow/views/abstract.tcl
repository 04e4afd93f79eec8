# ==============================================================================
# abstract.tcl  Router's LEF abstract and the netlists
# ==============================================================================

if {![file readable $::env(VIEWS_DB)]} {
    error "cannot read $::env(VIEWS_DB)"
}
read_db $::env(VIEWS_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_SUPPLIES)

# Fill, tap and decap cells have no signal pin, so the netlist without
# supplies leaves them out
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
