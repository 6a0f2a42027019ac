#!/usr/bin/env python3
# ============================================================================
# rtl_files.py  Source files of one module and all that it instantiates
# ============================================================================
#
# rtl_files.py TOP [FOLDER] [--blackbox NAME ...]
#
# Each module stands in FOLDER/NAME.sv, one module to a file. Packages come
# first, then the modules from the leaves up. Names that have no file are
# library cells or macros.

import re
import sys
from pathlib import Path

arguments = sys.argv[1:]
blackboxes = []
if "--blackbox" in arguments:
    at = arguments.index("--blackbox")
    blackboxes = arguments[at + 1:]
    arguments = arguments[:at]
top = arguments[0]
folder = Path(arguments[1] if len(arguments) > 1 else "rtl")

instance = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\(|[A-Za-z_]\w*\s*\()", re.M)
package = re.compile(r"\b([A-Za-z_]\w*)::")
keywords = {"module", "if", "else", "for", "case", "assign", "always", "always_ff",
            "always_comb", "begin", "end", "function", "task", "return", "input",
            "output", "logic", "localparam", "parameter", "import", "generate"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


modules = []
packages = []


def visit(name):
    if name in blackboxes:
        return
    path = folder / f"{name}.sv"
    if not path.exists() or path in modules:
        return
    text = strip_comments(path.read_text())
    for used in package.findall(text):
        pkg = folder / f"{used}.sv"
        if pkg.exists() and pkg not in packages:
            packages.append(pkg)
    for used in instance.findall(text):
        if used not in keywords and used != name:
            visit(used)
    modules.append(path)


visit(top)
if not modules:
    sys.exit(f"rtl_files.py: no {folder}/{top}.sv")
print(" ".join(str(path) for path in packages + modules))
