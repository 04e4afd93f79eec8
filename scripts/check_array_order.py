#!/usr/bin/env python3
# ==============================================================================
# check_array_order.py  Flip-flop names against their bits, as the RTL reader
#                       of the register comparison sees them
# ==============================================================================
#
# The register comparison reads the RTL with Yosys's read_slang front end. That
# front end flattens an unpacked array into one vector whose bit 0 holds the
# last element, while synthesis names element 0 x[0], so the comparison pairs
# the wrong flip-flops. This script reads the RTL with the same front end and
# lists every flip-flop named x[i] whose output is not element i of x: the bit
# x [i] for a one-bit element, or the slice that starts at i times the element
# width. Flip-flops named by more than one index, or by none, are counted as
# not compared. It fails when one differs, or when no flip-flop was read.

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

DRIVER = re.compile(r"\s*cell \S+ \$driver\$(\S+)\s*$")
OUTPUT = re.compile(r"\s*connect \\Q (.+?)\s*$")


def read_design(top, files, stubs, work):
    """RTLIL of the design as the reader elaborates it, with processes lowered."""
    rtlil = work / "design.il"
    script = (f"read_slang --ignore-assertions {' '.join(str(path) for path in [*stubs, *files])} "
              f"--top {top}; hierarchy -top {top}; proc; flatten; write_rtlil {rtlil}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not rtlil.exists():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("check_array_order: the RTL could not be read")
    return rtlil.read_text()


def flip_flops(rtlil):
    """Name and output of every flip-flop that the reader made from a variable."""
    found = []
    name = None
    for line in rtlil.splitlines():
        match = DRIVER.match(line)
        if match:
            name = match.group(1)
            continue
        if name is None:
            continue
        match = OUTPUT.match(line)
        if match:
            found.append((name, match.group(1)))
            name = None
        elif line.strip() == "end":
            name = None
    return found


def misplaced(name, output):
    """None if the flip-flop named base[i] drives element i of base, else the
    reason; 'skip' if the name has no single index."""
    match = re.fullmatch(r"(.+?)\[(\d+)\]", name)
    if not match or "[" in match.group(1):
        return "skip"
    base, index = match.group(1), int(match.group(2))
    bit = re.fullmatch(r"\\(\S+) \[(\d+)\]", output)
    if bit and bit.group(1) == base:
        return None if int(bit.group(2)) == index else f"drives bit {bit.group(2)}"
    part = re.fullmatch(r"\\(\S+) \[(\d+):(\d+)\]", output)
    if part and part.group(1) == base:
        high, low = int(part.group(2)), int(part.group(3))
        width = high - low + 1
        return None if low == index * width else f"drives bits {high}:{low}"
    return "skip"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=pathlib.Path, help="design.json with the top and the RTL files")
    parser.add_argument("--top", help="top module, in place of the design file's")
    parser.add_argument("--stubs", type=pathlib.Path, action="append", default=[],
                        help="black boxes for cells that the RTL instantiates")
    parser.add_argument("files", type=pathlib.Path, nargs="*", help="RTL files, in place of the design file's")
    arguments = parser.parse_args()

    top, files = arguments.top, arguments.files
    if arguments.design:
        design = json.loads(arguments.design.read_text())
        top = top or design["top"]
        files = files or [arguments.design.parent / name for name in design["files"]]
    if not top or not files:
        raise SystemExit("check_array_order: give design.json or a top and its files")

    with tempfile.TemporaryDirectory() as work:
        found = flip_flops(read_design(top, files, arguments.stubs, pathlib.Path(work)))
    if not found:
        raise SystemExit("check_array_order: no flip-flop was read")

    compared = 0
    skipped = 0
    wrong = []
    for name, output in found:
        reason = misplaced(name, output)
        if reason == "skip":
            skipped += 1
            continue
        compared += 1
        if reason:
            wrong.append(f"{name} {reason}")

    for line in wrong:
        print(f"FAIL {line}")
    print(f"check_array_order: {len(found)} flip-flops read, {compared} named by one index compared, "
          f"{skipped} not compared, {len(wrong)} not at their own index")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
