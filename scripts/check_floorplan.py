#!/usr/bin/env python3
"""Hold a placed slice and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])

SRAM_PREFIX = "RM_IHPSG13_"
SRAM_SUPPLIES = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
TDC_PINS = re.compile(r"^(tdc_valid|tdc_time|tdc_dither)\[(\d+)\]$")
TDC_WIDTHS = {"tdc_valid": 1, "tdc_time": 12, "tdc_dither": 8}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
LOCKUP_LATCH = "sg13g2_dllrq_1"
NON_FLOP_REGISTERS = {LOCKUP_LATCH, "sg13g2_slgcp_1"}
CHAIN_BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")


class Unreadable(Exception):
    pass


def read_make_settings(path):
    """Plain assignments of a make fragment, with $(NAME) references resolved."""
    raw = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?|:|\+)?=\s*(.*?)\s*$", line)
            if match:
                raw[match.group(1)] = match.group(2)
    # the folders that the fragment derives from its own place
    folder = os.path.dirname(os.path.abspath(path))
    root = folder
    while not os.path.isdir(os.path.join(root, "flow", "common")):
        if os.path.dirname(root) == root:
            raise Unreadable(f"{path} lies outside a project with flow/common")
        root = os.path.dirname(root)
    raw["SLICE_FLOW_DIR"] = folder
    raw["PROJECT_ROOT"] = root
    raw["COMMON_FLOW_DIR"] = os.path.join(root, "flow", "common")

    def resolve(name, depth=0):
        if name not in raw or depth > 20:
            raise Unreadable(f"{path}: no plain value for {name}")
        value = raw[name]
        for reference in re.findall(r"\$\(([^)]*)\)", value):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", reference):
                raise Unreadable(f"{path}: {name} is computed ($({reference}))")
            value = value.replace(f"$({reference})", resolve(reference, depth + 1))
        return value

    return resolve


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_utilization(block, target, tolerance):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not master.isFiller() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            cell_area += area
    keep_out = 0
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            keep_out += box.getDX() * box.getDY()
    free = core_area - macro_area - keep_out
    if free <= 0:
        raise Unreadable("no core area left beside the macros")
    utilization = 100.0 * cell_area / free
    scale = block.getDbUnitsPerMicron() ** 2
    detail = (f"{utilization:.1f}% ({cell_area / scale:.0f} um2 of cells over {free / scale:.0f} um2, "
              f"target {target:g} +- {tolerance:g})")
    return abs(utilization - target) <= tolerance, detail


def check_macros(block):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SRAM_PREFIX)]
    if not srams:
        return False, "no SRAM instance found"
    wrong = [f"{inst.getName()} {inst.getOrient()} {inst.getPlacementStatus()}" for inst in srams
             if inst.getOrient() not in ("R0", "MX") or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    if wrong:
        return False, f"{len(wrong)} of {len(srams)} SRAMs not fixed at R0 or MX: {', '.join(wrong)}"
    return True, f"{len(srams)} SRAMs fixed at R0 or MX"


def centre_x(box):
    return (box.xMin() + box.xMax()) / 2


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        raise Unreadable(f"port {bterm.getName()} has no pin shape")
    return boxes


def check_pin_sides(block):
    die = block.getDieArea()
    problems = []
    channels = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = pin_box(bterm)
        match = TDC_PINS.match(name)
        if match:
            if max(box.yMax() for box in boxes) != die.yMax():
                problems.append(f"{name} off the north edge")
            channel = int(match.group(2)) // TDC_WIDTHS[match.group(1)]
            channels.setdefault(channel, []).extend(centre_x(box) for box in boxes)
        elif min(box.yMin() for box in boxes) != die.yMin():
            problems.append(f"{name} off the south edge")
    if sorted(channels) != list(range(8)):
        problems.append(f"tdc channels found: {sorted(channels)}")
    else:
        for channel in range(7):
            if max(channels[channel]) >= min(channels[channel + 1]):
                problems.append(f"tdc channel {channel} not west of channel {channel + 1}")
    centre = (die.xMin() + die.xMax()) / 2
    for clock in ("hclk", "tclk"):
        bterm = block.findBTerm(clock)
        if bterm is None:
            problems.append(f"no port {clock}")
            continue
        offset = abs(centre_x(pin_box(bterm)[0]) - centre)
        if offset > 0.02 * die.dx():
            problems.append(f"{clock} {microns(block, offset):.1f} um from the centre of the south edge")
    if problems:
        return False, f"{len(problems)} problems: {'; '.join(problems[:6])}"
    return True, "tdc pins north in channel order, the rest south, clocks at the centre"


def check_layers(block, setting):
    problems = []
    low, high = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
    if (low, high) != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        problems.append(f"flow routes {low} to {high}")
    fastroute = setting("FASTROUTE_TCL")
    if not os.path.isfile(fastroute):
        raise Unreadable(f"missing {fastroute}")
    with open(fastroute) as script:
        ranges = re.findall(r"set_routing_layers\s+.*-signal\s+(\S+)", script.read())
    if ranges != [f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"]:
        problems.append(f"global router signal layers {ranges}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_box(bterm):
            if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                problems.append(f"net {net.getName()} on {layer.getName()}")
                break
    if problems:
        return False, f"{len(problems)} problems: {'; '.join(problems[:6])}"
    return True, f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} in the flow and the database"


def grid_vias(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise Unreadable(f"no supply net {net_name}")
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            bottom = via.getBottomLayer().getName()
            vias.append((bottom, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return vias


def check_sram_supplies(block):
    vias = {net: grid_vias(block, net) for net in set(SRAM_SUPPLIES.values())}
    problems = []
    pins = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(SRAM_PREFIX):
            continue
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MX"):
            problems.append(f"{inst.getName()} at {orient}")
            continue
        for name, net_name in SRAM_SUPPLIES.items():
            iterm = inst.findITerm(name)
            if iterm is None:
                problems.append(f"{inst.getName()} has no pin {name}")
                continue
            net = iterm.getNet()
            if net is None or net.getName() != net_name:
                problems.append(f"{inst.getName()}/{name} not on {net_name}")
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer().getName()
                    left = box.xMin() + shape.xMin()
                    right = box.xMin() + shape.xMax()
                    if orient == "R0":
                        bottom_edge, top_edge = box.yMin() + shape.yMin(), box.yMin() + shape.yMax()
                    else:
                        bottom_edge, top_edge = box.yMax() - shape.yMax(), box.yMax() - shape.yMin()
                    pins += 1
                    landed = any(bottom == layer and x0 < right and left < x1 and y0 < top_edge and bottom_edge < y1
                                 for bottom, x0, y0, x1, y1 in vias[net_name])
                    if not landed:
                        problems.append(f"{inst.getName()}/{name} stripe at x {microns(block, left):.2f} has no via")
    if not pins:
        return False, "no SRAM supply pin found"
    if problems:
        return False, f"{len(problems)} of {pins} supply stripes unconnected: {'; '.join(problems[:4])}"
    return True, f"all {pins} supply stripes of VDD!, VDDARRAY! and VSS! reached by the grid"


def check_scan(block):
    plain = {}
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        name = master.getName()
        if SCAN_FLOP.match(name):
            flops += 1
        elif name not in NON_FLOP_REGISTERS:
            plain[name] = plain.get(name, 0) + 1
    if plain:
        return False, f"registers that are no scan flop: {plain}"
    if not flops:
        return False, "no scan flop found"
    return True, f"{flops} flops, all sg13g2_sdfrbpq"


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(inst):
    """The port whose clock reaches the flop, through the tree's buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            raise Unreadable(f"clock of {inst.getName()} passes {driver.getInst().getName()}")
        net = inputs[0].getNet()
    return None


def check_chains(block):
    flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    indices = sorted(int(match.group(1)) for match in (SCAN_IN.match(bterm.getName()) for bterm in block.getBTerms()) if match)
    if not indices:
        return False, "no scan_in port"
    problems = []
    linked = {}
    lengths = []
    for index in indices:
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_out is None or scan_out.getNet() is None:
            problems.append(f"no scan_out[{index}]")
            continue
        net = scan_out.getNet()
        chain = []
        later_clock = None
        lockup = False
        while not any(bterm.getName() == f"scan_in[{index}]" for bterm in net.getBTerms()):
            driver = driver_of(net)
            if driver is None or len(chain) > len(flops):
                problems.append(f"chain {index} breaks at net {net.getName()}")
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master):
                clock = clock_port(inst)
                if later_clock is not None and clock != later_clock and not lockup:
                    problems.append(f"chain {index} changes from {clock} to {later_clock} after {inst.getName()} without a lock-up latch")
                chain.append(inst.getName())
                linked[inst.getName()] = linked.get(inst.getName(), 0) + 1
                later_clock = clock
                lockup = False
                pin = "SCD"
            elif master == LOCKUP_LATCH:
                lockup = True
                pin = "D"
            elif CHAIN_BUFFERS.match(master):
                pin = "A"
            else:
                problems.append(f"chain {index} passes {inst.getName()} ({master})")
                break
            net = inst.findITerm(pin).getNet()
            if net is None:
                problems.append(f"chain {index} breaks at {inst.getName()}/{pin}")
                break
        if chain and "sync_first" in chain[0]:
            problems.append(f"chain {index} ends on the synchronizer stage {chain[0]}")
        lengths.append(str(len(chain)))
    missing = flops - set(linked)
    twice = [name for name, count in linked.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, first {sorted(missing)[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops in two places, first {twice[0]}")
    if problems:
        return False, f"{len(problems)} problems: {'; '.join(problems[:4])}"
    return True, f"{len(indices)} chains of {' and '.join(lengths)} flops hold every scan flop once, none changes clock without a lock-up latch"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("config")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.config):
        if not os.path.isfile(path):
            print(f"FAIL input: missing {path}")
            return 1
    try:
        setting = read_make_settings(arguments.config)
    except Unreadable as error:
        print(f"FAIL input: {error}")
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
        ("macros", lambda: check_macros(block)),
        ("pin sides", lambda: check_pin_sides(block)),
        ("routing layers", lambda: check_layers(block, setting)),
        ("sram supplies", lambda: check_sram_supplies(block)),
        ("scan flops", lambda: check_scan(block)),
        ("scan chains", lambda: check_chains(block)),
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
