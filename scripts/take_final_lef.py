# Give a top laid out on early partition views the final LEF
#
# usage: openroad -python take_final_lef.py TOP_ODB OUT_ODB FINAL_LEF MASTER NETS_FILE
#
# The layout keeps the abstract that its floorplan read. The final LEF is read
# as a library of its own, every copy takes its master, and the early library
# goes. Size and pins must match. The signal nets of the top whose wires or
# vias lie where the final LEF blocks and the early one did not are written to
# NETS_FILE, one a line (the file is empty when there are none), for routing
# again; early_lef_check.py then shows on the GDS that the wiring stays out of
# what the final LEF newly blocks.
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


def subtract(rects, hole):
    """Pieces of the rectangles (x1, y1, x2, y2) outside the hole"""
    hx1, hy1, hx2, hy2 = hole
    pieces = []
    for x1, y1, x2, y2 in rects:
        if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
            pieces.append((x1, y1, x2, y2))
            continue
        if y1 < hy1:
            pieces.append((x1, y1, x2, hy1))
        if hy2 < y2:
            pieces.append((x1, hy2, x2, y2))
        low, high = max(y1, hy1), min(y2, hy2)
        if x1 < hx1:
            pieces.append((x1, low, hx1, high))
        if hx2 < x2:
            pieces.append((hx2, low, x2, high))
    return pieces


def newly_blocked(early, final):
    """Per layer name, the rectangles that the final master blocks and the early one does not"""
    added = {}
    for layer, *box in obstructions(final):
        pieces = [tuple(box)]
        for early_layer, *early_box in obstructions(early):
            if early_layer == layer:
                pieces = subtract(pieces, early_box)
        if pieces:
            added.setdefault(layer, []).extend(pieces)
    return added


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def shape_layers(shape):
    """Layer names and box of one wire shape; a via counts on both its metals"""
    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return [via.getBottomLayer().getName(), via.getTopLayer().getName()], box
    return [shape.getTechLayer().getName()], box


def nets_in_blocked(block, copies, added):
    """Signal nets of the top with a wire shape in a copy's newly blocked area"""
    areas = {}
    for inst in copies:
        transform = inst.getTransform()
        for layer, pieces in added.items():
            for x1, y1, x2, y2 in pieces:
                # This odb transforms points, not rectangles, from Python
                corners = [odb.Point(x1, y1), odb.Point(x2, y2)]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                areas.setdefault(layer, []).append((xs[0], ys[0], xs[1], ys[1]))
    if not areas:
        return []
    span = [min(a[0] for v in areas.values() for a in v), min(a[1] for v in areas.values() for a in v),
            max(a[2] for v in areas.values() for a in v), max(a[3] for v in areas.values() for a in v)]
    found = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        iterator.begin(wire)
        hit = False
        while not hit and iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                layers, box = shape_layers(path_shape.shape)
                if overlaps(box, span) and any(
                        overlaps(box, area) for layer in layers for area in areas.get(layer, [])):
                    hit = True
                    break
        if hit:
            found.append(net.getName())
    return sorted(found)


top_odb, out_odb, final_lef, name, nets_file = sys.argv[1:6]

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

block = db.getChip().getBlock()
copies = [inst for inst in block.getInsts() if inst.getMaster() == early]
if not copies:
    fail(f"no copy of {name} in {top_odb}")
added = newly_blocked(early, final)
nets = nets_in_blocked(block, copies, added)
with open(nets_file, "w") as file:
    file.write("".join(f"{net}\n" for net in nets))
print(f"take_final_lef: {sum(len(v) for v in added.values())} newly blocked boxes on {len(added)} layers; "
      f"{len(nets)} top nets with wiring there, written to {nets_file}: {' '.join(nets[:20])}")
for inst in copies:
    if not inst.swapMaster(final):
        fail(f"{inst.getName()} does not take the final master")
if any(inst.getMaster() != final for inst in copies):
    fail("a copy kept the early master")
changed = len(set(obstructions(early)) ^ set(obstructions(final)))
odb.dbLib_destroy(early_lib)

print(f"take_final_lef: {len(copies)} copies of {name} take {final_lef}, {changed} obstruction boxes differ")
odb.write_db(db, out_odb)
