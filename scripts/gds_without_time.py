#!/usr/bin/env python3
"""Copy a GDS stream with the time stamps of its library and structures set to zero.

Usage: gds_without_time.py IN.gds OUT.gds

Every other byte is copied as it is, so two streams of one layout written at
different times give one checksum. Exits 1 if the stream can't be read.
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
STAMP_BYTES = 24


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1], "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    stamps = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            print(f"gds_without_time: bad record of {length} bytes at offset {position}")
            return 1
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + STAMP_BYTES:
                print(f"gds_without_time: time stamp record of {length} bytes at offset {position}")
                return 1
            data[position + 4:position + 4 + STAMP_BYTES] = bytes(STAMP_BYTES)
            stamps += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        print("gds_without_time: the stream has no end of library")
        return 1
    with open(sys.argv[2], "wb") as stream:
        stream.write(data)
    print(f"gds_without_time: {stamps} time stamps set to zero in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
