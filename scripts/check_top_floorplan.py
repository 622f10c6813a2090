#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_top_floorplan.py    Placed or routed top against its floorplan targets
# ---------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIGNAL_TOP = "M7"
SUPPLY_ONLY = ("M8", "M9")
MAX_CHANNEL_UM = 10.0
MAX_UTILIZATION = 0.70
TILE_COUNT = 8
TILE_COLUMNS = 4
SRAM_ROLES = ("tag", "log0", "log1")
UPRIGHT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
SRAM_ORIENTS = ("R0", "MY")
TILE_ORIENT = "R0"
WIRE_WORDS = {"(", ")", "NEW", "RECT", "MASK", "VIRTUAL", "+", "SHAPE", "STYLE", "TAPER", "TAPERRULE", ";"}
ALL_ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FILL_PREFIXES = ("FILLER", "DECAP")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

SET_LINE = re.compile(r"^set\s+(\w+)(?:\((\w+)\))?\s+(\{[^{}]*\}|\S+)\s*$")


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = SET_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: line not understood: {line}")
            array, key, value = match.groups()
            if value.startswith("{"):
                value = value[1:-1].split()
            settings[f"{array}({key})" if key else array] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"settings lack {name}")
    return settings[name]


# ---------------------------------------------------------------------------
# LEF sizes
# ---------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def read_lef_vias(path):
    vias = {}
    via = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                vias[via] = set()
            elif via and len(words) >= 2 and words[0] == "LAYER" and words[1].rstrip(";") in LAYERS:
                vias[via].add(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
    if not vias:
        raise CheckError(f"no vias in {path}")
    return vias


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

COMPONENT = re.compile(
    r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
    r"(?: \+ HALO (?:SOFT )?-?\d+ -?\d+ -?\d+ -?\d+)? ;$")
PIN_LAYER = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)(?: ;)?$")
ROUTE_LAYER = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\b")


def section(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index + 1
        elif start is not None and line.strip() == f"END {name}":
            return lines[start:index]
    raise CheckError(f"DEF has no {name} section")


def statements(lines):
    text = []
    for line in lines:
        line = line.strip()
        if not line:
            continue
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise CheckError(f"DEF statement not closed: {' '.join(text)[:80]}")


def route_layers(text, vias):
    """Metal layers of a net's wires and of the vias placed on them."""
    layers = set(ROUTE_LAYER.findall(text))
    words = text.split()
    for at, word in enumerate(words[:-1]):
        following = words[at + 1]
        if word == ")" and following not in WIRE_WORDS and not following.lstrip("-").isdigit():
            if following not in vias:
                raise CheckError(f"unknown via {following} in net {words[1]}")
            layers |= vias[following]
    return layers


def read_def(path, vias):
    with open(path) as stream:
        lines = stream.read().splitlines()
    vias = dict(vias)
    design = {"units": None, "die": None, "components": {}, "pins": {}, "signal_layers": set(),
              "supply_layers": {}}
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise CheckError(f"DIEAREA not understood: {line}")
            design["die"] = numbers
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(design["units"])
    design["die"] = [value / scale for value in design["die"]]

    for text in statements(section(lines, "COMPONENTS")):
        match = COMPONENT.match(text)
        if not match:
            raise CheckError(f"component not understood: {text[:100]}")
        name, master, status, x, y, orient = match.groups()
        if orient is not None and orient not in ALL_ORIENTS:
            raise CheckError(f"component {name}: orientation {orient} not understood")
        design["components"][name] = {
            "master": master, "status": status, "orient": orient,
            "x": int(x) / scale if x else None, "y": int(y) / scale if y else None}

    for text in statements(section(lines, "PINS")):
        parts = [part.strip() for part in re.split(r"(?=\+ (?:NET|DIRECTION|USE|PORT|LAYER|PLACED|FIXED|COVER|SPECIAL)\b)", text)]
        head = parts[0]
        match = re.match(r"^- (\S+)$", head)
        if not match:
            raise CheckError(f"pin not understood: {text[:100]}")
        pin = {"name": match.group(1), "layer": None, "x": None, "y": None, "use": "SIGNAL"}
        for part in parts[1:]:
            part = part.rstrip(";").strip()
            if part.startswith("+ LAYER"):
                layer = PIN_LAYER.match(part)
                if not layer:
                    raise CheckError(f"pin {pin['name']}: layer not understood: {part}")
                pin["layer"] = layer.group(1)
            elif part.startswith(("+ PLACED", "+ FIXED", "+ COVER")):
                place = PIN_PLACE.match(part)
                if not place:
                    raise CheckError(f"pin {pin['name']}: place not understood: {part}")
                pin["x"] = int(place.group(2)) / scale
                pin["y"] = int(place.group(3)) / scale
            elif part.startswith("+ USE"):
                pin["use"] = part.split()[2]
            elif not part.startswith(("+ NET", "+ DIRECTION", "+ PORT", "+ SPECIAL")):
                raise CheckError(f"pin {pin['name']}: field not understood: {part}")
        design["pins"][pin["name"]] = pin

    if any(line.startswith("VIAS ") for line in lines):
        for text in statements(section(lines, "VIAS")):
            words = text.split()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = {layer for layer in words[at + 1:at + 4] if layer in LAYERS}
            else:
                layers = {words[at + 1] for at, word in enumerate(words[:-1]) if word == "RECT" and words[at + 1] in LAYERS}
            if words[0] != "-" or not layers:
                raise CheckError(f"via not understood: {text[:100]}")
            vias[words[1]] = layers
    if any(line.startswith("SPECIALNETS ") for line in lines):
        for text in statements(section(lines, "SPECIALNETS")):
            match = re.search(r"\+ USE (\w+)", text)
            use = match.group(1) if match else "SIGNAL"
            for layer in route_layers(text, vias):
                design["supply_layers"].setdefault(layer, set()).add(use)
    if any(line.startswith("NETS ") for line in lines):
        for text in statements(section(lines, "NETS")):
            design["signal_layers"].update(route_layers(text, vias))
    return design


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    chain = None
    with open(path) as stream:
        for line in stream.read().splitlines():
            match = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
            if match:
                chain = int(match.group(1))
                if chain in chains:
                    raise CheckError(f"chain {chain} is listed twice")
                chains[chain] = {"clock": match.group(2), "length": int(match.group(3)), "members": []}
            elif re.fullmatch(r"  \S+", line) and chain is not None:
                chains[chain]["members"].append(line.strip().replace("\\", ""))
            else:
                raise CheckError(f"chain line not understood: {line}")
    return chains


def check_chains(chains, prefixes, settings, components):
    failures = []
    wanted = {int(chain): "clk" for chain in setting(settings, "scan(clk_chains)")}
    wanted[int(setting(settings, "scan(ring_chain)"))] = setting(settings, "scan(ring_clock)")
    found = {index: chain["clock"] for index, chain in chains.items()}
    if found != wanted:
        failures.append(f"chains {sorted(found.items())}, wanted {sorted(wanted.items())}")
    limit = int(setting(settings, "scan(max_length)"))
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["members"]):
            failures.append(f"chain {index} lists {len(chain['members'])} of {chain['length']} registers")
        if chain["length"] > limit:
            failures.append(f"chain {index} holds {chain['length']} registers, over {limit}")
    stitched = [member for chain in chains.values() for member in chain["members"]]
    if len(stitched) != len(set(stitched)):
        failures.append("a register is on two chains")
    scan_registers = {name.replace("\\", "") for name, comp in components.items() if comp["master"].startswith("SDFH")}
    if set(stitched) != scan_registers:
        failures.append(f"{len(scan_registers - set(stitched))} scan registers on no chain, "
                        f"{len(set(stitched) - scan_registers)} chain members not scan registers")
    excluded = prefixes + setting(settings, "scan(excluded)")
    on_excluded = [name for name in stitched if any(name.startswith(prefix + ".") for prefix in excluded)]
    if on_excluded:
        failures.append(f"{len(on_excluded)} synchronizer or TAP registers on chains, such as {on_excluded[0]}")
    return failures


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def layer_index(name):
    if name not in LAYERS:
        raise CheckError(f"layer {name} is not a routing layer")
    return LAYERS.index(name)


def check(args):
    failures = []
    for path in [args.def_file, args.settings, args.tile_lef, args.sram_lef, args.chains, args.synchronizers]:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    cell_lefs = sorted(glob.glob(os.path.join(args.cell_lefs, "asap7sc7p5t_28_*_1x_*.lef")))
    if not cell_lefs:
        raise CheckError(f"no cell LEFs in {args.cell_lefs}")
    tech_lefs = glob.glob(os.path.join(args.cell_lefs, "asap7_tech_*.lef"))
    if len(tech_lefs) != 1:
        raise CheckError(f"{len(tech_lefs)} technology LEFs in {args.cell_lefs}")

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes([args.tile_lef, args.sram_lef] + cell_lefs)
    design = read_def(args.def_file, read_lef_vias(tech_lefs[0]))
    tile_master = setting(settings, "floorplan(tile_master)")
    sram_master = setting(settings, "floorplan(sram_master)")
    for master in (tile_master, sram_master):
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")

    # Flow settings
    channel = float(setting(settings, "floorplan(channel)"))
    if channel > MAX_CHANNEL_UM:
        failures.append(f"settings: channel {channel} um over {MAX_CHANNEL_UM}")
    if setting(settings, "place(max_layer)") != SIGNAL_TOP:
        failures.append(f"settings: signals end at {settings['place(max_layer)']}, not {SIGNAL_TOP}")
    for name in ("place(min_layer)", "place(clock_min)", "floorplan(north_layer)", "floorplan(west_layer)"):
        if layer_index(setting(settings, name)) > layer_index(SIGNAL_TOP):
            failures.append(f"settings: {name} above {SIGNAL_TOP}")
    for layer in setting(settings, "floorplan(south_layers)"):
        if layer_index(layer) > layer_index(SIGNAL_TOP):
            failures.append(f"settings: south pin layer {layer} above {SIGNAL_TOP}")
    orients = setting(settings, "floorplan(sram_orient)")
    sram_orients = dict(zip(orients[0::2], orients[1::2]))
    if sorted(sram_orients) != sorted(SRAM_ROLES) or len(orients) != 2 * len(SRAM_ROLES):
        failures.append(f"settings: SRAM orientations {orients}")
    for role, orient in sram_orients.items():
        if orient not in SRAM_ORIENTS:
            failures.append(f"settings: SRAM {role} orientation {orient}, not {' or '.join(SRAM_ORIENTS)}")

    # Placement status
    components = design["components"]
    unplaced = [name for name, comp in components.items() if comp["status"] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    # Macros by role
    tiles = {}
    srams = {}
    for name, comp in components.items():
        if comp["master"] == tile_master:
            match = re.search(r"u_tile(\d+)$", name)
            if not match:
                raise CheckError(f"tile instance {name} has no index")
            tiles[int(match.group(1))] = comp
        elif comp["master"] == sram_master:
            match = re.search(r"u_sram_(tag|log0|log1)", name)
            if not match:
                raise CheckError(f"SRAM instance {name} has no role")
            srams[match.group(1)] = comp
    if sorted(tiles) != list(range(TILE_COUNT)):
        raise CheckError(f"tiles found: {sorted(tiles)}")
    if sorted(srams) != sorted(SRAM_ROLES):
        raise CheckError(f"SRAMs found: {sorted(srams)}")
    for role, sram in srams.items():
        orient = UPRIGHT.get(sram["orient"], sram["orient"])
        if orient not in SRAM_ORIENTS or orient != sram_orients.get(role):
            failures.append(f"SRAM {role} placed {orient}, setting {sram_orients.get(role)}")
    for index, tile in tiles.items():
        orient = UPRIGHT.get(tile["orient"], tile["orient"])
        if orient != TILE_ORIENT:
            failures.append(f"tile {index} placed {orient}, not {TILE_ORIENT}")

    # Orientation and extent of every macro; no ASAP7 layout can turn by 90 degrees
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    boxes = {}
    for name, comp in components.items():
        if classes.get(comp["master"]) != "BLOCK":
            continue
        if comp["orient"] not in UPRIGHT:
            failures.append(f"macro {name}: orientation {comp['orient']} is turned")
        width, height = sizes[comp["master"]]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        if box[0] < die_x0 or box[1] < die_y0 or box[2] > die_x1 or box[3] > die_y1:
            failures.append(f"macro {name} lies outside the die")
        for other, other_box in boxes.items():
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                failures.append(f"macros {name} and {other} overlap")
        boxes[name] = box
        comp["box"] = box

    # Tile rows and channels
    tile_width, tile_height = sizes[tile_master]
    rows = [[tiles[index] for index in range(row * TILE_COLUMNS, (row + 1) * TILE_COLUMNS)] for row in range(2)]
    channels = []
    for row_number, row in enumerate(rows):
        if len({tile["y"] for tile in row}) != 1:
            failures.append(f"tile row {row_number} is not level")
        for left, right in zip(row, row[1:]):
            gap = right["box"][0] - left["box"][2]
            channels.append(gap)
            if not 0 < gap <= MAX_CHANNEL_UM + 1e-6:
                failures.append(f"tile row {row_number}: channel of {gap:.3f} um")
    gap = rows[1][0]["box"][1] - rows[0][0]["box"][3]
    channels.append(gap)
    if not 0 < gap <= MAX_CHANNEL_UM + 1e-6:
        failures.append(f"channel between tile rows of {gap:.3f} um")
    for column in range(TILE_COLUMNS):
        if tiles[column]["x"] != tiles[column + TILE_COLUMNS]["x"]:
            failures.append(f"tiles {column} and {column + TILE_COLUMNS} are not in one column")
    band_bottom = max(tile["box"][3] for tile in tiles.values())
    for role, sram in srams.items():
        if sram["box"][1] < band_bottom:
            failures.append(f"SRAM {role} lies below the band")

    # Utilization of the area that macros leave free
    die_area = (die_x1 - die_x0) * (die_y1 - die_y0)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    cell_area = 0.0
    for name, comp in components.items():
        if classes.get(comp["master"]) == "BLOCK" or comp["master"].startswith(FILL_PREFIXES):
            continue
        if comp["master"] not in sizes:
            raise CheckError(f"no LEF size for {comp['master']}")
        width, height = sizes[comp["master"]]
        cell_area += width * height
    utilization = cell_area / (die_area - macro_area)
    if not 0 < utilization <= MAX_UTILIZATION:
        failures.append(f"utilization {utilization:.3f} of the free area, limit {MAX_UTILIZATION}")

    # Pins by edge and layer
    tolerance = 1.0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None or pin["layer"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        if layer_index(pin["layer"]) > layer_index(SIGNAL_TOP):
            failures.append(f"pin {name} on {pin['layer']}")
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                     "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        side = min(distances, key=distances.get)
        if distances[side] > tolerance:
            failures.append(f"pin {name} is not on an edge")
            continue
        if name.startswith("smp_"):
            wanted = "south"
        elif name.startswith("evt_"):
            wanted = "north"
        else:
            wanted = "west"
        if side != wanted:
            failures.append(f"pin {name} on the {side} edge, wanted {wanted}")
        if wanted == "south":
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            tile = bit // 96 if name.startswith("smp_data") else bit
            box = tiles[tile]["box"]
            if not box[0] - channel / 2 <= pin["x"] <= box[2] + channel / 2:
                failures.append(f"pin {name} is not under the column of tile {tile}")

    # Signal routing, and supplies alone on the top two layers
    for layer in sorted(design["signal_layers"]):
        if layer_index(layer) > layer_index(SIGNAL_TOP):
            failures.append(f"signal wires on {layer}")
    for layer, uses in sorted(design["supply_layers"].items()):
        if layer in SUPPLY_ONLY and not uses <= {"POWER", "GROUND"}:
            failures.append(f"special nets of use {' '.join(sorted(uses))} on {layer}")

    # Scan chains
    chains = read_chains(args.chains)
    with open(args.synchronizers) as stream:
        prefixes = stream.read().split()
    failures.extend(check_chains(chains, prefixes, settings, components))

    lengths = " ".join(f"{index}:{chain['length']}" for index, chain in sorted(chains.items()))
    signal_top = max(design["signal_layers"], key=layer_index, default="none")
    top_uses = set().union(*(design["supply_layers"].get(layer, set()) for layer in SUPPLY_ONLY))
    if design["signal_layers"] & set(SUPPLY_ONLY):
        top_uses.add("SIGNAL")
    top_uses = " ".join(sorted(top_uses)) or "nothing"
    placed = " ".join(f"{role} {UPRIGHT.get(srams[role]['orient'], srams[role]['orient'])}" for role in SRAM_ROLES)
    summary = (f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, utilization {utilization:.3f}, "
               f"{len(tiles)} tiles, {len(srams)} SRAMs, {len(design['pins'])} pins, chains {lengths}\n"
               f"channels {min(channels):.3f} to {max(channels):.3f} um, SRAMs {placed}, "
               f"signal wires up to {signal_top}, {' and '.join(SUPPLY_ONLY)} carry {top_uses}")
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description="Check the placed top against its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cell-lefs", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--synchronizers", required=True)
    args = parser.parse_args()
    try:
        failures, summary = check(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_top_floorplan: cannot check: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print(summary)
    print(f"check_top_floorplan: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
