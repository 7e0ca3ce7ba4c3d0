"""Move each new cell of the ECO to the nearest free site where no held wire touches its own shapes.

The detailed placer sees cells, not wires. Release 1.2's wires run over fill on M1 and M2, and where
one crosses a pin or obstruction of a new cell (the flops have both on M2) the two are shorted. The
router can't see that, because both shapes are fixed for it, so a new cell may stand only where its
pins and obstructions on M1, V1 and M2 keep their spacing to every held wire. A cell that already
stands clear stays where it is.
"""
import os
import sys

import odb
import openroad as ord
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice import held_shapes  # noqa: E402

CLEAR_LAYERS = {"M1", "V1", "M2"}
HALO = 20
RADIUS_UM = 40

tech = Tech()
design = Design(tech)
if design.evalTclString(f"catch {{read_db {os.environ['ECO_IN']}}}") != "0":
    sys.exit(f"clear.py: {os.environ['ECO_IN']} can't be read")
block = ord.get_db().getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
radius = RADIUS_UM * dbu
added = [block.findInst(name) for name in open(os.environ["ECO_CELLS"]).read().split()]
if None in added:
    sys.exit("clear.py: a new cell of the list is missing")

# held shapes near the new cells
windows = []
for inst in added:
    x, y = inst.getLocation()
    windows.append((x - radius, y - radius, x + radius, y + radius))


def near(box):
    return any(box[0] < w[2] and box[2] > w[0] and box[1] < w[3] and box[3] > w[1] for w in windows)


shapes = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    for layer, box in held_shapes(net.getWire()):
        if layer in CLEAR_LAYERS and near(box):
            shapes.append(box)

# cells and shapes by row
# Rows are cut by the macros, so one height can hold several row segments.
rows = list(block.getRows())
row_height = rows[0].getSite().getHeight()
row_heights = sorted({row.getBBox().yMin() for row in rows})
placed = {}
for inst in block.getInsts():
    if inst.isPlaced():
        box = inst.getBBox()
        placed.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
shapes_by_row = {}
for box in shapes:
    for y in row_heights:
        if y - HALO < box[3] and y + row_height + HALO > box[1]:
            shapes_by_row.setdefault(y, []).append(box)


def cell_shapes(master):
    """Pin and obstruction boxes of a master on the layers kept clear, in the master's coordinates."""
    # The supply pins lie on the rails, which are already there.
    boxes = [box for mterm in master.getMTerms() if not mterm.getSigType() in ("POWER", "GROUND")
             for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    boxes += list(master.getObstructions())
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes
            if box.getTechLayer() is not None and box.getTechLayer().getName() in CLEAR_LAYERS]


def free(inst, x, y, width, height, orient):
    for left, right, other in placed.get(y, []):
        if other != inst and x < right and x + width > left:
            return False
    held = shapes_by_row.get(y, [])
    for x1, y1, x2, y2 in cell_shapes(inst.getMaster()):
        if orient == "MX":
            y1, y2 = height - y2, height - y1
        elif orient != "R0":
            sys.exit(f"clear.py: orientation {orient} is not handled")
        for box in held:
            if (x + x1 - HALO < box[2] and x + x2 + HALO > box[0]
                    and y + y1 - HALO < box[3] and y + y2 + HALO > box[1]):
                return False
    return True


moved = 0
worst = 0
for inst in added:
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x0, y0 = inst.getLocation()
    if free(inst, x0, y0, width, height, inst.getOrient()):
        continue
    candidates = []
    for row in rows:
        y = row.getBBox().yMin()
        if abs(y - y0) > radius or row.getSite().getHeight() != height:
            continue
        box = row.getBBox()
        step = row.getSpacing()
        first = box.xMin() + max(0, (x0 - radius - box.xMin()) // step) * step
        for x in range(first, min(box.xMax() - width, x0 + radius) + 1, step):
            candidates.append((abs(x - x0) + abs(y - y0), x, y, row.getOrient()))
    best = None
    for candidate in sorted(candidates):
        if free(inst, candidate[1], candidate[2], width, height, candidate[3]):
            best = candidate
            break
    if best is None:
        sys.exit(f"clear.py: no clear site for {inst.getName()} within {RADIUS_UM} um")
    distance, x, y, orient = best
    old = inst.getBBox()
    placed[old.yMin()] = [item for item in placed[old.yMin()] if item[2] != inst]
    inst.setOrient(orient)
    inst.setLocation(x, y)
    placed.setdefault(y, []).append((x, x + width, inst))
    moved += 1
    worst = max(worst, distance)
    print(f"eco: {inst.getName()} moved {distance / dbu:.2f} um to a clear site")
print(f"eco: {moved} of {len(added)} new cells moved to clear sites, at most {worst / dbu:.2f} um")
if design.evalTclString(f"catch {{write_db {os.environ['ECO_OUT']}}}") != "0":
    sys.exit(f"clear.py: {os.environ['ECO_OUT']} can't be written")
