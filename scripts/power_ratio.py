#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_ratio.py    Idle and partial-load power against full load
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# Standard-cell power of a window as a share of the workload's
LIMITS = {"idle": 0.15, "partial": 0.35}
REFERENCE = "workload"
MIN_ANNOTATED = 0.95
SUM_TOLERANCE = 0.01

INSTANCE_LINE = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
COUNT_LINE = re.compile(r"^\s*(\w+)\s+(\d+)\s*$")
FIELDS = ("internal", "switching", "leakage", "total")
# Groups of the power report: the clock group holds the cells whose outputs
# are all clock nets (tree buffers and clock gates, at both levels), the
# macro group the SRAMs.
GROUPS = ("Total", "Macro", "Clock")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_header(path):
    header = {}
    for line in read_text(path).splitlines():
        if not line.strip():
            break
        key, _, value = line.partition(" ")
        header[key] = value.split()
    if "unmapped" not in header:
        raise CheckError(f"{path}: no unmapped line")
    for key in ("window", "tiles", "macros"):
        if not header.get(key):
            raise CheckError(f"{path}: no {key} line")
    return header


def read_groups(path):
    try:
        groups = json.loads(read_text(path))
        return {name: {field: float(groups[name][field]) for field in FIELDS} for name in GROUPS}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: power groups not understood ({error})")


def read_annotation(path):
    counts = {}
    for line in read_text(path).splitlines():
        match = COUNT_LINE.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        raise CheckError(f"{path}: annotation counts not understood")
    annotated = sum(count for source, count in counts.items() if source != "unannotated")
    return annotated, annotated + counts["unannotated"]


def read_levels(path, tiles, macros):
    levels = {name: 0.0 for name in ["top"] + tiles + ["macro"]}
    lines = 0
    for line in read_text(path).splitlines():
        match = INSTANCE_LINE.match(line)
        if not match:
            continue
        name = match.group(5)
        total = float(match.group(4))
        lines += 1
        if name in macros:
            levels["macro"] += total
            continue
        tile = name.split("/", 1)[0]
        levels[tile if "/" in name and tile in levels else "top"] += total
    if lines == 0:
        raise CheckError(f"{path}: no instance lines")
    return levels


# ---------------------------------------------------------------------------
# One window
# ---------------------------------------------------------------------------

def read_window(directory, window):
    prefix = os.path.join(directory, window)
    header = read_header(f"{prefix}_power.rpt")
    if header["window"] != [window]:
        raise CheckError(f"{prefix}_power.rpt is of window {' '.join(header['window'])}")
    groups = read_groups(f"{prefix}_power.json")
    annotated, pins = read_annotation(f"{prefix}_annotation.rpt")
    levels = read_levels(f"{prefix}_instances.rpt", header["tiles"], header["macros"])
    try:
        activity = json.loads(read_text(f"{prefix}_activity.json"))
        start, end, masters = activity["start_ns"], activity["end_ns"], set(activity["masters"])
    except (ValueError, KeyError) as error:
        raise CheckError(f"{prefix}_activity.json not understood ({error})")

    failures = []
    total = groups["Total"]["total"]
    listed = sum(levels.values())
    if total <= 0.0 or abs(listed - total) > SUM_TOLERANCE * total:
        failures.append(f"{window}: cells add up to {listed * 1e3:.3f} mW, the design to {total * 1e3:.3f} mW")
    unmapped = masters & set(header["unmapped"])
    if unmapped:
        failures.append(f"{window}: no power view of {' '.join(sorted(unmapped))}")
    if annotated < MIN_ANNOTATED * pins:
        failures.append(f"{window}: activity on {annotated} of {pins} pins, below {MIN_ANNOTATED:.0%}")

    return {
        "window": window,
        "start": start,
        "end": end,
        "groups": groups,
        "cells": total - groups["Macro"]["total"],
        "levels": levels,
        "annotated": annotated / pins if pins else 0.0,
        "failures": failures,
    }


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def report(results, tiles):
    lines = ["Power at the typical corner from netlist activity, in mW", ""]
    lines.append(f"{'window':<10}{'start_ns':>10}{'end_ns':>10}{'total':>9}{'internal':>9}{'switch':>9}"
                 f"{'leakage':>9}{'macro':>9}{'cells':>9}{'pins':>8}")
    for result in results:
        total = result["groups"]["Total"]
        lines.append(f"{result['window']:<10}{result['start']:10.1f}{result['end']:10.1f}"
                     f"{milliwatts(total['total'])}{milliwatts(total['internal'])}{milliwatts(total['switching'])}"
                     f"{milliwatts(total['leakage'])}{milliwatts(result['groups']['Macro']['total'])}"
                     f"{milliwatts(result['cells'])}{result['annotated']:8.1%}")

    lines += ["", "Split of each window's power, in mW (the clock tree is counted inside the tiles and the top", "logic as well, so the first three columns add up to the total)", ""]
    lines.append(f"{'window':<10}{'tiles':>9}{'top':>9}{'SRAMs':>9}{'total':>9}{'clock':>9}{'clock%':>8}")
    for result in results:
        levels = result["levels"]
        tiles_sum = sum(value for name, value in levels.items() if name not in ("top", "macro"))
        total = result["groups"]["Total"]["total"]
        clock = result["groups"]["Clock"]["total"]
        lines.append(f"{result['window']:<10}{milliwatts(tiles_sum)}{milliwatts(levels['top'])}"
                     f"{milliwatts(levels['macro'])}{milliwatts(total)}{milliwatts(clock)}"
                     f"{clock / total if total > 0 else 0.0:8.1%}")

    lines += ["", "Cell power by level, in mW", ""]
    names = ["top"] + tiles
    lines.append(f"{'window':<10}" + "".join(f"{name:>9}" for name in names))
    for result in results:
        lines.append(f"{result['window']:<10}" + "".join(milliwatts(result["levels"][name]) for name in names))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the windows' reports")
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    results = []
    tiles = []
    try:
        if REFERENCE not in arguments.windows:
            raise CheckError(f"no {REFERENCE} window to compare with")
        for window in arguments.windows:
            result = read_window(arguments.dir, window)
            results.append(result)
            failures += result["failures"]
            tiles = sorted(set(tiles) | {name for name in result["levels"] if name not in ("top", "macro")})
    except CheckError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    lines = report(results, tiles)
    reference = next(result for result in results if result["window"] == REFERENCE)["cells"]
    lines += ["", f"{'ratio':<20}{'cells':>9}{'limit':>9}  verdict"]
    for result in results:
        limit = LIMITS.get(result["window"])
        if limit is None:
            continue
        ratio = result["cells"] / reference if reference > 0 else float("inf")
        verdict = "PASS" if ratio <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{result['window']} draws {ratio:.1%} of full-load cell power, limit {limit:.0%}")
        lines.append(f"{result['window'] + '/' + REFERENCE:<20}{ratio:9.1%}{limit:9.0%}  {verdict}")

    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("POWER FAIL" if failures else "POWER PASS")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
