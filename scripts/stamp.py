#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import hashlib
import sys
from pathlib import Path


def main(stamp, files):
    digest = hashlib.sha256()
    for name in files:
        path = Path(name)
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes() if path.is_file() else b"missing")
        digest.update(b"\0")
    line = digest.hexdigest() + "\n"
    target = Path(stamp)
    if target.is_file() and target.read_text() == line:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(line)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: python3 scripts/stamp.py STAMP FILE..")
    main(sys.argv[1], sys.argv[2:])
