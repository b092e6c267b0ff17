"""Fit per-layer wire RC of a routed database to its extracted SPEF.

Run under openroad: openroad -python scripts/wire_rc_fit.py DATABASE SPEF [--estimate SPEF...] [--out DIR]
"""

import argparse
import collections
import csv
import os
import pathlib
import re

import numpy
import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]

# platform wire model, {layer: (kohm/um, pF/um)}
PLATFORM = {}
with open(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/setRC.tcl")) as platform_rc:
    for match in re.finditer(r"-layer (\S+) -resistance (\S+) -capacitance (\S+)", platform_rc.read()):
        PLATFORM[match[1]] = (float(match[2]), float(match[3]))


def plain(name):
    return name.replace("\\", "")


def read_geometry(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    per_micron = block.getDbUnitsPerMicron()
    decoder_type = odb.dbWireDecoder
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = collections.Counter()
        vias = collections.Counter()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        last = None
        while True:
            opcode = decoder.next()
            if opcode == decoder_type.END_DECODE:
                break
            if opcode == decoder_type.PATH or opcode == decoder_type.JUNCTION or opcode == decoder_type.SHORT:
                last = None
            if opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint()
                if last is not None:
                    lengths[decoder.getLayer().getName()] += (
                        abs(point[0] - last[0]) + abs(point[1] - last[1])) / per_micron
                last = point[:2]
            elif opcode == decoder_type.TECH_VIA:
                via = decoder.getTechVia()
                cut = [box.getTechLayer().getName() for box in via.getBoxes()
                       if box.getTechLayer() is not None
                       and box.getTechLayer().getType() == "CUT"]
                vias[cut[0] if cut else via.getName()] += 1
            elif opcode == decoder_type.VIA:
                via = decoder.getVia()
                cut = [box.getTechLayer().getName() for box in via.getBoxes()
                       if box.getTechLayer() is not None
                       and box.getTechLayer().getType() == "CUT"]
                vias[cut[0] if cut else via.getName()] += len(cut) or 1
        slice_pins = sum(1 for term in net.getITerms() if term.getInst().getMaster().isBlock())
        nets[plain(net.getName())] = {
            "clock": net.getSigType() == "CLOCK" or plain(net.getName()).startswith("clknet"),
            "slice_pins": slice_pins,
            "lengths": lengths,
            "vias": vias,
        }
    return nets


def read_spef(path):
    names = {}
    nets = {}
    unit = 1.0
    ohms = 1.0
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                ohms = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = plain(names.get(fields[1], fields[1]))
                current = {"cap": float(fields[2]) * unit, "res": 0.0}
                nets[name] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "res" and line[:1].isdigit():
                current["res"] += float(line.split()[3]) * ohms
    return nets, unit


def least_squares(rows, columns, target):
    matrix = numpy.array([[row[column] for column in columns] for row in rows])
    values = numpy.array([row[target] for row in rows])
    solution, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    predicted = matrix @ solution
    residual = values - predicted
    total = values - values.mean()
    determination = 1 - (residual @ residual) / (total @ total)
    ratio = values / predicted
    return dict(zip(columns, solution)), determination, ratio


def quantiles(values):
    return " ".join(f"{numpy.percentile(values, point):.3f}" for point in (5, 25, 50, 75, 95))


def compare(rows, paths, min_length):
    for path in paths:
        estimated, unit = read_spef(path)
        print(f"\n{pathlib.Path(path).name}: estimate over extraction, 5-25-50-75-95%")
        groups = {
            "signal over 200 um": [row for row in rows if row["length"] > min_length and not row["clock"]],
            "signal to slice pins over 200 um": [row for row in rows if row["length"] > min_length
                                                 and not row["clock"] and row["slice_pins"]],
            "clock over 200 um": [row for row in rows if row["length"] > min_length and row["clock"]],
            "signal 20 to 200 um": [row for row in rows if 20 < row["length"] <= min_length and not row["clock"]],
        }
        for title, group in groups.items():
            group = [row for row in group if row["net"] in estimated and row["cap_ff"] > 0]
            if not group:
                continue
            capacitance = numpy.array([estimated[row["net"]]["cap"] * 1000.0 / row["cap_ff"] for row in group])
            resistance = numpy.array([estimated[row["net"]]["res"] / row["res_ohm"] for row in group])
            print(f"  {title} ({len(group)} nets): capacitance {quantiles(capacitance)}, "
                  f"under 1.0: {numpy.mean(capacitance < 1.0):.0%}")
            print(f"  {' ' * len(title)}  resistance {quantiles(resistance)}")
        longest = sorted((row for row in rows if row["net"] in estimated), key=lambda row: -row["cap_ff"])[:8]
        for row in longest:
            print(f"    {row['net'][:48]:48s} {row['length']:7.0f} um  extracted {row['cap_ff']:7.1f} fF"
                  f"  estimated {estimated[row['net']]['cap'] * 1000.0:7.1f} fF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spef")
    parser.add_argument("--min-length", type=float, default=200.0)
    parser.add_argument("--out", default="build/rc_calibration")
    parser.add_argument("--estimate", nargs="*", default=[],
                        help="estimated SPEFs to hold against the extracted one, no fit")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    geometry = read_geometry(options.database)
    extracted, unit = read_spef(options.spef)
    print(f"{len(geometry)} routed nets, {len(extracted)} extracted, C_UNIT {unit} pF")

    # per-net table
    rows = []
    for name, shape in geometry.items():
        if name not in extracted:
            continue
        row = {"net": name, "clock": shape["clock"], "slice_pins": shape["slice_pins"]}
        for layer in LAYERS:
            row[layer] = shape["lengths"].get(layer, 0.0)
        for cut in CUTS:
            row[cut] = shape["vias"].get(cut, 0)
        row["length"] = sum(row[layer] for layer in LAYERS)
        row["vias"] = sum(row[cut] for cut in CUTS)
        row["cap_ff"] = extracted[name]["cap"] * 1000.0
        row["res_ohm"] = extracted[name]["res"]
        rows.append(row)
    stem = pathlib.Path(options.spef).stem
    with open(out / f"nets_{stem}.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    if options.estimate:
        compare(rows, options.estimate, options.min_length)
        return

    used = [layer for layer in LAYERS[1:5]]
    groups = {
        "long signal": [row for row in rows if row["length"] > options.min_length and not row["clock"]],
        "long signal, no slice pin": [row for row in rows if row["length"] > options.min_length
                                      and not row["clock"] and not row["slice_pins"]],
        "long clock": [row for row in rows if row["length"] > options.min_length and row["clock"]],
        "all signal over 20 um": [row for row in rows if row["length"] > 20 and not row["clock"]],
    }
    for title, group in groups.items():
        if len(group) < 10:
            print(f"\n{title}: {len(group)} nets, too few to fit")
            continue
        print(f"\n{title}: {len(group)} nets, median length {numpy.median([row['length'] for row in group]):.0f} um")
        for row in group:
            row["one"] = 1.0
            row["via_count"] = float(row["vias"])
            for cut in CUTS:
                row[cut + "_ohm"] = 20.0 * row[cut]
            row["res_wire_ohm"] = row["res_ohm"] - 20.0 * row["vias"]
        fit, determination, ratio = least_squares(group, used + ["via_count"], "cap_ff")
        print(f"  capacitance fit (fF/um, fF/via), R2 {determination:.3f}, extracted/fit 5-25-50-75-95% {quantiles(ratio)}")
        for layer in used:
            platform = PLATFORM[layer][1] * 1000.0
            print(f"    {layer:7s} {fit[layer]:.4f}  platform {platform:.4f}  ratio {fit[layer] / platform:.2f}")
        print(f"    via     {fit['via_count']:.4f}")
        fit, determination, ratio = least_squares(group, used, "cap_ff")
        print(f"  capacitance fit without a via term, R2 {determination:.3f}, extracted/fit {quantiles(ratio)}: "
              + " ".join(f"{key} {value:.4f}" for key, value in fit.items()))
        for row in group:
            row["routed"] = sum(row[layer] for layer in used)
        fit, determination, ratio = least_squares(group, ["routed"], "cap_ff")
        print(f"  one capacitance for every layer {fit['routed']:.4f} fF/um, R2 {determination:.3f}, "
              f"extracted/fit {quantiles(ratio)}")
        fit, determination, ratio = least_squares(group, used, "res_wire_ohm")
        print(f"  resistance fit with 20 ohm per via (ohm/um), R2 {determination:.3f}, extracted/fit {quantiles(ratio)}")
        for layer in used:
            platform = PLATFORM[layer][0] * 1000.0
            print(f"    {layer:7s} {fit[layer]:.4f}  platform {platform:.4f}  ratio {fit[layer] / platform:.2f}")
        fit, determination, ratio = least_squares(group, used + ["via_count"], "res_ohm")
        print(f"  resistance fit with free vias, R2 {determination:.3f}: "
              + " ".join(f"{key} {value:.4f}" for key, value in fit.items()))
        share = numpy.array([sum(row[layer] for layer in used) for row in group])
        for layer in used:
            print(f"    {layer} share of length {sum(row[layer] for row in group) / share.sum():.3f}", end="")
        print()


if __name__ == "__main__":
    main()
