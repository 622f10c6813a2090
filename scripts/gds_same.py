#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_same.py    Two GDS files equal apart from their dates
# ---------------------------------------------------------------------------
#
# Walks both streams record by record. The BGNLIB and BGNSTR records hold
# the dates of the library and of each structure (twelve 2-byte numbers:
# modification, then access); their dates are left out of the comparison,
# and every other byte of every record must be equal. Exits 0 when the two
# files are equal so, 1 when they differ, and 2 when a file can't be read
# or is not a complete GDS stream (no ENDLIB, a record shorter than its
# header, or bytes past ENDLIB other than padding).
#
#     python3 scripts/gds_same.py A.gds B.gds

import argparse
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = (BGNLIB, BGNSTR)


def records(data, name):
    """Yield (offset, type, body) for each record up to ENDLIB."""
    pos = 0
    while True:
        if pos + 4 > len(data):
            raise ValueError(f"{name}: stream ends at byte {pos} without ENDLIB")
        length = int.from_bytes(data[pos:pos + 2], "big")
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{name}: record at byte {pos} has length {length}")
        kind = data[pos + 2]
        yield pos, kind, data[pos + 2:pos + length]
        pos += length
        if kind == ENDLIB:
            if any(data[pos:]):
                raise ValueError(f"{name}: data past ENDLIB at byte {pos}")
            return


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    try:
        with open(arguments.first, "rb") as handle:
            first = handle.read()
        with open(arguments.second, "rb") as handle:
            second = handle.read()
        first_records = list(records(first, arguments.first))
        second_records = list(records(second, arguments.second))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2

    dates = 0
    differences = []
    if len(first_records) != len(second_records):
        differences.append(f"{len(first_records)} records against {len(second_records)}")
    for (offset, kind, body), (_, other_kind, other_body) in zip(first_records, second_records):
        if kind != other_kind or len(body) != len(other_body):
            differences.append(f"record at byte {offset}: type {kind:#04x} of {len(body) + 2} bytes "
                               f"against {other_kind:#04x} of {len(other_body) + 2}")
        elif body != other_body:
            if kind in DATED and len(body) == 26:
                dates += 1
            else:
                differences.append(f"record at byte {offset}: type {kind:#04x} differs")
        if len(differences) >= 10:
            break

    if differences:
        for line in differences:
            print(f"FAIL: {line}")
        return 1
    print(f"PASS: {len(first_records)} records equal; dates differ in {dates} BGNLIB/BGNSTR records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
