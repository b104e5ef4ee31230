#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: bad_views.py drop_pin|rename_pin|drop_net|drop_instance|drop_row IN OUT NAME")
case, source, target, name = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

if case == "drop_pin":
    damaged = re.sub(rf"^\s*PIN {re.escape(name)}\s*$.*?^\s*END {re.escape(name)}\s*$\n", "", text, count=1, flags=re.M | re.S)
elif case == "rename_pin":
    damaged = text.replace(f'pin("{name}")', f'pin("{name}_renamed")', 1)
elif case == "drop_net":
    damaged = re.sub(rf"^\*D_NET {re.escape(name)} .*?^\*END\s*$\n", "", text, count=1, flags=re.M | re.S)
    if damaged == text:
        names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
        index = next((key for key, value in names.items() if value == name), None)
        damaged = re.sub(rf"^\*D_NET {re.escape(index)} .*?^\*END\s*$\n", "", text, count=1, flags=re.M | re.S) if index else text
elif case == "drop_instance":
    damaged = re.sub(rf"^ {re.escape(name)} \S+ +\(.*?\);\n", "", text, count=1, flags=re.M | re.S)
elif case == "drop_row":
    damaged = "".join(line for line in text.splitlines(keepends=True) if not line.startswith(name + "\t"))
else:
    sys.exit(f"unknown case {case}")

if damaged == text:
    sys.exit(f"FAIL: cannot run: {name} not found in {source}")
with open(target, "w") as out:
    out.write(damaged)
print(f"{case} {name}: {source} -> {target}")
