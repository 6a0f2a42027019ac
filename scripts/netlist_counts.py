#!/usr/bin/env python3
# ============================================================================
# netlist_counts.py  Cells, flops and area of a gate netlist
# ============================================================================
#
# netlist_counts.py NETLIST LIBERTY..
#
# Buffers are counted apart, because layout removes the buffer trees of
# synthesis and builds its own. Macros are counted apart too.

import re
import sys

netlist, libraries = sys.argv[1], sys.argv[2:]

areas = {}
for library in libraries:
    cell = None
    for line in open(library):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))

counts = {}
for line in open(netlist):
    match = re.match(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
    if match and match.group(1) in areas:
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1

def total(select):
    cells = sum(n for name, n in counts.items() if select(name))
    area = sum(n * areas[name] for name, n in counts.items() if select(name))
    return cells, area

macro = lambda name: not name.startswith("sg13g2_")
buffer = lambda name: re.match(r"sg13g2_buf_\d+$", name) is not None
flop = lambda name: re.match(r"sg13g2_s?dfr", name) is not None
gate = lambda name: re.match(r"sg13g2_s?lgcp", name) is not None
tie = lambda name: name in ("sg13g2_tiehi", "sg13g2_tielo")

rows = [
    ("cells", total(lambda n: not macro(n))),
    ("cells without buffers", total(lambda n: not macro(n) and not buffer(n))),
    ("buffers", total(buffer)),
    ("flops", total(flop)),
    ("clock gates", total(gate)),
    ("tie cells", total(tie)),
    ("macros", total(macro)),
]
for label, (cells, area) in rows:
    print(f"{label:24s} {cells:8d} {area:12.0f} um2")
