#!/usr/bin/env python3
"""Set the date fields of a GDS file to zero, so that a layout built twice
gives the same bytes.

The GDS writer fills the modification and access dates of the library
(BGNLIB) and of every structure (BGNSTR) with the time of the build, and
those 24 bytes a record are the only part of the merged GDS that changes
from one build of the same layout to the next. This script walks every
record, checks its length and type, and writes the file again with those
dates zeroed and every other byte as it was. It stops with an error on a
file that does not parse as a whole stream of records ending in ENDLIB.

    gds_dates.py IN.gds [OUT.gds]      (OUT defaults to IN, written in place)
"""

import os
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24


def zero_dates(data):
    """Return the stream with every BGNLIB and BGNSTR date zeroed, and the
    number of records changed."""
    out = bytearray(data)
    position = 0
    changed = 0
    ended = False
    while position < len(data):
        if ended:
            # only padding may follow ENDLIB
            if any(data[position:]):
                raise ValueError(f"bytes after ENDLIB at offset {position}")
            break
        if position + 4 > len(data):
            raise ValueError(f"record header cut short at offset {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"record of length {length} at offset {position} does not fit the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of length {length} at offset {position}")
            out[position + 4:position + length] = bytes(DATE_BYTES)
            changed += 1
        elif kind == ENDLIB:
            ended = True
        position += length
    if not ended:
        raise ValueError("no ENDLIB record")
    if changed == 0:
        raise ValueError("no BGNLIB or BGNSTR record")
    return bytes(out), changed


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    source = argv[1]
    target = argv[2] if len(argv) == 3 else source
    with open(source, "rb") as handle:
        data = handle.read()
    try:
        result, changed = zero_dates(data)
    except ValueError as error:
        print(f"gds_dates: {source}: {error}", file=sys.stderr)
        return 1
    temporary = target + ".dates"
    with open(temporary, "wb") as handle:
        handle.write(result)
    os.replace(temporary, target)
    print(f"gds_dates: {target}: dates of {changed} records set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
