#!/usr/bin/env python3
"""Timing modes of a sign-off configuration, one line each: the mode's name, then its SDC files."""

import os
import re
import sys
import tomllib

if len(sys.argv) != 2:
    sys.exit("usage: handoff_modes.py signoff/NAME.toml")

with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)

variables = config.get("vars", {})


def expand(path):
    def value(match):
        name = match.group(1)
        if name not in variables:
            sys.exit(f"{sys.argv[1]}: ${name} in {path} is not under [vars]")
        return variables[name]

    return re.sub(r"\$(\w+)", value, path)


modes = config.get("mode", [])
if not modes:
    sys.exit(f"{sys.argv[1]}: no [[mode]] table")

# The hand-off reads each mode's files with SIGNOFF_MODE set and nothing else, so a mode that
# sets variables or corners of its own would be written wrongly.
for mode in modes:
    extra = sorted(set(mode) - {"name", "sdc"})
    if extra:
        sys.exit(f"{sys.argv[1]}: mode {mode.get('name')} sets {', '.join(extra)}, which the hand-off does not apply")
    files = mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]
    print(mode["name"], *[os.path.abspath(expand(path)) for path in files])
