#!/usr/bin/env python3
"""Lane schedule generator for lmm_lanes.

Lists the multiply-accumulate work of one step, places it on LANES lanes by
list scheduling and writes rtl/lmm_lane_schedule.v, one table for every LANES
value from 2 to 6.  Run from the repository root:

    python3 scripts/lane_schedule.py            write the table
    python3 scripts/lane_schedule.py --report   print the figures only
"""

import random
import re
import sys

FAST = 3
SCALED = 4
TRIALS = 2000
# cycles from the thrust write to the next step record in a closed loop
LOOP = 40
SEED = 7

RND20, RND21, RND23, SCL23 = 0, 1, 2, 3
KIND_NAMES = ["RND20", "RND21", "RND23", "SCL23"]

# operand a sources, in the order of lmm_lanes
A_NAMES = (["ZERO"] + ["I%d" % p for p in range(6)] + ["D%d" % p for p in range(6)]
           + ["R%d" % p for p in range(6)] + ["Y%d" % p for p in range(1, 6)]
           + ["V%d" % p for p in range(6)] + ["U"]
           + ["LANE%d" % k for k in range(6)])
# operand b sources
B_NAMES = (["ZERO"] + ["G%d" % p for p in range(6)] + ["DL%d" % p for p in range(6)]
           + ["K%d" % p for p in range(6)] + ["GAMMA%d" % p for p in range(6)]
           + ["RES0", "RES1"] + ["L%d" % e for e in range(15)]
           + ["M%d" % j for j in range(6)] + ["DT", "C20", "CM23"]
           + ["LANE%d" % k for k in range(6)])
# result destinations
DEST_NAMES = (["NONE"] + ["I%d" % p for p in range(6)] + ["D%d" % p for p in range(6)]
              + ["R%d" % p for p in range(6)] + ["Y%d" % p for p in range(1, 6)]
              + ["Z%d" % p for p in range(5)] + ["GAMMA%d" % p for p in range(6)]
              + ["THRUST"])

A_INDEX = {n: i for i, n in enumerate(A_NAMES)}
B_INDEX = {n: i for i, n in enumerate(B_NAMES)}
DEST_INDEX = {n: i for i, n in enumerate(DEST_NAMES)}


def l_index(i, j):
    return i * (i - 1) // 2 + j


class Task:
    def __init__(self, name, kind, dest, terms, overwrites=None):
        # a term is (a value, a register, b value, b register, subtract, double)
        self.name = name
        self.kind = kind
        self.dest = dest
        self.terms = terms
        self.overwrites = overwrites
        self.latency = SCALED if kind == SCL23 else FAST


def build_tasks():
    tasks = []

    def term(a, b, subtract=False, double=False):
        # values with a leading '=' are inputs of the step, ready at cycle 0
        return (a, b, subtract, double)

    for p in range(6):
        s, a = divmod(p, 3)
        terms = [term(("=i%d" % (3 * s + b), "I%d" % (3 * s + b)),
                      ("=G", "G%d" % (3 * s + (a + b) % 3)))
                 for b in range(3)]
        tasks.append(Task("gamma%d" % p, RND20, "GAMMA%d" % p, terms))

    terms = []
    for p in range(6):
        terms.append(term(("=i%d" % p, "I%d" % p), ("=K", "K%d" % p), double=True))
        terms.append(term(("=i%d" % p, "I%d" % p), ("gamma%d" % p, "GAMMA%d" % p)))
    tasks.append(Task("thrust", RND21, "THRUST", terms))

    for p in range(6):
        s, a = divmod(p, 3)
        terms = [term(("=v", "V%d" % p), ("=c", "C20")),
                 term(("=i%d" % p, "I%d" % p), ("=R", "RES%d" % s), subtract=True),
                 term(("=u", "U"), ("gamma%d" % p, "GAMMA%d" % p), subtract=True),
                 term(("=u", "U"), ("=K", "K%d" % p), subtract=True)]
        for b in range(3):
            q = 3 * s + b
            terms.append(term(("=d%d" % q, "D%d" % q), ("=DL", "DL%d" % (3 * s + (a + b) % 3)),
                              subtract=True))
        tasks.append(Task("rho%d" % p, RND20, "R%d" % p, terms))

    def y_value(k):
        return ("rho0", "R0") if k == 0 else ("y%d" % k, "Y%d" % k)

    for i in range(1, 6):
        terms = [term(("rho%d" % i, "R%d" % i), ("=c", "C20"))]
        for k in range(i):
            terms.append(term(y_value(k), ("=L", "L%d" % l_index(i, k)), subtract=True))
        tasks.append(Task("y%d" % i, RND20, "Y%d" % i, terms))

    for i in range(6):
        if i < 5:
            # z takes the register of rho once every read of rho is issued
            tasks.append(Task("z%d" % i, SCL23, "Z%d" % i, [term(y_value(i), ("=M", "M%d" % i))],
                              overwrites="rho%d" % i))
        else:
            tasks.append(Task("dn5", SCL23, "D5", [term(y_value(5), ("=M", "M5"))], overwrites="=d5"))

    for i in range(4, -1, -1):
        terms = [term(("z%d" % i, "R%d" % i), ("=c", "C20"))]
        for k in range(5, i, -1):
            terms.append(term(("dn%d" % k, "D%d" % k), ("=L", "L%d" % l_index(k, i)), subtract=True))
        tasks.append(Task("dn%d" % i, RND20, "D%d" % i, terms, overwrites="=d%d" % i))

    for p in range(6):
        terms = [term(("=i%d" % p, "I%d" % p), ("=c", "CM23"), subtract=True),
                 term(("dn%d" % p, "D%d" % p), ("=dt", "DT"))]
        tasks.append(Task("in%d" % p, RND23, "I%d" % p, terms, overwrites="=i%d" % p))
    return tasks


def priorities(tasks, thrust_weight):
    producers = {t.name: t for t in tasks}
    consumers = {t.name: [] for t in tasks}
    for t in tasks:
        for a, b, _, _ in t.terms:
            for value, _ in (a, b):
                if value in producers:
                    consumers[value].append(t)
    memo = {}

    def tail(t):
        if t.name not in memo:
            rest = [tail(c) for c in consumers[t.name]]
            memo[t.name] = len(t.terms) + t.latency - 1 + (max(rest) if rest else 0)
        return memo[t.name]

    result = {t.name: tail(t) for t in tasks}
    result["thrust"] += thrust_weight
    return result


def schedule(lanes, rng, thrust_weight, patience, thrust_first, noise):
    tasks = build_tasks()
    prio = priorities(tasks, thrust_weight)
    for name in prio:
        prio[name] += rng.random() * noise
    ready = {}            # value -> (cycle, lane) at which it is on the lane's result port
    pending = list(tasks)
    readers = {}          # overwritten input -> tasks that still read it
    overwritten = set(t.overwrites for t in tasks if t.overwrites)
    for t in tasks:
        for a, b, _, _ in t.terms:
            for value, _ in (a, b):
                if value in overwritten:
                    readers.setdefault(value, set()).add(t.name)
    running = [None] * lanes
    port_busy = [set() for _ in range(lanes)]
    issues = {}           # (cycle, lane) -> (task, term, a source, b source)
    writes = {}           # (cycle, lane) -> task
    last_read = {}
    started = set()
    cycle = 0

    def available(value, lane_cycle):
        if value.startswith("="):
            return True
        return value in ready and lane_cycle >= ready[value][0]

    def source(value, register, lane_cycle):
        if not value.startswith("=") and ready[value][0] == lane_cycle:
            return "LANE%d" % ready[value][1]
        return register

    if thrust_first:
        # the thrust task takes a lane at once and fills its wait for gamma with the K terms
        task = [t for t in pending if t.name == "thrust"][0]
        pending.remove(task)
        started.add(task.name)
        running[0] = [task, list(task.terms)]

    while pending or any(running):
        if cycle > 400:
            raise RuntimeError("schedule does not finish")
        assigned = True
        while assigned:
            assigned = False
            for lane in rng.sample(range(lanes), lanes):
                if running[lane] is not None:
                    continue
                choices = []
                for t in pending:
                    if t.kind == SCL23 and lane != 0:
                        continue
                    if t.overwrites and (readers.get(t.overwrites, set()) - {t.name}):
                        continue
                    blocked = [v for a, b, _, _ in t.terms for v in (a[0], b[0])
                               if not available(v, cycle)]
                    waiting = sum(1 for a, b, _, _ in t.terms
                                  if not (available(a[0], cycle) and available(b[0], cycle)))
                    if waiting == len(t.terms):
                        continue
                    if waiting > patience and len(t.terms) - waiting < waiting:
                        continue
                    # wait only on work that has started, to avoid a deadlock
                    if any(v not in started for v in blocked):
                        continue
                    choices.append((prio[t.name], t))
                if not choices:
                    continue
                choices.sort(key=lambda x: -x[0])
                task = choices[0][1]
                pending.remove(task)
                started.add(task.name)
                running[lane] = [task, list(task.terms)]
                assigned = True
        for lane in range(lanes):
            if running[lane] is None:
                continue
            task, terms = running[lane]
            def since(value):
                return ready[value][0] if value in ready else -1

            order = sorted(range(len(terms)),
                           key=lambda n: max(since(terms[n][0][0]), since(terms[n][1][0])))
            for n in order:
                a, b, subtract, double = terms[n]
                if not (available(a[0], cycle) and available(b[0], cycle)):
                    continue
                last = len(terms) == 1
                if last and (cycle + task.latency) in port_busy[lane]:
                    continue
                first = len(terms) == len(task.terms)
                issues[(cycle, lane)] = (task, (a, b, subtract, double), first,
                                         source(a[0], a[1], cycle), source(b[0], b[1], cycle))
                for value, _ in (a, b):
                    if value in readers:
                        readers[value].discard(task.name)
                        last_read[value] = cycle
                terms.pop(n)
                if last:
                    done = cycle + task.latency
                    port_busy[lane].add(done)
                    ready[task.name] = (done, lane)
                    writes[(done, lane)] = task
                    running[lane] = None
                break
        cycle += 1

    # in-place results must be written no earlier than the last read of the old value
    for (done, lane), task in writes.items():
        if task.overwrites:
            assert last_read.get(task.overwrites, 0) <= done, task.name
    end = max(c for c, _ in writes) + 1
    thrust = ready["thrust"][0]
    volt = max(c for (c, _), (t, term, *_rest) in issues.items() if term[0][1].startswith("V"))
    return {"issues": issues, "writes": writes, "end": end, "thrust": thrust,
            "volt": volt, "lanes": lanes}


def multiplexer_inputs(result):
    used = set()
    for (cycle, lane), issue in result["issues"].items():
        used.add((lane, "a", issue[3]))
        used.add((lane, "b", issue[4]))
    return len(used)


def best_schedule(lanes):
    rng = random.Random(SEED + lanes)
    best = None
    for trial in range(TRIALS):
        weight = rng.choice([0, 30, 60, 100, 200])
        patience = rng.choice([0, 1, 1, 2, 3])
        result = schedule(lanes, rng, weight, patience, rng.random() < 0.5,
                          rng.choice([0.5, 2.0, 6.0]))
        key = (max(result["end"] + 1, result["thrust"] + LOOP), result["thrust"], result["end"],
               multiplexer_inputs(result))
        if best is None or key < best[0]:
            best = (key, result)
    return best[1]


def localparams(body, prefix_list):
    out = []
    for names, prefix, width in prefix_list:
        for n, name in enumerate(names):
            if re.search(r"\b%s%s\b" % (prefix, name), body):
                out.append("      localparam [%d:0] %s%s = %d'd%d;" % (width - 1, prefix, name, width, n))
    return out


def emit(results):
    dests = DEST_NAMES[1:]
    out = []
    out.append(HEADER)
    out.append("module lmm_lane_schedule #(")
    out.append("  parameter LANES = 4")
    out.append(") (")
    out.append("  input  wire [6:0]          cycle,")
    out.append("  output reg  [LANES*18-1:0] control,")
    out.append("  output reg  [%d:0]           write," % (len(dests) - 1))
    out.append("  output reg  [LANES-1:0]    busy,")
    out.append("  output reg                 volt_release,")
    out.append("  output reg                 step_end")
    out.append(");")
    out.append("")
    out.append("  // lane control word: issue, a source, b source, subtract, double, first, kind")
    for n, name in enumerate(dests):
        out.append("  localparam W_%s = %d;" % (name, n))
    out.append("")
    out.append("  generate")
    for position, lanes in enumerate(sorted(results)):
        r = results[lanes]
        keyword = "if" if position == 0 else "else if"
        out.append("    %s (LANES == %d) begin : table_%d" % (keyword, lanes, lanes))
        body = table_body(r)
        out.extend(localparams(body, ((A_NAMES, "A_", 6), (B_NAMES, "B_", 6), (KIND_NAMES, "", 2))))
        out.append("")
        out.append(body)
        out.append("    end")
    out.append("  endgenerate")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def emit_routing(results):
    dests = DEST_NAMES[1:]
    a_count = A_INDEX["LANE0"]
    b_count = B_INDEX["LANE0"]
    out = []
    out.append(HEADER)
    out.append("module lmm_lane_routing #(")
    out.append("  parameter LANES = 4")
    out.append(") (")
    out.append("  input  wire [LANES*6-1:0]  a_select,")
    out.append("  input  wire [LANES*6-1:0]  b_select,")
    out.append("  // Which sources the table reads depends on LANES, so some bits stay unread.")
    out.append("  /* verilator lint_off UNUSEDSIGNAL */")
    out.append("  input  wire [%d:24]         a_source," % (24 * a_count - 1))
    out.append("  input  wire [%d:24]        b_source," % (24 * b_count - 1))
    out.append("  /* verilator lint_on UNUSEDSIGNAL */")
    out.append("  input  wire [LANES*24-1:0] result,")
    out.append("  output reg  [LANES*24-1:0] operand_a,")
    out.append("  output reg  [LANES*24-1:0] operand_b,")
    out.append("  output wire [%d:0]         write_data" % (24 * len(dests) - 1))
    out.append(");")
    out.append("")
    out.append("  // each lane's multiplexers hold only the sources that its table entries name")
    for n, name in enumerate(dests):
        out.append("  localparam W_%s = %d;" % (name, n))
    out.append("")
    out.append("  generate")
    for position, lanes in enumerate(sorted(results)):
        r = results[lanes]
        keyword = "if" if position == 0 else "else if"
        out.append("    %s (LANES == %d) begin : routing_%d" % (keyword, lanes, lanes))
        body = []
        body.append("      always @(*) begin")
        for operand, names, select, prefix in (("operand_a", A_NAMES, "a_select", "A_"),
                                               ("operand_b", B_NAMES, "b_select", "B_")):
            for lane in range(lanes):
                used = sorted(set(issue[3 if prefix == "A_" else 4]
                                  for (c, k), issue in r["issues"].items() if k == lane),
                              key=lambda name: names.index(name))
                body.append("        case (%s[%d*6 +: 6])" % (select, lane))
                for name in used:
                    if name.startswith("LANE"):
                        source = "result[%s*24 +: 24]" % name[4:]
                    else:
                        source = "%s[%s%s*24 +: 24]" % ("a_source" if prefix == "A_" else "b_source",
                                                        prefix, name)
                    body.append("          %s%s: %s[%d*24 +: 24] = %s;" % (prefix, name, operand, lane, source))
                body.append("          default: %s[%d*24 +: 24] = 24'd0;" % (operand, lane))
                body.append("        endcase")
        body.append("      end")
        body.append("")
        body.append("      // lane that writes each destination")
        writer = {}
        for (c, lane), task in r["writes"].items():
            assert writer.get(task.dest, lane) == lane, task.dest
            writer[task.dest] = lane
        for name in dests:
            body.append("      assign write_data[W_%s*24 +: 24] = result[%d*24 +: 24];" % (name, writer[name]))
        text = "\n".join(body)
        out.extend(localparams(text, ((A_NAMES, "A_", 6), (B_NAMES, "B_", 6))))
        out.append("")
        out.append(text)
        out.append("    end")
    out.append("  endgenerate")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def table_body(r):
    lanes = r["lanes"]
    out = []
    out.append("      always @(*) begin")
    out.append("        control = {LANES*18{1'b0}};")
    out.append("        write = %d'd0;" % (len(DEST_NAMES) - 1))
    out.append("        busy = {LANES{1'b0}};")
    out.append("        volt_release = 1'b0;")
    out.append("        step_end = 1'b0;")
    out.append("        case (cycle)")
    for c in range(r["end"] + 1):
        lines = []
        for lane in range(lanes):
            issue = r["issues"].get((c, lane))
            if issue:
                task, (a, b, subtract, double), first, a_source, b_source = issue
                fields = ["1'b1", "A_" + a_source, "B_" + b_source,
                          "1'b%d" % subtract, "1'b%d" % double, "1'b%d" % first,
                          KIND_NAMES[task.kind]]
                lines.append("            control[%d*18 +: 18] = {%s};  // %s %s*%s"
                             % (lane, ", ".join(fields), task.name, a[1], b[1]))
        for lane in range(lanes):
            write = r["writes"].get((c, lane))
            if write:
                lines.append("            write[W_%s] = 1'b1;  // %s out" % (write.dest, write.name))
        busy = [lane for lane in range(lanes)
                if any((c - back, lane) in r["issues"] for back in range(4))]
        if busy:
            mask = sum(1 << lane for lane in busy)
            lines.append("            busy = %d'b%s;" % (lanes, format(mask, "0%db" % lanes)))
        if c == r["volt"]:
            lines.append("            volt_release = 1'b1;")
        if c == r["end"]:
            lines.append("            step_end = 1'b1;")
        if not lines:
            continue
        out.append("          7'd%d: begin" % c)
        out.extend(lines)
        out.append("          end")
    out.append("          default: begin")
    out.append("          end")
    out.append("        endcase")
    out.append("      end")
    return "\n".join(out)


HEADER = ("// generated by scripts/lane_schedule.py from its task list; "
          "edit the generator, not this file")


def main():
    results = {lanes: best_schedule(lanes) for lanes in range(2, 7)}
    for lanes, r in sorted(results.items()):
        used = len(r["issues"])
        print("LANES %d: end cycle %d, step %d cycles, thrust written in cycle %d, "
              "volt released in cycle %d, %d issues, %d multiplexer inputs"
              % (lanes, r["end"], r["end"] + 1, r["thrust"], r["volt"], used, multiplexer_inputs(r)))
    if "--report" not in sys.argv:
        with open("rtl/lmm_lane_schedule.v", "w") as handle:
            handle.write(emit(results))
        with open("rtl/lmm_lane_routing.v", "w") as handle:
            handle.write(emit_routing(results))


if __name__ == "__main__":
    main()
