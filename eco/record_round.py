# Puts one ECO round's row into the rounds table of the run record:
#   record_round.py RECORD LEVEL ROUND RESULTS_DIR

import re
import sys

CAPTION = ".. csv-table:: ECO rounds at 850 MHz"


def figures(path, pattern):
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(pattern, line.strip())
            if match:
                found[match.group(1)] = match.group(2)
    return found


def main():
    record, level, round_number, results = sys.argv[1:5]
    timing = figures(f"{results}/b0_timing.txt", r"^(\S+) (\S+)$")
    in_round = figures(f"{results}/b0_round_share.txt", r"^FIGURE (\S+) (\S+)$")
    in_all = figures(f"{results}/b0_share.txt", r"^FIGURE (\S+) (\S+)$")
    vt_share = figures(f"{results}/b0_vt_share.txt", r"^FIGURE (\S+) (\S+)$")
    try:
        row = [level, round_number, timing["setup_ss_wns_ps"], timing["setup_ss_tns_ps"], timing["setup_ss_failing"],
               timing["hold_ff_wns_ps"], in_round[f"changed_cells_{level}"],
               f"{in_all[f'changed_cells_{level}']} ({in_all[f'changed_cells_{level}_pct']}%)",
               vt_share[f"slvt_cells_{level}_pct"] + "%"]
    except KeyError as missing:
        print(f"record-round: FAIL (figure {missing} missing in {results})")
        return 1

    with open(record) as file:
        lines = file.read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith(CAPTION)), None)
    if start is None:
        print(f"record-round: FAIL (no table '{CAPTION}' in {record})")
        return 1
    first = start + 1
    while first < len(lines) and lines[first].strip():
        first += 1
    first += 1
    end = first
    while end < len(lines) and lines[end].startswith("   "):
        end += 1

    rows = [line for line in lines[first:end]
            if not line.startswith(f'   "{level}", "{round_number}",')]
    rows.append("   " + ", ".join(f'"{cell}"' for cell in row))
    order = {"cnm_port": 0, "cnm": 1}
    rows.sort(key=lambda line: (order.get(line.split('"')[1], 2), int(line.split('"')[3])))
    lines[first:end] = rows
    with open(record, "w") as file:
        file.write("\n".join(lines))
    print(f"record-round: {level} round {round_number} in {record}: " + ", ".join(row[2:]))
    return 0


sys.exit(main())
