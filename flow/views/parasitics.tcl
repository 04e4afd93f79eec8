# ==============================================================================
# parasitics.tcl  Extracted SPEF of one corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

extract_parasitics -ext_model_file $rules
write_spef $::env(VIEWS_SPEF)
