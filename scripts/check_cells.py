#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_cells.py    Clock-gated flop share and SLVT share
# ---------------------------------------------------------------------------
"""Measure the share of flops behind clock gates and the share of SLVT cells
in the final netlists of the tile and the top, and for the whole block."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

MIN_GATED_SHARE = 0.92
MAX_SLVT_SHARE = 0.28

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICGx")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TRACE_LIMIT = 256

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class CheckError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# ---------------------------------------------------------------------------
# LEF pin directions
# ---------------------------------------------------------------------------

def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) >= 2:
                macro = words[1]
                pins[macro] = {}
            elif macro and words[:1] == ["PIN"] and len(words) >= 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[:1] == ["DIRECTION"] and len(words) >= 2:
                pins[macro][pin] = words[1].rstrip(";")
            elif macro and words[:2] == ["END", macro]:
                macro = None
                pin = None
    return pins


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------

def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "other":
            raise CheckError(f"unexpected character {match.group()!r} in the netlist")
        value = match.group()
        yield value[1:] if kind == "escaped" else value


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.stream = list(tokens(open_text(path)))
        self.position = 0
        self.parse()

    def peek(self):
        if self.position >= len(self.stream):
            raise CheckError(f"{self.path}: netlist ends early")
        return self.stream[self.position]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            context = " ".join(self.stream[max(0, self.position - 6):self.position + 2])
            raise CheckError(f"{self.path}: expected {expected!r} at '{context}'")
        self.position += 1
        return value

    def parse(self):
        self.take("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            head = self.take()
            if head in ("input", "output", "inout", "wire"):
                self.declaration(head)
            elif head == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                self.instance(head)
        self.take("endmodule")
        if self.position != len(self.stream):
            raise CheckError(f"{self.path}: text after endmodule, only one module is read")

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = 1 if low <= high else -1
            bits = list(range(high, low - step, -step))
        while True:
            name = self.take()
            if bits is not None:
                self.vectors[name] = bits
            if kind == "input":
                self.inputs.update([name] if bits is None else [f"{name}[{bit}]" for bit in bits])
            separator = self.take()
            if separator == ";":
                break
            if separator != ",":
                raise CheckError(f"{self.path}: declaration of {name} not understood at {separator!r}")

    def expression(self):
        value = self.take()
        if value == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take() == "}":
                    return nets
        if re.fullmatch(r"\d+'.*|\d+", value):
            return ["'" + value]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = 1 if low <= high else -1
                return [f"{value}[{bit}]" for bit in range(high, low - step, -step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.vectors:
            return [f"{value}[{bit}]" for bit in self.vectors[value]]
        return [value]

    def instance(self, master):
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, connections)


# ---------------------------------------------------------------------------
# Clock tracing
# ---------------------------------------------------------------------------

class ClockTrace:
    """Follows a clock pin back through buffers, inverters and clock gates to
    the port that feeds it."""

    def __init__(self, netlist, lef_pins):
        self.netlist = netlist
        self.drivers = {}
        self.cache = {}
        for name, (master, connections) in netlist.instances.items():
            if master not in lef_pins:
                raise CheckError(f"no LEF for {master} ({name})")
            for pin, nets in connections.items():
                direction = lef_pins[master].get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin} ({name})")
                if direction != "OUTPUT":
                    continue
                for net in nets:
                    if net in self.drivers:
                        raise CheckError(f"net {net} has two drivers")
                    self.drivers[net] = (name, master)
        for net in netlist.aliases:
            if net in self.drivers:
                raise CheckError(f"net {net} is assigned and driven")

    def input_net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net):
        """Return (origin, gated) for a clock net. origin is the port name, or
        a note of what stops the trace."""
        path = []
        result = None
        while result is None:
            if net in self.cache:
                result = self.cache[net]
                break
            path.append(net)
            if len(path) > TRACE_LIMIT:
                raise CheckError(f"clock trace from {path[0]} does not end")
            if net is None:
                result = ("unconnected", False)
            elif net.startswith("'"):
                result = ("constant", False)
            elif net in self.netlist.aliases:
                net = self.netlist.aliases[net]
            elif net in self.netlist.inputs:
                result = (net, False)
            elif net not in self.drivers:
                result = ("undriven", False)
            else:
                name, master = self.drivers[net]
                if CLOCK_GATE.match(master):
                    path.append(True)
                    net = self.input_net(name, "CLK")
                elif PASS_THROUGH.match(master):
                    net = self.input_net(name, "A")
                else:
                    result = (f"driven by {master}", False)
        origin, gated = result
        for step in reversed(path):
            if step is True:
                gated = True
            else:
                self.cache[step] = (origin, gated)
        return self.cache[path[0]] if path else result


def module_group(name):
    prefix = name.rsplit(".", 1)[0] if "." in name else "(no module)"
    return re.sub(r"\[\d+\]", "[*]", prefix)


def gating(netlist, lef_pins):
    trace = ClockTrace(netlist, lef_pins)
    flops = {}
    for name, (master, connections) in netlist.instances.items():
        if FLOP.match(master):
            nets = connections.get("CLK", [])
            flops[name] = trace.source(nets[0] if len(nets) == 1 else None)
    macros = {}
    for name, (master, connections) in netlist.instances.items():
        if VT_SUFFIX.search(master):
            continue
        for pin, nets in connections.items():
            if lef_pins[master].get(pin) == "INPUT" and len(nets) == 1:
                macros[(name, pin)] = trace.source(nets[0])
    return flops, macros


# ---------------------------------------------------------------------------
# Threshold voltage shares
# ---------------------------------------------------------------------------

def cell_counts(masters):
    counts = Counter()
    for master in masters:
        match = VT_SUFFIX.search(master)
        if not match:
            continue
        kind = "physical" if PHYSICAL.match(master) else "logic"
        counts[(kind, match.group(1))] += 1
    return counts


def def_masters(path):
    masters = []
    inside = False
    statement = []
    for line in open_text(path).splitlines():
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            if statement:
                raise CheckError(f"{path}: component not closed: {' '.join(statement[:4])}")
            return masters
        if not inside or not words:
            continue
        statement.extend(words)
        if statement[-1] == ";":
            if statement[0] != "-" or len(statement) < 4:
                raise CheckError(f"{path}: component not understood: {' '.join(statement[:6])}")
            masters.append(statement[2])
            statement = []
    raise CheckError(f"{path}: no COMPONENTS section")


def shares(counts):
    logic = sum(count for (kind, _), count in counts.items() if kind == "logic")
    every = sum(counts.values())
    logic_slvt = counts[("logic", "SL")]
    every_slvt = logic_slvt + counts[("physical", "SL")]
    return logic, logic_slvt, every, every_slvt


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def level_figures(label, netlist_path, def_path, lef_pins):
    netlist = Netlist(netlist_path)
    flops, macros = gating(netlist, lef_pins)
    masters = [master for master, _ in netlist.instances.values()]
    from_netlist = cell_counts(masters)
    from_def = cell_counts(def_masters(def_path))
    netlist_logic = {key: count for key, count in from_netlist.items() if key[0] == "logic"}
    def_logic = {key: count for key, count in from_def.items() if key[0] == "logic"}
    if netlist_logic != def_logic:
        def listing(counts):
            return " ".join(f"{vt} {counts.get(('logic', vt), 0)}" for vt in ("R", "L", "SL"))
        raise CheckError(f"{label}: logic cells by threshold differ between {netlist_path} ({listing(netlist_logic)}) "
                         f"and {def_path} ({listing(def_logic)})")
    return {"label": label, "netlist": netlist, "flops": flops, "macros": macros, "cells": from_def}


def run(arguments):
    cell_lefs = sorted(glob.glob(os.path.join(arguments.cell_lefs, "asap7sc7p5t_28_*_1x_*.lef")))
    if not cell_lefs:
        raise CheckError(f"no cell LEFs in {arguments.cell_lefs}")
    lef_pins = read_lef_pins(cell_lefs + [arguments.tile_lef, arguments.sram_lef])

    tile = level_figures("gv_tile", arguments.tile_netlist, arguments.tile_def, lef_pins)
    levels = [tile]
    if not arguments.tile_only:
        top = level_figures("gavial_cdc", arguments.top_netlist, arguments.top_def, lef_pins)
        if top["netlist"].module == tile["netlist"].module:
            raise CheckError("the top netlist is the tile's")
        levels.append(top)

    # Flop and cell rows by level, and for the block
    rows = []
    for level in levels:
        gated = sum(1 for _, is_gated in level["flops"].values() if is_gated)
        rows.append((level["label"], len(level["flops"]), gated) + shares(level["cells"]))
    if not arguments.tile_only:
        tile_master = tile["netlist"].module
        copies = [name for name, (master, _) in top["netlist"].instances.items() if master == tile_master]
        if not copies:
            raise CheckError(f"the top holds no {tile_master}")

        # A tile flop counts as gated in the block when its tile port is gated at the top.
        block_flops = len(top["flops"])
        block_gated = sum(1 for _, is_gated in top["flops"].values() if is_gated)
        for copy in copies:
            for origin, is_gated in tile["flops"].values():
                outer = top["macros"].get((copy, origin), ("", False))
                block_flops += 1
                block_gated += 1 if is_gated or outer[1] else 0
        block_cells = Counter()
        for _ in copies:
            block_cells.update(tile["cells"])
        block_cells.update(top["cells"])
        rows.append((f"block ({len(copies)} x tile + top)", block_flops, block_gated) + shares(block_cells))

    passed = True
    print(f"{'Level':<26} {'Flops':>7} {'Gated':>7} {'Share':>7}   {'Logic':>8} {'SLVT':>6} {'Share':>7}   "
          f"{'All':>8} {'SLVT':>6} {'Share':>7}")
    for label, flops, gated, logic, logic_slvt, every, every_slvt in rows:
        gated_share = percent(gated, flops)
        slvt_share = percent(logic_slvt, logic)
        level_passed = flops > 0 and logic > 0 and gated_share >= 100 * MIN_GATED_SHARE and slvt_share <= 100 * MAX_SLVT_SHARE
        passed = passed and level_passed
        print(f"{label:<26} {flops:>7} {gated:>7} {gated_share:>6.1f}%   {logic:>8} {logic_slvt:>6} {slvt_share:>6.1f}%   "
              f"{every:>8} {every_slvt:>6} {percent(every_slvt, every):>6.1f}%   {'PASS' if level_passed else 'FAIL'}")
    print(f"Limits are at least {100 * MIN_GATED_SHARE:.0f}% gated flops and at most {100 * MAX_SLVT_SHARE:.0f}% SLVT "
          "logic cells. All cells add fillers, decaps and taps, and are not judged.")

    # Flops outside every clock gate, by module
    for level in levels:
        groups = Counter()
        for name, (origin, is_gated) in level["flops"].items():
            if not is_gated:
                groups[(module_group(name), origin)] += 1
        print(f"\nungated flops of {level['label']}: {sum(groups.values())}")
        for (group, origin), count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:>6}  {group:<48} {origin}")
    return passed


def main():
    build = "build"
    kit_lefs = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", default=f"{build}/gv_tile/final.v")
    parser.add_argument("--tile-def", default=f"{build}/gv_tile/final.def")
    parser.add_argument("--tile-lef", default=f"{build}/gv_tile/gv_tile.lef")
    parser.add_argument("--top-netlist", default=f"{build}/gavial_cdc/final.v")
    parser.add_argument("--top-def", default=f"{build}/gavial_cdc/final.def")
    parser.add_argument("--sram-lef", default=os.path.join(kit_lefs, "fakeram_256x64.lef"))
    parser.add_argument("--cell-lefs", default=kit_lefs)
    parser.add_argument("--tile-only", action="store_true")
    arguments = parser.parse_args()
    try:
        passed = run(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"\ncheck_cells: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
