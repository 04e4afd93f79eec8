#!/usr/bin/env python3
# ==============================================================================
# equivalence_job.py  Candidate netlist and job file for eqcheck
# ==============================================================================

import argparse
import pathlib
import re


def remove_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        raise SystemExit(f"equivalence_job: no module {top} in the netlist")
    kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]
    for port in ports:
        # The port stays as an internal net, so its drivers need no change
        pattern = r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\2 " + port + ";", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"equivalence_job: output {port} not found in the netlist")
    return text


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--memory", type=float, help="memory budget in GB")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)

    # Candidate without the scan outputs
    text = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(remove_ports(text, args.top, set(args.remove_port)))

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)

    # Job file
    # Reads past the end of the three-lane arrays are x in the reference, and the
    # netlist may take any value there, so an x of the reference is a don't-care.
    job = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.library)}",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['inputs/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        *([f"budget_rss_gb: {args.memory}"] if args.memory else []),
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
