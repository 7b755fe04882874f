# Flow-mode constraints of respin_both: the base's (argument 1) without the 9.5 ns
# set_max_delay from the pivot register into the reciprocal, written to argument 2.
# The base keeps that reserve for the pivot clamp, which respin_both now carries, so with it
# the variant's stock final report would time the clamp against a limit that sign-off does
# not use. Exactly one such statement must be found.
import sys

source, target = sys.argv[1:3]
with open(source) as text:
    lines = text.read().split("\n")
statements = []
current = []
for line in lines:
    current.append(line)
    if not line.endswith("\\"):
        statements.append(current)
        current = []
if current:
    statements.append(current)
kept = []
removed = 0
for statement in statements:
    joined = " ".join(statement)
    start = joined.split("-to")[0]
    if statement[0].startswith("set_max_delay") and "-from [list [get_cells {u_refactor/pivot[" in start \
            and "get_ports" not in start and "u_refactor/u_recip/normal" in joined:
        removed += 1
        continue
    kept.extend(statement)
if removed != 1:
    sys.exit(f"respin sdc: {removed} set_max_delay statements from the pivot register in {source}, expected 1")
with open(target, "w") as out:
    out.write("\n".join(kept))
print(f"respin sdc: the pivot register's set_max_delay left out of {target}")
