#!/usr/bin/env python3
# ==============================================================================
# picture.py  Layout picture with cells colored by unit
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Units and colors
# ------------------------------------------------------------------------------

UNITS = [
    ("u_clkgen",       "clock generator",    0xE6194B),
    ("u_ingress",      "ingress",            0xF58231),
    ("u_slot_buffer",  "slot buffer",        0x9A6324),
    ("u_chan_est",     "channel estimator",  0x3CB44B),
    ("u_tap_solver",   "tap solver",         0x006D2C),
    ("g_lane[0]",      "lane 0",             0x4363D8),
    ("g_lane[1]",      "lane 1",             0x42D4F4),
    ("g_lane[2]",      "lane 2",             0x911EB4),
    ("u_tracker",      "tracker",            0xF032E6),
    ("u_demapper",     "demapper",           0xBFBF00),
    ("u_softbit_fifo", "soft-bit FIFO",      0x800000),
    ("u_ctrl_port",    "control port",       0x000075),
    ("u_apb_regs",     "APB registers",      0x469990),
]
OTHER_COLOR = 0xB0B0B0
MACRO_COLOR = 0x202020
KEEPOUT_COLOR = 0x808080
BACKGROUND = "#ffffff"
SMALL_UNIT = 200

# Layer numbers of the picture
OTHER_LAYER = 100
MACRO_LAYER = 101
KEEPOUT_LAYER = 102
DIE_LAYER = 103
TEXT_LAYER = 104
SWATCH_BASE = 200
OTHER_SWATCH = 300

# Fill, tap, decap and antenna cells carry no function and would hide the units
PHYSICAL_ONLY = re.compile(r"__(fill|tap|decap|diode)")

MACRO_NAMES = {"u_slot_buffer": "SB", "u_softbit_fifo": "SBF"}


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path):
    units_per_micron = None
    die = None
    keepout = None
    components = []
    section = None
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END COMPONENTS") or line.startswith("END BLOCKAGES"):
                section = None
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
            elif section == "components":
                match = placed.search(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "blockages":
                # The hard placement blockage is the PLL keep-out
                if "PLACEMENT" in line and "SOFT" not in line and "RECT" in line:
                    keepout = [int(value) for value in re.findall(r"-?\d+", line)][:4]
    if units_per_micron is None or die is None:
        raise SystemExit(f"picture: {path} has no UNITS or DIEAREA line")
    if not components:
        raise SystemExit(f"picture: {path} has no placed components")
    return units_per_micron, die, keepout, components


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def cell_box(sizes, master, x, y, orient, scale):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * scale), y + round(height * scale))


def macro_label(name):
    match = re.match(r"(u_\w+)\.g_macro\[(\d+)\]", name)
    if match and match.group(1) in MACRO_NAMES:
        return MACRO_NAMES[match.group(1)] + match.group(2)
    return name.split(".")[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    sizes, blocks = read_sizes(arguments.lef)
    scale, die, keepout, components = read_def(arguments.def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    layers = {}
    regions = {}
    swatch_layers = {}
    for position, (prefix, _, _) in enumerate(UNITS):
        layers[prefix] = layout.layer(position + 1, 0)
        swatch_layers[prefix] = layout.layer(SWATCH_BASE + position, 0)
        regions[prefix] = db.Region()
    layers["other"] = layout.layer(OTHER_LAYER, 0)
    swatch_layers["other"] = layout.layer(OTHER_SWATCH, 0)
    regions["other"] = db.Region()
    macro_layer = layout.layer(MACRO_LAYER, 0)
    keepout_layer = layout.layer(KEEPOUT_LAYER, 0)
    die_layer = layout.layer(DIE_LAYER, 0)
    text_layer = layout.layer(TEXT_LAYER, 0)

    missing = set()
    counts = {prefix: 0 for prefix in regions}
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        box = cell_box(sizes, master, x, y, orient, scale)
        if master in blocks:
            top.shapes(macro_layer).insert(box)
            label = db.Text(macro_label(name), db.Trans(box.center()))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(label)
            continue
        if PHYSICAL_ONLY.search(master):
            continue
        prefix = name.split(".")[0] if "." in name else "other"
        if prefix not in regions:
            prefix = "other"
        regions[prefix].insert(box)
        counts[prefix] += 1
    if missing:
        raise SystemExit(f"picture: no LEF size for {sorted(missing)[:5]}")
    for prefix, count in counts.items():
        if prefix != "other" and count == 0:
            raise SystemExit(f"picture: no cell of {prefix} in {arguments.def_path}")

    # A unit of a few hundred cells would vanish at this scale, so its cells
    # are drawn 5 um larger on every side
    for prefix, region in regions.items():
        if counts[prefix] < SMALL_UNIT:
            region = region.sized(round(5 * scale))
        top.shapes(layers[prefix]).insert(region.merged())
    top.shapes(die_layer).insert(db.Box(*die))
    if keepout:
        keepout_box = db.Box(*keepout)
        top.shapes(keepout_layer).insert(keepout_box)
        label = db.Text("PLL keep-out", db.Trans(keepout_box.center()))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    # Legend east of the die
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    step = die_height // (len(UNITS) + 2)
    swatch = step * 6 // 10
    legend_x = die[2] + die_width // 30
    entries = [(prefix, text) for prefix, text, _ in UNITS] + [("other", "buffers, clock tree, other")]
    for row, (prefix, text) in enumerate(entries):
        y_top = die[3] - row * step
        top.shapes(swatch_layers[prefix]).insert(db.Box(legend_x, y_top - swatch, legend_x + swatch, y_top))
        label = db.Text(text, db.Trans(db.Point(legend_x + swatch * 3 // 2, y_top - swatch // 2)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    if arguments.title:
        label = db.Text(arguments.title, db.Trans(db.Point(die[0], die[1] - step // 2)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    # ------------------------------------------------------------------------------
    # View
    # ------------------------------------------------------------------------------

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "1")
    view.set_config("default-text-size", "0.1")
    view.set_config("apply-text-trans", "false")
    cellview = view.create_layout(False)
    view.cellview(cellview).layout().assign(layout)
    view.select_cell(view.cellview(cellview).layout().cell("picture").cell_index(), cellview)

    def add_layer(layer_number, fill, frame, dither):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_number}/0@{cellview + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    solid = 0
    hollow = 1
    hatched = 5
    for position, (_, _, color) in enumerate(UNITS):
        add_layer(position + 1, color, color, solid)
        add_layer(SWATCH_BASE + position, color, color, solid)
    add_layer(OTHER_LAYER, OTHER_COLOR, OTHER_COLOR, solid)
    add_layer(OTHER_SWATCH, OTHER_COLOR, OTHER_COLOR, solid)
    add_layer(MACRO_LAYER, MACRO_COLOR, MACRO_COLOR, hollow)
    add_layer(KEEPOUT_LAYER, KEEPOUT_COLOR, KEEPOUT_COLOR, hatched)
    add_layer(DIE_LAYER, 0x000000, 0x000000, hollow)

    # The view marks each text origin with a dot in the layer's frame color,
    # so the text layer is framed in the background color
    add_layer(TEXT_LAYER, 0xFFFFFF, 0xFFFFFF, hollow)

    margin = die_width // 60
    legend_width = die_width // 2
    area = db.DBox(
        (die[0] - margin) / scale, (die[1] - margin - (step if arguments.title else 0)) / scale,
        (die[2] + legend_width) / scale, (die[3] + margin) / scale,
    )
    height = round(arguments.width * area.height() / area.width())
    view.zoom_box(area)
    view.max_hier()
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0.0, area, False)
    print(f"picture: {arguments.out}, {arguments.width} x {height} px, "
          f"{sum(counts.values())} cells drawn, {counts['other']} outside the units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
