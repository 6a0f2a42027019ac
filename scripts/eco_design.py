#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design description of a patched copy
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--tests", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())
copy = Path(arguments.copy)


def moved(path):
    folder, _, name = path.partition("/")
    if folder not in ("rtl", "tb"):
        return path
    target = copy / folder / name
    if not target.is_file():
        sys.exit(f"eco_design: {target} is missing")
    return str(target)


# Sources and bench from the copy
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# Runs of the patched bench, one per line
runs = []
for line in Path(arguments.tests).read_text().splitlines():
    line = line.strip()
    if line and not line.startswith("#"):
        runs.append(" ".join("+" + word.lstrip("+") for word in line.split()))
if not runs:
    sys.exit(f"eco_design: {arguments.tests} lists no run")
if len(runs) > 12:
    sys.exit(f"eco_design: {arguments.tests} lists {len(runs)} runs, more than 12")
design["bench"]["plusargs"] = runs

Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
