# ==============================================================================
# copy_registers_on.tcl  Register copies during timed global placement
# ==============================================================================

# The clock generator's phase count and the solver's tap bus fan out across
# the lane band. laypnr copies such registers by place during timed global
# placement, which comes before the scan stitch.
set_opt_config -copy_registers any
