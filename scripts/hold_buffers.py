#!/usr/bin/env python3
"""Area and path classes of a level's hold buffers, from one record file a corner and mode."""

import argparse
import glob
import hashlib
import math
import os
import re
import sys

CLASSES = ["cross_domain", "macro", "scan", "other", "untimed"]


class Unreadable(Exception):
    pass


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def stage_of(path):
    found = re.match(r"^(\d+)_", os.path.basename(path))
    return int(found.group(1)) if found else None


def read_records(path):
    """The cell area, the hold buffers and the worst hold path through each, as one session wrote them."""
    if not os.path.isfile(path):
        raise Unreadable(f"no records {path}")
    cells = None
    parasitics = None
    buffers = {}
    paths = {}
    ended = None
    with open(path) as records:
        for line_number, line in enumerate(records, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "parasitics" and len(fields) == 2:
                    parasitics = fields[1]
                elif kind == "cells" and len(fields) == 3:
                    cells = (int(fields[1]), number(fields[2]))
                elif kind == "buffer" and len(fields) == 4:
                    buffers[fields[1]] = (fields[2], number(fields[3]))
                elif kind == "path" and len(fields) == 3 and fields[2] == "untimed":
                    paths[fields[1]] = {"class": "untimed", "slack": None}
                elif kind == "path" and len(fields) == 8 and fields[2] in CLASSES:
                    paths[fields[1]] = {"class": fields[2], "slack": number(fields[3]), "launch": fields[4],
                                        "capture": fields[5], "start": fields[6], "end": fields[7]}
                elif kind == "end" and len(fields) == 2:
                    ended = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{line_number}: unparsed line: {line.strip()}")
    if ended is None:
        raise Unreadable(f"{path} ends early")
    if cells is None or parasitics is None:
        raise Unreadable(f"{path} gives no cell area or parasitics")
    if ended != len(buffers) or set(paths) != set(buffers):
        raise Unreadable(f"{path}: {len(buffers)} buffers, {len(paths)} paths, {ended} counted")
    return parasitics, cells, buffers, paths


def logged_insertions(folders, database, stage_counts=None):
    """Hold buffers that repair_timing reported in the logs of the database's stage and those before it.

    FOLDERS holds one log folder, or several joined by ':' for a variant built on another's
    result, such as the top's repair stage on the routed flow.

    A hold repair that ends on RSZ-0064 (not every check repaired within the margin) prints
    no RSZ-0032 count. Such a stage is counted from STAGE_COUNTS instead, the hold buffers
    in the database that the stage wrote less those in the database of the logged stage
    before it, and the summary names it so."""
    stage = stage_of(database)
    if stage is None:
        raise Unreadable(f"{database} names no flow stage")
    logs = []
    for folder in folders.split(":"):
        found = sorted(path for path in glob.glob(os.path.join(folder, "*.log"))
                       if stage_of(path) is not None and stage_of(path) <= stage)
        if not found:
            raise Unreadable(f"no flow logs up to stage {stage} in {folder}")
        logs += found
    counts = {}
    previous = 0
    for path in logs:
        logged = 0
        repaired = False
        unfinished = False
        with open(path, errors="replace") as log:
            for line in log:
                found = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
                if found:
                    logged += int(found.group(1))
                    repaired = True
                elif "RSZ-0064]" in line:
                    unfinished = True
        name = os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))
        stem = os.path.splitext(os.path.basename(path))[0]
        in_database = (stage_counts or {}).get(stem)
        if unfinished:
            if in_database is None:
                raise Unreadable(f"{name}: a hold repair ended on RSZ-0064 without a count, "
                                 f"and no count of the stage's database {stem}.odb was given")
            counts[name + " (from the databases)"] = in_database - previous
            previous = in_database
        elif repaired:
            counts[name] = logged
            previous = in_database if in_database is not None else previous + logged
        elif in_database is not None:
            previous = in_database
    return counts


def read_stage_counts(path):
    """STAGE COUNT lines from scripts/hold_stage_counts.tcl."""
    counts = {}
    if path is None:
        return counts
    if not os.path.isfile(path):
        raise Unreadable(f"no stage counts {path}")
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] != "stage_count" or not fields[2].isdigit():
                raise Unreadable(f"{path}:{line_number}: unparsed line: {line.strip()}")
            counts[fields[1]] = int(fields[2])
    return counts


def file_digest(path):
    """SHA-256 of a file, so that a summary can tell which database a report read."""
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("logs", help="the flow's log folder, or several joined by ':'")
    parser.add_argument("bar", type=float, help="largest share of the standard-cell area, in percent")
    parser.add_argument("report")
    parser.add_argument("--stage-counts", help="hold buffers in each stage's database, from hold_stage_counts.tcl")
    parser.add_argument("records", nargs="+", help="CORNER:MODE:FILE")
    arguments = parser.parse_args()

    lines = [f"hold_buffers {arguments.level}", f"database {arguments.database}"]
    failures = []
    try:
        lines.append(f"database_sha256 {file_digest(arguments.database)}")
        sessions = {}
        for entry in arguments.records:
            corner, mode, path = entry.split(":", 2)
            sessions.setdefault(corner, {})[mode] = read_records(path)
        _, (cell_count, cell_area), buffers, _ = read_records(arguments.records[0].split(":", 2)[2])
        for corner, modes in sessions.items():
            for mode, (_, cells, found, _) in modes.items():
                if found.keys() != buffers.keys() or cells[0] != cell_count:
                    raise Unreadable(f"{corner} {mode} read another database")
        logged = logged_insertions(arguments.logs, arguments.database, read_stage_counts(arguments.stage_counts))
    except Unreadable as error:
        lines.append(f"FAIL hold_buffers {arguments.level}: {error}")
        finish(arguments.report, lines)
        return 1

    # area
    buffer_area = sum(area for _, area in buffers.values())
    share = 100.0 * buffer_area / cell_area
    verdict = "PASS" if share <= arguments.bar else "FAIL"
    if verdict == "FAIL":
        failures.append(f"hold buffers take {share:.2f}% of the standard-cell area")
    masters = {}
    for master, _ in buffers.values():
        masters[master] = masters.get(master, 0) + 1
    lines.append(f"standard cells {cell_count}, {cell_area:.1f} um2 (fill and taps left out)")
    lines.append(f"hold buffers {len(buffers)}, {buffer_area:.1f} um2, {share:.2f}% of the standard-cell area, "
                 f"bar {arguments.bar:.1f}%  {verdict}")
    lines.append("masters " + (", ".join(f"{name} {count}" for name, count in sorted(masters.items())) or "none"))

    # The buffers are found by name, so their count must agree with what repair_timing reported.
    total = sum(logged.values())
    detail = ", ".join(f"{name} {count}" for name, count in logged.items()) or "no RSZ-0032 line"
    lines.append(f"flow logs {total} inserted ({detail})")
    if total != len(buffers):
        failures.append(f"{len(buffers)} hold buffers in the database against {total} in the flow logs")

    lines.append("")
    modes = sorted({mode for found in sessions.values() for mode in found})
    lines.append(f"Each buffer is classed by the worst hold path through it over the modes {', '.join(modes)}: "
                 "cross_domain where launch and capture clocks")
    lines.append("differ, else macro where it starts or ends at a pin of an SRAM or a slice, else scan where it ends at a "
                 "scan data")
    lines.append("pin or starts or ends at a scan port, else other. untimed: no hold path through the buffer.")
    lines.append("")
    lines.append("at_ports: how many of them start or end at a port of the level.")
    lines.append("")
    lines.append(f"{'corner':<18}{'class':<14}{'count':>7}{'area_um2':>11}{'share_pct':>11}{'worst_slack_ns':>16}"
                 f"{'at_ports':>10}")
    details = []
    for corner, modes in sessions.items():
        parasitics = {found[0] for found in modes.values()}
        worst = {}
        for name in buffers:
            candidates = [(mode, found[3][name]) for mode, found in modes.items()]
            timed = [(mode, path) for mode, path in candidates if path["slack"] is not None]
            if timed:
                worst[name] = min(timed, key=lambda item: item[1]["slack"])
            else:
                worst[name] = candidates[0]
        for kind in CLASSES:
            members = [name for name in buffers if worst[name][1]["class"] == kind]
            area = sum(buffers[name][1] for name in members)
            slacks = [worst[name][1]["slack"] for name in members if worst[name][1]["slack"] is not None]
            # a port's name is the only one without a hierarchy separator
            ports = sum(1 for name in members if worst[name][1]["slack"] is not None
                        and ("/" not in worst[name][1]["start"] or "/" not in worst[name][1]["end"]))
            lines.append(f"{corner:<18}{kind:<14}{len(members):>7}{area:>11.1f}{100.0 * area / cell_area:>11.2f}"
                         f"{(f'{min(slacks):.3f}' if slacks else '-'):>16}{ports:>10}")
        if sum(1 for name in buffers if worst[name][1]["class"] in CLASSES) != len(buffers):
            failures.append(f"{corner}: buffers left unclassed")
        lines.append(f"{corner:<18}parasitics {'; '.join(sorted(parasitics))}")
        for name in sorted(buffers):
            mode, path = worst[name]
            if path["slack"] is None:
                details.append(f"{corner}\t{name}\tuntimed")
            else:
                details.append(f"{corner}\t{name}\t{path['class']}\t{mode}\t{path['slack']:.4f}\t{path['launch']}\t"
                               f"{path['capture']}\t{path['start']}\t{path['end']}")

    with open(os.path.splitext(arguments.report)[0] + ".paths.tsv", "w") as output:
        output.write("\n".join(details) + "\n")
    lines.append("")
    if failures:
        lines.extend(f"miss: {failure}" for failure in failures)
        lines.append(f"FAIL hold_buffers {arguments.level}: {len(failures)} misses")
    else:
        lines.append(f"PASS hold_buffers {arguments.level}: {share:.2f}% of the standard-cell area, "
                     f"{len(sessions)} corners")
    finish(arguments.report, lines)
    return 1 if failures else 0


def finish(report, lines):
    with open(report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
