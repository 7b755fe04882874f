# Routing of a respin change with every other net held, in three sessions (LMM_RESPIN_STEP):
#
#   prepare  LMM_RESPIN_IN, with the nets that the change touched listed in LMM_RESPIN_NETS:
#            their wires are taken off, and the design is written as LMM_RESPIN_DEF and
#            LMM_RESPIN_UNROUTED (a database).
#   route    a scratch design from LMM_RESPIN_LEFS and LMM_RESPIN_DEF. Every other net with
#            wiring becomes a special net whose shapes are special wires, so that the router
#            can neither rip it up nor route over it; the touched nets alone are then routed
#            globally and in detail, in met1 to met4, with each L1M1 via inside its li1
#            pin, and their wiring is written to LMM_RESPIN_WIRES. The detailed router moves neighbours and clock trunks even
#            where their wiring is of type FIXED, and in runs respin-try4 and respin-try5 it
#            left shorts against such wiring that its own count missed.
#   splice   LMM_RESPIN_UNROUTED with the wiring of LMM_RESPIN_WIRES, written as
#            LMM_RESPIN_OUT. Every cell, and the wiring of every net but the touched ones,
#            must equal those of LMM_RESPIN_IN, or the step fails. li1 must stay as well:
#            where a removed L1M1 pad overhung the cells' li1, its li1 is kept as a patch,
#            and a new pad beyond the cells' li1 and the input's fails the step, with a
#            marker in LMM_RESPIN_DRC for the exclude step.
#   exclude  after a failed attempt, the pins at the violations are barred (see there).
#
# The scratch design is read from DEF, since special wires made in a design read from the
# flow's database stopped the router. No cell is added, moved or resized, and no antenna
# diode is inserted; the checks of the routed database follow in respin_route.tcl.
import json
import os
import re
import sys

import faulthandler

import odb

# a crash in the bindings names the Python line
faulthandler.enable()

ENV = os.environ
OPCODES = ("PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA", "TECH_VIA",
           "RECT", "ITERM", "BTERM", "RULE", "END_DECODE")
RAW_RECT = 14


def fail(message):
    print(f"respin route: {message}", flush=True)
    sys.exit(1)


def opcode_name(code):
    for name in OPCODES:
        if code == getattr(odb.dbWireDecoder, name):
            return name
    fail(f"unknown wire opcode {code}")


def raw_stream(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def touched_names(block):
    """Touched nets that BLOCK holds: the list also names nets that the change renamed."""
    with open(ENV["LMM_RESPIN_NETS"]) as listing:
        names = {name for name in listing.read().split() if block.findNet(name) is not None}
    if not names:
        fail(f"no net of {ENV['LMM_RESPIN_NETS']} in the design")
    return names


def decode(wire):
    """Steps of a wire by name: layers, vias, pins and rules, with points in database units.
    A patch's offsets come from the raw stream, since the decoder gives them only through
    reference arguments."""
    raw = raw_stream(wire)
    rects = [[data for _, data in raw[i:i + 4]]
             for i, (code, _) in enumerate(raw) if code & 0x1F == RAW_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    while True:
        name = opcode_name(decoder.next())
        if name == "END_DECODE":
            return steps
        kind = str(decoder.getWireType()) if name in ("PATH", "JUNCTION", "SHORT", "VWIRE") else None
        if name == "PATH":
            steps.append([name, decoder.getLayer().getName(), kind])
        elif name == "JUNCTION":
            steps.append([name, decoder.getJunctionValue(), kind])
        elif name in ("SHORT", "VWIRE"):
            steps.append([name, decoder.getJunctionValue(), decoder.getLayer().getName(), kind])
        elif name == "POINT":
            steps.append([name, decoder.getJunctionId(), list(decoder.getPoint())])
        elif name == "POINT_EXT":
            steps.append([name, decoder.getJunctionId(), list(decoder.getPoint_ext())])
        elif name == "VIA":
            steps.append([name, decoder.getJunctionId(), decoder.getVia().getName()])
        elif name == "TECH_VIA":
            steps.append([name, decoder.getJunctionId(), decoder.getTechVia().getName()])
        elif name == "RECT":
            steps.append([name, rects.pop(0), decoder.getLayer().getName()])
        elif name == "ITERM":
            iterm = decoder.getITerm()
            steps.append([name, iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif name == "BTERM":
            steps.append([name, decoder.getBTerm().getName()])
        elif name == "RULE":
            steps.append([name, decoder.getRule().getName()])


def encode(block, tech, wire, steps):
    """Writes STEPS (from decode) into WIRE of BLOCK, with TECH's layers and vias, by name."""

    def layer(name):
        found = tech.findLayer(name)
        if found is None:
            fail(f"layer {name} not in the database")
        return found

    def rule(name):
        found = block.findNonDefaultRule(name)
        if found is None:
            fail(f"non-default rule {name} not in the database")
        return found

    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    for index, step in enumerate(steps):
        name = step[0]
        following = steps[index + 1] if index + 1 < len(steps) else None
        extra = [rule(following[1])] if following is not None and following[0] == "RULE" else []
        if name == "PATH":
            encoder.newPath(layer(step[1]), step[2], *extra)
        elif name == "JUNCTION":
            encoder.newPath(ids[step[1]], step[2], *extra)
        elif name == "SHORT":
            encoder.newPathShort(ids[step[1]], layer(step[2]), step[3], *extra)
        elif name == "VWIRE":
            encoder.newPathVirtualWire(ids[step[1]], layer(step[2]), step[3], *extra)
        elif name == "POINT":
            ids[step[1]] = encoder.addPoint(*step[2])
        elif name == "POINT_EXT":
            x, y, extension = step[2]
            ids[step[1]] = encoder.addPoint(x, y, extension, 0)
        elif name == "VIA":
            via = block.findVia(step[2])
            if via is None:
                fail(f"via {step[2]} not in the block")
            ids[step[1]] = encoder.addVia(via)
        elif name == "TECH_VIA":
            via = tech.findVia(step[2])
            if via is None:
                fail(f"via {step[2]} not in the technology")
            ids[step[1]] = encoder.addTechVia(via)
        elif name == "RECT":
            encoder.addRect(*step[1])
        elif name == "ITERM":
            inst = block.findInst(step[1])
            iterm = inst.findITerm(step[2]) if inst is not None else None
            if iterm is None:
                fail(f"pin {step[1]}/{step[2]} not in the database")
            encoder.addITerm(iterm)
        elif name == "BTERM":
            encoder.addBTerm(block.findBTerm(step[1]))
    encoder.end()


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def prepare():
    database, block = read_block(ENV["LMM_RESPIN_IN"])
    names = touched_names(block)
    for name in sorted(names):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    odb.write_db(database, ENV["LMM_RESPIN_UNROUTED"])
    if odb.write_def(block, ENV["LMM_RESPIN_DEF"]) is False:
        fail("DEF not written")
    print(f"respin route: {len(names)} nets unrouted, design written as DEF")


def via_origin(shape, via):
    box = via.getBBox()
    return shape.xMin() - box.xMin(), shape.yMin() - box.yMin()


def path_shapes(wire):
    """The shapes of WIRE's paths (segments and vias); patches are not among them."""
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def patches(name, wire):
    """The patches of WIRE, which the path iterator passes over, as (layer name, rectangle):
    their offsets count from the last point before them."""
    point = None
    for step in decode(wire):
        if step[0] in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            point = None
        elif step[0] in ("POINT", "POINT_EXT"):
            point = step[2][:2]
        elif step[0] == "RECT":
            if point is None:
                fail(f"{name}: a patch without a point before it")
            x1, y1, x2, y2 = step[1]
            yield step[2], (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)


def hold(block, tech, net, kept):
    """Makes NET special, with each shape of its wiring that KEPT accepts as a special wire.
    The shapes are of type STRIPE: the detailed router extends a special wire of type NONE by
    half its width at both ends, which put held met1 0.07 um nearer than drawn and left
    spacing misses that no route could mend."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    for box in path_shapes(wire):
        if not kept(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            continue
        if box.isVia():
            via = box.getTechVia() or box.getVia()
            x, y = via_origin(box, via)
            odb.dbSBox_create(swire, via, x, y, "NONE")
        else:
            odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax(), "STRIPE")
        count += 1
    for layer, (x1, y1, x2, y2) in patches(net.getName(), wire):
        if not kept(x1, y1, x2, y2):
            continue
        odb.dbSBox_create(swire, tech.findLayer(layer), x1, y1, x2, y2, "STRIPE")
        count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


def route():
    from openroad import Design, Tech

    session = Tech()
    for lef in ENV["LMM_RESPIN_LEFS"].split():
        session.readLef(lef)
    design = Design(session)
    design.readDef(ENV["LMM_RESPIN_DEF"])
    block = design.getBlock()
    names = touched_names(block)

    # The scratch design keeps only the cells and wiring near the touched nets: the boxes of
    # their pins grown by LMM_RESPIN_MARGIN um. The router's set-up for the whole block took
    # over half an hour; its global routes must then lie inside the kept boxes, less a fifth
    # of the margin, and the routed database is checked in full by respin_route.tcl.
    margin = int(float(ENV.get("LMM_RESPIN_MARGIN", "40")) * block.getDbUnitsPerMicron())
    boxes = []
    for name in sorted(names):
        net = block.findNet(name)
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        if pins:
            boxes.append((min(b.xMin() for b in pins) - margin, min(b.yMin() for b in pins) - margin,
                          max(b.xMax() for b in pins) + margin, max(b.yMax() for b in pins) + margin))

    def kept(x1, y1, x2, y2, inset=0):
        return any(x1 < b[2] - inset and x2 > b[0] + inset and y1 < b[3] - inset and y2 > b[1] + inset
                   for b in boxes)

    removed = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if not kept(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            if any(iterm.getNet() is not None and iterm.getNet().getName() in names
                   for iterm in inst.getITerms()):
                fail(f"{inst.getName()}, on a touched net, lies outside the kept boxes")
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
            removed += 1
    held = shapes = 0
    for net in block.getNets():
        net.clearGuides()
        if net.getName() in names or net.isSpecial() or net.getWire() is None:
            continue
        shapes += hold(block, session.getDB().getTech(), net, kept)
        held += 1
    # nets without wiring that join two pins or more would be routed too
    regular = [net.getName() for net in block.getNets() if not net.isSpecial()
               and len(net.getITerms()) + len(net.getBTerms()) > 1]
    print(f"respin route: {removed} cells outside {len(boxes)} boxes taken out of the scratch design;"
          f" {held} nets held as {shapes} special shapes; nets to route: {len(regular)}", flush=True)
    strays = sorted(set(regular) - names)
    if strays:
        fail(f"nets of two pins or more without wiring, which the change did not touch: {strays[:10]}")

    root = ENV["LMM_ROOT"]
    drc = ENV["LMM_RESPIN_DRC"]
    if os.path.exists(drc):
        os.remove(drc)
    tcl = design.evalTclString
    tcl(f"source {root}/flow/route.tcl")
    tcl("global_route -allow_congestion")
    unguided = [name for name in names
                if len(block.findNet(name).getGuides()) == 0
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if unguided:
        fail(f"{len(unguided)} nets to route have no global route: {unguided}")
    # The global routes left the detailed router no way round held wiring at some pins (a
    # met1 run of refactor_busy across a held stub in a trial on clean-7's base), so each
    # touched net is guided instead over the box of its pins grown by LMM_RESPIN_GUIDE um,
    # on met1 to met4, in whole global-routing cells; the box must lie inside the kept area.
    grow = int(float(ENV.get("LMM_RESPIN_GUIDE", "10")) * block.getDbUnitsPerMicron())
    grid = block.getGCellGrid()
    xs = sorted(grid.getGridX())
    ys = sorted(grid.getGridY())

    def snap(values, low, high):
        below = [v for v in values if v <= low]
        above = [v for v in values if v >= high]
        return (below[-1] if below else values[0]), (above[0] if above else block.getDieArea().xMax()
                                                      if values is xs else block.getDieArea().yMax())

    tech = session.getDB().getTech()
    layers = [tech.findLayer(name) for name in ("met1", "met2", "met3", "met4")]
    for name in sorted(names):
        net = block.findNet(name)
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        if len(pins) < 2:
            continue
        x1, x2 = snap(xs, min(b.xMin() for b in pins) - grow, max(b.xMax() for b in pins) + grow)
        y1, y2 = snap(ys, min(b.yMin() for b in pins) - grow, max(b.yMax() for b in pins) + grow)
        if not kept(x1, y1, x1 + 1, y1 + 1, inset=margin // 5) or not kept(x2 - 1, y2 - 1, x2, y2, inset=margin // 5):
            fail(f"{name}: its guide box leaves the kept area")
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        for layer in layers:
            odb.dbGuide.create(net, layer, layer, odb.Rect(x1, y1, x2, y2), False)
    # the router made no progress after its eighth iteration in the trials, and each of its
    # later iterations took up to four minutes (run respin-10's trials)
    iterations = int(ENV.get("LMM_RESPIN_END_ITER", "12"))
    # Every layer through li1 must stay. The router's L1M1 pads sit on the met1 tracks and
    # overhung li1 pins by 5 to 55 nm (a mux2_1 spare's A0, and eleven Q_N pins of the pivot
    # register, in run respin-10's trials), so each via on a li1 pin is kept inside the pin;
    # the splice checks li1 as well.
    status = tcl(f"catch {{ detailed_route -droute_end_iter {iterations} -verbose 1"
                 f" -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1"
                 f" -output_drc {drc} }} ::respin_message")
    if status != "0":
        fail(f"detailed route failed: {tcl('set ::respin_message')}")
    print("respin route: detailed route ended", flush=True)

    wires = {}
    for name in sorted(names):
        net = block.findNet(name)
        if net.getWire() is not None:
            wires[name] = decode(net.getWire())
    used = {step[2] for steps in wires.values() for step in steps if step[0] == "VIA"}
    if used:
        fail(f"the routing uses vias of the scratch block, which the database lacks: {sorted(used)}")
    with open(ENV["LMM_RESPIN_WIRES"], "w") as out:
        json.dump(wires, out)
    print(f"respin route: wiring of {len(wires)} nets written", flush=True)


def router_count(log):
    """The router's own count after its last iteration, from the route session's log LOG.
    Lines can come interleaved from two threads, so the count is taken only where it follows
    the start of the last iteration."""
    with open(log) as source:
        output = source.read()
    starts = [m.start() for m in re.finditer(r"^\[INFO DRT-0195\] Start ", output, re.M)]
    counts = list(re.finditer(r"^\[INFO DRT-0199\]\s+Number of violations = ([0-9]+)\.\s*$",
                              output, re.M))
    complete = [m.start() for m in re.finditer(r"^\[INFO DRT-0198\] Complete detail routing\.",
                                               output, re.M)]
    ended = [m.start() for m in re.finditer(r"^respin route: detailed route ended$", output, re.M)]
    if not starts or not counts or not complete or not ended:
        fail(f"{log} has no iteration start, violation count, completion or end line")
    if counts[-1].start() < starts[-1] or complete[-1] < counts[-1].start() or ended[-1] < complete[-1]:
        fail(f"{log} has no readable violation count for the last iteration")
    return int(counts[-1].group(1))


def check_report():
    """The route session's count against its report; both must be zero."""
    drc = ENV["LMM_RESPIN_DRC"]
    router = router_count(ENV["LMM_RESPIN_ROUTE_LOG"])
    if not os.path.exists(drc):
        fail(f"detailed route wrote no report {drc}")
    with open(drc) as report:
        text = report.read()
    reported = len(re.findall(r"^\s*violation type:", text, re.M))
    if reported == 0 and text.strip():
        fail(f"no violation read from {drc}, which is not empty")
    print(f"detailed route violations: {router} counted by the router, {reported} in {drc}")
    if router != reported:
        fail(f"the router counted {router} violations and its report holds {reported}")
    if reported:
        fail(f"routing left {reported} violations")


def wiring(net):
    wire = net.getWire()
    raw = raw_stream(wire) if wire is not None else []
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer().getName() if not box.isVia() else (
                box.getTechVia() or box.getBlockVia()).getName()
            boxes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return raw, boxes


def cell(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), str(inst.getOrient()),
            str(inst.getPlacementStatus()))


def li1_shapes(net):
    """li1 of a net's wiring (the li1 pads of its vias, and any li1 path or patch), as
    rectangles in database units."""
    shapes = []
    wire = net.getWire() if net is not None else None
    if wire is None:
        return shapes
    for box in path_shapes(wire):
        if box.isVia():
            via = box.getTechVia() or box.getVia()
            x, y = via_origin(box, via)
            shapes += [(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax()) for b in via.getBoxes()
                       if b.getTechLayer() is not None and b.getTechLayer().getName() == "li1"]
        elif box.getTechLayer().getName() == "li1":
            shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    shapes += [rect for layer, rect in patches(net.getName(), wire) if layer == "li1"]
    return shapes


class CellLi1:
    """li1 of the cells' layouts (pins and obstructions) over a block, by 10 um bins, with the
    pin that each pin shape belongs to."""

    BIN = 10000

    def __init__(self, block):
        self.bins = {}
        for inst in block.getInsts():
            box = inst.getBBox()
            for bx in range(box.xMin() // self.BIN, box.xMax() // self.BIN + 1):
                for by in range(box.yMin() // self.BIN, box.yMax() // self.BIN + 1):
                    self.bins.setdefault((bx, by), []).append(inst)

    def shapes(self, x1, y1, x2, y2):
        """(rectangle, iterm or None) of every li1 shape of the cells over the rectangle."""
        found = []
        seen = set()
        for bx in range(x1 // self.BIN, x2 // self.BIN + 1):
            for by in range(y1 // self.BIN, y2 // self.BIN + 1):
                for inst in self.bins.get((bx, by), ()):
                    if inst.getName() in seen:
                        continue
                    seen.add(inst.getName())
                    master = inst.getMaster()
                    orient = str(inst.getOrient())
                    x0, y0 = inst.getLocation()
                    if orient not in ("R0", "MX"):
                        fail(f"{inst.getName()}: orientation {orient}")
                    geometry = [(box, inst.findITerm(mterm.getName())) for mterm in master.getMTerms()
                                for mpin in mterm.getMPins() for box in mpin.getGeometry()]
                    geometry += [(box, None) for box in master.getObstructions()]
                    for box, iterm in geometry:
                        if box.getTechLayer() is None or box.getTechLayer().getName() != "li1":
                            continue
                        if orient == "R0":
                            low, high = y0 + box.yMin(), y0 + box.yMax()
                        else:
                            low, high = y0 + master.getHeight() - box.yMax(), y0 + master.getHeight() - box.yMin()
                        rect = (x0 + box.xMin(), low, x0 + box.xMax(), high)
                        if rect[0] < x2 and rect[2] > x1 and rect[1] < y2 and rect[3] > y1:
                            found.append((rect, iterm))
        return found


def uncovered(rect, cover):
    """Points of RECT, on the kit's 5 nm grid, that no rectangle of COVER holds."""
    x1, y1, x2, y2 = rect
    return [(x, y) for x in range(x1 + 2, x2, 5) for y in range(y1 + 2, y2, 5)
            if not any(a <= x <= c and b <= y <= d for a, b, c, d in cover)]


def keep_li1(block, base, names, cells):
    """Every layer through li1 must stay. Where the input's wiring of a touched net had li1
    beyond the cells' li1 (an L1M1 pad that overhangs a narrow pin, as the base's router drew
    them on mux2_1 pins), the same li1 rectangle is kept as a patch on the net that the pin
    is on now; a new pad beyond the cells' li1 and the input's li1 is a violation. Returns
    the patches by net and the violations as (net, rectangle) pairs."""
    before = {name: set(li1_shapes(base.findNet(name))) for name in names}
    after = {name: set(li1_shapes(block.findNet(name))) for name in names}
    everything_before = [rect for rects in before.values() for rect in rects]
    patches = {}
    for name in sorted(names):
        for rect in sorted(before[name] - after[name]):
            own = cells.shapes(*rect)
            if not uncovered(rect, [shape for shape, _ in own]):
                continue
            pins = {iterm for shape, iterm in own if iterm is not None and shape[0] < rect[2]
                    and shape[2] > rect[0] and shape[1] < rect[3] and shape[3] > rect[1]}
            nets = {iterm.getNet().getName() for iterm in pins if iterm.getNet() is not None}
            if len(nets) != 1:
                fail(f"li1 of {name} at {rect} overhangs pins on nets {sorted(nets)}, not on one net")
            patches.setdefault(nets.pop(), []).append(rect)
    violations = []
    for name in sorted(names):
        for rect in sorted(after[name] - before[name]):
            cover = [shape for shape, _ in cells.shapes(*rect)] + everything_before
            if uncovered(rect, cover):
                violations.append((name, rect))
    return patches, violations


def li1_patch_steps(rects):
    """Wire steps that draw RECTS on li1, each as a patch at its own centre point."""
    steps = []
    for rect in rects:
        x = (rect[0] + rect[2]) // 2
        y = (rect[1] + rect[3]) // 2
        steps += [["PATH", "li1", "ROUTED"], ["POINT", None, [x, y]],
                  ["RECT", [rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y], "li1"]]
    return steps


def splice():
    check_report()
    database, block = read_block(ENV["LMM_RESPIN_UNROUTED"])
    with open(ENV["LMM_RESPIN_WIRES"]) as source:
        wires = json.load(source)
    names = touched_names(block)
    for name, steps in sorted(wires.items()):
        if name not in names:
            fail(f"wiring of {name}, which the change did not touch")
        net = block.findNet(name)
        if net is None or net.getWire() is not None:
            fail(f"{name}: missing or already wired in the unrouted database")
        wire = odb.dbWire_create(net)
        encode(block, database.getTech(), wire, steps)
        if decode(wire) != steps:
            fail(f"{name}: spliced wiring differs from the routed")
    _, base = read_block(ENV["LMM_RESPIN_IN"])
    patches, violations = keep_li1(block, base, names, CellLi1(block))
    for name, rects in sorted(patches.items()):
        net = block.findNet(name)
        steps = decode(net.getWire()) if net.getWire() is not None else []
        extra = li1_patch_steps(rects)
        wire = net.getWire() or odb.dbWire_create(net)
        encode(block, database.getTech(), wire, steps + extra)
        written = decode(wire)
        if written[:len(steps)] != steps or [step[0::2] for step in written[len(steps):]] != \
                [step[0::2] for step in extra]:
            fail(f"{name}: wiring with its li1 patches differs from what was written")
    print(f"respin route: li1 kept as {sum(len(r) for r in patches.values())} patches on {len(patches)} nets "
          f"where removed pads overhung the cells' li1; new pads beyond the input's li1: {len(violations)}")
    if violations:
        # written as markers of the route's report, which the exclude step reads
        with open(ENV["LMM_RESPIN_DRC"], "a") as report:
            for name, (x1, y1, x2, y2) in violations:
                report.write(f"violation type: li1 beyond the input's li1 (respin splice)\n"
                             f"\tsrcs: net:{name}\n\tbbox = ({x1 / 1000:.4f}, {y1 / 1000:.4f}) - "
                             f"({x2 / 1000:.4f}, {y2 / 1000:.4f}) on Layer li1\n")
        fail(f"{len(violations)} new li1 pads lie beyond the cells' li1 and the input's: "
             f"{[name for name, _ in violations][:10]}")
    moved = [net.getName() for net in base.getNets()
             if net.getName() not in names
             and (block.findNet(net.getName()) is None
                  or wiring(block.findNet(net.getName())) != wiring(net))]
    cells = [inst.getName() for inst in base.getInsts()
             if block.findInst(inst.getName()) is None
             or cell(block.findInst(inst.getName())) != cell(inst)]
    if len(base.getInsts()) != len(block.getInsts()):
        cells.append("cell count")
    print(f"respin route: {len(wires)} nets spliced; other nets changed: {len(moved)}; "
          f"cells changed: {len(cells)}")
    if moved or cells:
        fail(f"held nets {moved[:10]} or cells {cells[:10]} differ from the input")
    odb.write_db(database, ENV["LMM_RESPIN_OUT"])


def exclude():
    """After a routing attempt with violations: each pin on a touched net (LMM_RESPIN_NETS) that a
    violation of LMM_RESPIN_DRC names, within 1 um of that violation, is added to
    LMM_RESPIN_BLOCKED, so that the change takes another spare cell, or another pin, in its next
    attempt; where a violation names a group's tie net, every cell that the change took from
    that group is barred too. Fails where no such pin is found."""
    with open(ENV["LMM_RESPIN_DRC"]) as report:
        text = report.read()
    found = [(m.group(1), m.group(2).split(), tuple(int(round(float(v) * 1000)) for v in m.groups()[2:]))
             for m in re.finditer(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = "
                                  r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)]
    if not found or len(found) != len(re.findall(r"^\s*violation type:", text, re.M)):
        fail(f"no violation location read from {ENV['LMM_RESPIN_DRC']}")
    with open(ENV["LMM_RESPIN_SPARES"]) as listing:
        used = {line.split()[0] for line in listing if line.strip()}
    database, block = read_block(ENV["LMM_RESPIN_IN"])
    if block.getDbUnitsPerMicron() != 1000:
        fail("violation boxes are read in nm, but the database unit is not")
    with open(ENV["LMM_RESPIN_NETS"]) as listing:
        touched = {line.strip() for line in listing if line.strip()}
    near = set()
    tie_groups = set()
    antennas = set()
    freed = set()
    for kind, sources, (x1, y1, x2, y2) in found:
        # A short at a pin that the change cannot give up, a pin of the changed logic that is not
        # a spare's, is not cured by barring: on clean-14's base the clamp's pivot_clamped[8]
        # shorted with the held u_refactor/u_recip/_06146_ at the load u_recip/_13441_/B in five
        # attempts, and on clean-16's the flag's write strobe u_ring/u_regs/_0286_ with the held
        # u_ring/mem_load at its driver _1723_/Y in six. The held signal net is then routed again
        # with the change in the next attempt.
        nets = [block.findNet(source[4:].replace("\\/", "/")) for source in sources if source.startswith("net:")]
        nets = [net for net in nets if net is not None]
        fixed_pins = [iterm for net in nets if net.getName() in touched for iterm in net.getITerms()
                 if iterm.getInst().getName() not in used and (iterm.isInputSignal() or iterm.isOutputSignal())
                 and iterm.getBBox().xMin() < x2 + 1000 and iterm.getBBox().xMax() > x1 - 1000
                 and iterm.getBBox().yMin() < y2 + 1000 and iterm.getBBox().yMax() > y1 - 1000]
        if fixed_pins and not kind.startswith("antenna"):
            freed.update(net.getName() for net in nets if net.getName() not in touched
                         and not net.isSpecial() and net.getSigType() == "SIGNAL")
        for source in sources:
            net = block.findNet(source[4:].replace("\\/", "/")) if source.startswith("net:") else None
            if net is None or net.getName() not in touched:
                continue
            # The ratio of an antenna violation is set by the whole net's wiring, which
            # follows from where its cells lie, so every spare cell that the change put on
            # the net is barred (respin_route.tcl writes these markers).
            if kind.startswith("antenna"):
                antennas.update((iterm.getInst().getName(), iterm.getMTerm().getName())
                                for iterm in net.getITerms() if iterm.getInst().getName() in used)
                near |= antennas
            # A group's tie net is touched only because the change takes a cell of that group,
            # and its new route must still reach the group's untaken cells: on clean-12's base
            # spare_g197_lo shorted with a held net at spare_g197_mux2's tied pins in three
            # attempts, while only those pins were barred. Every cell that the change took
            # from such a group is barred, so that the tie net keeps its wiring.
            tie = re.fullmatch(r"(spare_[gr]\d+)_lo", net.getName())
            if tie:
                tie_groups.add(tie.group(1))
            for iterm in net.getITerms():
                box = iterm.getBBox()
                if box.xMin() < x2 + 1000 and box.xMax() > x1 - 1000 and box.yMin() < y2 + 1000 \
                        and box.yMax() > y1 - 1000:
                    near.add((iterm.getInst().getName(), iterm.getMTerm().getName()))
    # a spare cell of the change is barred whole; any other pin is barred as a pin, which a
    # change avoids where it has another way (the clamp reads a pivot bit on a spare
    # inverter in place of a barred Q_N)
    for name in used:
        if name.rsplit("_", 1)[0] in tie_groups:
            near.add((name, "tie"))
    spares = sorted({name for name, _ in near if name in used})
    pins = sorted(f"{name}/{pin}" for name, pin in near if name not in used)
    if not spares and not pins:
        fail(f"no pin of a touched net lies at any of the {len(found)} violations")
    with open(ENV["LMM_RESPIN_BLOCKED"], "a") as out:
        for name, pin in sorted(near):
            out.write(f"{name} {pin} {'antenna' if (name, pin) in antennas else 'routing'}\n")
    with open(ENV["LMM_RESPIN_FREED"], "a") as out:
        for name in sorted(freed):
            out.write(f"{name}\n")
    print(f"respin route: {len(found)} violations; barred for the next attempt: spare cells {spares}, "
          f"other pins {pins}; for antenna violations: {sorted(f'{name}/{pin}' for name, pin in antennas)}; "
          f"held nets routed again with the change: {sorted(freed)}")


steps = {"prepare": prepare, "route": route, "splice": splice, "exclude": exclude}
if ENV.get("LMM_RESPIN_STEP") not in steps:
    fail(f"LMM_RESPIN_STEP must be one of {sorted(steps)}")
steps[ENV["LMM_RESPIN_STEP"]]()
