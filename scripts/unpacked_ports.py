#!/usr/bin/env python3
# ==============================================================================
# unpacked_ports.py  Unpacked array ports of a reference as packed vectors
# ==============================================================================

import argparse
import pathlib
import re
import sys

PORT = re.compile(r"^\s*(?:input|output)\b[^;]*?\b(?P<name>\w+)\s*\[(?P<count>\w+)\]\s*,?\s*(?://.*)?$")
DECLARATION = r"^\s*(?P<kind>input|output|wire)\s*(?:\[(?P<high>\d+):(?P<low>\d+)\])?\s*{name}\s*;\s*$"


def source_ports(source, module, parameters):
    """Ports declared with one unpacked dimension, as name and element count."""
    text = pathlib.Path(source).read_text()
    header = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)\);", text, re.S | re.M)
    if header is None:
        raise SystemExit(f"unpacked_ports: no module {module} in {source}")
    ports = {}
    for line in header.group(1).splitlines():
        match = PORT.match(line)
        if not match:
            continue
        count = match.group("count")
        if not count.isdigit():
            if count not in parameters:
                raise SystemExit(f"unpacked_ports: no value for {count}, the size of {match.group('name')}")
            count = parameters[count]
        ports[match.group("name")] = int(count)
    return ports


def element_order(name, count, width):
    # Packed element i lies at bits [i*width +: width], while the reference's
    # flattened array holds element 0 in its top bits, so the order reverses.
    parts = [f"{name}[{(count - i) * width - 1}:{(count - 1 - i) * width}]" if width > 1
             else f"{name}[{count - 1 - i}]" for i in reversed(range(count))]
    return "{" + ", ".join(parts) + "}"


def box_ports(path):
    """Direction and width of every pin of each box."""
    boxes = {}
    module = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^module\s+(\S+)\s*\(", line)
        if match:
            module = match.group(1)
            boxes[module] = {}
            continue
        match = re.match(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
        if match and module:
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
            boxes[module][match.group(4)] = (match.group(1), width)
    return boxes


def reorder_box_pins(lines, changed, boxes):
    """Pins of boxes whose unpacked array ports became packed, taken in packed order."""
    result = []
    declared = []
    added = []
    instance = None
    connections = 0
    for line in lines:
        start = re.match(r"^\s*(?P<module>[\w$]+)\s+(?P<name>\\\S+ |[\w$]+)\s*\($", line)
        if start:
            module = start.group("module")
            base = re.sub(r"__[0-9a-f]{16}$", "", module)
            instance = (module, base, start.group("name").strip().lstrip("\\")) if base in changed else None
            result.append(line)
            continue
        if instance:
            pin = re.match(r"^(?P<indent>\s*)\.(?P<pin>\w+)\((?P<net>.*)\)(?P<tail>,?)\s*$", line)
            if pin and pin.group("pin") in changed[instance[1]]:
                module, base, name = instance
                count = changed[base][pin.group("pin")]
                direction, width = boxes[module][pin.group("pin")]
                if width % count:
                    raise SystemExit(f"unpacked_ports: {module}.{pin.group('pin')} has {width} bits, "
                                     f"not a multiple of {count}")
                wire = re.sub(r"\W", "_", name) + "_" + pin.group("pin") + "_packed"
                net = pin.group("net").strip()
                if not net:
                    result.append(line)
                    continue
                # The net may be an escaped name or an expression, so it passes
                # through a wire of its own before its elements are reordered.
                frozen = wire.replace("_packed", "_frozen")
                declared.append(f"  wire [{width - 1}:0] {wire};")
                declared.append(f"  wire [{width - 1}:0] {frozen};")
                if direction == "output":
                    added.append(f"  assign {frozen} = {element_order(wire, count, width // count)};")
                    added.append(f"  assign {net} = {frozen};")
                else:
                    added.append(f"  assign {frozen} = {net} ;")
                    added.append(f"  assign {wire} = {element_order(frozen, count, width // count)};")
                result.append(f"{pin.group('indent')}.{pin.group('pin')}({wire}){pin.group('tail')}")
                connections += 1
                continue
            if line.strip().startswith(");"):
                instance = None
        result.append(line)

    # Nets are declared ahead of the instances that use them
    header = min(index for index, line in enumerate(result) if re.match(r"^module\s.*\);\s*$", line))
    end = max(index for index, line in enumerate(result) if line.strip() == "endmodule")
    result = result[:end] + added + result[end:]
    return result[:header + 1] + declared + result[header + 1:], connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="name=value of the module")
    parser.add_argument("--box", action="append", default=[], help="module=source of a box")
    parser.add_argument("--boxes", help="box ports as the reference writer gives them")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    parameters = dict(item.split("=", 1) for item in arguments.parameter)
    ports = source_ports(arguments.source, arguments.module, parameters)
    text = arguments.netlist.read_text()

    # Width and direction of each port in the reference
    found = {}
    for name, count in ports.items():
        directions = [match for match in re.finditer(DECLARATION.format(name=re.escape(name)), text, re.M)
                      if match.group("kind") != "wire"]
        if len(directions) != 1:
            raise SystemExit(f"unpacked_ports: port {name} not declared once in the reference")
        match = directions[0]
        width = int(match.group("high")) - int(match.group("low")) + 1 if match.group("high") else 1
        if width % count:
            raise SystemExit(f"unpacked_ports: {name} has {width} bits, not a multiple of {count}")
        found[name] = (match.group("kind"), count, width // count)

    # The logic reads and drives a renamed net, and the port takes it in packed order
    lines = []
    for line in text.splitlines():
        declared = None
        for name in found:
            match = re.match(DECLARATION.format(name=re.escape(name)), line)
            if match:
                declared = (name, match)
        if declared:
            name, match = declared
            lines.append(line)
            if match.group("kind") == "wire":
                kind, count, width = found[name]
                lines.append(line.replace(name, f"{name}_frozen"))
                if kind == "output":
                    lines.append(f"  assign {name} = {element_order(name + '_frozen', count, width)};")
                else:
                    lines.append(f"  assign {name}_frozen = {element_order(name, count, width)};")
            continue
        if not line.lstrip().startswith("module "):
            for name in found:
                line = re.sub(r"(?<![\w.$\\])" + re.escape(name) + r"(?![\w$])", f"{name}_frozen", line)
        lines.append(line)

    # Boxes
    if arguments.box:
        changed = {}
        for item in arguments.box:
            module, source = item.split("=", 1)
            changed[module] = source_ports(source, module, parameters)
        lines, connections = reorder_box_pins(lines, changed, box_ports(arguments.boxes))
        print(f"unpacked_ports: {connections} box pins taken in packed order")

    arguments.output.write_text("\n".join(lines) + "\n")
    for name, (kind, count, width) in sorted(found.items()):
        print(f"unpacked_ports: {kind} {name} {count} elements of {width} bits, order reversed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
