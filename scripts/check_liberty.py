#!/usr/bin/env python3
# ==============================================================================
# check_liberty.py  Timing abstracts against flat timing of the block
# ==============================================================================

import argparse
import bisect
import json
import os
import re
import shutil
import sys
import tempfile

# The tables are read at the flat session's own transitions and load, so only
# their interpolation in load is left, which stayed under 7 ps on R20. A
# missing derate (5%) or a period's offset is far outside this.
LIMIT_NS = 0.010
FLAT_COLUMNS = ["port", "kind", "edge", "related", "value_ns", "endpoint"]
ARRIVAL_COLUMNS = ["clock", "mean_ns", "reference", "early_ns", "late_ns"]
TABLES = {"setup": "constraint", "hold": "constraint", "output_max": "cell", "output_min": "cell",
          "max_delay": None}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_liberty(path):
    """Templates and, per pin, its capacitance and timing groups."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as stream:
        text = re.sub(r"\\\n", "", stream.read())
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indexes = {name: numbers(values) for name, values in re.findall(r"(index_\d)\(\"([^\"]*)\"\)", body)}
        templates[match.group(1)] = {"variables": variables, "indexes": indexes}
    cell = re.search(r"\bcell\s*\(\"?(\w+)\"?\)\s*\{", text)
    if not cell:
        raise CheckError(f"{path}: no cell")
    pins = {}
    for match in re.finditer(r"\n    pin\(\"([^\"]+)\"\)\s*\{(.*?)\n    \}", text[cell.end():], re.S):
        name, body = match.groups()
        capacitance = re.search(r"\n      capacitance\s*:\s*([-0-9.e]+)\s*;", body)
        groups = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", group):
                tables[table.group(1)] = (table.group(2), [numbers(row) for row in re.findall(r"\"([^\"]*)\"", table.group(3))])
            groups.append({
                "related": related.group(1) if related else None,
                "type": kind.group(1) if kind else "combinational",
                "early": "sdf_cond" in group,
                "tables": tables,
            })
        pins[name] = {"capacitance": float(capacitance.group(1)) if capacitance else None, "timing": groups}
    if not pins:
        raise CheckError(f"{path}: no pins in the cell")
    return templates, pins


def interpolate(axis, values, point):
    """Linear inside the axis and beyond its ends, as timers do."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(templates, table, point):
    """The table's value at point, a dict from variable name to value."""
    template_name, rows = table
    if template_name == "scalar":
        return rows[0][0]
    template = templates.get(template_name)
    if template is None:
        raise CheckError(f"template {template_name} is not defined")
    first = template["variables"].get("variable_1")
    second = template["variables"].get("variable_2")
    first_axis = template["indexes"]["index_1"]
    if second is None:
        return interpolate(first_axis, rows[0], point[first])
    second_axis = template["indexes"]["index_2"]
    column = [interpolate(second_axis, row, point[second]) for row in rows]
    return interpolate(first_axis, column, point[first])


# ------------------------------------------------------------------------------
# Constraints and flat arcs
# ------------------------------------------------------------------------------

def read_conditions(path):
    """Output load and the design-wide cell derates of the abstract's constraints."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    load = None
    derates = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_load\s+([-0-9.]+)\s+\[all_outputs\]", line)
            if match:
                load = float(match.group(1))
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
            if re.match(r"\s*set_driving_cell\b", line):
                raise CheckError(f"{path}: the abstract's constraints must have no set_driving_cell")
    if load is None or set(derates) != {"early", "late"}:
        raise CheckError(f"{path}: no set_load on all outputs or no design-wide cell derates")
    return load, derates


def read_flat(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines or lines[0].split("\t") != FLAT_COLUMNS:
        raise CheckError(f"{path}: the column line is missing or differs")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(FLAT_COLUMNS) or fields[1] not in TABLES or fields[2] not in ("rise", "fall"):
            raise CheckError(f"{path}: line {number} not understood")
        row = dict(zip(FLAT_COLUMNS, fields))
        try:
            row["value_ns"] = float(row["value_ns"])
        except ValueError:
            raise CheckError(f"{path}: line {number} has no number")
        rows.append(row)
    if not rows:
        raise CheckError(f"{path}: no arcs")
    return rows


# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

def read_signoff(path, modes, corners):
    """Sign-off's mean clock arrivals, {(mode, corner): {clock: ns}}."""
    if not path or not os.path.isfile(path):
        raise CheckError(f"{path}: no sign-off report")
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no figures in the sign-off report ({error})")
    arrivals = {}
    for key, value in figures.items():
        for mode in modes:
            for corner in corners:
                suffix = f"_{mode}_{corner}_ns"
                if key.startswith("clock_arrival_") and key.endswith(suffix):
                    clock = key[len("clock_arrival_"):-len(suffix)]
                    arrivals.setdefault((mode, corner), {})[clock] = float(value)
    return arrivals


def read_arrivals(path):
    """The views' mean clock arrivals, {clock: ns}."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ARRIVAL_COLUMNS:
        raise CheckError(f"{path}: the column line is missing or differs")
    arrivals = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            arrivals[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise CheckError(f"{path}: line {number} not understood")
    return arrivals


def compare_arrivals(arguments, signoff_path):
    """Rows of mode, corner, clock, views, sign-off and difference, and failures."""
    rows = []
    failures = []
    try:
        signoff = read_signoff(signoff_path, arguments.modes, arguments.corners)
    except CheckError as error:
        return rows, [str(error)]
    for mode in arguments.modes:
        for corner in arguments.corners:
            expected = signoff.get((mode, corner))
            if not expected:
                failures.append(f"{mode} {corner}: no clock arrival in the sign-off report")
                continue
            try:
                views = read_arrivals(os.path.join(arguments.work, f"arrivals_{mode}_{corner}.tsv"))
            except CheckError as error:
                failures.append(str(error))
                continue
            for clock, reference in sorted(expected.items()):
                if clock not in views:
                    failures.append(f"{mode} {corner} {clock}: no mean arrival in the views")
                    continue
                difference = views[clock] - reference
                rows.append((mode, corner, clock, views[clock], reference, difference))
                if abs(difference) > LIMIT_NS:
                    failures.append(f"{mode} {corner} {clock}: views {views[clock]:.4f}, sign-off "
                                    f"{reference:.4f} ns ({difference * 1000:+.1f} ps)")
    return rows, failures


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def model_value(templates, pins, row, load, derates):
    """The abstract's figure for a flat arc, or a reason why there is none."""
    pin = pins.get(row["port"])
    if pin is None:
        return None, "no such pin in the abstract"
    kind, edge = row["kind"], row["edge"]
    if kind in ("setup", "hold"):
        wanted = [group for group in pin["timing"]
                  if group["related"] == row["related"] and group["type"] == f"{kind}_rising"]
        table_name = f"{edge}_constraint"
    else:
        wanted = [group for group in pin["timing"] if group["related"] == row["related"]
                  and group["type"] == "rising_edge" and group["early"] == (kind == "output_min")]
        table_name = f"cell_{edge}"
    if len(wanted) != 1:
        return None, f"{len(wanted)} {kind} groups related to {row['related']}"
    table = wanted[0]["tables"].get(table_name)
    if table is None:
        return None, f"no {table_name} table"
    # The flat session has no driving cell, so every port transition is zero.
    # Its outputs carry the SDC's load besides the pin's own capacitance.
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load + (pin["capacitance"] or 0.0)}
    value = lookup(templates, table, point)
    # The clock-to-output tables hold no derate, which the top's timer applies
    if kind == "output_max":
        value *= derates["late"]
    elif kind == "output_min":
        value *= derates["early"]
    return value, None


def compare(liberty_path, flat_path, sdc_path):
    templates, pins = read_liberty(liberty_path)
    load, derates = read_conditions(sdc_path)
    rows = read_flat(flat_path)
    compared = []
    missing = []
    # Ports that flat timing bounds by set_max_delay alone have no arc to
    # compare. The abstract's arcs for them are listed, not judged.
    bounded = {row["port"] for row in rows if row["kind"] == "max_delay"}
    rows = [row for row in rows if row["kind"] != "max_delay"]
    for row in rows:
        value, reason = model_value(templates, pins, row, load, derates)
        if value is None:
            missing.append((row, reason))
            continue
        compared.append((row, value, value - row["value_ns"], LIMIT_NS))

    # Arcs of the abstract that flat timing did not give
    flat_keys = {(row["port"], row["kind"], row["related"]) for row in rows}
    unmatched = []
    excused = []
    for name, pin in pins.items():
        for group in pin["timing"]:
            if group["type"] in ("setup_rising", "hold_rising"):
                key = (name, group["type"].split("_")[0], group["related"])
            elif group["type"] == "rising_edge":
                key = (name, "output_min" if group["early"] else "output_max", group["related"])
            else:
                continue
            if key in flat_keys:
                continue
            if name in bounded and key[1] == "setup":
                excused.append(key)
            else:
                unmatched.append(key)
    timed = {row["port"] for row in rows} | bounded
    bare = sorted(name for name, pin in pins.items() if name not in timed
                  and not any(group["type"] in ("setup_rising", "hold_rising", "rising_edge") for group in pin["timing"]))
    return compared, missing, sorted(set(unmatched)), sorted(set(excused)), bare


def run(arguments, liberty_shift=None, signoff=None):
    lines = [f"An arc passes within {LIMIT_NS * 1000:.0f} ps of flat timing at the same mode and corner, and a",
             f"mean clock arrival of the views within {LIMIT_NS * 1000:.0f} ps of sign-off's "
             f"({signoff or arguments.signoff}).",
             "", f"{'abstract':<34} {'arcs':>5} {'worst':>8} {'limit':>7} {'failed':>6} {'missing':>7} {'unmatched':>9}"]
    details = []
    failed = False
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{arguments.top}_{mode}_{corner}"
            liberty = os.path.join(arguments.folder, f"{name}.lib")
            if liberty_shift and liberty_shift[0] == name:
                liberty = liberty_shift[1]
            try:
                compared, missing, unmatched, excused, bare = compare(
                    liberty, os.path.join(arguments.work, f"flat_{mode}_{corner}.tsv"),
                    os.path.join(arguments.work, f"{name}_abstract.sdc"))
            except (CheckError, OSError) as error:
                failed = True
                lines.append(f"{name:<34} FAIL {error}")
                continue
            bad = [item for item in compared if abs(item[2]) > item[3]]
            worst = max(compared, key=lambda item: abs(item[2])) if compared else None
            failed |= bool(bad or missing or unmatched or not compared)
            lines.append(f"{name:<34} {len(compared):5d} {worst[2] * 1000 if worst else 0:7.1f}p "
                         f"{worst[3] * 1000 if worst else 0:6.1f}p {len(bad):6d} {len(missing):7d} {len(unmatched):9d}")
            for row, value, difference, limit in sorted(bad, key=lambda item: -abs(item[2]))[:10]:
                details.append(f"FAIL {name} {row['port']} {row['kind']} {row['edge']} to {row['related']}: "
                               f"abstract {value:.4f}, flat {row['value_ns']:.4f} ns ({difference * 1000:+.1f} ps)")
            for row, reason in missing[:10]:
                details.append(f"FAIL {name} {row['port']} {row['kind']} {row['edge']} to {row['related']}: {reason}")
            for key in unmatched[:10]:
                details.append(f"FAIL {name} {key[0]} {key[1]} to {key[2]}: in the abstract, not in flat timing")
            if bare:
                details.append(f"NOTE {name} without port arcs in either: {' '.join(bare)}")
            for key in excused:
                details.append(f"NOTE {name} {key[0]} {key[1]} to {key[2]}: not compared, flat timing bounds "
                               f"{key[0]} by set_max_delay")
    rows, failures = compare_arrivals(arguments, signoff or arguments.signoff)
    failed |= bool(failures) or not rows
    lines += ["", f"{'mode':<6} {'corner':<13} {'clock':<9} {'views':>8} {'sign-off':>9} {'diff':>8}"]
    for mode, corner, clock, views, reference, difference in rows:
        lines.append(f"{mode:<6} {corner:<13} {clock:<9} {views:8.4f} {reference:9.4f} {difference * 1000:7.1f}p")
    details += [f"FAIL arrival {failure}" for failure in failures]
    if not rows and not failures:
        details.append("FAIL arrival: no clock arrival compared")
    lines += [""] + details
    lines.append(f"check_liberty: {'failed' if failed else 'passed'}")
    return failed, lines


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(arguments):
    """The check must pass the abstracts, and fail a copy with one arc shifted and a
    sign-off arrival moved."""
    name = f"{arguments.top}_{arguments.modes[0]}_{arguments.corners[0]}"
    source = os.path.join(arguments.folder, f"{name}.lib")
    failures = 0
    failed, _ = run(arguments)
    failures += failed
    print(f"self-test the abstracts as written: {'fail' if failed else 'pass'}, "
          f"{'NOT as expected' if failed else 'as expected'}")
    folder = tempfile.mkdtemp(prefix="check_liberty_")
    try:
        with open(source) as stream:
            text = stream.read()
        # The first setup table's values move 50 ps later
        match = re.search(r"timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(([^;]*)\);", text)
        shifted_values = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group(0)) + 0.05:.5f}",
                                match.group(1))
        cases = [
            ("one setup arc shifted by 50 ps", text[:match.start(1)] + shifted_values + text[match.end(1):]),
            ("a pin removed", re.sub(r"\n    pin\(\"apb_pready\"\)\s*\{.*?\n    \}", "", text, count=1, flags=re.S)),
            ("no abstract", None),
        ]
        for label, content in cases:
            path = os.path.join(folder, "missing.lib" if content is None else "case.lib")
            if content is not None:
                with open(path, "w") as stream:
                    stream.write(content)
            failed, lines = run(arguments, (name, path))
            right = failed
            failures += not right
            print(f"self-test {label}: {'fail' if failed else 'pass'}, {'as expected' if right else 'NOT as expected'}")
            for line in lines:
                if line.startswith("FAIL") or " FAIL " in line:
                    print(f"    {line}")
                    break
        # Sign-off's first arrival of the first mode and corner moves 20 ps
        with open(arguments.signoff) as stream:
            report = json.load(stream)
        moved = sorted(key for key in report["figures"]
                       if key.startswith("clock_arrival_") and key.endswith(f"_{arguments.modes[0]}_{arguments.corners[0]}_ns"))
        if moved:
            report["figures"][moved[0]] += 0.020
        arrival_cases = [
            (f"sign-off's {moved[0] if moved else 'arrival'} moved by 20 ps", report),
            ("no sign-off report", None),
        ]
        for label, content in arrival_cases:
            path = os.path.join(folder, "missing.json" if content is None else "report.json")
            if content is not None:
                with open(path, "w") as stream:
                    json.dump(content, stream)
            failed, lines = run(arguments, signoff=path)
            failures += not failed
            print(f"self-test {label}: {'fail' if failed else 'pass'}, {'as expected' if failed else 'NOT as expected'}")
            for line in lines:
                if line.startswith("FAIL arrival"):
                    print(f"    {line}")
                    break
    finally:
        shutil.rmtree(folder)
    print(f"check_liberty self-test: {'passed' if not failures else 'failed'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Timing abstracts against flat port arcs")
    parser.add_argument("--folder", required=True, help="hand-off folder with the abstracts")
    parser.add_argument("--work", required=True, help="folder with the flat arcs and the abstracts' constraints")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off report (report.json) of the same layout")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments)
    failed, lines = run(arguments)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
