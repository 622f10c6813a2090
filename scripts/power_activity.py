#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_activity.py    Activity windows, pin activity and idle SRAM enables
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
ENABLE = re.compile(r"^SRAM_ENABLE (\S+(?: \S+)*?) ([01xXzZ]) ([0-9.]+)\s*$")
SAIF_NET = re.compile(r"^\((\S+)((?: \((?:T0|T1|TX|TZ|TB|TC|IG) \d+\))+)\)\s*$")
SAIF_VALUE = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG) (\d+)\)")
SAIF_HEADER = re.compile(r"^\((TIMESCALE|DURATION) ([^)]*)\)\s*$")
CONSTANT = re.compile(r"^\d*'[bB]([01])$")
PART_SELECT = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\].]*$")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

def read_figures(log_path):
    figures = {}
    passed = False
    try:
        with open(log_path) as stream:
            for line in stream:
                match = FIGURE.match(line)
                if match:
                    figures[match.group(1)] = match.group(2)
                elif line.startswith("BENCH PASS"):
                    passed = True
    except OSError as error:
        raise CheckError(f"cannot read {log_path}: {error}")
    return figures, passed


def read_window(log_path, test):
    figures, passed = read_figures(log_path)
    if not passed:
        raise CheckError(f"{log_path}: no BENCH PASS, the run of {test} failed")
    names = (f"{test}_start_ns", f"{test}_end_ns")
    for name in names:
        if name not in figures:
            raise CheckError(f"{log_path}: figure {name} is absent")
    try:
        start, end = (float(figures[name]) for name in names)
    except ValueError:
        raise CheckError(f"{log_path}: window figures of {test} are not numbers")
    if not 0.0 < start < end:
        raise CheckError(f"{log_path}: window {start} to {end} ns is empty")
    return start, end


def command_window(arguments):
    start, end = read_window(arguments.log, arguments.test)
    print(f"{round(start * 1000.0)} {end:.1f}")


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif text.startswith("//", position):
            position = text.find("\n", position)
            position = length if position < 0 else position
        elif text.startswith("/*", position):
            position = text.find("*/", position)
            if position < 0:
                raise CheckError("unterminated comment in a netlist")
            position += 2
        elif char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char.isalnum() or char in "_$'":
            end = position
            while end < length and (text[end].isalnum() or text[end] in "_$'"):
                end += 1
            yield text[position:end]
            position = end
        else:
            yield char
            position += 1


def read_connection(stream):
    # One pin's connection, up to its closing parenthesis, as a list of bit
    # names, most significant first.
    parts = []
    depth = 0
    while True:
        token = next(stream)
        if token == ")" and depth == 0:
            return parts
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif token == ",":
            pass
        elif token == "[":
            index = next(stream)
            closing = next(stream)
            if closing == ":":
                low = next(stream)
                closing = next(stream)
                parts[-1] = f"{parts[-1]}[{index}:{low}]"
            else:
                parts[-1] = f"{parts[-1]}[{index}]"
            if closing != "]":
                raise CheckError(f"bit select of {parts[-1]} not understood")
        else:
            parts.append(token)


def expand(parts):
    bits = []
    for part in parts:
        match = PART_SELECT.match(part)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(part)
    return bits


def read_modules(paths):
    # Each module's leaf instances as (name, cell, [(pin, net), ...])
    modules = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        stream = tokens(text)
        module = None
        for token in stream:
            if token == "module":
                module = next(stream)
                modules[module] = []
                while next(stream) != ";":
                    pass
            elif token == "endmodule":
                module = None
            elif module is None:
                continue
            elif token in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
                while next(stream) != ";":
                    pass
            elif token == ";":
                continue
            else:
                cell = token
                name = next(stream)
                if next(stream) != "(":
                    raise CheckError(f"{path}: instance {name} of {cell} not understood")
                pins = []
                while True:
                    token = next(stream)
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise CheckError(f"{path}: connection of {name} not understood")
                    pin = next(stream)
                    if next(stream) != "(":
                        raise CheckError(f"{path}: pin {pin} of {name} not understood")
                    bits = expand(read_connection(stream))
                    if len(bits) == 1:
                        pins.append((pin, bits[0]))
                    else:
                        width = len(bits)
                        pins.extend((f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits))
                if next(stream) != ";":
                    raise CheckError(f"{path}: instance {name} does not end")
                modules[module].append((name, cell, pins))
    return modules


# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    # The timer's name of an instance or pin: brackets inside a name are
    # escaped, dots are not.
    if not SAIF_NAME.match(name):
        raise CheckError(f"name {name} cannot be written to a SAIF file")
    return name.replace("[", "\\[").replace("]", "\\]")


def read_net_activity(path):
    # Header lines and every scope's nets, keyed by the scope's path
    header = []
    scopes = {}
    path_stack = []
    in_net = False
    try:
        with open(path) as stream:
            for line in stream:
                line = line.strip()
                if line.startswith("(INSTANCE "):
                    path_stack.append(unescape(line[len("(INSTANCE "):].strip()))
                    scopes.setdefault("/".join(path_stack), {})
                elif line == "(NET":
                    in_net = True
                elif line == ")":
                    if in_net:
                        in_net = False
                    elif path_stack:
                        path_stack.pop()
                elif in_net:
                    match = SAIF_NET.match(line)
                    if not match:
                        raise CheckError(f"{path}: net line not understood: {line}")
                    fields = dict((key, int(value)) for key, value in SAIF_VALUE.findall(match.group(2)))
                    values = tuple(fields.get(key, 0) for key in ("T0", "T1", "TX", "TC"))
                    scopes["/".join(path_stack)][unescape(match.group(1))] = values
                else:
                    match = SAIF_HEADER.match(line)
                    if match:
                        header.append(line)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    duration = [line for line in header if line.startswith("(DURATION")]
    if len(duration) != 1 or len(header) != 2:
        raise CheckError(f"{path}: no TIMESCALE and DURATION")
    return header, int(duration[0].split()[1].rstrip(")")), scopes


def net_line(pin, values):
    t0, t1, tx, tc = values
    return f"({saif_name(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"


def port_lines(nets):
    # A level's own nets, of which the timer takes the port names. Wires
    # whose names a SAIF file cannot hold are left out.
    lines = [net_line(net, values) for net, values in nets.items() if SAIF_NAME.match(net)]
    return "(NET\n" + "\n".join(lines) + "\n)\n"


def write_level(output, instances, nets, modules, duration, counts):
    for name, cell, pins in instances:
        if cell in modules or not pins:
            continue
        counts["masters"].add(cell)
        lines = []
        for pin, net in pins:
            counts["pins"] += 1
            constant = CONSTANT.match(net)
            if constant:
                values = (0, duration, 0, 0) if constant.group(1) == "1" else (duration, 0, 0, 0)
            elif net in nets:
                values = nets[net]
            else:
                counts["missing"] += 1
                if counts["missing"] <= 10:
                    print(f"no activity for {name}/{pin} on net {net}", file=sys.stderr)
                continue
            if values[2] * 2 > duration:
                counts["unknown"] += 1
            lines.append(net_line(pin, values))
        if lines:
            counts["cells"] += 1
            output.write(f"(INSTANCE {saif_name(name)}\n(NET\n")
            output.write("\n".join(lines))
            output.write("\n)\n)\n")


def command_pins(arguments):
    start, end = read_window(arguments.log, arguments.test)
    header, duration, scopes = read_net_activity(arguments.activity)
    modules = read_modules(arguments.netlists)
    if arguments.top not in modules:
        raise CheckError(f"module {arguments.top} is in none of {' '.join(arguments.netlists)}")
    top_nets = scopes.get(arguments.scope)
    if top_nets is None:
        raise CheckError(f"{arguments.activity}: scope {arguments.scope} is absent")

    counts = {"cells": 0, "pins": 0, "missing": 0, "unknown": 0, "masters": set()}
    scope_names = arguments.scope.split("/")
    with open(arguments.out, "w") as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        output.write("\n".join(header) + "\n")
        for name in scope_names:
            output.write(f"(INSTANCE {name}\n")

        # Ports of the top and its own cells
        output.write(port_lines(top_nets))
        write_level(output, modules[arguments.top], top_nets, modules, duration, counts)

        # Each placed block, with its ports and cells
        for name, cell, _ in modules[arguments.top]:
            if cell not in modules:
                continue
            nets = scopes.get(f"{arguments.scope}/{name}")
            if nets is None:
                raise CheckError(f"{arguments.activity}: instance {name} of {cell} is absent")
            output.write(f"(INSTANCE {saif_name(name)}\n")
            output.write(port_lines(nets))
            write_level(output, modules[cell], nets, modules, duration, counts)
            output.write(")\n")

        output.write(")\n" * len(scope_names) + ")\n")

    window_ps = (end - start) * 1000.0
    print(f"pin activity of {arguments.test}: {start:.1f} to {end:.1f} ns, {counts['cells']} cells, "
          f"{counts['pins']} pins, {counts['missing']} without a net, "
          f"{counts['unknown']} unknown over half the window")
    if abs(duration - window_ps) > 2.0:
        raise CheckError(f"{arguments.activity} lasts {duration} ps, the window {window_ps:.0f} ps")
    bare = counts["missing"] + counts["unknown"]
    if bare * 100 > counts["pins"] * (100 - arguments.min_percent):
        raise CheckError(f"{bare} of {counts['pins']} pins have no activity or are unknown")
    summary = dict(counts, masters=sorted(counts["masters"]), test=arguments.test, start_ns=start, end_ns=end,
                   duration_ps=duration)
    with open(arguments.summary, "w") as stream:
        json.dump(summary, stream, indent=2)


# ---------------------------------------------------------------------------
# SRAM enables in the idle window
# ---------------------------------------------------------------------------

def count_srams(netlist, master):
    modules = read_modules([netlist])
    return sum(1 for instances in modules.values() for _, cell, _ in instances if cell == master)


def command_sram_idle(arguments):
    if arguments.window:
        try:
            start, end = (float(value) for value in arguments.window.split(":"))
        except ValueError:
            raise CheckError(f"window {arguments.window} is not START:END in ns")
    else:
        start, end = read_window(arguments.log, arguments.test)

    changes = {}
    with open(arguments.log) as stream:
        for line in stream:
            match = ENABLE.match(line.strip())
            if match:
                instance = match.group(1).rsplit(".", 1)[0]
                changes.setdefault(instance, []).append((float(match.group(3)), match.group(2).lower()))

    expected = count_srams(arguments.netlist, arguments.master)
    print(f"window {start:.1f} to {end:.1f} ns, {len(changes)} SRAM enables watched, {expected} SRAMs in the netlist")
    if expected == 0 or len(changes) != expected:
        raise CheckError(f"{len(changes)} SRAM enables watched, {expected} SRAMs in {arguments.netlist}")

    failures = 0
    for instance in sorted(changes):
        value = "x"
        asserted = None
        for time, new_value in changes[instance]:
            if time <= start:
                value = new_value
            elif time <= end and new_value != "0":
                asserted = (time, new_value)
                break
        if value != "0":
            asserted = (start, value)
        if asserted is None:
            print(f"  {instance}: deasserted through the window")
        else:
            failures += 1
            print(f"  {instance}: enable {asserted[1]} at {asserted[0]:.3f} ns")
    if failures:
        raise CheckError(f"{failures} SRAM enables asserted in the window of {arguments.test}")
    print("SRAM IDLE PASS")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="start (ps) and end (ns) of a run's window")
    window.add_argument("--log", required=True)
    window.add_argument("--test", required=True)
    window.set_defaults(run=command_window)

    pins = commands.add_parser("pins", help="net activity of a run written for every cell pin")
    pins.add_argument("--activity", required=True)
    pins.add_argument("--netlists", nargs="+", required=True)
    pins.add_argument("--top", default="gavial_cdc")
    pins.add_argument("--scope", default="gavial_cdc_tb/dut")
    pins.add_argument("--log", required=True, help="log of the whole run, with the window")
    pins.add_argument("--test", required=True)
    pins.add_argument("--min-percent", type=float, default=95.0)
    pins.add_argument("--out", required=True)
    pins.add_argument("--summary", required=True)
    pins.set_defaults(run=command_pins)

    sram = commands.add_parser("sram-idle", help="every SRAM enable low through the idle window")
    sram.add_argument("--log", required=True)
    sram.add_argument("--test", default="idle")
    sram.add_argument("--window", help="START:END in ns, in place of the log's figures")
    sram.add_argument("--netlist", required=True)
    sram.add_argument("--master", default="fakeram_256x64")
    sram.set_defaults(run=command_sram_idle)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (CheckError, StopIteration) as error:
        print(f"FAIL: {error or 'a netlist ends early'}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
