#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# equiv.py    Inputs, job file and verdict of an eqcheck run
# ---------------------------------------------------------------------------
"""Inputs, job file and verdict of the equivalence targets in tools/eqcheck.mk."""

import argparse
import json
import os
import re
import sys


class EquivError(Exception):
    pass


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

def print_sources(args):
    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise EquivError(f"cannot read {args.design}: {error}")
    if not design.get("files"):
        raise EquivError(f"{args.design} lists no files")
    print(" ".join(design["files"]))


# ---------------------------------------------------------------------------
# Netlist copy
# ---------------------------------------------------------------------------

def copy_netlist(args):
    try:
        with open(args.input) as handle:
            text = handle.read()
    except OSError as error:
        raise EquivError(f"cannot read {args.input}: {error.strerror}")

    header = re.search(r"^\s*module\s+([^\s(]+)\s*\((.*?)\);", text, re.S | re.M)
    if not header or header.group(1) != args.top:
        raise EquivError(f"{args.input}: module {args.top} does not come first")
    if re.search(r"^\s*module\s", text[header.end():], re.M):
        raise EquivError(f"{args.input}: more than one module")

    ports = [port.strip() for port in header.group(2).split(",")]
    for name in args.remove_port:
        if name not in ports:
            raise EquivError(f"{args.input}: {args.top} has no port {name}")
    kept = [port for port in ports if port not in args.remove_port]
    body = text[header.end():]

    # An output that is also declared as a wire loses its port line, any
    # other one becomes the wire.
    for name in args.remove_port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        found = declaration.findall(body)
        if len(found) != 1:
            raise EquivError(f"{args.input}: port {name} is not declared once as an output")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(r"\1wire\2" + name.replace("\\", "\\\\") + ";", body, count=1)

    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body)


# ---------------------------------------------------------------------------
# Job file
# ---------------------------------------------------------------------------

def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def write_job(args):
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise EquivError(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]

    # Pulses on clocks and resets cannot be judged against a golden with
    # several clocks, so that rule is dropped and the verdict says so.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

EXIT_MEANING = {
    0: "EQUIVALENT",
    1: "NOT EQUIVALENT",
    2: "NO ANSWER",
    3: "NETLIST REFUSED",
    4: "JOB REFUSED",
    5: "NOT RUN",
    124: "TIMED OUT",
}

TILE_SCAN_IN = re.compile(r"^u_tile\d+\.scan_in\[\d+\]$")


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return None


def print_verdict(args):
    report = read_report(args.report)
    label = f"equivalence {args.level}:"
    where = f"see {args.log}"

    failed = "FAILED" if args.exit == 0 else EXIT_MEANING.get(args.exit, "FAILED")
    if report is None:
        print(f"{label} {failed} (exit {args.exit}), no report, {where}")
        return 1

    counted = report.get("counted", {})
    points = report.get("comparison", {}).get("compare_points_compared", 0)
    outputs = counted.get("outputs_compared", 0)
    box_pins = counted.get("box_pins_compared", 0)
    seconds = report.get("resources", {}).get("wall_s", 0.0)
    hints = "with synthesis hints" if args.hints else "without hints"
    unchecked = [f"{port} not compared" for port in args.removed]
    if report.get("mode", {}).get("control_rule") is False:
        unchecked.append("glitches and clock crossings unchecked")

    if args.exit == 0 and report.get("verdict") == "EQUIVALENT" and outputs > 0:
        held = ", ".join(args.held) if args.held else "nothing"
        boxes = f", {box_pins} box pins" if box_pins else ""
        print(f"{label} EQUIVALENT in {seconds:.0f} s {hints} ({points} points, {outputs} outputs{boxes};"
              f" held {held}; {', '.join(unchecked) or 'all outputs compared'})")
        return 0

    differences = report.get("comparison", {}).get("differences", [])
    points_differing = [difference.get("golden", "?") for difference in differences]
    detail = report.get("why") or ""
    if points_differing:
        detail = "differs at " + ", ".join(points_differing[:4])
        if len(points_differing) > 4:
            detail += f" and {len(points_differing) - 4} more"
        if any(TILE_SCAN_IN.match(point) for point in points_differing):
            detail += " (a tile scan input is not wired as in the RTL)"
    elif args.exit == 0:
        detail = f"tool passed but the report says {report.get('verdict')} with {outputs} outputs"
    print(f"{label} {failed} (exit {args.exit}) after {seconds:.0f} s: {detail.strip()}, {where}")
    return 1


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help="RTL files of a design file")
    sources.add_argument("design")
    sources.set_defaults(run=print_sources)

    netlist = commands.add_parser("netlist", help="netlist copy with output ports made wires")
    netlist.add_argument("--input", required=True)
    netlist.add_argument("--output", required=True)
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", nargs="*", default=[])
    netlist.set_defaults(run=copy_netlist)

    job = commands.add_parser("job", help="job file")
    job.add_argument("--output", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--lib", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="*", default=[])
    job.add_argument("--hints")
    job.add_argument("--threads", type=int, default=2)
    job.add_argument("--budget", type=int, required=True)
    job.set_defaults(run=write_job)

    verdict = commands.add_parser("verdict", help="one line, exit 0 only for a proof")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--exit", type=int, required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--held", nargs="*", default=[])
    verdict.add_argument("--removed", nargs="*", default=[])
    verdict.add_argument("--hints", action="store_true")
    verdict.set_defaults(run=print_verdict)

    args = parser.parse_args()
    try:
        return args.run(args) or 0
    except EquivError as error:
        print(f"equiv.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
