# ==============================================================================
# pins.tcl  Pin placement by edge
# ==============================================================================

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

# clk_core comes from the PLL, so its pin stands on the keep-out's west face
# near the south end, next to the clock generator, and not on the outline.
place_pin -pin_name clk_core -layer met3 -location {2636.0 2010.0} -pin_size {3.0 0.6}

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

set_io_pin_constraint -region left:2100-2360 \
    -pin_names [port_names {dfe_*}]
set_io_pin_constraint -region top:1500-2500 \
    -pin_names [port_names {ccd_*}]
set_io_pin_constraint -region right:1020-1970 \
    -pin_names [port_names {sb_* clk_div4_out}]
set_io_pin_constraint -region bottom:2560-3280 \
    -pin_names [port_names {apb_* pclk presetn}]
set_io_pin_constraint -region bottom:1900-2540 \
    -pin_names [port_names {rst_n scan_*}]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
