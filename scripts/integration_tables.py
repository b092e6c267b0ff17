#!/usr/bin/env python3
"""Integration tables of tcspc_top from its hand-off views, its final DEF, the scan chain
listings and the clock report, as reStructuredText parts that doc/integration.rst includes."""

import argparse
import hashlib
import os
import re
import sys
import tkinter

CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
CLOCKS = ("hclk", "tclk", "oclk", "rclk")
MODES = (("func", "tcspc_top.sdc"), ("shift", "tcspc_top_shift.sdc"))
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"no {path}")
    return path


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()[:16]


def microns(value):
    return f"{value:,.2f}"


def table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# abstract

def read_lef(path):
    """Outline, signal pins with their layer and shapes, supply pins and obstructions of the one macro."""
    macro = None
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    with open(need(path)) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            try:
                if words[0] == "MACRO":
                    if macro is not None:
                        raise Unreadable(f"{path}:{number}: a second macro {words[1]}")
                    macro = {"name": words[1]}
                elif words[0] == "SIZE" and macro is not None and section is None:
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
                elif words[0] == "PIN" and section is None:
                    pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                    pins[words[1]] = pin
                    section = "pin"
                elif words[0] == "OBS" and section is None:
                    section = "obs"
                elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == pin["name"]:
                    section = None
                elif words[0] == "END" and section == "obs" and len(words) == 1:
                    section = None
                elif section == "pin" and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif section == "pin" and words[0] == "USE":
                    pin["use"] = words[1]
                elif section in ("pin", "obs") and words[0] == "LAYER":
                    layer = words[1]
                elif section in ("pin", "obs") and words[0] == "RECT":
                    box = tuple(float(word) for word in words[1:5])
                    if section == "pin":
                        pin["shapes"].append((layer, box))
                    else:
                        obstructions.setdefault(layer, []).append(box)
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if macro is None or "width" not in macro:
        raise Unreadable(f"{path} holds no macro with a size")
    for pin in pins.values():
        if not pin["shapes"]:
            raise Unreadable(f"{path}: pin {pin['name']} has no shape")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


def side_of(macro, box):
    left, bottom, right, top = box
    sides = []
    if left <= 0.0:
        sides.append("west")
    if right >= macro["width"]:
        sides.append("east")
    if bottom <= 0.0:
        sides.append("south")
    if top >= macro["height"]:
        sides.append("north")
    if len(sides) != 1:
        return None
    return sides[0]


def pin_place(macro, pin):
    """Side, layers and position along the edge of a signal pin."""
    sides = {side_of(macro, box) for _, box in pin["shapes"]}
    if len(sides) != 1 or None in sides:
        raise Unreadable(f"pin {pin['name']} does not lie on one edge of {macro['name']}")
    side = sides.pop()
    layers = sorted({layer for layer, _ in pin["shapes"]})
    positions = [(box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
                 for _, box in pin["shapes"]]
    return side, layers, sum(positions) / len(positions)


def pin_tables(macro):
    groups = {}
    order = []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, layers, position = pin_place(macro, pin)
        key = (port_group(pin["name"]), side)
        if key not in groups:
            groups[key] = {"count": 0, "layers": set(), "positions": [], "direction": pin["direction"]}
            order.append(key)
        group = groups[key]
        group["count"] += 1
        group["layers"].update(layers)
        group["positions"].append(position)
    side_rank = {"north": 0, "west": 1, "south": 2, "east": 3}
    order.sort(key=lambda key: (side_rank[key[1]], min(groups[key]["positions"])))
    rows = []
    for name, side in order:
        group = groups[(name, side)]
        rows.append([side, f"``{name}``", (group["direction"] or "-").lower(), str(group["count"]),
                     ", ".join(sorted(group["layers"])), microns(min(group["positions"])),
                     microns(max(group["positions"]))])
    lines = table(["edge", "pins", "direction", "count", "layers", "from (um)", "to (um)"], rows)
    lines += ["", "Positions are pin centres, counted along the edge from the west end of the north and south",
              "edges and from the south end of the west and east edges."]
    return lines


def channel_table(macro):
    """Span of each TDC channel's pins on the north edge."""
    channels = {}
    for pin in macro["pins"].values():
        group = port_group(pin["name"])
        bit = bit_of(pin["name"])
        widths = {"tdc_valid": 1, "tdc_time": 12, "tdc_dither": 8}
        if group not in widths:
            continue
        if bit is None:
            raise Unreadable(f"TDC pin {pin['name']} has no bit index")
        side, layers, position = pin_place(macro, pin)
        if side != "north":
            raise Unreadable(f"TDC pin {pin['name']} lies on the {side} edge")
        entry = channels.setdefault(bit // widths[group], {"positions": [], "layers": set(), "count": 0})
        entry["positions"].append(position)
        entry["layers"].update(layers)
        entry["count"] += 1
    if sorted(channels) != list(range(32)) or any(entry["count"] != 21 for entry in channels.values()):
        raise Unreadable("the abstract does not hold 21 TDC pins for each of 32 channels")
    rows = []
    for channel in range(32):
        entry = channels[channel]
        rows.append([str(channel), microns(min(entry["positions"])), microns(max(entry["positions"])),
                     ", ".join(sorted(entry["layers"]))])
    return table(["channel", "from (um)", "to (um)", "layers"], rows)


def stripes(boxes):
    """Groups of parallel stripes of one extent: direction, count, width, pitch, extent."""
    groups = {}
    for left, bottom, right, top in boxes:
        horizontal = right - left > top - bottom
        if horizontal:
            key = ("horizontal", round(left, 2), round(right, 2), round(top - bottom, 2))
            groups.setdefault(key, []).append(bottom)
        else:
            key = ("vertical", round(bottom, 2), round(top, 2), round(right - left, 2))
            groups.setdefault(key, []).append(left)
    found = []
    for (direction, start, end, width), offsets in groups.items():
        offsets.sort()
        steps = {round(b - a, 2) for a, b in zip(offsets, offsets[1:])}
        pitch = microns(steps.pop()) if len(steps) == 1 else ("-" if not steps else "varies")
        found.append((direction, start, end, width, offsets, pitch))
    return sorted(found, key=lambda entry: (entry[0], entry[4][0]))


def power_table(macros):
    rows = []
    for macro in macros:
        for pin in macro["pins"].values():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            layers = sorted({layer for layer, _ in pin["shapes"]})
            for layer in layers:
                boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
                for direction, start, end, width, offsets, pitch in stripes(boxes):
                    along = "x" if direction == "horizontal" else "y"
                    across = "y" if direction == "horizontal" else "x"
                    rows.append([f"``{macro['name']}``", f"``{pin['name']}``", layer, direction, str(len(offsets)),
                                 microns(width), pitch, f"{along} {microns(start)} to {microns(end)}",
                                 f"{across} {microns(offsets[0])} to {microns(offsets[-1])}"])
    if not rows:
        raise Unreadable("the abstracts hold no supply pin")
    return table(["level", "net", "layer", "direction", "count", "width (um)", "pitch (um)", "extent",
                  "first to last"], rows)


# layout

def read_def(path):
    """Die area, the placement blockage and the slices' placement from the final DEF."""
    units = None
    die = None
    blockages = []
    slices = {}
    section = None
    with open(need(path)) as data:
        for number, raw in enumerate(data, 1):
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise Unreadable(f"{path}:{number}: unparsed die area: {line}")
                    die = values
                elif line.startswith("BLOCKAGES"):
                    section = "blockages"
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("SPECIALNETS") or line.startswith("NETS"):
                    break
            elif line.startswith("END "):
                section = None
            elif section == "blockages" and line.startswith("- PLACEMENT"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise Unreadable(f"{path}:{number}: unparsed blockage: {line}")
                blockages.append(values)
            elif section == "blockages" and line.startswith("-"):
                continue
            elif section == "components" and " tcspc_slice " in f" {line} ":
                match = re.match(r"^- (\S+) tcspc_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$", line)
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed slice placement: {line}")
                slices[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if units is None or die is None:
        raise Unreadable(f"{path} gives no units or die area")
    scale = float(units)
    return {"die": [value / scale for value in die],
            "blockages": [[value / scale for value in box] for box in blockages],
            "slices": {name: (x / scale, y / scale, orient) for name, (x, y, orient) in slices.items()}}


def outline_tables(top, slice_macro, layout):
    width, height = top["width"], top["height"]
    die = layout["die"]
    if abs(die[2] - die[0] - width) > 0.01 or abs(die[3] - die[1] - height) > 0.01:
        raise Unreadable(f"the DEF's die ({die}) is not the abstract's outline ({width} x {height})")
    corner = [box for box in layout["blockages"] if abs(box[2] - die[2]) < 0.01 and abs(box[1] - die[1]) < 0.01]
    if len(corner) != 1:
        raise Unreadable(f"{len(corner)} placement blockages in the south-east corner of the DEF, not one")
    keep_out = corner[0]
    if len(layout["slices"]) != 4:
        raise Unreadable(f"{len(layout['slices'])} slices in the DEF, not 4")

    rows = []
    for macro in (top, slice_macro):
        area = macro["width"] * macro["height"]
        rows.append([f"``{macro['name']}``", microns(macro["width"]), microns(macro["height"]),
                     f"{area / 1e6:.3f}", f"{macro['width'] / macro['height']:.2f}:1"])
    lines = table(["level", "width (um)", "height (um)", "area (mm2)", "aspect"], rows)
    lines.append("")

    rows = [["keep-out", microns(keep_out[0]), microns(keep_out[1]), microns(keep_out[2]), microns(keep_out[3])]]
    for name in sorted(layout["slices"]):
        x, y, orient = layout["slices"][name]
        rows.append([f"``{name}`` ({orient})", microns(x), microns(y), microns(x + slice_macro["width"]),
                     microns(y + slice_macro["height"])])
    lines += table(["item", "west (um)", "south (um)", "east (um)", "north (um)"], rows)
    lines.append("")

    covered = [layer for layer, boxes in top["obstructions"].items()
               if any(box[0] <= keep_out[0] and box[1] <= keep_out[1] and box[2] >= keep_out[2]
                      and box[3] >= keep_out[3] for box in boxes)]
    if covered:
        lines.append(f"The abstract's obstructions cover the keep-out on {', '.join(covered)}.")
    else:
        lines.append("The abstract's obstructions leave the keep-out open on every layer.")
    return lines


# timing views

def liberty_groups(text, start):
    """Text of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise Unreadable("unbalanced braces in a Liberty file")


def read_liberty(path):
    with open(need(path)) as data:
        text = data.read()
    corner = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*(-?[0-9.]+)\s*;", text, re.M)
        if not match:
            raise Unreadable(f"{path} gives no {key}")
        corner[key] = float(match.group(1))
    insertion = {}
    for clock in CLOCKS:
        match = re.search(rf'pin\("{clock}"\)\s*\{{', text)
        if not match:
            raise Unreadable(f"{path} holds no pin {clock}")
        body = liberty_groups(text, match.start())
        values = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found = re.search(rf"timing_type\s*:\s*{kind}\s*;\s*cell_rise\(scalar\)\s*\{{\s*values\(\"([-0-9.eE]+)\"\)",
                              body)
            if not found:
                raise Unreadable(f"{path}: no {kind} rise on {clock}")
            values[kind] = float(found.group(1))
        insertion[clock] = values
    return corner, insertion


def read_clock_report(path, database):
    """Earliest and latest register arrival of each clock and corner, top and slice registers together."""
    arrivals = {}
    named = None
    verdict = None
    corner = None
    with open(need(path)) as report:
        for number, raw in enumerate(report, 1):
            line = raw.rstrip("\n")
            words = line.split()
            if line.startswith("database "):
                named = line.split(" ", 1)[1]
            elif re.match(r"^(PASS|FAIL) clock_report tcspc_top:", line):
                verdict = words[0]
            elif re.match(r"^corner \S+$", line):
                corner = CORNER_NAMES.get(words[1])
                if corner is None:
                    raise Unreadable(f"{path}:{number}: unknown corner {words[1]}")
            elif words and words[0] == "insertion" and words[1:3] != ["domain", "sinks"]:
                if len(words) != 11 or corner is None:
                    raise Unreadable(f"{path}:{number}: unparsed line: {line}")
                _, clock, kind, _, low, _, high = words[:7]
                if kind not in ("registers", "in_slices"):
                    continue
                try:
                    low, high = float(low), float(high)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed line: {line}")
                entry = arrivals.setdefault((clock, corner), [low, high])
                entry[0], entry[1] = min(entry[0], low), max(entry[1], high)
    if named is None or verdict is None:
        raise Unreadable(f"{path} did not run to its end")
    if os.path.abspath(named) != os.path.abspath(database):
        raise Unreadable(f"{path} reports {named}, not {database}")
    if os.path.getmtime(path) < os.path.getmtime(database):
        raise Unreadable(f"{path} is older than {database}")
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in arrivals:
                raise Unreadable(f"{path} gives no {clock} register arrival at the {corner} corner")
    return arrivals


def clock_tables(top, liberties, arrivals, periods):
    rows = []
    for clock in CLOCKS:
        side, layers, position = pin_place(top, top["pins"][clock])
        rows.append([f"``{clock}``", side, ", ".join(layers), microns(position)]
                    + [f"{periods[mode][clock]:.3f}" for mode, _ in MODES])
    lines = table(["clock", "edge", "layer", "position (um)"] + [f"period, {mode} (ns)" for mode, _ in MODES], rows)
    lines.append("")
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            model = liberties[corner][1][clock]
            low, high = arrivals[(clock, corner)]
            rows.append([f"``{clock}``", corner, f"{model['min_clock_tree_path']:.3f}",
                         f"{model['max_clock_tree_path']:.3f}", f"{low:.3f}", f"{high:.3f}"])
    lines += table(["clock", "corner", "model min (ns)", "model max (ns)", "registers min (ns)",
                    "registers max (ns)"], rows)
    return lines


def corner_table(views, liberties):
    rows = []
    for corner in CORNERS:
        values, _ = liberties[corner]
        spef = need(os.path.join(views, f"tcspc_top_{corner}.spef"))
        rows.append([corner, f"{values['nom_voltage']:.2f}", f"{values['nom_temperature']:g}",
                     f"``tcspc_top_{corner}.lib``", f"``{os.path.basename(spef)}``"])
    return table(["corner", "voltage (V)", "temperature (C)", "timing model", "parasitics"], rows)


# constraints

STUBS = r"""
set ::records {}
proc record {args} { lappend ::records $args }
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
                 set_load set_input_delay set_output_delay set_max_delay set_false_path} {
    interp alias {} $command {} record $command
}
proc objects {kind arguments} {
    set names {}
    foreach argument $arguments {
        if {$argument ne "-quiet"} { lappend names {*}$argument }
    }
    return [list $kind {*}$names]
}
proc get_ports {args} { objects ports $args }
proc get_pins {args} { objects pins $args }
proc get_cells {args} { objects cells $args }
proc get_clocks {args} { objects clocks $args }
proc all_inputs {} { list ports_all input }
proc all_outputs {} { list ports_all output }
proc at_mean_arrival {clock} { list -clock $clock }
rename source tcl_source
proc source {path} {
    if {$path ne "%s"} { error "source of $path" }
}
"""


def read_sdc(path, mode):
    """Clocks, port delays, bounds and hold exceptions of one mode, from a Tcl reading whose
    timing commands only record their arguments."""
    with open(need(path)) as data:
        text = data.read()
    interpreter = tkinter.Tcl()
    interpreter.eval(STUBS % SIGNOFF_SDC)
    interpreter.eval(f"set ::env(SIGNOFF_MODE) {mode}")
    try:
        interpreter.eval(text)
    except tkinter.TclError as error:
        raise Unreadable(f"{path}: {error}")
    records = [interpreter.splitlist(entry) for entry in interpreter.splitlist(interpreter.eval("set ::records"))]
    return records


def parse_delay(path, record):
    command, arguments = record[0], list(record[1:])
    found = {"clock": None, "max": False, "min": False, "value": None, "ports": None}
    while arguments:
        word = arguments.pop(0)
        if word == "-clock":
            found["clock"] = arguments.pop(0)
        elif word in ("-max", "-min"):
            found[word[1:]] = True
        elif word == "-add_delay":
            continue
        elif found["value"] is None:
            try:
                found["value"] = float(word)
            except ValueError:
                raise Unreadable(f"{path}: unparsed {command}: {' '.join(record[1:])}")
        else:
            objects = interpreter_list(word)
            if not objects or objects[0] != "ports":
                raise Unreadable(f"{path}: {command} on no ports: {' '.join(record[1:])}")
            found["ports"] = objects[1:]
    if found["value"] is None or found["ports"] is None or found["clock"] is None:
        raise Unreadable(f"{path}: unparsed {command}: {' '.join(record[1:])}")
    return found


TCL = tkinter.Tcl()


def interpreter_list(text):
    return list(TCL.splitlist(text))


def matches(pattern, names):
    expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    return [name for name in names if expression.match(name)]


def budget_tables(views, top):
    names = [name for name, pin in top["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    periods = {}
    rows = []
    drive = set()
    for mode, file_name in MODES:
        path = os.path.join(views, file_name)
        records = read_sdc(path, mode)
        periods[mode] = {}
        budgets = {}
        order = []
        bounds = {}
        no_hold = set()
        for record in records:
            command = record[0]
            if command == "create_clock":
                arguments = list(record[1:])
                name = arguments[arguments.index("-name") + 1]
                periods[mode][name] = float(arguments[arguments.index("-period") + 1])
            elif command in ("set_input_delay", "set_output_delay"):
                found = parse_delay(path, record)
                direction = "input" if command == "set_input_delay" else "output"
                for pattern in found["ports"]:
                    if not matches(pattern, names):
                        raise Unreadable(f"{path}: {pattern} matches no pin of the abstract")
                    key = (pattern, direction)
                    if key not in budgets:
                        budgets[key] = {"clock": found["clock"], "max": None, "min": None}
                        order.append(key)
                    entry = budgets[key]
                    if entry["clock"] != found["clock"]:
                        raise Unreadable(f"{path}: {pattern} is timed against two clocks")
                    for side in ("max", "min"):
                        if found[side] or not (found["max"] or found["min"]):
                            entry[side] = found["value"]
            elif command in ("set_max_delay", "set_false_path"):
                arguments = list(record[1:])
                if "-from" not in arguments:
                    continue
                source = interpreter_list(arguments[arguments.index("-from") + 1])
                if source[0] != "ports":
                    continue
                for pattern in source[1:]:
                    if command == "set_false_path" and "-hold" in arguments:
                        no_hold.add(pattern)
                    elif command == "set_max_delay":
                        value = [word for word in arguments if re.match(r"^[0-9.]+$", word)]
                        if len(value) != 1:
                            raise Unreadable(f"{path}: unparsed set_max_delay: {' '.join(arguments)}")
                        bounds.setdefault(pattern, set()).add(float(value[0]))
                    else:
                        raise Unreadable(f"{path}: a false path from {pattern} beyond hold")
            elif command == "set_driving_cell":
                arguments = list(record[1:])
                drive.add(("driver", arguments[arguments.index("-lib_cell") + 1]))
            elif command == "set_load":
                drive.add(("load", float(record[1])))
        for clock in CLOCKS:
            if clock not in periods[mode]:
                raise Unreadable(f"{path} defines no clock {clock}")
        for pattern, direction in order:
            entry = budgets[(pattern, direction)]
            if pattern in bounds:
                low, high = min(bounds[pattern]), max(bounds[pattern])
                kind = f"asynchronous, bound {low:.3f} ns" if low == high else \
                    f"asynchronous, bounds {low:.3f} to {high:.3f} ns"
            else:
                kind = "synchronous"
            hold = "no" if pattern in no_hold else "yes"
            rows.append([mode, f"``{pattern}``", direction, f"``{entry['clock']}``",
                         "-" if entry["max"] is None else f"{entry['max']:.3f}",
                         "-" if entry["min"] is None else f"{entry['min']:.3f}", kind, hold])
    merged = []
    for row in rows:
        if merged and merged[-1][0] == row[0] and merged[-1][2:] == row[2:]:
            merged[-1][1] += ", " + row[1]
        else:
            merged.append(list(row))
    lines = table(["mode", "ports", "direction", "clock", "max (ns)", "min (ns)", "timing", "hold checked"], merged)
    drivers = sorted(value for kind, value in drive if kind == "driver")
    loads = sorted(value for kind, value in drive if kind == "load")
    if len(drivers) != 1 or len(loads) != 1:
        raise Unreadable(f"the constraints give {len(drivers)} port drivers and {len(loads)} port loads")
    lines += ["", f"Every port is timed with a ``{drivers[0]}`` driver and a load of {loads[0] * 1000:g} fF."]
    return lines, periods


# scan

def read_slice_chains(path):
    chains = {}
    with open(need(path)) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("chain "):
                match = re.match(r"^chain (\d+) (\w+) (\d+) (\S+) (\S+)$", line.strip())
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(chains) != [0, 1]:
        raise Unreadable(f"{path} does not list the slice's two chains")
    return chains


def read_top_chains(path, slice_chains):
    chains = []
    with open(need(path)) as listing:
        for number, raw in enumerate(listing, 1):
            line = raw.strip()
            header = re.match(r"^chain (\d+) (\d+) (scan_in\[\d+\]) (scan_out\[\d+\])$", line)
            if header:
                chains.append({"index": int(header.group(1)), "length": int(header.group(2)),
                               "in": header.group(3), "out": header.group(4), "parts": [], "latches": []})
                continue
            if not chains or not line:
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
            chain = chains[-1]
            slice_line = re.match(r"^(u_slice\d+) chain (\d+)$", line)
            latch = re.match(r"^(scan_lockup(\d+)_(\d+)_([a-z]+)_([a-z]+)) lock-up$", line)
            if slice_line:
                if chain["parts"]:
                    raise Unreadable(f"{path}:{number}: a slice chain in the middle of chain {chain['index']}")
                clock, length = slice_chains[int(slice_line.group(2))]
                chain["parts"].append([f"``{slice_line.group(1)}`` chain {slice_line.group(2)}", clock, length])
            elif latch:
                launch, capture = latch.group(4), latch.group(5)
                if int(latch.group(2)) != chain["index"] or launch != chain["parts"][-1][1]:
                    raise Unreadable(f"{path}:{number}: lock-up {latch.group(1)} out of place")
                chain["latches"].append(launch)
                chain["parts"].append(["top", capture, 0])
            elif " " in line:
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
            else:
                if not chain["parts"] or chain["parts"][-1][0] != "top":
                    raise Unreadable(f"{path}:{number}: a register before any lock-up latch")
                chain["parts"][-1][2] += 1
    if [chain["index"] for chain in chains] != list(range(8)):
        raise Unreadable(f"{path} does not list chains 0 to 7 in order")
    rows = []
    for chain in chains:
        if sum(part[2] for part in chain["parts"]) != chain["length"]:
            raise Unreadable(f"{path}: chain {chain['index']} does not add up to {chain['length']} registers")
        if chain["parts"][-1][1] != "hclk" or any(part[2] == 0 for part in chain["parts"]):
            raise Unreadable(f"{path}: chain {chain['index']} has an empty segment or ends on "
                             f"{chain['parts'][-1][1]}, not on hclk")
        steps = []
        for position, (name, clock, count) in enumerate(chain["parts"]):
            if position:
                steps.append(f"lock-up ({chain['latches'][position - 1]})")
            steps.append(f"{name}, {count} ``{clock}``" if name != "top" else f"{count} ``{clock}``")
        rows.append([str(chain["index"]), f"``{chain['in']}``", f"``{chain['out']}``", f"{chain['length']:,}",
                     str(len(chain["latches"])), ", ".join(steps)])
    return table(["chain", "input", "output", "length", "lock-ups", "order from the input"], rows)


def main():
    results = "build/tcspc_top/results/ihp-sg13g2/tcspc_top/base"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", help="folder of the hand-off views of both levels")
    parser.add_argument("--database", default=f"{results}/6_final.odb", help="the top's final database")
    parser.add_argument("--def", dest="def_file", default=f"{results}/6_final.def", help="the top's final DEF")
    parser.add_argument("--top-chains", default="build/tcspc_top/reports/ihp-sg13g2/tcspc_top/base/scan_chains.txt")
    parser.add_argument("--clock-report", default="build/clock_checks/tcspc_top/clock_report.txt")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    arguments = parser.parse_args()

    top_views = os.path.join(arguments.views, "tcspc_top")
    slice_views = os.path.join(arguments.views, "tcspc_slice")
    try:
        need(arguments.database)
        inputs = [os.path.join(top_views, "tcspc_top.lef"), os.path.join(slice_views, "tcspc_slice.lef"),
                  arguments.def_file]
        inputs += [os.path.join(top_views, f"tcspc_top_{corner}.lib") for corner in CORNERS]
        inputs += [os.path.join(top_views, name) for _, name in MODES]
        inputs += [os.path.join(slice_views, "tcspc_slice_scan_chains.txt"), arguments.top_chains,
                   arguments.clock_report]
        for path in inputs:
            need(path)
        # the top's views and clock report are written from its final database, the rest before it
        for path in [inputs[0]] + inputs[3:8] + [arguments.clock_report]:
            if os.path.getmtime(path) < os.path.getmtime(arguments.database):
                raise Unreadable(f"{path} is older than {arguments.database}")

        top = read_lef(inputs[0])
        slice_macro = read_lef(inputs[1])
        if top["name"] != "tcspc_top" or slice_macro["name"] != "tcspc_slice":
            raise Unreadable("the abstracts are not those of tcspc_top and tcspc_slice")
        layout = read_def(arguments.def_file)
        liberties = {corner: read_liberty(os.path.join(top_views, f"tcspc_top_{corner}.lib")) for corner in CORNERS}
        arrivals = read_clock_report(arguments.clock_report, arguments.database)
        budgets, periods = budget_tables(top_views, top)
        parts = {
            "outline": outline_tables(top, slice_macro, layout),
            "pins": pin_tables(top),
            "channels": channel_table(top),
            "power": power_table([top, slice_macro]),
            "clocks": clock_tables(top, liberties, arrivals, periods),
            "budgets": budgets,
            "scan": read_top_chains(arguments.top_chains, read_slice_chains(inputs[-3])),
            "corners": corner_table(top_views, liberties),
        }
    except (Unreadable, OSError) as error:
        print(f"FAIL integration_tables: {error}", file=sys.stderr)
        return 1

    lines = ["Integration tables", "==================", "",
             "This file is generated by ``scripts/integration_tables.py`` and is not edited by",
             "hand. The Integration notes include its parts. It was generated from these files.", ""]
    rows = [[f"``{path}``", digest(path)] for path in [arguments.database] + inputs]
    lines += table(["input", "SHA-256 (first 16)"], rows)
    lines.append("")
    for name, part in parts.items():
        lines += [f".. begin {name}", ""] + part + ["", f".. end {name}", ""]
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"integration_tables: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
