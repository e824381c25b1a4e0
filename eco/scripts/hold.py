"""Hold the released wires for the ECO route.

Run with openroad -python. Reads the patched database (ECO_INPUT) and writes
a DEF for a scratch routing session (ECO_HOLD_DEF) in which every signal net
that still has its wires is a special net whose wires are special wires of
the same shapes. The router never reroutes a special net, so in the scratch
session it routes only the nets that the patch left without wires, around
every released wire.

A released wire on M1 or M2, or a via down to them, that lies over a cell
that the patch added (ECO_PATCH_REPORT) would short the new cell's pins or
crowd them, and the router could not move it: such a net is routed again as
well, on its global-route guides. Their global-route guides go to ECO_GUIDES, and their
names to ECO_OPEN. The patched database itself is not changed here:
eco/scripts/splice.py copies the new wires into it.
"""

import os
import sys

import odb
from openroad import Design, Tech


MARGIN = 36  # one M2 pitch around each added cell, in database units
BUCKET = 2000


def added_cells(block, report):
    """the bounding boxes of the cells that the patch added, by bucket"""
    buckets = {}
    count = 0
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 3 or words[0] != "added":
                continue
            inst = block.findInst(words[1])
            if inst is None:
                sys.exit("hold: added cell %s is not in the database" % words[1])
            box = inst.getBBox()
            rect = (box.xMin() - MARGIN, box.yMin() - MARGIN, box.xMax() + MARGIN, box.yMax() + MARGIN)
            for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                    buckets.setdefault((bx, by), []).append(rect)
            count += 1
    if not count:
        sys.exit("hold: no added cell in %s" % report)
    return buckets


def over_added(net, buckets):
    """whether a wire of the net on M1 or M2, or a via down to them, lies over an added cell"""
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                low = shape.getTechVia().getBottomLayer().getName()
            else:
                low = shape.getTechLayer().getName()
            if low not in ("M1", "M2"):
                continue
            x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    for r in buckets.get((bx, by), ()):
                        if x0 < r[2] and r[0] < x1 and y0 < r[3] and r[1] < y1:
                            return True
    return False


def hold(net):
    """turn the net's wires into special wires of the same shapes"""
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = 0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    sys.exit("hold: net %s has a block via, which this step does not copy" % net.getName())
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    if not shapes:
        sys.exit("hold: net %s has a wire without shapes" % net.getName())
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    for bterm in net.getBTerms():
        bterm.setSpecial()


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["ECO_INPUT"])
    block = design.getBlock()
    # A repair round (ECO_RELEASE=0) routes only the nets that it opened:
    # the new wires over added cells are the ECO's own.
    release = os.environ.get("ECO_RELEASE", "1") == "1"
    buckets = added_cells(block, os.environ["ECO_PATCH_REPORT"]) if release else {}
    held = 0
    released = 0
    routes = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if release and net.getWire() is not None and over_added(net, buckets):
            odb.dbWire_destroy(net.getWire())
            released += 1
        if net.getWire() is not None:
            hold(net)
            held += 1
        elif len(net.getITerms()) + len(net.getBTerms()) > 1:
            guides = net.getGuides()
            if not guides:
                sys.exit("hold: net %s has neither wires nor guides" % net.getName())
            routes.append((net.getName(), guides))
    with open(os.environ["ECO_GUIDES"], "w") as out:
        for name, guides in routes:
            out.write(name + "\n(\n")
            for guide in guides:
                box = guide.getBox()
                out.write("%d %d %d %d %s\n" % (box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                                guide.getLayer().getName()))
            out.write(")\n")
    with open(os.environ["ECO_OPEN"], "w") as out:
        for name, _ in routes:
            out.write(name + "\n")
    print("hold: %d nets held as special wires, %d nets to route, %d of them released since their wires "
          "lie over added cells" % (held, len(routes), released))
    if not routes:
        sys.exit("hold: no net to route")
    design.evalTclString("write_def " + os.environ["ECO_HOLD_DEF"])


main()
