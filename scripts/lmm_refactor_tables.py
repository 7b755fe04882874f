#!/usr/bin/env python3
"""Generate the refactorization unit's reciprocal seed table and operation schedule.

Writes rtl/lmm_refactor_seed.v and rtl/lmm_refactor_schedule.v. Run from the
repository root: python3 scripts/lmm_refactor_tables.py
"""

import sys

# pipeline of lmm_refactor, counted in schedule steps
VALUE_LATENCY = 4      # an op issued at step k writes its value for step k + 4
RECIP_LATENCY = 9      # a pivot op issued at step k gives the next reciprocal at step k + 9
FIRST_RECIP = 3        # reciprocal of the first pivot, loaded at the start edge
RESULT_WRITE = 5       # an op issued at step k writes its factor at fs edge k + 5
RECIP_WRITE = 2        # a reciprocal taken at step k is written at fs edge k + 2
ACCUMULATORS = 2

MAC, SCALE, SQUARE, PIVOT = 0, 1, 2, 3
KIND_NAME = {MAC: "mac", SCALE: "scale", SQUARE: "square", PIVOT: "pivot"}


def v_index(i, j):
    return i * (i + 1) // 2 + j


def l_index(i, j):
    return 21 + i * (i - 1) // 2 + j


P_INDEX = 36


def seed(t):
    # floor(2^18 / (129 + 2t) + 1/2) in integers
    return ((1 << 19) // (129 + 2 * t) + 1) // 2


def build_ops():
    ops = []
    for j in range(6):
        for i in range(j + 1, 6):
            ops.append(dict(kind=SCALE, col=j, a=("v", i, j), dest=("L", i, j)))
        if j == 5:
            continue
        ops.append(dict(kind=PIVOT, col=j, a=("P", j), dest=("D", j + 1)))
        ops.append(dict(kind=SQUARE, a=("v", j + 1, j), dest=("P", j)))
        for i in range(j + 1, 6):
            if i == j + 1:
                group = ("Q", j + 1)
                terms = range(j)
            else:
                group = ("v", i, j + 1)
                terms = range(j + 1)
            for k in terms:
                ops.append(dict(kind=MAC, a=("L", i, k), b=("v", j + 1, k), dest=group, group=group))
    for number, op in enumerate(ops):
        op["id"] = number
    return ops


def predecessors(op, producers):
    found = []
    for name in [op["a"]] + ([op["b"]] if "b" in op else []):
        for p in producers.get(name, []):
            found.append((p, VALUE_LATENCY))
    if op["kind"] in (SCALE, PIVOT) and op["col"] > 0:
        for p in producers[("D", op["col"])]:
            found.append((p, RECIP_LATENCY))
    if op["kind"] == PIVOT:
        # the pivot base is read in the op's last stage, one step after its last term
        for p in producers.get(("Q", op["col"] + 1), []):
            found.append((p, 1))
    return found


def schedule():
    ops = build_ops()
    producers = {}
    for op in ops:
        producers.setdefault(op["dest"], []).append(op)
    preds = {op["id"]: predecessors(op, producers) for op in ops}

    # longest path to the last reciprocal write
    successors = {op["id"]: [] for op in ops}
    for op in ops:
        for p, latency in preds[op["id"]]:
            successors[p["id"]].append((op, latency))
    memo = {}

    def path(op):
        if op["id"] not in memo:
            best = RESULT_WRITE
            if op["kind"] == PIVOT and op["col"] == 4:
                best = RECIP_LATENCY + RECIP_WRITE
            for s, latency in successors[op["id"]]:
                best = max(best, latency + path(s))
            memo[op["id"]] = best
        return memo[op["id"]]

    priority = {op["id"]: path(op) for op in ops}

    left = {}
    for op in ops:
        if op["kind"] == MAC:
            left[op["group"]] = left.get(op["group"], 0) + 1
    group_acc = {}
    acc_free = [0] * ACCUMULATORS
    recip_step = {0: FIRST_RECIP}
    issued = {}
    table = {}
    pending = list(ops)
    step = 0

    def inputs_ready(op):
        return all(p["id"] in issued and issued[p["id"]] + lat <= step for p, lat in preds[op["id"]])

    def can_issue(op):
        if not inputs_ready(op):
            return False
        if op["kind"] in (SCALE, PIVOT) and recip_step[op["col"]] > step:
            return False
        if op["kind"] == SCALE and step + RESULT_WRITE in [r + RECIP_WRITE for r in recip_step.values()]:
            return False
        if op["kind"] == MAC and op["group"] not in group_acc:
            free = sum(1 for f in acc_free if f <= step)
            if free == 0:
                return False
            whole = all(inputs_ready(o) for o in pending if o.get("group") == op["group"])
            if not whole and free < 2:
                return False
        return True

    while pending:
        if step > 200:
            sys.exit("schedule does not converge")
        ready = [op for op in pending if can_issue(op)]
        if ready:
            ready.sort(key=lambda o: (priority[o["id"]], o["kind"] == MAC and o["group"] in group_acc), reverse=True)
            op = ready[0]
            pending.remove(op)
            issued[op["id"]] = step
            table[step] = op
            if op["kind"] == MAC:
                group = op["group"]
                if group not in group_acc:
                    acc = [n for n, f in enumerate(acc_free) if f <= step][0]
                    group_acc[group] = acc
                    acc_free[acc] = 1 << 30
                    op["first"] = True
                op["acc"] = group_acc[group]
                left[group] -= 1
                if left[group] == 0:
                    op["last"] = True
                    acc_free[group_acc[group]] = step + 1
            if op["kind"] == PIVOT:
                recip_step[op["col"] + 1] = step + RECIP_LATENCY
            if op["kind"] in (SCALE, PIVOT):
                op["direct"] = step == recip_step[op["col"]]
        step += 1

    # single pivot base and single square register
    for j in range(5):
        pivot_step = [k for k, o in table.items() if o["kind"] == PIVOT and o["col"] == j][0]
        square_step = [k for k, o in table.items() if o["kind"] == SQUARE and o["dest"] == ("P", j)]
        base_steps = [k for k, o in table.items() if o.get("last") and o["dest"] == ("Q", j + 1)]
        assert square_step[0] + VALUE_LATENCY <= pivot_step
        if j < 4:
            next_square = [k for k, o in table.items() if o["kind"] == SQUARE and o["dest"] == ("P", j + 1)][0]
            assert next_square + RESULT_WRITE >= pivot_step + 2
            next_base = [k for k, o in table.items() if o.get("last") and o["dest"] == ("Q", j + 2)]
            assert not next_base or next_base[0] >= pivot_step + 1
        assert not base_steps or base_steps[0] < pivot_step

    writes = [k + RESULT_WRITE for k, o in table.items() if o["kind"] == SCALE]
    writes += [r + RECIP_WRITE for r in recip_step.values()]
    assert len(writes) == len(set(writes)) == 21
    done_step = max(writes) - 1
    return table, recip_step, done_step


def operand(name):
    if name[0] == "v":
        return v_index(name[1], name[2])
    if name[0] == "L":
        return l_index(name[1], name[2])
    return P_INDEX


def label(op):
    def text(name):
        if name[0] == "P":
            return "p%d" % name[1]
        if name[0] == "Q":
            return "d%d" % name[1]
        if name[0] == "D":
            return "d%d" % name[1]
        return "%s%d%d" % (name[0].lower(), name[1], name[2])
    if op["kind"] == MAC:
        return "%s -= %s * %s" % (text(op["dest"]), text(op["a"]), text(op["b"]))
    if op["kind"] == SQUARE:
        return "%s = %s squared" % (text(op["dest"]), text(op["a"]))
    return "%s = %s * r%d" % (text(op["dest"]), text(op["a"]), op["col"])


def write_seed(path):
    lines = []
    lines.append("// generated by scripts/lmm_refactor_tables.py, do not edit")
    lines.append("module lmm_refactor_seed (")
    lines.append("  input  wire [5:0]  index,")
    lines.append("  output reg  [10:0] seed")
    lines.append(");")
    lines.append("")
    lines.append("  always @(*) begin")
    lines.append("    case (index)")
    for t in range(64):
        lines.append("      6'd%d: seed = 11'd%d;" % (t, seed(t)))
    lines.append("      default: seed = 11'd0;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def write_schedule(path, table, recip_step, done_step):
    recip_at = {k: j for j, k in recip_step.items()}
    width = 7
    lines = []
    lines.append("// generated by scripts/lmm_refactor_tables.py, do not edit")
    lines.append("module lmm_refactor_schedule (")
    lines.append("  input  wire [6:0] step,")
    lines.append("  output wire       op_valid,")
    lines.append("  output wire [1:0] op_kind,")
    lines.append("  output wire [5:0] op_a,")
    lines.append("  output wire [5:0] op_b,")
    lines.append("  output wire [5:0] op_dest,")
    lines.append("  output wire [2:0] op_column,")
    lines.append("  output wire       op_direct,")
    lines.append("  output wire       op_acc,")
    lines.append("  output wire       op_first,")
    lines.append("  output wire       op_last,")
    lines.append("  output wire       op_base,")
    lines.append("  output wire       recip_take,")
    lines.append("  output wire [2:0] recip_column,")
    lines.append("  output wire       done")
    lines.append(");")
    lines.append("")
    lines.append("  // kind: 0 multiply-subtract, 1 factor scale, 2 square, 3 pivot term")
    lines.append("  reg [33:0] word;")
    lines.append("")
    lines.append("  assign {op_valid, op_kind, op_a, op_b, op_dest, op_column, op_direct, op_acc, op_first, op_last, op_base} = word[33:5];")
    lines.append("  assign {recip_take, recip_column, done} = word[4:0];")
    lines.append("")
    lines.append("  always @(*) begin")
    lines.append("    case (step)")
    for k in range(done_step + 1):
        op = table.get(k)
        fields = []
        if op is None:
            opbits = "29'd0"
            comment = ""
        else:
            dest = op["dest"]
            if op["kind"] == MAC:
                dest_index = v_index(dest[1], dest[1]) if dest[0] == "Q" else v_index(dest[1], dest[2])
                b_index = operand(op["b"])
            elif op["kind"] == SQUARE:
                dest_index = P_INDEX
                b_index = operand(op["a"])
            elif op["kind"] == SCALE:
                dest_index = operand(dest)
                b_index = 0
            else:
                dest_index = 0
                b_index = 0
            opbits = "1'b1, 2'd%d, 6'd%d, 6'd%d, 6'd%d, 3'd%d, 1'b%d, 1'b%d, 1'b%d, 1'b%d, 1'b%d" % (
                op["kind"], operand(op["a"]), b_index, dest_index, op.get("col", 0),
                int(op.get("direct", False)), op.get("acc", 0), int(op.get("first", False)),
                int(op.get("last", False)), int(dest[0] == "Q"))
            comment = label(op)
        if k in recip_at:
            recbits = "1'b1, 3'd%d" % recip_at[k]
            comment = (comment + ", " if comment else "") + "take r%d" % recip_at[k]
        else:
            recbits = "1'b0, 3'd0"
        donebit = "1'b1" if k == done_step else "1'b0"
        if k == done_step:
            comment = (comment + ", " if comment else "") + "done"
        text = "      %d'd%d: word = {%s, %s, %s};" % (width, k, opbits, recbits, donebit)
        if comment:
            text += "  // " + comment
        lines.append(text)
    lines.append("      default: word = 34'd0;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    table, recip_step, done_step = schedule()
    write_seed("rtl/lmm_refactor_seed.v")
    write_schedule("rtl/lmm_refactor_schedule.v", table, recip_step, done_step)
    print("reciprocal steps", [recip_step[j] for j in range(6)], "done step", done_step)


if __name__ == "__main__":
    main()
