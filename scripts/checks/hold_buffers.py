#!/usr/bin/env python3
import argparse
import re

from layout_cells import CheckError, load, run, verdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=8.0)
parser.add_argument("--pattern", default=r"hold\d+")
parser.add_argument("--repair-log", nargs="*", default=[])
arguments = parser.parse_args()


# Hold repair names each cell it inserts hold<N>. A repair log that reports inserted hold buffers while none of
# that name is found means the naming changed, so the check stops rather than report zero.
def main():
    pattern = re.compile(arguments.pattern)
    cells = [cell for cell in load(arguments.def_file)[0] if cell["kind"] == "cell"]
    total = sum(cell["area"] for cell in cells)
    hold = [cell for cell in cells if pattern.fullmatch(cell["name"])]
    area = sum(cell["area"] for cell in hold)
    reported = 0
    for path in arguments.repair_log:
        try:
            with open(path) as handle:
                for line in handle:
                    match = re.search(r"Inserted (\d+) hold buffers", line)
                    if match:
                        reported += int(match.group(1))
        except OSError:
            raise CheckError(f"no repair log {path}")
    if reported and not hold:
        raise CheckError(f"the repair log reports {reported} hold buffers, but no cell matches {arguments.pattern}")
    masters = sorted({cell["master"] for cell in hold})
    percent = 100.0 * area / total
    print(f"hold buffers {len(hold)} ({', '.join(masters) or 'none'}), {area:.1f} of {total:.1f} um2 of cells")
    if arguments.repair_log:
        print(f"repair log reports {reported} inserted")
    print(f"FIGURE hold_buffer_area_pct {percent:.2f}")
    verdict(percent < arguments.limit, f"hold buffers {percent:.2f}% of cell area, "
            f"{'' if percent < arguments.limit else 'not '}under {arguments.limit:.0f}%")


run(main)
