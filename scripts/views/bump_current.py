#!/usr/bin/env python3
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--currents", nargs="+", required=True, help="NET=FILE, one per rail")
parser.add_argument("--pitch", type=float, required=True)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def cannot_run(text):
    sys.exit(f"FAIL: cannot run: {text}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(error)


# FEED POINTS
points = {}
for number, line in enumerate(read(args.sources).splitlines(), 1):
    fields = line.split()
    try:
        net, layer, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
    except (IndexError, ValueError):
        cannot_run(f"unparsed line {number} of {args.sources}: {line!r}")
    points.setdefault(net, []).append((layer, x, y))

# BUMPS OF THE ABSTRACT
# Each supply port is one bump, made of the strap pieces under its pad
text = read(args.lef)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    cannot_run(f"no SIZE in {args.lef}")
centre = (float(size.group(1)) / 2, float(size.group(2)) / 2)
ports = {}
for net in points:
    pin = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\b", text, re.M | re.S)
    if not pin:
        cannot_run(f"no pin {net} in {args.lef}")
    ports[net] = []
    for port in re.findall(r"PORT\n(.*?)\n\s*END\b", pin.group(1), re.S):
        rects, layer = [], None
        for line in port.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        ports[net].append(rects)
    if not ports[net]:
        cannot_run(f"pin {net} of {args.lef} has no port")

# Each feed point is a square as wide as its strap, as sign-off feeds it
boxes = {}
straps = {}
for net, net_points in points.items():
    for layer, x, y in net_points:
        found = [(index, rect) for index, rects in enumerate(ports[net]) for rect in rects
                 if rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]]
        if len(found) != 1:
            cannot_run(f"{net} feed point {layer} ({x}, {y}) is on {len(found)} strap pieces of the abstract")
        index, rect = found[0]
        half = min(rect[3] - rect[1], rect[4] - rect[2]) / 2
        boxes.setdefault((net, layer), []).append((x - half, y - half, x + half, y + half, index))
        straps.setdefault((net, index), set()).add(rect)


def bump_of(net, layer, x, y):
    for left, bottom, right, top, index in boxes.get((net, layer), ()):
        if left - 1e-6 <= x <= right + 1e-6 and bottom - 1e-6 <= y <= top + 1e-6:
            return index
    return None


# BRANCH CURRENTS
# A branch from a bump's feed squares to any other node carries that bump's current
rows = []
for pair in args.currents:
    net, _, path = pair.partition("=")
    if net not in points:
        cannot_run(f"no feed points of {net} in {args.sources}")
    current = {index: 0.0 for index in range(len(ports[net]))}
    branches = {index: 0 for index in current}
    try:
        handle = open(path, newline="")
    except OSError as error:
        cannot_run(error)
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            cannot_run(f"{path} has no header of branch currents")
        count = 0
        for row in reader:
            count += 1
            try:
                layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                amps = abs(float(row[6]))
            except (IndexError, ValueError):
                cannot_run(f"unparsed line {count + 1} of {path}: {row!r}")
            if (net, layer0) not in boxes and (net, layer1) not in boxes:
                continue
            bump0 = bump_of(net, layer0, x0, y0)
            bump1 = bump_of(net, layer1, x1, y1)
            if bump0 == bump1:
                continue
            for bump in (bump0, bump1):
                if bump is not None:
                    current[bump] += amps
                    branches[bump] += 1
    if count == 0:
        cannot_run(f"{path} holds no branch")
    for index, rects in enumerate(ports[net]):
        if branches[index] == 0:
            cannot_run(f"no branch leaves the feed points of {net} bump {index} in {path}")
        left = min(rect[1] for rect in rects)
        right = max(rect[3] for rect in rects)
        bottom = min(rect[2] for rect in rects)
        top = max(rect[4] for rect in rects)
        site = [centre[axis] + args.pitch * round(((low + high) / 2 - centre[axis]) / args.pitch)
                for axis, low, high in ((0, left, right), (1, bottom, top))]
        rows.append((net, site[0], site[1], len(straps.get((net, index), ())), branches[index], 1000 * current[index]))

# TABLE
# North row first, west to east
rows.sort(key=lambda row: (-row[2], row[1]))
heading = f"Rail  x (um)  y (um)  Straps  Branches  Current (mA)  At {args.scale:g} times (mA)"
lines = [heading, ""]
for net, x, y, strap_count, branch_count, milliamps in rows:
    lines.append(f"{net:<4}  {x:6.2f}  {y:6.2f}  {strap_count:6d}  {branch_count:8d}  {milliamps:12.2f}  "
                 f"{args.scale * milliamps:18.2f}")
lines.append("")
for net in sorted({row[0] for row in rows}):
    total = sum(row[5] for row in rows if row[0] == net)
    largest = max(row[5] for row in rows if row[0] == net)
    lines.append(f"{net}: {sum(1 for row in rows if row[0] == net)} bumps, {total:.2f} mA in all, "
                 f"largest {largest:.2f} mA ({args.scale * largest:.2f} mA at {args.scale:g} times)")
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"PASS: current of {len(rows)} bumps")
