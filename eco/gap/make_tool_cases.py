#!/usr/bin/env python3
"""Write tests/cases/gap/ for make gap-tools-test from the wiring dumps of make gap-wires.

Three held nets and one changed net of release 1.5 and 1.6, the mapping's new nets, the list of changed nets, and a
copy of the second dump in which one held net has moved by 10 database units. Leaf tables for eco/gap/leaf_cost.py
are written by hand beside them.
"""
import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--wires", default="build/eco/gap/flow/wires")
parser.add_argument("--mapping", default="eco/gap/mapping.json")
parser.add_argument("--out", default="tests/cases/gap")
arguments = parser.parse_args()


def load(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            name, wiring = line.rstrip("\n").split("\t", 1)
            nets[name] = wiring
    return nets


before = load(os.path.join(arguments.wires, "before.txt"))
after = load(os.path.join(arguments.wires, "after.txt"))
new = json.load(open(arguments.mapping))["new_nets"]
held = ["u_scheduler/_115_", "u_scheduler/_116_", "u_packer/_2415_"]
changed = ["u_scheduler/done_overlap"]
if any(after[name] != before[name] for name in held) or any(after[name] == before[name] for name in changed):
    raise SystemExit("make_tool_cases: the chosen nets do not hold or change as expected")

moved = held[1]
words = after[moved].split(" ")
point = words.index("point")
words[point + 1] = str(int(words[point + 1]) + 10)
os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "before.txt"), "w") as handle:
    handle.writelines(f"{name}\t{before[name]}\n" for name in held + changed)
for file_name, wiring in (("after.txt", after), ("after_unlisted.txt", dict(after, **{moved: " ".join(words)}))):
    with open(os.path.join(arguments.out, file_name), "w") as handle:
        handle.writelines(f"{name}\t{wiring[name]}\n" for name in held + changed + new)
with open(os.path.join(arguments.out, "changed.txt"), "w") as handle:
    handle.writelines(f"{name}\n" for name in changed)
print(f"make_tool_cases: {arguments.out} written, {moved} moved in after_unlisted.txt")
