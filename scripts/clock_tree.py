#!/usr/bin/env python3
# Clock insertion delay at each level and skew between the spine and the partitions, from the
# register clock latencies that the flat timing sessions write (one file per corner).

import statistics
import sys

# Sign-off rule for ASAP7 port-path registers, used because the specification sets no skew or
# latency budget of its own: within 5% of the period or 30 ps of the mean, whichever is larger.
PORT_PATH_SHARE = 0.05
PORT_PATH_FLOOR_PS = 30.0

failures = []


def summary(values):
    return f"{min(values):.1f} / {statistics.mean(values):.1f} / {max(values):.1f}"


if len(sys.argv) < 2:
    print("clock-tree: FAIL (no latency file given)")
    sys.exit(1)

for path in sys.argv[1:]:
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"clock-tree: FAIL (cannot read {path}: {error})")
        sys.exit(1)
    header = lines[0].split() if lines else []
    if len(header) < 9 or header[:2] != ["#", "corner"] or header[5] != "period_ps":
        print(f"clock-tree: FAIL (no header line in {path})")
        sys.exit(1)
    corner = header[2]
    period = float(header[6])
    clocks = " ".join(header[7:])
    label = f"clock-tree {corner}"
    if clocks != "propagated clocks":
        failures.append(f"{corner}: {clocks}, so no tree was timed")
        print(f"{label}: {clocks} in {path}, the tree cannot be measured")
        continue

    columns = lines[1].split("\t") if len(lines) > 1 else []
    if not {"pin", "level", "port_path", "latency_ps", "from_partition_clock_ps"} <= set(columns):
        print(f"clock-tree: FAIL (no column line in {path})")
        sys.exit(1)
    rows = []
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            print(f"clock-tree: FAIL (unparsed line in {path}: {line})")
            sys.exit(1)
        row = dict(zip(columns, fields))
        inside = row["from_partition_clock_ps"]
        rows.append({"pin": row["pin"], "level": row["level"], "port_path": row["port_path"] == "1",
                     "latency": float(row["latency_ps"]), "inside": float(inside) if inside else None})
    top = [row["latency"] for row in rows if row["level"] == "top"]
    partitions = sorted({row["level"] for row in rows if row["level"] != "top"})
    if not top or len(partitions) != 8:
        print(f"clock-tree: FAIL ({len(top)} top registers and {len(partitions)} partitions in {path})")
        sys.exit(1)

    # Insertion at each level, from the clk port
    everything = [row["latency"] for row in rows]
    print(f"{label}: {len(rows)} register clock pins on clk, period {period:.1f} ps; insertion min / mean / max in ps")
    print(f"FIGURE clock_insertion_top_{corner}_ps {summary(top)}  ({len(top)} registers)")
    partition_all = [row["latency"] for row in rows if row["level"] != "top"]
    inside_all = [row["inside"] for row in rows if row["level"] != "top"]
    print(f"FIGURE clock_insertion_partitions_{corner}_ps {summary(partition_all)}  ({len(partition_all)} registers)")
    print(f"FIGURE clock_insertion_inside_partition_{corner}_ps {summary(inside_all)}  (from the partition clock pin)")
    for level in partitions:
        values = [row["latency"] for row in rows if row["level"] == level]
        print(f"  {level}: {summary(values)}, mean {statistics.mean(values) - statistics.mean(top):+.1f} against the spine")

    # Skew between the spine's registers and the partitions'
    skew = statistics.mean(partition_all) - statistics.mean(top)
    print(f"FIGURE clock_skew_spine_to_partitions_{corner}_ps {skew:.1f}  (mean of partition registers less mean of spine registers)")
    print(f"FIGURE clock_skew_all_{corner}_ps {max(everything) - min(everything):.1f}  (largest less smallest latency)")

    # Registers on paths through the partition pins
    mean = statistics.mean(everything)
    bound = max(PORT_PATH_SHARE * period, PORT_PATH_FLOOR_PS)
    port_rows = [row for row in rows if row["port_path"]]
    if not port_rows:
        failures.append(f"{corner}: no register on a partition port path")
        continue
    worst = max(port_rows, key=lambda row: abs(row["latency"] - mean))
    deviation = worst["latency"] - mean
    over = [row for row in port_rows if abs(row["latency"] - mean) > bound]
    print(f"FIGURE clock_port_path_deviation_{corner}_ps {deviation:+.1f}  ({len(port_rows)} port-path registers, "
          f"worst {worst['pin']} at {worst['latency']:.1f} against the mean {mean:.1f}, bar {bound:.1f})")
    if over:
        for row in sorted(over, key=lambda row: -abs(row["latency"] - mean))[:10]:
            print(f"  over: {row['pin']} {row['latency']:.1f} ps ({row['latency'] - mean:+.1f})")
        failures.append(f"{corner}: {len(over)} port-path registers beyond {bound:.1f} ps of the mean")

if failures:
    print(f"clock-tree: FAIL ({'; '.join(failures)})")
    sys.exit(1)
print("clock-tree: PASS")
