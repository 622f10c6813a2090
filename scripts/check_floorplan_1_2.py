#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan_1_2.py    Floorplan checks of a level with spare cells
# ---------------------------------------------------------------------------
#
# Runs the released floorplan check of the tile or the top on a release 1.2
# layout. The spare flops are scan flops that stay off every chain, so they
# are taken out of the chain coverage, and they keep their place in the cell
# area. The top's check reads settings one line at a time, so the 1.2
# settings, which source the released ones and hold lists over several
# lines, are handed to it as one flat file without the arrays that 1.2
# adds. Every other item is checked as released.
#
#     python3 scripts/check_floorplan_1_2.py tile --spares LIST ARGUMENTS
#     python3 scripts/check_floorplan_1_2.py top --spares LIST ARGUMENTS
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import check_top_floorplan  # noqa: E402

SPARE_TAG = "spare:"

# Settings arrays that release 1.2 adds, which the released checks don't read
RELEASE_ARRAYS = ("spare", "release")


def listed(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                names.add(line.split()[1])
    if not names:
        raise check_floorplan.CheckError(f"{path}: no spare cells")
    return names


def flat_settings(path, lines=None):
    lines = [] if lines is None else lines
    pending = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not pending and (not line or line.startswith("#")):
                continue
            if not pending and line.startswith("source "):
                flat_settings(line.split(None, 1)[1], lines)
                continue
            pending = f"{pending} {line}".strip()
            if pending.count("{") == pending.count("}"):
                if not pending.startswith(tuple(f"set {array}(" for array in RELEASE_ARRAYS)):
                    lines.append(pending)
                pending = ""
    if pending:
        raise check_floorplan.CheckError(f"{path}: braces do not close")
    return lines


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 3 or arguments[0] not in ("tile", "top") or "--spares" not in arguments:
        print("usage: check_floorplan_1_2.py tile|top --spares LIST ARGUMENTS")
        return 2
    level = arguments.pop(0)
    at = arguments.index("--spares")
    try:
        spares = listed(arguments[at + 1])
    except (OSError, IndexError, check_floorplan.CheckError) as error:
        print(f"FAIL: spare list: {error}")
        return 2
    del arguments[at:at + 2]
    sys.argv = [sys.argv[0]] + arguments

    # The tile's check takes every scan flop of the DEF as a chain member,
    # so a spare flop is given another master name of the same size.
    if level == "tile":
        read_def, macro_sizes = check_floorplan.read_def, check_floorplan.macro_sizes

        def spare_def(path, vias, placed=True):
            design = read_def(path, vias, placed)
            for name in spares & set(design["components"]):
                master, where = design["components"][name]
                design["components"][name] = (SPARE_TAG + master, where)
            return design

        def spare_sizes(files):
            sizes = macro_sizes(files)
            sizes.update({SPARE_TAG + master: size for master, size in list(sizes.items())})
            return sizes

        check_floorplan.read_def, check_floorplan.macro_sizes = spare_def, spare_sizes
        return check_floorplan.main()

    read_settings = check_top_floorplan.read_settings

    def flat_read(path):
        with tempfile.NamedTemporaryFile("w", suffix=".tcl") as flat:
            flat.write("\n".join(flat_settings(path)) + "\n")
            flat.flush()
            return read_settings(flat.name)

    check_top_floorplan.read_settings = flat_read
    check_chains = check_top_floorplan.check_chains

    def spare_chains(chains, prefixes, settings, components):
        return check_chains(chains, prefixes, settings,
                            {name: part for name, part in components.items() if name not in spares})

    check_top_floorplan.check_chains = spare_chains
    return check_top_floorplan.main()


if __name__ == "__main__":
    sys.exit(main())
