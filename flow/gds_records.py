#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out only the time stamps.

Usage: gds_records.py A.gds B.gds

A GDS stream holds the date and time of its writing in every BGNLIB and BGNSTR record, so two builds of
the same layout differ in those bytes alone. This script walks both streams record by record and
compares every record in full, except the 24 bytes of dates in BGNLIB and BGNSTR, whose record type it
still compares. It prints the number of records and structures and exits 0 when the two agree, and
exits 1 at the first record that differs (with its index and type), when one stream ends before the
other, or when a record header cannot be read.
"""
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as f:
        data = f.read()
    i = 0
    while i < len(data):
        if i + 4 > len(data):
            raise ValueError(f"{path}: stream cut short at byte {i}")
        length = int.from_bytes(data[i:i + 2], "big")
        kind = int.from_bytes(data[i + 2:i + 4], "big")
        if i + length > len(data):
            raise ValueError(f"{path}: stream cut short at byte {i}")
        if length < 4:
            raise ValueError(f"{path}: unreadable record of length {length} at byte {i}")
        body = data[i + 4:i + length]
        if kind in DATED:
            body = b""
        yield kind, length, body
        if kind == 0x0400:  # ENDLIB: what follows is padding
            return
        i += length
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    a, b = sys.argv[1], sys.argv[2]
    count = structures = 0
    try:
        for count, (ra, rb) in enumerate(zip_longest_records(records(a), records(b)), start=1):
            if ra is None or rb is None:
                print(f"gds_records: FAIL {a if ra is None else b} ends before the other, at record {count}")
                return 1
            if ra != rb:
                print(f"gds_records: FAIL record {count} differs (type 0x{ra[0]:04x} against 0x{rb[0]:04x})")
                return 1
            if ra[0] == 0x0502:
                structures += 1
    except ValueError as error:
        print(f"gds_records: FAIL {error}")
        return 1
    print(f"gds_records: PASS {count} records and {structures} structures agree; only BGNLIB and BGNSTR dates left out")
    return 0


def zip_longest_records(first, second):
    done = object()
    while True:
        ra, rb = next(first, done), next(second, done)
        if ra is done and rb is done:
            return
        yield (None if ra is done else ra), (None if rb is done else rb)


if __name__ == "__main__":
    sys.exit(main())
