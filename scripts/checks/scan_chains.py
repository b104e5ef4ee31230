#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_chains.py CHAIN_FILE OUTPUT.svh")

chains = {}
current = None
try:
    with open(sys.argv[1]) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) (\d+) (\S+) (\S+) (\S+) (\d+) (\d+)", line)
            cell = re.match(r"^\s+(\S+) (flop|lockup)$", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"phase": int(header.group(2)), "length": int(header.group(6)), "flops": []}
            elif cell and current is not None and cell.group(2) == "flop":
                chains[current]["flops"].append(cell.group(1))
except OSError as error:
    sys.exit(f"FAIL: cannot run: {error}")

if sorted(chains) != list(range(16)):
    sys.exit(f"FAIL: cannot run: chains {sorted(chains)} in {sys.argv[1]}, not 0 to 15")
for number, chain in chains.items():
    if len(chain["flops"]) != chain["length"] or chain["phase"] != number // 4:
        sys.exit(f"FAIL: cannot run: chain {number} lists {len(chain['flops'])} flops on phase {chain['phase']}")


# Names in the chain description are escaped as in the netlist; a Verilog reference needs them whole
def reference(name):
    return "dut.\\" + name.replace("\\", "") + " "


flops = [name for number in range(16) for name in chains[number]["flops"]]
first = [sum(chains[number]["length"] for number in range(chain)) for chain in range(16)]
with open(sys.argv[2], "w") as out:
    out.write(f"localparam int FLOPS = {len(flops)};\n")
    out.write(f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};\n")
    out.write("localparam int LENGTH [16] = '{" + ", ".join(str(chains[c]["length"]) for c in range(16)) + "};\n")
    out.write("localparam int FIRST [16] = '{" + ", ".join(str(value) for value in first) + "};\n\n")
    out.write("logic sampled_d [FLOPS];\nlogic sampled_qn [FLOPS];\nint edges [FLOPS];\n\n")
    out.write("task automatic sample_d();\n")
    for index, name in enumerate(flops):
        out.write(f"  sampled_d[{index}] = {reference(name)}.D;\n")
    out.write("endtask\n\ntask automatic sample_qn();\n")
    for index, name in enumerate(flops):
        out.write(f"  sampled_qn[{index}] = {reference(name)}.QN;\n")
    out.write("endtask\n\n")
    for index, name in enumerate(flops):
        out.write(f"always @(posedge {reference(name)}.CLK) edges[{index}]++;\n")
print(f"scan bench: {len(flops)} flops in 16 chains")
