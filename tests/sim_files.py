#!/usr/bin/env python3
# ==============================================================================
# sim_files.py  Simulation file list from design.json and the kit
# ==============================================================================

import json
import os
import sys

# ------------------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------------------

# The cell models take their functional, zero-delay form. The kit's SRAM model
# is used only where design.json names no model of its own for a macro.
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
cell_dir = os.path.join(pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
sram_dir = os.path.join(pdk_root, "sky130A/libs.ref/sky130_sram_macros/verilog")
kit_lines = [
    "+define+FUNCTIONAL",
    "+define+UNIT_DELAY=",
    os.path.join(cell_dir, "primitives.v"),
    os.path.join(cell_dir, "sky130_fd_sc_hd.v"),
]

# ------------------------------------------------------------------------------
# Design sources
# ------------------------------------------------------------------------------

if os.environ.get("CEQ_RTL_FILES"):
    rtl_lines = os.environ["CEQ_RTL_FILES"].split()
    macros = ["sky130_sram_2kbyte_1rw1r_32x512_8"]
else:
    try:
        with open("design.json") as handle:
            design = json.load(handle)
    except OSError as error:
        sys.exit(f"sim_files.py: {error}")
    rtl_lines = [f"+incdir+{path}" for path in design.get("inc") or []]
    rtl_lines += [f"+define+{name}" for name in design.get("defines") or []]
    rtl_lines += design["files"]
    macros = []
    for macro in design.get("macros") or []:
        if isinstance(macro, dict) and macro.get("model"):
            rtl_lines.append(macro["model"])
        else:
            macros.append(macro if isinstance(macro, str) else macro.get("name", ""))

for name in sorted(set(macros)):
    model = os.path.join(sram_dir, name + ".v")
    if os.path.exists(model):
        kit_lines.append(model)

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

missing = [path for path in rtl_lines + sys.argv[1:] if not path.startswith("+") and not os.path.exists(path)]
if missing:
    sys.exit("sim_files.py: missing " + " ".join(missing))
print("\n".join(kit_lines + rtl_lines + sys.argv[1:]))
