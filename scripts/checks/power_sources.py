#!/usr/bin/env python3
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: power_sources.py CONFIGURATION OUTPUT")
configuration, output = sys.argv[1:]

with open(configuration, "rb") as handle:
    sources = tomllib.load(handle).get("power", {}).get("sources", {})

lines = []
for net in ("VDD", "VSS"):
    points = sources.get(net)
    if not points:
        sys.exit(f"FAIL: cannot run: no power.sources.{net} in {configuration}")
    for point in points:
        if len(point) != 3 or not isinstance(point[0], str) or not all(isinstance(value, (int, float)) for value in point[1:]):
            sys.exit(f"FAIL: cannot run: unreadable feed point {point!r} of {net} in {configuration}")
        layer, x, y = point
        lines.append(f"{net} {layer} {x:.3f} {y:.3f}\n")

with open(output, "w") as handle:
    handle.writelines(lines)
print(f"{len(lines)} feed points from {configuration}")
