#!/usr/bin/env python3
import argparse
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

# year, month, day, hour, minute, second, once for the last change and once for the last access
FIXED_TIME = struct.pack(">12h", *((2000, 1, 1, 0, 0, 0) * 2))


def main():
    parser = argparse.ArgumentParser(description="copy a GDS file with every library and cell time fixed")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    stamped = 0
    with open(args.source, "rb") as source, open(args.target + ".tmp", "wb") as target:
        while True:
            header = source.read(4)
            if not header:
                break
            if len(header) < 4:
                sys.exit(f"{args.source}: cut off inside a record header")
            length, kind = struct.unpack(">HB", header[:3])
            if length < 4:
                sys.exit(f"{args.source}: record of length {length} at byte {source.tell() - 4}")
            body = source.read(length - 4)
            if len(body) < length - 4:
                sys.exit(f"{args.source}: cut off inside a record")
            if kind in (BGNLIB, BGNSTR):
                if len(body) != len(FIXED_TIME):
                    sys.exit(f"{args.source}: time record of {len(body)} bytes at byte {source.tell() - length}")
                body = FIXED_TIME
                stamped += 1
            target.write(header)
            target.write(body)
            # padding after the library's end is copied as it stands
            if kind == ENDLIB:
                target.write(source.read())
                break
    if stamped == 0:
        sys.exit(f"{args.source}: no library or cell header found")
    os.replace(args.target + ".tmp", args.target)
    print(f"{args.target}: {stamped} library and cell times set to 2000-01-01 00:00:00")


if __name__ == "__main__":
    main()
