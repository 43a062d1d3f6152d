#!/usr/bin/env python3
# =============================================================================
# gds_restamp.py: SHA-256 of a GDS with its time stamps set to a given time
# =============================================================================

"""SHA-256 of a GDS whose time stamps are set to one given time.

The GDS writer puts its time of writing into the library header (BGNLIB)
and into every structure header (BGNSTR), so two streams of the same layout
differ in those bytes alone. This script sets every such time stamp to the
time given, in memory, and prints the SHA-256 of the result. --zero sets
every field to zero, as the project's GDS writers leave them. With
--expect, it exits with status 1 unless the sum starts with the given hex
digits. With --search FROM TO it tries each second from FROM to TO and
prints the first time whose sum starts with --expect.
"""

import argparse
import datetime
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
STAMP_BYTES = 24                          # two dates of six 16-bit fields


def stamp_offsets(data):
    """Offsets of the time stamps of every BGNLIB and BGNSTR record."""
    offsets = []
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"record header cut short at byte {index}")
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4:
            raise ValueError(f"record of length {length} at byte {index}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + STAMP_BYTES:
                raise ValueError(f"time stamp record of length {length} at byte {index}")
            offsets.append(index + 4)
        index += length
        if kind == 0x0400:                # ENDLIB
            break
    else:
        raise ValueError("no ENDLIB record")
    if not offsets:
        raise ValueError("no BGNLIB or BGNSTR record")
    return offsets


def restamped_sum(data, offsets, when):
    if when is None:
        fields = (0, 0, 0, 0, 0, 0)
    else:
        fields = (when.year, when.month, when.day, when.hour, when.minute, when.second)
    stamp = struct.pack(">6h", *fields) * 2
    for offset in offsets:
        data[offset:offset + STAMP_BYTES] = stamp
    return hashlib.sha256(data).hexdigest()


def parse_time(text):
    return datetime.datetime.strptime(text, "%Y-%m-%dT%H:%M:%S")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--time", type=parse_time, help="YYYY-MM-DDTHH:MM:SS")
    parser.add_argument("--zero", action="store_true", help="every time field zero")
    parser.add_argument("--search", nargs=2, type=parse_time, metavar=("FROM", "TO"))
    parser.add_argument("--expect", help="leading hex digits of the expected SHA-256")
    args = parser.parse_args()
    if [args.time is not None, args.search is not None, args.zero].count(True) != 1:
        parser.error("give one of --time, --zero and --search")
    if args.search and not args.expect:
        parser.error("--search needs --expect")

    data = bytearray(open(args.gds, "rb").read())
    try:
        offsets = stamp_offsets(data)
    except ValueError as error:
        print(f"FAIL  {args.gds}: {error}")
        return 1
    print(f"{args.gds}: {len(offsets)} time stamps")

    if args.time or args.zero:
        digest = restamped_sum(data, offsets, args.time)
        print(f"{args.time.isoformat() if args.time else 'zero'}  {digest}")
        if args.expect and not digest.startswith(args.expect.lower()):
            print(f"FAIL  sum does not start with {args.expect}")
            return 1
        return 0

    when, end = args.search
    while when <= end:
        digest = restamped_sum(data, offsets, when)
        if digest.startswith(args.expect.lower()):
            print(f"{when.isoformat()}  {digest}")
            return 0
        when += datetime.timedelta(seconds=1)
    print(f"FAIL  no time from {args.search[0].isoformat()} to {end.isoformat()} gives {args.expect}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
