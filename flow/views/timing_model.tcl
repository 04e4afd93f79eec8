# ==============================================================================
# timing_model.tcl  Liberty abstract of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
read_parasitics $::env(VIEWS_SPEF)

# The constraints give plain port budgets, so no tree flag is needed
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name ourense_ceq $::env(VIEWS_LIBERTY)
