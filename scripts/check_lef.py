#!/usr/bin/env python3
# ==============================================================================
# check_lef.py  Block abstract against the final DEF and keep-out
# ==============================================================================

import argparse
import os
import re
import shutil
import sys
import tempfile

KEEPOUT_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
ROUTING_BELOW = ["met1", "met2", "met3", "met4"]
TOLERANCE = 0.0005
WIRE_HALF_WIDTH = 0.2
NUMBER = r"-?[0-9.]+"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    origin = re.search(rf"^\s*ORIGIN ({NUMBER}) ({NUMBER}) ;", body, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        pins[match.group(1)] = shapes_of(match.group(2), path)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if not obstruction:
        raise CheckError(f"{path}: no OBS")
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": shapes_of(obstruction.group(1), path),
    }


def shapes_of(text, path):
    """[(layer, rectangle)] of a PORT or OBS body; any other geometry is refused."""
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS") or words[0].startswith("ANTENNA"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        match = re.match(rf"\s*RECT\s+({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", line)
        if not match or layer is None:
            raise CheckError(f"{path}: line not understood: {line.strip()}")
        box = tuple(float(value) for value in match.groups())
        shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
    return shapes


def read_def(path):
    """Die, pins, routing blockages and the wires on the layers below met5."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    units = None
    die = None
    pins = {}
    blockages = []
    wires = []
    section = None
    pin = None
    pin_shapes = []
    net = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [float(value) for value in re.findall(NUMBER, line)]
                elif line.startswith(("PINS ", "BLOCKAGES ", "NETS ", "SPECIALNETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "PINS":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    pin = match.group(1).replace("\\", "")
                    pin_shapes = []
                    pins[pin] = []
                match = re.search(rf"\+ LAYER (\S+) \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)", line)
                if match:
                    pin_shapes.append((match.group(1), tuple(float(v) for v in match.groups()[1:])))
                match = re.search(rf"\+ (?:FIXED|PLACED) \( ({NUMBER}) ({NUMBER}) \) (\S+)", line)
                if match:
                    if match.group(3) != "N":
                        raise CheckError(f"{path}: pin {pin} has orientation {match.group(3)}, which is not read")
                    x, y = float(match.group(1)), float(match.group(2))
                    pins[pin] += [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in pin_shapes]
                    pin_shapes = []
            elif section == "BLOCKAGES":
                match = re.match(rf"\s*- LAYER (\S+) RECT \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)", line)
                if match:
                    blockages.append((match.group(1), tuple(float(v) for v in match.groups()[1:])))
            elif section in ("NETS", "SPECIALNETS"):
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                wires += def_wires(line, net, section == "SPECIALNETS")
    if units is None or die is None or len(die) != 4:
        raise CheckError(f"{path}: no units or die area")
    scale = lambda box: tuple(value / units for value in box)
    return {
        "die": scale(die),
        "pins": {name: [(layer, scale(box)) for layer, box in shapes] for name, shapes in pins.items()},
        "blockages": [(layer, scale(box)) for layer, box in blockages],
        "wires": [(layer, name, scale(box)) for layer, name, box in wires],
    }


def def_wires(line, net, special):
    """Bounding boxes of the segments and vias of one routing line, below met5."""
    match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)", line)
    if not match or match.group(1) not in ROUTING_BELOW:
        return []
    layer, rest = match.groups()
    half = WIRE_HALF_WIDTH * 1000
    if special:
        width = re.match(r"(\d+)", rest)
        half = int(width.group(1)) / 2 if width else half
    boxes = []
    previous = None
    for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
        x = previous[0] if x_text == "*" else float(x_text)
        y = previous[1] if y_text == "*" else float(y_text)
        point = (x, y)
        start = previous or point
        # Special wires end flush with their points, other wires half a width beyond
        along_x = 0 if special and start[0] != x else half
        along_y = 0 if special and start[1] != y else half
        boxes.append((layer, net, (min(start[0], x) - along_x, min(start[1], y) - along_y,
                                   max(start[0], x) + along_x, max(start[1], y) + along_y)))
        previous = point
    return boxes


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE
            and min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE)


def uncovered(area, cover, edges=()):
    """Cells of a grid over area that no rectangle of cover reaches, split also
    at the edges of the rectangles in edges."""
    grid = list(cover) + list(edges)
    xs = sorted({area[0], area[2]} | {x for box in grid for x in (box[0], box[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for box in grid for y in (box[1], box[3]) if area[1] < y < area[3]})
    open_cells = []
    for bottom, top in zip(ys, ys[1:]):
        middle_y = (bottom + top) / 2
        row = [box for box in cover if box[1] <= middle_y <= box[3]]
        for left, right in zip(xs, xs[1:]):
            middle_x = (left + right) / 2
            if not any(box[0] <= middle_x <= box[2] for box in row):
                open_cells.append((left, bottom, right, top))
    return open_cells


def inside_any(cell, boxes):
    return any(box[0] - TOLERANCE <= cell[0] and cell[2] <= box[2] + TOLERANCE
               and box[1] - TOLERANCE <= cell[1] and cell[3] <= box[3] + TOLERANCE for box in boxes)


def on_boundary(box, die):
    return (box[0] <= die[0] + TOLERANCE or box[1] <= die[1] + TOLERANCE
            or box[2] >= die[2] - TOLERANCE or box[3] >= die[3] - TOLERANCE)


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(lef, layout):
    results = []

    def record(name, ok, text):
        results.append((name, ok, text))

    # Outline
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size_ok = abs(lef["size"][0] - width) <= TOLERANCE and abs(lef["size"][1] - height) <= TOLERANCE
    record("outline", size_ok and same_box(lef["origin"], (-die[0], -die[1])),
           f"LEF {lef['size'][0]:g} x {lef['size'][1]:g} um at origin {lef['origin'][0]:g} {lef['origin'][1]:g}, "
           f"DEF die {width:g} x {height:g} um from {die[0]:g} {die[1]:g}")

    # Pins: names, layers and rectangles
    lef_names, def_names = set(lef["pins"]), set(layout["pins"])
    record("pins/names", lef_names == def_names,
           f"{len(lef_names)} in the LEF, {len(def_names)} in the DEF"
           + (f", only in the LEF: {sorted(lef_names - def_names)[:5]}" if lef_names - def_names else "")
           + (f", only in the DEF: {sorted(def_names - lef_names)[:5]}" if def_names - lef_names else ""))
    moved = []
    for name in sorted(lef_names & def_names):
        lef_shapes = sorted(lef["pins"][name])
        def_shapes = sorted((layer, tuple(box[index] - die[index % 2] for index in range(4)))
                            for layer, box in layout["pins"][name])
        if len(lef_shapes) != len(def_shapes) or not all(
                first[0] == second[0] and same_box(first[1], second[1]) for first, second in zip(lef_shapes, def_shapes)):
            moved.append(name)
    record("pins/shapes", not moved, f"{len(lef_names & def_names) - len(moved)} pins with the DEF's layers and "
           f"rectangles, {len(moved)} differ" + (f", first {moved[0]}" if moved else ""))

    # Keep-out: the east fifth and north quarter of the outline
    keepout = (die[2] - width / 5, die[3] - height / 4, die[2], die[3])
    blocked = {layer for layer, box in layout["blockages"] if same_box(box, keepout)}
    missing = [layer for layer in ROUTING_BELOW if layer not in blocked]
    record("keepout/def", not missing, f"keep-out {' '.join(f'{v:g}' for v in keepout)} um, "
           + ("routing blockage on met1 to met4 in the DEF" if not missing else f"no DEF blockage on {missing}"))

    obstructions = {}
    for layer, box in lef["obstructions"]:
        obstructions.setdefault(layer, []).append(box)
    covering = [(layer, box) for layer, box in lef["obstructions"] if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
    record("keepout/open", not covering, f"{len(covering)} obstructions below met5 over the keep-out"
           + (f", first {covering[0][0]} {covering[0][1]}" if covering else ""))

    # Obstructions cover the rest, but for pins and their way to the keep-out
    for layer in ROUTING_BELOW:
        boxes = obstructions.get(layer, [])
        pins = [box for shapes in lef["pins"].values() for pin_layer, box in shapes if pin_layer == layer]
        allowed = list(pins) + [keepout]
        for box in pins:
            if on_boundary(box, die):
                continue
            if keepout[1] <= box[1] and box[3] <= keepout[3] and box[2] <= keepout[0]:
                allowed.append((box[2], box[1], keepout[0], box[3]))
            elif keepout[0] <= box[0] and box[2] <= keepout[2] and box[3] <= keepout[1]:
                allowed.append((box[0], box[3], box[2], keepout[1]))
        outside = [box for box in boxes if not inside_any(box, [die])]
        gaps = [cell for cell in uncovered(die, boxes, allowed) if not inside_any(cell, allowed)]
        area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in gaps)
        record(f"obstruction/{layer}", boxes and not gaps and not outside,
               f"{len(boxes)} rectangles, {area:.3f} um2 open outside the keep-out and pins"
               + (f", first gap {tuple(round(v, 3) for v in gaps[0])}" if gaps else "")
               + (f", {len(outside)} beyond the outline" if outside else ""))

    # No metal of the block where the abstract is open below met5
    openings = {layer: [keepout] for layer in ROUTING_BELOW}
    for shapes in lef["pins"].values():
        for layer, box in shapes:
            if (layer in ROUTING_BELOW and not on_boundary(box, die)
                    and keepout[1] <= box[1] and box[3] <= keepout[3] and box[2] < keepout[0] - TOLERANCE):
                openings[layer].append((box[2], box[1], keepout[0], box[3]))
    intruders = [(layer, net, box) for layer, net, box in layout["wires"]
                 if any(overlaps(box, area) for area in openings[layer])]
    record("keepout/wires", not intruders, f"{len(layout['wires'])} wire pieces on met1 to met4 read, "
           f"{len(intruders)} in the keep-out or a pin's way to it"
           + (f", first {intruders[0][1]} on {intruders[0][0]} at {tuple(round(v, 3) for v in intruders[0][2])}"
              if intruders else ""))
    return results


def outcome(lef_path, layout):
    try:
        results = check(read_lef(lef_path), layout)
    except (CheckError, OSError) as error:
        results = [("read", False, str(error))]
    return results


def run(lef_path, def_path, report_path):
    try:
        results = outcome(lef_path, read_def(def_path))
    except (CheckError, OSError) as error:
        results = [("read", False, str(error))]
    lines = [f"{'PASS' if ok else 'FAIL'} {name}: {text}" for name, ok, text in results]
    failed = not all(ok for _, ok, _ in results)
    lines.append(f"check_lef: {'failed' if failed else 'passed'} ({lef_path} against {def_path})")
    if report_path:
        with open(report_path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(lef_path, def_path):
    """The check must pass the abstract and fail each corrupted copy."""
    with open(lef_path) as stream:
        text = stream.read()
    layout = read_def(def_path)
    pin = re.search(rf"^  PIN (?!VDD|VSS)(\S+)\n.*?^\s*RECT\s+({NUMBER}) ", text, re.M | re.S)
    moved = text[:pin.start(2)] + f"{float(pin.group(2)) + 2.0:g}" + text[pin.end(2):]
    keepout_obs = text.replace("  OBS\n", "  OBS\n    LAYER met2 ;\n     RECT  2700 2000 2800 2100 ;\n", 1)
    first_rect = re.search(r"(^  OBS\n.*?LAYER met1 ;\n)(\s*RECT [^\n]*\n)", text, re.M | re.S)
    holed = text[:first_rect.start(2)] + text[first_rect.end(2):]
    intruding = dict(layout, wires=layout["wires"] + [("met3", "intruder", (2700.0, 2100.0, 2710.0, 2100.3))])
    cases = [
        ("the abstract as written", text, layout, None),
        (f"pin {pin.group(1)} moved by 2 um", moved, layout, "pins/shapes"),
        ("met2 obstruction in the keep-out", keepout_obs, layout, "keepout/open"),
        ("first met1 obstruction removed", holed, layout, "obstruction/met1"),
        ("a met3 wire in the keep-out", text, intruding, "keepout/wires"),
        ("no abstract", None, layout, "read"),
    ]
    folder = tempfile.mkdtemp(prefix="check_lef_")
    failures = 0
    try:
        for label, content, case_layout, expected in cases:
            path = os.path.join(folder, "missing.lef" if content is None else "case.lef")
            if content is not None:
                with open(path, "w") as stream:
                    stream.write(content)
            results = outcome(path, case_layout)
            failing = [name for name, ok, _ in results if not ok]
            right = not failing if expected is None else expected in failing
            failures += not right
            print(f"self-test {label}: {'fails ' + ', '.join(failing) if failing else 'passes'}, "
                  f"{'as expected' if right else 'NOT as expected'}")
    finally:
        shutil.rmtree(folder)
    print(f"check_lef self-test: {'passed' if not failures else 'failed'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Block abstract against the final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.lef, arguments.def_path)
    return run(arguments.lef, arguments.def_path, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
