#!/usr/bin/env python3
"""Latency window of each partition and the tolerance of neighbouring clocks, from the flat timing sessions."""

import argparse
import math
import sys
from pathlib import Path

SESSIONS = ("ss_func", "ff_func", "ss_shift", "ff_shift")
GROUPS = ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_sched", "top")
PARTITIONS = (("slice", GROUPS[:4]), ("sched", ("u_sched",)), ("top", ("top",)))
MOVES = ("early", "late")
CLASSES = ("host", "beat", "descriptor", "decision", "config_status", "scan_join", "scan_port",
           "plane", "credit", "credit_intake", "ahb", "reset")
PORT_CLASSES = ("host", "plane", "credit", "ahb", "scan_port")
HEADER_FIELDS = {"session": 2, "clock": 2, "range_ps": 2, "step_ps": 2, "reference": 3, "derate": 3,
                 "evaluations": 2, "seconds": 2}
ROW_FIELDS = {"shift": 6, "groups": 8, "classes": 8}


class TableError(Exception):
    pass


def offset(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: not an offset: {text}") from None


def read_table(path, session):
    """Header, group rows and class rows of one session's table."""
    if not path.is_file():
        raise TableError(f"missing {path}")
    lines = path.read_text().splitlines()
    header = {}
    rows = {name: [] for name in ROW_FIELDS}
    section = None
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split()
        if number == 1 and line.startswith("#"):
            continue
        if ended:
            raise TableError(f"{where}: line after [end]: {line.strip()}")
        if fields and fields[0] == "[end]":
            counts = [len(rows[name]) for name in ROW_FIELDS]
            if fields[1:] != [str(count) for count in counts]:
                raise TableError(f"{where}: [end] counts {' '.join(fields[1:])}, the table holds {counts}")
            ended = True
            continue
        if len(fields) == 1 and fields[0].strip("[]") in ROW_FIELDS and fields[0].startswith("["):
            section = fields[0].strip("[]")
            continue
        if section is None:
            if not fields or HEADER_FIELDS.get(fields[0]) != len(fields):
                raise TableError(f"{where}: unparsed line: {line.strip()}")
            header[fields[0]] = fields[1:]
            continue
        if len(fields) != ROW_FIELDS[section]:
            raise TableError(f"{where}: unparsed line: {line.strip()}")
        if fields[0] in ("group", "class"):
            continue
        rows[section].append((where, fields))
    if not ended:
        raise TableError(f"{path}: cut short, no [end] line")
    missing = [key for key in HEADER_FIELDS if key not in header]
    if missing:
        raise TableError(f"{path}: no {', '.join(missing)} line")
    if header["session"][0] != session:
        raise TableError(f"{path}: holds session {header['session'][0]}, not {session}")

    windows = {}
    for where, (group, move, passed, failed, check, klass, start, end) in rows["groups"]:
        if group not in GROUPS or move not in MOVES or (klass not in CLASSES and klass not in ("other", "none")):
            raise TableError(f"{where}: unknown group, move or class: {group} {move} {klass}")
        windows[group, move] = (offset(passed, where), offset(failed, where), check, klass, f"{start} -> {end}")
    absent = [f"{group} {move}" for group in GROUPS for move in MOVES if (group, move) not in windows]
    if absent:
        raise TableError(f"{path}: no window for {', '.join(absent)}")

    classes = {}
    for where, (klass, group, move, passed, failed, check, start, end) in rows["classes"]:
        if klass not in CLASSES or group not in GROUPS or move not in MOVES:
            raise TableError(f"{where}: unknown class, group or move: {klass} {group} {move}")
        classes[klass, group, move] = (offset(passed, where), offset(failed, where), check, f"{start} -> {end}")
    absent = [f"{klass} {group} {move}" for klass in CLASSES for group in GROUPS for move in MOVES
              if (klass, group, move) not in classes]
    if absent:
        raise TableError(f"{path}: no class offset for {absent[0]} and {len(absent) - 1} more")
    for where, fields in rows["shift"]:
        if fields[0] not in GROUPS:
            raise TableError(f"{where}: unknown group {fields[0]}")
    return header, windows, classes


def text(value, limit):
    return f">{limit:.0f}" if value >= limit else f"{math.floor(value)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat-dir", type=Path, required=True, help="folder of the flat timing sessions")
    arguments = parser.parse_args()

    tables = {}
    try:
        for session in SESSIONS:
            tables[session] = read_table(arguments.flat_dir / session / "latency_window.txt", session)
    except TableError as error:
        print(f"latency window: {error}", file=sys.stderr)
        return 1
    limit = min(float(tables[session][0]["range_ps"][0]) for session in SESSIONS)

    print("Offset (ps) at which each group still passes, early / late, per session")
    print(f"{'group':9} " + " ".join(f"{session:>13}" for session in SESSIONS) + f" {'window':>13}")
    for group in GROUPS:
        cells = []
        for session in SESSIONS:
            windows = tables[session][1]
            cells.append(f"{text(windows[group, 'early'][0], limit)} / {text(windows[group, 'late'][0], limit)}")
        early = min(tables[session][1][group, "early"][0] for session in SESSIONS)
        late = min(tables[session][1][group, "late"][0] for session in SESSIONS)
        cells.append(f"{text(early, limit)} / {text(late, limit)}")
        print(f"{group:9} " + " ".join(f"{cell:>13}" for cell in cells))

    print()
    print("Latency window of each partition tree (smallest over its instances, corners and modes)")
    print(f"{'partition':9} {'early':>6} {'late':>6}  limited by")
    for partition, members in PARTITIONS:
        for move in MOVES:
            value, session, group = min((tables[session][1][group, move][0], session, group)
                                        for session in SESSIONS for group in members)
            _, failed, check, klass, path = tables[session][1][group, move]
            if move == "early":
                early_text = text(value, limit)
                early_cause = f"{session} {group} {check} {klass} {path}"
            else:
                print(f"{partition:9} {early_text:>6} {text(value, limit):>6}  early: {early_cause}")
                print(f"{'':9} {'':>6} {'':>6}  late: {session} {group} {check} {klass} {path}")

    print()
    print("Tolerance of neighbouring clocks at the ports (a group moved late is a neighbour early)")
    print(f"{'class':10} {'early':>6} {'late':>6}  limited by")
    overall = {}
    for klass in PORT_CLASSES:
        cells = {}
        for neighbour, move in (("early", "late"), ("late", "early")):
            value, session, group = min((tables[session][2][klass, group, move][0], session, group)
                                        for session in SESSIONS for group in GROUPS)
            cells[neighbour] = (value, f"{session} {group} {tables[session][2][klass, group, move][3]}")
            overall[neighbour] = min(overall.get(neighbour, (value, klass)), (value, klass))
        print(f"{klass:10} {text(cells['early'][0], limit):>6} {text(cells['late'][0], limit):>6}"
              f"  early: {cells['early'][1]}")
        print(f"{'':10} {'':>6} {'':>6}  late: {cells['late'][1]}")
    print(f"{'all ports':10} {text(overall['early'][0], limit):>6} {text(overall['late'][0], limit):>6}"
          f"  ({overall['early'][1]} early, {overall['late'][1]} late)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
