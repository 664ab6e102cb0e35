#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_sum.py             SHA-256 of a GDSII stream with dates cleared
# ----------------------------------------------------------------------------

import hashlib
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# BGNLIB and BGNSTR hold two dates of six 2-byte fields each
DATE_BYTES = 24


class StreamError(Exception):
    pass


def cleared_sum(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    size = len(data)

    if size < 6 or struct.unpack_from(">HH", data, 0) != (6, HEADER):
        raise StreamError("not a GDSII stream (no HEADER record at the start)")

    offset = 0
    index = 0
    kind = None
    while kind != ENDLIB:
        if offset + 4 > size:
            raise StreamError(f"truncated at byte {offset}, no ENDLIB record")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2:
            raise StreamError(f"record of length {length} at byte {offset}")
        if offset + length > size:
            raise StreamError(f"truncated in a record of {length} bytes at byte {offset}")
        if index == 1 and kind != BGNLIB:
            raise StreamError("not a GDSII stream (no BGNLIB after HEADER)")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise StreamError(f"date record of length {length} at byte {offset}")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)
        offset += length
        index += 1

    # Zero bytes after ENDLIB are the tape-block padding that some writers add
    if data.count(0, offset) != size - offset:
        raise StreamError(f"data after ENDLIB at byte {offset}")

    return hashlib.sha256(data).hexdigest()


def main(paths):
    if not paths:
        print("usage: gds_sum.py FILE.gds ...", file=sys.stderr)
        return 2
    failed = 0
    for path in paths:
        try:
            print(f"{cleared_sum(path)}  {path}")
        except (OSError, StreamError) as error:
            print(f"gds_sum.py: {path}: {error}", file=sys.stderr)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
