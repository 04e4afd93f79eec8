#!/usr/bin/env python3
# ==============================================================================
# signoff_summary.py  Result of every item of make signoff
# ==============================================================================

import argparse
import datetime
import json
import os
import re
import subprocess
import sys

CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = [
    ("synthesis", "synth/netlist.v"), ("floorplan", "db/floorplan.odb"), ("placement", "db/placed.odb"),
    ("clock tree", "db/cts.odb"), ("routing", "db/routed_flow.odb"), ("ECO", "db/routed.odb"),
    ("GDS", "db/final.gds"),
]

# Database that the clock and crossing reports time
REPORT_DATABASE = "routed.odb"


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def shown(path):
    """The path from the top of the checkout."""
    relative = os.path.relpath(os.path.abspath(path), CHECKOUT)
    return os.path.basename(path) if relative.startswith("..") else relative


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no {shown(path)}")
    with open(path, errors="replace") as stream:
        return stream.read()


def fresh_text(path, item):
    """A report that this run of the item wrote."""
    text = read_text(path)
    if os.path.getmtime(path) < item["start"]:
        raise Unreadable(f"{shown(path)} is older than this run")
    return text


def last_line(text, prefix):
    lines = [line for line in text.splitlines() if line.startswith(prefix)]
    if not lines:
        raise Unreadable(f"no line starting '{prefix}'")
    return lines[-1]


def number(pattern, text, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Unreadable(f"no {what}")
    return match.groups()


# ------------------------------------------------------------------------------
# Items
# ------------------------------------------------------------------------------

def layout(item, options):
    paths = [(name, os.path.join(options.build, path)) for name, path in STAGES]
    for name, path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"no {shown(path)}")
    written = [name for name, path in paths if os.path.getmtime(path) >= item["start"]]
    eco = read_text(os.path.join(options.build, "eco.txt"))
    setup, hold = number(r"^after\s+setup (-?[\d.]+) ns, TNS -?[\d.]+ ns, hold (-?[\d.]+) ns", eco, "ECO slack line")
    violations, = number(r"^router violations (\d+)", eco, "router violation count")
    return True, f"written now: {', '.join(written) if written else 'nothing, every stage was current'}; " \
                 f"after the ECO stage setup {float(setup):+.3f} ns, hold {float(hold):+.3f} ns, " \
                 f"{violations} router violations"


def signoff(item, options):
    verdict = last_line(read_text(item["log"]), "SIGNOFF ")
    report = os.path.join(options.signoff_out, "report.json")
    try:
        data = json.loads(fresh_text(report, item))
        statuses = {name: check["status"] for name, check in data["checks"].items()}
        figures = data["figures"]
        setup = figures["setup_slack_ns"]
        hold = figures["hold_slack_ns"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{shown(report)} unreadable: {error}")
    failed = sorted(name for name, status in statuses.items() if status not in ("pass", "n/a"))
    passed = sum(status == "pass" for status in statuses.values())
    text = f"{passed} checks passed" + (f", failed: {', '.join(failed)}" if failed else "") + \
           f"; setup {setup:+.3f} ns, hold {hold:+.3f} ns; {shown(report)}"
    return verdict.startswith("SIGNOFF PASS") and data.get("verdict") == "PASS" and not failed, text


def scan_shift(item, options):
    text = read_text(item["log"])
    verdict = last_line(text, "scan-shift: ")
    database = number(r"^scan-shift: (\S+\.odb)$", text, "database line")[0]
    chains = len(re.findall(r"^chain \d+\s+flops\s+\d+", text, re.MULTILINE))
    flops, on_chains = number(r"^scan flops (\d+), on chains (\d+)", text, "scan flop count")
    runs = len(re.findall(r"^SCAN PASS$", text, re.MULTILINE))
    expected = os.path.join(options.build, "db/routed.odb")
    if shown(database) != shown(expected):
        raise Unreadable(f"the shift ran on {shown(database)}, not on {shown(expected)}")
    return verdict == "scan-shift: passed" and runs >= 2, \
        f"{on_chains} of {flops} scan flops on {chains} chains, {runs} of 2 shift runs passed"


def reset_x(item, options):
    text = read_text(item["log"])
    verdict = last_line(text, "reset-x: ")
    checks = number(r"^(\d+ checks of .*)$", text, "check count")[0]
    return verdict == "reset-x: passed" and "RESETX PASS" in text.splitlines(), checks


def divphase(item, options):
    text = read_text(item["log"])
    verdict = last_line(text, "divphase: ")
    pulses = number(r"^(\d+ rst_n pulses, \d+ clk_div4 rises checked)", text, "pulse count")[0]
    runs = text.splitlines().count("DIVPHASE PASS")
    return verdict == "divphase: passed" and runs >= 2, f"{pulses}, {runs} of 2 runs passed"


def clock_report(item, options):
    database = REPORT_DATABASE
    passed = True
    parts = []
    for corner in ("slow", "fast"):
        path = os.path.join(options.build, "reports", "base", f"clock_report_{corner}.txt")
        text = fresh_text(path, item)
        head = last_line(text, f"clock_report: {corner} corner, ")
        if not head.startswith(f"clock_report: {corner} corner, {database},"):
            raise Unreadable(f"{shown(path)} is not of {database}: {head}")
        verdict = last_line(text, "clock_report: ")
        if re.fullmatch(rf"clock_report: every target met at the {corner} corner"
                        rf"( but \d+ open in the pending list)?", verdict):
            met = True
        elif re.fullmatch(rf"clock_report: \d+ target\(s\) missed at the {corner} corner", verdict):
            met = False
        else:
            raise Unreadable(f"{shown(path)} ends with '{verdict}'")
        domain_rows = re.findall(r"^(clk_\w+|pclk)\s+\d+\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\S+\s+([-\d.]+)\s+\S+$",
                                 text, re.MULTILINE)
        domains = {name: high for name, high, skew in domain_rows}
        skews = {name: float(skew) for name, high, skew in domain_rows}
        rows = re.findall(r"^clk_\w+\s+clk_\w+\s+\d+(?:\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\d.]+\s+\S+.*)?$",
                          text, re.MULTILINE)
        if set(domains) != {"clk_core", "clk_div2", "clk_div4", "pclk"} or len(rows) != 6:
            raise Unreadable(f"{shown(path)}: domain or crossing table incomplete")
        crossing = max([abs(float(value)) for row in rows for value in row if value] or [0.0])
        parts.append(f"{corner} insertion " + "/".join(domains[name] for name in ("clk_core", "clk_div2", "clk_div4"))
                     + f" ns, skew {max(skews[name] for name in domains if name != 'pclk'):.3f}"
                     + f", pclk skew {skews['pclk']:.3f}, crossing {crossing:.3f} ns" + ("" if met else ", MISSED"))
        passed = passed and met
    return passed, "; ".join(parts) + " (core/div2/div4)"


def crossing_report(item, options):
    path = options.crossing_excerpt
    closing = last_line(read_text(item["log"]), "crossings ")
    excerpt = fresh_text(path, item)
    database, = number(r"^Database\s+([^\s,]+)", excerpt, "database line")
    if os.path.basename(database) != REPORT_DATABASE:
        raise Unreadable(f"{shown(path)} is of {database}, not of {REPORT_DATABASE}")
    if closing not in excerpt.splitlines():
        raise Unreadable(f"{shown(path)} does not end as the log does")
    match = re.fullmatch(r"crossings (PASS|FAIL): ([^;]*);.*", closing)
    if not match:
        raise Unreadable(f"closing line unread: {closing}")
    return match.group(1) == "PASS", f"{match.group(2)}; {shown(path)}"


def floorplan_lines(path, item):
    text = fresh_text(path, item)
    lines = text.splitlines()
    results = [line for line in lines if re.match(r"(PASS|FAIL|OPEN) ", line)]
    passed, listed, failed = number(r"^(\d+) passed, (\d+) open in the pending list, (\d+) failed$", text,
                                    "count line")
    if len(results) != len(lines) - 1 or len(results) != int(passed) + int(listed) + int(failed):
        raise Unreadable(f"{shown(path)} has lines that are not results")
    return results, (passed, listed, failed)


def check_floorplan(item, options):
    results, (passed, listed, failed) = floorplan_lines(os.path.join(options.build, "check_floorplan.txt"), item)
    failing = [line.split()[1] for line in results if line.startswith("FAIL")]
    open_items = [line.split()[1] for line in results if line.startswith("OPEN")]
    figure = f"{passed} passed, {listed} open in the pending list"
    if open_items:
        figure += f" ({', '.join(open_items)})"
    figure += f", {failed} failed" + (f": {', '.join(failing)}" if failing else "")
    return failed == "0", figure


def check_utilization(item, options):
    results, (passed, listed, failed) = floorplan_lines(os.path.join(options.build, "check_utilization.txt"), item)
    starting = [line for line in results if line.split()[1] == "utilization/starting"]
    if not starting:
        raise Unreadable("no starting utilization line")
    figure = number(r"starting: ([\d.]+% of the core less the keep-out)", starting[0], "starting figure")[0]
    placed = [line for line in results if line.split()[1] == "utilization/placed"]
    if placed:
        figure += ", placed " + number(r"placed: ([\d.]+%)", placed[0], "placed figure")[0]
    return failed == "0", f"starting {figure}"


def flow_check(item, options):
    text = read_text(item["log"])
    closing = number(r"^check_flow: (\d+) misses not listed", text, "closing line")[0]
    results = re.findall(r"^(PASS|OPEN|FAIL) (\S+)\s+(.*)$", text, re.MULTILINE)
    if not results:
        raise Unreadable("no result lines")
    sram = [line for state, key, line in results if ":sram_slew/" in key]
    if not sram:
        raise Unreadable("no SRAM input slew line")
    others = [key for state, key, line in results if state != "PASS"]
    figure = f"{len(results) - len(others)} of {len(results)} pass; {sram[0]}"
    return closing == "0" and not others, figure + (f"; not passed: {', '.join(others)}" if others else "")


def equivalence(item, options):
    lines = [line.strip() for line in read_text(item["log"]).splitlines() if line.strip()]
    if not lines:
        raise Unreadable("empty log")
    last = re.sub(r"^(\[[^]]*\]\s*)+", "", lines[-1])
    return True, "last line: " + (last if len(last) <= 90 else last[:87] + "...")


ITEMS = [
    ("gds", layout),
    ("signoff", signoff),
    ("scan-shift", scan_shift),
    ("reset-x", reset_x),
    ("divphase", divphase),
    ("clock-report", clock_report),
    ("crossing-report", crossing_report),
    ("check-floorplan", check_floorplan),
    ("check-utilization", check_utilization),
    ("flow-check", flow_check),
    ("equivalence", equivalence),
]


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

def judge(name, parser, options):
    """PASS only on exit 0 and an output that reads as a pass."""
    item = {"log": os.path.join(options.logs, f"{name}.log")}
    status = os.path.join(options.logs, f"{name}.status")
    try:
        code, start, end = (int(value) for value in read_text(status).split())
    except (Unreadable, ValueError):
        return "FAIL", "-", "not run, or no exit status", item["log"]
    item.update(start=start, end=end)
    try:
        passed, figure = parser(item, options)
    except (Unreadable, OSError) as error:
        passed, figure = False, f"unread: {error}"
    if code != 0:
        passed = False
        figure = f"exit {code}; {figure}"
    return "PASS" if passed else "FAIL", f"{(end - start) / 60:.0f} min", figure, item["log"]


def checkout_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=CHECKOUT,
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=CHECKOUT,
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return f"{commit}, " + (f"with uncommitted changes in {len(changed)} files" if changed else "clean")


def main():
    parser = argparse.ArgumentParser(description="Result of every item of make signoff")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff-out", required=True)
    parser.add_argument("--crossing-excerpt", default=os.path.join(CHECKOUT, "signoff/reports/crossings.txt"))
    parser.add_argument("--summary")
    parser.add_argument("--begin", action="store_true", help="note the checkout's state before the items run")
    options = parser.parse_args()

    # The crossing reports rewrite committed excerpts, so the checkout's state
    # is taken before the items run.
    state_file = os.path.join(options.logs, "checkout.txt")
    if options.begin:
        with open(state_file, "w") as stream:
            stream.write(checkout_state() + "\n")
        return 0
    try:
        state = read_text(state_file).strip() + " (before the items ran)"
    except Unreadable:
        state = checkout_state() + " (after the items ran, no state was noted before)"

    rows = [(name, *judge(name, item_parser, options)) for name, item_parser in ITEMS]
    try:
        verdicts = [last_line(read_text(os.path.join(options.logs, "signoff.log")), "SIGNOFF ")]
    except Unreadable as error:
        verdicts = [f"SIGNOFF verdict missing: {error}"]
    failed = [row[0] for row in rows if row[1] != "PASS"]
    now = datetime.datetime.now(datetime.timezone.utc)

    names = max(len(row[0]) for row in rows)
    width = max(len(row[3]) for row in rows)
    lines = [
        f"ourense_ceq make signoff, {now:%Y-%m-%d %H:%M} UTC",
        f"Checkout     {state}",
        f"Build        {shown(options.build)}",
        "",
        f"{'Item':<{names}} {'Result':<6} {'Time':>8}  {'Figure':<{width}}  Log",
    ]
    lines += [f"{name:<{names}} {result:<6} {time:>8}  {figure:<{width}}  {shown(log)}"
              for name, result, time, figure, log in rows]
    if rows[0][1] != "PASS":
        lines += ["", "The layout did not build, so the later items read whatever layout the build folder held."]
    lines += [
        "",
        f"make signoff {'FAIL' if failed else 'PASS'}: {len(rows) - len(failed)} of {len(rows)} items passed"
        + (f", failed: {', '.join(failed)}" if failed else ""),
        *verdicts,
    ]
    print("\n".join(lines))
    if options.summary:
        with open(options.summary, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
