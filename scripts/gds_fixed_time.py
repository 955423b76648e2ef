#!/usr/bin/env python3
"""Set every library and structure time stamp of a GDS stream to one fixed date."""

import argparse
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(data):
    stream = bytearray(data)
    offset = 0
    stamps = 0
    first = True
    while offset < len(stream):
        if offset + 4 > len(stream):
            raise ValueError(f"record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HB", stream, offset)
        if length < 4 or length % 2 or offset + length > len(stream):
            raise ValueError(f"record of {length} bytes at byte {offset} does not fit the stream")
        if first and kind != HEADER:
            raise ValueError("the stream does not begin with a HEADER record")
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"time stamp record of {length} bytes at byte {offset}")
            stream[offset + 4:offset + 28] = FIXED
            stamps += 1
        offset += length
        if kind == ENDLIB:
            return bytes(stream), stamps
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()
    with open(args.gds, "rb") as handle:
        data = handle.read()
    try:
        fixed, stamps = fix(data)
    except ValueError as error:
        sys.exit(f"gds_fixed_time: {args.gds}: {error}")
    with open(args.gds, "wb") as handle:
        handle.write(fixed)
    print(f"gds_fixed_time: {stamps} time stamps of {args.gds} set to 2000-01-01")


if __name__ == "__main__":
    main()
