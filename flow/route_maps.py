#!/usr/bin/env python3
# ============================================================================
# route_maps.py : wiring usage and supply drop maps
# ============================================================================
"""Heat maps for the run records.

usage: route_maps.py wires  OUT.png ROUTED.def TECH.lef [TILE_UM]
       route_maps.py guides OUT.png ROUTE.guide PLACED.def TECH.lef [TILE_UM]
       route_maps.py drop   OUT.png NET.voltage.csv SUPPLY_V [TILE_UM]
       route_maps.py violations OUT.png ROUTE_DRC.rpt ROUTED.def [TILE_UM]

The wires map gives, for each tile, the highest share of routing tracks that
signal wires fill on any layer from M2 to M7. The guides map estimates the
same from the global router's guides, each taken as a wire along its longer
side, one global cell shorter. The drop map gives the worst drop of a tile
as a share of the supply. The violations map counts the detailed router's
markers in each tile, full scale at the busiest tile. All print a summary to
stdout.
"""

import csv
import re
import struct
import sys
import zlib

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SCALE_PIXELS = 600


def write_png(path, grid, colour):
    rows_count = len(grid)
    columns = len(grid[0])
    pixel = max(1, SCALE_PIXELS // max(rows_count, columns))
    lines = []
    for row in reversed(grid):
        line = bytearray(b"\x00")
        for value in row:
            line += bytes(colour(value)) * pixel
        lines.extend([bytes(line)] * pixel)
    width = columns * pixel
    height = rows_count * pixel

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        out.write(chunk(b"IEND", b""))


# Dark blue through green and yellow to red at full scale
def heat(fraction):
    if fraction is None:
        return (0, 0, 0)
    fraction = max(0.0, min(1.0, fraction))
    stops = ((0.0, (20, 30, 90)), (0.35, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (230, 40, 30)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# ----------------------------------------------------------------------------
# Wiring usage
# ----------------------------------------------------------------------------

def layer_pitches(lef_path):
    pitches = {}
    layer = None
    for line in open(lef_path):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", line)
        if match and layer in LAYERS and layer not in pitches:
            pitches[layer] = float(match.group(2) or match.group(1))
    return pitches


def die_of(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die


def routed_segments(text, units):
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    segment = re.compile(r"(?:ROUTED|NEW) (M\d)\S*(?: [A-Z]+ \S+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)")
    for match in segment.finditer(section):
        x1 = int(match.group(2)) / units
        y1 = int(match.group(3)) / units
        x2 = x1 if match.group(4) == "*" else int(match.group(4)) / units
        y2 = y1 if match.group(5) == "*" else int(match.group(5)) / units
        yield match.group(1), x1, y1, x2, y2


def guide_segments(guide_path, units):
    rectangle = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$")
    for line in open(guide_path):
        match = rectangle.match(line.strip())
        if not match:
            continue
        x1, y1, x2, y2 = (int(value) / units for value in match.groups()[:4])
        width, height = x2 - x1, y2 - y1
        if width > height:
            middle = (y1 + y2) / 2
            yield match.group(5), x1 + height / 2, middle, x2 - height / 2, middle
        elif height > width:
            middle = (x1 + x2) / 2
            yield match.group(5), middle, y1 + width / 2, middle, y2 - width / 2


def usage_map(out_png, segments, die, lef_path, tile, label):
    pitches = layer_pitches(lef_path)
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    length = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}

    total = 0.0
    for layer, x1, y1, x2, y2 in segments:
        if layer not in length:
            continue
        total += abs(x2 - x1) + abs(y2 - y1)

        # Split the segment at tile edges
        if y1 == y2:
            low, high, fixed, horizontal = min(x1, x2), max(x1, x2), y1, True
        else:
            low, high, fixed, horizontal = min(y1, y2), max(y1, y2), x1, False
        origin = die[0] if horizontal else die[1]
        across = int(((fixed - (die[1] if horizontal else die[0]))) / tile)
        position = low
        while position < high:
            index = int((position - origin) / tile)
            edge = min(high, origin + (index + 1) * tile)
            row, column = (across, index) if horizontal else (index, across)
            if 0 <= row < rows and 0 <= column < columns:
                length[layer][row][column] += edge - position
            position = edge

    # Track length that a tile offers on each layer
    usage = [[0.0] * columns for _ in range(rows)]
    layer_peak = {}
    for layer in LAYERS:
        capacity = tile * tile / pitches[layer]
        peak = 0.0
        for row in range(rows):
            for column in range(columns):
                share = length[layer][row][column] / capacity
                usage[row][column] = max(usage[row][column], share)
                peak = max(peak, share)
        layer_peak[layer] = peak

    write_png(out_png, usage, heat)
    values = sorted(value for line in usage for value in line)
    print(f"{label}: {total:.0f} um of signal wire on M2 to M7, tiles of {tile:g} um, {rows} x {columns}")
    for layer in LAYERS:
        layer_total = sum(sum(line) for line in length[layer])
        print(f"{label}: {layer} {layer_total:.0f} um, busiest tile {100 * layer_peak[layer]:.1f}% of its tracks")
    print(f"{label}: busiest layer per tile, median {100 * values[len(values) // 2]:.1f}%, "
          f"95th percentile {100 * values[int(0.95 * (len(values) - 1))]:.1f}%, highest {100 * values[-1]:.1f}%")


def wires(out_png, def_path, lef_path, tile):
    text = open(def_path).read()
    units, die = die_of(text)
    usage_map(out_png, routed_segments(text, units), die, lef_path, tile, "Wires")


def guides(out_png, guide_path, def_path, lef_path, tile):
    with open(def_path) as file:
        header = file.read(20000)
    units, die = die_of(header)
    usage_map(out_png, guide_segments(guide_path, units), die, lef_path, tile, "Guides")


# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------

def drop(out_png, csv_path, supply, tile):
    points = []
    with open(csv_path, newline="") as file:
        reader = csv.DictReader(file)
        fields = {name.lower(): name for name in reader.fieldnames}
        x_name = next((fields[key] for key in ("x", "x_um", "x location") if key in fields), None)
        y_name = next((fields[key] for key in ("y", "y_um", "y location") if key in fields), None)
        v_name = next((fields[key] for key in ("voltage", "v", "voltage_v") if key in fields), None)
        if not (x_name and y_name and v_name):
            sys.exit(f"{csv_path}: no x, y and voltage columns in {reader.fieldnames}")
        for record in reader:
            points.append((float(record[x_name]), float(record[y_name]), float(record[v_name])))
    if not points:
        sys.exit(f"{csv_path}: no points")

    # Ground nets rise above 0 V, supply nets fall below the supply
    ground = sum(point[2] for point in points) / len(points) < supply / 2
    x_low = min(point[0] for point in points)
    y_low = min(point[1] for point in points)
    columns = int((max(point[0] for point in points) - x_low) / tile) + 1
    rows = int((max(point[1] for point in points) - y_low) / tile) + 1
    grid = [[None] * columns for _ in range(rows)]
    worst = 0.0
    for x, y, volts in points:
        value = volts if ground else supply - volts
        row = int((y - y_low) / tile)
        column = int((x - x_low) / tile)
        if grid[row][column] is None or value > grid[row][column]:
            grid[row][column] = value
        worst = max(worst, value)

    # Full scale is the 3% limit of the specification
    limit = 0.03 * supply
    write_png(out_png, [[None if value is None else value / limit for value in line] for line in grid], heat)
    print(f"Drop: {len(points)} points, worst {1000 * worst:.2f} mV ({100 * worst / supply:.2f}% of {supply:g} V), "
          f"full scale {1000 * limit:.1f} mV")


# ----------------------------------------------------------------------------
# Detailed routing violations
# ----------------------------------------------------------------------------

def violations(out_png, report_path, def_path, tile):
    with open(def_path) as file:
        header = file.read(20000)
    _, die = die_of(header)
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    grid = [[0] * columns for _ in range(rows)]

    kind = None
    by_kind = {}
    by_layer = {}
    count = 0
    box = re.compile(r"bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)")
    for line in open(report_path):
        match = re.match(r"\s*violation type: (.+)$", line)
        if match:
            kind = match.group(1).strip()
            continue
        match = box.search(line)
        if not match:
            continue
        x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
        layer = match.group(5)
        row = int(((y1 + y2) / 2 - die[1]) / tile)
        column = int(((x1 + x2) / 2 - die[0]) / tile)
        if 0 <= row < rows and 0 <= column < columns:
            grid[row][column] += 1
        by_kind[kind] = by_kind.get(kind, 0) + 1
        by_layer[layer] = by_layer.get(layer, 0) + 1
        count += 1
    if count == 0:
        sys.exit(f"{report_path}: no violation with a bounding box")

    peak = max(max(line) for line in grid)
    write_png(out_png, [[value / peak if value else None for value in line] for line in grid], heat)
    print(f"Violations: {count} markers, tiles of {tile:g} um, {rows} x {columns}, busiest tile {peak}")
    print("Violations by layer: " + ", ".join(f"{name} {value}" for name, value in
                                              sorted(by_layer.items(), key=lambda item: -item[1])))
    print("Violations by type: " + ", ".join(f"{name} {value}" for name, value in
                                             sorted(by_kind.items(), key=lambda item: -item[1])))

    # Share in the centre third of the die, where the crossbar and allocators sit
    third_columns = range(columns // 3, 2 * columns // 3)
    third_rows = range(rows // 3, 2 * rows // 3)
    centre = sum(grid[row][column] for row in third_rows for column in third_columns)
    print(f"Violations: {100 * centre / count:.1f}% in the centre third of the die "
          f"({100 * len(third_rows) * len(third_columns) / (rows * columns):.1f}% of its area)")
    tiles = sorted(((grid[row][column], row, column) for row in range(rows) for column in range(columns)), reverse=True)
    for value, row, column in [tile_entry for tile_entry in tiles[:5] if tile_entry[0]]:
        print(f"Violations: {value} in the tile at x {die[0] + column * tile:.0f} um, y {die[1] + row * tile:.0f} um")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    counts = {"wires": 4, "guides": 5, "drop": 4, "violations": 4}
    if not arguments or arguments[0] not in counts or len(arguments) < counts[arguments[0]]:
        sys.exit(__doc__)
    count = counts[arguments[0]]
    tile = float(arguments[count]) if len(arguments) > count else 5.0
    if arguments[0] == "wires":
        wires(arguments[1], arguments[2], arguments[3], tile)
    elif arguments[0] == "guides":
        guides(arguments[1], arguments[2], arguments[3], arguments[4], tile)
    elif arguments[0] == "violations":
        violations(arguments[1], arguments[2], arguments[3], tile)
    else:
        drop(arguments[1], arguments[2], float(arguments[3]), tile)
