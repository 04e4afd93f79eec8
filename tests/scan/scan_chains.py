#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py  Scan chains and reset pins of a layout netlist
# ==============================================================================

import argparse
import re
import sys

CHAINS = 8

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"__s(e)?df\w+_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = text.index(";", text.index("module "))
    body = text[start + 1:text.rindex("endmodule")]

    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        if word in ("input", "output", "inout", "wire"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        cells[net_name(name)] = (master, {pin: net_name(net) for pin, net in PIN.findall(pins) if net})
    return cells, aliases


def load_map(cells, aliases):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for left, right in aliases.items():
        loads.setdefault(right, []).append((None, left))
    return loads


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def next_stage(net, cells, loads):
    """Scan loads reached from net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            if name is None:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                else:
                    pending.append((pin, inverted))
                continue
            master, pins = cells[name]
            if pin == "SCD" and SCAN_FLOP.search(master):
                found.append(("flop", name, inverted))
            elif pin == "D" and LOCKUP.search(master):
                found.append(("lockup", name, inverted))
            elif pin == "A" and BUFFER.search(master) and "X" in pins:
                pending.append((pins["X"], inverted))
            elif pin == "A" and INVERTER.search(master) and "Y" in pins:
                pending.append((pins["Y"], inverted ^ 1))
    return found


def trace_chain(index, cells, loads):
    net = f"scan_in[{index}]"
    elements = []
    inverted = 0
    visited = set()
    while True:
        found = next_stage(net, cells, loads)
        if len(found) != 1:
            names = ", ".join(item[1] for item in found) or "nothing"
            raise ValueError(f"chain {index}: {net} reaches {names} after {len(elements)} elements")
        kind, name, polarity = found[0]
        inverted ^= polarity
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends on {name}")
            return elements, inverted
        if name in visited:
            raise ValueError(f"chain {index}: loop at {name}")
        visited.add(name)
        # A falling-edge flop would take half a cycle, not one, so the length
        # below holds only for rising-edge chains.
        if "CLK_N" in cells[name][1]:
            raise ValueError(f"chain {index}: falling-edge flop {name}")
        elements.append((kind, name))
        net = cells[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {index}: {name} drives nothing")


def stitch_report(path):
    """Flop count and end flops of each chain from the placement log."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+):\s+(\d+) flops, first (\S+), last (\S+)", line)
            if match:
                first, last = (name.replace("\\", "") for name in match.group(3, 4))
                chains[int(match.group(1))] = (int(match.group(2)), first, last)
            match = re.match(r"scan stitch: \d+ flops in \d+ chains, (\d+) lockup latches", line)
            if match:
                chains["lockups"] = int(match.group(1))
    return chains


# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

def reset_nets(cells):
    """Nets on the asynchronous reset and set pins of the flops, ties left out."""
    tied = set()
    for master, pins in cells.values():
        if "__conb_" in master:
            tied.update(pins.values())
    nets = set()
    for master, pins in cells.values():
        for pin in ("RESET_B", "SET_B"):
            if pin in pins and pins[pin] not in tied:
                nets.add(pins[pin])
    return sorted(nets)


def verilog_name(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return net
    return f"\\{net} "


def select_nets(cells):
    """Nets on the chip selects of the SRAM macros."""
    nets = set()
    for master, pins in cells.values():
        if master.startswith("sky130_sram_"):
            nets.update(pins[pin] for pin in ("csb0", "csb1") if pin in pins)
    return sorted(nets)


def write_list(handle, name, nets):
    handle.write(f"`define {name}_COUNT {len(nets)}\n")
    handle.write(f"`define {name}_NETS {{ \\\n")
    handle.write(", \\\n".join(f"  {reference(net)}" for net in nets))
    handle.write(" }\n")


def reference(net):
    return "dut." + verilog_name(net)


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def command_trace(arguments):
    cells, aliases = read_netlist(arguments.netlist)
    loads = load_map(cells, aliases)
    stitched = stitch_report(arguments.stitch_log) if arguments.stitch_log else {}

    errors = []
    lines = []
    plusargs = []
    on_chains = 0
    lockup_total = 0
    chained = {}
    for index in range(CHAINS):
        try:
            elements, inverted = trace_chain(index, cells, loads)
        except ValueError as error:
            errors.append(str(error))
            continue
        chained[index] = elements
        flops = sum(1 for kind, name in elements if kind == "flop")
        lockups = len(elements) - flops
        on_chains += flops
        lockup_total += lockups
        ends = (flops, elements[0][1], elements[-1][1])
        if stitched and stitched.get(index) != ends:
            errors.append(f"chain {index}: netlist {ends}, stitch report {stitched.get(index)}")
        lines.append(f"chain {index}  flops {flops:5d}  lockups {lockups:2d}  inverted {inverted}  "
                     f"stitch report {'matches' if stitched.get(index) == ends else '-'}  "
                     f"first {elements[0][1]}  last {elements[-1][1]}")
        plusargs += [f"+length{index}={flops}", f"+invert{index}={inverted}"]

    if stitched and stitched.get("lockups") != lockup_total:
        errors.append(f"{lockup_total} lockup latches in the netlist, {stitched.get('lockups')} in the stitch report")
    # Spare flops have every input tied and stay off the chains
    spares = sum(1 for name, (master, pins) in cells.items()
                 if SCAN_FLOP.search(master) and name.startswith("spare_"))
    scan_flops = sum(1 for master, pins in cells.values() if SCAN_FLOP.search(master)) - spares
    chained_spares = [name for index in range(CHAINS) for kind, name in chained.get(index, [])
                      if name.startswith("spare_")]
    if chained_spares:
        errors.append(f"{len(chained_spares)} spare flops on the chains, first {chained_spares[0]}")
    if on_chains != scan_flops and not errors:
        errors.append(f"{scan_flops} scan flops in the netlist, {on_chains} on the chains")
    stages = sum(1 for index in range(CHAINS) for kind, name in chained.get(index, [])
                 if re.search(r"\.stage\[\d+\]", name))
    lines.append(f"scan flops {scan_flops}, on chains {on_chains}, synchronizer stages among them {stages}, "
                 f"lockup latches {lockup_total}, spare flops off the chains {spares}")

    resets = reset_nets(cells)
    selects = select_nets(cells)
    with open(arguments.nets, "w") as handle:
        write_list(handle, "SCAN_RESET", resets)
        write_list(handle, "SCAN_SELECT", selects)
    lines.append(f"reset and set nets {len(resets)}, macro select nets {len(selects)}")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines + errors) + "\n")
    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    print("\n".join(lines))
    for error in errors:
        print(f"ERROR {error}")
    return 1 if errors else 0


def replace_pin(text, name, pin, net):
    head = re.search(r"\s" + re.escape(verilog_name(name).strip()) + r"\s", text)
    if not head:
        sys.exit(f"scan_chains.py: {name} not found")
    end = text.index(";", head.end())
    connection = f".{pin}({verilog_name(net)})" if net else f".{pin}()"
    statement, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda match: connection,
                               text[head.end():end])
    if count != 1:
        sys.exit(f"scan_chains.py: no pin {pin} on {name}")
    return text[:head.end()] + statement + text[end:]


def command_break(arguments):
    """Copy of the netlist with one link cut, two flops of other chains swapped
    and one reset pin taken from a shifting flop."""
    cells, aliases = read_netlist(arguments.netlist)
    loads = load_map(cells, aliases)
    indices = (arguments.cut, *arguments.swap, arguments.reset)
    chains = {index: trace_chain(index, cells, loads)[0] for index in indices}

    cut_name = chains[arguments.cut][len(chains[arguments.cut]) // 2][1]
    first = chains[arguments.swap[0]][len(chains[arguments.swap[0]]) // 3][1]
    second = chains[arguments.swap[1]][2 * len(chains[arguments.swap[1]]) // 3][1]
    first_net = cells[first][1]["SCD"]
    second_net = cells[second][1]["SCD"]

    # The reset pin of one flop follows the flop before it on the chain, as a
    # synchronized reset would in shift without the scan-mode bypass.
    reset_chain = chains[arguments.reset]
    reset_name = next(name for kind, name in reset_chain[len(reset_chain) // 2:]
                      if "RESET_B" in cells[name][1])
    reset_net = cells[reset_name][1]["SCD"]

    with open(arguments.netlist) as handle:
        text = handle.read()
    edits = [
        (cut_name, "SCD", "", f"cut the scan input of {cut_name} (chain {arguments.cut})"),
        (first, "SCD", second_net, f"{first} (chain {arguments.swap[0]}) takes the scan input of {second}"),
        (second, "SCD", first_net, f"{second} (chain {arguments.swap[1]}) takes the scan input of {first}"),
        (reset_name, "RESET_B", reset_net, f"{reset_name} (chain {arguments.reset}) takes its reset from {reset_net}"),
    ]
    for name, pin, net, note in edits:
        text = replace_pin(text, name, pin, net)
        print(note)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--stitch-log")
    trace.add_argument("--report", required=True)
    trace.add_argument("--plusargs", required=True)
    trace.add_argument("--nets", required=True)

    broken = commands.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("--output", required=True)
    broken.add_argument("--cut", type=int, default=2)
    broken.add_argument("--swap", type=int, nargs=2, default=(5, 6))
    broken.add_argument("--reset", type=int, default=7)

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_break(arguments)


if __name__ == "__main__":
    sys.exit(main())
