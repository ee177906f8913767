#!/usr/bin/env python3
"""Count how much of a set of nets' routing lies inside the windows that a sign-off run's DRC deck ran on.

    drc_windows.py LAYOUT.def NETS.txt DRC_FOLDER

LAYOUT.def is the layout that the run judged, NETS.txt lists one net a line (revision 2's changed nets,
build/rev2/changed_nets.txt), DRC_FOLDER is the run's drc folder with its window*.gds files. Each window's
extent is taken as the bounding box of its M2 shapes, which the command clips to the window. For each net the
script prints how many points of its routed wiring (ends and bends of every segment) fall inside a window,
then how many nets have any. It measures and judges nothing: it fails only when an input is missing or holds
no window or no net.
"""
import glob
import re
import sys

import klayout.db as db

M2 = (25, 0)


def windows(folder):
    boxes = []
    for path in sorted(glob.glob(f'{folder}/window*.gds')):
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(*M2)
        if layer is None:
            sys.exit(f'FAIL {path} has no M2 shapes')
        box = db.Region(layout.top_cell().begin_shapes_rec(layer)).bbox()
        boxes.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    if not boxes:
        sys.exit(f'FAIL no window*.gds in {folder}')
    return boxes


def wire_points(def_path, names):
    text = open(def_path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    start = text.find('\nNETS ')
    if not units or start < 0:
        sys.exit(f'FAIL {def_path} has no units or no NETS section')
    units = int(units.group(1))
    points = {}
    for statement in text[start:].split(';'):
        statement = statement.strip()
        if not statement.startswith('- '):
            continue
        name = statement.split()[1].replace('\\', '')
        if name not in names:
            continue
        found = points.setdefault(name, [])
        for part in re.split(r'\b(?:ROUTED|NEW)\b', statement)[1:]:
            last = None
            for x, y in re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)', part):
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                last = (x, y)
                found.append((x / units, y / units))
    return points


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, nets_path, folder = sys.argv[1:]
    names = set(open(nets_path).read().split())
    if not names:
        sys.exit(f'FAIL {nets_path} lists no net')
    boxes = windows(folder)
    points = wire_points(def_path, names)
    covered = 0
    for name in sorted(names):
        found = points.get(name, [])
        inside = sum(any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes) for x, y in found)
        covered += inside > 0
        print(f'drc_windows: {name}: {inside} of {len(found)} wire points in a window')
    print(f'drc_windows: {len(boxes)} windows; {covered} of {len(names)} nets have wiring in one')


if __name__ == '__main__':
    main()
