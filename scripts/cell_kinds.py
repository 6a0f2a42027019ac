#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py  Cells of a netlist by the step that added them
# ============================================================================

import argparse
import re
import sys

# Instance name patterns of the flow's steps, first match wins
KINDS = [
    ("physical",       r"^(FILLER|TAP|fill|decap)"),
    ("hold buffers",   r"^hold\d"),
    ("timing repair",  r"^(rebuffer|split|remap|gate_clone)\d"),
    ("electrical",     r"^(fanout|load_slew|max_cap|max_length|wire)\d"),
    ("clock tree",     r"^(clkbuf|clkload|clkinv|clone|delaybuf)"),
    ("clock plan",     r"^clock_(root|hub|spine|node|tap|sram|lane|share)_"),
    ("antenna diodes", r"^(lane_diode_|ANTENNA)"),
    ("port buffers",   r"^(input|output)\d|_port$"),
]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|lane)\s+(\\\S+|\w+)\s*\(", re.M)


def areas(libraries):
    found = {}
    for path in libraries:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)', text):
            found[match.group(1)] = float(match.group(2))
    return found


def classify(name):
    name = name.lstrip("\\")
    for kind, pattern in KINDS:
        if re.search(pattern, name):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    args = parser.parse_args()

    cell_area = areas(args.liberty)
    counts = {}
    total = 0
    for cell, name in INSTANCE.findall(open(args.netlist).read()):
        if cell.startswith("RM_") or cell == "lane":
            continue
        if cell not in cell_area:
            sys.exit(f"cell_kinds: no area for {cell}")
        kind = classify(name)
        count, area = counts.get(kind, (0, 0.0))
        counts[kind] = (count + 1, area + cell_area[cell])
        total += 1
    if not total:
        sys.exit(f"cell_kinds: no standard cells in {args.netlist}")

    print(f"{'kind':16s} {'cells':>8s} {'area um2':>10s}")
    for kind in ["logic"] + [kind for kind, _ in KINDS]:
        count, area = counts.get(kind, (0, 0.0))
        print(f"{kind:16s} {count:8d} {area:10.0f}")


if __name__ == "__main__":
    main()
