"""Top wiring against the final partition abstract, for a top routed on early views

usage: python early_lef_check.py TOP_GDS EARLY_LEF FINAL_LEF MASTER [--spoil OUT_GDS]

The router kept out of what the early LEF blocks. The final LEF must have the
same size and pins, and the top's own shapes must stay out of whatever it
blocks beyond the early one, in every placed copy. Sign-off's routing check
takes a top shape inside a blockage for a short, even where it is clear of
every shape of the partition, so each is listed with its distance class.
"""
import re
import sys

import klayout.db as kdb

# Routing layers of the kit's GDS map (drawing and pin datatypes)
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

# Distance from the partition's shapes that the listing reports
SPACING_UM = 0.1


def fail(message):
    print(f"early_lef_check: FAIL {message}")
    sys.exit(1)


def read_macro(path, name):
    text = open(path).read()
    found = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
    if not found:
        fail(f"no macro {name} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"no size of {name} in {path}")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstruction:
        fail(f"no obstructions of {name} in {path}")
    pins = body[: obstruction.start()]
    boxes = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            boxes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
        else:
            fail(f"unread obstruction line in {path}: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), pins, boxes


def region(boxes, dbu):
    result = kdb.Region()
    for x1, y1, x2, y2 in boxes:
        result.insert(kdb.DBox(x1, y1, x2, y2).to_itype(dbu))
    result.merge()
    return result


top_gds, early_lef, final_lef, name = sys.argv[1:5]
# The partition's own shapes come from its cell in the top's GDS, merged from its final GDS
spoiled = sys.argv[6] if len(sys.argv) > 6 and sys.argv[5] == "--spoil" else None
early_size, early_pins, early_boxes = read_macro(early_lef, name)
final_size, final_pins, final_boxes = read_macro(final_lef, name)
if early_size != final_size:
    fail(f"size {early_size} in the early LEF, {final_size} in the final one")
if early_pins != final_pins:
    fail("the pins of the early and the final LEF differ")

layout = kdb.Layout()
layout.read(top_gds)
dbu = layout.dbu
top = layout.top_cell()
master = layout.cell(name)
if master is None:
    fail(f"no cell {name} in {top_gds}")

copies = []
for instance in top.each_inst():
    if instance.cell_index == master.cell_index():
        copies.append(instance)
if not copies:
    fail(f"no copy of {name} in the top cell of {top_gds}")

checked = 0
conflicts = 0
for layer_name, number in GDS_LAYERS.items():
    added = region(final_boxes.get(layer_name, []), dbu) - region(early_boxes.get(layer_name, []), dbu)
    if added.is_empty():
        continue
    top_shapes = kdb.Region()
    own_shapes = kdb.Region()
    for datatype in (0, 251):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells([master.cell_index()])
        top_shapes += kdb.Region(shapes)
        own_shapes += kdb.Region(master.begin_shapes_rec(index))
    if spoiled:
        # A top wire in the first newly blocked area of the first copy, for the check's own failure
        blocked = added.transformed(copies[0].cplx_trans)
        box = next(iter(blocked.each()))
        top.shapes(layout.layer(number, 0)).insert(box.bbox())
        layout.write(spoiled)
        print(f"early_lef_check: wrote {spoiled} with a {layer_name} shape at {box.bbox().to_dtype(dbu)}")
        sys.exit(0)
    for instance in copies:
        blocked = added.transformed(instance.cplx_trans)
        checked += 1
        overlap = top_shapes & blocked
        if overlap.is_empty():
            continue
        near = overlap.sized(int(round(SPACING_UM / dbu))) & own_shapes.transformed(instance.cplx_trans)
        box = overlap.bbox().to_dtype(dbu)
        print(f"early_lef_check: {layer_name} shapes of the top in the newly blocked area of a copy at "
              f"{instance.dcplx_trans.disp}: {overlap.count()}, within {box}, "
              f"{'within' if not near.is_empty() else 'clear of'} {SPACING_UM} um of the partition's shapes")
        conflicts += overlap.count()

if checked == 0:
    print(f"early_lef_check: PASS the final LEF blocks nothing beyond the early one ({len(copies)} copies)")
elif conflicts:
    fail(f"{conflicts} shapes of the top lie where the final LEF blocks and the early one did not")
else:
    print(f"early_lef_check: PASS no top shape in the {checked} areas that the final LEF newly blocks "
          f"({len(copies)} copies, same size and pins)")
