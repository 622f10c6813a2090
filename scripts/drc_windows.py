#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py    Which windows of a die the sign-off's DRC runs covered
# ---------------------------------------------------------------------------
#
# Each DRC run of the sign-off command leaves one GDS per window that its deck
# ran on (drc/window*.gds in the run's folder). This script reads the outline
# of every such window in the folders given, and prints per run the windows
# it drew and, for all runs together, how many distinct windows were covered.
# It reads layouts only and judges nothing. Needs the klayout module.

import argparse
import glob
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL: the klayout module is missing", file=sys.stderr)
    sys.exit(1)


MAX_SPAN = 30.0


def window_boxes(folder):
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        raise SystemExit(f"FAIL: no window GDS in {folder}/drc")
    boxes = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"FAIL: {path} has {len(tops)} top cells")
        # A window's GDS keeps the die's outline and the shapes that touch
        # the window; wires and rails that cross it are kept whole. A layer
        # whose extent stays within MAX_SPAN um lies near the window, and the
        # centre of all such extents, rounded to 2 um, names the window
        # (windows lie about 10 um apart).
        window = db.DBox()
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if not box.empty() and max(box.width(), box.height()) <= MAX_SPAN:
                window += box
        if window.empty():
            raise SystemExit(f"FAIL: {path} holds no layer within {MAX_SPAN} um")
        centre = window.center()
        boxes.add((2 * round(centre.x / 2), 2 * round(centre.y / 2)))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--total", type=int, required=True, help="windows of the die, as the sign-off states")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run that ran drc")
    arguments = parser.parse_args()

    union = set()
    print(f"{'run':<28}{'windows':>8}{'new':>6}{'covered':>9}")
    for entry in arguments.runs:
        name, _, folder = entry.partition("=")
        if not folder:
            raise SystemExit(f"FAIL: {entry} is not NAME=FOLDER")
        boxes = window_boxes(folder)
        new = boxes - union
        union |= boxes
        print(f"{name:<28}{len(boxes):8d}{len(new):6d}{len(union):9d}")
    print(f"distinct windows {len(union)} of {arguments.total} ({len(union) / arguments.total:.0%})")


if __name__ == "__main__":
    main()
