#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets named in a list.

The functional ECO times its new cells on placement estimates and the rest
of the base on the base's extraction. A base net that gained or lost pins
in the ECO must not keep the base's parasitics, which describe its old
wires: the stage lists such nets, and this script drops their *D_NET
sections so that the estimates stand for them.

Names compare without SPEF or database escapes. The script stops on a file
without a name map or without *D_NET sections, and on a *D_NET section
that has no *END.
"""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drop", required=True, help="file of net names, one a line")
    parser.add_argument("--spef", required=True, help="SPEF file to read")
    parser.add_argument("--out", required=True, help="SPEF file to write")
    args = parser.parse_args()

    with open(args.drop) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    in_map = False
    seen_map = False
    sections = 0
    dropped = set()
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                elif line.startswith("*D_NET"):
                    sys.exit(f"spef_drop: {args.spef}:{number}: *D_NET inside a section without *END")
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                seen_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split(None, 1)
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1].strip())
                elif line.strip():
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                sections += 1
                words = line.split()
                if len(words) < 3:
                    sys.exit(f"spef_drop: {args.spef}:{number}: unparsed line: {line.strip()}")
                name = names.get(words[1], plain(words[1]))
                if name in wanted:
                    dropped.add(name)
                    skipping = True
                    continue
            out.write(line)
    if skipping:
        sys.exit(f"spef_drop: {args.spef}: last *D_NET section has no *END")
    if not seen_map:
        sys.exit(f"spef_drop: {args.spef}: no *NAME_MAP")
    if not sections:
        sys.exit(f"spef_drop: {args.spef}: no *D_NET sections")
    print(f"spef_drop: {args.spef}: {sections} nets, {len(dropped)} of {len(wanted)} listed nets dropped")


if __name__ == "__main__":
    main()
