# SLVT share of the standard cells at each level, by count and by area.
# Run inside openroad -python with LEVEL=DATABASE arguments.

import os
import re
import sys

import odb

# Specification, Floorplan and Clock tree sections: SLVT at most 28% of each level's cells
SLVT_LIMIT_PCT = 28.0

PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

failed = False
if len(sys.argv) < 2:
    print("vt-share: FAIL (no level given)")
    sys.exit(1)

for argument in sys.argv[1:]:
    level, _, path = argument.partition("=")
    if not os.path.isfile(path):
        print(f"vt-share {level}: FAIL (no database at '{path}')")
        failed = True
        continue
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    count = {}
    area = {}
    physical_only = 0
    unparsed = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() in PHYSICAL_ONLY:
            physical_only += 1
            continue
        match = FLAVOR.search(master.getName())
        if not match:
            unparsed.append(master.getName())
            continue
        flavor = match.group(1)
        count[flavor] = count.get(flavor, 0) + 1
        area[flavor] = area.get(flavor, 0.0) + master.getWidth() * master.getHeight() / dbu / dbu

    cells = sum(count.values())
    cell_area = sum(area.values())
    if unparsed or cells == 0:
        names = ", ".join(sorted(set(unparsed))[:5])
        print(f"vt-share {level}: FAIL ({cells} standard cells; {len(unparsed)} of unknown flavor, e.g. {names})")
        failed = True
        continue

    count_pct = 100.0 * count.get("SL", 0) / cells
    area_pct = 100.0 * area.get("SL", 0.0) / cell_area
    mix = ", ".join(f"{flavor} {count[flavor]}" for flavor in sorted(count))
    print(f"FIGURE slvt_cells_{level}_pct {count_pct:.2f}")
    print(f"FIGURE slvt_area_{level}_pct {area_pct:.2f}")
    print(f"vt-share {level}: {count.get('SL', 0)} of {cells} standard cells are SLVT ({count_pct:.2f}%), "
          f"{area.get('SL', 0.0):.1f} of {cell_area:.1f} um2 ({area_pct:.2f}%); {mix}; "
          f"{physical_only} taps and fill left out; {path}")
    if count_pct > SLVT_LIMIT_PCT:
        print(f"vt-share {level}: FAIL (SLVT share {count_pct:.2f}% of cells is over {SLVT_LIMIT_PCT:.0f}%)")
        failed = True
    else:
        print(f"vt-share {level}: PASS (SLVT share {count_pct:.2f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%)")

sys.exit(1 if failed else 0)
