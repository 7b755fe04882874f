# Spare-cell pins that a metal-only change cannot reach: LMM_RESPIN_IN, listed in
# LMM_RESPIN_BLOCKED as "cell pin" lines, read by respin_take in respin_lib.tcl.
#
# The base's routing ran met1 over the spare cells while they were unused, and a respin
# routes its nets with all of that wiring held. A li1 pin is reachable only where an
# L1M1_PR_MR via (met1 0.29 by 0.23 um) fits with met1 spacing (0.14 um) to every other
# net's met1. In a trial on clean-7's base, pins of spare_g244 had no such place, and the
# router ended with shorts against handoff_count[27], _0741_ and _0745_. A pin counts as
# reachable where such a via fits at some point of its li1 shapes, on a 0.01 um grid.
# Met1 of the spare groups' own nets (tie nets and spare outputs), which a change takes or
# frees, does not block. The test is needed, not enough: the router must still leave the
# via on met1 or met2.
import collections
import os
import re
import sys

import odb

ENV = os.environ
BIN = 2000
HALF_X = 145 + 140
HALF_Y = 115 + 140
STEP = 10


def fail(message):
    print(f"respin access: {message}", flush=True)
    sys.exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, ENV["LMM_RESPIN_IN"])
block = database.getChip().getBlock()
tech = database.getTech()
if block.getDbUnitsPerMicron() != 1000:
    fail("the grid and sizes here are in nm, but the database unit is not")
met1 = tech.findLayer("met1")
li1 = tech.findLayer("li1")

bins = collections.defaultdict(list)


def add(x1, y1, x2, y2):
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            bins[(bx, by)].append((x1, y1, x2, y2))


def via_met1(via, x, y):
    for box in via.getBoxes():
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "met1":
            add(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial() or re.match(r"spare_[gr][0-9]+_", net.getName()):
        continue
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                origin = via.getBBox()
                via_met1(via, box.xMin() - origin.xMin(), box.yMin() - origin.yMin())
            elif box.getTechLayer().getName() == "met1":
                add(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            shapes += 1
    # patches on met1: offsets from the path's last point
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    raw = [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]
    rects = [[data for _, data in raw[i:i + 4]] for i, (code, _) in enumerate(raw) if code & 0x1F == 14]
    point = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = list(decoder.getPoint())[:2] if code == odb.dbWireDecoder.POINT else list(decoder.getPoint_ext())[:2]
        elif code == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rects.pop(0)
            if point is None:
                fail(f"{net.getName()}: a patch without a point before it")
            if decoder.getLayer().getName() == "met1":
                add(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)


def free(x, y):
    x1, y1, x2, y2 = x - HALF_X, y - HALF_Y, x + HALF_X, y + HALF_Y
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for (a1, b1, a2, b2) in bins.get((bx, by), ()):
                if a1 < x2 and a2 > x1 and b1 < y2 and b2 > y1:
                    return False
    return True


def reachable(inst, mterm):
    # rows hold cells as placed (R0) or flipped about x (MX) only
    orient = str(inst.getOrient())
    x0, y0 = inst.getLocation()
    height = inst.getMaster().getHeight()
    if orient not in ("R0", "MX"):
        fail(f"{inst.getName()}: orientation {orient}")
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None or box.getTechLayer().getName() != "li1":
                continue
            if orient == "R0":
                ly, hy = y0 + box.yMin(), y0 + box.yMax()
            else:
                ly, hy = y0 + height - box.yMax(), y0 + height - box.yMin()
            lx, hx = x0 + box.xMin(), x0 + box.xMax()
            # the via's li1 square (0.17 um) must lie inside the pin
            for x in range(lx + 85, hx - 85 + 1, STEP):
                for y in range(ly + 85, hy - 85 + 1, STEP):
                    if free(x, y):
                        return True
    return False


spares = blocked = 0
with open(ENV["LMM_RESPIN_BLOCKED"], "w") as out:
    for inst in block.getInsts():
        match = re.match(r"^spare_[gr][0-9]+_([a-z0-9]+)$", inst.getName())
        if not match or match.group(1) == "tie":
            continue
        spares += 1
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            # supplies, and pins that a change keeps on their nets (clock, reset, scan)
            if iterm.isSpecial() or str(mterm.getSigType()) in ("POWER", "GROUND") or (
                    net is not None and not re.match(r"spare_[gr][0-9]+_", net.getName())):
                continue
            if not reachable(inst, mterm):
                out.write(f"{inst.getName()} {mterm.getName()}\n")
                blocked += 1
print(f"respin access: {shapes} wire shapes read; {blocked} pins of {spares} spare cells have no place for a via")
