#!/usr/bin/env python3
# ==============================================================================
# abstract_lef.py  Block abstract with the PLL keep-out left open
# ==============================================================================

import argparse
import re
import sys

OPEN_BELOW = "met5"
LAYER_ORDER = ["nwell", "pwell", "li1", "met1", "met2", "met3", "met4", "met5"]
NUMBER = r"-?[0-9.]+"


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Rectangles
# ------------------------------------------------------------------------------

def subtract(area, holes):
    """area less the holes, as rectangles on a grid of every edge."""
    xs = sorted({area[0], area[2]} | {x for hole in holes for x in (hole[0], hole[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for hole in holes for y in (hole[1], hole[3]) if area[1] < y < area[3]})
    rectangles = []
    running = {}
    for bottom, top in zip(ys, ys[1:]):
        middle_y = (bottom + top) / 2
        row_holes = [hole for hole in holes if hole[1] < middle_y < hole[3]]
        spans = []
        for left, right in zip(xs, xs[1:]):
            middle_x = (left + right) / 2
            if any(hole[0] < middle_x < hole[2] for hole in row_holes):
                continue
            if spans and spans[-1][1] == left:
                spans[-1] = (spans[-1][0], right)
            else:
                spans.append((left, right))
        # A span that goes on unchanged from the row below grows upward
        following = {span: running.pop(span, bottom) for span in spans}
        for span, start in running.items():
            rectangles.append((span[0], start, span[1], bottom))
        running = following
    for span, start in running.items():
        rectangles.append((span[0], start, span[1], ys[-1]))
    return sorted(rectangles)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_def(path):
    """Die and the routing blockages of the DEF, in um."""
    units = None
    die = None
    blockages = {}
    in_blockages = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(NUMBER, line)]
                die = values
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                match = re.match(rf"\s*- LAYER (\S+) RECT \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)", line)
                if match:
                    blockages.setdefault(match.group(1), []).append(tuple(float(v) for v in match.groups()[1:]))
            elif line.startswith(("NETS", "SPECIALNETS")):
                break
    if units is None or die is None or len(die) != 4:
        raise LefError(f"{path}: no units or die area")
    die = tuple(value / units for value in die)
    blockages = {layer: [tuple(v / units for v in box) for box in boxes] for layer, boxes in blockages.items()}
    return die, blockages


def keepout_of(blockages):
    """The one rectangle that every routing layer below met5 blocks."""
    layers = LAYER_ORDER[LAYER_ORDER.index("met1"):LAYER_ORDER.index(OPEN_BELOW)]
    shared = None
    for layer in layers:
        boxes = set(blockages.get(layer, []))
        if not boxes:
            raise LefError(f"the DEF has no routing blockage on {layer}")
        shared = boxes if shared is None else shared & boxes
    if not shared or len(shared) != 1:
        raise LefError(f"expected one keep-out blocked on {', '.join(layers)}, found {len(shared or [])}")
    return shared.pop()


def split_lef(text):
    """Head up to the OBS, the OBS section's layers and the tail."""
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        raise LefError("the abstract has no OBS section")
    layers = re.findall(r"^\s*LAYER (\S+) ;", match.group(1), re.M)
    return text[:match.start()], layers, text[match.end():]


def pin_shapes(text):
    """{pin: [(layer, rectangle)]} of every PIN's PORT shapes."""
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        for line in match.group(2).splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
                continue
            rect_match = re.match(rf"\s*RECT\s+({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", line)
            if rect_match:
                pins.setdefault(match.group(1), []).append((layer, tuple(float(v) for v in rect_match.groups())))
    return pins


# ------------------------------------------------------------------------------
# Openings
# ------------------------------------------------------------------------------

def on_boundary(box, die):
    return box[0] <= die[0] or box[1] <= die[1] or box[2] >= die[2] or box[3] >= die[3]


def access_channel(box, keepout):
    """A pin inside the outline is reached through the keep-out face next to it."""
    if keepout[1] <= box[1] and box[3] <= keepout[3] and box[2] <= keepout[0]:
        return (box[2], box[1], keepout[0], box[3])
    if keepout[0] <= box[0] and box[2] <= keepout[2] and box[3] <= keepout[1]:
        return (box[0], box[3], box[2], keepout[1])
    return None


def openings(pins, die, keepout):
    """{layer: [rectangle]} left out of the obstructions besides the keep-out."""
    holes = {}
    for name, shapes in pins.items():
        for layer, box in shapes:
            holes.setdefault(layer, []).append(box)
            if on_boundary(box, die):
                continue
            channel = access_channel(box, keepout)
            if channel is None:
                raise LefError(f"pin {name} lies inside the outline and faces neither the edge nor the keep-out")
            holes[layer].append(channel)
    return holes


def micron(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def obstructions(layers, die, keepout, holes):
    lines = ["  OBS"]
    for layer in layers:
        cut = list(holes.get(layer, []))
        if LAYER_ORDER.index(layer) < LAYER_ORDER.index(OPEN_BELOW):
            cut.append(keepout)
        lines.append(f"    LAYER {layer} ;")
        for box in subtract(die, cut):
            lines.append("     RECT  " + " ".join(micron(value) for value in box) + " ;")
    lines.append("  END")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Abstract with the keep-out open below met5")
    parser.add_argument("--lef", required=True, help="the router's abstract with obstructions over every layer")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.lef) as stream:
            text = stream.read()
        die, blockages = read_def(arguments.def_path)
        keepout = keepout_of(blockages)
        head, layers, tail = split_lef(text)
        unknown = [layer for layer in layers if layer not in LAYER_ORDER]
        if unknown:
            raise LefError(f"obstruction on unexpected layers {unknown}")
        pins = pin_shapes(head)
        if not pins:
            raise LefError("the abstract has no pins")
        holes = openings(pins, die, keepout)
        generated = f"# Generated by scripts/abstract_lef.py from {arguments.lef.split('/')[-1]}, do not edit\n"
        with open(arguments.out, "w") as stream:
            stream.write(generated + head + obstructions(layers, die, keepout, holes) + tail)
    except (LefError, OSError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1
    print(f"abstract_lef: keep-out {' '.join(f'{v:g}' for v in keepout)} um open below {OPEN_BELOW}, "
          f"{len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
