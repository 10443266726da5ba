# Partition utilization and the top's channels, against the floorplan of the specification.
# Run inside openroad -python with the partition's and the top's databases as arguments.

import os
import sys

import odb

# Specification, Partition outline: partitions start at 56%, counting the SRAMs as cells
UTILIZATION_PCT = 56.0
# Specification, Die and spine: 5 um channels and 4 um edge margins on the 0.432 um grid, and the
# spine that the 2:1 die leaves. The requirements allow channels of at most 10 um.
CHANNEL_UM = 5.184
CHANNEL_LIMIT_UM = 10.0
MARGIN_UM = 4.32
GRID_UM = 0.432
ASPECT = 2.0

PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}
PARTITIONS = [f"u_port{index}" for index in range(8)]

failures = []


def load(path):
    if not os.path.isfile(path):
        print(f"floorplan-figures: FAIL (no database at '{path}')")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def check(name, value, low, high, basis):
    verdict = "ok" if low <= value <= high else "FAIL"
    print(f"FIGURE {name} {value:.3f}  (bar {low:.3f} to {high:.3f}, {basis}) {verdict}")
    if verdict != "ok":
        failures.append(f"{name} {value:.3f}")


if len(sys.argv) != 3:
    print("floorplan-figures: FAIL (give the partition's and the top's databases)")
    sys.exit(1)

# Partition utilization
block = load(sys.argv[1])
dbu = block.getDbUnitsPerMicron()
outline = (block.getDieArea().dx() / dbu, block.getDieArea().dy() / dbu)
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
cell_area = 0.0
macro_area = 0.0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif master.getType() not in PHYSICAL_ONLY:
        cell_area += area
        cells += 1
if cells == 0 or macro_area == 0.0:
    print(f"floorplan-figures: FAIL ({cells} cells and {macro_area:.1f} um2 of macros in {sys.argv[1]})")
    sys.exit(1)
utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"partition: {cells} cells of {cell_area:.1f} um2 and {macro_area:.1f} um2 of SRAM on a core of "
      f"{core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um ({core_area:.1f} um2)")
check("partition_utilization_pct", utilization, UTILIZATION_PCT, 100.0, "at least the 56% start of the plan")

# Top outline and partition placements
block = load(sys.argv[2])
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
boxes = {}
for name in PARTITIONS:
    inst = block.findInst(name)
    if inst is None or not inst.isPlaced():
        print(f"floorplan-figures: FAIL ({name} is missing or not placed in {sys.argv[2]})")
        sys.exit(1)
    box = inst.getBBox()
    boxes[name] = [(value - origin) / dbu for value, origin in
                   ((box.xMin(), die.xMin()), (box.yMin(), die.yMin()), (box.xMax(), die.xMin()), (box.yMax(), die.yMin()))]
width = die.dx() / dbu
height = die.dy() / dbu
print(f"top: die {width:.3f} x {height:.3f} um; " +
      ", ".join(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}"
                for name, box in boxes.items()))
check("die_aspect", width / height, ASPECT * 0.99, ASPECT * 1.01, "2:1 rectangle within 1%")

# Each placement has the partition's own outline
mismatched = [name for name, box in boxes.items()
              if abs(box[2] - box[0] - outline[0]) > 1 / dbu or abs(box[3] - box[1] - outline[1]) > 1 / dbu]
print(f"partition outline {outline[0]:.3f} x {outline[1]:.3f} um, {8 - len(mismatched)} of 8 placements match it")
if mismatched:
    box = boxes[mismatched[0]]
    failures.append(f"{', '.join(mismatched)} placed at {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, "
                    f"not the partition's outline")

# Rows, west to east: ports 0 to 3 north of the spine, 4 to 7 south
north = [boxes[name] for name in PARTITIONS[:4]]
south = [boxes[name] for name in PARTITIONS[4:]]
for row, label in ((north, "north"), (south, "south")):
    if any(row[index][0] >= row[index + 1][0] for index in range(3)):
        failures.append(f"{label} row is not in port order from west to east")

# Channels between partitions
for row, first in ((north, 0), (south, 4)):
    for index in range(3):
        gap = row[index + 1][0] - row[index][2]
        check(f"channel_u_port{first + index}_u_port{first + index + 1}_um", gap,
              CHANNEL_UM - GRID_UM / 2, min(CHANNEL_UM + GRID_UM / 2, CHANNEL_LIMIT_UM), "5 um channel on the grid")

# Spine between the rows
spine_bottom = max(box[3] for box in south)
spine_top = min(box[1] for box in north)
spine = (2 * MARGIN_UM + 4 * outline[0] + 3 * CHANNEL_UM) / ASPECT - 2 * MARGIN_UM - 2 * outline[1]
check("spine_height_um", spine_top - spine_bottom, spine - GRID_UM, spine + GRID_UM, "what the 2:1 die leaves")
for row, label in ((north, "north"), (south, "south")):
    spread = max(box[1] for box in row) - min(box[1] for box in row)
    check(f"{label}_row_misalignment_um", spread, 0.0, 0.001, "one row edge facing the spine")

# Edge margins
margins = {
    "west": min(box[0] for box in boxes.values()),
    "east": width - max(box[2] for box in boxes.values()),
    "south": min(box[1] for box in boxes.values()),
    "north": height - max(box[3] for box in boxes.values()),
}
for side, margin in margins.items():
    check(f"margin_{side}_um", margin, MARGIN_UM - GRID_UM / 2, MARGIN_UM + GRID_UM / 2, "4 um edge margin on the grid")

if failures:
    print(f"floorplan-figures: FAIL ({'; '.join(failures)})")
    sys.exit(1)
print("floorplan-figures: PASS")
