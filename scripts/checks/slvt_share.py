#!/usr/bin/env python3
import argparse

from layout_cells import load, run, verdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=25.0)
arguments = parser.parse_args()


# Taps, fill and decap have no threshold of their own and are not counted
def main():
    counts = {"L": 0, "R": 0, "SL": 0}
    for cell in load(arguments.def_file)[0]:
        if cell["kind"] != "cell":
            continue
        flavour = cell["master"].rsplit("_", 1)[-1]
        if flavour not in counts:
            raise SystemExit(f"FAIL: cannot run: {cell['name']} is of {cell['master']}, of no known threshold")
        counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit("FAIL: cannot run: no standard cells")
    percent = 100.0 * counts["SL"] / total
    print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"FIGURE slvt_cells_pct {percent:.2f}")
    verdict(percent <= arguments.limit, f"SLVT {percent:.2f}% of cells, at most {arguments.limit:.0f}%")


run(main)
