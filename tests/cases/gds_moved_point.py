#!/usr/bin/env python3
"""Bad input for the layout comparison: a copy of a GDS with one point moved by 1 nm.

Usage: gds_moved_point.py IN.gds OUT.gds

Writes OUT.gds as IN.gds with the last coordinate of the first XY record raised by one database unit
(1 nm in the flow's GDS). Everything else, dates included, is copied as it is.
"""
import sys

data = bytearray(open(sys.argv[1], "rb").read())
i = 0
while i < len(data):
    length = int.from_bytes(data[i:i + 2], "big")
    kind = int.from_bytes(data[i + 2:i + 4], "big")
    if length < 4:
        sys.exit("gds_moved_point: unreadable record at byte %d" % i)
    if kind == 0x1003:  # XY
        end = i + length - 4
        value = int.from_bytes(data[end:end + 4], "big", signed=True) + 1
        data[end:end + 4] = value.to_bytes(4, "big", signed=True)
        open(sys.argv[2], "wb").write(data)
        print(f"gds_moved_point: XY record at byte {i}, last coordinate now {value}")
        sys.exit(0)
    i += length
sys.exit("gds_moved_point: no XY record")
