#!/usr/bin/env python3
import argparse
import csv
import math
import os
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="Draws the IR drop map of both rails from an own check's drop_map.csv")
parser.add_argument("map")
parser.add_argument("png")
parser.add_argument("--title", required=True)
parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
arguments = parser.parse_args()

# DROP MAP
with open(arguments.map) as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if not header or len(header) != 6 or header[:2] != ["x_um", "y_um"]:
        sys.exit(f"FAIL: {arguments.map} has no x_um,y_um and four drop columns")
    judged = header[4].split("_")[-1]
    bins = []
    for row in reader:
        try:
            x, y = float(row[0]), float(row[1])
            drops = [float(value) if value else None for value in row[4:6]]
        except (ValueError, IndexError):
            sys.exit(f"FAIL: unreadable line in {arguments.map}: {row}")
        bins.append((x, y, drops))
if not bins:
    sys.exit(f"FAIL: {arguments.map} holds no point")

columns = sorted({b[0] for b in bins})
if len(columns) < 2:
    sys.exit(f"FAIL: {arguments.map} holds a single column")
step = min(b - a for a, b in zip(columns, columns[1:]))
width_um = max(b[0] for b in bins) + step / 2
height_um = max(b[1] for b in bins) + step / 2
worst = [max((b[2][rail] for b in bins if b[2][rail] is not None), default=0.0) for rail in (0, 1)]
top = max(worst)
if top <= 0:
    sys.exit(f"FAIL: no drop in {arguments.map}")

# COLOURS
# A dark-blue to yellow ramp that stays readable in grey
RAMP = [(0.0, (48, 18, 59)), (0.25, (50, 101, 207)), (0.5, (30, 182, 160)), (0.75, (190, 215, 60)), (1.0, (250, 235, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return RAMP[-1][1]


# CANVAS
scale = arguments.scale
map_w, map_h = math.ceil(width_um * scale), math.ceil(height_um * scale)
margin, gap, title_h, label_h = 16, 28, 46, 24
bar_w, bar_text = 18, 70
canvas_w = margin + 2 * map_w + gap + 24 + bar_w + bar_text
canvas_h = title_h + label_h + map_h + margin
pixels = bytearray([255, 255, 255] * canvas_w * canvas_h)


def fill(x0, y0, x1, y1, rgb):
    for y in range(max(0, y0), min(canvas_h, y1)):
        start = (y * canvas_w + max(0, x0)) * 3
        pixels[start:start + 3 * (min(canvas_w, x1) - max(0, x0))] = bytes(rgb) * (min(canvas_w, x1) - max(0, x0))


origins = [(margin, title_h + label_h), (margin + map_w + gap, title_h + label_h)]
for rail, (left, upper) in enumerate(origins):
    fill(left - 1, upper - 1, left + map_w + 1, upper + map_h + 1, (90, 90, 90))
    fill(left, upper, left + map_w, upper + map_h, (225, 225, 225))
    for x, y, drops in bins:
        if drops[rail] is None:
            continue
        x0 = left + round((x - step / 2) * scale)
        y0 = upper + map_h - round((y + step / 2) * scale)
        fill(x0, y0, x0 + math.ceil(step * scale), y0 + math.ceil(step * scale), colour(drops[rail] / top))

bar_left = origins[1][0] + map_w + 24
bar_upper = title_h + label_h
for row in range(map_h):
    fill(bar_left, bar_upper + row, bar_left + bar_w, bar_upper + row + 1, colour(1.0 - row / max(1, map_h - 1)))

# Ticks at a round step of the scale
tick = 10 ** math.floor(math.log10(top / 4))
for multiple in (1, 2, 2.5, 5, 10):
    if top / (tick * multiple) <= 5:
        tick *= multiple
        break
ticks = [index * tick for index in range(int(top / tick) + 1)]
for value in ticks:
    y = bar_upper + round((1 - value / top) * (map_h - 1))
    fill(bar_left + bar_w, y, bar_left + bar_w + 5, y + 1, (0, 0, 0))

# TEXT AND OUTPUT
names = ["VDD", "VSS"]
text = [(margin, 26, 17, arguments.title)]
for rail, (left, upper) in enumerate(origins):
    text.append((left, upper - 7, 14, f"{names[rail]}, worst {worst[rail]:.2f} mV"))
for value in ticks:
    y = bar_upper + round((1 - value / top) * (map_h - 1))
    text.append((bar_left + bar_w + 8, y + 5, 12, f"{value:g}"))
text.append((bar_left - 4, bar_upper - 7, 12, f"mV at {judged}"))

with tempfile.TemporaryDirectory() as folder:
    raw = os.path.join(folder, "map.ppm")
    with open(raw, "wb") as handle:
        handle.write(f"P6 {canvas_w} {canvas_h} 255\n".encode() + bytes(pixels))
    command = ["convert", raw, "-font", "DejaVu-Sans", "-fill", "black"]
    for x, y, size, words in text:
        command += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", words]
    command += ["-colors", "64", "-set", "comment", f"Drawn by scripts/checks/ir_picture.py from {os.path.basename(arguments.map)}",
                "-define", "png:exclude-chunks=date,time", f"PNG8:{arguments.png}"]
    subprocess.run(command, check=True)
print(f"{arguments.png}: {os.path.getsize(arguments.png)} bytes, worst VDD {worst[0]:.2f} mV, VSS {worst[1]:.2f} mV at {judged}")
