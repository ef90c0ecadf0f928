#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_digest.py               SHA-256 of a GDS without its dates
# ------------------------------------------------------------------
"""Each build writes the time into the GDS library and structure
headers, so two builds of one layout differ in those bytes alone. The
digest is taken with the twelve date words of every BGNLIB and BGNSTR
record set to zero."""

import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_digest: {path}: bad record at byte {offset}")
        if record in DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if record == 0x0400:
            break
    else:
        sys.exit(f"gds_digest: {path}: no ENDLIB record")
    return hashlib.sha256(data[:offset]).hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE.gds ...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")
