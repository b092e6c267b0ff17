#!/usr/bin/env python3
"""Hold-fix summary of both levels in reStructuredText, from the records of scripts/hold_buffers.sh."""

import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import Unreadable, file_digest, read_records  # noqa: E402

LEVELS = ("tcspc_slice", "tcspc_top")
BARS = {"tcspc_slice": 8.0, "tcspc_top": 10.0}
CORNERS = (("slow_1p08V_125C", "slow"), ("typ_1p20V_25C", "typ"), ("fast_1p32V_m40C", "fast"))
MODES = ("func", "shift")
COLUMNS = ("cross_domain", "macro", "scan", "port", "other", "untimed")
HEADINGS = {"cross_domain": "cross-domain", "macro": "macro", "scan": "scan", "port": "port",
            "other": "other", "untimed": "untimed"}


def read_report(folder):
    """Level, database, its digest and the flow's insertion counts, as hold_buffers.py wrote them."""
    path = os.path.join(folder, "hold_buffers.txt")
    if not os.path.isfile(path):
        raise Unreadable(f"no report {path}")
    with open(path) as report:
        lines = report.read().splitlines()
    found = {}
    patterns = {
        "level": r"^hold_buffers (\S+)$",
        "database": r"^database (\S+)$",
        "digest": r"^database_sha256 ([0-9a-f]{64})$",
        "logged": r"^flow logs (\d+) inserted \((.*)\)$",
        "verdict": r"^(PASS|FAIL) hold_buffers (\S+):",
    }
    for line in lines:
        for key, pattern in patterns.items():
            match = re.match(pattern, line)
            if match and key not in found:
                found[key] = match.groups()
    missing = [key for key in patterns if key not in found]
    if missing:
        raise Unreadable(f"{path} gives no {', '.join(missing)}; the check did not read its inputs")
    level = found["level"][0]
    if level not in LEVELS or found["verdict"][1] != level:
        raise Unreadable(f"{path} is the report of {level}, which is no level of the design")
    stages = []
    for entry in found["logged"][1].split(", "):
        # a stage whose hold repair ended on RSZ-0064 is counted from its database
        match = re.match(r"^(?:[^ ]*/)?(\d+_[0-9a-z_]+)\.log( \(from the databases\))? (\d+)$", entry)
        if not match:
            raise Unreadable(f"{path}: unparsed flow log entry '{entry}'")
        stage = match.group(1) + (" (counted in its database)" if match.group(2) else "")
        stages.append((stage, int(match.group(3))))
    return {"level": level, "database": found["database"][0], "digest": found["digest"][0],
            "logged": int(found["logged"][0]), "stages": stages, "verdict": found["verdict"][0]}


def read_level(folder):
    report = read_report(folder)
    database = report["database"]
    if not os.path.isfile(database):
        raise Unreadable(f"{database}, which the records read, is gone")
    if file_digest(database) != report["digest"]:
        raise Unreadable(f"{database} has changed since the records of {folder} were taken")

    sessions = {}
    reference = None
    for corner, _ in CORNERS:
        for mode in MODES:
            parasitics, cells, buffers, paths = read_records(os.path.join(folder, f"hold_{corner}_{mode}.tsv"))
            if reference is None:
                reference = (cells, buffers)
            elif cells != reference[0] or buffers != reference[1]:
                raise Unreadable(f"{folder}: {corner} {mode} read another database")
            sessions[(corner, mode)] = (parasitics, paths)
    (cell_count, cell_area), buffers = reference
    if len(buffers) != report["logged"]:
        raise Unreadable(f"{folder}: {len(buffers)} hold cells in the database against {report['logged']} "
                         "in the flow logs")
    return dict(report, folder=folder, cell_count=cell_count, cell_area=cell_area, buffers=buffers,
                sessions=sessions)


def parasitics_of(line):
    extracted = re.match(r"^extracted (\S+), ", line)
    if extracted:
        return f"``{extracted.group(1)}``"
    if line.startswith("estimated "):
        return line
    raise Unreadable(f"unparsed parasitics: {line}")


def class_of(path):
    # a port's name is the only one without a hierarchy separator
    if path["class"] == "other" and ("/" not in path["start"] or "/" not in path["end"]):
        return "port"
    return path["class"]


def kind_of(master):
    if master.startswith("sg13g2_dlygate"):
        return "delay cell"
    if master.startswith("sg13g2_buf") or master.startswith("sg13g2_clkbuf"):
        return "buffer"
    raise Unreadable(f"hold cell master {master} is neither a buffer nor a delay cell")


def table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def level_section(data):
    level = data["level"]
    bar = BARS[level]
    buffers = data["buffers"]
    area = sum(cell_area for _, cell_area in buffers.values())
    share = 100.0 * area / data["cell_area"]
    lines = [f"``{level}``", "-" * (len(level) + 4), ""]

    stages = ", ".join(f"{count} at stage {stage}" for stage, count in data["stages"]) or "none"
    verdict = "within" if share <= bar else "over"
    lines += textwrap.wrap(f"The database holds {len(buffers)} hold cells of {area:,.1f} um2 ({stages}), "
                           f"which is {share:.2f}% of the {data['cell_area']:,.1f} um2 of {data['cell_count']:,} "
                           f"standard cells, {verdict} the bar of {bar:g}%.", 80)
    lines.append("")

    masters = {}
    for master, cell_area in buffers.values():
        entry = masters.setdefault(master, [0, 0.0])
        entry[0] += 1
        entry[1] += cell_area
    if masters:
        rows = [[f"``{master}``", kind_of(master), str(count), f"{total:.1f}"]
                for master, (count, total) in sorted(masters.items())]
        lines += table(["cell", "kind", "count", "area (um2)"], rows)
        lines.append("")

    header = ["corner", "mode", "cells", "area (um2)", "share (%)"] + [HEADINGS[name] for name in COLUMNS] \
        + ["worst slack (ns)"]
    rows = []
    for corner, short in CORNERS:
        for mode in MODES:
            _, paths = data["sessions"][(corner, mode)]
            counts = dict.fromkeys(COLUMNS, 0)
            for name in buffers:
                counts[class_of(paths[name])] += 1
            slacks = [path["slack"] for path in paths.values() if path["slack"] is not None]
            rows.append([short, mode, str(len(buffers)), f"{area:.1f}", f"{share:.2f}"]
                        + [str(counts[name]) for name in COLUMNS]
                        + [f"{min(slacks):.3f}" if slacks else "-"])
    lines += table(header, rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*", default=[f"build/clock_checks/{level}" for level in LEVELS],
                        help="the --out folder of scripts/hold_buffers.sh, one a level")
    parser.add_argument("--out", default="doc/hold_fix.rst")
    arguments = parser.parse_args()

    try:
        levels = {}
        for folder in arguments.folders:
            data = read_level(folder)
            if data["level"] in levels:
                raise Unreadable(f"{folder} and {levels[data['level']]['folder']} both hold {data['level']}")
            levels[data["level"]] = data
        missing = [level for level in LEVELS if level not in levels]
        if missing:
            raise Unreadable(f"no records of {', '.join(missing)}")
        sections = [level_section(levels[level]) for level in LEVELS]
    except Unreadable as error:
        print(f"FAIL hold_fix: {error}", file=sys.stderr)
        return 1

    lines = ["Hold-fix summary", "================", ""]
    lines += [
        "This file is generated by ``scripts/hold_fix.py`` from the records that",
        "``scripts/hold_buffers.sh`` writes for each level, and is not edited by hand.",
        "It was generated from these databases and parasitics.",
        "",
    ]
    rows = []
    for level in LEVELS:
        data = levels[level]
        rows.append([f"``{level}``", f"``{data['database']}``", data["digest"][:16]])
    lines += table(["level", "database", "SHA-256 (first 16)"], rows)
    lines.append("")
    rows = []
    for level in LEVELS:
        for corner, short in CORNERS:
            found = {parasitics_of(levels[level]["sessions"][(corner, mode)][0]) for mode in MODES}
            if len(found) != 1:
                print(f"FAIL hold_fix: {level} read other parasitics in each mode at {corner}", file=sys.stderr)
                return 1
            rows.append([f"``{level}``", short, found.pop()])
    lines += table(["level", "corner", "parasitics"], rows)
    lines.append("")
    lines += [
        "Hold cells are the buffers and delay cells that the flow's timing repair",
        "inserted for hold, found by their instance names and counted against the",
        "repair's own log lines. A cell serves every corner and mode. Its class in a",
        "row is that of the worst hold path through it in that corner and mode:",
        "cross-domain where the launch and capture clocks differ, else macro where the",
        "path starts or ends at an SRAM or slice pin, else scan where it ends at a scan",
        "data pin or starts or ends at a scan port, else port where it starts or ends",
        "at another port, else other. Untimed cells have no hold path through them.",
        "The share is taken of the standard-cell area without fill and tap cells.",
        "",
    ]
    for section in sections:
        lines += section
    text = "\n".join(lines).rstrip("\n") + "\n"
    with open(arguments.out, "w") as output:
        output.write(text)
    print(f"hold_fix: {arguments.out} from " + ", ".join(levels[level]["folder"] for level in LEVELS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
