#!/usr/bin/env python3
# ============================================================================
# change_map.py : picture of an ECO's changes by kind
# ============================================================================
"""usage: change_map.py OUT.png LOCATIONS [TILE_UM]

LOCATIONS comes from flow/change_map.tcl ('kind x y' lines and a 'die'
line). Each tile of TILE_UM (default 2) is coloured by the kind with the
most instances in it: clock_trimmed red, buffer_inserted yellow, resized
and vt_swapped cyan, other kinds white; empty tiles are dark. Prints the
count of each kind.
"""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_maps import write_png  # noqa: E402

COLOURS = {
    "clock_trimmed": (230, 40, 30),
    "buffer_inserted": (240, 220, 40),
    "resized": (40, 200, 220),
    "vt_swapped": (40, 200, 220),
}


def main():
    out, path = sys.argv[1], sys.argv[2]
    tile = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
    points = []
    die = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
        else:
            points.append((words[0], float(words[1]), float(words[2])))
    if die is None or not points:
        sys.exit("change_map.py: no die or no instances in " + path)
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    cells = [[collections.Counter() for _ in range(columns)] for _ in range(rows)]
    for kind, x, y in points:
        cells[int((y - die[1]) / tile)][int((x - die[0]) / tile)][kind] += 1
    grid = [[counter.most_common(1)[0][0] if counter else None for counter in row] for row in cells]
    write_png(out, grid, lambda kind: (12, 12, 24) if kind is None else COLOURS.get(kind, (255, 255, 255)))
    for kind, count in sorted(collections.Counter(kind for kind, _, _ in points).items()):
        print(f"{kind}: {count}")


if __name__ == "__main__":
    main()
