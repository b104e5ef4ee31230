#!/usr/bin/env python3
import argparse
import datetime
import fnmatch
import hashlib
import json
import os
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--ir", required=True)
parser.add_argument("--logs", required=True)
parser.add_argument("--eco-log", required=True)
args = parser.parse_args()
views = pathlib.Path(args.views)
work = pathlib.Path(args.work)

hashes = {}


def sha256(path):
    path = str(path)
    if path not in hashes:
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            sys.exit(f"FAIL: cannot run: {error}")
        hashes[path] = digest.hexdigest()
    return hashes[path]


# Paths inside the checkout are given from its root
def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path) if path.startswith(os.getcwd() + os.sep) else path


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# ORIGIN OF EACH VIEW
# The first pattern that matches a file gives the files it was made from and the log of the session that wrote it
origins = [
    ("wallaby_tlb.lef", [args.db], work / "layout.log"),
    ("wallaby_tlb.v", [args.db], work / "layout.log"),
    ("wallaby_tlb.physical.v", [args.db], work / "layout.log"),
    ("wallaby_tlb.*.spef", [args.db], work / "layout.log"),
    ("wallaby_tlb.*.lib", [args.db], None),
    ("wallaby_tlb.gds", [args.gds], pathlib.Path(args.logs) / "eco" / "6_1_merge.log"),
    ("wallaby_tlb.chains", [args.chains], pathlib.Path(args.logs) / "base" / "3_3_place_gp.log"),
    ("sdc/*.sdc", None, work / "sdc.log"),
    ("ir/func/*", [args.layout_def], pathlib.Path(args.ir) / "ir_func.log"),
    ("ir/shift/*", [args.layout_def], pathlib.Path(args.ir) / "ir_shift.log"),
    ("timing_models.rst", [args.db], work / "compare.log"),
    ("readback.txt", [args.db], work / "readback"),
    ("insertion_delay.txt", [views / "wallaby_tlb.v", views / "wallaby_tlb.nominal.spef"],
     work / "integration" / "insertion.SS.log"),
    ("pins_by_edge.txt", [views / "wallaby_tlb.lef"], work / "integration" / "pins_by_edge.log"),
    ("bump_current.txt", [work / "integration" / "sources.txt"], work / "integration" / "bump_current.log"),
]

try:
    commit = git("rev-parse", "HEAD")
    modified = bool(git("status", "--porcelain", "--untracked-files=no"))
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit(f"FAIL: cannot run: git: {error}")

files = []
for path in sorted(path for path in views.rglob("*") if path.is_file() and path.name != "manifest.json"):
    name = path.relative_to(views).as_posix()
    match = next((origin for origin in origins if fnmatch.fnmatch(name, origin[0])), None)
    if match is None:
        sys.exit(f"FAIL: cannot run: no origin is known for {name}")
    _, sources, run = match
    if sources is None:
        listing = work / f"{path.stem}.sources"
        if not listing.exists():
            sys.exit(f"FAIL: cannot run: no {listing} for {name}")
        sources = listing.read_text().split()
    if run is None and name.endswith(".lib"):
        run = work / f"model.{name.removeprefix('wallaby_tlb.').removesuffix('.lib')}.log"
    if not run.exists():
        sys.exit(f"FAIL: cannot run: no log {run} for {name}")
    files.append({
        "file": name,
        "bytes": path.stat().st_size,
        "sha256": sha256(path),
        "from": [{"path": relative(source), "sha256": sha256(source)} for source in sources],
        "run": relative(run),
    })

manifest = {
    "design": "wallaby_tlb",
    "commit": commit,
    "tree_modified": modified,
    "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
    "database": {"path": relative(args.db), "sha256": sha256(args.db), "run": relative(args.eco_log)},
    "files": files,
}
(views / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
print(f"manifest: {len(files)} files from {relative(args.db)} at commit {commit[:7]}{' with local changes' if modified else ''}")
