#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_unchanged.py  The ECO top's layout against the pre-ECO top's
# ----------------------------------------------------------------------------
#
# The top's ECO stage re-times the top with the ECO partition's views and
# edits nothing in its layout. The sign-off command's frozen check judges the
# top's ports, netlist, logic and clock tree from the pre-ECO netlist, but
# refuses a DEF start equal to the final layout, so this check compares the
# two DEFs for what that leaves out:
#
#   outline   DIEAREA and every ROW
#   pins      the PINS section, shapes included
#   macros    each instance of a named macro master: name, master, status,
#             place and orientation (at least one must be found)
#   placement every COMPONENTS entry, fill included
#   layers    the wires and vias of NETS and SPECIALNETS on each named layer
#             (each must carry wiring in the start)
#
# Every item prints pass or FAIL, and the exit status is 1 on any difference,
# on a section or layer that is missing, and on a routing line whose layer
# cannot be read.

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
ROUTING = re.compile(r'^\s*(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)')
NET_NAME = re.compile(r'^\s*-\s+(\S+)')


class DefDigest:
    """Digests of the parts of one DEF that the check compares."""

    def __init__(self, path, macro_masters):
        self.path = path
        self.outline = hashlib.sha256()
        self.rows = 0
        self.diearea = None
        self.pins = hashlib.sha256()
        self.pin_lines = 0
        self.placement = hashlib.sha256()
        self.components = 0
        self.macros = []
        self.layers = {}
        self.layer_lines = {}
        self.unread = []
        self.sections = set()
        self._read(macro_masters)

    def _layer(self, name, text):
        if name not in self.layers:
            self.layers[name] = hashlib.sha256()
            self.layer_lines[name] = 0
        self.layers[name].update(text.encode())
        self.layer_lines[name] += 1

    def _read(self, macro_masters):
        section = None
        net = None
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                stripped = line.strip()
                if section is None:
                    if stripped.startswith('DIEAREA'):
                        self.diearea = stripped
                        self.outline.update(stripped.encode())
                    elif stripped.startswith('ROW '):
                        self.rows += 1
                        self.outline.update(stripped.encode())
                    else:
                        match = re.match(r'^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;', stripped)
                        if match:
                            section = match.group(1)
                            self.sections.add(section)
                    continue
                if stripped == 'END ' + section:
                    section = None
                    net = None
                    continue
                if section == 'PINS':
                    self.pins.update(stripped.encode())
                    self.pin_lines += 1
                elif section == 'COMPONENTS':
                    self.placement.update(stripped.encode())
                    if stripped.startswith('-'):
                        self.components += 1
                        match = COMPONENT.match(stripped)
                        if match is None:
                            if '+ UNPLACED' not in stripped:
                                self.unread.append((number, stripped))
                        elif match.group(2) in macro_masters:
                            self.macros.append(match.groups())
                else:
                    if stripped.startswith('-'):
                        net = NET_NAME.match(stripped).group(1)
                    match = ROUTING.match(stripped)
                    if match:
                        layer = match.group(1)
                        if not re.fullmatch(r'[A-Za-z][A-Za-z0-9_]*', layer):
                            self.unread.append((number, stripped))
                            continue
                        self._layer(layer, f'{section} {net} {stripped}\n')
        if section is not None:
            self.unread.append((0, f'section {section} has no END'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='DEF of the pre-ECO top')
    parser.add_argument('--final', required=True, help="DEF of the ECO top")
    parser.add_argument('--macros', required=True, help='macro masters, with commas between them')
    parser.add_argument('--layers', required=True, help='routing layers, with commas between them')
    args = parser.parse_args()

    masters = set(args.macros.split(','))
    layers = args.layers.split(',')
    start = DefDigest(args.start, masters)
    final = DefDigest(args.final, masters)
    failed = 0

    def item(name, ok, text):
        nonlocal failed
        print(f"{'pass' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failed += 1

    for digest in (start, final):
        missing = {'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'} - digest.sections
        item(f'read {digest.path}', not missing and not digest.unread and digest.diearea is not None,
             f'{digest.components} components, {digest.pin_lines} pin lines, {digest.rows} rows'
             + (f'; missing sections {sorted(missing)}' if missing else '')
             + ('; no DIEAREA' if digest.diearea is None else '')
             + (f'; {len(digest.unread)} lines not read, first at line {digest.unread[0][0]}: '
                f'{digest.unread[0][1][:80]}' if digest.unread else ''))

    item('outline', start.outline.digest() == final.outline.digest(),
         f'{start.diearea} and {start.rows} rows against {final.diearea} and {final.rows} rows')
    item('pins', start.pins.digest() == final.pins.digest(),
         f'{start.pin_lines} lines against {final.pin_lines}')
    item('macros', bool(start.macros) and sorted(start.macros) == sorted(final.macros),
         f'{len(start.macros)} instances of {args.macros} against {len(final.macros)}')
    item('placement', start.placement.digest() == final.placement.digest(),
         f'{start.components} components against {final.components}')
    for layer in layers:
        lines = start.layer_lines.get(layer, 0)
        same = (layer in start.layers and layer in final.layers
                and start.layers[layer].digest() == final.layers[layer].digest())
        item(f'layer {layer}', lines > 0 and same,
             f'{lines} wiring lines against {final.layer_lines.get(layer, 0)}'
             + ('; no wiring in the start' if lines == 0 else ''))

    print(f'{failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
