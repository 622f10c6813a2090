#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py    Expected scan chain lengths from the flow's chain files
# ---------------------------------------------------------------------------
"""Write the length and polarity that the scan shift bench expects of every
chain. The tile's chains come from its chain file alone. The top's chains
through the tiles add the tile's chain lengths, and its ring chain adds
chain 5 of every tile to the top's own ring registers. A missing file or a
line that is not understood is an error."""

import argparse
import re
import sys

TILES = 8

CHAIN_HEADER = re.compile(r"^chain (\d+) (\S+) (\d+)$")
CHAIN_MEMBER = re.compile(r"^  \S+$")


class ChainError(Exception):
    pass


def read_chains(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ChainError(f"cannot read chain file {path}: {error.strerror}")

    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        header = CHAIN_HEADER.match(line)
        if header:
            chain = int(header.group(1))
            if chain in chains:
                raise ChainError(f"{path}:{number}: chain {chain} listed twice")
            current = {"clock": header.group(2), "count": int(header.group(3)), "members": 0}
            chains[chain] = current
        elif CHAIN_MEMBER.match(line) and current is not None:
            current["members"] += 1
        elif line.strip():
            raise ChainError(f"{path}:{number}: not understood: {line!r}")

    if not chains:
        raise ChainError(f"{path}: no chains")
    for chain, entry in chains.items():
        if entry["members"] != entry["count"]:
            raise ChainError(
                f"{path}: chain {chain} gives {entry['count']} registers and lists {entry['members']}")
    return chains


# ---------------------------------------------------------------------------
# Expected chains of each level
# ---------------------------------------------------------------------------

def tile_expectation(tile):
    ring = [chain for chain, entry in tile.items() if entry["clock"] == "ring_clk"]
    core = sorted(chain for chain, entry in tile.items() if entry["clock"] == "clk")
    if len(ring) != 1 or core != list(range(len(core))) or ring[0] != len(core):
        raise ChainError("tile chains are not 0..N-1 on clk and N on ring_clk")
    return core, ring[0]


def expected_tile(tile):
    tile_expectation(tile)
    return [(chain, entry["clock"], entry["count"]) for chain, entry in sorted(tile.items())]


def expected_top(tile, top):
    core, tile_ring = tile_expectation(tile)
    rows = []

    # Chain 5t+c is chain c of tile t
    for index in range(TILES):
        for chain in core:
            rows.append((len(core) * index + chain, "clk", tile[chain]["count"]))

    # The top's own chains, its ring chain behind or ahead of every tile's
    ring = [chain for chain, entry in top.items() if entry["clock"] == "ring_clk"]
    if len(ring) != 1:
        raise ChainError("the top has no single ring_clk chain")
    for chain, entry in sorted(top.items()):
        if chain < len(core) * TILES:
            raise ChainError(f"top chain {chain} overlaps the tile chains")
        length = entry["count"]
        if chain == ring[0]:
            length += TILES * tile[tile_ring]["count"]
        rows.append((chain, entry["clock"], length))

    rows.sort()
    if [row[0] for row in rows] != list(range(len(rows))):
        raise ChainError("top chains are not numbered 0..N-1")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="chain file of the tile")
    parser.add_argument("--top", help="chain file of the top")
    parser.add_argument("--out", required=True, help="expectation file to write")
    args = parser.parse_args()

    try:
        tile = read_chains(args.tile)
        if args.top:
            top = read_chains(args.top)
            rows = expected_top(tile, top)
        else:
            rows = expected_tile(tile)
    except ChainError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    # One chain a line, then the tile's chains for the segment probes
    with open(args.out, "w") as handle:
        handle.write(f"chains {len(rows)}\n")
        for chain, clock, length in rows:
            handle.write(f"chain {chain} {clock} {length} {length % 2}\n")
        handle.write(f"tile_chains {len(tile)}\n")
        for chain, entry in sorted(tile.items()):
            handle.write(f"tile_chain {chain} {entry['clock']} {entry['count']} {entry['count'] % 2}\n")
        if args.top:
            ring = [entry["count"] for entry in top.values() if entry["clock"] == "ring_clk"]
            handle.write(f"top_ring {ring[0]} {ring[0] % 2}\n")
    for chain, clock, length in rows:
        print(f"chain {chain:2d}  {clock:8s}  {length:5d}  {'inverting' if length % 2 else 'true'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
