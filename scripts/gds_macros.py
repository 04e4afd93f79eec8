#!/usr/bin/env python3
# ==============================================================================
# gds_macros.py  Macro layouts merged into the block's GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def def_instances(path, macro):
    """Placed instances of the macro in the DEF, by name and origin in um."""
    found = {}
    units = None
    pattern = re.compile(rf"^\s*- (\S+) {re.escape(macro)}\b.*\( (-?\d+) (-?\d+) \)")
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    found[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description="Macro layouts in the GDS against the DEF's instances")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failed = False
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    macro = layout.cell(arguments.macro)
    expected = def_instances(arguments.def_path, arguments.macro)
    if top is None:
        lines.append(f"FAIL top: no cell {arguments.top} in the GDS")
        failed = True
    if macro is None:
        lines.append(f"FAIL macro: no cell {arguments.macro} in the GDS")
        failed = True
    if not expected:
        lines.append(f"FAIL def: no instance of {arguments.macro} in the DEF")
        failed = True
    if not failed:
        layers = [layer for layer in layout.layer_indexes() if not macro.begin_shapes_rec(layer).at_end()]
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == macro.cell_index())
        box = macro.dbbox()
        ok = len(layers) > 0
        failed |= not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} macro/layout: {arguments.macro} has shapes on {len(layers)} layers, "
                     f"{box.width():.2f} x {box.height():.2f} um")
        ok = placed == len(expected)
        failed |= not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} macro/instances: {placed} in the GDS, {len(expected)} in the DEF")
    lines.append(f"gds_macros: {'failed' if failed else 'passed'}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
