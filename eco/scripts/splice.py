"""Copy the ECO route's new wires into the patched database.

Run with openroad -python. ECO_INPUT is the patched database, ECO_SCRATCH the
scratch session's routed database (eco/scripts/route.tcl), ECO_OPEN the
nets that it routed. Each of those nets gets the scratch wire, decoded and
encoded again with the patched database's layers, vias and pins, in place of
the released wire that hold.py took away where it had one; no other net
changes. Writes OUTPUT.
"""

import os
import sys

import odb
from openroad import Design, Tech

D = odb.dbWireDecoder
RAW_RECT = 14  # the wire's own opcode of a rectangle, then three operands


def raw_rects(wire):
    """the wire's rectangles in order, read from its opcodes, since the
    decoder's getRect returns its values through references that Python
    cannot pass"""
    rects = []
    i = 0
    while i < wire.length():
        if wire.getOpcode(i) & 0x1F == RAW_RECT:
            rects.append(tuple(wire.getData(i + k) for k in range(4)))
            i += 4
        else:
            i += 1
    return rects


def copy_wire(src_net, dst_net, tech, block):
    rects = raw_rects(src_net.getWire())
    dec = D()
    dec.begin(src_net.getWire())
    enc = odb.dbWireEncoder()
    enc.begin(odb.dbWire_create(dst_net))
    junctions = {}
    layer = None
    op = dec.next()
    while op != D.END_DECODE:
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = tech.findLayer(dec.getLayer().getName())
            wire_type = dec.getWireType()
            rule = None
            if dec.peek() == D.RULE:
                dec.next()
                rule = dst_rule(dec.getRule(), tech, block)
            if op == D.PATH:
                if rule is None:
                    enc.newPath(layer, wire_type)
                else:
                    enc.newPath(layer, wire_type, rule)
            elif op == D.JUNCTION:
                start = junctions[dec.getJunctionValue()]
                if rule is None:
                    enc.newPath(start, layer, wire_type)
                else:
                    enc.newPath(start, layer, wire_type, rule)
            elif op == D.SHORT:
                start = junctions[dec.getJunctionValue()]
                if rule is None:
                    enc.newPathShort(start, layer, wire_type)
                else:
                    enc.newPathShort(start, layer, wire_type, rule)
            else:
                start = junctions[dec.getJunctionValue()]
                if rule is None:
                    enc.newPathVirtualWire(start, layer, wire_type)
                else:
                    enc.newPathVirtualWire(start, layer, wire_type, rule)
        elif op == D.POINT:
            x, y = dec.getPoint()
            junctions[dec.getJunctionId()] = enc.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            junctions[dec.getJunctionId()] = enc.addPoint(x, y, ext)
        elif op == D.TECH_VIA:
            via = tech.findVia(dec.getTechVia().getName())
            if via is None:
                sys.exit("splice: no via %s" % dec.getTechVia().getName())
            junctions[dec.getJunctionId()] = enc.addTechVia(via)
        elif op == D.VIA:
            via = block.findVia(dec.getVia().getName())
            if via is None:
                sys.exit("splice: no block via %s in the patched database" % dec.getVia().getName())
            junctions[dec.getJunctionId()] = enc.addVia(via)
        elif op == D.RECT:
            if not rects:
                sys.exit("splice: net %s has more rectangles than its opcodes show" % src_net.getName())
            enc.addRect(*rects.pop(0))
        elif op == D.ITERM:
            src = dec.getITerm()
            inst = block.findInst(src.getInst().getName())
            dst = inst.findITerm(src.getMTerm().getName()) if inst else None
            if dst is None:
                sys.exit("splice: no pin %s/%s" % (src.getInst().getName(), src.getMTerm().getName()))
            enc.addITerm(dst)
        elif op == D.BTERM:
            dst = block.findBTerm(dec.getBTerm().getName())
            if dst is None:
                sys.exit("splice: no port %s" % dec.getBTerm().getName())
            enc.addBTerm(dst)
        elif op == D.RULE:
            sys.exit("splice: a rule without a path in net %s" % src_net.getName())
        else:
            sys.exit("splice: opcode %d in net %s is not handled" % (op, src_net.getName()))
        op = dec.next()
    if rects:
        sys.exit("splice: net %s has %d rectangles that the decoder did not give" % (src_net.getName(), len(rects)))
    enc.end()


def dst_rule(rule, tech, block):
    name = rule.getNonDefaultRule().getName()
    ndr = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
    if ndr is None:
        sys.exit("splice: no rule %s" % name)
    layer_rule = ndr.getLayerRule(tech.findLayer(rule.getLayer().getName()))
    if layer_rule is None:
        sys.exit("splice: rule %s has no layer %s" % (name, rule.getLayer().getName()))
    return layer_rule


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["ECO_INPUT"])
    block = design.getBlock()
    scratch_db = odb.dbDatabase.create()
    odb.read_db(scratch_db, os.environ["ECO_SCRATCH"])
    scratch = scratch_db.getChip().getBlock()
    with open(os.environ["ECO_OPEN"]) as names:
        open_nets = [line.strip() for line in names if line.strip()]
    replaced = 0
    for name in open_nets:
        src = scratch.findNet(name)
        dst = block.findNet(name)
        if src is None or dst is None or src.getWire() is None:
            sys.exit("splice: net %s is missing or unrouted" % name)
        if dst.getWire() is not None:
            # a released net whose wires lay over an added cell (hold.py)
            odb.dbWire_destroy(dst.getWire())
            replaced += 1
        copy_wire(src, dst, block.getTech(), block)
    print("splice: wires of %d nets copied, %d of them in place of released wires" % (len(open_nets), replaced))
    design.writeDb(os.environ["OUTPUT"])


main()
