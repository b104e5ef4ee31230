#!/usr/bin/env python3
import re
import sys

ROOT_GATES = ["bank0", "bank1", "lookup", "walk", "answer", "control"]

# A gate passes no edge from the second cycle after its enable's terms fall
SETTLE_NS = 2 * 1.111


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def root_gate_clocks(netlist):
    text = open(netlist).read()
    clocks = {}
    for match in re.finditer(r"ICGx\w+\s+\\?(u_gate_(\w+)\.u_icg\w*)\s*\((.*?)\);", text, re.S):
        name, gate, pins = match.groups()
        output = re.search(r"\.GCLK\(\s*\\?([^)\s]+)\s*\)", pins)
        if gate in ROOT_GATES and output:
            clocks[output.group(1)] = name
    found = {name.split(".")[0][len("u_gate_"):] for name in clocks.values()}
    missing = [gate for gate in ROOT_GATES if gate not in found]
    if missing:
        fail(f"root gates not found in the netlist: {', '.join(missing)}")
    return clocks


def window(run_log):
    figures = {}
    for line in open(run_log):
        match = re.match(r"FIGURE (idle_start_ns|idle_end_ns) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        fail(f"no idle window in {run_log}")
    return figures["idle_start_ns"], figures["idle_end_ns"]


def edges(vcd, scope, clocks, start_ps, end_ps):
    path = []
    codes = {}
    scale = None
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                unit = " ".join(words[1:]).replace("$end", "").strip()
                scale = {"1ps": 1, "1ns": 1000, "1fs": 0.001}.get(unit.replace(" ", ""))
            elif words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and "/".join(path) == scope:
                name = words[4].lstrip("\\")
                if name in clocks:
                    codes.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            fail("the waveform gives no time scale")
        missing = set(clocks) - {name for names in codes.values() for name in names}
        if missing:
            fail(f"{len(missing)} root gate outputs are not in the waveform, such as {sorted(missing)[0]}")

        counts = {name: 0 for name in clocks}
        level = {}
        now = 0
        for line in handle:
            if line[0] == "#":
                now = int(line[1:]) * scale
                if now > end_ps:
                    break
                continue
            if line[0] in "01xzXZ" and line[1:].strip() in codes:
                code = line[1:].strip()
                value = line[0]
                if value == "1" and level.get(code) == "0" and start_ps <= now <= end_ps:
                    for name in codes[code]:
                        counts[name] += 1
                level[code] = value
        if now < end_ps:
            fail(f"the waveform ends at {now / 1000:.1f} ns, before the idle window does")
    return counts


if len(sys.argv) != 5:
    sys.exit("usage: idle_gates.py NETLIST VCD RUN_LOG SCOPE")
netlist, vcd, run_log, scope = sys.argv[1:]
clocks = root_gate_clocks(netlist)
idle_start, idle_end = window(run_log)
counts = edges(vcd, scope, clocks, (idle_start + SETTLE_NS) * 1000, idle_end * 1000)

print(f"idle window {idle_start:.1f} to {idle_end:.1f} ns, counted from {idle_start + SETTLE_NS:.1f} ns; "
      f"{len(clocks)} root gate outputs ({len(ROOT_GATES)} gates and their phase copies)")
busy = {clocks[net]: count for net, count in counts.items() if count}
for name, count in sorted(busy.items()):
    print(f"MISS {name} passes {count} rising edges")
print(f"FIGURE idle_gate_edges {sum(counts.values())}")
if busy:
    fail(f"{len(busy)} root gate outputs pass edges in the idle window")
print("PASS: every root gate is closed in the idle window")
