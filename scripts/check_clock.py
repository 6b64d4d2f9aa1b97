#!/usr/bin/env python3
"""Clock insertion, flat skew and the flat closure margins of the flat timing runs against their targets."""

import argparse
import re
import sys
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat-dir", type=Path, default=Path("build/flat"),
                        help="folder with one folder for each corner and mode (default build/flat)")
    args = parser.parse_args()

    results = []
    for corner in CORNERS:
        results.extend(check_session(args.flat_dir, corner))
    for session in CLOSURE_SESSIONS:
        results.extend(check_closure(args.flat_dir, session))

    width = max(len(item) for item, *_ in results)
    for item, value, bound, passed in results:
        print(f"{item:<{width}}  {value:>8}  {bound:<16}  {'PASS' if passed else 'FAIL'}")
    failed = sum(1 for *_, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
