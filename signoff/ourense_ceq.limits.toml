# ==============================================================================
# ourense_ceq.limits.toml  Specification limits of the Ourense-CEQ block
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 170000                  # ceiling: twice the planned 85,000 instances

# ------------------------------------------------------------------------------
# Power grid and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer        = "met4"       # signals on met1 to met4
top_supply_layer = "met5"       # met4 and met5 carry the grid

[power]
corner   = "ss_100C_1v60"       # targets stand at ss, 1.60 V, 100 C
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

# ------------------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------------------

# clk_core is 115.2 MHz (8.6806 ns); the dividers give 2:1 and 4:1.
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.680
uncertainty_ns = [0.050, 0.261]

[[timing.clock]]
name           = ["clk_div2"]
modes          = ["func"]
period_ns      = 17.360
uncertainty_ns = [0.050, 0.521]

[[timing.clock]]
name           = ["clk_div4", "clk_div4_out"]
modes          = ["func"]
period_ns      = 34.720
uncertainty_ns = [0.050, 1.042]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 25.000
uncertainty_ns = [0.050, 0.750]

# ------------------------------------------------------------------------------
# Clocks, scan shift mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 40.000
uncertainty_ns = [0.050, 1.200]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

# West: samples from the digital front end on clk_core
[[timing.port]]
name     = ["dfe_*"]
modes    = ["func"]
input_ns = [0.0, 3.9]

# North: gain factors and slot format, timed to the exported clk_div4
[[timing.port]]
name     = ["ccd_*"]
modes    = ["func"]
input_ns = [0.0, 17.4]
against  = "pin"

# East: soft-bit output, against the exported clk_div4
[[timing.port]]
name      = ["sb_data*", "sb_valid"]
modes     = ["func"]
output_ns = [0.0, 13.9]
against   = "pin"

# South: APB on pclk
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 12.5]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Each lane equalizes one chip per 16 clk_core cycles.
[[goal]]
figure = "bench_chip_cycles"
max    = 16.0

# Outline at RTL freeze: 3300 x 2640 um with the keep-out. Twelve SRAMs
# (3.414 mm2) and the synthesized cells (1.040 mm2) fill 54.5% of the core
# less the keep-out, the specification's starting utilization of 55%.
[[goal]]
figure = "die_area_um2"
max    = 8712000
