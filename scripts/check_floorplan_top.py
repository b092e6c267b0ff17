#!/usr/bin/env python3
"""Hold a placed top level to its floorplan targets."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])

SLICE_MASTER = "tcspc_slice"
SLICE_COUNT = 4
KEEP_OUT_UM = 250.0
STRIP_MIN_UM = 260.0
CHANNEL_MAX_UM = 40.0
ASPECT_RANGE = (2.4, 2.6)
TDC_PINS = re.compile(r"^(tdc_valid|tdc_time|tdc_dither)\[(\d+)\]$")
TDC_WIDTHS = {"tdc_valid": 1, "tdc_time": 12, "tdc_dither": 8}
SOUTH_PINS = re.compile(r"^(ro_data\[\d+\]|ro_valid|ro_last|ro_line|ro_ready|mark_pixel|mark_line|link_rst_n)$")
WEST_PINS = re.compile(r"^(hclk|tclk|oclk|rclk|rst_n|ring_rst_n|ring_in|ring_out|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")


class Unreadable(Exception):
    pass


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, left, bottom, right, top):
    return box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax()


def slices_of(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SLICE_MASTER:
            continue
        match = re.fullmatch(r"u_slice(\d+)", inst.getName())
        if not match:
            raise Unreadable(f"slice instance {inst.getName()} has no index")
        found[int(match.group(1))] = inst
    if sorted(found) != list(range(SLICE_COUNT)):
        raise Unreadable(f"slices found: {sorted(found)}")
    return [found[index] for index in range(SLICE_COUNT)]


def keep_out_of(block):
    die = block.getDieArea()
    size = round(KEEP_OUT_UM * block.getDbUnitsPerMicron())
    return die.xMax() - size, die.yMin(), die.xMax(), die.yMin() + size


def pin_boxes(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        raise Unreadable(f"port {bterm.getName()} has no pin shape")
    return boxes


def check_utilization(block, target, tolerance):
    core = block.getCoreArea()
    left, bottom, right, top = keep_out_of(block)
    keep_out = max(0, min(right, core.xMax()) - max(left, core.xMin())) * max(0, min(top, core.yMax()) - max(bottom, core.yMin()))
    slice_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getName() == SLICE_MASTER:
            slice_area += area
        elif master.isBlock():
            raise Unreadable(f"macro {inst.getName()} ({master.getName()}) is no slice")
        elif not master.isFiller() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            cell_area += area
    free = core.dx() * core.dy() - slice_area - keep_out
    if free <= 0 or cell_area == 0:
        raise Unreadable("no cells or no free core area")
    utilization = 100.0 * cell_area / free
    scale = block.getDbUnitsPerMicron() ** 2
    detail = (f"{utilization:.1f}% ({cell_area / scale:.0f} um2 of cells over {free / scale:.0f} um2 of core less "
              f"slices and keep-out, target {target:g} +- {tolerance:g})")
    return abs(utilization - target) <= tolerance, detail


def check_slice_row(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    slices = slices_of(block)
    problems = []
    for inst in slices:
        if inst.getOrient() != "R0" or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} {inst.getOrient()} {inst.getPlacementStatus()}")
    boxes = [inst.getBBox() for inst in slices]
    if len({box.yMin() for box in boxes}) != 1:
        problems.append("slices not in one row")
    gaps = []
    for west, east in zip(boxes, boxes[1:]):
        gap = microns(block, east.xMin() - west.xMax())
        gaps.append(gap)
        if gap < 0 or gap > CHANNEL_MAX_UM:
            problems.append(f"channel of {gap:.2f} um")
    rows_above = microns(block, die.yMax() - max(box.yMax() for box in boxes))
    strip = microns(block, min(box.yMin() for box in boxes) - die.yMin())
    if strip < STRIP_MIN_UM:
        problems.append(f"strip of {strip:.2f} um")
    if any(box.yMax() > core.yMax() for box in boxes) or rows_above > 0.05 * microns(block, die.dy()):
        problems.append(f"slice row {rows_above:.2f} um below the north edge")
    ratio = die.dx() / die.dy()
    detail = (f"slices 0 to 3 west to east at R0, channels {', '.join(f'{gap:.2f}' for gap in gaps)} um, "
              f"strip {strip:.2f} um, die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um ({ratio:.2f}:1)")
    if problems:
        return False, f"{len(problems)} problems: {'; '.join(problems[:6])}"
    return True, detail


def check_aspect(block):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    low, high = ASPECT_RANGE
    detail = (f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, {ratio:.3f}:1, "
              f"{microns(block, die.dx()) * microns(block, die.dy()):.0f} um2, target {low:g} to {high:g}")
    return low <= ratio <= high, detail


def check_slice_pins(block):
    left, _, right, _ = keep_out_of(block)
    above = []
    count = 0
    east = None
    for inst in slices_of(block):
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            count += 1
            east = box.xMax() if east is None else max(east, box.xMax())
            if box.xMin() < right and left < box.xMax():
                above.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if count == 0:
        raise Unreadable("no slice pins found")
    if above:
        return False, f"{len(above)} slice pins above the keep-out, first {', '.join(above[:4])}"
    return True, f"none of {count} slice pins above the keep-out, the nearest {microns(block, left - east):.1f} um west of it"


def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape.getBox()


def check_keep_out(block):
    left, bottom, right, top = keep_out_of(block)
    problems = []
    covered = [blockage for blockage in block.getBlockages()
               if not blockage.isSoft() and blockage.getBBox().xMin() <= left and blockage.getBBox().yMin() <= bottom
               and blockage.getBBox().xMax() >= right and blockage.getBBox().yMax() >= top]
    if not covered:
        problems.append("no placement blockage over it")
    layers = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    for layer in layers:
        if not any(obstruction.getBBox().getTechLayer() == layer and obstruction.getBBox().xMin() <= left
                   and obstruction.getBBox().yMin() <= bottom and obstruction.getBBox().xMax() >= right
                   and obstruction.getBBox().yMax() >= top for obstruction in block.getObstructions()):
            problems.append(f"no {layer.getName()} obstruction over it")
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), left, bottom, right, top):
            problems.append(f"cell {inst.getName()}")
    for bterm in block.getBTerms():
        if any(overlaps(box, left, bottom, right, top) for box in pin_boxes(bterm)):
            problems.append(f"pin {bterm.getName()}")
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(box, left, bottom, right, top):
                    problems.append(f"{net.getName()} strap or via at {microns(block, box.xMin()):.2f} {microns(block, box.yMin()):.2f}")
        wire = net.getWire()
        if wire is None:
            continue
        wires += 1
        box = wire.getBBox()
        if box is not None and overlaps(box, left, bottom, right, top):
            if any(overlaps(shape, left, bottom, right, top) for shape in wire_boxes(wire)):
                problems.append(f"wire of {net.getName()}")
    detail = f"{KEEP_OUT_UM:g} um square in the south-east corner blocked on placement and {len(layers)} layers, {wires} routed nets clear"
    if problems:
        return False, f"{len(problems)} problems: {'; '.join(problems[:6])}"
    return True, detail


def check_pin_sides(block):
    die = block.getDieArea()
    left = keep_out_of(block)[0]
    slice_pins = {}
    for inst in slices_of(block):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if TDC_PINS.match(iterm.getMTerm().getName()) and net is not None:
                slice_pins[net.getName()] = iterm.getBBox()
    problems = []
    channels = {}
    counts = {"north": 0, "south": 0, "west": 0}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        match = TDC_PINS.match(name)
        if match:
            counts["north"] += 1
            if max(box.yMax() for box in boxes) != die.yMax():
                problems.append(f"{name} off the north edge")
            channel = int(match.group(2)) // TDC_WIDTHS[match.group(1)]
            channels.setdefault(channel, []).extend((box.xMin() + box.xMax()) / 2 for box in boxes)
            target = slice_pins.get(bterm.getNet().getName()) if bterm.getNet() is not None else None
            if target is not None and not any(box.xMin() < target.xMax() and target.xMin() < box.xMax() for box in boxes):
                problems.append(f"{name} not above its slice pin")
        elif SOUTH_PINS.match(name):
            counts["south"] += 1
            if min(box.yMin() for box in boxes) != die.yMin():
                problems.append(f"{name} off the south edge")
            elif max(box.xMax() for box in boxes) > left:
                problems.append(f"{name} east of the keep-out's west edge")
        elif WEST_PINS.match(name):
            counts["west"] += 1
            if min(box.xMin() for box in boxes) != die.xMin():
                problems.append(f"{name} off the west edge")
        else:
            problems.append(f"port {name} belongs to no edge")
    if sorted(channels) != list(range(8 * SLICE_COUNT)):
        problems.append(f"tdc channels found: {len(channels)}")
    else:
        for channel in range(8 * SLICE_COUNT - 1):
            if max(channels[channel]) >= min(channels[channel + 1]):
                problems.append(f"tdc channel {channel} not wholly west of channel {channel + 1}")
    detail = (f"{counts['north']} tdc pins north in channel order above their slice pins, {counts['south']} south "
              f"west of the keep-out, {counts['west']} west")
    if problems:
        return False, f"{len(problems)} problems: {'; '.join(problems[:6])}"
    return True, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.odb):
        print(f"FAIL input: missing {arguments.odb}")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL input: {arguments.odb} holds no design")
        return 1
    block = chip.getBlock()

    checks = [
        ("utilization", lambda: check_utilization(block, arguments.utilization, arguments.tolerance)),
        ("slice row", lambda: check_slice_row(block)),
        ("aspect", lambda: check_aspect(block)),
        ("slice pins", lambda: check_slice_pins(block)),
        ("keep-out", lambda: check_keep_out(block)),
        ("pin sides", lambda: check_pin_sides(block)),
    ]
    failed = 0
    for name, check in checks:
        try:
            passed, detail = check()
        except (Unreadable, OSError, AttributeError, TypeError) as error:
            passed, detail = False, f"could not be read: {error}"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
