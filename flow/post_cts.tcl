# ==============================================================================
# post_cts.tcl  Clock roots, constraints again and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]

# ------------------------------------------------------------------------------
# Constraints and repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CEQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow -digits 3
puts [format "post_cts: clk_core mean arrival %.3f ns before repair" [mean_arrival clk_core]]
repair_timing_helper
puts [format "post_cts: clk_core mean arrival %.3f ns after repair" [mean_arrival clk_core]]
detailed_placement
estimate_parasitics -placement
puts [format "post_cts: clk_core mean arrival %.3f ns after legalization" [mean_arrival clk_core]]
