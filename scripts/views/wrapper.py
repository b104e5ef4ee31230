#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: wrapper.py NETLIST.v WRAPPER.v")

# The block's ports as the netlist declares them, each passed straight to one instance of the block
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"FAIL: cannot run: {error}")
start = text.find("module wallaby_tlb ")
end = text.find("endmodule", start)
if start < 0 or end < 0:
    sys.exit(f"FAIL: cannot run: no module wallaby_tlb in {sys.argv[1]}")
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\] )?(\w+)\s*;", text[start:end], re.M)
if not declarations:
    sys.exit(f"FAIL: cannot run: wallaby_tlb in {sys.argv[1]} declares no port")

names = [name for _, _, name in declarations]
lines = [f"module wallaby_tlb_wrapper ({', '.join(names)});"]
lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
lines.append("  wallaby_tlb u_block (" + ",\n    ".join(f".{name}({name})" for name in names) + ");")
lines.append("endmodule")
with open(sys.argv[2], "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"wrapper: {len(names)} ports")
