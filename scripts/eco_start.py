#!/usr/bin/env python3
"""Start layout of a metal change against its release"""

import argparse
import hashlib
import sys
from pathlib import Path

from gds_digest import gds_digest

HEADER = """\
# Digests of the layout that the metal change starts from: ncm_sinr of
# release {release} ({run}6_final.def of SHA-1 {sha1}).
# Written by scripts/eco_start.py --write from a build of that layout.
# The DEF line is the SHA-256 of the file, as sha256sum gives it. The GDS
# line is the SHA-256 of the file's record stream with the dates of its
# BGNLIB and BGNSTR records set to zero (scripts/gds_digest.py), since the
# flow's GDS merge writes the time of the run there; sha256sum -c does not
# check it.
"""


def file_digest(path, kind=hashlib.sha256):
    digest = kind()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_expected(path):
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64 or words[1] not in ("6_final.def", "6_final.gds"):
            raise ValueError("%s line %d: unparsed: %s" % (path, number, line))
        expected[words[1]] = words[0]
    for name in ("6_final.def", "6_final.gds"):
        if name not in expected:
            raise ValueError("%s: no digest of %s" % (path, name))
    return expected


def main():
    parser = argparse.ArgumentParser(description="check that a metal change starts from the released layout")
    parser.add_argument("digests", help="file of the released digests")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--write", action="store_true", help="write the digests of the given layout instead")
    parser.add_argument("--release", help="release of the given layout, for the header that --write puts in")
    parser.add_argument("--run", help="run that built the given layout, for the same header")
    args = parser.parse_args()
    if args.write and not args.release:
        parser.error("--write needs --release, the release whose layout becomes the start")

    # Digests of the given layout
    found = {}
    for name, path in (("6_final.def", args.def_file), ("6_final.gds", args.gds_file)):
        print("start: hashing %s" % path, flush=True)
        try:
            found[name] = gds_digest(path)[0] if name.endswith(".gds") else file_digest(path)
        except (OSError, ValueError) as error:
            print("start: FAIL  %s" % error)
            return 1

    # Record the given layout as the start
    # The header names the layout by release, run and the DEF's short SHA-1,
    # as the run records do.
    if args.write:
        header = HEADER.format(release=args.release, run="run %s, " % args.run if args.run else "",
                               sha1=file_digest(args.def_file, hashlib.sha1)[:8])
        Path(args.digests).write_text(header + "".join("%s  %s\n" % (found[name], name) for name in sorted(found)))
        print("start: wrote %s, ncm_sinr of release %s" % (args.digests, args.release))
        return 0

    # Compare with the release
    try:
        expected = read_expected(args.digests)
    except (OSError, ValueError) as error:
        print("start: FAIL  %s" % error)
        return 1
    failures = 0
    for name in sorted(expected):
        same = found[name] == expected[name]
        print("start: %s  %s %s, released %s" % ("pass" if same else "FAIL", name, found[name][:16],
                                                 expected[name][:16]))
        failures += not same
    if failures:
        print("start: FAIL  the start layout is not the released one; the change is not made on it")
        return 1
    print("start: pass  the start layout is the released one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
