"""Writes the top after ECO 2 with the opened group's clock gate enable moved to the group's tie-high net, the
layout of review finding G4, from the change file's gate line and the routed top's DEF."""
import re
import sys

change, source, target = sys.argv[1:4]
gates = re.findall(r"^connect (spare_(\S+)_\d+) GATE (\S+)$", open(change).read(), re.M)
if len(gates) != 1:
    sys.exit(f"eco2_gate_tie: {change} has {len(gates)} gate enable lines, not one")
gate, group, _ = gates[0]
pin = f"( {gate} GATE )"
tie = f"- spare_{group}_hi0 "
moved = added = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if pin in line:
            line = line.replace(" " + pin, "")
            moved += 1
        if line.lstrip().startswith(tie):
            line = line.replace(" + USE", f" {pin} + USE", 1)
            added += 1
        out.write(line)
if (moved, added) != (1, 1):
    sys.exit(f"eco2_gate_tie: moved {moved} and added {added} pins in {source}, not one of each")
print(f"eco2_gate_tie: {gate} GATE on spare_{group}_hi0 in {target}")
