#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_spares.py    Spare cell groups of a placed or routed level
# ---------------------------------------------------------------------------
"""Hold the spare cell groups in a level's DEF to the level's spare
settings. A missing file, section or setting, or a line that is not
understood, is a failure."""

import argparse
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict

from check_floorplan import CheckError, placement, read_chains, read_text, statements

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FILLERS = ("FILLER", "DECAP")
SUPPLY_USES = ("POWER", "GROUND")
CLUSTER_LIMIT = 0.25
SPREAD_LIMIT = 0.5
POSITION_TOLERANCE = 0.0005


# ---------------------------------------------------------------------------
# Settings and kit, read by Tcl itself
# ---------------------------------------------------------------------------

def read_settings(settings, kit, array):
    read_text(settings)
    read_text(kit)
    script = (
        f"source {{{kit}}}\nsource {{{settings}}}\n"
        f"if {{![array exists {array}]}} {{ error \"no array {array}\" }}\n"
        f"foreach key {{prefix area pitch halo free groups share}} {{\n"
        f"  puts \"spare\\t$key\\t[set {array}($key)]\"\n"
        "}\n"
        f"foreach entry ${array}(cells) {{\n"
        "  if {[llength $entry] != 3} { error \"cell entry not understood: $entry\" }\n"
        "  puts \"cell\\t[join $entry \\t]\"\n"
        "}\n"
        "puts \"kit\\ttie_high\\t[lindex $kit(tie_high) 0]\"\n"
        "puts \"kit\\ttie_low\\t[lindex $kit(tie_low) 0]\"\n"
        "puts \"kit\\trow_height\\t$kit(row_height)\"\n"
        "puts \"kit\\tlefs\\t[kit_cell_lefs {R L SL}]\"\n"
    )
    # tclsh that reads its script from a pipe goes on after an error, so the
    # script is caught whole and exits 1.
    script = "if {[catch {\n" + script + "} message]} {\n  puts stderr $message\n  exit 1\n}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings do not load: {result.stderr.strip()}")
    values = {"cells": []}
    for line in result.stdout.splitlines():
        parts = line.split("\t")
        if parts[0] == "cell" and len(parts) == 4:
            values["cells"].append(tuple(parts[1:]))
        elif parts[0] in ("spare", "kit") and len(parts) == 3:
            values[parts[1]] = parts[2]
        else:
            raise CheckError(f"unparsed settings line: {line}")
    if not values["cells"]:
        raise CheckError(f"{array}(cells) is empty")
    for _, _, level in values["cells"]:
        if level not in ("low", "high"):
            raise CheckError(f"tie level {level} is neither low nor high")
    values["pitch"] = [float(value) for value in values["pitch"].split()]
    values["groups"] = [int(value) for value in values["groups"].split()]
    values["share"] = [float(value) for value in values["share"].split()]
    values["halo"] = float(values["halo"])
    values["row_height"] = float(values["row_height"])
    values["free"] = values["free"].split()
    if len(values["pitch"]) != 2 or len(values["groups"]) != 2 or len(values["share"]) != 2:
        raise CheckError("pitch, groups and share each need two values")
    return values


def read_lef(paths):
    """Size, class and pins (direction, use) of every macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == name:
                    macro = None
                elif pin is not None:
                    pin = None
    return macros


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def(path):
    design = {"components": {}, "nets": {}, "rows": [], "blockages": []}
    sections = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
                "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"}
    simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"}
    seen = set()
    section = None
    for words in statements(read_text(path)):
        head = words[0]
        if head == "END":
            if words[1] == "DESIGN":
                design["complete"] = True
            elif words[1] != section:
                raise CheckError(f"unexpected END {words[1]}")
            section = None
        elif section == "PROPERTYDEFINITIONS":
            pass
        elif section and head == "-" and len(words) > 1:
            if section == "COMPONENTS":
                where = placement(words)
                status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
                orient = words[words.index(status) + 5] if where else None
                design["components"][words[1]] = {"master": words[2], "status": status, "at": where,
                                                  "orient": orient}
            elif section == "NETS":
                pins = []
                at = 2
                while at < len(words) and words[at] == "(":
                    if at + 3 >= len(words) or words[at + 3] != ")":
                        raise CheckError(f"unparsed net {words[1]}: {' '.join(words[:10])}")
                    pins.append((words[at + 1], words[at + 2]))
                    at += 4
                if at < len(words) and words[at] != "+":
                    raise CheckError(f"unparsed net {words[1]}: {' '.join(words[at:at + 6])}")
                design["nets"][words[1]] = pins
            elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
                for at, word in enumerate(words):
                    if word == "RECT":
                        design["blockages"].append([int(words[at + index]) for index in (2, 3, 6, 7)])
        elif section:
            raise CheckError(f"unparsed line in {section}: {' '.join(words[:8])}")
        elif head in sections:
            section = head
            seen.add(head)
        elif head in simple:
            pass
        elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif head == "DIEAREA" and len(words) == 9:
            design["die"] = [int(words[at]) for at in (2, 3, 6, 7)]
        elif head == "ROW" and "DO" in words:
            at = words.index("DO")
            count = int(words[at + 1]) * int(words[at + 3])
            step = int(words[words.index("STEP") + 1])
            design["rows"].append((int(words[3]), int(words[4]), count * step))
        else:
            raise CheckError(f"unparsed line: {' '.join(words[:8])}")
    for key in ("complete", "units", "die"):
        if key not in design:
            raise CheckError(f"DEF has no {key}")
    for key in ("COMPONENTS", "NETS"):
        if key not in seen:
            raise CheckError(f"DEF has no {key} section")
    if not design["rows"]:
        raise CheckError("DEF has no rows")
    return design


def read_list(path):
    cells = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: not understood: {line!r}")
        group, name, master = fields[:3]
        if name in cells:
            raise CheckError(f"{path}:{number}: {name} listed twice")
        cells[name] = (group, master, float(fields[3]), float(fields[4]))
    if not cells:
        raise CheckError(f"{path}: no spare cells")
    return cells


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def box(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / dbu for value in component["at"])
    return x, y, x + width, y + height


def pin_of_tie(macros, master):
    outputs = [pin for pin, info in macros[master]["pins"].items() if info["direction"] == "OUTPUT"]
    if len(outputs) != 1:
        raise CheckError(f"tie cell {master} has {len(outputs)} outputs")
    return outputs[0]


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def run(arguments):
    results = []

    def check(name, passed, detail, faults=()):
        results.append((name, passed, detail, list(faults)))

    values = read_settings(arguments.settings, arguments.kit, arguments.array)
    macros = read_lef(values["lefs"].split() + arguments.lef)
    design = read_def(arguments.def_file)
    listed = read_list(arguments.list)
    chains = read_chains(arguments.chains)
    dbu = design["units"]
    components = design["components"]
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in macros})
    if unknown:
        raise CheckError(f"no LEF for {', '.join(unknown[:4])}")

    # Expected members of a group, by name suffix
    expected = {"tie_high": values["tie_high"], "tie_low": values["tie_low"]}
    levels = {}
    numbers = Counter()
    for kind, master, level in values["cells"]:
        suffix = f"{kind}{numbers[kind]}"
        numbers[kind] += 1
        expected[suffix] = master
        levels[suffix] = level
    tie_of_level = {"high": values["tie_high"], "low": values["tie_low"]}

    # Spares of the DEF, by group
    prefix = values["prefix"]
    pattern = re.compile(rf"^({re.escape(prefix)}_(\d+)_(\d+))_(\w+)$")
    groups = defaultdict(dict)
    strays = []
    for name, entry in components.items():
        match = pattern.match(name)
        if match:
            groups[match.group(1)][match.group(4)] = name
        elif name.startswith(prefix + "_") and name.split("_")[1:2] and name.split("_")[1].isdigit():
            strays.append(name)
    spares = {name for members in groups.values() for name in members.values()}
    if not spares:
        raise CheckError(f"no {prefix}_<row>_<column>_ cells in {arguments.def_file}")

    # Pins to nets, and each net's drivers
    pin_net = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            pin_net[pin] = net

    def direction(name, pin):
        if name == "PIN":
            return "PORT"
        master = macros[components[name]["master"]]
        return master["pins"].get(pin, {}).get("direction")

    # List file against the DEF
    faults = []
    for name in sorted(spares | set(listed)):
        if name not in listed:
            faults.append(f"{name} missing from the list")
            continue
        if name not in spares:
            faults.append(f"{name} listed but not in the DEF")
            continue
        group, master, x, y = listed[name]
        component = components[name]
        at = component["at"]
        if group != pattern.match(name).group(1) or master != component["master"]:
            faults.append(f"{name} listed as {group} {master}")
        elif at is None or abs(at[0] / dbu - x) > POSITION_TOLERANCE or abs(at[1] / dbu - y) > POSITION_TOLERANCE:
            faults.append(f"{name} listed at {x:.3f} {y:.3f}, placed at {at}")
    check("list file", not faults, f"{len(listed)} cells listed, {len(spares)} in the DEF", faults)

    # Complete groups
    faults = [f"{name} does not follow {prefix}_<row>_<column>_<kind>" for name in strays]
    for group, members in sorted(groups.items()):
        missing = sorted(set(expected) - set(members))
        extra = sorted(set(members) - set(expected))
        wrong = sorted(suffix for suffix in set(members) & set(expected)
                       if components[members[suffix]]["master"] != expected[suffix])
        if missing or extra or wrong:
            faults.append(f"{group}: missing {missing}, extra {extra}, wrong master {wrong}")
    check("complete groups", not faults,
          f"{len(groups)} groups of {len(expected)} cells ({', '.join(sorted(expected))})", faults)

    # Placed
    faults = [name for name in sorted(spares) if components[name]["status"] not in ("PLACED", "FIXED")]
    fixed = sum(1 for name in spares if components[name]["status"] == "FIXED")
    check("placed", not faults, f"{len(spares) - len(faults)} of {len(spares)} placed, {fixed} fixed", faults)

    # Every input on a tie of its own group and level
    faults = []
    tied = 0
    for group, members in sorted(groups.items()):
        for suffix, name in sorted(members.items()):
            if suffix not in levels:
                continue
            master = macros[components[name]["master"]]
            for pin, info in sorted(master["pins"].items()):
                if info["direction"] != "INPUT" or info["use"] in SUPPLY_USES:
                    continue
                net = pin_net.get((name, pin))
                if net is None:
                    faults.append(f"{name}/{pin} is open")
                    continue
                drivers = [(inst, term) for inst, term in design["nets"][net]
                           if direction(inst, term) in ("OUTPUT", "PORT", "INOUT")]
                tie = members.get(f"tie_{levels[suffix]}")
                if drivers != [(tie, pin_of_tie(macros, tie_of_level[levels[suffix]]))]:
                    named = ", ".join(f"port {term}" if inst == "PIN" else f"{inst}/{term}" for inst, term in drivers)
                    faults.append(f"{name}/{pin} on {net}, driven by {named or 'nothing'}, "
                                  f"not by its group's {levels[suffix]} tie")
                    continue
                tied += 1
    check("inputs tied", not faults, f"{tied} inputs on their group's ties", faults)

    # Tie nets feed their own group alone
    faults = []
    for group, members in sorted(groups.items()):
        own = set(members.values())
        for suffix in ("tie_high", "tie_low"):
            tie = members.get(suffix)
            if tie is None:
                continue
            net = pin_net.get((tie, pin_of_tie(macros, components[tie]["master"])))
            if net is None:
                faults.append(f"{tie} drives nothing")
                continue
            others = [f"{inst}/{pin}" for inst, pin in design["nets"][net] if inst not in own]
            if others:
                faults.append(f"{net} also reaches {', '.join(others[:3])}")
    check("tie nets private", not faults, "each group's ties reach that group alone", faults)

    # Flop clocks tied low
    faults = []
    flops = 0
    for name in sorted(spares):
        master = macros[components[name]["master"]]
        for pin, info in master["pins"].items():
            if info["use"] != "CLOCK" or info["direction"] != "INPUT":
                continue
            flops += 1
            net = pin_net.get((name, pin))
            drivers = [f"port {term}" if inst == "PIN" else components[inst]["master"]
                       for inst, term in design["nets"].get(net, [])
                       if direction(inst, term) in ("OUTPUT", "PORT", "INOUT")]
            if drivers != [values["tie_low"]]:
                faults.append(f"{name}/{pin} on {net}, driven by {', '.join(drivers) or 'nothing'}")
    check("flop clocks tied low", flops > 0 and not faults, f"{flops} spare flops", faults)

    # Off every scan chain
    stitched = {member for chain in chains.values() for member in chain["members"]}
    faults = sorted(name for name in spares if name.replace("\\", "") in stitched)
    check("off scan chains", not faults, f"{len(chains)} chains, {len(stitched)} registers", faults)

    # Number of groups and share of the level's cells
    own = [name for name, entry in components.items()
           if macros[entry["master"]]["class"] != "BLOCK" and not entry["master"].startswith(PHYSICAL)
           and name not in spares]
    share = len(spares) / len(own) if own else 0.0
    low, high = values["groups"]
    share_low, share_high = values["share"]
    check("number of groups", low <= len(groups) <= high, f"{len(groups)}, target {low} to {high}")
    check("share of cells", share_low <= share <= share_high,
          f"{len(spares)} of {len(own)} own cells, {100 * share:.2f}%, target {100 * share_low:.1f} to "
          f"{100 * share_high:.1f}%")

    # Group centres and their spread on the grid
    pitch_x, pitch_y = values["pitch"]
    centres = {}
    faults = []
    widest = 0.0
    for group, members in sorted(groups.items()):
        boxes = [box(components[name], macros, dbu) for name in members.values() if components[name]["at"]]
        if not boxes:
            continue
        centre = (sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes), sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes))
        centres[group] = centre
        for b in boxes:
            reach = math.hypot(((b[0] + b[2]) / 2 - centre[0]) / pitch_x, ((b[1] + b[3]) / 2 - centre[1]) / pitch_y)
            widest = max(widest, reach)
            if reach > CLUSTER_LIMIT:
                faults.append(f"{group}: a cell {reach:.2f} pitch from the group's centre")
    check("compact groups", not faults, f"farthest cell {widest:.2f} pitch from its group's centre, limit {CLUSTER_LIMIT}", faults)

    faults = []
    nearest = math.inf
    names = sorted(centres)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            distance = math.hypot((centres[first][0] - centres[second][0]) / pitch_x,
                                  (centres[first][1] - centres[second][1]) / pitch_y)
            nearest = min(nearest, distance)
            if distance < SPREAD_LIMIT:
                faults.append(f"{first} and {second} {distance:.2f} pitch apart")
    check("spread on the grid", len(centres) > 1 and not faults,
          f"nearest groups {nearest:.2f} pitch apart, limit {SPREAD_LIMIT} (pitch {pitch_x} x {pitch_y} um)", faults)

    # Inside the area, clear of macros, halos and placement blockages
    x0 = min(row[0] for row in design["rows"]) / dbu
    y0 = min(row[1] for row in design["rows"]) / dbu
    x1 = max(row[0] + row[2] for row in design["rows"]) / dbu
    y1 = max(row[1] for row in design["rows"]) / dbu + values["row_height"]
    area = values["area"].split()
    if area[0] == "north" and len(area) == 2:
        y0 = max(y0, design["die"][3] / dbu - float(area[1]))
    elif area != ["core"]:
        raise CheckError(f"spare area {values['area']} is neither core nor north HEIGHT")
    halo = values["halo"]
    keepouts = []
    for name, entry in components.items():
        if macros[entry["master"]]["class"] == "BLOCK" and entry["at"]:
            b = box(entry, macros, dbu)
            keepouts.append((name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)))
    keepouts += [("placement blockage", tuple(value / dbu for value in rect)) for rect in design["blockages"]]
    faults = []
    for name in sorted(spares):
        if not components[name]["at"]:
            continue
        b = box(components[name], macros, dbu)
        if b[0] < x0 - 1e-6 or b[1] < y0 - 1e-6 or b[2] > x1 + 1e-6 or b[3] > y1 + 1e-6:
            faults.append(f"{name} outside the area")
        for keepout, rect in keepouts:
            if overlaps(b, rect):
                faults.append(f"{name} on {keepout}")
    check("clear of keep-outs", not faults,
          f"area {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um, {len(keepouts)} keep-outs, macro halo {halo} um", faults)

    # Counts and area
    print(f"{'kind':<10} {'master':<24} {'cells':>6} {'area_um2':>9}")
    by_master = Counter(components[name]["master"] for name in spares)
    sizes = {master: macros[master]["size"][0] * macros[master]["size"][1] for master in by_master}
    kinds = Counter()
    for members in groups.values():
        for suffix, name in members.items():
            kinds[(re.sub(r"\d+$", "", suffix), components[name]["master"])] += 1
    for (kind, master), count in sorted(kinds.items()):
        print(f"{kind:<10} {master:<24} {count:>6} {count * sizes[master]:>9.2f}")
    spare_area = sum(sizes[components[name]["master"]] for name in spares)
    print(f"{'total':<10} {len(groups):>10} groups {'':<6} {len(spares):>6} {spare_area:>9.2f}")

    row_area = sum(row[2] / dbu * values["row_height"] for row in design["rows"])
    cell_area = sum(macros[entry["master"]]["size"][0] * macros[entry["master"]]["size"][1]
                    for entry in components.values()
                    if macros[entry["master"]]["class"] != "BLOCK" and not entry["master"].startswith(FILLERS))
    print(f"utilization of {row_area:.0f} um2 of rows: {100 * (cell_area - spare_area) / row_area:.2f}% without "
          f"spares, {100 * cell_area / row_area:.2f}% with them (+{100 * spare_area / row_area:.2f} points)\n")

    width = max(len(name) for name, _, _, _ in results)
    for name, passed, detail, faults in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}")
        for fault in faults[:arguments.faults]:
            print(f"      {fault}")
        if len(faults) > arguments.faults:
            print(f"      and {len(faults) - arguments.faults} more")
    return all(passed for _, passed, _, _ in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True, help="spare list written with the groups")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--array", default="spare", help="settings array of the level's spares")
    parser.add_argument("--kit", default="flow/common/kit.tcl")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro of the level")
    parser.add_argument("--faults", type=int, default=8, help="faults printed for each check")
    arguments = parser.parse_args()
    try:
        passed = run(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"\ncheck_spares: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
