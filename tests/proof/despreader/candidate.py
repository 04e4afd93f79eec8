#!/usr/bin/env python3
# ==============================================================================
# candidate.py  Writes a changed copy of the despreader
# ==============================================================================

"""The copy keeps the module's name and is written to the given file.

register: bit 3 of sf4_re inverted at the register's output, which every
          reader sees, its own hold path included (mutant 4 of the draw)
sum:      bit 3 of sf4_re inverted in the SF4 sum only
same:     no change
"""

import argparse
import pathlib
import re
import sys

SOURCE = pathlib.Path(__file__).resolve().parents[3] / "rtl" / "ceq_lane_despreader.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=("register", "sum", "same"))
    parser.add_argument("output")
    options = parser.parse_args()
    text = SOURCE.read_text()
    edits = []

    if options.change == "register":
        text, count = re.subn(r"^(\s*)logic signed \[19:0\] sf4_re;",
                              r"\1logic signed [19:0] sf4_re_q;\n\1logic signed [19:0] sf4_re;", text, flags=re.M)
        edits.append(count)
        text, count = re.subn(r"\bsf4_re <= ", "sf4_re_q <= ", text)
        edits.append(min(count, 1))
        # The register's own hold path reads the inverted output too.
        text, count = re.subn(r"^(\s*)always_ff @\(posedge clk\) begin\n(\s*)if \(d_valid\) begin\n(\s*)if \(!d_chip\[0\]\)",
                              r"\1always_ff @(posedge clk) begin\n\2sf4_re_q <= sf4_re;\n\2if (d_valid) begin\n\3if (!d_chip[0])",
                              text, flags=re.M)
        edits.append(count)
        text, count = re.subn(r"^(\s*)assign chip_re = d_re;",
                              r"\1assign sf4_re = sf4_re_q ^ 20'sh8;\n\1assign chip_re = d_re;", text, flags=re.M)
        edits.append(count)
    elif options.change == "sum":
        text, count = re.subn(r"assign sf4_sum_re = sf4_re - ", "assign sf4_sum_re = (sf4_re ^ 20'sh8) - ", text)
        edits.append(count)

    if 0 in edits:
        sys.exit(f"candidate.py: {SOURCE} no longer has the lines that the change '{options.change}' edits")
    pathlib.Path(options.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
