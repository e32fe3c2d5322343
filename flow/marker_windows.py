#!/usr/bin/env python3
"""Compare the detailed router's own DRC markers with the sign-off deck.

Usage: $PYTHON_EXE flow/marker_windows.py ROUTER_REPORT DRC_FOLDER

ROUTER_REPORT is the report of drt's check_drc (or detailed_route
-output_drc) on the routed database. DRC_FOLDER is the folder that
'signoff run --only drc' leaves: its window*.gds clips and violations.txt.

For each router marker the script says whether it lies inside a window that
the deck ran on, and whether the deck left a marker of a rule on the same
metal layer within 50 nm of it. It reads the files only; it judges nothing,
and it stops with an error on a missing file or a line it cannot parse.
"""
import glob
import os
import re
import sys
from collections import Counter

import klayout.db as db

NEAR = 0.05


def router_markers(path):
    text = open(path).read()
    blocks = text.split("violation type:")[1:]
    markers = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    for block in blocks:
        kind = block.splitlines()[0].strip()
        match = pattern.search(block)
        if not match:
            sys.exit(f"marker_windows: no bbox in marker '{kind}'")
        x0, y0, x1, y1 = map(float, match.groups()[:4])
        markers.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, match.group(5)))
    if not markers and "violation type" not in text and text.strip():
        sys.exit("marker_windows: router report has no marker lines")
    return markers


def windows(folder):
    boxes = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        # The clip of the well layer gives the window; the die outline layer
        # spans the whole block in every clip.
        index = layout.find_layer(1, 0)
        if index is None:
            sys.exit(f"marker_windows: {path} has no layer 1/0")
        box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        sys.exit(f"marker_windows: no window*.gds in {folder}")
    return boxes


def deck_markers(folder):
    path = os.path.join(folder, "violations.txt")
    found = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"marker_windows: {path}:{number} unparsed: {line.strip()}")
        found.append((fields[0], *map(float, fields[1:])))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    markers = router_markers(sys.argv[1])
    boxes = windows(sys.argv[2])
    deck = deck_markers(sys.argv[2])
    inside = [m for m in markers
              if any(b[0] <= m[1] <= b[2] and b[1] <= m[2] <= b[3] for b in boxes)]
    matched = Counter()
    unmatched = Counter()
    for kind, x, y, layer in inside:
        rules = {d[0] for d in deck
                 if layer in d[0] and d[1] - NEAR <= x <= d[3] + NEAR and d[2] - NEAR <= y <= d[4] + NEAR}
        if rules:
            for rule in rules:
                matched[(kind, layer, rule)] += 1
        else:
            unmatched[(kind, layer)] += 1
    print(f"router markers {len(markers)}, deck windows {len(boxes)}, deck markers {len(deck)}")
    print(f"router markers inside the deck's windows {len(inside)}")
    print(f"  with a deck marker on the same layer within {NEAR * 1000:.0f} nm {sum(1 for m in inside) - sum(unmatched.values())}")
    for key, count in sorted(matched.items(), key=lambda item: -item[1]):
        print(f"    {count:5d}  {key[0]} on {key[1]} near {key[2]}")
    print(f"  with no deck marker near {sum(unmatched.values())}")
    for key, count in sorted(unmatched.items(), key=lambda item: -item[1]):
        print(f"    {count:5d}  {key[0]} on {key[1]}")


if __name__ == "__main__":
    main()
