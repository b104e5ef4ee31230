#!/usr/bin/env python3
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: cell_models.py OUTPUT RVT_MODEL...")

output, sources = sys.argv[1], sys.argv[2:]
text = ""
for source in sources:
    with open(source) as handle:
        text += handle.read() + "\n"
if "module ICGx1_ASAP7_75t_R" not in text or "module SDFHx1_ASAP7_75t_R" not in text:
    sys.exit(f"FAIL: no clock gate or scan flop model among {' '.join(sources)}")

# The kit ships RVT models only. Primitives are guarded by ifdef in each file, so the copies define them once.
# Cell insides are left out of activity dumps, where only the netlist's own nets count.
with open(output, "w") as handle:
    handle.write("/* verilator tracing_off */\n")
    for flavour in ("R", "L", "SL"):
        handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
print(f"cell models: {text.count('endmodule')} cells in three flavours")
