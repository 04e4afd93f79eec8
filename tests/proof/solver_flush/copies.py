#!/usr/bin/env python3
# ==============================================================================
# copies.py  Writes the reference and mutant copies of the tap solver
# ==============================================================================

"""Both copies go into the given folder. The reference keeps the RTL's module
names, and the mutant copy has every solver module name ending in _mutant, so
that both can stand in one testbench.

mutant:   the flush of the multiplier pipeline stuck off at its second stage
          (mutant 105 of the sign-off draw), in the mutant copy only
transfer: in both copies, a cancel also while a tap transfer is under way
"""

import argparse
import pathlib
import re
import sys

RTL = pathlib.Path(__file__).resolve().parents[3] / "rtl"
MODULES = ("ceq_tap_solver_divider", "ceq_tap_solver_mac", "ceq_tap_solver_core", "ceq_tap_solver")


def edit(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"copies.py: the RTL no longer has the line that '{what}' edits")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=("mutant", "transfer"))
    parser.add_argument("folder")
    options = parser.parse_args()
    folder = pathlib.Path(options.folder)
    folder.mkdir(parents=True, exist_ok=True)

    for module in MODULES:
        reference = (RTL / f"{module}.sv").read_text()
        if options.change == "transfer" and module == "ceq_tap_solver":
            reference = edit(reference, r"assign cancel = active && \(expire\[running_lane\] \|\| realign\) && !transfer;",
                             "assign cancel = active && (expire[running_lane] || realign);", "transfer")
        mutant = re.sub(r"\b(ceq_tap_solver(?:_divider|_mac|_core)?)\b", r"\1_mutant", reference)
        if module == "ceq_tap_solver_mac":
            mutant = edit(mutant, r"p2_valid <= p1_valid && !flush;", "p2_valid <= p1_valid;", "mutant")
        (folder / f"{module}.sv").write_text(reference)
        (folder / f"{module}_mutant.sv").write_text(mutant)
    return 0


if __name__ == "__main__":
    sys.exit(main())
