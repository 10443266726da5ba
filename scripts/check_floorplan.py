# Holds a placed partition and its flow settings to the floorplan and scan targets.
# Run inside openroad -python with the flow's variables set (make check-floorplan).

import os
import re
import sys

import odb

# Targets from the plan's Floorplan and Scan sections
UTILIZATION = 0.56
ASPECT = 80 / 70
WEST_PART_UM = 35.0
SRAM_HALO_UM = 5.0
SCAN_CHAINS = 6
SCAN_CHAIN_LIMIT = 1000

failures = []


def fail(message):
    failures.append(message)


def env(name, default=""):
    return os.environ.get(name, default)


database = odb.dbDatabase.create()
odb_path = env("CHECK_ODB")
if not odb_path or not os.path.exists(odb_path):
    print(f"check_floorplan: no database at '{odb_path}'")
    sys.exit(1)
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def center_inside(box, area):
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    return area[0] <= x <= area[2] and area[1] <= y <= area[3]


# Flow settings
if env("MAX_ROUTING_LAYER") != "M5":
    fail(f"MAX_ROUTING_LAYER is '{env('MAX_ROUTING_LAYER')}', not M5")
if env("MIN_ROUTING_LAYER") != "M2":
    fail(f"MIN_ROUTING_LAYER is '{env('MIN_ROUTING_LAYER')}', not M2")
if env("CORNERS").split() != ["slow", "fast"]:
    fail(f"CORNERS is '{env('CORNERS')}', not 'slow fast'")
if "DFFHQx4*" not in env("DONT_USE_CELLS").split():
    fail("DONT_USE_CELLS does not bar DFFHQx4")
if "fakeram7_256x32" not in env("SLOW_LIB_FILES") or "fakeram7_256x32" not in env("FAST_LIB_FILES"):
    fail("the SRAM view is missing from a corner's Liberty list")

# Outline
die = block.getDieArea()
core = block.getCoreArea()
width = um(die.dx())
height = um(die.dy())
margins = (core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax())
if not all(0 <= margin <= dbu for margin in margins):
    fail(f"core margins {[um(margin) for margin in margins]} um are not within 0 to 1 um")
aspect = (width / height) / ASPECT
if not 0.9 <= aspect <= 1.1:
    fail(f"outline {width:.2f} x {height:.2f} um is off the planned aspect by {100 * (aspect - 1):+.0f}%")

# SRAMs
halo = SRAM_HALO_UM
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"]
west = [inst for inst in srams if inst.getOrient() == "R0"]
east = [inst for inst in srams if inst.getOrient() == "MY"]
halo_areas = []
if len(srams) != 2 or len(west) != 1 or len(east) != 1:
    fail(f"SRAMs: expected one R0 (pins west) and one MY (pins east), found "
         f"{[(inst.getName(), inst.getOrient()) for inst in srams]}")
else:
    west_box = west[0].getBBox()
    east_box = east[0].getBBox()
    if west_box.xMax() != east_box.xMin():
        fail(f"SRAMs are not back to back: {um(west_box.xMax()):.3f} against {um(east_box.xMin()):.3f} um")
    for box, name in ((west_box, west[0].getName()), (east_box, east[0].getName())):
        if not 0 <= core.yMax() - box.yMax() < 0.048 * dbu:
            fail(f"SRAM {name} is not flush with the outer edge: {um(core.yMax() - box.yMax()):.3f} um off")
    west_edge = um(west_box.xMin() - core.xMin()) - halo
    east_edge = um(east_box.xMax() - core.xMin()) + halo
    if west_edge < 0 or east_edge > WEST_PART_UM:
        fail(f"SRAMs with their halos span {west_edge:.2f} to {east_edge:.2f} um of the core, "
             f"outside the west part of {WEST_PART_UM} um")
    halo_dbu = int(round(halo * dbu))
    halo_areas = [
        (west_box.xMin() - halo_dbu, west_box.yMin(), west_box.xMin(), west_box.yMax()),
        (east_box.xMax(), east_box.yMin(), east_box.xMax() + halo_dbu, east_box.yMax()),
    ]
    for area in halo_areas:
        covered = any(
            blockage.getBBox().xMin() <= area[0] and blockage.getBBox().xMax() >= area[2]
            and blockage.getBBox().yMin() <= area[1] and blockage.getBBox().yMax() >= area[3]
            for blockage in block.getBlockages())
        if not covered:
            fail(f"no placement blockage covers the SRAM pin-side halo at x {um(area[0]):.2f} um")

    # SRAM pins on the M4 tracks
    m4_grid = block.findTrackGrid(tech.findLayer("M4"))
    track_y = set(m4_grid.getGridY())
    for inst in srams:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            if (box.yMin() + box.yMax()) // 2 not in track_y:
                fail(f"SRAM pin {inst.getName()}/{iterm.getMTerm().getName()} is off the M4 tracks")

# Utilization and halos
macro_area = sum(um(inst.getBBox().getDX() + halo * dbu) * um(inst.getBBox().getDY()) for inst in srams)
# The pin-side halos are kept for hold buffers, so the placer may leave only a
# little logic there.
HALO_DENSITY = 0.25
cell_area = 0.0
halo_cell_area = [0.0 for area in halo_areas]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK":
        continue
    size = um(master.getWidth()) * um(master.getHeight())
    cell_area += size
    for index, area in enumerate(halo_areas):
        if center_inside(inst.getBBox(), area):
            halo_cell_area[index] += size
for area, occupied in zip(halo_areas, halo_cell_area):
    density = occupied / (um(area[2] - area[0]) * um(area[3] - area[1]))
    print(f"SRAM halo at x {um(area[0]):.2f} um: {100 * density:.0f}% occupied")
    if density > HALO_DENSITY:
        fail(f"SRAM pin-side halo at x {um(area[0]):.2f} um is {100 * density:.0f}% occupied, "
             f"over {100 * HALO_DENSITY:.0f}%")
utilization = cell_area / (width * height - macro_area)
# Port buffers and placement repair may add up to four points to the start.
if not UTILIZATION - 0.03 <= utilization <= UTILIZATION + 0.04:
    fail(f"utilization {100 * utilization:.1f}% is outside {100 * (UTILIZATION - 0.03):.0f} "
         f"to {100 * (UTILIZATION + 0.04):.0f}%")

# Taps
tap_rows = set()
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("TAPCELL"):
        tap_rows.add((inst.getBBox().yMin(), inst.getBBox().xMin()))
for row in block.getRows():
    box = row.getBBox()
    tapped = any(y == box.yMin() and box.xMin() <= x < box.xMax() for y, x in tap_rows)
    blocked = any(
        not blockage.isSoft() and blockage.getBBox().xMin() <= box.xMin() and blockage.getBBox().xMax() >= box.xMax()
        and blockage.getBBox().yMin() <= box.yMin() and blockage.getBBox().yMax() >= box.yMax()
        for blockage in block.getBlockages())
    if not tapped and not blocked:
        fail(f"row {row.getName()} has no tap cell and is open to placement")

# Pins
north_patterns = ("enq_", "deq_", "lookup_")
supply_boxes = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != "M5":
                    fail(f"supply pin {bterm.getName()} has a shape on {box.getTechLayer().getName()}, not M5")
                supply_boxes.append(box)
if not supply_boxes:
    fail("no supply pins")
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail(f"pin {name} is not placed")
        continue
    box = boxes[0]
    if box.getTechLayer().getRoutingLevel() > tech.findLayer("M5").getRoutingLevel():
        fail(f"pin {name} is on {box.getTechLayer().getName()}, above M5")
    if box.yMax() == die.yMax():
        edge = "north"
    elif box.yMin() == die.yMin():
        edge = "south"
    else:
        edge = "east or west"
    expected = "north" if name.startswith(north_patterns) else "south"
    if edge != expected:
        fail(f"pin {name} is on the {edge} edge, not the {expected} edge")
    middle = um((box.xMin() + box.xMax()) // 2)
    if name == "clk" and abs(middle - width / 2) > 1.5:
        fail(f"clk is at {middle:.2f} um, not at the middle of the spine edge ({width / 2:.2f} um)")
    if name.startswith(("req_pending", "req_info", "req_suppressed", "req_grant")) and middle < width - 15.0:
        fail(f"grant loop pin {name} is at {middle:.2f} um, not at the spine-side corner")
    for supply in supply_boxes:
        if supply.getTechLayer() == box.getTechLayer() and overlaps(supply, box):
            fail(f"pin {name} touches a supply strap")

# Routing layers of the grid
m5_level = tech.findLayer("M5").getRoutingLevel()
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if layer is None:
                continue
            if layer.getType() == "ROUTING" and layer.getRoutingLevel() > m5_level:
                fail(f"supply {net.getName()} has a wire on {layer.getName()}, above M5")
                break

# Scan


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def is_repeater(inst):
    return re.match(r"(BUF|HB|INV)", inst.getMaster().getName()) is not None


def source(net):
    """The port or cell output that drives a net, looking back through buffers and inverters."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_repeater(inst):
                inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
                return source(inputs[0]) if inputs else None
            return inst
    return None


def downstream(net, seen=None):
    """Scan inputs and ports that a net reaches, through buffers."""
    loads = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            loads.append(inst)
        elif is_buffer(inst):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet():
                loads.extend(downstream(output.getNet()))
    loads.extend(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return loads


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDF", "DFF"))]
for inst in flops:
    master = inst.getMaster().getName()
    if not master.startswith("SDFHx1"):
        fail(f"flop {inst.getName()} is {master}, not SDFHx1")
        continue
    se = inst.findITerm("SE").getNet()
    if se is None or source(se) != "scan_en":
        fail(f"flop {inst.getName()} has SE driven from somewhere other than scan_en")
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG"):
        se = inst.findITerm("SE").getNet()
        if se is None or source(se) != "scan_en":
            fail(f"clock gate {inst.getName()} has SE driven from somewhere other than scan_en")

on_chain = set()
for k in range(SCAN_CHAINS):
    scan_in = block.findBTerm(f"scan_in[{k}]")
    if scan_in is None or scan_in.getNet() is None:
        fail(f"scan_in[{k}] drives no chain")
        continue
    net = scan_in.getNet()
    length = 0
    while True:
        loads = downstream(net)
        flops_next = [load for load in loads if not isinstance(load, str)]
        ports = [load for load in loads if isinstance(load, str) and load.startswith("scan_out")]
        if ports and not flops_next:
            if ports != [f"scan_out[{k}]"]:
                fail(f"chain {k} ends on {ports}, not scan_out[{k}]")
            break
        if len(flops_next) != 1:
            fail(f"chain {k} forks or breaks after {length} flops: {[inst.getName() for inst in flops_next][:4]}")
            break
        inst = flops_next[0]
        if inst.getName() in on_chain:
            fail(f"chain {k} meets flop {inst.getName()} a second time")
            break
        on_chain.add(inst.getName())
        length += 1
        net = inst.findITerm("QN").getNet()
        if net is None:
            fail(f"chain {k} stops at {inst.getName()}, whose QN is open")
            break
    if length > SCAN_CHAIN_LIMIT:
        fail(f"chain {k} holds {length} flops, over {SCAN_CHAIN_LIMIT}")
    print(f"scan chain {k}: {length} flops")
missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
if missing:
    fail(f"{len(missing)} flops are on no chain, such as {missing[:3]}")

# Grant loop flops in LVT


def driver_flops(net):
    driver = source(net)
    return [driver] if driver is not None and not isinstance(driver, str) else []


loop_flops = []
for bterm in block.getBTerms():
    if bterm.getName() in ("req_pending", "req_suppressed") or bterm.getName().startswith("req_info"):
        loop_flops.extend(driver_flops(bterm.getNet()))
grant = block.findBTerm("req_grant")
frontier = [grant.getNet()] if grant is not None and grant.getNet() else []
visited = set()
while frontier:
    net = frontier.pop()
    if net.getName() in visited:
        continue
    visited.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("SDF", "DFF")):
            loop_flops.append(inst)
        elif inst.getMaster().getType() != "BLOCK":
            frontier.extend(term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet())
if not loop_flops:
    fail("no grant loop flops found")
for inst in loop_flops:
    if not inst.getMaster().getName().endswith("_L"):
        fail(f"grant loop flop {inst.getName()} is {inst.getMaster().getName()}, not LVT")

print(f"outline {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%, "
      f"{len(flops)} flops, {len(set(inst.getName() for inst in loop_flops))} grant loop flops")
shown = {}
for message in failures:
    kind = message.split()[0]
    shown[kind] = shown.get(kind, 0) + 1
    if shown[kind] <= 8:
        print(f"CHECK FAIL: {message}")
if failures:
    print(f"check_floorplan failed: {len(failures)} problems")
    sys.exit(1)
print("check_floorplan passed")
