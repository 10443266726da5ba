# Instances that an ECO changed against the database it started from.
# Run inside openroad -python:
#   change_share.py LEVEL START_ODB ECO_ODB LIMIT_PCT
#   change_share.py --spoil PCT ODB BAD_ODB   (a copy with PCT% of its cells moved one site, for the check's own test)

import os
import sys

import odb

PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}


def counted(master):
    name = master.getName()
    return (master.getType() not in PHYSICAL_ONLY and not name.startswith("FILLER")
            and not name.startswith("DECAP"))


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if counted(master):
            found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return found


def spoil(pct, path, bad_path):
    database, block = load(path)
    insts = [inst for inst in block.getInsts() if counted(inst.getMaster()) and not inst.getMaster().isBlock()]
    count = int(len(insts) * pct / 100.0) + 1
    for inst in insts[:count]:
        x, y = inst.getLocation()
        inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
    odb.write_db(database, bad_path)
    print(f"change-share: {count} of {len(insts)} cells moved one site in {bad_path}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--spoil":
        spoil(float(sys.argv[2]), sys.argv[3], sys.argv[4])
        return 0
    if len(sys.argv) != 5:
        print("change-share: FAIL (usage: LEVEL START_ODB ECO_ODB LIMIT_PCT)")
        return 1
    level, start_path, eco_path, limit = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    for path in (start_path, eco_path):
        if not os.path.isfile(path):
            print(f"change-share {level}: FAIL (no database at '{path}')")
            return 1

    start = cells(load(start_path)[1])
    eco = cells(load(eco_path)[1])
    if not start:
        print(f"change-share {level}: FAIL (no cells in {start_path})")
        return 1
    resized = sum(1 for name, cell in start.items() if name in eco and eco[name][0] != cell[0])
    moved = sum(1 for name, cell in start.items()
                if name in eco and eco[name][0] == cell[0] and eco[name][1:] != cell[1:])
    removed = sum(1 for name in start if name not in eco)
    added = sum(1 for name in eco if name not in start)
    changed = resized + moved + removed + added
    share = 100.0 * changed / len(start)

    print(f"FIGURE changed_cells_{level} {changed}")
    print(f"FIGURE changed_cells_{level}_pct {share:.2f}")
    print(f"change-share {level}: {changed} of {len(start)} cells changed ({share:.2f}%): {resized} resized or "
          f"swapped, {moved} moved, {added} added, {removed} removed; {eco_path} against {start_path}")
    if share > limit:
        print(f"change-share {level}: FAIL ({share:.2f}% of the cells changed, over {limit:g}%)")
        return 1
    print(f"change-share {level}: PASS ({share:.2f}% of the cells changed, limit {limit:g}%)")
    return 0


sys.exit(main())
