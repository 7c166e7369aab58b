#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import hashlib
import sys
from pathlib import Path

CHUNK = 8 << 20


# Hash a make setting given as --set NAME=VALUE
# A stamp without settings keeps the digest it had before settings existed,
# so that no built stage runs again for the change of this script.
def hash_setting(digest, text):
    digest.update(b"set\0" + text.encode() + b"\0")


# Read in chunks: a routed database is a few hundred megabytes.
def hash_file(digest, name):
    path = Path(name)
    digest.update(name.encode() + b"\0")
    if path.is_file():
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(CHUNK), b""):
                digest.update(chunk)
    else:
        digest.update(b"missing")
    digest.update(b"\0")


def main(stamp, arguments):
    digest = hashlib.sha256()
    items = iter(arguments)
    for item in items:
        if item == "--set":
            setting = next(items, None)
            if setting is None or "=" not in setting:
                sys.exit("stamp: --set takes NAME=VALUE")
            hash_setting(digest, setting)
        else:
            hash_file(digest, item)
    line = digest.hexdigest() + "\n"
    target = Path(stamp)
    if target.is_file() and target.read_text() == line:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(line)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: python3 scripts/stamp.py STAMP [--set NAME=VALUE].. FILE..")
    main(sys.argv[1], sys.argv[2:])
