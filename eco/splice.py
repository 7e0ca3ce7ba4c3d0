"""Copy the changed nets' wires from eco/route.py's scratch session into the ECO database.

Every other net keeps the wire that it had in release 1.2's database. Shapes are replayed opcode by
opcode with the wire encoder, so junctions, patches and terminals come out as the router wrote them.
"""
import json
import os
import sys

import odb
import openroad as ord
from openroad import Design, Tech

Decoder = odb.dbWireDecoder


def patch(wire, decoder):
    """Offsets of a RECT patch from its point. The decoder's getRect takes output arguments, which
    Python can't pass, so they are read from the wire's data: the opcode's operand and the three after."""
    index = decoder.getJunctionId()
    return [wire.getData(index + offset) for offset in range(4)]


def patches(wire):
    """Rectangles that the router adds at a point (RECT), which the path iterator leaves out."""
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    point = None
    via_seen = False
    found = []
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            return found
        if op in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
            via_seen = False
        elif op in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint()
        elif op in (Decoder.VIA, Decoder.TECH_VIA):
            via_seen = True
        elif op == Decoder.RECT:
            if via_seen or point is None:
                sys.exit(f"a patch after a via on {wire.getNet().getName()} is not handled")
            x1, y1, x2, y2 = patch(wire, decoder)
            found.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


def held_shapes(wire):
    """Every metal and cut shape of a wire as (layer name, box), vias by their layers."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = shape.point.x(), shape.point.y()
                for part in via.getBoxes():
                    yield part.getTechLayer().getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for layer, x1, y1, x2, y2 in patches(wire):
        yield layer.getName(), (x1, y1, x2, y2)


def decode(wire):
    """A wire as a list of opcodes with their operands, by names."""
    decoder = Decoder()
    decoder.begin(wire)
    codes = []
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            return codes
        code = {"op": op, "id": decoder.getJunctionId()}
        if op in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            code["layer"] = decoder.getLayer().getName()
            code["type"] = decoder.getWireType()
            if op != Decoder.PATH:
                code["junction"] = decoder.getJunctionValue()
        elif op == Decoder.POINT:
            code["point"] = list(decoder.getPoint())
        elif op == Decoder.POINT_EXT:
            code["point"] = list(decoder.getPoint_ext())
        elif op == Decoder.TECH_VIA:
            code["via"] = decoder.getTechVia().getName()
        elif op == Decoder.VIA:
            code["via"] = decoder.getVia().getName()
        elif op == Decoder.RECT:
            code["rect"] = patch(wire, decoder)
        elif op == Decoder.ITERM:
            iterm = decoder.getITerm()
            code["iterm"] = [iterm.getInst().getName(), iterm.getMTerm().getName()]
        elif op == Decoder.BTERM:
            code["bterm"] = decoder.getBTerm().getName()
        elif op == Decoder.RULE:
            rule = decoder.getRule()
            code["rule"] = [rule.getNonDefaultRule().getName(), rule.getLayer().getName()]
        codes.append(code)


def replay(block, net, codes):
    tech = block.getDb().getTech()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    for index, code in enumerate(codes):
        op = code["op"]
        rule = None
        if index + 1 < len(codes) and codes[index + 1]["op"] == Decoder.RULE:
            rule_name, rule_layer = codes[index + 1]["rule"]
            rule = block.findNonDefaultRule(rule_name).getLayerRule(tech.findLayer(rule_layer))
        if op in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = tech.findLayer(code["layer"])
            kind = code["type"]
            extra = [rule] if rule is not None else []
            if op == Decoder.PATH:
                encoder.newPath(layer, kind, *extra)
            elif op == Decoder.JUNCTION:
                encoder.newPath(ids[code["junction"]], kind, *extra)
            elif op == Decoder.SHORT:
                encoder.newPathShort(ids[code["junction"]], layer, kind, *extra)
            else:
                encoder.newPathVirtualWire(ids[code["junction"]], layer, kind, *extra)
        elif op == Decoder.POINT:
            ids[code["id"]] = encoder.addPoint(*code["point"])
        elif op == Decoder.POINT_EXT:
            ids[code["id"]] = encoder.addPoint(*code["point"])
        elif op == Decoder.TECH_VIA:
            via = tech.findVia(code["via"])
            if via is None:
                sys.exit(f"splice.py: technology via {code['via']} is missing")
            ids[code["id"]] = encoder.addTechVia(via)
        elif op == Decoder.VIA:
            via = block.findVia(code["via"])
            if via is None:
                sys.exit(f"splice.py: via {code['via']} of {net.getName()} is not in the database")
            ids[code["id"]] = encoder.addVia(via)
        elif op == Decoder.RECT:
            encoder.addRect(*code["rect"])
        elif op == Decoder.ITERM:
            inst_name, pin = code["iterm"]
            encoder.addITerm(block.findInst(inst_name).findITerm(pin))
        elif op == Decoder.BTERM:
            encoder.addBTerm(block.findBTerm(code["bterm"]))
        elif op == Decoder.RULE:
            continue
        else:
            sys.exit(f"splice.py: opcode {op} on {net.getName()} is not handled")
    encoder.end()


def main():
    out = os.environ["BUILD"]
    tech = Tech()
    design = Design(tech)
    if design.evalTclString(f"catch {{read_db {out}/filled.odb}}") != "0":
        sys.exit("splice.py: filled.odb can't be read")
    block = ord.get_db().getChip().getBlock()
    routed = json.load(open(f"{out}/routes.json"))
    for name, codes in sorted(routed["routes"].items()):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"splice.py: net {name} is missing")
        if net.getWire() is not None:
            sys.exit(f"splice.py: net {name} still has a wire")
        replay(block, net, codes)
    print(f"eco: wires of {len(routed['routes'])} changed nets copied")
    if design.evalTclString(f"catch {{write_db {out}/routed.odb}}") != "0":
        sys.exit("splice.py: routed.odb can't be written")


if __name__ == "__main__":
    main()
