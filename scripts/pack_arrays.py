#!/usr/bin/env python3
# ==============================================================================
# pack_arrays.py  Unpacked arrays of a reference netlist as packed vectors
# ==============================================================================

import argparse
import math
import pathlib
import re
import sys

ELEMENT = re.compile(r"\\(?P<base>[^\s\[]+(?:\[\d+\]\.[^\s\[]+)*)(?P<index>(?:\[\d+\])+) ")
DECLARATION = re.compile(r"^\s*wire\s*(?:\[(\d+):(\d+)\])?\s*\\(\S+) ;\s*$")


def wildcard(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")


def element_parts(name):
    """Base name and indexes of an array element, as in 'u.mem[2][1]'."""
    match = re.fullmatch(r"(.+?)((?:\[\d+\])+)", name)
    if not match:
        return None
    return match.group(1), tuple(int(index) for index in re.findall(r"\[(\d+)\]", match.group(2)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--array", action="append", default=[], required=True,
                        help="name of an array that the packed design holds as one vector, * as a wildcard")
    parser.add_argument("--inner", action="append", default=[],
                        help="array=width of an array whose elements hold an unpacked dimension of that width")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()

    # Element wires of each array
    elements = {}
    matched = set()
    for line in text.splitlines():
        match = DECLARATION.match(line)
        if not match:
            continue
        parts = element_parts(match.group(3))
        if not parts:
            continue
        patterns = [pattern for pattern in arguments.array if wildcard(pattern).match(parts[0])]
        if not patterns:
            continue
        matched.update(patterns)
        elements.setdefault(parts[0], {})
        high, low = match.group(1), match.group(2)
        width = int(high) - int(low) + 1 if high is not None else 1
        if high is not None and int(low) != 0:
            raise SystemExit(f"pack_arrays: {match.group(3)} does not start at bit 0")
        elements[parts[0]][parts[1]] = width

    unmatched = sorted(set(arguments.array) - matched)
    if unmatched:
        raise SystemExit(f"pack_arrays: no array matches {', '.join(unmatched)}")
    wanted = set(elements)

    # Shape and offsets, with every element present and of one width
    offsets = {}
    sizes = {}
    for base, found in elements.items():
        widths = set(found.values())
        if len(widths) != 1:
            raise SystemExit(f"pack_arrays: elements of {base} differ in width: {sorted(widths)}")
        width = widths.pop()
        ranks = {len(index) for index in found}
        if len(ranks) != 1:
            raise SystemExit(f"pack_arrays: elements of {base} differ in rank")
        shape = [max(index[dimension] for index in found) + 1 for dimension in range(ranks.pop())]
        if len(found) != math.prod(shape):
            raise SystemExit(f"pack_arrays: {base} has {len(found)} elements, its shape {shape} holds "
                             f"{math.prod(shape)}")
        for index in found:
            linear = 0
            for dimension, value in enumerate(index):
                linear = linear * shape[dimension] + value
            offsets[(base, index)] = (linear * width, width)
        sizes[base] = math.prod(shape) * width

    # Inner dimensions
    inner = {}
    for item in arguments.inner:
        pattern, width = item.rsplit("=", 1)
        bases = [base for base in wanted if wildcard(pattern).match(base)]
        if not bases:
            raise SystemExit(f"pack_arrays: no array matches {pattern}")
        for base in bases:
            inner[base] = int(width)

    def pieces(base, offset, width, high, low):
        """Bit range of one element as ranges of the packed vector, highest first."""
        group = inner.get(base)
        if group is None:
            return [(offset + high, offset + low)]
        if width % group:
            raise SystemExit(f"pack_arrays: elements of {base} have {width} bits, not groups of {group}")
        # The writer puts element 0 of an inner unpacked dimension in the top
        # bits, while the packed vector puts it in the bottom bits.
        groups = width // group
        result = []
        bit = high
        while bit >= low:
            start = max(low, bit - bit % group)
            moved = (groups - 1 - bit // group) * group
            result.append((offset + moved + bit % group, offset + moved + start % group))
            bit = start - 1
        return result

    def select(base, ranges):
        texts = [f"\\{base} [{high}]" if high == low else f"\\{base} [{high}:{low}]" for high, low in ranges]
        return texts[0] if len(texts) == 1 else "{" + " , ".join(texts) + " }"

    # References, with and without a bit or part select
    def replace(match):
        base, index_text = match.group("base"), match.group("index")
        index = tuple(int(value) for value in re.findall(r"\[(\d+)\]", index_text))
        if (base, index) not in offsets:
            return match.group(0)
        offset, width = offsets[(base, index)]
        return select(base, pieces(base, offset, width, width - 1, 0)) + " "

    def replace_select(match):
        base, index_text = match.group("base"), match.group("index")
        index = tuple(int(value) for value in re.findall(r"\[(\d+)\]", index_text))
        if (base, index) not in offsets:
            return match.group(0)
        offset, width = offsets[(base, index)]
        high = int(match.group("high"))
        low = int(match.group("low")) if match.group("low") is not None else high
        return select(base, pieces(base, offset, width, high, low))

    # Declarations first: each array gets one vector in place of its elements
    lines = []
    declared = set()
    for line in text.splitlines():
        match = DECLARATION.match(line)
        parts = element_parts(match.group(3)) if match else None
        if parts and parts[0] in wanted:
            if parts[0] not in declared:
                lines.append(f"  wire [{sizes[parts[0]] - 1}:0] \\{parts[0]} ;")
                declared.add(parts[0])
            continue
        lines.append(line)
    text_after = "\n".join(lines) + "\n"

    selected = re.compile(ELEMENT.pattern + r"\[(?P<high>\d+)(?::(?P<low>\d+))?\]")
    text_after = selected.sub(replace_select, text_after)
    text_after = ELEMENT.sub(replace, text_after)

    left = [base for base in wanted if re.search(re.escape("\\" + base) + r"\[\d+\]", text_after)]
    if left:
        raise SystemExit(f"pack_arrays: references left unpacked: {', '.join(sorted(left))}")
    arguments.output.write_text(text_after)
    for base in sorted(wanted):
        order = f", inner groups of {inner[base]} bits reversed" if base in inner else ""
        print(f"pack_arrays: {base} {len(elements[base])} elements, {sizes[base]} bits{order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
