#!/usr/bin/env python3
"""Constraint variables of a sign-off configuration"""

import sys
import tomllib
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sdc_vars.py CONFIGURATION MODE")
    path = Path(sys.argv[1])
    mode = sys.argv[2]

    # A revision without a configuration of its own has no variables
    if not path.is_file():
        sys.exit(f"sdc_vars: no configuration {path}")
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)

    # Print the mode's variables as NAME=VALUE, one a line
    modes = [entry for entry in configuration.get("mode", []) if entry.get("name") == mode]
    if len(modes) != 1:
        sys.exit(f"sdc_vars: {path} has {len(modes)} modes named {mode}")
    for name, value in sorted(modes[0].get("vars", {}).items()):
        if not name.isidentifier() or any(character.isspace() for character in str(value)):
            sys.exit(f"sdc_vars: {path} mode {mode}: variable {name} = {value!r} can't be passed on")
        print(f"{name}={value}")


if __name__ == "__main__":
    main()
