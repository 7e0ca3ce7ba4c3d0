"""Route the ECO's changed nets with every other net held, in a scratch session.

The router moves neighbouring wires when it repairs, so every net that did not change is turned into
special wiring with its exact shapes, which the router never touches. The changed nets are routed
globally and in detail, and their wires are written to a file, from which eco/splice.py copies them into
the database that still holds every other net as it was.
"""
import json
import os
import sys

import odb
import openroad as ord
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice import decode, patches  # noqa: E402

out = os.environ["BUILD"]
tech = Tech()
design = Design(tech)


def tcl(command):
    """A Tcl command of the session; an error stops the script, which evalTclString alone would not."""
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if design.evalTclString("set ::eco_status") != "0":
        sys.exit(f"route.py: {command}: {result}")
    return result


tcl("source flow/backend.tcl")
if "ROUTE_THREADS" in os.environ:
    tcl(f"set_thread_count {os.environ['ROUTE_THREADS']}")
# The scratch session reads the DEF: from the database, whose pins keep release 1.2's access points,
# the router crashed while it stored the new ones.
tcl("read_lef $tech_lef")
tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
tcl(f"read_def {out}/filled.def")
tcl("read_tree_mode full")
block = ord.get_db().getChip().getBlock()
changed = set(open(f"{out}/changed_nets.txt").read().split())


# held nets as special wiring
# The shapes keep their exact ends (any shape type but NONE, which the router extends by half a width
# at both ends). Extended, a held wire's end that met a new wire corner to corner looked like a side by
# side run at legal spacing, and the first ECO layout kept four corners at 18 nm against M2.S.6 and
# M3.S.6 (20 nm).
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                odb.dbSBox_create(swire, via, shape.point.x(), shape.point.y(), "STRIPE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "STRIPE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches(wire):
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "STRIPE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1
print(f"eco: {held} nets held as {shapes} special shapes, {len(changed)} nets to route")

# routing of the changed nets
# Release 1.2's guides are still in the database; the changed nets get new ones.
for name in changed:
    net = block.findNet(name)
    net.clearGuides()
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
tcl("set_global_routing_layer_adjustment M2 0.4")
tcl("set_global_routing_layer_adjustment M3-M7 0.25")
tcl(f"global_route -verbose -congestion_report_file {out}/reports/congestion_eco.rpt")
unguided = [name for name in changed if not list(block.findNet(name).getGuides())
            and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
if unguided:
    sys.exit(f"route.py: no global route for {' '.join(sorted(unguided))}")
tcl(f"detailed_route -output_drc {out}/reports/eco_drc.rpt -verbose 1")
violations = 0
if os.path.exists(f"{out}/reports/eco_drc.rpt"):
    violations = sum("violation type" in line for line in open(f"{out}/reports/eco_drc.rpt"))
antennas = int(tcl(f"check_antennas -report_file {out}/reports/antenna_eco.log") or 0)
print(f"eco: detailed, {violations} router violations left, {antennas} antenna violations")

# wires of the changed nets, opcode by opcode
routes = {}
unrouted = []
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted.append(name)
        continue
    routes[name] = decode(wire)
json.dump({"violations": violations, "antennas": antennas, "unrouted": unrouted, "routes": routes},
          open(f"{out}/routes.json", "w"), indent=0)
if unrouted:
    sys.exit(f"route.py: unrouted nets {' '.join(unrouted)}")
