#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_picture.py    Placement picture with the ECO's cells marked
# ---------------------------------------------------------------------------
#
# Reads the placed components of a DEF and draws each cell as a dot: cells
# that the start DEF lacks (the ECO's cells and its repair buffers) in red,
# moved or sized cells from the ECO record in blue, all others in grey. Writes an SVG, which ImageMagick
# turns into PNG.
#
#     python3 scripts/eco_picture.py --def final.def --start START.def --record eco_edit.rpt --out eco.svg
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--width', type=int, default=1000)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    marked = set()
    with open(arguments.record) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ('moved', 'resized'):
                marked.add(words[1])

    with open(arguments.start) as handle:
        start_text = handle.read()
    start_section = start_text[start_text.index('COMPONENTS'):start_text.index('END COMPONENTS')]
    released = set(re.findall(r'-\s+(\S+)\s+\S+\s+\+', start_section))

    with open(arguments.def_file) as handle:
        text = handle.read()
    die = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    if not die:
        sys.exit('eco_picture: no DIEAREA in the DEF')
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    section = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    cells = re.findall(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', section)
    if not cells:
        sys.exit('eco_picture: no placed component in the DEF')

    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale)
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height}">',
             f'<rect width="{arguments.width}" height="{height}" fill="white"/>']
    layers = {'grey': [], 'blue': [], 'red': []}
    added = 0
    for name, master, x, y in cells:
        if master.startswith(('FILLER', 'TAPCELL', 'DECAP')):
            continue
        px = (int(x) - x0) * scale
        py = height - (int(y) - y0) * scale
        if name not in released:
            layers['red'].append((px, py))
            added += 1
        elif name in marked:
            layers['blue'].append((px, py))
        else:
            layers['grey'].append((px, py))
    for colour, radius in (('#c8c8c8', 0.6), ('blue', 2.0), ('red', 1.6)):
        key = {'#c8c8c8': 'grey'}.get(colour, colour)
        for px, py in layers[key]:
            lines.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="{radius}" fill="{colour}"/>')
    lines.append('</svg>')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'eco_picture: {added} new cells in red, {len(layers["blue"])} moved or sized in blue')


if __name__ == '__main__':
    main()
