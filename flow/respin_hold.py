# Holds or releases the wiring of every net that a respin change does not touch.
#
# The detailed router rips up and reroutes the wires of any net near a change, clock
# leaves among them. It never moves a net whose wiring is of type FIXED, so before routing
# every other net is re-encoded as FIXED (LMM_RESPIN_HOLD=FIXED), and afterwards back to
# ROUTED (LMM_RESPIN_HOLD=ROUTED). Each re-encoded wire must equal the original in every
# opcode and value but its type, or the script stops.
import os
import sys

import odb

PATH_OPCODES = {"PATH", "JUNCTION", "SHORT", "VWIRE"}
# raw codes: the low five bits name the operation, and a path's top three bits its type
RAW_PATHS = {0, 1, 2, 13}
RAW_RECT = 14


def opcode_name(code):
    for name in ("PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA",
                 "TECH_VIA", "RECT", "ITERM", "BTERM", "RULE", "END_DECODE"):
        if code == getattr(odb.dbWireDecoder, name):
            return name
    raise RuntimeError(f"unknown wire opcode {code}")


def decode(wire):
    # the decoder returns a patch's offsets only through reference arguments, which the
    # Python binding does not pass back, so they are read from the raw stream
    raw = stream(wire)
    rects = [tuple(data for _, data in raw[i:i + 4])
             for i, (code, _) in enumerate(raw) if code & 0x1F == RAW_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    while True:
        name = opcode_name(decoder.next())
        if name == "END_DECODE":
            return steps
        if name in ("PATH",):
            steps.append((name, decoder.getLayer(), decoder.getWireType()))
        elif name in ("JUNCTION",):
            steps.append((name, decoder.getJunctionValue(), decoder.getWireType()))
        elif name in ("SHORT", "VWIRE"):
            steps.append((name, decoder.getJunctionValue(), decoder.getLayer(),
                          decoder.getWireType()))
        elif name == "POINT":
            steps.append((name, decoder.getJunctionId(), decoder.getPoint()))
        elif name == "POINT_EXT":
            steps.append((name, decoder.getJunctionId(), decoder.getPoint_ext()))
        elif name == "VIA":
            steps.append((name, decoder.getJunctionId(), decoder.getVia()))
        elif name == "TECH_VIA":
            steps.append((name, decoder.getJunctionId(), decoder.getTechVia()))
        elif name == "RECT":
            steps.append((name, rects.pop(0)))
        elif name == "ITERM":
            steps.append((name, decoder.getITerm()))
        elif name == "BTERM":
            steps.append((name, decoder.getBTerm()))
        elif name == "RULE":
            steps.append((name, decoder.getRule()))


def encode(wire, steps, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    for index, step in enumerate(steps):
        name = step[0]
        following = steps[index + 1] if index + 1 < len(steps) else None
        rule = following[1] if following is not None and following[0] == "RULE" else None
        extra = [rule] if rule is not None else []
        if name == "PATH":
            encoder.newPath(step[1], wire_type, *extra)
        elif name == "JUNCTION":
            encoder.newPath(ids[step[1]], wire_type, *extra)
        elif name == "SHORT":
            encoder.newPathShort(ids[step[1]], step[2], wire_type, *extra)
        elif name == "VWIRE":
            encoder.newPathVirtualWire(ids[step[1]], step[2], wire_type, *extra)
        elif name == "POINT":
            ids[step[1]] = encoder.addPoint(*step[2])
        elif name == "POINT_EXT":
            x, y, extension = step[2]
            ids[step[1]] = encoder.addPoint(x, y, extension, 0)
        elif name == "VIA":
            ids[step[1]] = encoder.addVia(step[2])
        elif name == "TECH_VIA":
            ids[step[1]] = encoder.addTechVia(step[2])
        elif name == "RECT":
            encoder.addRect(*step[1])
        elif name == "ITERM":
            encoder.addITerm(step[1])
        elif name == "BTERM":
            encoder.addBTerm(step[1])
    encoder.end()


def stream(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def without_type(entries):
    return [(code & 0x1F if code & 0x1F in RAW_PATHS else code, data) for code, data in entries]


wire_type = os.environ["LMM_RESPIN_HOLD"]
if wire_type not in ("FIXED", "ROUTED"):
    sys.exit(f"LMM_RESPIN_HOLD must be FIXED or ROUTED, not {wire_type}")
source = "ROUTED" if wire_type == "FIXED" else "FIXED"

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["LMM_RESPIN_IN"])
block = database.getChip().getBlock()
with open(os.environ["LMM_RESPIN_NETS"]) as listing:
    touched = set(listing.read().split())

changed = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in touched or net.isSpecial() or wire is None:
        continue
    steps = decode(wire)
    types = {step[-1] for step in steps if step[0] in PATH_OPCODES}
    if types == {wire_type}:
        if wire_type == "FIXED":
            sys.exit(f"{net.getName()}: already FIXED, so a release would change it")
        continue
    if types != {source}:
        sys.exit(f"{net.getName()}: wiring of types {sorted(types)}, expected {source}")
    before = without_type(stream(wire))
    encode(wire, steps, wire_type)
    net.setWireType(wire_type)
    if without_type(stream(wire)) != before:
        sys.exit(f"{net.getName()}: re-encoded wiring differs from the original")
    changed += 1

print(f"nets re-encoded as {wire_type}: {changed}")
odb.write_db(database, os.environ["LMM_RESPIN_OUT"])
