"""Fixed dates in a GDS: gds_dates.py GDS

The library and every cell get 1970-01-01 00:00:00 as their modification and access dates, so that a GDS written
twice from the same layout gives the same file.
"""

import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
FIXED_DATE = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)

path = sys.argv[1]
with open(path, "rb") as handle:
    data = bytearray(handle.read())

# Record walk
libraries = 0
cells = 0
position = 0
ended = False
while position + 4 <= len(data):
    length, kind = struct.unpack_from(">HH", data, position)
    if length < 4 or length % 2 or position + length > len(data):
        sys.exit(f"gds_dates: {path} has a broken record at byte {position}")
    if kind in (BGNLIB, BGNSTR):
        if length != 4 + len(FIXED_DATE):
            sys.exit(f"gds_dates: {path} has a date record of {length} bytes at byte {position}")
        data[position + 4:position + length] = FIXED_DATE
        libraries += kind == BGNLIB
        cells += kind == BGNSTR
    position += length
    if kind == ENDLIB:
        ended = True
        break
if not ended or libraries != 1 or cells == 0:
    sys.exit(f"gds_dates: {path} is not a whole GDS library ({libraries} libraries, {cells} cells, end "
             f"{'found' if ended else 'missing'})")

# The rest of the last block is padding, which the writer fills with zeros.
if any(data[position:]):
    sys.exit(f"gds_dates: {path} holds data after its end of library")

temporary = f"{path}.dates"
with open(temporary, "wb") as handle:
    handle.write(data)
os.replace(temporary, path)
print(f"gds_dates: {path}: the library and {cells} cells dated 1970-01-01")
