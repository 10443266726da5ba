# Give a top laid out on early partition views the final LEF
#
# usage: openroad -python take_final_lef.py TOP_ODB OUT_ODB FINAL_LEF MASTER
#
# The layout keeps the abstract that its floorplan read. The final LEF is read
# as a library of its own, every copy takes its master, and the early library
# goes. Size and pins must match, and early_lef_check.py shows that the wiring
# stays out of what the final LEF blocks beyond the early one.
import sys

import odb


def fail(message):
    print(f"take_final_lef: {message}")
    sys.exit(1)


def pin_shapes(master):
    shapes = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                boxes.append((layer.getName() if layer else "via", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        # The flow marks the clock pin CLOCK in the layout, where the LEF reads SIGNAL
        shapes[mterm.getName()] = (mterm.getIoType(), sorted(boxes))
    return shapes


def obstructions(master):
    return sorted(
        (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for box in master.getObstructions()
    )


top_odb, out_odb, final_lef, name = sys.argv[1:5]

db = odb.dbDatabase.create()
odb.read_db(db, top_odb)
early = db.findMaster(name)
if early is None:
    fail(f"no master {name} in {top_odb}")
early_lib = early.getLib()
if len(list(early_lib.getMasters())) != 1:
    fail(f"the library of {name} in {top_odb} holds other masters")

final_lib = odb.read_lef(db, final_lef)
if final_lib is None:
    fail(f"cannot read {final_lef}")
final = final_lib.findMaster(name)
if final is None:
    fail(f"no master {name} in {final_lef}")

if (early.getWidth(), early.getHeight()) != (final.getWidth(), final.getHeight()):
    fail("the final LEF's size differs from the layout's")
if pin_shapes(early) != pin_shapes(final):
    fail("the final LEF's pins differ from the layout's")

copies = [inst for inst in db.getChip().getBlock().getInsts() if inst.getMaster() == early]
for inst in copies:
    if not inst.swapMaster(final):
        fail(f"{inst.getName()} does not take the final master")
if any(inst.getMaster() != final for inst in copies):
    fail("a copy kept the early master")
changed = len(set(obstructions(early)) ^ set(obstructions(final)))
odb.dbLib_destroy(early_lib)

print(f"take_final_lef: {len(copies)} copies of {name} take {final_lef}, {changed} obstruction boxes differ")
odb.write_db(db, out_odb)
