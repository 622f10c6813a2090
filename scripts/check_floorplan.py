#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py    Placed or routed tile against floorplan and scan targets
# ---------------------------------------------------------------------------
"""Hold a placed or routed tile DEF and its flow settings to the floorplan and
scan targets. Any file that is missing and any line that is not understood is
a failure, never a pass."""

import argparse
import os
import re
import subprocess
import sys

# Targets of the specification for the tile
TARGET_UTILIZATION = 0.64
START_TOLERANCE = 0.01
TARGET_ASPECT = 1.5
TARGET_TOP_LAYER = "M6"
TARGET_CHAIN_LENGTH = 1500
TARGET_CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "ring_clk"}

ASPECT_TOLERANCE = 0.01
EDGE_TOLERANCE = 0.5
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FILLERS = ("FILLER", "DECAP")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
WIRE_WORDS = {"(", ")", "NEW", "RECT", "MASK", "VIRTUAL", "+", "SHAPE", "STYLE", "TAPER", "TAPERRULE"}


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# ---------------------------------------------------------------------------
# Settings and kit, read by Tcl itself
# ---------------------------------------------------------------------------

def read_settings(settings, kit):
    read_text(settings)
    read_text(kit)
    script = (
        f"source {{{kit}}}\nsource {{{settings}}}\n"
        "foreach array {synth floorplan scan pdn place route} {\n"
        "  foreach key [lsort [array names $array]] {\n"
        "    puts \"$array\\t$key\\t[string map {\\n { }} [set ${array}($key)]]\"\n"
        "  }\n"
        "}\n"
        "puts \"kit\\tlefs\\t[kit_cell_lefs $synth(vt)]\"\n"
        "puts \"kit\\trow_height\\t$kit(row_height)\"\n"
        "puts \"kit\\ttech_lef\\t$kit(tech_lef)\"\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings do not load: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        parts = line.split("\t")
        if len(parts) != 3:
            raise CheckError(f"unparsed settings line: {line}")
        values[(parts[0], parts[1])] = parts[2]
    return values


def setting(values, array, key):
    if (array, key) not in values:
        raise CheckError(f"setting {array}({key}) is missing")
    return values[(array, key)]


def lef_vias(path):
    vias = {}
    via = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif via and words[:1] == ["LAYER"] and len(words) >= 2:
            layer = words[1].rstrip(";")
            if layer in LAYERS:
                vias[via].add(layer)
        elif via and words[:2] == ["END", via]:
            via = None
    if not vias:
        raise CheckError(f"no vias in {path}")
    return vias


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
                macro = None
    return sizes


# ---------------------------------------------------------------------------
# Port edges from the interface document's tile table
# ---------------------------------------------------------------------------

def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


def port_edges(interface):
    lines = read_text(interface).splitlines()
    try:
        start = lines.index("1.2 Tile (gv_tile)")
    except ValueError:
        raise CheckError("no tile port table in the interface document")
    rules = [index for index in range(start, len(lines)) if lines[index].startswith("====")]
    if len(rules) < 3:
        raise CheckError("tile port table has no end")
    edges = {}
    for line in lines[rules[1] + 1:rules[2]]:
        match = re.fullmatch(r"``([\w\[\]:]+)``\s+(in|out)\s+\S+\s+(south|north|west|east)\s+.*", line)
        if not match:
            raise CheckError(f"unparsed port line: {line}")
        for port in expand(match.group(1)):
            edges[port] = match.group(3)
    return edges


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def statements(text):
    tokens = text.split()
    index = 0
    while index < len(tokens):
        if tokens[index] == "END":
            yield tokens[index:index + 2]
            index += 2
            continue
        end = index
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise CheckError(f"statement without end: {' '.join(tokens[index:index + 8])}")
        yield tokens[index:end]
        index = end + 1


def placement(words):
    for key in ("PLACED", "FIXED", "COVER"):
        if key in words:
            at = words.index(key)
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise CheckError(f"unparsed placement: {' '.join(words)}")
            return int(words[at + 2]), int(words[at + 3])
    return None


def wire_layers(words, vias):
    """Metal layers of a net's wires and of the vias placed on them."""
    layers = set()
    for at, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD", "NOSHIELD") and words[at + 1] != "(":
            layers.add(words[at + 1])
        elif word == ")" and words[at + 1] not in WIRE_WORDS and not words[at + 1].lstrip("-").isdigit():
            if words[at + 1] not in vias:
                raise CheckError(f"unknown via {words[at + 1]} in net {words[1]}")
            layers |= vias[words[at + 1]]
    return layers


def read_def(path, vias, placed=True):
    """Read a DEF. With placed False, components may lack a location, as in
    the floorplan's DEF."""
    vias = dict(vias)
    design = {"components": {}, "pins": {}, "rows": [], "wire_layers": set(), "supply_layers": set()}
    section = None
    simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"}
    sections = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
                "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"}
    for words in statements(read_text(path)):
        head = words[0]
        if head == "END":
            if words[1] == "DESIGN":
                design["complete"] = True
            elif words[1] != section:
                raise CheckError(f"unexpected END {words[1]}")
            section = None
        elif section == "PROPERTYDEFINITIONS" or (section and head == "-" and len(words) > 1):
            if section == "COMPONENTS":
                where = placement(words)
                if where is None and placed:
                    raise CheckError(f"component {words[1]} is not placed")
                design["components"][words[1]] = (words[2], where)
            elif section == "VIAS":
                if "LAYERS" in words:
                    at = words.index("LAYERS")
                    vias[words[1]] = {layer for layer in words[at + 1:at + 4] if layer in LAYERS}
                else:
                    vias[words[1]] = {words[at + 1] for at, word in enumerate(words[:-1])
                                      if word in ("RECT", "POLYGON") and words[at + 1] in LAYERS}
                if not vias[words[1]]:
                    raise CheckError(f"via {words[1]} has no metal layer")
            elif section == "PINS":
                layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                design["pins"][words[1]] = (use, layers, placement(words))
            elif section == "NETS":
                design["wire_layers"] |= wire_layers(words, vias)
            elif section == "SPECIALNETS":
                design["supply_layers"] |= wire_layers(words, vias)
        elif section:
            raise CheckError(f"unparsed line in {section}: {' '.join(words[:8])}")
        elif head in sections:
            section = head
        elif head in simple:
            pass
        elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif head == "DIEAREA" and len(words) == 9:
            design["die"] = [int(words[at]) for at in (2, 3, 6, 7)]
        elif head == "ROW" and "DO" in words:
            at = words.index("DO")
            step = int(words[words.index("STEP") + 1])
            design["rows"].append(int(words[at + 1]) * step)
        else:
            raise CheckError(f"unparsed line: {' '.join(words[:8])}")
    for key in ("complete", "units", "die"):
        if key not in design:
            raise CheckError(f"DEF has no {key}")
    return design


def read_chains(path):
    chains = {}
    chain = None
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        if match:
            chain = int(match.group(1))
            chains[chain] = {"clock": match.group(2), "length": int(match.group(3)), "members": []}
        elif re.fullmatch(r"  \S+", line) and chain is not None:
            chains[chain]["members"].append(line.strip().replace("\\", ""))
        else:
            raise CheckError(f"unparsed chain line: {line}")
    return chains


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def layer_index(name):
    if name not in LAYERS:
        raise CheckError(f"unknown layer {name}")
    return LAYERS.index(name)


def run(arguments):
    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))

    values = read_settings(arguments.settings, arguments.kit)
    sizes = macro_sizes(setting(values, "kit", "lefs").split())
    row_height = float(setting(values, "kit", "row_height"))
    vias = lef_vias(setting(values, "kit", "tech_lef"))
    design = read_def(arguments.def_file, vias)
    chains = read_chains(arguments.chains)
    synchronizers = read_text(arguments.synchronizers).split()
    edges = port_edges(arguments.interface)
    dbu = design["units"]

    # Outline
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    check("outline 3:2", abs(aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE,
          f"{(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, {aspect:.3f}")
    check("aspect setting", float(setting(values, "floorplan", "aspect")) == TARGET_ASPECT,
          setting(values, "floorplan", "aspect"))

    # Utilization, taps counted as at placement, fillers and decaps not
    missing = {master for master, _ in design["components"].values() if master not in sizes}
    if missing:
        raise CheckError(f"no size for {sorted(missing)[:3]}")
    cell_area = sum(sizes[master] for master, _ in design["components"].values() if not master.startswith(FILLERS))
    core_area = sum(width / dbu * row_height for width in design["rows"])
    utilization = cell_area / core_area
    stage = "route" if arguments.routed else "place"
    ceiling = float(setting(values, stage, "max_utilization"))
    check("utilization setting", float(setting(values, "floorplan", "utilization")) == TARGET_UTILIZATION,
          setting(values, "floorplan", "utilization"))
    check("cell utilization", TARGET_UTILIZATION <= utilization <= ceiling,
          f"{100 * utilization:.1f}% of {core_area:.0f} um2, window {100 * TARGET_UTILIZATION:.0f} to {100 * ceiling:.0f}%"
          f" ({stage} ceiling)")

    # Starting utilization, with the growth of the scan swap
    if arguments.floorplan_def:
        start = read_def(arguments.floorplan_def, vias, placed=False)
        start_core = sum(width / start["units"] * row_height for width in start["rows"])
        start_area = 0.0
        for name, (master, _) in start["components"].items():
            if master.startswith(PHYSICAL):
                continue
            twin = re.sub(r"^DFFHQNx([123])_", r"SDFHx\1_", master)
            plain = name.replace("\\", "")
            if any(plain.startswith(prefix + ".") for prefix in synchronizers):
                twin = master
            for kind in (master, twin):
                if kind not in sizes:
                    raise CheckError(f"no size for {kind}")
            start_area += sizes[twin]
        start_utilization = start_area / start_core
        check("starting utilization", abs(start_utilization - TARGET_UTILIZATION) <= START_TOLERANCE,
              f"{100 * start_utilization:.1f}% of {start_core:.0f} um2, target {100 * TARGET_UTILIZATION:.0f}%"
              f" +/- {100 * START_TOLERANCE:.0f}")

    # Pin sides and layers
    layers = {"south": setting(values, "floorplan", "pin_layer_ns"),
              "north": setting(values, "floorplan", "pin_layer_ns"),
              "west": setting(values, "floorplan", "pin_layer_ew"),
              "east": setting(values, "floorplan", "pin_layer_ew")}
    wrong = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin[0] not in ("POWER", "GROUND")}
    for name, (use, pin_layers, where) in signal_pins.items():
        if where is None or len(pin_layers) != 1:
            wrong.append(f"{name} unplaced")
            continue
        x, y = where
        near = {"south": abs(y - y0), "north": abs(y1 - y), "west": abs(x - x0), "east": abs(x1 - x)}
        side = min(near, key=near.get)
        if near[side] > EDGE_TOLERANCE * dbu or edges.get(name) != side or pin_layers[0] != layers[side]:
            wrong.append(f"{name} on {side} {pin_layers[0]}, wanted {edges.get(name)}")
    missing_pins = sorted(set(edges) - set(signal_pins))
    check("pin sides", not wrong and not missing_pins,
          f"{len(signal_pins)} pins" + "".join(f"; {entry}" for entry in (wrong + missing_pins)[:5]))

    # Routing layers
    top = layer_index(TARGET_TOP_LAYER)
    flow_layers = [setting(values, "place", "layers").split("-")[1],
                   setting(values, "place", "clock_layers").split("-")[1],
                   setting(values, "pdn", "pin_layer"), layers["south"], layers["west"]]
    used = set(flow_layers) | design["wire_layers"] | design["supply_layers"]
    used |= {layer for _, pin_layers, _ in design["pins"].values() for layer in pin_layers}
    high = sorted(layer for layer in used if layer_index(layer) > top)
    check("routing layers", not high, f"up to {max(used, key=layer_index)}, limit {TARGET_TOP_LAYER}")
    supply_pins = {layer for use, pin_layers, _ in design["pins"].values() if use in ("POWER", "GROUND")
                   for layer in pin_layers}
    check("supply pins", supply_pins == {setting(values, "pdn", "pin_layer")}, " ".join(sorted(supply_pins)))

    # Scan chains
    scan_cells = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")}
    stitched = [member for chain in chains.values() for member in chain["members"]]
    places = {name.replace("\\", ""): where for name, (_, where) in design["components"].items()}
    check("chain numbers", {index: chain["clock"] for index, chain in chains.items()} == TARGET_CHAINS,
          " ".join(f"{index}:{chain['clock']}" for index, chain in sorted(chains.items())))
    longest = max((chain["length"] for chain in chains.values()), default=0)
    check("chain length", longest <= TARGET_CHAIN_LENGTH and
          all(chain["length"] == len(chain["members"]) for chain in chains.values()),
          f"longest {longest}, limit {TARGET_CHAIN_LENGTH}")
    check("chain coverage", len(stitched) == len(set(stitched)) and
          {name.replace("\\", "") for name in scan_cells} == set(stitched),
          f"{len(stitched)} stitched of {len(scan_cells)} scan registers")
    on_sync = [name for name in stitched if any(name.startswith(prefix + ".") for prefix in synchronizers)]
    check("no synchronizer", not on_sync, f"{len(on_sync)} synchronizer registers on chains")
    backwards = [index for index, chain in chains.items() if chain["members"] and
                 places[chain["members"][0]][0] > places[chain["members"][-1]][0]]
    check("west to east", not backwards, f"chains running east to west: {backwards}")

    width = max(len(name) for name, _, _ in results)
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}")
    return all(passed for _, passed, _ in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--kit", default="flow/common/kit.tcl")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--routed", action="store_true", help="hold the DEF to the routed ceiling")
    arguments = parser.parse_args()
    try:
        passed = run(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
