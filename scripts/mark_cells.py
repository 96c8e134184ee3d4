#!/usr/bin/env python3
"""Draw a red ring around each named cell on a layout picture of the whole die.

Usage: mark_cells.py DEF CELLS IMAGE OUT RESOLUTION_UM

The picture is taken to show the die centred, at RESOLUTION_UM per pixel, with equal borders.
"""

import re
import subprocess
import sys

def_path, cells_path, image, out, resolution = sys.argv[1:6]
resolution = float(resolution)
names = {line.split()[0] for line in open(cells_path) if line.strip()}

units = None
die = None
places = {}
in_components = False
pending = None
for line in open(def_path):
    if line.startswith('UNITS DISTANCE MICRONS'):
        units = float(line.split()[3])
    elif line.startswith('DIEAREA'):
        numbers = [float(n) for n in re.findall(r'-?\d+', line)]
        die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
    elif line.startswith('COMPONENTS'):
        in_components = True
    elif line.startswith('END COMPONENTS'):
        break
    elif in_components:
        words = line.split()
        if words and words[0] == '-':
            pending = words[1].replace('\\', '')
        match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
        if match and pending is not None:
            if pending in names:
                places[pending] = (float(match.group(1)) / units, float(match.group(2)) / units)
            pending = None

missing = names - set(places)
if units is None or die is None or missing:
    sys.exit(f'mark_cells: no units, die or place for {sorted(missing)[:5]}')

die = (die[0] / units, die[1] / units)
size = subprocess.run(['identify', '-format', '%w %h', image], capture_output=True, text=True, check=True)
width, height = (int(n) for n in size.stdout.split())
border_x = (width - die[0] / resolution) / 2
border_y = (height - die[1] / resolution) / 2
draw = []
for x, y in places.values():
    px = border_x + x / resolution
    py = height - border_y - y / resolution
    draw.append(f'circle {px:.0f},{py:.0f} {px + 6:.0f},{py:.0f}')
subprocess.run(['convert', image, '-fill', 'none', '-stroke', 'red', '-strokewidth', '3',
                '-draw', ' '.join(draw), out], check=True)
print(f'{len(places)} cells marked')
