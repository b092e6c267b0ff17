#!/usr/bin/env -S openroad -python -no_init -exit
"""Small picture of a placed or routed database.

Usage: openroad -python -no_init -exit scripts/layout_picture.py DATABASE.odb OUTPUT.png [HEIGHT_PX]
"""
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

SIZE_LIMIT = 200 * 1024
NEIGHBOUR_FANOUT = 16
PROPAGATION_ROUNDS = 30

BACKGROUND = (250, 250, 247)
CORE = (236, 236, 230)
OTHER = (150, 150, 150)
PIN = (200, 0, 0)
GROUP_COLOURS = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (174, 199, 232),
    (255, 187, 120), (152, 223, 138), (255, 152, 150), (197, 176, 213), (196, 156, 148),
    (219, 219, 141),
]
BLOCK_COLOURS = [(70, 80, 110), (110, 120, 150), (90, 110, 90), (120, 100, 80)]


def group_of(name):
    """The top-level module instance that a cell belongs to, or None for the top's own cells."""
    match = re.match(r"([^/.]+)[/.]", name.replace("\\", ""))
    return match.group(1) if match else None


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    database, output = sys.argv[1], sys.argv[2]
    target_height = int(sys.argv[3]) if len(sys.argv) == 4 else 800

    if not os.path.isfile(database):
        print(f"layout_picture: no database {database}", file=sys.stderr)
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"layout_picture: no block in {database}", file=sys.stderr)
        return 1
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = target_height / die.dy()
    width = max(1, round(die.dx() * scale))
    height = target_height

    palette = [BACKGROUND, CORE, OTHER, PIN]
    pixels = bytearray(width * height)

    def fill(box, colour_index, minimum=1):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + minimum, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + minimum, int((die.yMax() - box.yMin()) * scale))
        x0, x1 = max(0, x0), min(width, x1)
        y0, y1 = max(0, y0), min(height, y1)
        if x1 <= x0:
            return
        run = bytes([colour_index]) * (x1 - x0)
        for y in range(y0, y1):
            pixels[y * width + x0:y * width + x1] = run

    def outline(box, colour_index):
        for edge in (
            odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + 1),
            odb.Rect(box.xMin(), box.yMax() - 1, box.xMax(), box.yMax()),
            odb.Rect(box.xMin(), box.yMin(), box.xMin() + 1, box.yMax()),
            odb.Rect(box.xMax() - 1, box.yMin(), box.xMax(), box.yMax()),
        ):
            fill(edge, colour_index)

    fill(block.getCoreArea(), 1)

    # standard cells by group, fill and taps left out
    def is_standard_cell(master):
        return not master.isBlock() and not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "ENDCAP")

    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())]

    # Flat synthesis and repair leave only registers with their module's name, so other logic
    # takes the group of the nearest named cells that it drives, by majority. Clock buffers
    # stay with the top level.
    member_of = {}
    unnamed = []
    for inst in cells:
        name = inst.getName()
        member_of[name] = group_of(name)
        if member_of[name] is None:
            unnamed.append(inst)
    neighbours = {}
    for inst in unnamed:
        found = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None or net.getSigType() != "SIGNAL" \
                    or net.getITermCount() > NEIGHBOUR_FANOUT:
                continue
            found.extend(other.getInst().getName() for other in net.getITerms() if other.getInst() != inst)
        neighbours[inst.getName()] = found
    for _ in range(PROPAGATION_ROUNDS):
        assigned = {}
        for name, found in neighbours.items():
            if member_of[name] is not None:
                continue
            votes = {}
            for other in found:
                if member_of.get(other) is not None:
                    votes[member_of[other]] = votes.get(member_of[other], 0) + 1
            if votes:
                assigned[name] = max(sorted(votes), key=votes.get)
        if not assigned:
            break
        member_of.update(assigned)

    counts = {}
    for inst in cells:
        found = member_of[inst.getName()]
        counts[found] = counts.get(found, 0) + 1
    ordered = sorted(group for group in counts if group is not None)
    groups = {}
    for index, group in enumerate(ordered):
        palette.append(GROUP_COLOURS[index % len(GROUP_COLOURS)])
        groups[group] = len(palette) - 1
    for inst in cells:
        found = member_of[inst.getName()]
        fill(inst.getBBox(), 2 if found is None else groups[found])

    # macros and hardened blocks, one shade for each master
    block_masters = sorted({inst.getMaster().getName() for inst in blocks})
    master_colour = {}
    for index, name in enumerate(block_masters):
        palette.append(BLOCK_COLOURS[index % len(BLOCK_COLOURS)])
        master_colour[name] = len(palette) - 1
    palette.append((20, 20, 30))
    edge_colour = len(palette) - 1
    for inst in blocks:
        box = inst.getBBox()
        fill(box, master_colour[inst.getMaster().getName()])
        outline(box, edge_colour)

    # signal pins, drawn at least three pixels wide to stay visible
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                fill(pin_box, 3, minimum=3)

    if len(palette) > 256:
        print("layout_picture: more than 256 colours", file=sys.stderr)
        return 1
    write_png(output, width, height, palette, pixels)

    size = len(open(output, "rb").read())
    print(f"{output}: {width} x {height} px, {size} bytes, die {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um")
    for group in ordered:
        colour = palette[groups[group]]
        print(f"  #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {group}  {counts[group]} cells")
    if None in counts:
        print(f"  #{OTHER[0]:02x}{OTHER[1]:02x}{OTHER[2]:02x}  top level  {counts[None]} cells")
    for name in block_masters:
        colour = palette[master_colour[name]]
        number = sum(1 for inst in blocks if inst.getMaster().getName() == name)
        print(f"  #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {name}  {number} blocks")
    if size >= SIZE_LIMIT:
        print(f"layout_picture: {size} bytes, over the limit of {SIZE_LIMIT}", file=sys.stderr)
        return 1
    return 0


sys.exit(main())
