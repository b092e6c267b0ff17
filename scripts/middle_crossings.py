#!/usr/bin/env python3
"""Count the signal nets of a placed top whose pins lie on both sides of the die's middle."""

import os
import sys

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        print("FAIL input: usage middle_crossings.py DATABASE")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL input: {sys.argv[1]} holds no design")
        return 1
    block = chip.getBlock()
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) // 2
    crossing = 0
    to_slices = 0
    nets = 0
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        xs = []
        slice_pin = False
        for iterm in net.getITerms():
            box = iterm.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            slice_pin |= iterm.getInst().getMaster().isBlock()
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    xs.append((box.xMin() + box.xMax()) // 2)
        if len(xs) < 2:
            continue
        nets += 1
        if min(xs) < middle < max(xs):
            crossing += 1
            to_slices += slice_pin
    if nets == 0:
        print("FAIL input: no signal nets")
        return 1
    print(f"{crossing} of {nets} signal nets cross the middle of the die, {to_slices} of them to a slice pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
