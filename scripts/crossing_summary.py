#!/usr/bin/env python3
# ==============================================================================
# crossing_summary.py  Summary of the crossing tables of both corners
# ==============================================================================

import argparse
import datetime
import hashlib
import os
import statistics
import subprocess
import sys

COLUMNS = [
    "launch_clock", "capture_clock", "endpoint",
    "setup_slack", "setup_check", "setup_launch", "setup_launch_latency", "setup_capture_latency", "setup_skew",
    "hold_slack", "hold_check", "hold_launch", "hold_launch_latency", "hold_capture_latency", "hold_skew",
]
PAIRS = [
    ("clk_core", "clk_div2"), ("clk_core", "clk_div4"),
    ("clk_div2", "clk_core"), ("clk_div2", "clk_div4"),
    ("clk_div4", "clk_core"), ("clk_div4", "clk_div2"),
]


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: {text!r} is not a number")


def read_table(path):
    if not os.path.isfile(path):
        raise TableError(f"{path}: no such table")
    header = {}
    notes = []
    rows = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    body = [line for line in lines if not line.startswith("#")]
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key == "note":
                notes.append(value.strip())
            else:
                header[key] = value.strip()
    for key in ("corner", "database", "stage", "parasitics"):
        if key not in header:
            raise TableError(f"{path}: the header has no {key}")
    if not body or body[0].split("\t") != COLUMNS:
        raise TableError(f"{path}: the column line is missing or differs")
    for line_number, line in enumerate(body[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}: row {line_number} has {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        where = f"{path}: row {line_number}"
        for key in COLUMNS:
            if key.endswith(("_slack", "_latency", "_skew")):
                row[key] = number(row[key], where)
        if row["setup_slack"] is None and row["hold_slack"] is None:
            raise TableError(f"{where}: no path")
        rows.append(row)
    return header, notes, rows


# ------------------------------------------------------------------------------
# Figures per endpoint and per pair
# ------------------------------------------------------------------------------

def endpoint_kind(endpoint):
    """register, gate (a clock gate's enable) or scan (a scan data pin)."""
    instance, _, pin = endpoint.rpartition("/")
    if pin == "GATE":
        return "gate"
    if pin == "SCD" or instance.startswith("scan_lockup_"):
        return "scan"
    return "register"


def endpoint_figures(row, target):
    setup, hold = row["setup_slack"], row["hold_slack"]
    skews = [skew for skew in (row["setup_skew"], row["hold_skew"]) if skew is not None]
    worst_side = "hold" if setup is None or (hold is not None and hold < setup) else "setup"
    largest = max(abs(skew) for skew in skews)
    slacks = [slack for slack in (setup, hold) if slack is not None]
    return {
        "pair": (row["launch_clock"], row["capture_clock"]),
        "endpoint": row["endpoint"],
        "setup": setup,
        "hold": hold,
        "launch": row[f"{worst_side}_launch"],
        "skew": row[f"{worst_side}_skew"],
        "largest_skew": largest,
        "setup_fails": setup is not None and setup < 0,
        "hold_fails": hold is not None and hold < 0,
        "kind": endpoint_kind(row["endpoint"]),
        "skew_fails": endpoint_kind(row["endpoint"]) == "register" and largest > target,
        "slack": min(slacks),
    }


def pair_summary(endpoints):
    setups = [item["setup"] for item in endpoints if item["setup"] is not None]
    holds = [item["hold"] for item in endpoints if item["hold"] is not None]
    skews = [item["largest_skew"] for item in endpoints if item["kind"] == "register"]
    return {
        "count": len(endpoints),
        "setup": min(setups) if setups else None,
        "hold": min(holds) if holds else None,
        "worst_skew": max(skews) if skews else None,
        "mean_skew": statistics.fmean(skews) if skews else None,
        "over_skew": sum(item["skew_fails"] for item in endpoints),
        "negative": sum(item["setup_fails"] or item["hold_fails"] for item in endpoints),
    }


# ------------------------------------------------------------------------------
# Run identity
# ------------------------------------------------------------------------------

CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], cwd=CHECKOUT, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return None
    return result.stdout.strip()


def checkout_path(path):
    """The path from the top of the checkout, also through its build link."""
    for top in (CHECKOUT, os.path.realpath(CHECKOUT)):
        relative = os.path.relpath(os.path.abspath(path), top)
        if not relative.startswith(".."):
            return relative
    real = os.path.realpath(path)
    for link in os.listdir(CHECKOUT):
        linked = os.path.join(CHECKOUT, link)
        if os.path.islink(linked) and os.path.isdir(linked):
            relative = os.path.relpath(real, os.path.realpath(linked))
            if not relative.startswith(".."):
                return os.path.join(link, relative)
    return os.path.basename(path) + " (outside the checkout)"


def run_name(database):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc)
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    commit = git("rev-parse", "--short=12", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--untracked-files=no")
    if changed is None:
        state = "state unknown"
    elif changed:
        state = f"with uncommitted changes in {len(changed.splitlines())} files"
    else:
        state = "clean"
    now = datetime.datetime.now(datetime.timezone.utc)
    return [
        f"Database     {checkout_path(database)}, written {stamp:%Y-%m-%d %H:%M} UTC, sha256 {digest.hexdigest()[:16]}",
        f"Checkout     {commit}, {state} (at report time)",
        f"Reported     {now:%Y-%m-%d %H:%M} UTC",
    ]


# ------------------------------------------------------------------------------
# Formatting
# ------------------------------------------------------------------------------

def slack_text(value):
    return "-" if value is None else f"{value:+.3f}"


def pair_table(corner, summaries, target):
    lines = [
        f"{'Corner':<14} {'Launch':<9} {'Capture':<9} {'Endpoints':>9} {'Setup':>8} {'Hold':>8} "
        f"{'Skew max':>8} {'mean':>6} {f'>{target:.1f}':>5} {'Slack<0':>7}",
    ]
    for pair in PAIRS:
        item = summaries[pair]
        if not item["count"]:
            lines.append(f"{corner:<14} {pair[0]:<9} {pair[1]:<9} {0:>9}")
            continue
        lines.append(
            f"{corner:<14} {pair[0]:<9} {pair[1]:<9} {item['count']:>9} {slack_text(item['setup']):>8} "
            f"{slack_text(item['hold']):>8} {item['worst_skew']:>8.3f} {item['mean_skew']:>6.3f} "
            f"{item['over_skew']:>5} {item['negative']:>7}")
    return lines


def endpoint_table(endpoints):
    width = max([len(item["endpoint"]) for item in endpoints] + [8])
    launch_width = max([len(item["launch"]) for item in endpoints] + [15])
    lines = [
        f"{'Launch':<9} {'Capture':<9} {'Endpoint':<{width}} {'Launch register':<{launch_width}} "
        f"{'Setup':>8} {'Hold':>8} {'Skew':>7}",
    ]
    for item in endpoints:
        lines.append(
            f"{item['pair'][0]:<9} {item['pair'][1]:<9} {item['endpoint']:<{width}} "
            f"{item['launch']:<{launch_width}} {slack_text(item['setup']):>8} {slack_text(item['hold']):>8} "
            f"{item['skew']:>+7.3f}")
    return lines


def rule(title):
    return ["", title, "-" * len(title)]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--database", required=True)
    parser.add_argument("--excerpt", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--skew-target", type=float, default=0.6)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--generator", help="the command that writes the report, named in its header")
    options = parser.parse_args()

    try:
        corners = [read_table(path) for path in options.tables]
        identity = run_name(options.database)
    except (TableError, OSError) as error:
        print(f"crossing report: {error}", file=sys.stderr)
        return 2

    head = ["ourense_ceq crossings between clk_core, clk_div2 and clk_div4", ""] + identity
    if options.generator:
        head.append(f"Generated    by {options.generator}, which writes this file again on every run")
    for header, notes, _ in corners:
        head.append(f"{header['corner']:<12} {header['stage']} database, parasitics {header['parasitics']}")
        head += [f"{'':<12} note: {note}" for note in notes]
    head.append(f"Skew         capture clock latency less launch clock latency, target {options.skew_target:.3f} ns")
    head.append("Columns      worst slacks, largest and mean skew magnitude of the register endpoints,"
                " endpoints over the skew target and with negative slack")
    head.append("Not held     clock gate enables, clocked at the top of their gated trees, and scan data pins,")
    head.append("             which carry data only in shift, keep their slacks but not the skew target")

    summary_lines = rule("Per clock pair (ns)")
    worst_lines = []
    full_lines = []
    totals = {"endpoints": 0, "setup": 0, "hold": 0, "skew": 0, "gate": 0, "scan": 0}
    for header, _, rows in corners:
        corner = header["corner"]
        endpoints = [endpoint_figures(row, options.skew_target) for row in rows]
        summaries = {pair: pair_summary([item for item in endpoints if item["pair"] == pair]) for pair in PAIRS}
        summary_lines += pair_table(corner, summaries, options.skew_target)
        ranked = sorted(endpoints, key=lambda item: (item["slack"], -item["largest_skew"], item["endpoint"]))
        worst_lines += rule(f"Worst {options.worst} endpoints at {corner} (ns)")
        worst_lines += endpoint_table(ranked[:options.worst]) if ranked else ["none"]
        full_lines += rule(f"Every endpoint at {corner} (ns)")
        full_lines += endpoint_table(ranked) if ranked else ["none"]
        totals["endpoints"] += len(endpoints)
        totals["setup"] += sum(item["setup_fails"] for item in endpoints)
        totals["hold"] += sum(item["hold_fails"] for item in endpoints)
        totals["skew"] += sum(item["skew_fails"] for item in endpoints)
        for kind in ("gate", "scan"):
            totals[kind] += sum(item["kind"] == kind and item["largest_skew"] > options.skew_target
                                for item in endpoints)

    failed = totals["setup"] + totals["hold"] + totals["skew"] > 0
    closing = (f"crossings {'FAIL' if failed else 'PASS'}: {totals['endpoints']} endpoints at {len(corners)} corners, "
               f"{totals['setup']} setup, {totals['hold']} hold and {totals['skew']} skew violations; "
               f"over the skew target but not held to it: {totals['gate']} clock gate enables, "
               f"{totals['scan']} scan data pins")

    excerpt = head + summary_lines + worst_lines + ["", closing]
    full = head + summary_lines + full_lines + ["", closing]
    for path, lines in ((options.excerpt, excerpt), (options.full, full)):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    print("\n".join(head + summary_lines))
    print(closing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
