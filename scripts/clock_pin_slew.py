#!/usr/bin/env python3
# Slew at every register clock pin against the SDC's clock-path limit, from the files that the
# flat timing sessions write. Arguments: the SDC files, then -- and the latency files.

import os
import re
import sys

arguments = sys.argv[1:]
if "--" not in arguments:
    print("clock-pin-slew: FAIL (give the SDC files, --, and the latency files)")
    sys.exit(1)
split = arguments.index("--")
sdc_files = arguments[:split]
latency_files = arguments[split + 1:]

# Clock-path limits in the SDC
limits = []
for path in sdc_files:
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"clock-pin-slew: FAIL (cannot read {path}: {error})")
        sys.exit(1)
    for line in text.splitlines():
        command = line.split("#", 1)[0]
        if "set_max_transition" in command and "-clock_path" in command:
            match = re.search(r"set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)", command)
            if not match:
                print(f"clock-pin-slew: FAIL (cannot read the limit in {path}: {line.strip()})")
                sys.exit(1)
            limits.append(float(match.group(1)))

override = os.environ.get("PHYS_CLOCK_SLEW_LIMIT_PS", "")
if override:
    limits = [float(override)]
    print(f"clock-pin-slew: limit set to {override} ps by PHYS_CLOCK_SLEW_LIMIT_PS")
if not limits:
    print(f"clock-pin-slew: {' '.join(sdc_files)} set no clock-path slew limit (set_max_transition -clock_path), "
          "so the check is not applicable")
    sys.exit(0)
limit = min(limits)

# Slew at each register clock pin, at each corner
failures = []
if not latency_files:
    print("clock-pin-slew: FAIL (no latency file given)")
    sys.exit(1)
for path in latency_files:
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"clock-pin-slew: FAIL (cannot read {path}: {error})")
        sys.exit(1)
    header = lines[0].split() if lines else []
    if len(header) < 9 or header[:2] != ["#", "corner"] or " ".join(header[7:]) != "propagated clocks":
        print(f"clock-pin-slew: FAIL ({path} has no header or was not timed with propagated clocks)")
        sys.exit(1)
    corner = header[2]
    columns = lines[1].split("\t")
    if "slew_ps" not in columns:
        print(f"clock-pin-slew: FAIL (no slew column in {path})")
        sys.exit(1)
    slews = []
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            print(f"clock-pin-slew: FAIL (unparsed line in {path}: {line})")
            sys.exit(1)
        slews.append((float(fields[columns.index("slew_ps")]), fields[0]))
    if not slews:
        print(f"clock-pin-slew: FAIL (no register clock pin in {path})")
        sys.exit(1)
    worst, pin = max(slews)
    over = [slew for slew in slews if slew[0] > limit]
    print(f"FIGURE clock_pin_slew_{corner}_ps {worst:.1f}  (worst of {len(slews)} register clock pins, {pin}; "
          f"limit {limit:.1f})")
    if over:
        failures.append(f"{corner}: {len(over)} clock pins over {limit:.1f} ps")

if failures:
    print(f"clock-pin-slew: FAIL ({'; '.join(failures)})")
    sys.exit(1)
print("clock-pin-slew: PASS")
