#!/usr/bin/env python3
import pathlib
import re
import sys
import tomllib

if len(sys.argv) < 5:
    sys.exit("usage: sdc.py CONFIG.toml VIEW_DIR MODEL_DIR MODE ...")
config, view_dir, model_dir = (pathlib.Path(arg) for arg in sys.argv[1:4])
expected = sys.argv[4:]

# A file sourced beside the SDC is written in its place, as the timer reads it; other sources stay lines
SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")


def inlined(path, sources):
    if not path.exists():
        sys.exit(f"FAIL: cannot run: no {path}")
    sources.append(str(path))
    lines = []
    for line in path.read_text().splitlines():
        match = SIBLING.match(line)
        if match:
            lines.extend(inlined(path.parent / match.group(1), sources))
        else:
            lines.append(line)
    return lines


# The driving cells are left out of the models' copy, since a model written with them carries the input buffer in
# every arc and the chip's own drivers take its place. A command continued over several lines goes whole.
def without_drivers(lines):
    kept = []
    dropping = False
    dropped = 0
    for line in lines:
        if not dropping and re.match(r"^\s*set_driving_cell\b", line):
            dropping = True
            dropped += 1
        if dropping:
            dropping = line.rstrip().endswith("\\")
            continue
        kept.append(line)
    if any("set_driving_cell" in line for line in kept):
        sys.exit("FAIL: cannot run: set_driving_cell stands where it cannot be taken out")
    return kept, dropped


try:
    modes = tomllib.loads(config.read_text()).get("mode", [])
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"FAIL: cannot run: {error}")
if [mode["name"] for mode in modes] != expected:
    sys.exit(f"FAIL: cannot run: {config} lists the modes {[mode['name'] for mode in modes]}, the views expect {expected}")

for mode in modes:
    if set(mode) - {"name", "sdc"}:
        sys.exit(f"FAIL: cannot run: mode {mode['name']} sets {sorted(set(mode) - {'name', 'sdc'})}, which the views do not carry")

(view_dir / "sdc").mkdir(parents=True, exist_ok=True)
model_dir.mkdir(parents=True, exist_ok=True)
for mode in modes:
    lines, sources = [], []
    for name in mode["sdc"]:
        lines.extend(inlined(pathlib.Path(name), sources))
    (model_dir / f"{mode['name']}.sources").write_text("\n".join(sources) + "\n")
    (view_dir / "sdc" / f"{mode['name']}.sdc").write_text("\n".join(lines) + "\n")
    kept, dropped = without_drivers(lines)
    (model_dir / f"{mode['name']}.model.sdc").write_text("\n".join(kept) + "\n")
    print(f"{mode['name']}: {len(lines)} lines from {', '.join(mode['sdc'])}, {dropped} driving cell lines left out of the model copy")
