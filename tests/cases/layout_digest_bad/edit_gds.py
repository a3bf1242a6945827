#!/usr/bin/env python3
import pathlib
import struct
import sys

# Copies a GDS with one change: "shape" moves the first XY point by one database unit, "dates"
# rewrites every date of the library and structure headers.
source, target, change = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
data = bytearray(source.read_bytes())
offset = 0
changed = 0
while offset + 4 <= len(data):
    length, record = struct.unpack(">HB", data[offset:offset + 3])
    if length < 4:
        break
    if change == "shape" and record == 0x10 and changed == 0:
        x = struct.unpack(">i", data[offset + 4:offset + 8])[0]
        data[offset + 4:offset + 8] = struct.pack(">i", x + 1)
        changed += 1
    if change == "dates" and record in (0x01, 0x05):
        data[offset + 4:offset + 28] = struct.pack(">12h", 1999, 1, 2, 3, 4, 5, 1999, 1, 2, 3, 4, 5)
        changed += 1
    if record == 0x04:
        break
    offset += length
if changed == 0:
    sys.exit(f"{source}: nothing to change for '{change}'")
target.write_bytes(data)
print(f"{target}: {change}, {changed} records changed")
