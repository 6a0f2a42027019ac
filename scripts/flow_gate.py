#!/usr/bin/env python3
# ============================================================================
# flow_gate.py  Flow reports of each level against the CI gate
# ============================================================================

import argparse
import glob
import os
import re
import sys

STAGES = ["floorplan", "pdn", "place", "cts", "route", "fill", "eco1", "eco2", "eco3", "final"]
ROUTE_PREFIXES = ("global_route", "repair_route", "detailed_route", "grt", "route")

# Item, the reports that may hold it (first current one wins), and the stage
# by which the flow must have written it
ITEMS = [
    ("setup",         ["*.metrics"],                                  "floorplan"),
    ("hold",          ["*.metrics"],                                  "floorplan"),
    ("unconstrained", ["final.check_setup.rpt", "route.check_setup.rpt"], "route"),
    ("unmatched",     ["final.sdc.rpt", "route.sdc.rpt"],             "route"),
    ("macro",         ["final.placement.rpt", "route.placement.rpt"], "route"),
    ("supply",        ["final.ir.rpt", "route.power_grid.rpt"],       "route"),
    ("unrouted",      ["final.wiring.rpt", "route.wiring.rpt"],       "route"),
    ("drc",           ["route.drc.rpt"],                              "route"),
]


class Unparsed(Exception):
    pass


def stage_of(report):
    name = os.path.basename(report)
    for stage in STAGES:
        if name.startswith(stage + ".") or name.startswith(stage + "_"):
            return stage
    if name.startswith(ROUTE_PREFIXES):
        return "route"
    return None


# ----------------------------------------------------------------------------
# Stages of the last run
# ----------------------------------------------------------------------------

def current_stages(build):
    """Stage databases of the last run, each no older than the one before."""
    times = {}
    last = None
    for stage in STAGES:
        path = os.path.join(build, f"{stage}.odb")
        if not os.path.isfile(path):
            continue
        time = os.path.getmtime(path)
        if last is not None and time < last:
            break
        times[stage] = time
        last = time
    return times


def is_current(report, times, build):
    """A report is of the last run if it is no older than the database that
    its stage started from, or for the floorplan, than the netlist."""
    stage = stage_of(report)
    if stage is None:
        return False
    earlier = [times[name] for name in STAGES[:STAGES.index(stage)] if name in times]
    if not earlier:
        netlists = glob.glob(os.path.join(build, "synth", "*.v"))
        if not netlists:
            return False
        earlier = [max(os.path.getmtime(path) for path in netlists)]
    return os.path.getmtime(report) >= max(earlier)


# ----------------------------------------------------------------------------
# Report readers, each giving (count of faults, figure text)
# ----------------------------------------------------------------------------

def read_lines(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def metrics(path):
    values = {}
    for line in read_lines(path):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise Unparsed(f"{path}: '{line}'")
        values[fields[0]] = fields[1]
    for key in ("setup_ns", "hold_ns"):
        if key not in values:
            raise Unparsed(f"{path}: no {key}")
        try:
            float(values[key])
        except ValueError:
            raise Unparsed(f"{path}: {key} is '{values[key]}'")
    return values


def slack(kind):
    key = f"{kind}_ns"

    def reader(path):
        value = float(metrics(path)[key])
        return (1 if value < 0 else 0), f"{value:.3f} ns"
    return reader


def unconstrained(path):
    count = 0
    for line in read_lines(path):
        match = re.match(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line)
        if match:
            count += int(match.group(1))
        elif line.strip() and not line.startswith(" "):
            raise Unparsed(f"{path}: '{line}'")
    return count, f"{count} endpoints"


def unmatched(path):
    faults = [line for line in read_lines(path) if re.search(r"\[(WARNING|ERROR) ", line)]
    return len(faults), f"{len(faults)} warnings" + (f", first: {faults[0].strip()}" if faults else "")


def placement(path):
    faults = [line for line in read_lines(path) if re.search(r"\[(WARNING|ERROR) ", line)]
    return len(faults), f"{len(faults)} faults" + (f", first: {faults[0].strip()}" if faults else "")


def supply(path):
    text = "\n".join(read_lines(path))
    faults = [line for line in re.findall(r"^.*\[(?:WARNING|ERROR) PSM.*$", text, flags=re.M)
              if "ERROR" in line or re.search(r"connect|join", line)]
    nets = re.findall(r"All shapes on net (\S+) are connected", text)
    missing = [net for net in ("VDD", "VSS") if net not in nets]
    if missing and not faults:
        raise Unparsed(f"{path}: no connection result for {', '.join(missing)}")
    first = f", first: {faults[0].strip()[:140]}" if faults else ""
    return len(faults) + len(missing), f"{len(faults) + len(missing)} faults{first}"


# Loops and dead ends alone leave every pin joined, so they are listed but
# not counted. Every other kind (open, beside) is a fault.
WIRING_NOTES = ("loop", "dead-end")


def wiring(path):
    kinds = {}
    for line in read_lines(path):
        if not line.strip():
            continue
        match = re.match(r"([a-z-]+) \S+$", line.strip())
        if not match:
            raise Unparsed(f"{path}: '{line}'")
        kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
    faults = sum(count for kind, count in kinds.items() if kind not in WIRING_NOTES)
    figure = f"{faults} nets not joined"
    counted = [f"{count} {kind}" for kind, count in sorted(kinds.items()) if kind not in WIRING_NOTES]
    if counted:
        figure += f" ({', '.join(counted)})"
    listed = [f"{count} {kind}" for kind, count in sorted(kinds.items()) if kind in WIRING_NOTES]
    if listed:
        figure += f", not counted: {', '.join(listed)}"
    return faults, figure


def drc(path):
    lines = read_lines(path)
    count = sum(1 for line in lines if line.startswith("violation type:"))
    if lines and not count:
        raise Unparsed(f"{path}: '{lines[0]}'")
    return count, f"{count} violations"


READERS = {
    "setup": slack("setup"),
    "hold": slack("hold"),
    "unconstrained": unconstrained,
    "unmatched": unmatched,
    "macro": placement,
    "supply": supply,
    "unrouted": wiring,
    "drc": drc,
}


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------

def read_pending(path):
    keys = {}
    if not os.path.isfile(path):
        return keys
    for line in read_lines(path):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if ":" not in key:
            keys[key] = line[len(key):].strip()
    return keys


# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

def newest_metrics(reports, times, build):
    found = [path for path in reports if path.endswith(".metrics") and is_current(path, times, build)]
    return max(found, key=os.path.getmtime) if found else None


def judge_level(level, build, pending, used):
    reports_dir = os.path.join(build, "reports")
    times = current_stages(build)
    reached = list(times)[-1] if times else None
    print(f"{level}: last run reached {reached or 'no stage'}")
    if not os.path.isdir(reports_dir) or reached is None:
        print(f"  FAIL  {level} has no reports or stage databases in {build}")
        return [f"{level}: nothing built"]

    reports = [os.path.join(reports_dir, name) for name in sorted(os.listdir(reports_dir))]
    failures = []
    for item, names, due in ITEMS:
        key = f"{level}-flow-{item}"
        if names == ["*.metrics"]:
            report = newest_metrics(reports, times, build)
        else:
            report = None
            for name in names:
                path = os.path.join(reports_dir, name)
                if os.path.isfile(path) and is_current(path, times, build):
                    report = path
                    break

        if report is None:
            stage_done = STAGES.index(reached) >= STAGES.index(due)
            wanted = " or ".join(os.path.join(reports_dir, name) for name in names)
            if stage_done:
                verdict, figure, waivable = "FAIL", f"missing report {wanted}", False
            else:
                verdict, figure, waivable = "FAIL", f"not reached ({wanted} is due by {due})", True
            faults = 1
        else:
            try:
                faults, figure = READERS[item](report)
            except Unparsed as error:
                faults, figure = 1, f"unparsed: {error}"
            figure = f"{figure} ({os.path.basename(report)})"
            verdict, waivable = ("FAIL" if faults else "pass"), True

        if verdict == "FAIL" and waivable and key in pending:
            verdict = "pending"
            used.add(key)
        elif verdict == "pass" and key in pending:
            verdict = "FAIL"
            figure += f"; {key} in the pending list has nothing to cover"
            used.add(key)
        print(f"  {verdict:8} {item:14} {figure}")
        if verdict == "FAIL":
            failures.append(f"{key}: {figure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold each level's flow reports to the CI gate.")
    parser.add_argument("levels", nargs="*", default=["lane", "onehunga_bf"])
    parser.add_argument("--build", default="build", help="folder holding one build folder per level")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    used = set()
    failures = []
    for level in arguments.levels:
        failures += judge_level(level, os.path.join(arguments.build, level), pending, used)
    for key in sorted(pending):
        level = key.split("-flow-")[0]
        if "-flow-" in key and level in arguments.levels and key not in used:
            print(f"  FAIL     {key} in the pending list names no item of the gate")
            failures.append(key)

    if failures:
        print(f"FLOW GATE FAIL: {len(failures)} failing")
        return 1
    print("FLOW GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
