#!/usr/bin/env -S openroad -python -no_init -exit
"""Congestion picture from the global router's guides.

Usage: openroad -python -no_init -exit scripts/congestion_picture.py DATABASE.odb ROUTE.guide OUTPUT.png [HEIGHT_PX]

Each routing layer's demand in a cell of the guide grid is the number of guides that
run through it, and its capacity the number of tracks that cross it. A guide that covers
one cell only is pin access or a via and is not counted, so the figures are of wires. A pixel shows the highest
ratio of the layers, from white (empty) through yellow to red (full), and dark red above
full. The figures are printed per layer.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

LEVELS = 20
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def palette():
    colours = [(255, 255, 255)]
    for step in range(1, LEVELS + 1):
        fraction = step / LEVELS
        if fraction <= 0.5:
            colours.append((255, 255, int(255 * (1 - 2 * fraction))))
        else:
            colours.append((255, int(255 * (2 - 2 * fraction)), 0))
    colours.append((120, 0, 0))
    colours.append((60, 60, 60))
    return colours


def read_guides(path, layers):
    guides = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 5 and fields[4] in layers:
                guides.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    return guides


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    database, guide_path, output = sys.argv[1:4]
    target_height = int(sys.argv[4]) if len(sys.argv) == 5 else 600
    for path in (database, guide_path):
        if not os.path.isfile(path):
            sys.exit(f"congestion_picture: missing {path}")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()

    guides = read_guides(guide_path, LAYERS)
    if not guides:
        sys.exit(f"congestion_picture: no guides on {', '.join(LAYERS)} in {guide_path}")
    cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in guides)
    columns = (die.xMax() - die.xMin() + cell - 1) // cell
    rows = (die.yMax() - die.yMin() + cell - 1) // cell

    # tracks that cross one grid cell, by layer
    capacity = {}
    horizontal = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            sys.exit(f"congestion_picture: no layer {name}")
        horizontal[name] = layer.getDirection() == "HORIZONTAL"
        pitch = layer.getPitchY() if horizontal[name] else layer.getPitchX()
        capacity[name] = cell / pitch

    demand = {name: [0] * (columns * rows) for name in LAYERS}
    for x0, y0, x1, y1, name in guides:
        if x1 - x0 <= cell and y1 - y0 <= cell:
            continue
        for row in range((y0 - die.yMin()) // cell, min(rows, (y1 - die.yMin()) // cell)):
            for column in range((x0 - die.xMin()) // cell, min(columns, (x1 - die.xMin()) // cell)):
                demand[name][row * columns + column] += 1

    worst = [max(demand[name][index] / capacity[name] for name in LAYERS) for index in range(columns * rows)]
    for name in LAYERS:
        ratios = sorted(count / capacity[name] for count in demand[name])
        full = sum(1 for ratio in ratios if ratio > 1.0)
        print(f"{name}: {'horizontal' if horizontal[name] else 'vertical'}, {capacity[name]:.1f} tracks a cell, "
              f"demand mean {sum(ratios) / len(ratios):.2f}, 99th percentile {ratios[int(0.99 * (len(ratios) - 1))]:.2f}, "
              f"max {ratios[-1]:.2f}, {full} cells above capacity")

    # one pixel block per grid cell, north up
    scale = max(1, target_height // rows)
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height)
    for row in range(rows):
        for column in range(columns):
            ratio = worst[row * columns + column]
            level = LEVELS + 1 if ratio > 1.0 else int(round(ratio * LEVELS))
            for y in range(scale):
                start = (height - 1 - (row * scale + y)) * width + column * scale
                pixels[start:start + scale] = bytes([level]) * scale
    write_png(output, width, height, palette(), pixels)
    print(f"{output}: {width} x {height} px, {columns} x {rows} cells of {cell / block.getDbUnitsPerMicron():.1f} um")


main()
