# ==============================================================================
# pre_cts.tcl  Clock trunks ahead of the tree builder
# ==============================================================================

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_trunks.tcl]

# The builder builds only below the trunks' taps and gates and from the
# divided and pclk muxes. Without the list it would buffer the trunks again.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_tree_nets}"
