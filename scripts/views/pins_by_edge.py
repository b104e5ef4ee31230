#!/usr/bin/env python3
import collections
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pins_by_edge.py ABSTRACT OUTPUT")
abstract, output = sys.argv[1:]

try:
    with open(abstract) as handle:
        text = handle.read()
except OSError as error:
    sys.exit(f"FAIL: cannot run: {error}")

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"FAIL: cannot run: no SIZE in {abstract}")
width, height = float(size.group(1)), float(size.group(2))

# Pins further apart than this along one edge start a new group
GAP = 5.0
FAMILIES = [
    (r"l1_", "l1_*"),
    (r"axi_", "axi_*"),
    (r"shootdown_", "shootdown_*"),
    (r"ahb_", "ahb_*"),
    (r"scan_(in|out)\[", "scan_in, scan_out"),
]

# SIGNAL PINS
# Each pin at the centre of its first shape, on the nearest edge
pins = collections.defaultdict(list)
count = 0
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = re.search(r"LAYER (\S+)", body)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
    if not layer or not rect:
        sys.exit(f"FAIL: cannot run: pin {name} of {abstract} has no shape")
    left, bottom, right, top = map(float, rect.groups())
    x, y = (left + right) / 2, (bottom + top) / 2
    distance = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distance, key=distance.get)
    family = next((label for pattern, label in FAMILIES if re.match(pattern, name)), "other")
    along = x if edge in ("north", "south") else y
    pins[(edge, family)].append((along, name, layer.group(1)))
    count += 1
if count == 0:
    sys.exit(f"FAIL: cannot run: no signal pin in {abstract}")

# GROUPS
lines = [f"Die {width:.2f} x {height:.2f} um, {count} signal pins, positions from the south-west corner", "",
         "Edge   Ports              Pins  Layers  From (um)  To (um)  Names"]
edges = {edge: 0 for edge in ("north", "south", "west", "east")}
for (edge, family), members in sorted(pins.items(), key=lambda item: (list(edges).index(item[0][0]), min(item[1])[0])):
    members.sort()
    groups = [[members[0]]]
    for member in members[1:]:
        if member[0] - groups[-1][-1][0] > GAP:
            groups.append([])
        groups[-1].append(member)
    for group in groups:
        layers = ",".join(sorted({member[2] for member in group}))
        names = " ".join(member[1] for member in group) if family == "other" else ""
        lines.append(f"{edge:<5}  {family:<17}  {len(group):4d}  {layers:<6}  {group[0][0]:9.2f}  {group[-1][0]:7.2f}  {names}".rstrip())
        edges[edge] += len(group)
lines.append("")
lines.append("Pins by edge: " + ", ".join(f"{edge} {total}" for edge, total in edges.items()))
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"PASS: {count} signal pins on their edges")
