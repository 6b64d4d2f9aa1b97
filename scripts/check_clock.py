#!/usr/bin/env python3
"""Clock insertion, flat skew, the flat closure margins, the parasitics read and the unconstrained
endpoints of the flat timing runs against their targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

INSERTION_LIMIT_NS = 0.595
SKEW_LIMIT_NS = 0.100
INSERTION_BOUND = f"at most {INSERTION_LIMIT_NS:.3f} ns"
SKEW_BOUND = f"at most {SKEW_LIMIT_NS:.3f} ns"
CORNERS = ("ss", "ff")
MODE = "func"
# The specification's closure margin for hold, flat at SS and FF in both modes; setup must meet.
HOLD_MARGIN_NS = 0.010
CLOSURE_SESSIONS = ("ss_func", "ff_func", "ss_shift", "ff_shift")
GROUPS = ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_sched", "slice_srams", "sched_srams", "top")
SECTIONS = ("session", "timing", "clock")
SPEF_LEVELS = ("top", "u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_sched")
# Names the sessions report without parasitics or constraints: the list's
# table, the summary's section and count, the report that names them and the
# report's section
NAMED_COUNTS = (
    ("unannotated", "unannotated drivers", "session", "unannotated_drivers", "unannotated.txt", 0),
    ("partially_annotated", "partially annotated drivers", "session", "partially_annotated_drivers",
     "unannotated.txt", 1),
    ("unconstrained", "unconstrained endpoints", "timing", "unconstrained_endpoints", "unconstrained.txt", 0),
)
REPORT_HEADERS = {
    "unannotated.txt": (r"Found (\d+) unannotated drivers\.", r"Found (\d+) partially unannotated drivers\."),
    "unconstrained.txt": (r"Warning: There are (\d+) unconstrained endpoints\.",),
}
# The timer prints nothing at all when every endpoint is constrained.
EMPTY_MEANS_NONE = ("unconstrained.txt",)


def read_summary(path):
    """Sections of key value lines; raises ValueError on a line that is neither."""
    sections = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"\[(\w+)\]", line.strip())
        if header:
            current = sections.setdefault(header.group(1), {})
            continue
        fields = line.split()
        if current is None or len(fields) != 2:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        current[fields[0]] = fields[1]
    return sections


def figure(clock, key):
    """A figure in ns, or None where it is missing or not a number."""
    try:
        return float(clock[key])
    except (KeyError, ValueError):
        return None


def check_closure(flat_dir, session):
    """Lines of (item, figure, limit, passed) for the worst setup and hold of one session."""
    path = flat_dir / session / "summary.txt"
    if not path.is_file():
        return [(f"{session} summary", f"missing {path}", "", False)]
    try:
        timing = read_summary(path).get("timing")
    except ValueError as error:
        return [(f"{session} summary", str(error), "", False)]
    if timing is None:
        return [(f"{session} summary", f"no section timing in {path}", "", False)]
    results = []
    for item, key, limit in (("setup", "setup_worst_slack_ns", 0.0), ("hold", "hold_worst_slack_ns", HOLD_MARGIN_NS)):
        value = figure(timing, key)
        bound = f"at least {limit:.3f} ns"
        if value is None:
            results.append((f"{session} {item}", f"no figure {key}", bound, False))
        else:
            results.append((f"{session} {item}", f"{value:.3f}", bound, value >= limit - 1e-9))
    return results


def check_session(flat_dir, corner):
    """Lines of (item, figure, limit, passed) for one corner in mode func."""
    session = f"{corner}_{MODE}"
    path = flat_dir / session / "summary.txt"
    if not path.is_file():
        return [(f"{session} summary", f"missing {path}", "", False)]
    try:
        sections = read_summary(path)
    except ValueError as error:
        return [(f"{session} summary", str(error), "", False)]
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        return [(f"{session} summary", f"no section {', '.join(missing)} in {path}", "", False)]
    if (sections["session"].get("corner"), sections["session"].get("mode")) != (corner, MODE):
        found = f"{sections['session'].get('corner')} {sections['session'].get('mode')}"
        return [(f"{session} summary", f"holds {found} in {path}", "", False)]

    clock = sections["clock"]
    results = []
    for group in GROUPS:
        value = figure(clock, f"{group}_max_ns")
        sinks = clock.get(f"{group}_sinks", "0")
        item = f"{session} insertion {group} ({sinks} sinks)"
        if value is None:
            results.append((item, f"no figure {group}_max_ns", INSERTION_BOUND, False))
        else:
            results.append((item, f"{value:.3f}", INSERTION_BOUND, value <= INSERTION_LIMIT_NS))
    if clock.get("unclocked_sinks") != "0":
        results.append((f"{session} sinks without the clock", clock.get("unclocked_sinks", "missing"), "none", False))
    skew = figure(clock, "flat_skew_ns")
    if skew is None:
        results.append((f"{session} flat skew", "no figure flat_skew_ns", SKEW_BOUND, False))
    else:
        results.append((f"{session} flat skew", f"{skew:.3f}", SKEW_BOUND, skew <= SKEW_LIMIT_NS))
    return results


def read_waivers(path):
    """Entries of each table as dicts with key, match and reason; raises ValueError on a bad list."""
    try:
        tables = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"{path}: {error}") from error
    kinds = [kind for kind, *_ in NAMED_COUNTS]
    waivers = {kind: [] for kind in kinds}
    for kind, entries in tables.items():
        if kind not in waivers or not isinstance(entries, list):
            raise ValueError(f"{path}: unknown table {kind}, not one of {', '.join(kinds)}")
        for number, entry in enumerate(entries, 1):
            where = f"{path}: {kind} entry {number}"
            if not isinstance(entry, dict) or set(entry) - {"name", "pattern", "reason"}:
                raise ValueError(f"{where}: keys other than name, pattern and reason")
            if ("name" in entry) == ("pattern" in entry):
                raise ValueError(f"{where}: needs exactly one of name and pattern")
            reason = entry.get("reason")
            if not isinstance(reason, str) or not reason.strip():
                raise ValueError(f"{where}: no reason")
            if "name" in entry:
                key = entry["name"]
                if not isinstance(key, str):
                    raise ValueError(f"{where}: name {key} is no string")
                match = key.__eq__
            else:
                key = entry["pattern"]
                try:
                    match = re.compile(key).fullmatch
                except (re.error, TypeError) as error:
                    raise ValueError(f"{where}: bad pattern {key}: {error}") from error
            waivers[kind].append({"key": key, "match": match, "reason": reason})
    return waivers


def read_report(path):
    """Count and names of each section of a timer report, in the order of its headers; raises
    ValueError on a missing header or a line that is neither header nor name."""
    headers = REPORT_HEADERS[path.name]
    lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1) if line.strip()]
    if not lines and path.name in EMPTY_MEANS_NONE:
        return [(0, []) for _ in headers]
    sections = []
    for number, line in lines:
        found = len(sections) < len(headers) and re.fullmatch(headers[len(sections)], line.strip())
        if found:
            sections.append((int(found.group(1)), []))
        elif line.startswith(" ") and sections:
            sections[-1][1].append(line.strip())
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(sections) < len(headers):
        raise ValueError(f"{path}: no line /{headers[len(sections)]}/")
    return sections


def count(section, key):
    """A count of the summary as an int, or the reason it is none."""
    if key not in section:
        return None, f"no count {key}"
    if not re.fullmatch(r"\d+", section[key]):
        return None, f"unparsed count {key} {section[key]}"
    return int(section[key]), ""


def check_parasitics(flat_dir, session, waivers, notes):
    """Lines of (item, figure, limit, passed) for the SPEF reads, the drivers without parasitics and
    the unconstrained endpoints of one session. Each waiver entry that excuses a name is marked used,
    and the names that no entry excuses go into notes."""
    path = flat_dir / session / "summary.txt"
    if not path.is_file():
        return [(f"{session} summary", f"missing {path}", "", False)]
    try:
        sections = read_summary(path)
    except ValueError as error:
        return [(f"{session} summary", str(error), "", False)]
    header = sections.get("session", {})
    timing = sections.get("timing", {})

    results = []
    spef = header.get("top_spef")
    read = spef not in (None, "none")
    results.append((f"{session} top SPEF", "read" if read else "no line top_spef" if spef is None else "none",
                    "read", read))
    for level in SPEF_LEVELS:
        item = f"{session} SPEF warnings {level}"
        value = header.get(f"spef_warnings_{level}")
        if value == "none":
            results.append((item, "not read", "none", False))
            continue
        warnings, error = count(header, f"spef_warnings_{level}")
        if warnings is None:
            results.append((item, error, "none", False))
        else:
            results.append((item, str(warnings), "none", warnings == 0))

    reports = {}
    for kind, label, section, key, report, position in NAMED_COUNTS:
        item = f"{session} {label}"
        total, error = count(timing if section == "timing" else header, key)
        if total is None:
            results.append((item, error, "none unlisted", False))
            continue
        try:
            if report not in reports:
                reports[report] = read_report(flat_dir / session / report)
        except (OSError, ValueError) as error:
            reports[report] = error
        if isinstance(reports[report], Exception):
            results.append((item, f"{total}, report unread: {reports[report]}", "none unlisted", False))
            continue
        listed_count, names = reports[report][position]
        if len(names) != listed_count or listed_count != total:
            results.append((f"{session} {label} in {report}", f"{listed_count} counted, {len(names)} named",
                            f"{total} as the summary", False))
        excused = 0
        unlisted = []
        for name in names:
            entry = next((entry for entry in waivers[kind] if entry["match"](name)), None)
            if entry is None:
                unlisted.append(name)
            else:
                entry["used"] = True
                excused += 1
        if unlisted:
            shown = ", ".join(unlisted[:5]) + (f" and {len(unlisted) - 5} more" if len(unlisted) > 5 else "")
            notes.append(f"{session} {label} not listed: {shown}")
        unexcused = max(total - excused, len(unlisted))
        results.append((f"{item} ({total}, {excused} listed)", str(unexcused), "none unlisted", unexcused == 0))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat-dir", type=Path, default=Path("build/flat"),
                        help="folder with one folder for each corner and mode (default build/flat)")
    parser.add_argument("--waivers", type=Path, required=True,
                        help="the release's names excused from the parasitics and endpoint checks, each with its reason")
    args = parser.parse_args()

    results = []
    try:
        waivers = read_waivers(args.waivers)
    except ValueError as error:
        results.append(("waivers", str(error), "", False))
        waivers = {kind: [] for kind, *_ in NAMED_COUNTS}
    for corner in CORNERS:
        results.extend(check_session(args.flat_dir, corner))
    notes = []
    for session in CLOSURE_SESSIONS:
        results.extend(check_closure(args.flat_dir, session))
        results.extend(check_parasitics(args.flat_dir, session, waivers, notes))
    # An entry that excuses nothing in any session is stale, and fails.
    for kind, entries in waivers.items():
        for entry in entries:
            if not entry.get("used"):
                results.append((f"waiver {kind} {entry['key']}", "matches nothing", "used", False))

    width = max(len(item) for item, *_ in results)
    for item, value, bound, passed in results:
        print(f"{item:<{width}}  {value:>8}  {bound:<16}  {'PASS' if passed else 'FAIL'}")
    for note in notes:
        print(note)
    failed = sum(1 for *_, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
