#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_fault.py    Netlist copies with one planted fault
# ---------------------------------------------------------------------------
"""Write a copy of a routed netlist with one fault, to see the netlist
simulations fail. 'bypass' feeds a chain register from the scan input of
the register before it, so that register drops out of the chain. 'hold'
feeds a register from its own output, so it keeps the unknown value it
starts with and never takes its reset."""

import argparse
import re
import sys

PIN = r"\.{pin}\(\s*((?:\\\S+ )|[^()\s]+)\s*\)"
HOLD_NET = "fault_hold_d"
HOLD_CELL = "INVx1_ASAP7_75t_R"


class FaultError(Exception):
    pass


def verilog_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def chain_members(path, chain):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) ", line)
            if header:
                current = chains.setdefault(int(header.group(1)), [])
            elif current is not None and line.startswith("  "):
                current.append(line.strip())
    if chain not in chains:
        raise FaultError(f"{path} has no chain {chain}")
    return chains[chain]


# ---------------------------------------------------------------------------
# Instances in the netlist text
# ---------------------------------------------------------------------------

def find_instance(text, name):
    """Span of one instance, from its cell name to its closing ');'."""
    target = verilog_name(name)
    pattern = r"^ *\S+ +" + re.escape(target.rstrip()) + r" *\("
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise FaultError(f"no instance {target.strip()} in the netlist")
    end = text.find(");", match.end())
    if end < 0:
        raise FaultError(f"instance {target.strip()} is not closed")
    return match.start(), end + 2


def pin_net(block, pin):
    match = re.search(PIN.format(pin=pin), block)
    if not match:
        raise FaultError(f"pin {pin} not connected in {block.split('(')[0].strip()}")
    return match


def replace_pin(text, name, pin, net):
    start, end = find_instance(text, name)
    block = text[start:end]
    match = pin_net(block, pin)
    block = block[:match.start(1)] + net + block[match.end(1):]
    return text[:start] + block + text[end:]


def instance_pin(text, name, pin):
    start, end = find_instance(text, name)
    return pin_net(text[start:end], pin).group(1)


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

def bypass(text, chains, chain, position):
    members = chain_members(chains, chain)
    if not 1 <= position < len(members):
        raise FaultError(f"chain {chain} has {len(members)} registers, no position {position}")
    previous_input = instance_pin(text, members[position - 1], "SI")
    print(f"chain {chain}: {members[position]} takes SI {previous_input.strip()}, "
          f"so {members[position - 1]} drops out")
    return replace_pin(text, members[position], "SI", previous_input)


def register_instance(text, register):
    """The one instance that synthesis made of an RTL register."""
    prefix = verilog_name(register).strip()
    if not prefix.startswith("\\"):
        prefix = "\\" + prefix
    names = set(re.findall(r"^ *\S+ +(" + re.escape(prefix) + r"\$\S*) ", text, re.MULTILINE))
    if len(names) != 1:
        raise FaultError(f"{len(names)} instances of register {register}")
    return names.pop()[1:]


def hold(text, register):
    instance = register_instance(text, register)
    output = instance_pin(text, instance, "QN")
    text = replace_pin(text, instance, "D", HOLD_NET + " ")
    cell = f" wire {HOLD_NET};\n {HOLD_CELL} fault_hold (.A({output}),\n    .Y({HOLD_NET}));\n"
    end = text.rfind("endmodule")
    if end < 0:
        raise FaultError("no endmodule in the netlist")
    print(f"{instance}: D from its own output {output.strip()}")
    return text[:end] + cell + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)
    bypass_args = faults.add_parser("bypass")
    bypass_args.add_argument("--chains", required=True, help="chain file of the netlist")
    bypass_args.add_argument("--chain", type=int, required=True)
    bypass_args.add_argument("--position", type=int, required=True, help="register index from 1")
    hold_args = faults.add_parser("hold")
    hold_args.add_argument("--register", required=True, help="RTL name of a register")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        if args.fault == "bypass":
            text = bypass(text, args.chains, args.chain, args.position)
        else:
            text = hold(text, args.register)
    except (OSError, FaultError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
