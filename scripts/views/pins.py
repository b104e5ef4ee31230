#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--physical", required=True)
parser.add_argument("--spefs", nargs="+", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

SUPPLIES = {"VDD", "VSS"}
misses = []


def miss(text):
    misses.append(text)
    if len(misses) <= 40:
        print(f"MISS {text}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL: cannot run: {error}")


# PINS OF EACH VIEW
# Each reader gives {pin: direction}, with directions as input, output or inout
def lef_pins(path):
    text = read(path)
    macro = re.search(r"^MACRO wallaby_tlb\s*$(.*?)^END wallaby_tlb\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL: cannot run: no macro wallaby_tlb in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins, shapes = {}, {}
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        pins[name] = direction.group(1).lower() if direction else "?"
        shapes[name] = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", block, re.S):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects):
                shapes[name].append((layer, *(float(value) for value in rect)))
    return pins, shapes, (float(size.group(1)), float(size.group(2))) if size else None


def liberty_pins(path):
    text = read(path)
    pins = {}
    for kind, name, direction in re.findall(r"\b(pin|pg_pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{(?:[^{}]*?direction\s*:\s*(\w+))?", text):
        pins[name] = direction if kind == "pin" else "inout"
    return pins


def netlist_pins(path):
    text = read(path)
    start = text.find("module wallaby_tlb ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL: cannot run: no module wallaby_tlb in {path}")
    pins = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[start:end], re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                pins[f"{name}[{bit}]"] = direction
        else:
            pins[name] = direction
    return pins


def spef_pins(path):
    pins, names = {}, {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("*"):
                word = line.split()[0]
                if word in ("*NAME_MAP", "*PORTS"):
                    section = word
                    continue
                if word.startswith("*D_NET"):
                    break
            if not line:
                if section == "*PORTS":
                    break
                continue
            fields = line.split()
            if section == "*NAME_MAP" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2:
                pins[names.get(fields[0], fields[0]).replace("\\", "")] = directions.get(fields[1], "?")
    return pins


def gds_labels(path, lyt):
    import klayout.db as db

    layers = {}
    for name, layer, datatype in re.findall(r"(\w+)\.LABEL\s*:\s*(\d+)/(\d+)", read(lyt)):
        layers[(int(layer), int(datatype))] = name
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != "wallaby_tlb":
        miss(f"the GDS has top cells {[cell.name for cell in top]}, not wallaby_tlb alone")
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top[0].shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add(layers.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    box = top[0].dbbox()
    return labels, (box.width(), box.height())


lef, lef_shapes, size = lef_pins(args.lef)
signals = {name for name in lef if name not in SUPPLIES}

# Each view with the pins it must have: the supplies stand in the abstract, the models, the physical netlist and
# the GDS, and the signals everywhere
views = {}
for path in args.libs:
    views[path.rsplit("/", 1)[-1]] = (liberty_pins(path), set(lef))
views["netlist"] = (netlist_pins(args.netlist), signals)
views["physical netlist"] = (netlist_pins(args.physical), set(lef))
for path in args.spefs:
    views[path.rsplit("/", 1)[-1]] = (spef_pins(path), signals)
labels, gds_size = gds_labels(args.gds, args.lyt)

# NAMES AND DIRECTIONS
for view, (pins, expected) in views.items():
    if not pins:
        miss(f"{view} has no pin")
    for name in sorted(set(pins) - expected):
        miss(f"{name} is in {view} and not in the abstract")
    for name in sorted(expected - set(pins)):
        miss(f"{name} is in the abstract and not in {view}")
    for name in sorted(set(pins) & expected):
        if pins[name] != lef[name]:
            miss(f"{name} is {pins[name]} in {view}, {lef[name]} in the abstract")
for name in sorted(set(labels) ^ set(lef)):
    miss(f"{name} is {'labelled in the GDS' if name in labels else 'in the abstract'} and not {'in the abstract' if name in labels else 'labelled in the GDS'}")
for name in sorted(set(labels) & signals):
    lef_layers = {shape[0] for shape in lef_shapes[name]}
    if not labels[name] & lef_layers:
        miss(f"{name} is labelled on {sorted(labels[name])} in the GDS, drawn on {sorted(lef_layers)} in the abstract")
if size is None or abs(size[0] - gds_size[0]) > 1e-3 or abs(size[1] - gds_size[1]) > 1e-3:
    miss(f"the abstract is {size}, the GDS {gds_size}")

# CHAINS
# Their ports are the block's, and every cell that they list is in the netlist as a scan flop or a latch
description = read(args.chains)
chains = re.findall(r"^chain (\d+) (\d+) (\S+) (\S+) (\S+) (\d+) (\d+)", description, re.M)
if len(chains) != 16:
    miss(f"the chain description holds {len(chains)} chains, not 16")
for number, phase, clock, scan_in, scan_out, length, lockups in chains:
    for name, direction in ((clock, "input"), (scan_in, "input"), (scan_out, "output")):
        if lef.get(name) != direction:
            miss(f"chain {number} names {name}, which is no {direction} pin of the abstract")
cells = {name.lstrip("\\"): master for master, name in re.findall(r"^ (\w+) (\\\S+|\S+) +\(", read(args.netlist), re.M)}
listed = re.findall(r"^\s+(\S+) (flop|lockup)$", description, re.M)
for name, kind in listed:
    master = cells.get(name.replace("\\", ""))
    if master is None:
        miss(f"chain cell {name} is not in the netlist")
    elif not master.startswith("SDFH" if kind == "flop" else "DLL"):
        miss(f"chain {kind} {name} is a {master} in the netlist")
print(f"{len(chains)} chains of {len(listed)} cells")
if not listed:
    miss("the chain description lists no cell")

# SUPPLY PINS UNDER THE BUMPS
# Every feed point of the sign-off configuration lies on a supply pin of its net, and every bump's pin has one
try:
    sources = tomllib.loads(read(args.config))["power"]["sources"]
except (KeyError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"FAIL: cannot run: no power sources in {args.config} ({error})")
for net in sorted(SUPPLIES):
    rects = [shape for shape in lef_shapes.get(net, []) if shape[0] == "M9"]
    fed = set()
    for layer, x, y in sources.get(net, []):
        hits = [index for index, (_, x0, y0, x1, y1) in enumerate(rects) if layer == "M9" and x0 <= x <= x1 and y0 <= y <= y1]
        if not hits:
            miss(f"the {net} feed point ({x}, {y}) on {layer} lies on no {net} pin of the abstract")
        fed.update(hits)
    unfed = len(rects) - len(fed)
    if not sources.get(net) or unfed:
        miss(f"{unfed} of the {len(rects)} {net} pin shapes hold no feed point of the sign-off configuration")
    print(f"{net}: {len(rects)} pin shapes on M9, {len(sources.get(net, []))} feed points")

print(f"{len(signals)} signal pins and {len(SUPPLIES & set(lef))} supply pins in the abstract, the GDS and {len(views)} other views")
print(f"FIGURE pin_misses {len(misses)}")
if misses:
    print(f"FAIL: {len(misses)} pin misses between the views")
    sys.exit(1)
print("PASS: every view has the same pins, in the same directions, and the bumps' feed points lie on the supply pins")
