#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py  Picture of the cells that the ECO changed in the partition
# ----------------------------------------------------------------------------
#
# Draws the ECO partition from its DEF as a PNG: the die outline, the SRAM
# macros as outlined boxes, every other cell as a grey dot, and the cells
# that the ECO added (red), gave another master (orange) or moved (blue),
# against the frozen partition's DEF. Fill and tap cells are left out of the
# comparison. The PNG is written by this script alone, with zlib, so that it
# needs no imaging package. It stops on a DEF without a die area or
# components, and on a macro master whose size the LEF does not give.

import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
SKIPPED = re.compile(r'^(FILLER|TAPCELL|DECAP|FILL)', re.IGNORECASE)

COLOURS = {
    'background': (255, 255, 255),
    'outline': (0, 0, 0),
    'cell': (200, 200, 200),
    'macro': (60, 60, 140),
    'added': (220, 30, 30),
    'resized': (240, 150, 0),
    'moved': (30, 90, 230),
}


def read_def(path):
    """Returns the die box and {name: (master, x, y)} of placed components."""
    die = None
    cells = {}
    section = False
    with open(path) as file:
        for line in file:
            if line.startswith('DIEAREA'):
                numbers = [int(v) for v in re.findall(r'-?\d+', line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith('COMPONENTS'):
                section = True
            elif line.startswith('END COMPONENTS'):
                break
            elif section:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    cells[name] = (master, int(x), int(y))
    if die is None or not cells:
        sys.exit(f'picture: {path} has no die area or no placed components')
    return die, cells


def macro_sizes(lef_paths, masters):
    """Returns {master: (width, height)} in DEF units (1000 a micron)."""
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    missing = sorted(set(masters) - set(sizes))
    if missing:
        sys.exit(f'picture: no SIZE for {", ".join(missing)} in the LEF files')
    return sizes


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        file.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help="the frozen partition's DEF")
    parser.add_argument('--eco', required=True, help="the ECO partition's DEF")
    parser.add_argument('--macros', required=True, help='macro masters, with commas between them')
    parser.add_argument('--lef', required=True, action='append', help='LEF with the macro sizes')
    parser.add_argument('--width', type=int, default=900, help='picture width in pixels')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    _, start = read_def(args.start)
    die, eco = read_def(args.eco)
    masters = set(args.macros.split(','))
    sizes = macro_sizes(args.lef, masters)

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = round((die[3] - die[1]) * scale)
    pixels = bytearray(COLOURS['background'] * (width * height))

    def point(x, y):
        return (min(width - 1, max(0, round((x - die[0]) * scale))),
                min(height - 1, max(0, height - 1 - round((y - die[1]) * scale))))

    def dot(x, y, colour, radius):
        cx, cy = point(x, y)
        for py in range(max(0, cy - radius), min(height, cy + radius + 1)):
            for px in range(max(0, cx - radius), min(width, cx + radius + 1)):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    def box(x0, y0, x1, y1, colour):
        (ax, ay), (bx, by) = point(x0, y0), point(x1, y1)
        for px in range(min(ax, bx), max(ax, bx) + 1):
            for py in (ay, by):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)
        for py in range(min(ay, by), max(ay, by) + 1):
            for px in (ax, bx):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    changed = {'added': [], 'resized': [], 'moved': []}
    for name, (master, x, y) in eco.items():
        if master in masters:
            w, h = sizes[master]
            box(x, y, x + w, y + h, COLOURS['macro'])
            continue
        dot(x, y, COLOURS['cell'], 0)
        if SKIPPED.match(master):
            continue
        if name not in start:
            changed['added'].append((x, y))
        elif start[name][0] != master:
            changed['resized'].append((x, y))
        elif start[name][1:] != (x, y):
            changed['moved'].append((x, y))
    box(die[0], die[1], die[2] - 1, die[3] - 1, COLOURS['outline'])
    for kind in ('moved', 'resized', 'added'):
        for x, y in changed[kind]:
            dot(x, y, COLOURS[kind], 3)

    write_png(args.out, width, height, pixels)
    print(f"picture: {args.out}, {width} x {height} pixels; added {len(changed['added'])} (red), "
          f"new master {len(changed['resized'])} (orange), moved {len(changed['moved'])} (blue)")


if __name__ == '__main__':
    main()
