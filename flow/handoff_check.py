import argparse
import filecmp
import re
import subprocess
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
ROUTING_OBS = ["met1", "met2", "met3", "met4", "met5"]
RC_OF_CORNER = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
# output load of the SDC, at which the model is compared with the routed block
PORT_LOAD_PF = 0.010
# model against the routed block in the same session: table interpolation only
SAME_SESSION_NS = 0.005
# model against the routed block with the sign-off constraints, which add the 5% derates
# and the clock port's driving cell: clock-to-output at least the model's and at most a
# quarter more, and setup and hold within a fixed bound; a second form scales the bound
# to a quarter of the clock's insertion delay in the model, with hold above the model's
ROUTED_RATIO = (1.0, 1.25)
ROUTED_CHECK_NS = 0.6
ROUTED_LATENCY_SHARE = 0.25
SAMPLE_PORTS = {"mech_thrust_valid", "cnv_curr_valid", "ring_out_data[0]", "scan_out[0]",
                "mech_state_valid", "cnv_volt_valid", "ring_in_valid"}


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def add(self, passed, name, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def note(self, name, detail):
        self.lines.append(f"NOTE {name}: {detail}")

    def run(self, name, check, *args):
        try:
            check(self, *args)
        except Exception as error:  # a check that cannot run fails
            self.add(False, name, f"did not run ({type(error).__name__}: {error})")


# reference from the routed database
def read_ports(path):
    outline, ports, masters = None, {}, {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "outline":
            dbu = int(fields[1])
            values = [int(value) / dbu for value in fields[2:]]
            outline = list(zip(values[0::2], values[1::2]))
        elif fields[0] == "port":
            name, io, sig, layer = fields[1:5]
            box = tuple(int(value) / 1000 for value in fields[5:9])
            port = ports.setdefault(name, {"io": io, "sig": sig, "boxes": []})
            port["boxes"].append((layer, box))
        elif fields[0] == "master":
            masters[fields[1]] = (fields[2], int(fields[3]))
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    if outline is None or not ports or not masters:
        raise ValueError(f"{path} lacks the outline, ports or masters")
    return outline, ports, masters


def outline_edges(outline):
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:]):
        if (x0, y0) != (x1, y1):
            edges.append(((x0, y0), (x1, y1)))
    return edges


def edge_of(box, edges):
    """The outline edge that the box touches, as 'x=value' or 'y=value'."""
    x0, y0, x1, y1 = box
    for (ax, ay), (bx, by) in edges:
        if ax == bx and (x0 == ax or x1 == ax) and min(ay, by) <= y0 and y1 <= max(ay, by):
            return f"x={ax:g}"
        if ay == by and (y0 == ay or y1 == ay) and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            return f"y={ay:g}"
    return None


def l_pieces(outline):
    """The outline split into rectangles by its vertical edges."""
    xs = sorted({x for x, _ in outline})
    pieces = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        crossings = sorted(ay for (ax, ay), (bx, by) in outline_edges(outline)
                           if ay == by and min(ax, bx) <= middle <= max(ax, bx))
        for bottom, top in zip(crossings[0::2], crossings[1::2]):
            pieces.append((left, bottom, right, top))
    return pieces


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


# abstract LEF
def parse_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    for raw in path.read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.rstrip(";").split()
        if fields[0] == "MACRO":
            macro["name"] = fields[1]
        elif fields[0] == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = {"rects": [], "direction": None, "use": None}
            macro["pins"][fields[1]] = pin
            section = "pin"
        elif fields[0] == "OBS":
            section = "obs"
        elif fields[0] == "DIRECTION" and section == "pin":
            pin["direction"] = fields[1]
        elif fields[0] == "USE" and section == "pin":
            pin["use"] = fields[1]
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            rect = tuple(float(value) for value in fields[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                raise ValueError(f"RECT outside a pin or OBS in {path}: {raw}")
    return macro


def check_lef(results, handoff, outline, ports):
    lef = parse_lef(handoff / "lmm.lef")
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    die = (max(xs) - min(xs), max(ys) - min(ys))
    results.add(lef.get("name") == "lmm" and lef.get("size") == die, "lef-size",
                f"MACRO {lef.get('name')} SIZE {lef.get('size')} against the die bounding box {die}")

    edges = outline_edges(outline)
    signals = {name: port for name, port in ports.items() if port["sig"] not in SUPPLIES.values()}
    missing, wrong, off_edge = [], [], []
    per_edge = {}
    for name, port in sorted(signals.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            missing.append(name)
            continue
        expected = sorted(port["boxes"])
        if sorted(pin["rects"]) != expected or pin["direction"] != port["io"] or pin["use"] != port["sig"]:
            wrong.append(name)
        for layer, rect in pin["rects"]:
            edge = edge_of(rect, edges)
            if edge is None:
                off_edge.append(name)
            per_edge[(edge, layer)] = per_edge.get((edge, layer), 0) + 1
    extra = sorted(set(lef["pins"]) - set(signals) - set(SUPPLIES))
    summary = ", ".join(f"{count} on {layer} at {edge}" for (edge, layer), count in sorted(per_edge.items(), key=str))
    results.add(not missing and not wrong and not extra, "lef-pins",
                f"{len(signals) - len(missing)} of {len(signals)} signal ports with the database's layer, "
                f"rectangle, direction and use; missing {missing[:5]}, differing {wrong[:5]}, extra {extra[:5]}")
    results.add(not off_edge, "lef-pin-edges", f"{summary}; off the outline {off_edge[:5]}")

    supply_detail = []
    supply_ok = True
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        boxes = ports.get(name, {"boxes": []})["boxes"]
        if pin is None:
            supply_ok = False
            supply_detail.append(f"{name} missing")
            continue
        layers = sorted({layer for layer, _ in pin["rects"]})
        supply_ok &= pin["use"] == use and len(pin["rects"]) == len(boxes) > 0
        supply_detail.append(f"{name} USE {pin['use']}, {len(pin['rects'])} rectangles on {layers} "
                             f"({len(boxes)} in the database)")
    results.add(supply_ok, "lef-supplies", "; ".join(supply_detail))

    pieces = l_pieces(outline)
    block_area = sum((right - left) * (top - bottom) for left, bottom, right, top in pieces)
    bbox = (min(xs), min(ys), max(xs), max(ys))
    coverage = []
    obs_ok = not ({"nwell", "pwell"} & set(lef["obs"]))
    for layer in ROUTING_OBS:
        rects = lef["obs"].get(layer, [])
        inside = sum(overlap(rect, piece) for rect in rects for piece in pieces)
        outside = sum(overlap(rect, bbox) for rect in rects) - inside
        share = inside / block_area
        coverage.append(f"{layer} {share:.1%} of the block, {outside:.0f} um2 outside it")
        obs_ok &= share >= 0.90 and outside < 1.0
    results.add(obs_ok, "lef-obstructions",
                f"layers {sorted(lef['obs'])}; " + "; ".join(coverage) + " (at least 90% inside, none outside)")

    buried = []
    touched = 0
    for name in signals:
        pin = lef["pins"].get(name)
        if pin is None:
            continue
        for layer, rect in pin["rects"]:
            area = (rect[2] - rect[0]) * (rect[3] - rect[1])
            covered = sum(overlap(rect, obs) for obs in lef["obs"].get(layer, []))
            touched += covered > 0
            if covered >= area * 0.999:
                buried.append(name)
    results.add(not buried, "lef-pin-access",
                f"{touched} signal pins partly under an obstruction of their layer, {len(buried)} fully {buried[:5]}")


# Liberty model
def liberty_groups(text):
    """Nested (kind, name, attributes, children) from Liberty text."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"\\\n", " ", text))
    root = ("root", "", {}, [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            j = i + 2
            value = []
            while tokens[j] != ";":
                value.append(tokens[j])
                j += 1
            stack[-1][2][token] = " ".join(value).strip('"')
            i = j + 1
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            j = i + 2
            args = []
            while tokens[j] != ")":
                if tokens[j] != ",":
                    args.append(tokens[j].strip('"'))
                j += 1
            if j + 1 < len(tokens) and tokens[j + 1] == "{":
                group = (token, ",".join(args), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                i = j + 2
            else:
                stack[-1][2].setdefault(token, []).append(args)
                i = j + 2 if j + 1 < len(tokens) and tokens[j + 1] == ";" else j + 1
        else:
            raise ValueError(f"unparsed Liberty token {token!r} near {' '.join(tokens[i:i + 8])}")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def table_value(group, load):
    """A delay table at the given load: scalar, or linear in the load axis."""
    values = numbers(group[2]["values"][0])
    if len(values) == 1:
        return values[0]
    axis = numbers(group[2]["index_1"][0])
    for (x0, v0), (x1, v1) in zip(zip(axis, values), zip(axis[1:], values[1:])):
        if x0 <= load <= x1:
            return v0 + (v1 - v0) * (load - x0) / (x1 - x0)
    raise ValueError(f"load {load} outside the axis {axis}")


def read_model(path):
    root = liberty_groups(path.read_text())
    library = root[3][0]
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != "lmm":
        raise ValueError(f"{path} has cells {[cell[1] for cell in cells]}")
    pins, supplies = {}, {}

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                arcs = [(timing[2].get("related_pin"), timing[2].get("timing_type", "combinational"),
                         {table[0]: table for table in timing[3]})
                        for timing in child[3] if timing[0] == "timing"]
                pins[child[1]] = {"direction": child[2].get("direction"), "arcs": arcs,
                                  "capacitance": float(child[2].get("capacitance", "nan"))}
            elif child[0] == "pg_pin":
                supplies[child[1]] = child[2].get("pg_type")
            elif child[0] == "bus":
                collect(child)

    collect(cells[0])
    return {"pins": pins, "supplies": supplies, "voltage_map": library[2].get("voltage_map", [])}


def model_figure(pin, check, extra_load=0.0):
    """The model's figure of one port: latest clock-to-output at the pin's own load plus
    extra_load, or the worst setup or hold."""
    if pin is None:
        return None
    if check == "arrival_max":
        load = pin["capacitance"] + extra_load
        values = [table_value(tables[kind], load) for _, timing_type, tables in pin["arcs"]
                  if timing_type == "rising_edge" for kind in ("cell_rise", "cell_fall") if kind in tables]
    else:
        values = [table_value(tables[kind], 0.0) for _, timing_type, tables in pin["arcs"]
                  if timing_type == f"{check}_rising" for kind in ("rise_constraint", "fall_constraint") if kind in tables]
    return max(values, default=None)


def read_port_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        name, check, value, start = line.split()
        figures[(name, check)] = (None if value == "none" else float(value), start)
    if not figures:
        raise ValueError(f"{path} is empty")
    return figures


def check_model(results, handoff, ports, corner, models):
    model = read_model(handoff / f"lmm_{corner}.lib")
    pins = model["pins"]
    models[corner] = pins
    signals = {name: port for name, port in ports.items() if port["sig"] not in SUPPLIES.values()}
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    differing = [name for name in signals if name in pins and pins[name]["direction"] != directions[signals[name]["io"]]]
    results.add(set(pins) == set(signals) and not differing, f"lib-{corner}-pins",
                f"{len(pins)} pins against {len(signals)} signal ports; missing {sorted(set(signals) - set(pins))[:5]}, "
                f"extra {sorted(set(pins) - set(signals))[:5]}, direction differs {differing[:5]}")
    roles = {"VDD": "primary_power", "VSS": "primary_ground"}
    results.add(model["supplies"] == roles and len(model["voltage_map"]) == 2, f"lib-{corner}-supplies",
                f"pg_pins {model['supplies']}, voltage_map {model['voltage_map']}")

    # the session after write_timing_model times the outputs without the SDC's port load,
    # so the model is read at the pin's own load there
    figures = read_port_figures(handoff / "check" / f"model_{corner}.txt")
    compared, far, unmodelled = 0, [], []
    for (name, check), (value, start) in sorted(figures.items()):
        if value is None or check not in ("arrival_max", "setup", "hold"):
            continue
        if check == "arrival_max" and "/" not in start:
            continue
        figure = model_figure(pins.get(name), check)
        if figure is None:
            unmodelled.append(f"{name} {check}")
            continue
        compared += 1
        if abs(figure - value) > SAME_SESSION_NS:
            far.append(f"{name} {check} model {figure:.4f} routed {value:.4f}")
    results.add(compared > 0 and not far and not unmodelled, f"lib-{corner}-figures",
                f"{compared} clock-to-output, setup and hold figures within {SAME_SESSION_NS} ns of the routed block "
                f"in the model's own session; off {len(far)} {far[:4]}; no arc {unmodelled[:6]}")

    earlier = [name for (name, check), (value, start) in figures.items()
               if check == "arrival_min" and value is not None and "/" in start]
    combinational = sorted({f"{related}->{name}" for name, pin in pins.items()
                            for related, timing_type, _ in pin["arcs"] if timing_type == "combinational"})
    results.note(f"lib-{corner}-scope",
                 f"one clock-to-output delay an output, the latest, so the {len(earlier)} earliest arrivals are not "
                 f"in the model; combinational arcs {combinational}; inputs without setup "
                 f"{sorted(name for (name, check), (value, _) in figures.items() if check == 'setup' and value is None)}")


def check_corner_order(results, models):
    order = [corner for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95") if corner in models]
    inverted, compared = [], 0
    for name in models[order[0]]:
        values = [model_figure(models[corner].get(name), "arrival_max", PORT_LOAD_PF) for corner in order]
        if None in values:
            continue
        compared += 1
        if any(slow <= fast for slow, fast in zip(values, values[1:])):
            inverted.append(f"{name} {values}")
    results.add(compared > 0 and not inverted, "lib-corner-order",
                f"clock-to-output of {compared} outputs at {PORT_LOAD_PF} pF falls strictly from "
                f"{' to '.join(order)}; not {inverted[:4]}")


def check_routed(results, handoff, corner, models):
    """The model against the routed block with the sign-off constraints, which add the
    derates and the clock port's driving cell, so only plausibility is asked for."""
    figures = read_port_figures(handoff / "check" / f"routed_{corner}.txt")
    pins = models[corner]
    latency = {}
    for clock in ("clk", "ring_clk"):
        values = [table_value(table, 0.0) for _, timing_type, tables in pins[clock]["arcs"]
                  if timing_type == "max_clock_tree_path" for table in tables.values()]
        latency[clock] = max(values)
    rows, fixed_outside, scaled_outside = [], [], []
    for (name, check), (value, start) in sorted(figures.items()):
        if value is None or check not in ("arrival_max", "setup", "hold"):
            continue
        if check == "arrival_max" and "/" not in start:
            continue
        model = model_figure(pins.get(name), check, PORT_LOAD_PF)
        if model is None:
            continue
        row = f"{name} {check} routed {value:.3f} model {model:.3f}"
        rows.append(row)
        if check == "arrival_max":
            fixed = scaled = ROUTED_RATIO[0] <= value / model <= ROUTED_RATIO[1]
        else:
            fixed = abs(value - model) <= ROUTED_CHECK_NS
            bound = ROUTED_LATENCY_SHARE * latency[start]
            scaled = abs(value - model) <= bound if check == "setup" else 0.0 <= value - model <= bound
        if not fixed:
            fixed_outside.append(row)
        if not scaled:
            scaled_outside.append(row)
    samples = [row for row in rows if row.split()[0] in SAMPLE_PORTS]
    results.add(bool(rows) and not fixed_outside, f"lib-{corner}-routed",
                f"{len(rows)} port figures of the routed block with the sign-off constraints against the model "
                f"(clock-to-output ratio within {ROUTED_RATIO}, setup and hold within {ROUTED_CHECK_NS} ns); "
                f"samples {samples}; outside {len(fixed_outside)} {fixed_outside[:4]}")
    results.add(bool(rows) and not scaled_outside, f"lib-{corner}-routed-scaled",
                f"the same figures with setup and hold within {ROUTED_LATENCY_SHARE} of the model's insertion delay "
                f"{latency}, hold not below the model's; outside {len(scaled_outside)} {scaled_outside[:4]}")


# netlists
def read_netlist(path):
    ports, instances = set(), {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;")
    instance = re.compile(r"^\s*(sky130_\S+)\s+\S+\s*\(")
    for line in path.open():
        match = declaration.match(line)
        if match:
            kind, high, low, name = match.groups()
            if high is None:
                ports.add(name)
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.add(f"{name}[{index}]")
            continue
        match = instance.match(line)
        if match:
            instances[match.group(1)] = instances.get(match.group(1), 0) + 1
    return ports, instances


def check_netlists(results, handoff, ports, masters):
    signals = {name for name, port in ports.items() if port["sig"] not in SUPPLIES.values()}
    logic = {name: count for name, (kind, count) in masters.items() if kind not in PHYSICAL_TYPES}
    physical = {name: count for name, (kind, count) in masters.items() if kind in PHYSICAL_TYPES}

    netlist_ports, instances = read_netlist(handoff / "lmm.v")
    left = {name: instances.get(name, 0) for name in physical if instances.get(name, 0)}
    differing = {name: (instances.get(name, 0), count) for name, count in logic.items() if instances.get(name, 0) != count}
    results.add(netlist_ports == signals and not left and not differing and sum(instances.values()) > 0, "netlist",
                f"lmm.v: {len(netlist_ports)} port bits against {len(signals)}, {sum(instances.values())} instances "
                f"equal to the database's logic cells and macros; physical-only cells left {left}; differing {differing}")

    lvs_ports, lvs_instances = read_netlist(handoff / "lmm_lvs.v")
    differing = {name: (lvs_instances.get(name, 0), count) for name, (kind, count) in masters.items()
                 if lvs_instances.get(name, 0) != count}
    results.add(lvs_ports == signals | set(SUPPLIES) and not differing, "netlist-lvs",
                f"lmm_lvs.v: {len(lvs_ports)} port bits with {sorted(lvs_ports & set(SUPPLIES))}, "
                f"{sum(lvs_instances.values())} instances, every placed cell; differing {differing}")


# parasitics
def read_spef(path):
    header, ports, nets, total = {}, 0, 0, 0.0
    in_ports = False
    with path.open() as spef:
        for line in spef:
            fields = line.split()
            if in_ports:
                if len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    ports += 1
                    continue
                in_ports = False
            if line.startswith("*D_NET"):
                nets += 1
                total += float(fields[2])
            elif line.startswith("*PORTS"):
                in_ports = True
            elif line.startswith(("*DESIGN ", "*T_UNIT", "*C_UNIT", "*R_UNIT")):
                header[fields[0]] = " ".join(fields[1:])
    return header, ports, nets, total


def check_spef(results, handoff, ports):
    signals = [name for name, port in ports.items() if port["sig"] not in SUPPLIES.values()]
    totals = {}
    for rc in ("max", "nom", "min"):
        header, spef_ports, nets, total = read_spef(handoff / f"lmm_{rc}.spef")
        totals[rc] = (nets, total)
        ok = header.get("*DESIGN") == '"lmm"' and spef_ports == len(signals) and nets > 0
        results.add(ok, f"spef-{rc}", f"design {header.get('*DESIGN')}, {spef_ports} ports against {len(signals)}, "
                    f"{nets} nets, {total:.1f} total capacitance in {header.get('*C_UNIT')}")
    nets = {count for count, _ in totals.values()}
    results.add(len(nets) == 1 and totals["max"][1] > totals["nom"][1] > totals["min"][1], "spef-corners",
                f"same net count in each ({sorted(nets)}), total capacitance max {totals['max'][1]:.1f} > "
                f"nom {totals['nom'][1]:.1f} > min {totals['min'][1]:.1f}")


# constraints
def check_sdc(results, handoff, ports):
    expected = {"func": ({"clk": 12.0, "ring_clk": 50.0}, "0"), "shift": ({"clk": 40.0, "ring_clk": 40.0}, "1")}
    inputs = {name for name, port in ports.items() if port["io"] == "INPUT" and port["sig"] == "SIGNAL"}
    outputs = {name for name, port in ports.items() if port["io"] == "OUTPUT"}
    for mode, (periods, case) in expected.items():
        text = (handoff / f"lmm_{mode}.sdc").read_text()
        clocks = {name: float(period) for name, period in
                  re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
        cases = dict((port, value) for value, port in
                     re.findall(r"^set_case_analysis (\d) \[get_ports \{(\S+)\}\]", text, re.M))
        delayed_in = {port for port in re.findall(r"^set_input_delay .* -max .*\[get_ports \{(\S+)\}\]$", text, re.M)}
        delayed_out = {port for port in re.findall(r"^set_output_delay .* -max .*\[get_ports \{(\S+)\}\]$", text, re.M)}
        # rst_n has only the bound to the registers, not a port budget
        unbudgeted = sorted(inputs - delayed_in - set(cases) - set(clocks) - {"rst_n"}) + sorted(outputs - delayed_out)
        flow_only = "9.5000" in " ".join(re.findall(r"^set_max_delay.*", text, re.M))
        ok = (clocks == periods and cases == {"scan_en": case, "test_mode": case} and not unbudgeted
              and not flow_only and "set_propagated_clock" in text and "set_timing_derate -late 1.0500" in text)
        results.add(ok, f"sdc-{mode}",
                    f"clocks {clocks}, case analysis {cases}, {len(delayed_in)} inputs and {len(delayed_out)} outputs "
                    f"with a budget, unbudgeted {unbudgeted[:5]}, flow-only 9.5 ns bound present {flow_only}")


def check_liberty_read(results, handoff, corners, openroad):
    """The models as OpenSTA reads them."""
    script = handoff / "check" / "read_models.tcl"
    script.write_text("".join(f"read_liberty {handoff / f'lmm_{corner}.lib'}\n" for corner in corners))
    run = subprocess.run([openroad, "-exit", "-no_init", "-threads", "1", str(script)],
                         capture_output=True, text=True, timeout=300)
    output = run.stdout + run.stderr
    complaints = [line for line in output.splitlines() if re.search(r"error|warning", line, re.I)]
    results.add(run.returncode == 0 and not complaints, "lib-read",
                f"read_liberty of {len(corners)} models, exit {run.returncode}, {len(complaints)} errors or warnings "
                f"{complaints[:3]}")


def check_gds(results, handoff, source, outline):
    import klayout.db as kdb

    same = filecmp.cmp(handoff / "lmm.gds", source, shallow=False)
    layout = kdb.Layout()
    layout.read(str(handoff / "lmm.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    inside = box is not None and box.left >= min(xs) and box.bottom >= min(ys) and box.right <= max(xs) and box.top <= max(ys)
    results.add(same and tops == ["lmm"] and inside, "gds",
                f"same bytes as {source.name} {same}, top cells {tops}, extent {box} within the die "
                f"({min(xs)}, {min(ys)}) to ({max(xs)}, {max(ys)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--gds-source", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    results = Results()
    try:
        outline, ports, masters = read_ports(args.handoff / "check" / "ports.txt")
    except Exception as error:
        results.add(False, "reference", f"did not run ({type(error).__name__}: {error})")
        outline, ports, masters = None, None, None

    if ports is not None:
        results.run("gds", check_gds, args.handoff, args.gds_source, outline)
        results.run("lef", check_lef, args.handoff, outline, ports)
        models = {}
        for corner in args.corners:
            results.run(f"lib-{corner}", check_model, args.handoff, ports, corner, models)
        results.run("lib-read", check_liberty_read, args.handoff, args.corners, args.openroad)
        if len(models) == len(args.corners) > 1:
            results.run("lib-corner-order", check_corner_order, models)
        else:
            results.add(False, "lib-corner-order", f"{len(models)} of {len(args.corners)} models read")
        for corner in args.corners:
            results.run(f"lib-{corner}-routed", check_routed, args.handoff, corner, models)
        results.run("netlist", check_netlists, args.handoff, ports, masters)
        results.run("spef", check_spef, args.handoff, ports)
        results.run("sdc", check_sdc, args.handoff, ports)

    passed = sum(line.startswith("PASS") for line in results.lines)
    summary = f"handoff-check: {passed} passed, {results.failed} failed"
    args.report.write_text("\n".join(results.lines + [summary]) + "\n")
    print("\n".join(results.lines + [summary]))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
