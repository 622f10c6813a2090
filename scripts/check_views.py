#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py    Top's LEF and Liberty views against its port budgets
# ---------------------------------------------------------------------------

import argparse
import bisect
import fnmatch
import gzip
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_top_floorplan import CheckError, read_settings, setting  # noqa: E402

SAMPLE_BITS = 96
EDGE_TOLERANCE_UM = 1.0
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


# ---------------------------------------------------------------------------
# Ports of the RTL
# ---------------------------------------------------------------------------

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


def read_ports(design_path):
    with open(design_path) as stream:
        design = json.load(stream)
    top = design["top"]
    root = os.path.dirname(os.path.abspath(design_path))
    header = re.compile(rf"^\s*module\s+{re.escape(top)}\b")
    for name in design["files"]:
        with open(os.path.join(root, name)) as stream:
            lines = stream.read().splitlines()
        starts = [index for index, line in enumerate(lines) if header.match(line)]
        if not starts:
            continue
        ports = {}
        for line in lines[starts[0] + 1:]:
            if line.strip().startswith(");"):
                break
            match = PORT.match(line)
            if not match:
                continue
            direction, high, low, base = match.groups()
            if high is None:
                ports[base] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{base}[{bit}]"] = direction
        if not ports:
            raise CheckError(f"no ports read from module {top} in {name}")
        return top, ports
    raise CheckError(f"module {top} is in none of the design's files")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise CheckError(f"{path} holds more than one macro")
                macro = words[1]
            elif key == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if in_obs:
                    obstructions.add(layer)
            elif key == "RECT" and pin is not None and not in_obs:
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    if macro is None or size is None:
        raise CheckError(f"{path}: no macro with a size")
    return macro, size, pins, obstructions


def pin_side(shapes, size):
    distances = {"west": min(shape[1] for shape in shapes),
                 "south": min(shape[2] for shape in shapes),
                 "east": size[0] - max(shape[3] for shape in shapes),
                 "north": size[1] - max(shape[4] for shape in shapes)}
    side = min(distances, key=distances.get)
    return side, distances[side]


# Sides as the floorplan places them: each sample port under its tile's
# column on its row's layer, the event port north, all else west
def wanted_place(name, settings):
    if name.startswith("smp_"):
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        tile = bit // SAMPLE_BITS if name.startswith("smp_data") else bit
        row = tile // int(setting(settings, "floorplan(tile_columns)"))
        return "south", setting(settings, "floorplan(south_layers)")[row]
    if name.startswith("evt_"):
        return "north", setting(settings, "floorplan(north_layer)")
    return "west", setting(settings, "floorplan(west_layer)")


def check_lef(path, top, ports, settings):
    failures = []
    macro, size, pins, obstructions = read_lef(path)
    if macro != top:
        failures.append(f"LEF macro {macro}, wanted {top}")

    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"LEF has no pin {name}")
            continue
        if pin["direction"] != direction.upper():
            failures.append(f"LEF pin {name} is {pin['direction']}, the RTL's port {direction}")
        if not pin["shapes"]:
            failures.append(f"LEF pin {name} has no shape")
            continue
        side, distance = pin_side(pin["shapes"], size)
        wanted_side, wanted_layer = wanted_place(name, settings)
        if distance > EDGE_TOLERANCE_UM:
            failures.append(f"LEF pin {name} is {distance:.2f} um inside the edge")
        elif side != wanted_side:
            failures.append(f"LEF pin {name} on the {side} side, wanted {wanted_side}")
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {wanted_layer}:
            failures.append(f"LEF pin {name} on {' '.join(sorted(layers))}, wanted {wanted_layer}")

    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    if extra:
        failures.append(f"LEF pins without a port: {' '.join(extra[:10])}")

    supply_layers = set()
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            failures.append(f"LEF has no {use} pin {name} with shapes")
            continue
        supply_layers |= {shape[0] for shape in pin["shapes"]}

    pin_layers = {shape[0] for name in ports if name in pins for shape in pins[name]["shapes"]}
    unblocked = sorted((pin_layers | supply_layers) - obstructions)
    if unblocked:
        failures.append(f"LEF has no blockage on {' '.join(unblocked)}")

    supplies = " ".join(f"{name} {len(pins[name]['shapes'])}" for name in SUPPLIES if name in pins)
    summary = (f"LEF {macro} {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins, supply shapes {supplies}, "
               f"blockages on {len(obstructions)} layers")
    return failures, summary


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        stream_tokens = list(tokens(stream.read()))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(stream_tokens):
        token = stream_tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = stream_tokens[position + 1] if position + 1 < len(stream_tokens) else ""
        # A simple attribute is one word, and its semicolon may be left out.
        if following == ":":
            stack[-1].attrs[token] = stream_tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            close = stream_tokens.index(")", position)
            args = [item.strip('"') for item in stream_tokens[position + 2:close] if item != ","]
            after = stream_tokens[close + 1] if close + 1 < len(stream_tokens) else ";"
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attrs[token] = args
                position = close + 1
        else:
            raise CheckError(f"{path}: Liberty not understood near {' '.join(stream_tokens[position:position + 6])}")
    if len(stack) != 1:
        raise CheckError(f"{path}: Liberty groups not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace('"', "").replace(",", " ").split()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


# A table at the point {variable: value}. Points past the table's edge are
# extrapolated from its last two indices, as timers do.
def table_value(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    if table.args and table.args[0] == "scalar":
        return numbers(" ".join(table.attrs["values"]))[0]
    if template is None:
        raise CheckError(f"table template {table.args} not found")
    variables = [template.attrs[key] for key in ("variable_1", "variable_2") if key in template.attrs]
    indices = []
    for number, _ in enumerate(variables, 1):
        source = table.attrs.get(f"index_{number}") or template.attrs[f"index_{number}"]
        indices.append(numbers(" ".join(source)))
    rows = [numbers(row) for row in table.attrs["values"]]
    if len(variables) == 1:
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, fraction = interpolate(indices[0], point[variables[0]])
        return row[low] + (row[high] - row[low]) * fraction
    low1, high1, fraction1 = interpolate(indices[0], point[variables[0]])
    low2, high2, fraction2 = interpolate(indices[1], point[variables[1]])
    near = rows[low1][low2] + (rows[low1][high2] - rows[low1][low2]) * fraction2
    far = rows[high1][low2] + (rows[high1][high2] - rows[high1][low2]) * fraction2
    return near + (far - near) * fraction1


class Liberty:
    def __init__(self, path, cell_name):
        library = parse_liberty(path)
        self.templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = [cell for cell in library.children("cell") if cell.args[0] == cell_name]
        if len(cells) != 1:
            raise CheckError(f"{path}: no cell {cell_name}")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell.children("pin"):
            for name in group.args:
                self.pins[name] = group
        for bus in self.cell.children("bus"):
            for group in bus.children("pin"):
                for name in group.args:
                    self.pins[name] = group

    def capacitance(self, name):
        return float(self.pins[name].attrs.get("capacitance", 0.0))

    def value(self, table, point):
        return table_value(table, self.templates, point)


# The limits' port driver from the kit's view of it, read at the least input
# slew of its tables: its output slew and its added delay, early and late,
# at a load
class Driver:
    def __init__(self, library_path, cell_name):
        library = parse_liberty(library_path)
        self.templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = [cell for cell in library.children("cell") if cell.args[0] == cell_name]
        if not cells:
            raise CheckError(f"{library_path}: no cell {cell_name}")
        self.tables = [table for pin in cells[0].children("pin") if pin.attrs.get("direction") == "output"
                       for timing in pin.children("timing") for table in timing.groups]
        kinds = {table.kind for table in self.tables}
        if not {"rise_transition", "fall_transition", "cell_rise", "cell_fall"} <= kinds:
            raise CheckError(f"{library_path}: {cell_name} lacks delay or transition tables")

    def values(self, kinds, load_ff):
        found = []
        for table in self.tables:
            if table.kind not in kinds:
                continue
            template = self.templates[table.args[0]]
            first = numbers(" ".join(table.attrs.get("index_1") or template.attrs["index_1"]))[0]
            found.append(table_value(table, self.templates, {"input_net_transition": first,
                                                             "total_output_net_capacitance": load_ff}))
        return found

    def slew(self, load_ff):
        return max(self.values(("rise_transition", "fall_transition"), load_ff))

    # The budget holds the driver's own delay, so only what the load adds to
    # it counts, as timers take a driving cell.
    def delays(self, load_ff):
        loaded = self.values(("cell_rise", "cell_fall"), load_ff)
        unloaded = self.values(("cell_rise", "cell_fall"), 0.0)
        added = [delay - base for delay, base in zip(loaded, unloaded)]
        return min(added), max(added)


# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

def read_limits(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    timing = limits.get("timing", {})
    clocks = timing.get("clock", [])
    entries = timing.get("port", [])
    budgets = [entry for entry in entries if "input_ns" in entry or "output_ns" in entry]
    drives = [entry for entry in entries if "driver" in entry]
    if not budgets or not clocks or not drives:
        raise CheckError(f"{path}: no port budgets, clocks or drivers")
    return clocks, budgets, drives[0]


def budget_of(name, budgets):
    for entry in budgets:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            return entry
    return None


def clock_terms(clock, modes, clocks):
    periods = []
    uncertainty = None
    for entry in clocks:
        if clock in entry["name"] and set(entry["modes"]) & set(modes):
            periods.append(entry["period_ns"] * 1000.0)
            uncertainty = [value * 1000.0 for value in entry["uncertainty_ns"]]
    if not periods:
        raise CheckError(f"limits give clock {clock} no period in modes {' '.join(modes)}")
    return min(periods), uncertainty[0], uncertainty[1]


# The views' delay arcs are written without the on-chip variation, which a
# timer adds from the constraints, while their checks already hold it. So
# the delay arcs take the SDC's global derates here.
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$")


def read_derates(path):
    derates = {"early": [], "late": []}
    with open(path) as stream:
        for line in stream:
            match = DERATE.match(line)
            if match:
                derates[match.group(1)].append(float(match.group(3)))
    if not derates["early"] or not derates["late"]:
        raise CheckError(f"{path}: no global early and late derates")
    return min(derates["early"]), max(derates["late"])


def read_reference(path, corner):
    reference = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:4] != ["corner", "clock", "registers", "mean_ps"]:
            raise CheckError(f"{path}: header not understood")
        for line in stream:
            words = line.split()
            if len(words) != 6:
                raise CheckError(f"{path}: line not understood: {line.strip()}")
            if words[0] != corner:
                raise CheckError(f"{path}: reference of corner {words[0]}, wanted {corner}")
            reference[words[1]] = float(words[3])
    if not reference:
        raise CheckError(f"{path}: no clock reference")
    return reference


# Worst margin of each port's arcs, each margin as (check, clock, arc type,
# arc, limit, margin) in ps. A constraint table reads the clock pin's slew
# and the port's own, a delay table the clock pin's slew and the load.
# Outputs have an early and a late group for each edge, the early one
# marked by an sdf_cond; a single group serves both sides.
def port_margins(name, direction, entry, liberty, reference, clocks, slews, drives, load_ff, derates):
    pin = liberty.pins[name]
    modes = entry.get("modes", ["func"])
    budget = entry["input_ns" if direction == "input" else "output_ns"]
    budget_min, budget_max = budget[0] * 1000.0, budget[1] * 1000.0
    found = []
    outputs = {}
    for timing in pin.children("timing"):
        kind = timing.attrs.get("timing_type", "")
        clock = timing.attrs.get("related_pin")
        if clock is None:
            continue
        if direction == "input" and kind.startswith(("setup_", "hold_")):
            if clock not in reference:
                raise CheckError(f"no clock reference for {clock}")
            period, hold_uncertainty, setup_uncertainty = clock_terms(clock, modes, clocks)
            mean = reference[clock]
            point = {"related_pin_transition": slews[clock], "constrained_pin_transition": slews[name]}
            arc = max(liberty.value(table, point) for table in timing.groups)
            early_drive, late_drive = drives[name]
            if kind.startswith("setup_"):
                capture = period if kind == "setup_rising" else period / 2
                limit = capture - setup_uncertainty - mean - budget_max - late_drive
                found.append(("setup", clock, kind, arc, limit, limit - arc))
            else:
                capture = 0.0 if kind == "hold_rising" else -period / 2
                limit = mean + budget_min + early_drive - capture - hold_uncertainty
                found.append(("hold", clock, kind, arc, limit, limit - arc))
        elif direction == "output" and kind in ("rising_edge", "falling_edge"):
            point = {"input_net_transition": slews[clock], "total_output_net_capacitance": load_ff}
            delays = [liberty.value(table, point) for table in timing.groups if table.kind.startswith("cell_")]
            side = "early" if "sdf_cond" in timing.attrs else "late"
            outputs.setdefault((clock, kind), {}).setdefault(side, []).extend(delays)
    for (clock, kind), sides in outputs.items():
        if clock not in reference:
            raise CheckError(f"no clock reference for {clock}")
        period, hold_uncertainty, setup_uncertainty = clock_terms(clock, modes, clocks)
        mean = reference[clock]
        launch = 0.0 if kind == "rising_edge" else period / 2
        late = sides.get("late") or sides["early"]
        early = sides.get("early") or sides["late"]
        arc = launch + max(late) * derates[1]
        limit = period + mean - setup_uncertainty - budget_max
        found.append(("setup", clock, kind, arc, limit, limit - arc))
        arc = launch + min(early) * derates[0]
        limit = mean + budget_min + hold_uncertainty
        found.append(("hold", clock, kind, arc, limit, arc - limit))
    results = {}
    for item in found:
        if item[0] not in results or item[5] < results[item[0]][5]:
            results[item[0]] = item
    return results


def check_liberty(path, corner, top, ports, reference, clocks, budgets, drive, driver_library, derates):
    failures = []
    liberty = Liberty(path, top)
    for name, direction in sorted(ports.items()):
        pin = liberty.pins.get(name)
        if pin is None:
            failures.append(f"{corner}: Liberty has no pin {name}")
        elif pin.attrs.get("direction") != direction:
            failures.append(f"{corner}: Liberty pin {name} is {pin.attrs.get('direction')}, the RTL's port {direction}")
    for clock in reference:
        if clock not in liberty.pins or liberty.pins[clock].attrs.get("clock") != "true":
            failures.append(f"{corner}: Liberty pin {clock} is not a clock")
    if failures:
        return failures, []

    load_ff = float(drive["load_ff"])
    driver = Driver(driver_library, drive["driver"])
    # Data pins take the slew and delay of the limits' driver. Clock pins take
    # neither, as in the session that wrote the view and measured the
    # reference, since the clock driver delays both alike.
    inputs = [name for name, direction in ports.items() if direction == "input"]
    slews = {name: driver.slew(liberty.capacitance(name)) for name in inputs}
    drives = {name: driver.delays(liberty.capacitance(name)) for name in inputs}
    slews.update({clock: 0.0 for clock in reference})
    worst = {}
    for name, direction in sorted(ports.items()):
        entry = budget_of(name, budgets)
        if entry is None:
            continue
        margins = port_margins(name, direction, entry, liberty, reference, clocks, slews, drives, load_ff, derates)
        for check in ("setup", "hold"):
            found = margins.get(check)
            if found is None:
                failures.append(f"{corner}: {direction} {name} has no {check} arc")
                continue
            key = (" ".join(entry["name"]), direction, check)
            if key not in worst or found[5] < worst[key][1][5]:
                worst[key] = (name, found)
            if found[5] < 0:
                failures.append(f"{corner}: {check} of {name} at {found[3]:.1f} ps against {found[4]:.1f} ps "
                                f"({found[2]} of {found[1]})")
    rows = [(interface, direction, corner, check, name, *found[3:]) for (interface, direction, check), (name, found)
            in worst.items()]
    return failures, rows


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def corner_files(items, flag):
    files = {}
    for item in items:
        if "=" not in item:
            raise CheckError(f"{flag} wants CORNER=FILE, not {item}")
        corner, path = item.split("=", 1)
        files[corner] = path
    return files


def main():
    parser = argparse.ArgumentParser(description="Check the top's LEF and Liberty views against its port budgets.")
    parser.add_argument("--design", required=True, help="design file naming the top and its RTL")
    parser.add_argument("--limits", required=True, help="limits file with [[timing.port]] and [[timing.clock]]")
    parser.add_argument("--settings", required=True, help="top flow settings with the floorplan's pin layers")
    parser.add_argument("--sdc", required=True, help="constraints the views were written from, for their derates")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--reference", nargs="+", required=True, metavar="CORNER=FILE",
                        help="clock reference of each corner, written with its view")
    parser.add_argument("--driver-lib", nargs="+", required=True, metavar="CORNER=FILE",
                        help="kit Liberty of each corner that holds the port driver")
    args = parser.parse_args()

    try:
        top, ports = read_ports(args.design)
        settings = read_settings(args.settings)
        clocks, budgets, drive = read_limits(args.limits)
        derates = read_derates(args.sdc)
        libs = corner_files(args.lib, "--lib")
        references = corner_files(args.reference, "--reference")
        drivers = corner_files(args.driver_lib, "--driver-lib")
        failures, summary = check_lef(args.lef, top, ports, settings)
        rows = []
        for corner, path in libs.items():
            if corner not in references or corner not in drivers:
                raise CheckError(f"corner {corner} lacks a reference or a driver library")
            reference = read_reference(references[corner], corner)
            corner_failures, corner_rows = check_liberty(path, corner, top, ports, reference, clocks, budgets,
                                                         drive, drivers[corner], derates)
            failures.extend(corner_failures)
            rows.extend(corner_rows)
    except (CheckError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_views: cannot check: {error}")
        return 1

    print(summary)
    print(f"{'interface':<52} {'dir':<6} {'corner':<6} {'check':<5} {'port':<18} "
          f"{'arc_ps':>8} {'limit_ps':>9} {'margin_ps':>9}")
    for row in sorted(rows, key=lambda row: (row[0], row[1], row[3], row[2])):
        print(f"{row[0]:<52} {row[1]:<6} {row[2]:<6} {row[3]:<5} {row[4]:<18} "
              f"{row[5]:8.1f} {row[6]:9.1f} {row[7]:9.1f}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"check_views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
