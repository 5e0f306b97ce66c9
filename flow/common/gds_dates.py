#!/usr/bin/env python3
# Clear GDS dates
import argparse
import struct
import sys

# Record types whose data are the modification and access dates
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def clear_dates(data):
    out = bytearray(data)
    position = 0
    cleared = 0
    while position + 4 <= len(out):
        length, record = struct.unpack_from(">HH", out, position)
        if length < 4 or position + length > len(out):
            raise ValueError(f"broken record at byte {position}")
        if record in DATED_RECORDS:
            out[position + 4:position + length] = bytes(length - 4)
            cleared += 1
        position += length
        if record == 0x0400:
            break
    return bytes(out), cleared


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with its dates set to zero, so that one layout always gives the same file.")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source, "rb") as source:
        data, cleared = clear_dates(source.read())
    if cleared == 0:
        sys.exit(f"gds dates: no library or cell header in {arguments.source}")
    with open(arguments.target, "wb") as target:
        target.write(data)
    print(f"gds dates: cleared {cleared} headers in {arguments.target}")


if __name__ == "__main__":
    main()
