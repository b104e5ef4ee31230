#!/usr/bin/env python3
import argparse
import os
import re

from layout_cells import CheckError, read_lefs, run, verdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("chains")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--least", type=int, default=50)
parser.add_argument("--bound", type=float, default=31.25)
parser.add_argument("--write-strips", metavar="CHAINS")
arguments = parser.parse_args()

# The current of one phase edge, spread over its quarter of the 5 ns shift cycle, is four times the phase's share
# of the cycle average that the static shift IR case analyses. The bound holds that factor to the 1.25 current
# margin of the functional IR case (1.25 / 4). Being under a third, it also leaves flops on every phase.


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain description {path}")
    phase_of = {}
    phase = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "chain" and len(words) >= 8:
                phase = int(words[2])
            elif len(words) == 2 and words[1] == "flop":
                if phase is None:
                    raise CheckError(f"{path} lists a flop before any chain")
                phase_of[words[0]] = phase
    if not phase_of:
        raise CheckError(f"{path} lists no flops")
    return phase_of


def read_flops(path, names, masters):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    units = die = None
    centres = {}
    placed = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                match = placed.match(statement.strip())
                statement = ""
                if not match or match.group(1) not in names:
                    continue
                name, master_name, x, y, orient = match.groups()
                if master_name not in masters:
                    raise CheckError(f"{name} is of {master_name}, which no LEF defines")
                width, height = masters[master_name]["width"], masters[master_name]["height"]
                if orient.lstrip("F") in ("E", "W"):
                    width, height = height, width
                centres[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
    if units is None or die is None:
        raise CheckError(f"{path} lacks units or a die area")
    return [value / units for value in die], centres


def bumps_of(die):
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    columns = int((width / 2 - arguments.pad / 2) // arguments.pitch)
    rows = int((height / 2 - arguments.pad / 2) // arguments.pitch)
    bumps = []
    for i in range(-columns, columns + 1):
        for j in range(-rows, rows + 1):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            bumps.append((net, x0 + width / 2 + i * arguments.pitch, y0 + height / 2 + j * arguments.pitch))
    return bumps, columns, rows


def nearest(bumps, columns, rows, die, x, y):
    x0, y0, x1, y1 = die
    i = min(columns, max(-columns, round((x - (x0 + x1) / 2) / arguments.pitch)))
    j = min(rows, max(-rows, round((y - (y0 + y1) / 2) / arguments.pitch)))
    return (i + columns) * (2 * rows + 1) + (j + rows)


def write_strips(path, phase_of, centres):
    order = sorted(phase_of, key=lambda name: (centres[name][0], centres[name][1]))
    count = len(order)
    with open(path, "w") as handle:
        handle.write("# chain phase clock scan_in scan_out length lockups, then the cells from scan_in to scan_out\n")
        handle.write("# phases by four vertical strips of equal flop count, west to east\n")
        for phase in range(4):
            strip = sorted(order[count * phase // 4:count * (phase + 1) // 4], key=lambda name: centres[name][1])
            for band in range(4):
                chain = 4 * phase + band
                part = strip[len(strip) * band // 4:len(strip) * (band + 1) // 4]
                handle.write(f"chain {chain} {phase} scan_clk{phase} scan_in[{chain}] scan_out[{chain}] {len(part)} 0\n")
                handle.writelines(f"  {name} flop\n" for name in part)
    print(f"wrote {path}: {count} flops in four strips")


def main():
    lefs = os.environ.get("LAYOUT_LEFS", "").split()
    if not lefs:
        raise CheckError("LAYOUT_LEFS is empty")
    masters, _ = read_lefs(lefs)
    phase_of = read_chains(arguments.chains)
    die, centres = read_flops(arguments.def_file, set(phase_of), masters)
    unplaced = [name for name in phase_of if name not in centres]
    if unplaced:
        raise CheckError(f"{len(unplaced)} flops of the chains are not placed in the DEF (first {unplaced[0]})")
    if arguments.write_strips:
        write_strips(arguments.write_strips, phase_of, centres)
        return

    bumps, columns, rows = bumps_of(die)
    counts = [[0, 0, 0, 0] for _ in bumps]
    for name, phase in phase_of.items():
        if phase not in range(4):
            raise CheckError(f"{name} is on phase {phase}")
        counts[nearest(bumps, columns, rows, die, *centres[name])][phase] += 1

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(bumps)} bumps at a {arguments.pitch:.0f} um pitch,"
          f" {len(phase_of)} scan flops")
    print(f"a bump's area is the Voronoi cell of the nearest bump of either rail: the {arguments.pitch:.0f} um square"
          " around it, reaching the die edge for the outer bumps")
    print("rail  x um    y um    flops  phase 0  phase 1  phase 2  phase 3  largest")
    worst = None
    misses = []
    for bump, phases in zip(bumps, counts):
        net, x, y = bump
        total = sum(phases)
        share = 100.0 * max(phases) / total if total else 0.0
        checked = total >= arguments.least
        print(f"{net}   {x:6.1f}  {y:6.1f}  {total:5d}  " + "  ".join(f"{count:7d}" for count in phases)
              + f"  {share:5.1f}%" + ("" if checked else f" (under {arguments.least} flops, not checked)"))
        if not checked:
            continue
        if worst is None or share > worst[0]:
            worst = (share, bump, phases.index(max(phases)), total)
        if share > arguments.bound:
            misses.append(f"MISS {net} bump at ({x:.1f}, {y:.1f}) um: phase {phases.index(max(phases))} holds {share:.1f}%"
                          f" of its {total} flops")
    if worst is None:
        raise CheckError(f"no bump area holds {arguments.least} flops")

    share, (net, x, y), phase, total = worst
    checked = sum(1 for phases in counts if sum(phases) >= arguments.least)
    for line in misses:
        print(line)
    print(f"worst: {net} bump at ({x:.1f}, {y:.1f}) um, phase {phase} with {share:.1f}% of {total} flops")
    print(f"FIGURE phase_share_worst_pct {share:.2f}")
    print(f"FIGURE phase_share_bumps_checked {checked}")
    print(f"FIGURE phase_share_misses {len(misses)}")
    verdict(not misses, f"shift phase share at most {share:.1f}% in each of {checked} bump areas against"
            f" {arguments.bound:.2f}% (ideal 25%)" if not misses else
            f"shift phase share {share:.1f}% over {arguments.bound:.2f}% in {len(misses)} of {checked} bump areas")


run(main)
