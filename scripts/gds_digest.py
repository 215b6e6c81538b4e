#!/usr/bin/env python3
"""sha256 of a GDS stream with its dates zeroed.

The stream writes the time of writing into the library header (BGNLIB) and
into each structure header (BGNSTR), so two streams of the same layout differ
in their plain sha256. This digest zeroes those two records' twelve date
words and hashes every record else as it stands, in order. It reads the
records' framing only and fails on a stream that does not end in ENDLIB or
whose framing breaks.

    python3 scripts/gds_digest.py FILE.gds ...
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def fail(message):
    print(f"gds_digest: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"{path}: date record of length {length} at byte {position}")
            record = record[:4] + bytes(24)
        sha.update(record)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        fail(f"{path}: no ENDLIB record")
    # Padding after ENDLIB, if any, must be zero bytes.
    if data[position:].strip(b"\0"):
        fail(f"{path}: data after ENDLIB")
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        fail("no file given")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
