#!/usr/bin/env python3
# ==============================================================================
# freeze_summary.py  Verdict of each unit against the frozen RTL
# ==============================================================================

import argparse
import json
import pathlib
import sys


def unit_line(work, unit):
    folder = work / unit
    outcome = folder / "outcome"
    if not outcome.exists():
        return False, f"{unit:<14} NOT RUN        the job stopped before the check, see {folder}"
    status, seconds = outcome.read_text().split()
    report_path = folder / "report.json"
    if not report_path.exists():
        return False, f"{unit:<14} NO REPORT      exit {status} after {seconds} s"
    report = json.loads(report_path.read_text())
    verdict = report.get("verdict", "?")
    wall = report.get("resources", {}).get("wall_s") or float(seconds)
    points = report.get("comparison", {}).get("compare_points_compared", 0)
    registers = report.get("counted", {}).get("stores", [0, 0])
    golden, candidate = report["designs"][0], report["designs"][1]
    unpaired = (golden["free_variables"]["one_sided"], candidate["free_variables"]["one_sided"])
    proved = status == "0" and verdict == "EQUIVALENT"
    line = (f"{unit:<14} {verdict:<14} exit {status}  {wall:7.1f} s  {points:>5} compare points  "
            f"{registers[0]:>5}/{registers[1]:<5} register bits  unpaired {unpaired[0]}/{unpaired[1]}")
    if not proved and report.get("why"):
        line += f"  ({report['why']})"
    return proved, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("units", nargs="+")
    arguments = parser.parse_args()

    proved = 0
    for unit in arguments.units:
        passed, line = unit_line(arguments.work, unit)
        proved += passed
        print(line)

    total = len(arguments.units)
    verdict = "PASS" if proved == total else "FAIL"
    print(f"freeze equivalence by unit: {verdict}, {proved} of {total} proved")
    return 0 if proved == total else 1


if __name__ == "__main__":
    sys.exit(main())
