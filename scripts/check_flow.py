#!/usr/bin/env python3
# ==============================================================================
# check_flow.py  Routed flow results against the pending list
# ==============================================================================

import argparse
import fnmatch
import json
import pathlib
import re
import sys

BLOCK = "ourense_ceq"
SLOW_CORNER = "ss_100C_1v60"
FAST_CORNER = "ff_n40C_1v95"

# Stage reports: mode, corner as the report names it, corner of the keys, file
REPORTS = [
    ("func", "slow", SLOW_CORNER, "timing_route.txt"),
    ("shift", "slow", SLOW_CORNER, "timing_shift.txt"),
    ("func", "fast", FAST_CORNER, "timing_route_fast.txt"),
    ("shift", "fast", FAST_CORNER, "timing_shift_fast.txt"),
]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def read_metrics(path):
    if not path.exists():
        raise SystemExit(f"check_flow: {path} is missing")
    return json.loads(path.read_text())


def read_slack_table(path, corner, spef):
    """Rows of the stage report at one corner: clock, setup WNS, TNS, failing
    count, hold WNS. The table ends at a blank line, and any other line in it
    that does not read as a row fails the check."""
    if not path.exists():
        raise SystemExit(f"check_flow: {path} is missing")
    text = path.read_text()
    if not re.search(rf"^read_parasitics: {re.escape(spef)}, ", text, re.MULTILINE):
        raise SystemExit(f"check_flow: {path} was not timed on {spef}")
    lines = text.splitlines()
    heading = f"{corner} corner, per capturing clock"
    if heading not in lines:
        raise SystemExit(f"check_flow: no {corner} corner slack table in {path}")
    rows = {}
    for line in lines[lines.index(heading) + 1:]:
        if not line.strip():
            break
        if line.startswith("[INFO") or line.split()[0] == "clock":
            continue
        fields = line.split()
        try:
            name, setup, total, count, hold = fields
            rows[name] = (None if setup == "none" else float(setup), float(total), int(count),
                          None if hold == "none" else float(hold))
        except ValueError:
            raise SystemExit(f"check_flow: unread line in the {corner} corner slack table of {path}: {line}")
    if not rows:
        raise SystemExit(f"check_flow: empty {corner} corner slack table in {path}")
    return rows


def read_eco_report(path):
    """Router violations, antenna nets, and slew and capacitance violations at
    the slow corner after the ECO stage's own routing and extraction."""
    if not path.exists():
        raise SystemExit(f"check_flow: {path} is missing")
    text = path.read_text()
    counts = {}
    for key in ("router violations", "antenna nets", "slew violations", "capacitance violations"):
        match = re.search(rf"^{key} (\d+)$", text, re.MULTILINE)
        if not match:
            raise SystemExit(f"check_flow: no '{key}' line in {path}")
        counts[key] = int(match.group(1))
    return counts


def read_sram_slew(path):
    """Count of SRAM inputs over their slew limit, and the worst slew."""
    match = re.search(r"^sram inputs (\d+) over (\d+) worst ([\d.]+) limit ([\d.]+)", path.read_text(), re.MULTILINE)
    if not match or int(match.group(1)) == 0:
        raise SystemExit(f"check_flow: no SRAM input slew line in {path}")
    return int(match.group(2)), float(match.group(3)), float(match.group(4))


def read_unrouted(path):
    if not path.exists():
        raise SystemExit(f"check_flow: {path} is missing")
    match = re.search(r"unrouted nets (\d+)", path.read_text())
    if not match:
        raise SystemExit(f"check_flow: no unrouted count in {path}")
    return int(match.group(1))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    logs = arguments.build / "layout/logs/sky130hd" / BLOCK / "base"
    pending = read_pending(arguments.pending)
    misses = []

    # The routed database is the ECO stage's, which routes its changed nets again
    route = read_metrics(logs / "5_2_route.json")
    eco = read_eco_report(arguments.build / "eco.txt")
    misses.append((f"{BLOCK}:routing:rules", route["detailedroute__route__drc_errors"],
                   "router DRC violations before the ECO stage"))
    misses.append((f"{BLOCK}:routing:rules", eco["router violations"],
                   "router DRC violations after the ECO stage"))
    misses.append((f"{BLOCK}:antenna", eco["antenna nets"],
                   "nets with antenna violations after the ECO stage"))
    misses.append((f"{BLOCK}:electrical:slew/func/{SLOW_CORNER}", eco["slew violations"],
                   "pins over their slew limit after the ECO stage"))
    misses.append((f"{BLOCK}:electrical:capacitance/func/{SLOW_CORNER}", eco["capacitance violations"],
                   "pins over their capacitance limit after the ECO stage"))
    misses.append((f"{BLOCK}:routing:opens", read_unrouted(arguments.build / "unrouted.txt"),
                   "signal nets without wires"))

    over, worst, limit = read_sram_slew(arguments.build / "timing_route.txt")
    misses.append((f"{BLOCK}:electrical:sram_slew/func/{SLOW_CORNER}", over,
                   f"SRAM inputs over {limit:.3f} ns (worst {worst:.3f} ns)"))

    # Both corners of a mode must time the same clocks
    clocks = {}
    for mode, corner, key_corner, report in REPORTS:
        rows = read_slack_table(arguments.build / report, corner, f"{key_corner}.spef")
        if clocks.setdefault(mode, set(rows)) != set(rows):
            raise SystemExit(f"check_flow: {report} times clocks {sorted(rows)}, "
                             f"the other corner of {mode} {sorted(clocks[mode])}")
        found = []
        for clock, (setup, total, count, hold) in rows.items():
            if setup is not None and setup < 0:
                found.append((f"{BLOCK}:slack:setup/{mode}/{key_corner}", setup,
                              f"{clock} setup WNS {setup:.3f} ns, TNS {total:.2f} ns, {count} endpoints"))
            if hold is not None and hold < 0:
                found.append((f"{BLOCK}:slack:hold/{mode}/{key_corner}", hold,
                              f"{clock} hold WNS {hold:.3f} ns"))
        for side, column in (("setup", 0), ("hold", 3)):
            values = [row[column] for row in rows.values() if row[column] is not None]
            if not values:
                raise SystemExit(f"check_flow: {report} has no {side} figure")
            key = f"{BLOCK}:slack:{side}/{mode}/{key_corner}"
            if not any(miss[0] == key for miss in found):
                found.append((key, 0, f"worst {side} {min(values):+.3f} ns over {len(rows)} clocks"))
        misses += found

    failures = 0
    for key, value, text in misses:
        if value == 0:
            print(f"PASS {key:44s} {text}: 0")
            continue
        listed = any(fnmatch.fnmatch(key, row) for row in pending)
        state = "OPEN" if listed else "FAIL"
        failures += 0 if listed else 1
        print(f"{state} {key:44s} {text}: {value}")

    print(f"check_flow: {failures} misses not listed in {arguments.pending}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
