#!/usr/bin/env python3
"""Clock checks before and after a metal change"""

import re
import sys
from pathlib import Path

CHECK = re.compile(r"^clock: (pass|FAIL)  (.+)$")
SUMMARY = re.compile(r"^clock: (\w+) corner (passed|FAILED \d+ checks)$")
FIGURE = re.compile(r"(?<![\w.])[-+]?\d+(?:\.\d+)?(?![\w.])")


def read_checks(path):
    """Checks of a clock report by their text without figures, and its corner."""
    checks = {}
    corner = None
    for line in Path(path).read_text().splitlines():
        match = CHECK.match(line)
        if match:
            key = FIGURE.sub("#", match.group(2))
            checks.setdefault(key, []).append((match.group(1), match.group(2)))
            continue
        match = SUMMARY.match(line)
        if match:
            if corner is not None:
                raise ValueError("%s: two summary lines" % path)
            corner = match.group(1)
    if corner is None:
        raise ValueError("%s: no summary line, the report did not finish" % path)
    if not checks:
        raise ValueError("%s: no check line" % path)
    return corner, checks


def main(before_path, after_path):
    print("clock compare: %s against %s" % (after_path, before_path))
    try:
        before_corner, before = read_checks(before_path)
        after_corner, after = read_checks(after_path)
    except (OSError, ValueError) as error:
        print("clock compare: FAIL  %s" % error)
        return 1
    if before_corner != after_corner:
        print("clock compare: FAIL  corners %s and %s" % (before_corner, after_corner))
        return 1

    # Each check of either report
    failures = []
    for key in sorted(set(before) | set(after)):
        was = [status for status, _ in before.get(key, [])]
        now = [status for status, _ in after.get(key, [])]
        text = (after.get(key) or before.get(key))[0][1]
        if not now:
            failures.append("not made after the change: %s" % text)
        elif "FAIL" in now and was.count("FAIL") < now.count("FAIL"):
            failures.append("failed after the change, %s before: %s" % ("absent" if not was else "passed", text))
        elif "FAIL" in now:
            print("clock compare: failed before as well: %s" % text)
    for failure in failures:
        print("clock compare: FAIL  %s" % failure)
    if failures:
        return 1
    print("clock compare: pass  %s corner, %d checks, none failing after the change that passed before" %
          (after_corner, len(after)))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: eco_clock_compare.py BEFORE AFTER")
    sys.exit(main(sys.argv[1], sys.argv[2]))
