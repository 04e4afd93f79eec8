# ==============================================================================
# ourense_ceq.toml  Sign-off configuration of the flat block
# ==============================================================================

include = "signoff/ourense_ceq.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The flow's folder; another run's with -D build=build/NAME
[vars]
build = "build/flow"

[files]
synth = "$build/synth/netlist.v"
def   = "$build/db/final.def"
gds   = "$build/db/final.gds"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The main bench with probes on the lanes' clock gates and the solver's
# pipeline, which the main bench may not reach. It adds the clock gating checks
# of the workload and of a run with two lanes idle.
[[extra_bench]]
top      = "ceq_tb"
files    = ["tb/ceq_lane_probe.sv", "tb/ceq_solver_probe.sv", "tb/ceq_tb.sv"]
plusargs = ["+test=workload", "+test=gains"]

# The main bench's twelve runs fill its time, so two runs of the realign
# cases, which make bench also runs, go here: a realign while a lane runs and
# a dfe_frame at the expected frame sample 0.
[[extra_bench]]
top      = "ceq_tb"
files    = ["tb/ceq_tb.sv"]
plusargs = ["+test=realign_running", "+test=frame_word"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ourense_ceq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ourense_ceq_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["*"]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

# The specification's own budgets, against clk_div4_out like their neighbours
[[timing.port]]
name      = ["ccd_ready"]
modes     = ["func"]
output_ns = [0.0, 13.9]

[[timing.port]]
name     = ["sb_ready"]
modes    = ["func"]
input_ns = [0.0, 17.4]

# Scan ports in functional mode, timed on clk_core
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.34]
output_ns = [0.0, 4.34]

# Every port in shift, against scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# SRAM
# ------------------------------------------------------------------------------

# The flow reads a copy of the LEF with antenna gate areas on the inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/din0*", "*u_macro/wmask0*",
          "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the SRAM view sets a 0.04 ns input slew limit that no cell of the kit meets; the layout holds these pins to 0.30 ns (a kit buffer at the macro's edge at ss) through its copy of the view, and the routed-flow check measures them, but the timer takes no slew limit on a pin from the constraints, so the SDC's 1.5 ns applies here"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.commit_req", "u_apb_regs.commit_ack", "u_apb_regs.snap_req",
          "u_apb_regs.snap_ack", "u_apb_regs.end_ready"]
reason = "request and acknowledge of the two four-phase APB handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.stage_*", "u_apb_regs.status_image"]
reason = "settings image and status snapshot, held until the synchronized request or acknowledge loads them"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The chains are stitched by location after global placement. scan_in drives
# each chain's first scan data pin, and scan_out, tied low in the RTL, is
# moved onto each chain's last flop.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pwdata[31]", "apb_pwdata[30]", "apb_pwdata[29]", "apb_pwdata[28]", "apb_pwdata[27]"]
reason = "the register bank answers every selected cycle that has no response yet, so it needs no penable, and no register has a field above bit 26"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip's core ring feeds every met5 strap at its west and east ends. The
# straps lie 27.2 um apart, VDD from y 38.08 and VSS from y 24.48 um.
[power]
sources.VDD = [
    ["met5", 1.6, 38.08], ["met5", 3298.4, 38.08], ["met5", 1.6, 65.28], ["met5", 3298.4, 65.28],
    ["met5", 1.6, 92.48], ["met5", 3298.4, 92.48], ["met5", 1.6, 119.68], ["met5", 3298.4, 119.68],
    ["met5", 1.6, 146.88], ["met5", 3298.4, 146.88], ["met5", 1.6, 174.08], ["met5", 3298.4, 174.08],
    ["met5", 1.6, 201.28], ["met5", 3298.4, 201.28], ["met5", 1.6, 228.48], ["met5", 3298.4, 228.48],
    ["met5", 1.6, 255.68], ["met5", 3298.4, 255.68], ["met5", 1.6, 282.88], ["met5", 3298.4, 282.88],
    ["met5", 1.6, 310.08], ["met5", 3298.4, 310.08], ["met5", 1.6, 337.28], ["met5", 3298.4, 337.28],
    ["met5", 1.6, 364.48], ["met5", 3298.4, 364.48], ["met5", 1.6, 391.68], ["met5", 3298.4, 391.68],
    ["met5", 1.6, 418.88], ["met5", 3298.4, 418.88], ["met5", 1.6, 446.08], ["met5", 3298.4, 446.08],
    ["met5", 1.6, 473.28], ["met5", 3298.4, 473.28], ["met5", 1.6, 500.48], ["met5", 3298.4, 500.48],
    ["met5", 1.6, 527.68], ["met5", 3298.4, 527.68], ["met5", 1.6, 554.88], ["met5", 3298.4, 554.88],
    ["met5", 1.6, 582.08], ["met5", 3298.4, 582.08], ["met5", 1.6, 609.28], ["met5", 3298.4, 609.28],
    ["met5", 1.6, 636.48], ["met5", 3298.4, 636.48], ["met5", 1.6, 663.68], ["met5", 3298.4, 663.68],
    ["met5", 1.6, 690.88], ["met5", 3298.4, 690.88], ["met5", 1.6, 718.08], ["met5", 3298.4, 718.08],
    ["met5", 1.6, 745.28], ["met5", 3298.4, 745.28], ["met5", 1.6, 772.48], ["met5", 3298.4, 772.48],
    ["met5", 1.6, 799.68], ["met5", 3298.4, 799.68], ["met5", 1.6, 826.88], ["met5", 3298.4, 826.88],
    ["met5", 1.6, 854.08], ["met5", 3298.4, 854.08], ["met5", 1.6, 881.28], ["met5", 3298.4, 881.28],
    ["met5", 1.6, 908.48], ["met5", 3298.4, 908.48], ["met5", 1.6, 935.68], ["met5", 3298.4, 935.68],
    ["met5", 1.6, 962.88], ["met5", 3298.4, 962.88], ["met5", 1.6, 990.08], ["met5", 3298.4, 990.08],
    ["met5", 1.6, 1017.28], ["met5", 3298.4, 1017.28], ["met5", 1.6, 1044.48], ["met5", 3298.4, 1044.48],
    ["met5", 1.6, 1071.68], ["met5", 3298.4, 1071.68], ["met5", 1.6, 1098.88], ["met5", 3298.4, 1098.88],
    ["met5", 1.6, 1126.08], ["met5", 3298.4, 1126.08], ["met5", 1.6, 1153.28], ["met5", 3298.4, 1153.28],
    ["met5", 1.6, 1180.48], ["met5", 3298.4, 1180.48], ["met5", 1.6, 1207.68], ["met5", 3298.4, 1207.68],
    ["met5", 1.6, 1234.88], ["met5", 3298.4, 1234.88], ["met5", 1.6, 1262.08], ["met5", 3298.4, 1262.08],
    ["met5", 1.6, 1289.28], ["met5", 3298.4, 1289.28], ["met5", 1.6, 1316.48], ["met5", 3298.4, 1316.48],
    ["met5", 1.6, 1343.68], ["met5", 3298.4, 1343.68], ["met5", 1.6, 1370.88], ["met5", 3298.4, 1370.88],
    ["met5", 1.6, 1398.08], ["met5", 3298.4, 1398.08], ["met5", 1.6, 1425.28], ["met5", 3298.4, 1425.28],
    ["met5", 1.6, 1452.48], ["met5", 3298.4, 1452.48], ["met5", 1.6, 1479.68], ["met5", 3298.4, 1479.68],
    ["met5", 1.6, 1506.88], ["met5", 3298.4, 1506.88], ["met5", 1.6, 1534.08], ["met5", 3298.4, 1534.08],
    ["met5", 1.6, 1561.28], ["met5", 3298.4, 1561.28], ["met5", 1.6, 1588.48], ["met5", 3298.4, 1588.48],
    ["met5", 1.6, 1615.68], ["met5", 3298.4, 1615.68], ["met5", 1.6, 1642.88], ["met5", 3298.4, 1642.88],
    ["met5", 1.6, 1670.08], ["met5", 3298.4, 1670.08], ["met5", 1.6, 1697.28], ["met5", 3298.4, 1697.28],
    ["met5", 1.6, 1724.48], ["met5", 3298.4, 1724.48], ["met5", 1.6, 1751.68], ["met5", 3298.4, 1751.68],
    ["met5", 1.6, 1778.88], ["met5", 3298.4, 1778.88], ["met5", 1.6, 1806.08], ["met5", 3298.4, 1806.08],
    ["met5", 1.6, 1833.28], ["met5", 3298.4, 1833.28], ["met5", 1.6, 1860.48], ["met5", 3298.4, 1860.48],
    ["met5", 1.6, 1887.68], ["met5", 3298.4, 1887.68], ["met5", 1.6, 1914.88], ["met5", 3298.4, 1914.88],
    ["met5", 1.6, 1942.08], ["met5", 3298.4, 1942.08], ["met5", 1.6, 1969.28], ["met5", 3298.4, 1969.28],
    ["met5", 1.6, 1996.48], ["met5", 3298.4, 1996.48], ["met5", 1.6, 2023.68], ["met5", 3298.4, 2023.68],
    ["met5", 1.6, 2050.88], ["met5", 3298.4, 2050.88], ["met5", 1.6, 2078.08], ["met5", 3298.4, 2078.08],
    ["met5", 1.6, 2105.28], ["met5", 3298.4, 2105.28], ["met5", 1.6, 2132.48], ["met5", 3298.4, 2132.48],
    ["met5", 1.6, 2159.68], ["met5", 3298.4, 2159.68], ["met5", 1.6, 2186.88], ["met5", 3298.4, 2186.88],
    ["met5", 1.6, 2214.08], ["met5", 3298.4, 2214.08], ["met5", 1.6, 2241.28], ["met5", 3298.4, 2241.28],
    ["met5", 1.6, 2268.48], ["met5", 3298.4, 2268.48], ["met5", 1.6, 2295.68], ["met5", 3298.4, 2295.68],
    ["met5", 1.6, 2322.88], ["met5", 3298.4, 2322.88], ["met5", 1.6, 2350.08], ["met5", 3298.4, 2350.08],
    ["met5", 1.6, 2377.28], ["met5", 3298.4, 2377.28], ["met5", 1.6, 2404.48], ["met5", 3298.4, 2404.48],
    ["met5", 1.6, 2431.68], ["met5", 3298.4, 2431.68], ["met5", 1.6, 2458.88], ["met5", 3298.4, 2458.88],
    ["met5", 1.6, 2486.08], ["met5", 3298.4, 2486.08], ["met5", 1.6, 2513.28], ["met5", 3298.4, 2513.28],
    ["met5", 1.6, 2540.48], ["met5", 3298.4, 2540.48], ["met5", 1.6, 2567.68], ["met5", 3298.4, 2567.68],
    ["met5", 1.6, 2594.88], ["met5", 3298.4, 2594.88], ["met5", 1.6, 2622.08], ["met5", 3298.4, 2622.08],
]
sources.VSS = [
    ["met5", 1.6, 24.48], ["met5", 3298.4, 24.48], ["met5", 1.6, 51.68], ["met5", 3298.4, 51.68],
    ["met5", 1.6, 78.88], ["met5", 3298.4, 78.88], ["met5", 1.6, 106.08], ["met5", 3298.4, 106.08],
    ["met5", 1.6, 133.28], ["met5", 3298.4, 133.28], ["met5", 1.6, 160.48], ["met5", 3298.4, 160.48],
    ["met5", 1.6, 187.68], ["met5", 3298.4, 187.68], ["met5", 1.6, 214.88], ["met5", 3298.4, 214.88],
    ["met5", 1.6, 242.08], ["met5", 3298.4, 242.08], ["met5", 1.6, 269.28], ["met5", 3298.4, 269.28],
    ["met5", 1.6, 296.48], ["met5", 3298.4, 296.48], ["met5", 1.6, 323.68], ["met5", 3298.4, 323.68],
    ["met5", 1.6, 350.88], ["met5", 3298.4, 350.88], ["met5", 1.6, 378.08], ["met5", 3298.4, 378.08],
    ["met5", 1.6, 405.28], ["met5", 3298.4, 405.28], ["met5", 1.6, 432.48], ["met5", 3298.4, 432.48],
    ["met5", 1.6, 459.68], ["met5", 3298.4, 459.68], ["met5", 1.6, 486.88], ["met5", 3298.4, 486.88],
    ["met5", 1.6, 514.08], ["met5", 3298.4, 514.08], ["met5", 1.6, 541.28], ["met5", 3298.4, 541.28],
    ["met5", 1.6, 568.48], ["met5", 3298.4, 568.48], ["met5", 1.6, 595.68], ["met5", 3298.4, 595.68],
    ["met5", 1.6, 622.88], ["met5", 3298.4, 622.88], ["met5", 1.6, 650.08], ["met5", 3298.4, 650.08],
    ["met5", 1.6, 677.28], ["met5", 3298.4, 677.28], ["met5", 1.6, 704.48], ["met5", 3298.4, 704.48],
    ["met5", 1.6, 731.68], ["met5", 3298.4, 731.68], ["met5", 1.6, 758.88], ["met5", 3298.4, 758.88],
    ["met5", 1.6, 786.08], ["met5", 3298.4, 786.08], ["met5", 1.6, 813.28], ["met5", 3298.4, 813.28],
    ["met5", 1.6, 840.48], ["met5", 3298.4, 840.48], ["met5", 1.6, 867.68], ["met5", 3298.4, 867.68],
    ["met5", 1.6, 894.88], ["met5", 3298.4, 894.88], ["met5", 1.6, 922.08], ["met5", 3298.4, 922.08],
    ["met5", 1.6, 949.28], ["met5", 3298.4, 949.28], ["met5", 1.6, 976.48], ["met5", 3298.4, 976.48],
    ["met5", 1.6, 1003.68], ["met5", 3298.4, 1003.68], ["met5", 1.6, 1030.88], ["met5", 3298.4, 1030.88],
    ["met5", 1.6, 1058.08], ["met5", 3298.4, 1058.08], ["met5", 1.6, 1085.28], ["met5", 3298.4, 1085.28],
    ["met5", 1.6, 1112.48], ["met5", 3298.4, 1112.48], ["met5", 1.6, 1139.68], ["met5", 3298.4, 1139.68],
    ["met5", 1.6, 1166.88], ["met5", 3298.4, 1166.88], ["met5", 1.6, 1194.08], ["met5", 3298.4, 1194.08],
    ["met5", 1.6, 1221.28], ["met5", 3298.4, 1221.28], ["met5", 1.6, 1248.48], ["met5", 3298.4, 1248.48],
    ["met5", 1.6, 1275.68], ["met5", 3298.4, 1275.68], ["met5", 1.6, 1302.88], ["met5", 3298.4, 1302.88],
    ["met5", 1.6, 1330.08], ["met5", 3298.4, 1330.08], ["met5", 1.6, 1357.28], ["met5", 3298.4, 1357.28],
    ["met5", 1.6, 1384.48], ["met5", 3298.4, 1384.48], ["met5", 1.6, 1411.68], ["met5", 3298.4, 1411.68],
    ["met5", 1.6, 1438.88], ["met5", 3298.4, 1438.88], ["met5", 1.6, 1466.08], ["met5", 3298.4, 1466.08],
    ["met5", 1.6, 1493.28], ["met5", 3298.4, 1493.28], ["met5", 1.6, 1520.48], ["met5", 3298.4, 1520.48],
    ["met5", 1.6, 1547.68], ["met5", 3298.4, 1547.68], ["met5", 1.6, 1574.88], ["met5", 3298.4, 1574.88],
    ["met5", 1.6, 1602.08], ["met5", 3298.4, 1602.08], ["met5", 1.6, 1629.28], ["met5", 3298.4, 1629.28],
    ["met5", 1.6, 1656.48], ["met5", 3298.4, 1656.48], ["met5", 1.6, 1683.68], ["met5", 3298.4, 1683.68],
    ["met5", 1.6, 1710.88], ["met5", 3298.4, 1710.88], ["met5", 1.6, 1738.08], ["met5", 3298.4, 1738.08],
    ["met5", 1.6, 1765.28], ["met5", 3298.4, 1765.28], ["met5", 1.6, 1792.48], ["met5", 3298.4, 1792.48],
    ["met5", 1.6, 1819.68], ["met5", 3298.4, 1819.68], ["met5", 1.6, 1846.88], ["met5", 3298.4, 1846.88],
    ["met5", 1.6, 1874.08], ["met5", 3298.4, 1874.08], ["met5", 1.6, 1901.28], ["met5", 3298.4, 1901.28],
    ["met5", 1.6, 1928.48], ["met5", 3298.4, 1928.48], ["met5", 1.6, 1955.68], ["met5", 3298.4, 1955.68],
    ["met5", 1.6, 1982.88], ["met5", 3298.4, 1982.88], ["met5", 1.6, 2010.08], ["met5", 3298.4, 2010.08],
    ["met5", 1.6, 2037.28], ["met5", 3298.4, 2037.28], ["met5", 1.6, 2064.48], ["met5", 3298.4, 2064.48],
    ["met5", 1.6, 2091.68], ["met5", 3298.4, 2091.68], ["met5", 1.6, 2118.88], ["met5", 3298.4, 2118.88],
    ["met5", 1.6, 2146.08], ["met5", 3298.4, 2146.08], ["met5", 1.6, 2173.28], ["met5", 3298.4, 2173.28],
    ["met5", 1.6, 2200.48], ["met5", 3298.4, 2200.48], ["met5", 1.6, 2227.68], ["met5", 3298.4, 2227.68],
    ["met5", 1.6, 2254.88], ["met5", 3298.4, 2254.88], ["met5", 1.6, 2282.08], ["met5", 3298.4, 2282.08],
    ["met5", 1.6, 2309.28], ["met5", 3298.4, 2309.28], ["met5", 1.6, 2336.48], ["met5", 3298.4, 2336.48],
    ["met5", 1.6, 2363.68], ["met5", 3298.4, 2363.68], ["met5", 1.6, 2390.88], ["met5", 3298.4, 2390.88],
    ["met5", 1.6, 2418.08], ["met5", 3298.4, 2418.08], ["met5", 1.6, 2445.28], ["met5", 3298.4, 2445.28],
    ["met5", 1.6, 2472.48], ["met5", 3298.4, 2472.48], ["met5", 1.6, 2499.68], ["met5", 3298.4, 2499.68],
    ["met5", 1.6, 2526.88], ["met5", 3298.4, 2526.88], ["met5", 1.6, 2554.08], ["met5", 3298.4, 2554.08],
    ["met5", 1.6, 2581.28], ["met5", 3298.4, 2581.28], ["met5", 1.6, 2608.48], ["met5", 3298.4, 2608.48],
]
