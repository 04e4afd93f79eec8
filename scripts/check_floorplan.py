#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Floorplan, utilization and scan targets of the layout
# ==============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LEF_FILES = [
    f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
    f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef",
]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION_START = 55.0
UTILIZATION_START_SPAN = 1.0
SRAM_COUNT = 12
CHAIN_COUNT = 8
CLOCK_PIN = (2640.0, 2010.0)
CLOCK_PIN_REACH = 20.0
CORE_REACH_MAX = 3000.0
DIVIDED_REACH_MAX = 4300.0
SRAM_CLOCK_PINS = {"clk0": (0.53, 41.67), "clk1": (654.35, 416.01)}
SIGNAL_LAYERS = ("met1", "met4")
GRID_LAYERS = {"met4", "met5"}
KEEPOUT_LAYERS = {"met1", "met2", "met3", "met4"}

# Pin sides: edge, then the span along it in um
PIN_SIDES = [
    (r"dfe_", "west", 2100.0, 2370.0),
    (r"ccd_", "north", 1500.0, 2500.0),
    (r"sb_|clk_div4_out$", "east", 1013.0, 1980.0),
    (r"apb_|pclk$|presetn$|rst_n$|scan_", "south", 0.0, 3300.0),
]

# Slot-buffer rows: indexes and the orientation that faces port B to the lanes
MACRO_ORIENTS = {
    **{f"SB{i}": "FS" for i in (0, 1, 2)},
    **{f"SB{i}": "N" for i in (3, 4, 5, 6, 7, 8, 9)},
    "SBF0": "N",
    "SBF1": "N",
}


# Spare cell groups: the clusters of each group and the cells of a cluster,
# one tie cell each
SPARE_CLUSTERS = {
    "standard": {"inv": 2, "nand2": 2, "nor2": 2, "and2": 1, "or2": 1, "mux2": 1, "buf": 1, "sdfxtp": 1, "tie": 1},
    "logic": {"inv": 3, "nand2": 3, "nor2": 3, "and2": 2, "or2": 2, "mux2": 1, "buf": 1, "tie": 1},
}
SPARE_UNIT_GROUPS = {
    "spare_demapper": ["logic", "logic", "logic", "standard"],
    "spare_fifo_write_0": ["standard", "standard"],
    "spare_fifo_write_1": ["standard", "standard"],
    "spare_apb": ["standard", "standard"],
    "spare_ingress": ["standard", "standard"],
}
SPARE_GRID = r"spare_grid_c\d+_r\d+"
SPARE_GRID_MIN = 100
SPARE_SHARE = (0.8, 1.2)
SPARE_DEMAPPER_GATES = 30
SPARE_NAME = re.compile(r"^(spare_.+)_(inv|nand2|nor2|and2|or2|mux2|buf|sdfxtp|tie)_(\d+)$")
SPARE_MASTER = re.compile(r"^sky130_fd_sc_hd__(inv|nand2|nor2|and2|or2|mux2|buf|sdfxtp)_[12]$|^sky130_fd_sc_hd__conb_1$")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        if not os.path.exists(path):
            raise Failure(f"cannot read LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    if not os.path.exists(path):
        raise Failure(f"cannot read DEF {path}")
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [],
              "obstructions": [], "nets": {}, "special": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("END "):
                section = None
                statement = ""
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    if "die" not in design or not design["components"]:
        raise Failure(f"{path} has no outline or no components")
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS" and text.startswith("-"):
        words = text.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS" and text.startswith("-"):
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][name] = {
            "net": net.group(1) if net else None,
            "supply": "+ SPECIAL" in text or "+ USE POWER" in text or "+ USE GROUND" in text,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    elif section == "NETS" and text.startswith("-"):
        name = text.split()[1]
        body = text.split("+")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
        use = re.search(r"\+ USE (\w+)", text)
        design.setdefault("net_use", {})[name] = use.group(1) if use else "SIGNAL"
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (.*?)(?= NEW |;)", text):
            design["special"].append(("signal", name, layer, rest))
    elif section == "SPECIALNETS" and text.startswith("-"):
        name = text.split()[1]
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (.*?)(?= NEW |;)", text):
            design["special"].append(("supply", name, layer, rest))
    elif section == "BLOCKAGES" and text.startswith("-"):
        box = [int(n) for n in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)[0]]
        layer = re.search(r"- LAYER (\S+)", text)
        if layer:
            design["obstructions"].append((layer.group(1), box))
        else:
            design["blockages"].append(("soft" if "+ SOFT" in text else "hard", box))


def read_settings(path):
    if not os.path.exists(path):
        raise Failure(f"cannot read flow settings {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def intersection_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def points_of(route):
    points = []
    last = [None, None]
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route):
        last[0] = last[0] if x == "*" else float(x)
        last[1] = last[1] if y == "*" else float(y)
        points.append(tuple(last))
    return points


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(def_path, settings_path, lef_paths, final_path=None, netlist_path=None):
    results = []

    def record(item, passed, text):
        results.append((item, passed, text))

    sizes, classes = read_lef_sizes(lef_paths)
    design = read_def(def_path)
    settings = read_settings(settings_path)
    dbu = design["dbu"]
    die = tuple(v / dbu for v in design["die"])
    keepout = (die[2] - (die[2] - die[0]) / 5, die[3] - (die[3] - die[1]) / 4, die[2], die[3])

    core_area = [float(v) for v in settings.get("CORE_AREA", "").split()]
    if len(core_area) != 4:
        raise Failure("CORE_AREA is not set in the flow settings")
    core = tuple(core_area)

    # Component boxes
    boxes = {}
    unplaced = []
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise Failure(f"no LEF size for {component['master']} ({name})")
        if component["x"] is None:
            unplaced.append(name)
            continue
        width, height = oriented_size(sizes[component["master"]], component["orient"])
        x = component["x"] / dbu
        y = component["y"] / dbu
        boxes[name] = (x, y, x + width, y + height)
    record("placement/all_placed", not unplaced,
           f"{len(unplaced)} unplaced components" + (f", first {unplaced[0]}" if unplaced else ""))

    # Placed utilization, reported beside the starting figure
    used = 0.0
    for name, box in boxes.items():
        master = design["components"][name]["master"]
        if "fill" in master or "decap" in master:
            continue
        used += (box[2] - box[0]) * (box[3] - box[1])
    core_total = (core[2] - core[0]) * (core[3] - core[1])
    core_net = core_total - intersection_area(core, keepout)
    record("utilization/placed", True,
           f"placed: {100.0 * used / core_net:.1f}% of the core less the keep-out, "
           f"{100.0 * used / core_total:.1f}% of the whole core, with scan, taps and repair (reported)")

    # Keep-out
    inside = [name for name, box in boxes.items() if overlap(box, keepout)]
    record("keepout/cells", not inside,
           f"{len(inside)} components in the keep-out" + (f", first {inside[0]}" if inside else ""))
    wires = []
    for kind, net, layer, route in design["special"]:
        if layer not in KEEPOUT_LAYERS:
            continue
        points = [(x / dbu, y / dbu) for x, y in points_of(route) if x is not None and y is not None]
        for start, end in zip(points, points[1:] or points):
            segment = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
            inner = (segment[0] - 0.01, segment[1] - 0.01, segment[2] + 0.01, segment[3] + 0.01)
            if overlap(inner, keepout):
                wires.append(f"{net} {layer} ({start[0]:.1f}, {start[1]:.1f}) to ({end[0]:.1f}, {end[1]:.1f})")
                break
    record("keepout/wires", not wires,
           f"{len(wires)} wires on met1 to met4 in the keep-out" + (f", first {wires[0]}" if wires else ""))
    hard = [box for kind, box in design["blockages"] if kind == "hard"]
    covered = any(all(abs(a / dbu - b) < 1.0 for a, b in zip(box, keepout)) for box in hard)
    record("keepout/placement_blockage", covered, "placement blockage over the keep-out" + ("" if covered else " missing"))
    blocked = {layer for layer, box in design["obstructions"]
               if all(abs(a / dbu - b) < 1.0 for a, b in zip(box, keepout))}
    missing = sorted(KEEPOUT_LAYERS - blocked)
    record("keepout/routing_blockages", not missing,
           "routing blockages on met1 to met4" + (f", missing {missing}" if missing else ""))

    # Pins
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x = pin["x"] / dbu
        y = pin["y"] / dbu
        if name == "clk_core":
            reach = abs(x - CLOCK_PIN[0]) + abs(y - CLOCK_PIN[1])
            if reach > CLOCK_PIN_REACH or x > keepout[0]:
                misplaced.append(f"clk_core at ({x:.1f}, {y:.1f})")
            continue
        for pattern, side, low, high in PIN_SIDES:
            if not re.match(pattern, name):
                continue
            at = {"west": (x <= die[0] + 1.0, y), "east": (x >= die[2] - 1.0, y),
                  "south": (y <= die[1] + 1.0, x), "north": (y >= die[3] - 1.0, x)}[side]
            if not at[0] or not low <= at[1] <= high:
                misplaced.append(f"{name} at ({x:.1f}, {y:.1f}), planned {side} {low:.0f} to {high:.0f}")
            break
        else:
            if name not in ("scan_clk",):
                misplaced.append(f"{name} has no planned side")
    record("pins/sides", not misplaced,
           f"{len(misplaced)} pins off their side" + (f", first {misplaced[0]}" if misplaced else ""))

    # Macros
    macro_names = [name for name, component in design["components"].items()
                   if classes.get(component["master"]) == "BLOCK"]
    faults = []
    for name in macro_names:
        label = None
        slot = re.search(r"u_slot_buffer\D*(\d+)", name)
        fifo = re.search(r"u_softbit_fifo\D*(\d+)", name)
        if slot:
            label = f"SB{slot.group(1)}"
        elif fifo:
            label = f"SBF{fifo.group(1)}"
        component = design["components"][name]
        box = boxes.get(name)
        if label not in MACRO_ORIENTS:
            faults.append(f"{name} is in no planned row")
        elif component["orient"] != MACRO_ORIENTS[label]:
            faults.append(f"{label} is {component['orient']}, planned {MACRO_ORIENTS[label]}")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
        if box and not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            faults.append(f"{name} leaves the core")
        for other in macro_names:
            if other < name and box and boxes.get(other) and overlap(box, boxes[other]):
                faults.append(f"{name} overlaps {other}")
    record("macros/count", len(macro_names) == 12, f"{len(macro_names)} macros, planned 12")
    record("macros/orientation", not faults,
           f"{len(faults)} macro faults" + (f", first {faults[0]}" if faults else ""))

    # Clock reach
    record_reach(record, design, boxes, sizes)

    # Scan chains
    record_chains(record, design)

    # Spare cells
    cell_area = None
    if netlist_path:
        masters = read_netlist_masters(netlist_path)
        cell_area = sum(count * sizes[master][0] * sizes[master][1]
                        for master, count in masters.items() if master in sizes and classes.get(master) != "BLOCK")
    final = read_spare_view(final_path) if final_path else None
    record_spares(record, design, final, sizes, cell_area)

    # Routing layers and grid
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    record("routing/signal_layers", layers == SIGNAL_LAYERS,
           f"signal layers {layers[0]} to {layers[1]}, planned met1 to met4")
    fastroute = os.path.join(os.path.dirname(settings_path), "fastroute.tcl")
    text = open(fastroute).read() if os.path.exists(fastroute) else ""
    record("routing/router_layers", "-signal met1-met4" in text and "-clock met3-met4" in text,
           "fastroute.tcl limits signals to met1-met4 and clocks to met3-met4")
    high = sorted({layer for kind, net, layer, route in design["special"]
                   if kind == "signal" and layer in ("met5",)})
    record("routing/no_met5_signals", not high, "no signal wire on met5" + (f", found {high}" if high else ""))
    grid = {layer for kind, net, layer, route in design["special"] if kind == "supply"}
    record("routing/grid_layers", GRID_LAYERS <= grid and "met1" in grid,
           f"supply wires on {sorted(grid)}, planned met1 rails and met4, met5 straps")
    return results


def read_netlist_masters(path):
    if not os.path.exists(path):
        raise Failure(f"cannot read netlist {path}")
    masters = {}
    modules = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                modules += 1
                continue
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if modules != 1 or not masters:
        raise Failure(f"{path} holds {modules} modules and {sum(masters.values())} instances, "
                      "not one flat module")
    return masters


def keepout_of(design):
    """The hard placement blockage in the north-east corner of the die."""
    corner = (design["die"][2], design["die"][3])
    hard = [box for kind, box in design["blockages"] if kind == "hard" and (box[2], box[3]) == corner]
    if len(hard) != 1:
        raise Failure(f"the floorplan DEF has {len(hard)} hard placement blockages in the north-east corner, "
                      "not the one keep-out")
    return tuple(v / design["dbu"] for v in hard[0])


def starting_utilization(record, netlist_path, floorplan_path, settings_path, lef_paths):
    """Synthesized cells and macros over the core less the keep-out."""
    sizes, classes = read_lef_sizes(lef_paths)
    masters = read_netlist_masters(netlist_path)
    design = read_def(floorplan_path)
    settings = read_settings(settings_path)
    core = tuple(float(v) for v in settings.get("CORE_AREA", "").split())
    if len(core) != 4:
        raise Failure("CORE_AREA is not set in the flow settings")
    unknown = sorted(master for master in masters if master not in sizes)
    if unknown:
        raise Failure(f"no LEF size for {len(unknown)} of the netlist's cell types, first {unknown[0]}")

    macro_count = sum(count for master, count in masters.items() if classes.get(master) == "BLOCK")
    macro_area = sum(count * sizes[master][0] * sizes[master][1]
                     for master, count in masters.items() if classes.get(master) == "BLOCK")
    cell_count = sum(count for master, count in masters.items() if classes.get(master) != "BLOCK")
    cell_area = sum(count * sizes[master][0] * sizes[master][1]
                    for master, count in masters.items() if classes.get(master) != "BLOCK")
    die = tuple(v / design["dbu"] for v in design["die"])
    keepout = keepout_of(design)
    core_total = (core[2] - core[0]) * (core[3] - core[1])
    core_net = core_total - intersection_area(core, keepout)
    net_pct = 100.0 * (macro_area + cell_area) / core_net
    low, high = UTILIZATION_START - UTILIZATION_START_SPAN, UTILIZATION_START + UTILIZATION_START_SPAN

    record("utilization/macros", macro_count == SRAM_COUNT,
           f"{macro_count} SRAMs in the netlist, planned {SRAM_COUNT}")
    record("utilization/starting", low <= net_pct <= high,
           f"starting: {net_pct:.1f}% of the core less the keep-out ({core_net / 1e6:.3f} mm2), "
           f"target {low:.0f} to {high:.0f}%: {macro_count} SRAMs {macro_area / 1e6:.3f} mm2, "
           f"{cell_count} synthesized cells {cell_area / 1e6:.3f} mm2, "
           f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um")
    record("utilization/starting_whole", True,
           f"starting: {100.0 * (macro_area + cell_area) / core_total:.1f}% of the whole core "
           f"({core_total / 1e6:.3f} mm2, reported)")


def record_reach(record, design, boxes, sizes):
    dbu = design["dbu"]
    components = design["components"]
    pin = design["pins"].get("clk_core")
    if not pin or pin["x"] is None:
        record("clocks/reach", False, "clk_core pin is not placed")
        return
    origin = (pin["x"] / dbu, pin["y"] / dbu)
    driver = {}
    for net, connections in design["nets"].items():
        for component, pin_name in connections:
            if pin_name in ("X", "Q", "GCLK", "Y"):
                driver[net] = (component, pin_name)
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin_name in connections:
            net_of[(component, pin_name)] = net

    def root(net, depth=0):
        # Follows buffers and clock gates back to the root mux of a tree
        while net in driver and depth < 64:
            component, pin_name = driver[net]
            master = components[component]["master"]
            if "__mux2" in master:
                return component
            follow = "CLK" if "clkp" in master else "A"
            net = net_of.get((component, follow))
            depth += 1
        return None

    reach = {"core": (0.0, None), "divided": (0.0, None)}
    for name, component in components.items():
        master = component["master"]
        if name not in boxes:
            continue
        pins = []
        if re.search(r"__s?e?df", master):
            pins = [("CLK", (boxes[name][0], boxes[name][1]))]
        elif master == SRAM:
            width, height = sizes[SRAM]
            for clock_pin, (x, y) in SRAM_CLOCK_PINS.items():
                if component["orient"] == "FS":
                    y = height - y
                pins.append((clock_pin, (boxes[name][0] + x, boxes[name][1] + y)))
        for clock_pin, point in pins:
            mux = root(net_of.get((name, clock_pin)))
            if mux is None:
                continue
            kind = "divided" if re.search(r"div[24]", mux) else "core" if "core" in mux else None
            if kind is None:
                continue
            distance = abs(point[0] - origin[0]) + abs(point[1] - origin[1])
            if distance > reach[kind][0]:
                reach[kind] = (distance, name)
    record("clocks/core_reach", reach["core"][0] <= CORE_REACH_MAX,
           f"farthest clk_core sink {reach['core'][0]:.0f} um from the clk_core pin "
           f"(planned {CORE_REACH_MAX:.0f}), {reach['core'][1]}")
    record("clocks/divided_reach", reach["divided"][0] <= DIVIDED_REACH_MAX,
           f"farthest divided-clock sink {reach['divided'][0]:.0f} um from the clk_core pin "
           f"(planned {DIVIDED_REACH_MAX:.0f}), {reach['divided'][1]}")


def record_chains(record, design):
    pins = design["pins"]
    nets = design["nets"]
    components = design["components"]
    readers = {}
    outputs = {}
    for net, connections in nets.items():
        for component, pin in connections:
            if pin in ("Q", "X", "Y"):
                outputs[component] = net
            else:
                readers.setdefault(net, []).append((component, pin))
    scan_flops = {name for name, c in components.items() if re.search(r"__s(e)?df", c["master"])}

    def is_repeater(component):
        return re.search(r"__(clk)?(buf|inv|dlygate|dlymetal)", components[component]["master"]) is not None

    def scan_steps(net, end_net, depth=0):
        # Follows repair buffers and inverters to the scan data pins, lockup latches or the
        # scan output that a chain net reaches.
        found = []
        if net == end_net:
            found.append(("port", None))
        for component, pin in readers.get(net, []):
            if pin == "SCD" and component in scan_flops:
                found.append((component, pin))
            elif pin == "D" and "dlxtn" in components[component]["master"]:
                found.append((component, pin))
            elif pin == "A" and is_repeater(component) and depth < 20 and component in outputs:
                found.extend(scan_steps(outputs[component], end_net, depth + 1))
        return found

    on_chain = set()
    lengths = []
    faults = []
    for index in range(CHAIN_COUNT):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        if port_in not in pins or port_out not in pins:
            faults.append(f"chain {index}: no {port_in} or {port_out} port")
            lengths.append(0)
            continue
        net = pins[port_in]["net"]
        end_net = pins[port_out]["net"]
        length = 0
        last = None
        seen = set()
        reached = False
        while net is not None:
            if net in seen:
                faults.append(f"chain {index}: loop at {net}")
                break
            seen.add(net)
            steps = scan_steps(net, end_net)
            if ("port", None) in steps and len(steps) == 1:
                reached = True
                break
            steps = [step for step in steps if step[0] != "port"]
            if len(steps) != 1:
                faults.append(f"chain {index}: {len(steps)} scan loads on {net}")
                break
            component, pin = steps[0]
            if pin == "SCD":
                length += 1
                on_chain.add(component)
                last = component
            net = outputs.get(component)
        if not reached:
            faults.append(f"chain {index}: does not reach {port_out}")
        if last and re.search(r"\.stage\\?\[0\\?\]", last):
            faults.append(f"chain {index}: ends on synchronizer first stage {last}")
        lengths.append(length)
    spares_on_chain = sorted(name for name in on_chain if name.startswith("spare_"))
    record("spares/scan", not spares_on_chain,
           f"{len(spares_on_chain)} spare flops on a scan chain" +
           (f", first {spares_on_chain[0]}" if spares_on_chain else ""))
    missing = {name for name in scan_flops if not name.startswith("spare_")} - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    non_scan = [name for name, c in components.items() if re.search(r"__(df|edf)", c["master"])]
    if non_scan:
        faults.append(f"{len(non_scan)} flops without scan, first {non_scan[0]}")
    spread = max(lengths) - min(lengths) if lengths else 0
    balanced = lengths and min(lengths) > 0 and spread <= max(4, 0.01 * max(lengths))
    record("scan/chains", not faults,
           f"{CHAIN_COUNT} chains of {lengths}" + (f"; {faults[0]}" if faults else ""))
    record("scan/balance", bool(balanced), f"lengths differ by {spread}")


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

def read_spare_view(path):
    """Spare components and the nets that reach them, without the wiring."""
    if not os.path.exists(path):
        raise Failure(f"cannot read DEF {path}")
    design = {"components": {}, "nets": {}, "net_use": {}}
    section = None
    statement = ""
    header_done = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if text.startswith("COMPONENTS ") or text.startswith("NETS "):
                section = text.split()[0]
                statement = ""
                continue
            if section is None or not text:
                continue
            if section == "COMPONENTS":
                statement += " " + text
                if text.endswith(";"):
                    if statement.split()[1].startswith("spare_"):
                        parse_statement(design, "COMPONENTS", statement.strip())
                    statement = ""
                continue
            # Nets: only the part ahead of the wiring is kept
            if text.startswith("- "):
                statement = text
                header_done = False
            elif not header_done:
                statement += " " + text
            if not header_done and ("+ ROUTED" in statement or text.endswith(";")):
                header_done = True
                head = statement.split("+ ROUTED")[0]
                connections = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
                name = head.split()[1]
                if name.startswith("spare_") or any(c.startswith("spare_") for c, p in connections):
                    design["nets"][name] = connections
                    use = re.search(r"\+ USE (\w+)", head)
                    design["net_use"][name] = use.group(1) if use else "SIGNAL"
    if not design["components"]:
        raise Failure(f"{path} holds no spare cells")
    return design


def spare_pins(design):
    """Each spare pin with its net."""
    pins = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component.startswith("spare_"):
                pins[(component, pin)] = net
    return pins


def record_spares(record, placed, final, sizes, cell_area):
    spares = {name: c for name, c in placed["components"].items() if name.startswith("spare_")}

    # Groups and their contents
    groups = {}
    strangers = []
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        if not match or not SPARE_MASTER.match(component["master"]) or \
                (match.group(2) == "tie") != (component["master"] == "sky130_fd_sc_hd__conb_1"):
            strangers.append(f"{name} ({component['master']})")
            continue
        kinds = groups.setdefault(match.group(1), {})
        kinds[match.group(2)] = kinds.get(match.group(2), 0) + 1
    faults = list(strangers)
    grid = 0
    for group, kinds in sorted(groups.items()):
        if group in SPARE_UNIT_GROUPS:
            clusters = SPARE_UNIT_GROUPS[group]
        elif re.fullmatch(SPARE_GRID, group):
            clusters = ["standard"]
            grid += 1
        else:
            faults.append(f"{group} is no planned group")
            continue
        planned = {}
        for cluster in clusters:
            for kind, count in SPARE_CLUSTERS[cluster].items():
                planned[kind] = planned.get(kind, 0) + count
        if kinds != planned:
            faults.append(f"{group} holds {kinds}, planned {planned}")
    absent = sorted(set(SPARE_UNIT_GROUPS) - set(groups))
    faults += [f"{group} is missing" for group in absent]
    if grid < SPARE_GRID_MIN:
        faults.append(f"{grid} spread groups, planned {SPARE_GRID_MIN} or more")
    record("spares/groups", not faults,
           f"{len(groups)} groups ({grid} spread, {len(groups) - grid} by unit), {len(spares)} cells" +
           (f"; {faults[0]}" if faults else ""))

    demapper = groups.get("spare_demapper", {})
    gates = sum(demapper.get(kind, 0) for kind in ("nand2", "nor2", "and2", "or2"))
    record("spares/demapper", gates >= SPARE_DEMAPPER_GATES and demapper.get("inv", 0) > 0,
           f"demapper group: {gates} two-input gates and {demapper.get('inv', 0)} inverters, "
           f"planned {SPARE_DEMAPPER_GATES} gates or more")

    # Cells by type and their share of the synthesized cell area
    by_master = {}
    area = 0.0
    for component in spares.values():
        by_master[component["master"]] = by_master.get(component["master"], 0) + 1
        width, height = sizes[component["master"]]
        area += width * height
    listing = ", ".join(f"{master.replace('sky130_fd_sc_hd__', '')} {count}"
                        for master, count in sorted(by_master.items()))
    record("spares/cells", bool(spares), f"{len(spares)} cells: {listing}")
    if cell_area is None:
        record("spares/area", False, f"{area:.0f} um2 of spares, no netlist given for the share")
    else:
        share = 100.0 * area / cell_area
        record("spares/area", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
               f"{area:.0f} um2, {share:.2f}% of the synthesized cells ({cell_area / 1e6:.3f} mm2), "
               f"planned {SPARE_SHARE[0]} to {SPARE_SHARE[1]}%")

    # Fixed in both layouts, and not moved between them
    loose = sorted(name for name, c in spares.items() if c["status"] != "FIXED")
    if final is None:
        record("spares/unmoved", False, "no final DEF given")
    else:
        final_spares = final["components"]
        changed = []
        for name, component in spares.items():
            other = final_spares.get(name)
            if other is None:
                changed.append(f"{name} removed")
            elif (other["master"], other["x"], other["y"], other["orient"]) != \
                    (component["master"], component["x"], component["y"], component["orient"]):
                changed.append(f"{name} changed")
            elif other["status"] != "FIXED":
                loose.append(f"{name} (final)")
        changed += [f"{name} added" for name in sorted(set(final_spares) - set(spares))]
        record("spares/unmoved", not changed,
               f"{len(changed)} spare cells moved, resized, removed or added between the placed and final layouts" +
               (f", first {sorted(changed)[0]}" if changed else ""))
    record("spares/fixed", not loose,
           f"{len(loose)} spare cells not FIXED" + (f", first {loose[0]}" if loose else ""))

    # Inputs tied within the group, outputs open, no clock net
    for label, design in (("placed", placed), ("final", final)):
        if design is None:
            continue
        pins = spare_pins(design)
        faults = []
        for net, connections in design["nets"].items():
            if design["net_use"].get(net) == "CLOCK" and any(c.startswith("spare_") for c, p in connections):
                faults.append(f"clock net {net} reaches a spare cell")
        for (component, pin), net in sorted(pins.items()):
            if component not in design["components"]:
                continue
            group = SPARE_NAME.match(component)
            tie = re.match(r"^(spare_.+)_tie_\d+_(hi|lo)$", net)
            if pin in ("HI", "LO"):
                outside = [c for c, p in design["nets"][net] if not c.startswith(group.group(1) + "_")]
                if outside:
                    faults.append(f"{net} reaches {outside[0]}")
            elif pin in ("X", "Y", "Q"):
                faults.append(f"{component}/{pin} drives {net}")
            elif not tie or not group or tie.group(1) != group.group(1):
                faults.append(f"{component}/{pin} is on {net}, not a tie net of its group")
        for name, component in design["components"].items():
            if not name.startswith("spare_") or component["master"] == "sky130_fd_sc_hd__conb_1":
                continue
            inputs = 4 if "sdfxtp" in component["master"] else \
                3 if "mux2" in component["master"] else 2 if re.search(r"(nand2|nor2|and2|or2)_", component["master"]) else 1
            tied = sum(1 for (c, p) in pins if c == name and p not in ("X", "Y", "Q"))
            if tied != inputs:
                faults.append(f"{name} has {tied} of {inputs} inputs tied")
        record(f"spares/ties_{label}", not faults,
               f"{len(faults)} spare pins off their tie nets or connected" + (f", first {faults[0]}" if faults else ""))


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(def_path, netlist_path, floorplan_path, settings_path, final_path):
    """Runs the check on bad copies of good inputs and on a missing file."""
    folder = tempfile.mkdtemp(prefix="check_floorplan_")
    verdicts = []

    def run(label, arguments, expected):
        outcome = subprocess.run([sys.executable, __file__, *arguments, "--config", settings_path],
                                 capture_output=True, text=True)
        caught = outcome.returncode != 0 and expected in outcome.stdout
        shown = [line for line in outcome.stdout.splitlines() if line.startswith(expected)]
        print(f"self-test {label}: exit {outcome.returncode}, {'caught' if caught else 'missed'}")
        for line in shown[:1]:
            print(f"    {line}")
        verdicts.append(caught)

    try:
        # Macro moved into the keep-out
        bad = os.path.join(folder, "macro_in_keepout.def")
        moved = False
        with open(def_path) as source, open(bad, "w") as target:
            for line in source:
                if not moved and "u_softbit_fifo" in line and SRAM in line:
                    line = re.sub(r"\( -?\d+ -?\d+ \)", "( 2700000 2000000 )", line, count=1)
                    moved = True
                target.write(line)
        if not moved:
            print("self-test: no FIFO macro found to move")
            return 1
        run("macro in keep-out", ["--def", bad], "FAIL keepout/cells")
        run("missing DEF", ["--def", os.path.join(folder, "none.def")], "FAIL input")

        # 10,000 flops added to the synthesized netlist, about 2.5 points
        grown = os.path.join(folder, "grown.v")
        with open(netlist_path) as source, open(grown, "w") as target:
            for line in source:
                if line.strip() == "endmodule":
                    target.writelines(f"  sky130_fd_sc_hd__dfxtp_1 added_{index} ( );\n" for index in range(10000))
                target.write(line)
        run("netlist with cells added", ["--netlist", grown, "--floorplan-def", floorplan_path],
            "FAIL utilization/starting")

        # A cell that no LEF sizes
        unknown = os.path.join(folder, "unknown.v")
        with open(netlist_path) as source, open(unknown, "w") as target:
            for line in source:
                if line.strip() == "endmodule":
                    target.write("  sky130_fd_sc_hd__nosuchcell_1 added ( );\n")
                target.write(line)
        run("cell of no known size", ["--netlist", unknown, "--floorplan-def", floorplan_path], "FAIL input")

        # Spare cells: the good inputs pass, then a spare removed from the final
        # layout, one moved in it, and a spare output connected to a design net
        spare_inputs = ["--def", def_path, "--netlist", netlist_path, "--floorplan-def", floorplan_path]
        outcome = subprocess.run([sys.executable, __file__, *spare_inputs, "--final-def", final_path,
                                  "--config", settings_path], capture_output=True, text=True)
        spare_lines = [line for line in outcome.stdout.splitlines() if " spares/" in line]
        good = bool(spare_lines) and all(line.startswith("PASS") for line in spare_lines)
        print(f"self-test good spares: {'pass' if good else 'fail'}, {len(spare_lines)} spare items")
        for line in spare_lines:
            if not line.startswith("PASS"):
                print(f"    {line}")
        verdicts.append(good)

        removed = os.path.join(folder, "spare_removed.def")
        dropped = None
        with open(final_path) as source, open(removed, "w") as target:
            for line in source:
                if dropped is None and line.strip().startswith("- spare_demapper_nand2_0 "):
                    dropped = line
                    continue
                target.write(line)
        run("spare cell removed", [*spare_inputs, "--final-def", removed], "FAIL spares/unmoved")

        moved = os.path.join(folder, "spare_moved.def")
        shifted = False
        with open(final_path) as source, open(moved, "w") as target:
            for line in source:
                if not shifted and line.strip().startswith("- spare_apb_mux2_0 "):
                    line = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + 460} {m.group(2)} )",
                                  line, count=1)
                    shifted = True
                target.write(line)
        run("spare cell moved", [*spare_inputs, "--final-def", moved], "FAIL spares/unmoved")

        # A spare inverter drives the net of a design register's D pin
        connected = os.path.join(folder, "spare_connected.def")
        inverter = None
        joined = False
        with open(def_path) as source, open(connected, "w") as target:
            for line in source:
                found = re.match(r"\s*- (spare_\S+_inv_\d+) ", line)
                if inverter is None and found:
                    inverter = found.group(1)
                if inverter and not joined and re.match(r"\s*- \S+ .*\( \S+ D \)", line) and "spare_" not in line:
                    line = line.replace(" ( ", f" ( {inverter} Y ) ( ", 1)
                    joined = True
                target.write(line)
        run("spare output connected", ["--def", connected, "--netlist", netlist_path, "--floorplan-def",
                                       floorplan_path, "--final-def", final_path], "FAIL spares/ties_placed")
        # A spare tie net taken for a clock net
        clocked = os.path.join(folder, "spare_clocked.def")
        state = "looking"
        with open(def_path) as source, open(clocked, "w") as target:
            for line in source:
                if state == "looking" and re.match(r"\s*- spare_\S+_tie_\d+_(hi|lo) ", line):
                    state = "inside"
                if state == "inside" and "+ USE SIGNAL" in line:
                    line = line.replace("+ USE SIGNAL", "+ USE CLOCK")
                    state = "done"
                target.write(line)
        run("spare cell on a clock net", ["--def", clocked, "--netlist", netlist_path, "--floorplan-def",
                                          floorplan_path, "--final-def", final_path], "FAIL spares/ties_placed")
        if dropped is None or not shifted or not joined or state != "done":
            print("self-test: the spare cells to break were not found")
            return 1
        return 0 if all(verdicts) else 1
    finally:
        shutil.rmtree(folder)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan, utilization and scan targets of the layout")
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--floorplan-def", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--final-def", help="final DEF, for the spare cells")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="*", default=LEF_FILES)
    parser.add_argument("--report")
    parser.add_argument("--pending", help="pending list, whose check_floorplan/ITEM rows are open, not failed")
    parser.add_argument("--utilization", action="store_true", help="report the utilization items alone")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if bool(arguments.netlist) != bool(arguments.floorplan_def):
        parser.error("--netlist and --floorplan-def go together")
    if not arguments.def_path and not arguments.netlist:
        parser.error("give --def, or --netlist and --floorplan-def, or both")

    if arguments.self_test:
        if not (arguments.def_path and arguments.netlist and arguments.final_def):
            parser.error("the self-test needs --def, --netlist, --floorplan-def and --final-def")
        return self_test(arguments.def_path, arguments.netlist, arguments.floorplan_def, arguments.config,
                         arguments.final_def)

    results = []
    try:
        if arguments.netlist:
            starting_utilization(lambda *result: results.append(result), arguments.netlist,
                                 arguments.floorplan_def, arguments.config, arguments.lef)
        if arguments.def_path:
            placed = check(arguments.def_path, arguments.config, arguments.lef, arguments.final_def,
                           arguments.netlist)
            at = next((index for index, result in enumerate(placed) if result[0] == "utilization/placed"), 0)
            results = placed[:at] + results + placed[at:]
        if arguments.utilization:
            results = [result for result in results if result[0].startswith("utilization/")]
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        results = [("input", False, str(error))]
    pending = []
    if arguments.pending:
        with open(arguments.pending) as handle:
            pending = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]

    def state(item, passed):
        if passed:
            return "PASS"
        listed = any(fnmatch.fnmatch(f"check_floorplan/{item}", row) for row in pending)
        return "OPEN" if listed else "FAIL"

    lines = [f"{state(item, passed)} {item:30s} {text}" for item, passed, text in results]
    failed = [item for item, passed, text in results if state(item, passed) == "FAIL"]
    listed = [item for item, passed, text in results if state(item, passed) == "OPEN"]
    lines.append(f"{len(results) - len(failed) - len(listed)} passed, {len(listed)} open in the pending list, "
                 f"{len(failed)} failed")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
