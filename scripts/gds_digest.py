#!/usr/bin/env python3
"""Digest of a GDS file without its dates"""

import hashlib
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATES = 24


def gds_digest(path):
    """SHA-256 of the record stream with the BGNLIB and BGNSTR dates set to zero.

    The GDS writer puts the time of writing into both records, so a raw
    checksum differs between two writes of the same layout.
    """
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.sha256()
    position = 0
    start = 0
    dates = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError("%s: record of %d bytes at offset %d" % (path, length, position))
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError("%s: date record of %d bytes at offset %d" % (path, length, position))
            digest.update(data[start:position + 4])
            digest.update(bytes(DATES))
            start = position + length
            dates += 1
        position += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError("%s: no ENDLIB record" % path)
    if position > len(data):
        raise ValueError("%s: last record runs past the end" % path)
    digest.update(data[start:])
    return digest.hexdigest(), dates


def main(paths):
    if not paths:
        sys.exit("usage: gds_digest.py GDS..")
    for path in paths:
        try:
            digest, dates = gds_digest(path)
        except (OSError, ValueError) as error:
            sys.exit("gds digest: %s" % error)
        print("%s  %s  (%d dated records zeroed)" % (digest, path, dates))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
