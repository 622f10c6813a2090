#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_split.py    Window power by level, unit and class
# ---------------------------------------------------------------------------

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_ratio  # noqa: E402

KINDS = ("tree", "gate", "clock_other", "register", "logic", "macro", "none")
FIELDS = ("internal", "switching", "leakage", "total", "clock_pin")
COLUMNS = ("instance", "master", "kind", "parent") + FIELDS + ("still",)

# Classes in report order, with the short names of the unit tables
CLASSES = (
    ("tree", "tree buffers", "tree"),
    ("gate", "clock gates", "gates"),
    ("clock_other", "other clock cells", "clk_other"),
    ("clock_pin", "flop clock pins", "clk_pins"),
    ("register_data", "flop data", "flop_data"),
    ("logic", "combinational logic", "logic"),
    ("hold", "hold buffers", "hold"),
)
CELL_CLASSES = tuple(name for name, _, _ in CLASSES)
LABEL = {name: label for name, label, _ in CLASSES}
LABEL.update(macro="SRAM macros", none="no power view")
SHORT = {name: short for name, _, short in CLASSES}

HOLD = re.compile(r"^hold\d+$")
TILE_NAME = re.compile(r"^(u_tile\d+)/(.+)$")
INDEX = re.compile(r"\[\d+\]")
FAMILY = re.compile(r"^([A-Za-z_]*?)_?\d+(_.*)?$")

MIN_ANNOTATED = 0.95
SUM_TOLERANCE = 0.001
KIND_TOLERANCE = 1e-5
STILL_TOLERANCE = 1e-5

TRUNK = "(clock trunk)"
ROLES = ("leaf", "feed", "trunk")
NO_UNIT = "(no unit)"


class CheckError(Exception):
    pass


class MissingInput(CheckError):
    pass


class Power:
    __slots__ = ("cells", "internal", "switching", "leakage")

    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, internal, switching, leakage, cells=1):
        self.cells += cells
        self.internal += internal
        self.switching += switching
        self.leakage += leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


class Cell:
    __slots__ = ("name", "master", "kind", "parent", "internal", "switching", "leakage", "total",
                 "clock_pin", "still", "level", "local", "unit", "children", "role")

    def __init__(self, fields):
        self.name, self.master, self.kind, self.parent = fields[:4]
        self.internal, self.switching, self.leakage, self.total, self.clock_pin = map(float, fields[4:9])
        self.still = fields[9]
        self.children = []
        self.role = None


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def need(path):
    if not os.path.isfile(path):
        raise MissingInput(f"missing {path}")
    return path


def read_instances(path):
    cells = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise CheckError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if (len(fields) != len(COLUMNS) or fields[2] not in KINDS
                    or fields[9] not in (("0", "1") if fields[2] == "register" else ("-",))):
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()[:120]}")
            try:
                cell = Cell(fields)
            except ValueError:
                raise CheckError(f"{path}:{number}: power not a number: {line.strip()[:120]}")
            parts = (cell.internal, cell.switching, cell.leakage, cell.total, cell.clock_pin)
            if not all(math.isfinite(value) and value >= 0.0 for value in parts) \
                    or abs(sum(parts[:3]) - cell.total) > KIND_TOLERANCE * cell.total + 1e-15:
                raise CheckError(f"{path}:{number}: parts do not add up to the total: {line.strip()[:120]}")
            if cell.name in cells:
                raise CheckError(f"{path}:{number}: {cell.name} listed twice")
            cells[cell.name] = cell
    if not cells:
        raise CheckError(f"{path}: no instance lines")
    return cells


def read_kinds(path):
    kinds = {}
    quiet_pins = None
    in_table = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if not in_table:
                if fields[0] == "quiet_pins" and len(fields) == 2 and fields[1].isdigit():
                    quiet_pins = int(fields[1])
                elif tuple(fields) == ("kind", "count") + FIELDS:
                    in_table = True
                elif fields[0] != "window" or len(fields) != 2:
                    raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
                continue
            if len(fields) != 7 or fields[0] not in KINDS or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
            try:
                kinds[fields[0]] = (int(fields[1]),) + tuple(float(value) for value in fields[2:])
            except ValueError:
                raise CheckError(f"{path}:{number}: sum not a number: {line.strip()}")
    missing = [kind for kind in KINDS if kind not in kinds]
    if quiet_pins is None or missing:
        raise CheckError(f"{path}: no {'quiet_pins line' if quiet_pins is None else 'line of ' + ' '.join(missing)}")
    return kinds, quiet_pins


def read_inputs(directory, window):
    prefix = os.path.join(directory, window)
    try:
        header = power_ratio.read_header(need(f"{prefix}_split_power.rpt"))
        groups = power_ratio.read_groups(need(f"{prefix}_split_power.json"))
        annotated, pins = power_ratio.read_annotation(need(f"{prefix}_split_annotation.rpt"))
    except power_ratio.CheckError as error:
        raise CheckError(str(error))
    if header["window"] != [window]:
        raise CheckError(f"{prefix}_split_power.rpt is of window {' '.join(header['window'])}")
    if pins == 0 or annotated < MIN_ANNOTATED * pins:
        raise CheckError(f"activity on {annotated} of {pins} pins, below {MIN_ANNOTATED:.0%}")
    kinds, quiet_pins = read_kinds(f"{prefix}_split_kinds.tsv")
    cells = read_instances(f"{prefix}_split_instances.tsv")
    return header, groups, (annotated, pins), kinds, quiet_pins, cells


# ---------------------------------------------------------------------------
# Levels, units and the clock network
# ---------------------------------------------------------------------------

def unit_of(local):
    parts = local.split(".")
    if len(parts) == 1:
        return None
    unit = ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 2 else parts[0]
    return INDEX.sub("[*]", unit)


def place(cells, tiles):
    for cell in cells.values():
        match = TILE_NAME.match(cell.name)
        if cell.kind == "macro":
            cell.level, cell.local = "macros", cell.name
        elif match and match.group(1) in tiles:
            cell.level, cell.local = match.group(1), match.group(2)
        elif "/" in cell.name:
            raise CheckError(f"{cell.name} lies in no tile of the header")
        else:
            cell.level, cell.local = "top", cell.name
        cell.unit = unit_of(cell.local)


def link_clock_network(cells):
    unclocked = []
    for cell in cells.values():
        if cell.kind not in ("tree", "gate", "clock_other", "register", "macro"):
            continue
        if cell.parent.startswith("port:") or (cell.kind == "macro" and cell.parent == "-"):
            continue
        parent = cells.get(cell.parent)
        if parent is None:
            if cell.kind == "register":
                unclocked.append(cell.name)
                continue
            raise CheckError(f"clock cell {cell.name} has no driver in the netlists ({cell.parent})")
        parent.children.append(cell)

    # Tree buffers carry no unit in their names. A leaf is counted in the
    # unit of most of its registers, every other buffer in the clock trunk.
    for cell in cells.values():
        if cell.kind == "tree":
            kinds = {child.kind for child in cell.children}
            if "register" in kinds:
                cell.role = "leaf"
            elif kinds & {"gate", "macro", "clock_other"}:
                cell.role = "feed"
            else:
                cell.role = "trunk"
            if cell.unit is None and cell.role != "leaf":
                cell.unit = TRUNK
            elif cell.unit is None:
                units = Counter(child.unit for child in cell.children if child.kind == "register")
                cell.unit = units.most_common(1)[0][0] or NO_UNIT
    return unclocked


def clock_root(cell, cells, roots):
    chain = []
    while cell.name not in roots:
        chain.append(cell)
        if cell.parent.startswith("port:"):
            roots[cell.name] = cell.parent[len("port:"):]
            break
        parent = cells.get(cell.parent)
        if parent is None or parent.kind not in ("tree", "gate", "clock_other"):
            roots[cell.name] = "-"
            break
        if len(chain) > len(cells):
            raise CheckError(f"the clock network loops through {cell.name}")
        cell = parent
    for member in chain:
        roots[member.name] = roots[cell.name]


def depth_in_level(cell, cells, depths):
    chain = []
    while cell.name not in depths:
        parent = cells.get(cell.parent)
        if parent is None or parent.level != cell.level:
            depths[cell.name] = 0
            break
        chain.append(cell)
        if len(chain) > len(cells):
            raise CheckError(f"the clock network loops through {cell.name}")
        cell = parent
    for member in reversed(chain):
        depths[member.name] = depths[member.parent] + 1


def registers_below(gate):
    count = 0
    stack = list(gate.children)
    while stack:
        cell = stack.pop()
        if cell.kind == "register":
            count += 1
        elif cell.kind == "tree":
            stack.extend(cell.children)
    return count


# ---------------------------------------------------------------------------
# Split
# ---------------------------------------------------------------------------

def shares(cell):
    # A register gives its clock pin's internal power to one class and the
    # rest to another.
    if cell.kind == "register":
        if cell.clock_pin > cell.internal * (1 + STILL_TOLERANCE) + 1e-15 or cell.clock_pin < 0.0:
            raise CheckError(f"{cell.name}: clock pin {cell.clock_pin:.4e} W above its internal {cell.internal:.4e} W")
        if cell.still == "1" and abs(cell.clock_pin - cell.internal) > STILL_TOLERANCE * cell.internal + 1e-15:
            raise CheckError(f"{cell.name}: data still in the window, yet its clock pin draws {cell.clock_pin:.4e} W "
                             f"of its {cell.internal:.4e} W")
        return (("clock_pin", cell.clock_pin, 0.0, 0.0, 1),
                ("register_data", cell.internal - cell.clock_pin, cell.switching, cell.leakage, 1))
    if cell.kind == "logic" and HOLD.match(cell.local):
        return (("hold", cell.internal, cell.switching, cell.leakage, 1),)
    return ((cell.kind, cell.internal, cell.switching, cell.leakage, 1),)


def split(cells):
    by_level = defaultdict(lambda: defaultdict(Power))
    by_unit = defaultdict(lambda: defaultdict(lambda: defaultdict(Power)))
    counts = Counter()
    unit_counts = defaultdict(Counter)
    for cell in cells.values():
        counts["design"] += 1
        if cell.kind != "none":
            counts[cell.level] += 1
            unit_counts[cell.level][cell.unit or NO_UNIT] += 1
        for name, internal, switching, leakage, count in shares(cell):
            by_level[cell.level][name].add(internal, switching, leakage, count)
            by_level["design"][name].add(internal, switching, leakage, count)
            by_unit[cell.level][cell.unit or NO_UNIT][name].add(internal, switching, leakage, count)
    return by_level, by_unit, counts, unit_counts


def check_kinds(cells, kinds, quiet_pins):
    sums = {kind: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    for cell in cells.values():
        entry = sums[cell.kind]
        entry[0] += 1
        for index, value in enumerate((cell.internal, cell.switching, cell.leakage, cell.total, cell.clock_pin), 1):
            entry[index] += value
    for kind in KINDS:
        listed, summed = kinds[kind], sums[kind]
        if listed[0] != summed[0]:
            raise CheckError(f"{summed[0]} cells of kind {kind} listed, the sums give {listed[0]}")
        for field, expected, found in zip(FIELDS, listed[1:], summed[1:]):
            if abs(expected - found) > KIND_TOLERANCE * max(abs(expected), 1e-9):
                raise CheckError(f"{kind} {field}: cells add up to {found:.6e} W, the sums give {expected:.6e} W")
    if sums["register"][0] and quiet_pins == 0:
        raise CheckError("no register pin was set quiet, so the clock pins were not measured")


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def mw(value):
    return value * 1e3


def class_table(title, powers, classes, total_label, cells, reference=None):
    lines = [title, ""]
    lines.append(f"{'class':<24}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}")
    total = Power()
    for name in classes:
        power = powers.get(name, Power())
        total.add(power.internal, power.switching, power.leakage, 0)
    total.cells = cells
    for name in classes:
        power = powers.get(name, Power())
        share = power.total / total.total if total.total > 0 else 0.0
        lines.append(f"{LABEL[name]:<24}{power.cells:>8}{mw(power.internal):10.3f}{mw(power.switching):10.3f}"
                     f"{mw(power.leakage):10.3f}{mw(power.total):10.3f}{share:8.1%}")
    lines.append(f"{total_label:<24}{total.cells:>8}{mw(total.internal):10.3f}{mw(total.switching):10.3f}"
                 f"{mw(total.leakage):10.3f}{mw(total.total):10.3f}")
    if reference is not None:
        label, value = reference
        lines.append(f"{label:<24}{'':>8}{'':>10}{'':>10}{'':>10}{mw(value):10.3f}")
        lines.append(f"{'difference':<24}{'':>8}{'':>10}{'':>10}{'':>10}{mw(total.total - value):10.3f}")
    return lines, total


def unit_table(title, units, unit_counts, classes):
    shown = [name for name in classes if any(units[unit][name].cells for unit in units)]
    lines = [title, ""]
    lines.append(f"{'unit':<20}{'cells':>8}" + "".join(f"{SHORT[name]:>10}" for name in shown)
                 + f"{'total':>10}{'leakage':>10}")
    rows = []
    for unit, powers in units.items():
        total = sum(powers[name].total for name in classes)
        leakage = sum(powers[name].leakage for name in classes)
        cells = unit_counts[unit]
        if cells:
            rows.append((unit, cells, [powers[name].total for name in shown], total, leakage))
    rows.sort(key=lambda row: (row[0].startswith("("), -row[3]))
    for unit, cells, values, total, leakage in rows:
        lines.append(f"{unit:<20}{cells:>8}" + "".join(f"{mw(value):10.3f}" for value in values)
                     + f"{mw(total):10.3f}{mw(leakage):10.3f}")
    sums = [sum(row[2][index] for row in rows) for index in range(len(shown))]
    lines.append(f"{'sum':<20}{sum(row[1] for row in rows):>8}" + "".join(f"{mw(value):10.3f}" for value in sums)
                 + f"{mw(sum(row[3] for row in rows)):10.3f}{mw(sum(row[4] for row in rows)):10.3f}")
    return lines


def spread_table(by_level, tiles, classes):
    lines = ["Spread over the eight tiles, in mW", ""]
    lines.append(f"{'class':<24}{'lowest':>10}{'tile':>9}{'highest':>10}{'tile':>9}{'spread':>9}")
    for name in classes + ("all",):
        if name == "all":
            values = {tile: sum(by_level[tile][item].total for item in classes) for tile in tiles}
            label = "tile total"
        else:
            values = {tile: by_level[tile][name].total for tile in tiles}
            label = LABEL[name]
        low = min(values, key=values.get)
        high = max(values, key=values.get)
        spread = (values[high] - values[low]) / values[high] if values[high] > 0 else 0.0
        lines.append(f"{label:<24}{mw(values[low]):10.3f}{low:>9}{mw(values[high]):10.3f}{high:>9}{spread:9.2%}")
    return lines


def tree_rows(cells, level):
    rows = defaultdict(lambda: {role: Power() for role in ROLES})
    for cell in cells.values():
        if cell.level == level and cell.kind == "tree":
            rows[cell.master][cell.role].add(cell.internal, cell.switching, cell.leakage)
    return rows


def tree_table(title, rows):
    lines = [title, ""]
    lines.append(f"{'master':<26}" + "".join(f"{role:>7}" for role in ROLES)
                 + "".join(f"{role + '_mW':>10}" for role in ROLES))
    sums = {role: Power() for role in ROLES}
    for master in sorted(rows):
        entry = rows[master]
        for role in ROLES:
            sums[role].add(entry[role].internal, entry[role].switching, entry[role].leakage, entry[role].cells)
        lines.append(f"{master:<26}" + "".join(f"{entry[role].cells:>7}" for role in ROLES)
                     + "".join(f"{mw(entry[role].total):10.3f}" for role in ROLES))
    lines.append(f"{'all':<26}" + "".join(f"{sums[role].cells:>7}" for role in ROLES)
                 + "".join(f"{mw(sums[role].total):10.3f}" for role in ROLES))
    return lines


def gate_rows(cells, level):
    rows = defaultdict(lambda: {"power": Power(), "registers": []})
    for cell in cells.values():
        if cell.level == level and cell.kind == "gate":
            rows[cell.master]["power"].add(cell.internal, cell.switching, cell.leakage)
            rows[cell.master]["registers"].append(registers_below(cell))
    return rows


def gate_table(title, rows):
    lines = [title, ""]
    lines.append(f"{'master':<26}{'gates':>7}{'regs_mean':>10}{'regs_min':>9}{'regs_max':>9}{'mW':>10}")
    count, power = 0, 0.0
    for master in sorted(rows):
        registers = rows[master]["registers"]
        count += len(registers)
        power += rows[master]["power"].total
        lines.append(f"{master:<26}{len(registers):>7}{sum(registers) / len(registers):10.1f}{min(registers):>9}"
                     f"{max(registers):>9}{mw(rows[master]['power'].total):10.3f}")
    lines.append(f"{'all':<26}{count:>7}{'':>10}{'':>9}{'':>9}{mw(power):10.3f}")
    return lines


def depth_table(title, cells, level, roots, depths):
    rows = defaultdict(lambda: {"tree": Power(), "gate": Power(), "leaf": 0})
    for cell in cells.values():
        if cell.level == level and cell.kind in ("tree", "gate"):
            entry = rows[(roots[cell.name], depths[cell.name])]
            entry[cell.kind].add(cell.internal, cell.switching, cell.leakage)
            entry["leaf"] += cell.kind == "tree" and cell.role == "leaf"
    lines = [title, ""]
    lines.append(f"{'clock':<10}{'depth':>6}{'buffers':>9}{'leaf':>7}{'gates':>7}{'buffer_mW':>11}{'gate_mW':>9}")
    for clock, depth in sorted(rows):
        entry = rows[(clock, depth)]
        lines.append(f"{clock:<10}{depth:>6}{entry['tree'].cells:>9}{entry['leaf']:>7}{entry['gate'].cells:>7}"
                     f"{mw(entry['tree'].total):11.3f}{mw(entry['gate'].total):9.3f}")
    return lines


def family_table(title, cells, level):
    rows = defaultdict(Power)
    for cell in cells.values():
        if cell.level != level or cell.kind in ("none", "macro") or unit_of(cell.local) is not None:
            continue
        match = FAMILY.match(cell.local)
        family = (match.group(1) or "_N_") if match else cell.local
        if cell.kind == "tree":
            family = "clock tree"
        elif cell.kind == "gate":
            family = "clock gate"
        elif cell.kind == "register":
            family = "register"
        rows[family].add(cell.internal, cell.switching, cell.leakage)
    lines = [title, ""]
    lines.append(f"{'name':<20}{'cells':>8}{'mW':>10}")
    for family in sorted(rows, key=lambda name: -rows[name].total):
        lines.append(f"{family:<20}{rows[family].cells:>8}{mw(rows[family].total):10.3f}")
    return lines


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def run(arguments):
    header, groups, annotation, kinds, quiet_pins, cells = read_inputs(arguments.dir, arguments.window)
    tiles = header["tiles"]
    if arguments.tile not in tiles:
        raise CheckError(f"tile {arguments.tile} is not among {' '.join(tiles)}")
    unmapped = set(header["unmapped"])
    for cell in cells.values():
        if cell.kind == "none" and cell.master not in unmapped:
            raise CheckError(f"{cell.name}: {cell.master} has no power view but is not listed as unmapped")
    check_kinds(cells, kinds, quiet_pins)

    place(cells, tiles)
    unclocked = link_clock_network(cells)
    roots, depths = {}, {}
    for cell in cells.values():
        if cell.kind in ("tree", "gate", "clock_other"):
            clock_root(cell, cells, roots)
            depth_in_level(cell, cells, depths)
    by_level, by_unit, counts, unit_counts = split(cells)
    still = sum(1 for cell in cells.values() if cell.still == "1")

    total = groups["Total"]["total"]
    clock_group = groups["Clock"]["total"]
    design = by_level["design"]
    classes = tuple(name for name in CELL_CLASSES if name != "clock_other" or design[name].cells)
    everything = classes + ("macro", "none")
    tile_total = sum(by_level[arguments.tile][name].total for name in classes)

    lines = [f"Power split of window {arguments.window} at {' '.join(header.get('corner', ['-']))}, in mW",
             "",
             f"activity   {annotation[0]} of {annotation[1]} pins annotated",
             f"registers  {quiet_pins} pins other than the clock set quiet for the clock pins' power",
             f"still      {still} registers whose other pins did not move, the same in both passes",
             f"unclocked  {len(unclocked)} registers with no clock driver", ""]
    table, design_sum = class_table("Whole design", design, everything, "sum of classes", counts["design"],
                                    ("report total", total))
    lines += table + [""]
    tree_gates = sum(design[name].total for name in ("tree", "gate", "clock_other"))
    lines += [f"{'clock group (report)':<24}{mw(clock_group):50.3f}",
              f"{'tree buffers and gates':<24}{mw(tree_gates):50.3f}",
              f"{'difference':<24}{mw(tree_gates - clock_group):50.3f}", ""]
    if abs(design_sum.total - total) > SUM_TOLERANCE * total:
        raise CheckError(f"classes add up to {mw(design_sum.total):.3f} mW, the report to {mw(total):.3f} mW")
    if abs(tree_gates - clock_group) > SUM_TOLERANCE * clock_group:
        raise CheckError(f"tree buffers and gates draw {mw(tree_gates):.3f} mW, "
                         f"the clock group {mw(clock_group):.3f} mW")

    table, _ = class_table(f"Tile {arguments.tile}", by_level[arguments.tile], classes, "tile total",
                           counts[arguments.tile])
    lines += table + [""]
    lines += spread_table(by_level, tiles, classes) + [""]
    table, _ = class_table("Top, own logic", by_level["top"], classes, "top total", counts["top"])
    lines += table + [""]

    lines += unit_table(f"Tile {arguments.tile} by unit and class, in mW", by_unit[arguments.tile],
                        unit_counts[arguments.tile], classes) + [""]
    lines += unit_table("Top by unit and class, in mW", by_unit["top"], unit_counts["top"], classes) + [""]

    trees = {level: tree_rows(cells, level) for level in (arguments.tile, "top")}
    gates = {level: gate_rows(cells, level) for level in (arguments.tile, "top")}
    lines += tree_table(f"Tree buffers of tile {arguments.tile} (leaf: drives register clock pins, feed: drives "
                        "gates or SRAMs only)", trees[arguments.tile]) + [""]
    lines += tree_table("Tree buffers of the top", trees["top"]) + [""]
    lines += gate_table(f"Clock gates of tile {arguments.tile}, registers reached through buffers",
                        gates[arguments.tile]) + [""]
    lines += gate_table("Clock gates of the top", gates["top"]) + [""]
    lines += depth_table(f"Clock cells of tile {arguments.tile} by root clock and depth in the tile",
                         cells, arguments.tile, roots, depths) + [""]
    lines += depth_table("Clock cells of the top by root clock and depth", cells, "top", roots, depths) + [""]
    lines += family_table(f"Cells of tile {arguments.tile} without a unit in their names", cells, arguments.tile)
    lines += [""] + family_table("Cells of the top without a unit in their names", cells, "top")

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(("table", "level", "unit", "class", "master", "cells", "internal_mw", "switching_mw",
                         "leakage_mw", "total_mw"))

        def row(table, level, unit, name, master, power):
            writer.writerow((table, level, unit, name, master, power.cells)
                            + tuple(f"{mw(value):.4f}" for value in (power.internal, power.switching,
                                                                     power.leakage, power.total)))

        for level in ["design"] + tiles + ["top"]:
            for name in (everything if level == "design" else CELL_CLASSES):
                row("class", level, "", name, "", by_level[level][name])
        for level in (arguments.tile, "top"):
            for unit in sorted(by_unit[level]):
                for name in CELL_CLASSES:
                    if by_unit[level][unit][name].cells:
                        row("unit", level, unit, name, "", by_unit[level][unit][name])
            for master in sorted(trees[level]):
                for role in ROLES:
                    if trees[level][master][role].cells:
                        row("tree", level, "", role, master, trees[level][master][role])
            for master in sorted(gates[level]):
                row("gate", level, "", "gate", master, gates[level][master]["power"])

    print("\n".join(lines))
    print(f"sum of classes {mw(design_sum.total):.3f} mW, report {mw(total):.3f} mW, "
          f"difference {mw(design_sum.total - total):+.4f} mW; tile {arguments.tile} {mw(tile_total):.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the split's data files")
    parser.add_argument("--window", default="workload")
    parser.add_argument("--tile", default="u_tile0", help="tile instance whose tables are written")
    parser.add_argument("--out", required=True, help="fixed-width tables")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()
    try:
        run(arguments)
    except MissingInput as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(2)
    except CheckError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
