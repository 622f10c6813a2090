#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py    Drop verdict across both levels, and its maps
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")


def fail(message, code=2):
    print(f"ir map: {message}")
    sys.exit(code)


# ---------------------------------------------------------------------------
# Tile figures
# ---------------------------------------------------------------------------

def tile_figures(args):
    path = Path(args.report)
    if not path.is_file():
        fail(f"missing {path}")
    report = json.loads(path.read_text())
    try:
        power_mw = report["figures"]["power_mw"]
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    except KeyError as error:
        fail(f"{path} has no {error}")
    lines = [f"power_mw {power_mw}"]
    for rail in RAILS:
        match = re.match(r"([0-9.]+) %", items.get(f"drop/{rail}", ""))
        if not match:
            fail(f"{path} has no drop figure for {rail}")
        lines.append(f"{rail}_pct {match.group(1)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"tile: {power_mw:.3f} mW, " + ", ".join(lines[1:]))


# ---------------------------------------------------------------------------
# Power by instance
# ---------------------------------------------------------------------------

# Cells of the top by name, the cells of each tile summed under the tile
def power_table(args):
    path = Path(args.json)
    if not path.is_file():
        fail(f"missing {path}")
    rows = {}
    for entry in json.loads(path.read_text()):
        name = entry["name"].replace("\\", "")
        level, _, inner = name.partition("/")
        key = level if inner else name
        row = rows.setdefault(key, [0.0, 0.0, 0.0, 0.0])
        for index, field in enumerate(("internal", "switching", "leakage", "total")):
            row[index] += float(entry[field])
    if not rows:
        fail(f"{path} holds no instance")
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += [f"{name}\t-\t" + "\t".join(f"{value:.6e}" for value in row) for name, row in rows.items()]
    Path(args.out).write_text("\n".join(lines) + "\n")
    total = sum(row[3] for row in rows.values())
    print(f"power: {total * 1e3:.3f} mW in {len(rows)} rows from {path}")


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

def read_facts(path):
    facts = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        facts[key] = value.split()
    return facts


def read_voltages(path, rail, supply):
    points = []
    with path.open() as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1e3))
    if not points:
        fail(f"{path} holds no voltage")
    return np.array(points)


def read_tile(facts):
    return dict(line.split() for line in Path(facts["tile_figures"][0]).read_text().splitlines())


def verdict(directory):
    facts = read_facts(directory / "drop.txt")
    supply = float(facts["supply"][0])
    limit_mv = float(facts["limit_pct"][0]) / 100 * supply * 1e3
    tile = read_tile(facts)
    tile_power_mw = float(tile["power_mw"])
    with (directory / "blocks.csv").open() as stream:
        blocks = list(csv.DictReader(stream))

    # A tile's own drop scales with its power, which already holds the margin.
    for block in blocks:
        for rail in RAILS:
            if not block[f"{rail}_mv"]:
                fail(f"no {rail} voltage at the power pins of {block['name']}", 1)
            top_mv = float(block[f"{rail}_mv"])
            inner_mv = 0.0
            if block["kind"] == "tile":
                inner_mv = float(tile[f"{rail}_pct"]) / 100 * supply * 1e3 * float(block["power_mw"]) / tile_power_mw
            block[f"{rail}_top"] = top_mv
            block[f"{rail}_inner"] = inner_mv
            block[f"{rail}_total"] = top_mv + inner_mv

    results = {}
    for rail in RAILS:
        drop_mv, x, y = (float(value) for value in facts[f"worst_{rail}"][:3])
        worst = (drop_mv, facts[f"worst_{rail}"][3], f"({x:.1f}, {y:.1f}) um", drop_mv, 0.0)
        for block in blocks:
            if block[f"{rail}_total"] > worst[0]:
                center = f"({(float(block['xmin']) + float(block['xmax'])) / 2:.1f}, " \
                         f"{(float(block['ymin']) + float(block['ymax'])) / 2:.1f}) um"
                worst = (block[f"{rail}_total"], block["name"], center, block[f"{rail}_top"], block[f"{rail}_inner"])
        results[rail] = worst
    return facts, supply, limit_mv, blocks, results


# ---------------------------------------------------------------------------
# Bump map and sign-off figures
# ---------------------------------------------------------------------------

def read_bumps(path):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open() as stream:
        bumps = [(row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])) for row in csv.DictReader(stream)]
    if not bumps:
        fail(f"{path} holds no bump")
    return bumps


def read_feeds(directory, rail):
    points = []
    for line in (directory / f"{rail}.vsrc").read_text().splitlines():
        x, y = (float(value) for value in line.split(",")[:2])
        points.append((x, y))
    return points


# Every feed point must lie under a pad of its own rail, and every pad must
# hold one, or the feed list is not of this bump map.
def check_feeds(directory, bumps):
    lines = []
    for rail in RAILS:
        pads = [(x, y, pad / 2) for net, x, y, pad in bumps if net == rail]
        feeds = read_feeds(directory, rail)
        stray = [point for point in feeds if not any(abs(point[0] - x) <= half and abs(point[1] - y) <= half
                                                     for x, y, half in pads)]
        unfed = [(x, y) for x, y, half in pads if not any(abs(px - x) <= half and abs(py - y) <= half
                                                          for px, py in feeds)]
        text = f"{rail} {len(feeds)} feed points under {len(pads)} pads"
        if stray:
            text += f", {len(stray)} under no pad, first at ({stray[0][0]:.2f}, {stray[0][1]:.2f})"
        if unfed:
            text += f", {len(unfed)} pads without a point, first at ({unfed[0][0]:.2f}, {unfed[0][1]:.2f})"
        lines.append((text, bool(stray or unfed)))
    return lines


def signoff_drop(path):
    report = json.loads(path.read_text())
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for rail in RAILS:
        match = re.match(r"([0-9.]+) %", items.get(f"drop/{rail}", ""))
        if not match:
            return None, None
        drops[rail] = float(match.group(1))
    return drops, report.get("figures", {}).get("power_mw")


# The map's figure for both levels against the two sign-off figures, each
# taken to the map's margin. The sign-off draws a tile's current at the
# middle of each supply strap, which adds a drop along the strap that a
# tile drawing over its whole strap does not have, so the map lies below.
def compare_signoff(facts, supply, results, top_report):
    tile = read_tile(facts)
    scale = float(facts["load_scale"][0])
    if top_report is None or not top_report.is_file():
        return [f"sign-off       not compared: no report of the top at {top_report}"]
    top, top_mw = signoff_drop(top_report)
    if top is None:
        return [f"sign-off       not compared: {top_report} has no drop figure of each rail"]
    load_mw = sum(float(facts[f"load_{kind}"][0]) for kind in ("top", "tile", "sram")) / scale
    power = f"{top_mw:.2f} mW" if isinstance(top_mw, (int, float)) else "no figure"
    lines = [f"sign-off       tile {facts['tile_figures'][0]}, top {top_report}",
             f"               top's power {power}, the map's {load_mw:.2f} mW at 1.0 x",
             f"               in % of the supply, not judged: the two sign-off figures at 1.0 x, their sum and the",
             f"               top's at {scale} x, and the map's for both levels and for the top alone",
             f"{'rail':<5} {'tile':>9} {'top':>9} {'sum_x':>9} {'map':>9} {'top_x':>9} {'map_top':>9}"]
    for rail in RAILS:
        tile_pct = float(tile[f"{rail}_pct"])
        sum_pct = scale * (tile_pct + top[rail])
        map_pct = 100 * results[rail][0] / (supply * 1e3)
        map_top = 100 * float(facts[f"worst_{rail}"][0]) / (supply * 1e3)
        lines.append(f"{rail:<5} {tile_pct:9.3f} {top[rail]:9.3f} {sum_pct:9.3f} {map_pct:9.3f} "
                     f"{scale * top[rail]:9.3f} {map_top:9.3f}")
    return lines


def write_report(directory, facts, supply, limit_mv, blocks, results, bumps, top_report):
    lines = [
        f"power source   {facts['power_source'][0]} ({float(facts['source_mw'][0]):.2f} mW in its table)",
        f"tile figures   {facts['tile_figures'][0]} ({float(facts['tile_mw'][0]):.3f} mW a tile at 1.0 x)",
        f"load scale     {facts['load_scale'][0]} x full load",
        f"loads          top cells {float(facts['load_top'][0]):.2f} mW, tiles {float(facts['load_tile'][0]):.2f} mW, "
        f"SRAMs {float(facts['load_sram'][0]):.2f} mW",
        f"cells          {facts['cells'][0]} with a row in the table, {facts['cells'][1]} logic cells without",
        f"feed points    VDD {facts['worst_VDD'][4]}, VSS {facts['worst_VSS'][4]}",
        "",
        f"{'rail':<5} {'worst_mv':>9} {'worst_pct':>9} {'limit_pct':>9} {'top_mv':>8} {'tile_mv':>8}  {'verdict':<7} place",
    ]
    failed = False
    for rail in RAILS:
        drop_mv, name, place, top_mv, inner_mv = results[rail]
        passed = drop_mv <= limit_mv
        failed |= not passed
        lines.append(f"{rail:<5} {drop_mv:9.3f} {100 * drop_mv / (supply * 1e3):9.3f} {float(facts['limit_pct'][0]):9.2f} "
                     f"{top_mv:8.3f} {inner_mv:8.3f}  {'PASS' if passed else 'FAIL':<7} {name} {place}")

    # A table of another layout misses many cells, which then draw nothing.
    powered, missing = (int(value) for value in facts["cells"])
    if missing > 0.01 * (powered + missing):
        failed = True
        lines.append(f"{missing} logic cells have no power, so the table is not of this layout")

    # Each tile draws its own run's power, which must cover what the top's
    # workload gives it where the table has the tile's cells.
    tile_mw = float(facts["tile_mw"][0])
    tables = [float(block["table_mw"]) for block in blocks if block["kind"] == "tile"]
    if max(tables, default=0.0) <= 0.0:
        lines.append("tile load      the table counts tiles apart, so the tile's own run is taken as its share")
    elif max(tables) > 1.05 * tile_mw:
        failed = True
        lines.append(f"tile load      the top's workload gives a tile {min(tables):.3f} to {max(tables):.3f} mW, "
                     f"over its own run's {tile_mw:.3f} mW, so the map is not at full load")
    else:
        lines.append(f"tile load      the top's workload gives a tile {min(tables):.3f} to {max(tables):.3f} mW, "
                     f"within 5% of its own run's {tile_mw:.3f} mW")

    lines.append("")
    for text, stale in check_feeds(directory, bumps):
        failed |= stale
        lines.append(f"bumps          {text}{'  FAIL' if stale else ''}")
    lines += [""] + compare_signoff(facts, supply, results, top_report)

    lines += ["", "blocks: top drop at the power pins and the tile's own drop, in mV",
              f"{'name':<22} {'power_mw':>9} {'table_mw':>9} {'VDD_top':>8} {'VDD_tile':>8} {'VSS_top':>8} {'VSS_tile':>8}"]
    for block in blocks:
        table = f"{float(block['table_mw']):9.3f}" if block["kind"] == "tile" else f"{'-':>9}"
        lines.append(f"{block['name']:<22} {float(block['power_mw']):9.3f} {table} "
                     f"{block['VDD_top']:8.3f} {block['VDD_inner']:8.3f} {block['VSS_top']:8.3f} {block['VSS_inner']:8.3f}")
    lines += ["", "FAIL" if failed else "PASS"]
    (directory / "ir_map.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failed


# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "%": "11000 11001 00010 00100 01000 10011 00011",
}
COLORS = np.array([[48, 18, 59], [40, 120, 240], [30, 200, 160], [170, 220, 50], [250, 190, 40], [220, 40, 20]], float)


def color(values):
    scaled = np.clip(values, 0.0, 1.0) * (len(COLORS) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(COLORS) - 2)
    part = (scaled - low)[..., None]
    return (COLORS[low] * (1 - part) + COLORS[low + 1] * part).astype(np.uint8)


def text(image, x, y, string, scale=2):
    for character in string:
        rows = GLYPHS[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 255
        x += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw(directory, rail, facts, supply, blocks, results, bumps, pixels_per_um, path):
    points = read_voltages(directory / f"{rail}.voltage.csv", rail, supply)
    die_width, die_height = (float(value) for value in facts["die"])
    top_mv = max(results[rail][0], 1e-6)
    margin, legend = 20, 150
    width = int(die_width * pixels_per_um) + 2 * margin + legend
    height = int(die_height * pixels_per_um) + 2 * margin
    image = np.full((height, width, 3), 20, np.uint8)

    def to_pixel(x, y):
        return margin + int(x * pixels_per_um), height - margin - 1 - int(y * pixels_per_um)

    x0, y0 = to_pixel(0, 0)
    x1, y1 = to_pixel(die_width, die_height)
    image[y1:y0 + 1, x0:x1 + 1] = 60

    # Cells by the worst drop in each pixel, spread a few pixels into the
    # gaps between rows and columns of cells
    field = np.full((y0 - y1 + 1, x1 - x0 + 1), np.nan)
    columns = np.clip((points[:, 0] * pixels_per_um).astype(int), 0, field.shape[1] - 1)
    rows = np.clip(field.shape[0] - 1 - (points[:, 1] * pixels_per_um).astype(int), 0, field.shape[0] - 1)
    np.fmax.at(field, (rows, columns), points[:, 2])
    for _ in range(4):
        padded = np.pad(field, 1, constant_values=np.nan)
        spread = field
        for dy, dx in ((0, 1), (2, 1), (1, 0), (1, 2)):
            spread = np.fmax(spread, padded[dy:dy + field.shape[0], dx:dx + field.shape[1]])
        field = np.where(np.isnan(field), spread, field)
    known = ~np.isnan(field)
    area = image[y1:y0 + 1, x0:x1 + 1]
    area[known] = color(field[known] / top_mv)

    # Tiles and SRAMs as blocks of their total drop
    for block in blocks:
        bx0, by0 = to_pixel(float(block["xmin"]), float(block["ymin"]))
        bx1, by1 = to_pixel(float(block["xmax"]), float(block["ymax"]))
        image[by1:by0 + 1, bx0:bx1 + 1] = color(np.array(block[f"{rail}_total"] / top_mv))
        image[by1:by0 + 1, [bx0, bx1]] = 230
        image[[by1, by0], bx0:bx1 + 1] = 230

    # Pads of the bump map, the other rail's dimmed, and the feed points
    for net, x, y, pad in bumps:
        bx0, by0 = to_pixel(x - pad / 2, y - pad / 2)
        bx1, by1 = to_pixel(x + pad / 2, y + pad / 2)
        bx0, bx1 = max(bx0, 0), min(bx1, width - 1)
        by1, by0 = max(by1, 0), min(by0, height - 1)
        shade = 255 if net == rail else 110
        image[by1:by0 + 1, [bx0, bx1]] = shade
        image[[by1, by0], bx0:bx1 + 1] = shade

    dot = 2 if pixels_per_um >= 2 else 1
    for x, y in read_feeds(directory, rail):
        px, py = to_pixel(x, y)
        image[py - dot:py + dot + 1, px - dot:px + dot + 1] = 255
        if dot > 1:
            image[py - 1:py + 2, px - 1:px + 2] = 0

    # Worst place, then the scale from no drop to the worst
    name = results[rail][1]
    worst = [block for block in blocks if block["name"] == name]
    if worst:
        wx = (float(worst[0]["xmin"]) + float(worst[0]["xmax"])) / 2
        wy = (float(worst[0]["ymin"]) + float(worst[0]["ymax"])) / 2
    else:
        wx, wy = float(facts[f"worst_{rail}"][1]), float(facts[f"worst_{rail}"][2])
    px, py = to_pixel(wx, wy)
    ring = np.hypot(*np.ogrid[-12:13, -12:13])
    ys, xs = np.nonzero((ring >= 9) & (ring <= 11))
    inside = (py + ys - 12 >= 0) & (py + ys - 12 < height) & (px + xs - 12 >= 0) & (px + xs - 12 < width)
    image[py + ys[inside] - 12, px + xs[inside] - 12] = 255

    bar_x = width - legend + 16
    bar_top, bar_bottom = margin + 40, height - margin - 16
    steps = np.linspace(1.0, 0.0, bar_bottom - bar_top)
    image[bar_top:bar_bottom, bar_x:bar_x + 20] = color(steps)[:, None, :]
    text(image, bar_x, margin, rail)
    text(image, bar_x + 28, bar_top, f"{top_mv:.2f}")
    text(image, bar_x + 28, bar_top + 20, "mV")
    text(image, bar_x + 28, bar_bottom - 14, "0")
    write_png(path, image)


def read_run(directory):
    for name in ("drop.txt", "blocks.csv", "VDD.voltage.csv", "VSS.voltage.csv", "VDD.vsrc", "VSS.vsrc"):
        if not (directory / name).is_file():
            fail(f"missing {directory / name}")
    return verdict(directory)


def drop_map(args):
    directory = Path(args.dir)
    bumps = read_bumps(Path(args.bumps))
    facts, supply, limit_mv, blocks, results = read_run(directory)
    top_report = Path(args.top_report) if args.top_report else None
    failed = write_report(directory, facts, supply, limit_mv, blocks, results, bumps, top_report)
    for rail in RAILS:
        draw(directory, rail, facts, supply, blocks, results, bumps, args.scale, directory / f"{rail}.png")
    sys.exit(1 if failed else 0)


# Smaller copies for the documents, named PREFIX + rail
def pictures(args):
    directory = Path(args.dir)
    bumps = read_bumps(Path(args.bumps))
    facts, supply, limit_mv, blocks, results = read_run(directory)
    for rail in RAILS:
        path = Path(f"{args.prefix}{rail}.png")
        path.parent.mkdir(parents=True, exist_ok=True)
        draw(directory, rail, facts, supply, blocks, results, bumps, args.scale, path)
        print(f"wrote {path}")


# One level's own drop from its sign-off run's voltages, fed at its pins
def level_pictures(args):
    directory = Path(args.dir)
    header = Path(args.def_file).read_text()[:20000]
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
    if not units or not die:
        fail(f"{args.def_file}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / scale
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    margin, legend = 20, 150
    for rail in RAILS:
        points = read_voltages(directory / f"{rail}.voltage.csv", rail, args.supply)
        top_mv = max(float(points[:, 2].max()), 1e-6)
        width = int(die_width * args.scale) + 2 * margin + legend
        height = int(die_height * args.scale) + 2 * margin
        image = np.full((height, width, 3), 20, np.uint8)
        field = np.full((int(die_height * args.scale) + 1, int(die_width * args.scale) + 1), np.nan)
        columns = np.clip((points[:, 0] * args.scale).astype(int), 0, field.shape[1] - 1)
        rows = np.clip(field.shape[0] - 1 - (points[:, 1] * args.scale).astype(int), 0, field.shape[0] - 1)
        np.fmax.at(field, (rows, columns), points[:, 2])
        for _ in range(3):
            padded = np.pad(field, 1, constant_values=np.nan)
            spread = field
            for dy, dx in ((0, 1), (2, 1), (1, 0), (1, 2)):
                spread = np.fmax(spread, padded[dy:dy + field.shape[0], dx:dx + field.shape[1]])
            field = np.where(np.isnan(field), spread, field)
        known = ~np.isnan(field)
        area = image[margin:margin + field.shape[0], margin:margin + field.shape[1]]
        area[:] = 60
        area[known] = color(field[known] / top_mv)
        bar_x = width - legend + 16
        bar_top, bar_bottom = margin + 40, height - margin - 16
        steps = np.linspace(1.0, 0.0, bar_bottom - bar_top)
        image[bar_top:bar_bottom, bar_x:bar_x + 20] = color(steps)[:, None, :]
        text(image, bar_x, margin, rail)
        text(image, bar_x + 28, bar_top, f"{top_mv:.2f}")
        text(image, bar_x + 28, bar_top + 20, "mV")
        text(image, bar_x + 28, bar_bottom - 14, "0")
        path = Path(f"{args.prefix}{rail}.png")
        path.parent.mkdir(parents=True, exist_ok=True)
        write_png(path, image)
        print(f"wrote {path}: worst {top_mv:.2f} mV, {100 * top_mv / (args.supply * 1e3):.3f}% of the supply")


def main():
    parser = argparse.ArgumentParser(description="Drop verdict across both levels, and its maps")
    commands = parser.add_subparsers(dest="command", required=True)
    tile = commands.add_parser("tile", help="power and drop of the tile's own sign-off run")
    tile.add_argument("--report", required=True)
    tile.add_argument("--out", required=True)
    tile.set_defaults(run=tile_figures)
    table = commands.add_parser("power", help="table of instance power from the power session")
    table.add_argument("--json", required=True)
    table.add_argument("--out", required=True)
    table.set_defaults(run=power_table)
    drop = commands.add_parser("map", help="verdict and pictures from the drop run")
    drop.add_argument("--dir", required=True)
    drop.add_argument("--bumps", required=True, help="bump map, net,x_um,y_um,pad_um")
    drop.add_argument("--top-report", help="the top's sign-off report, for the comparison")
    drop.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    drop.set_defaults(run=drop_map)
    level = commands.add_parser("level-pictures", help="pictures of one level's own drop, one a rail")
    level.add_argument("--dir", required=True, help="folder of VDD.voltage.csv and VSS.voltage.csv")
    level.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die")
    level.add_argument("--supply", type=float, default=0.7)
    level.add_argument("--prefix", required=True, help="path of each picture but its rail and .png")
    level.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    level.set_defaults(run=level_pictures)

    picture = commands.add_parser("pictures", help="pictures of a finished drop run, one a rail")
    picture.add_argument("--dir", required=True)
    picture.add_argument("--bumps", required=True, help="bump map, net,x_um,y_um,pad_um")
    picture.add_argument("--prefix", required=True, help="path of each picture but its rail and .png")
    picture.add_argument("--scale", type=float, default=1.2, help="pixels per um")
    picture.set_defaults(run=pictures)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
