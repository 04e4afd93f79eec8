#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py  Cells, registers and area by unit of a netlist
# ==============================================================================

import collections
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_FILES = [
    f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
]


def read_areas():
    areas = {}
    for path in LEF_FILES:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    if len(sys.argv) != 2:
        print("usage: unit_cells.py NETLIST")
        return 2
    areas = read_areas()
    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = re.match(r"\s*(sky130_\S+)\s+\\?(\S+)\s*\(", line)
            if not match:
                continue
            master, name = match.groups()
            unit = re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)\.", name)
            key = unit.group(1) if unit else "top"
            cells[key] += 1
            area[key] += areas.get(master, 0.0)
            if re.search(r"__(s?df|s?edf)", master):
                registers[key] += 1
    print(f"{'unit':22s} {'cells':>8s} {'registers':>10s} {'area (um2)':>12s}")
    for key, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{key:22s} {count:8d} {registers[key]:10d} {area[key]:12.0f}")
    print(f"{'total':22s} {sum(cells.values()):8d} {sum(registers.values()):10d} {sum(area.values()):12.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
