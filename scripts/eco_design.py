#!/usr/bin/env python3
# ==============================================================================
# eco_design.py  Design file of the patched copy, seen from the top
# ==============================================================================

# Used by the release 1.1 ECO, which runs from the Makefile at tag v1.2
# (commit 66436e6) only.

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Design file whose paths lead into the patched copy")
    parser.add_argument("--design", required=True, help="the copy's own design.json")
    parser.add_argument("--tree", required=True, help="the copy, relative to the checkout's top")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.design) as stream:
        design = json.load(stream)

    def inside(path):
        return os.path.join(options.tree, path)

    # The sources, the model and the cases come from the copy. The
    # specification, constraints and flow settings are the checkout's own,
    # which the ECO leaves as released.
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design.get("inc") or []]
    design["model"] = inside(design["model"])
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench.get("inc") or []]
    bench["data"] = [inside(path) for path in bench.get("data") or []]

    # The testbench reads its cases from the folder that +case_root names
    cases = inside("tests/cases")
    if cases not in bench["data"]:
        sys.exit(f"eco_design.py: the bench data does not hold {cases}")
    bench["plusargs"] = [f"{plusargs} +case_root={cases}" for plusargs in bench["plusargs"]]

    with open(options.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
