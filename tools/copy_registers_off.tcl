# ==============================================================================
# copy_registers_off.tcl  No register copies after the scan stitch
# ==============================================================================

# A copy made after stitching would share its source's scan data pin and stay
# off the chains, so laypnr's setting is stored as off before timing repair.
set_opt_config -copy_registers off
