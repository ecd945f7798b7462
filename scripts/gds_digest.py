#!/usr/bin/env python3
"""Print an MD5 digest of each GDS file with the library and structure dates set to zero."""

import argparse
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}


def digest(path):
    result = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        result.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"{path}: no ENDLIB record")
    return result.hexdigest()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", nargs="+")
args = parser.parse_args()
for path in args.gds:
    print(f"{digest(path)}  {path}")
