#!/usr/bin/env python3
import argparse

from layout_cells import load, run, verdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--target", type=float, default=53.0)
parser.add_argument("--tolerance", type=float, default=1.0)
arguments = parser.parse_args()


def main():
    cells, (x0, y0, x1, y1) = load(arguments.def_file)
    area = {}
    for cell in cells:
        area[cell["kind"]] = area.get(cell["kind"], 0.0) + cell["area"]
    core = (x1 - x0) * (y1 - y0)
    used = area.get("cell", 0.0) + area.get("tap", 0.0) + area.get("macro", 0.0)
    percent = 100.0 * used / core
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {core:.0f} um2")
    print(f"cells {area.get('cell', 0.0):.0f} um2, taps {area.get('tap', 0.0):.0f} um2, macros {area.get('macro', 0.0):.0f} um2"
          f" (fill {area.get('fill', 0.0):.0f} and decap {area.get('decap', 0.0):.0f} um2 left out)")
    print(f"FIGURE utilization_pct {percent:.2f}")
    verdict(abs(percent - arguments.target) <= arguments.tolerance,
            f"utilization {percent:.2f}% against the floorplan's {arguments.target:.0f}% (within {arguments.tolerance:.1f} points)")


run(main)
