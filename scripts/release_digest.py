#!/usr/bin/env python3
"""Release record of the hand-off views"""

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

CELL = "ncm"
GENERATOR = "scripts/release_digest.py"

# Text views name their cell and library near the top
HEAD_BYTES = 8 << 20

# GDSII record types
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06


class ViewError(Exception):
    pass


def gds_digests(path):
    """SHA-256 of a GDS as written and with its library and structure dates zeroed"""
    data = bytearray(path.read_bytes())
    raw = hashlib.sha256(data).hexdigest()
    structures = set()
    offset = 0
    ended = False
    while offset < len(data) and not ended:
        if offset + 4 > len(data):
            raise ViewError(f"{path}: record cut short at byte {offset}")
        length = data[offset] << 8 | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or length % 2 or offset + length > len(data):
            raise ViewError(f"{path}: bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ViewError(f"{path}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
        elif kind == STRNAME:
            structures.add(bytes(data[offset + 4:offset + length]).rstrip(b"\0").decode("ascii", "replace"))
        elif kind == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise ViewError(f"{path}: no ENDLIB record")
    if CELL not in structures:
        raise ViewError(f"{path}: no structure {CELL}")
    return raw, hashlib.sha256(data).hexdigest()


def check_text(path, text):
    """Check that the head of a text view holds the cell under the names that its file gives"""
    kind = path.suffix
    if kind == ".lib":
        library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
        if not library:
            raise ViewError(f"{path}: no library statement")
        if library.group(1) != path.stem:
            raise ViewError(f"{path}: library {library.group(1)}, not {path.stem}")
        if not re.search(rf"^\s*cell\s*\(\s*\"?{CELL}\"?\s*\)", text, re.M):
            raise ViewError(f"{path}: no cell {CELL}")
    elif kind == ".lef" and not re.search(rf"^MACRO\s+{CELL}\s*$", text, re.M):
        raise ViewError(f"{path}: no MACRO {CELL}")
    elif kind == ".v" and not re.search(rf"^module\s+{CELL}\b", text, re.M):
        raise ViewError(f"{path}: no module {CELL}")
    elif kind == ".spef" and not re.search(rf"^\*DESIGN\s+\"{CELL}\"", text, re.M):
        raise ViewError(f"{path}: no *DESIGN \"{CELL}\"")
    elif kind == ".sdc" and "create_clock" not in text:
        raise ViewError(f"{path}: no create_clock")


def read_list(path):
    """Revisions as the make target lists them: name, views folder, file names"""
    revisions = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 3:
            raise ViewError(f"{path}:{number}: no files listed")
        name, folder, files = fields[0], Path(fields[1]), fields[2:]
        for file in files:
            if not file.startswith(name + ".") and not file.startswith(name + "_"):
                raise ViewError(f"{path}:{number}: {file} does not carry the revision's name {name}")
        revisions.append((name, folder, files))
    names = [name for name, _, _ in revisions]
    if not revisions:
        raise ViewError(f"{path}: no revision")
    if len(set(names)) != len(names):
        raise ViewError(f"{path}: a revision is listed twice")
    return revisions


def commit(record):
    """Commit of the working tree, and whether anything but the record differs from it"""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ViewError(f"git: {error}")
    changed = [line for line in status.stdout.splitlines() if line[3:] != record]
    return head.stdout.strip() + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Write the SHA-256 of every revision's hand-off views")
    parser.add_argument("list", help="one line a revision: name, views folder, view file names")
    parser.add_argument("record", help="release record to write")
    arguments = parser.parse_args()

    try:
        revisions = read_list(arguments.list)
        missing = [str(folder / file) for _, folder, files in revisions for file in files
                   if not (folder / file).is_file() or (folder / file).stat().st_size == 0]
        if missing:
            for path in missing:
                print(f"release_digest: missing {path}")
            raise ViewError(f"{len(missing)} view files missing or empty")

        rows = []
        libraries = {}
        for name, folder, files in revisions:
            start = time.monotonic()
            print(f"release_digest: {name}, {len(files)} files in {folder}", flush=True)
            for file in files:
                path = folder / file
                if path.suffix == ".gds":
                    raw, zeroed = gds_digests(path)
                    rows.append((name, file, "as written", raw))
                    rows.append((name, file, "dates zeroed", zeroed))
                    continue
                digest = hashlib.sha256()
                with open(path, "rb") as stream:
                    head = stream.read(HEAD_BYTES)
                    check_text(path, head.decode("utf-8", "replace"))
                    digest.update(head)
                    for chunk in iter(lambda: stream.read(HEAD_BYTES), b""):
                        digest.update(chunk)
                if path.suffix == ".lib":
                    if path.stem in libraries:
                        raise ViewError(f"{path}: library {path.stem} also in {libraries[path.stem]}")
                    libraries[path.stem] = path
                rows.append((name, file, "as written", digest.hexdigest()))
            print(f"release_digest: {name} in {time.monotonic() - start:.1f} s", flush=True)
        source = commit(arguments.record)
    except (OSError, ViewError) as error:
        sys.exit(f"release_digest: FAIL  {error}")

    headings = ("revision", "file", "content")
    widths = [max(len(headings[column]), *(len(row[column]) for row in rows)) for column in range(3)]
    lines = [
        f"# Generated by {GENERATOR} (make release-record); do not edit.",
        f"# SHA-256 of the hand-off views of {len(revisions)} revisions, written at commit {source}.",
        "# A GDS is hashed as written and with its BGNLIB and BGNSTR dates zeroed,",
        "# since the flow writes the time of writing into them.",
        "",
        "  ".join(heading.ljust(width) for heading, width in zip(headings, widths))
        + "  sha256",
    ]
    lines += ["  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[3] for row in rows]
    Path(arguments.record).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.record).write_text("\n".join(lines) + "\n")
    print(f"release_digest: PASS  {len(rows)} digests of {len(revisions)} revisions in {arguments.record}")


if __name__ == "__main__":
    main()
