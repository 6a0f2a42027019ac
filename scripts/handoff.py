#!/usr/bin/env python3
# ============================================================================
# handoff.py  Collect, verify and list the hand-off views
# ============================================================================

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

FAILURES = []


def fail(message):
    FAILURES.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments, text=True):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=text).stdout


# Runs and sign-off records

def run_row(rows, name):
    found = [row for row in rows if row["run"] == name]
    if not found:
        return None
    for stage in ("final", "signoff"):
        for row in found:
            if row["stage"] == stage:
                return row
    return found[-1]


def checkout():
    head = git("rev-parse", "--short=7", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()
               if line.strip() and not line[3:].startswith("build")]
    return head, changed


# A sign-off run in the folder named after its configuration is the one
# that make signoff leaves, and it is taken as run on the checked-out
# commit. A recorded run is found by its name in the notes of the run table.
def signoff_record(folder, rows):
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail(f"sign-off record {report_path}: {error}")
        return None
    name = os.path.basename(os.path.normpath(folder))
    unrecorded = name == report.get("name")
    if unrecorded:
        commits = [checkout()[0]]
    else:
        commits = [row["commit"] for row in rows if re.search(rf"\b{re.escape(name)}\b", row["note"])]
    return {
        "name": name,
        "unrecorded": unrecorded,
        "verdict": report.get("verdict", "?"),
        "inputs": report.get("inputs", {}),
        "commit": commits[-1] if commits else "?",
    }


# Lane abstract

def read_lef_macro(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if body is None:
        raise ValueError(f"no MACRO {macro}")
    body = body.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        use = re.search(r"USE (\S+) ;", pin)
        layers = {}
        for layer, shapes in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", pin):
            layers[layer] = layers.get(layer, 0) + shapes.count("RECT")
        pins[name] = (use.group(1) if use else "SIGNAL", layers)
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    obstruction_layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    return size.groups() if size else None, pins, obstruction_layers


def netlist_ports(path, module):
    text = open(path).read()
    header = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if header is None:
        raise ValueError(f"no module {module}")
    ports = set()
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def check_lef(path, netlist):
    try:
        size, pins, obstruction = read_lef_macro(path, "lane")
        ports = netlist_ports(netlist, "lane")
    except (OSError, ValueError) as error:
        fail(f"lane abstract: {error}")
        return ""
    signals = {name for name, (use, layers) in pins.items() if use == "SIGNAL"}
    bare = sorted(name for name in signals if not pins[name][1])
    supplies = {use: (name, layers) for name, (use, layers) in pins.items() if use in ("POWER", "GROUND")}
    faults = []
    if size is None:
        faults.append("no SIZE")
    if signals != ports:
        faults.append(f"pins and netlist ports differ: {sorted(signals ^ ports)[:6]}")
    if bare:
        faults.append(f"pins without shapes: {bare[:6]}")
    for use in ("POWER", "GROUND"):
        if use not in supplies or not supplies[use][1]:
            faults.append(f"no {use} pin with shapes")
    if not obstruction:
        faults.append("no OBS")
    if faults:
        fail(f"lane abstract {path}: " + "; ".join(faults))
        return ""
    signal_layers = sorted({layer for name in signals for layer in pins[name][1]})
    supply = ", ".join(f"{name} on {'/'.join(sorted(layers))} ({sum(layers.values())} shapes)"
                       for name, layers in (supplies["POWER"], supplies["GROUND"]))
    note = (f"{size[0]} x {size[1]} um; {len(signals)} signal pins on {'/'.join(signal_layers)}, "
            f"as the netlist's ports; {supply}; OBS on {'/'.join(obstruction)}")
    passed(f"lane abstract: {note}")
    return note


# Lane timing views

def check_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
        return ""
    pin = re.search(r'^(\s*)pin\("?clk"?\)\s*\{\n(.*?)^\1\}', text, re.M | re.S)
    if pin is None:
        fail(f"{path}: no pin clk")
        return ""
    body = pin.group(2)
    values = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        group = re.search(rf"timing_type : {kind};\s*cell_rise\([^)]*\)\s*\{{\s*values\(\"([^\"]+)\"\)", body)
        if group is None:
            continue
        numbers = [float(value) for value in group.group(1).split(",")]
        values[kind] = (min(numbers), max(numbers))
    missing = [kind for kind in ("min_clock_tree_path", "max_clock_tree_path") if kind not in values]
    if missing or "clock : true" not in body:
        fail(f"{path}: pin clk lacks {', '.join(missing) or 'clock : true'}, so the view carries no insertion delay")
        return ""
    low = values["min_clock_tree_path"]
    high = values["max_clock_tree_path"]
    note = f"clk insertion {low[0]:.3f} to {high[1]:.3f} ns, minimum path at the fastest slew to maximum path at the slowest"
    passed(f"{os.path.basename(path)}: {note}")
    return note


# Parasitics

def spef_scale(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                return float(match.group(1)), match.group(2)
            if number > 200:
                break
    return None


def check_spef_pair(level, slow, fast):
    scales = [spef_scale(slow), spef_scale(fast)]
    if None in scales:
        fail(f"{level} parasitics: no *C_UNIT line in {slow} or {fast}")
        return {}
    if scales[0][1] != scales[1][1] or scales[0][0] <= scales[1][0]:
        fail(f"{level} parasitics: slow {scales[0]} is not the larger capacitance against fast {scales[1]}")
        return {}
    passed(f"{level} parasitics: C_UNIT {scales[0][0]} {scales[0][1]} slow, {scales[1][0]} {scales[1][1]} fast")
    return {
        slow: f"maximum RC, C_UNIT {scales[0][0]} {scales[0][1]}",
        fast: f"minimum RC, C_UNIT {scales[1][0]} {scales[1][1]}",
    }


# Assembled GDS

def check_gds(top_gds, lane_gds):
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"assembled GDS: {error}")
        return ""

    # Per layer, the area, perimeter, extent and labels of the lane's whole
    # tree. The merge renames cells that both files hold, so the tree is
    # compared by its geometry and not by cell names.
    def digest(layout):
        cell = layout.cell("lane")
        if cell is None:
            return None
        found = {}
        for index in layout.layer_indexes():
            region = kdb.Region(cell.begin_shapes_rec(index))
            region.merged_semantics = False
            labels = kdb.Texts(cell.begin_shapes_rec(index)).count()
            if region.is_empty() and labels == 0:
                continue
            found[str(layout.get_info(index))] = (region.area(), region.perimeter(), str(region.bbox()), labels)
        return found

    top = kdb.Layout()
    top.read(top_gds)
    lane = kdb.Layout()
    lane.read(lane_gds)
    if [cell.name for cell in top.top_cells()] != ["onehunga_bf"]:
        fail(f"assembled GDS: top cells {[cell.name for cell in top.top_cells()]}")
        return ""
    instances = [instance for instance in top.cell("onehunga_bf").each_inst() if instance.cell.name == "lane"]
    merged = digest(top)
    own = digest(lane)
    if len(instances) != 4 or merged is None or not merged:
        fail(f"assembled GDS: {len(instances)} lane instances, lane layout {'empty' if not merged else 'present'}")
        return ""
    if merged != own:
        layers = sorted(set(merged) ^ set(own) | {key for key in merged if merged.get(key) != own.get(key)})
        fail(f"assembled GDS: the lane inside differs from {lane_gds} on layers {layers[:8]}")
        return ""
    note = f"4 lane instances, each the lane GDS on all {len(own)} of its layers"
    passed(f"assembled GDS: {note}")
    return note


# Flat timing

def check_flat(folder, inputs, judged):
    notes = {}
    for mode in ("func", "shift"):
        constraints = f"constraints/onehunga_bf.{mode}.sdc"
        if judged.get(constraints, (None, None))[1] != sha256(constraints):
            fail(f"flat timing {mode}: {constraints} is not the file that sign-off judged")
            continue
        summary = os.path.join(folder, f"{mode}.summary")
        try:
            text = open(summary).read()
        except OSError as error:
            fail(f"flat timing {mode}: {error}")
            continue
        verdict = text.strip().splitlines()[-1] if text.strip() else ""
        if not re.match(r"FLAT (PASS|FAIL) \(" + mode + r"\)", verdict) or "session ended early" in verdict:
            fail(f"flat timing {mode}: the summary ends without a verdict ({verdict!r})")
            continue
        if "skew" not in text or "insertion" not in text:
            fail(f"flat timing {mode}: no clock skew and insertion in the summary")
            continue
        stale = [path for path in inputs if os.path.getmtime(path) > os.path.getmtime(summary)]
        named = [path for path in inputs if path not in text]
        if stale or named:
            fail(f"flat timing {mode}: the session is older than {stale[:2]} or names other files than {named[:2]}")
            continue
        reports = [os.path.join(folder, f"{mode}.{corner}.{side}.rpt")
                   for corner in ("slow", "fast") for side in ("setup", "hold")]
        empty = [path for path in reports if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if empty:
            fail(f"flat timing {mode}: missing reports {empty}")
            continue
        notes[mode] = verdict
        passed(f"flat timing {mode}: reports complete, verdict {verdict}")
    return notes


# Constraints as sign-off read them

def judged_constraints(arguments, rows):
    os.makedirs(arguments.out, exist_ok=True)
    for level, folder in (("onehunga_bf", arguments.top_signoff), ("lane", arguments.lane_signoff)):
        record = signoff_record(folder, rows)
        if record is None:
            continue
        for mode in ("func", "shift"):
            path = f"constraints/{level}.{mode}.sdc"
            if path not in record["inputs"]:
                fail(f"sign-off run {record['name']} did not read {path}")
                continue
            try:
                content = git("show", f"{record['commit']}:{path}", text=False)
            except subprocess.CalledProcessError as error:
                fail(f"{path} at {record['commit']}: {error.stderr.decode().strip()}")
                continue
            if hashlib.sha256(content).hexdigest() != record["inputs"][path]:
                fail(f"{path} at {record['commit']} is not the file that sign-off run {record['name']} read")
                continue
            with open(os.path.join(arguments.out, f"{level}.{mode}.sdc"), "wb") as handle:
                handle.write(content)
            passed(f"{path} as sign-off run {record['name']} read it, from {record['commit']}")
    return 1 if FAILURES else 0


# Main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["constraints", "collect"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--top-run")
    parser.add_argument("--lane-run")
    parser.add_argument("--top-final")
    parser.add_argument("--top-label", default="", help="which top the hand-off takes, for the manifest")
    parser.add_argument("--lane-final")
    parser.add_argument("--flat")
    parser.add_argument("--budgets", help="committed budget table")
    arguments = parser.parse_args()
    rows = list(csv.DictReader(open(arguments.runs)))
    if arguments.step == "constraints":
        return judged_constraints(arguments, rows)
    missing = [name for name in ("top_final", "lane_final", "flat", "budgets")
               if getattr(arguments, name) is None]
    if missing:
        parser.error("collect needs " + ", ".join("--" + name.replace("_", "-") for name in missing))
    return collect(arguments, rows)


def collect(arguments, rows):
    out = arguments.out
    top = arguments.top_final
    lane = arguments.lane_final

    # A layout of no named run is the build in its folder, made from the
    # checked-out commit
    head, changed = checkout()
    made_commit = head + ("+" if changed else "")
    runs = {}
    for level, name, final in (("onehunga_bf", arguments.top_run, top), ("lane", arguments.lane_run, lane)):
        if name is None:
            runs[level] = (os.path.dirname(os.path.normpath(final)), {"commit": made_commit, "stage": "final"})
            continue
        row = run_row(rows, name)
        if row is None:
            fail(f"run {name} is not in {arguments.runs}")
            row = {"commit": "?", "stage": "?"}
        runs[level] = (name, row)
    signoffs = {
        "onehunga_bf": signoff_record(arguments.top_signoff, rows),
        "lane": signoff_record(arguments.lane_signoff, rows),
    }

    # Copies: hand-off name, source, level
    copies = [
        ("gds/onehunga_bf.gds", f"{top}/onehunga_bf.gds", "onehunga_bf"),
        ("gds/lane.gds", f"{lane}/lane.gds", "lane"),
        ("lef/lane.lef", f"{lane}/lane.lef", "lane"),
        ("lib/lane_slow.lib", f"{lane}/lane_slow.lib", "lane"),
        ("lib/lane_typ.lib", f"{lane}/lane_typ.lib", "lane"),
        ("lib/lane_fast.lib", f"{lane}/lane_fast.lib", "lane"),
        ("netlist/onehunga_bf.v", f"{top}/onehunga_bf.v", "onehunga_bf"),
        ("netlist/onehunga_bf.pwr.v", f"{top}/onehunga_bf.pwr.v", "onehunga_bf"),
        ("netlist/lane.v", f"{lane}/lane.v", "lane"),
        ("netlist/lane.pwr.v", f"{lane}/lane.pwr.v", "lane"),
        ("spef/onehunga_bf.slow.spef", f"{top}/parasitics/slow.spef", "onehunga_bf"),
        ("spef/onehunga_bf.fast.spef", f"{top}/parasitics/fast.spef", "onehunga_bf"),
        ("spef/lane.slow.spef", f"{lane}/parasitics/slow.spef", "lane"),
        ("spef/lane.fast.spef", f"{lane}/parasitics/fast.spef", "lane"),
    ]
    for mode in ("func", "shift"):
        copies.append((f"timing/{mode}.summary", f"{arguments.flat}/{mode}.summary", "both"))
        for corner in ("slow", "fast"):
            for side in ("setup", "hold"):
                copies.append((f"timing/{mode}.{corner}.{side}.rpt",
                               f"{arguments.flat}/{mode}.{corner}.{side}.rpt", "both"))
        copies.append((f"timing/{mode}.clock.rpt", f"{arguments.flat}/{mode}.clock.rpt", "both"))

    # Files that make wrote into the hand-off before this script
    made = []
    for level in ("onehunga_bf", "lane"):
        for mode in ("func", "shift"):
            made.append((f"sdc/{level}.{mode}.sdc", level, "scripts/handoff_sdc.tcl",
                         f"constraints/{level}.{mode}.sdc as sign-off read it, resolved on the final netlist and parasitics"))
            made.append((f"sdc/{level}.{mode}.ports.rpt", level, "scripts/handoff_sdc.tcl",
                         "worst port slack with that file, read in a fresh session"))
    made.append(("budgets/lane_budgets.rst", "both", "scripts/budget_table.tcl",
                 f"from the flat sessions; the same text as {arguments.budgets}"))
    made.append(("budgets/lane_budgets.tsv", "both", "scripts/budget_table.tcl", "every bit of every lane port"))

    for name, source, level in copies:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            fail(f"missing or empty {source}")
    for name, level, generator, note in made:
        path = os.path.join(out, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}, which make writes before this step")
    if FAILURES:
        return 1

    # Files that sign-off judged are the files it hashed. Views are matched
    # by name as well, so that a copy taken from another folder is still
    # held to them.
    judged = {}
    for level, record in signoffs.items():
        if record is None:
            continue
        for path, digest in record["inputs"].items():
            judged[os.path.normpath(path)] = (record["name"], digest)
            if os.path.basename(os.path.dirname(path)) == "final":
                judged["final/" + os.path.basename(path)] = (record["name"], digest)
    digests = {}
    verified = {}
    for name, source, level in copies:
        digests[source] = sha256(source)
        key = os.path.normpath(source)
        if key not in judged:
            key = "final/" + os.path.basename(key)
        if key in judged:
            if judged[key][1] != digests[source]:
                fail(f"{source} changed after sign-off run {judged[key][0]} judged it")
            else:
                verified[source] = judged[key][0]
                passed(f"{source} is the file that sign-off run {judged[key][0]} judged")

    # Content checks
    notes = {}
    notes[f"{lane}/lane.lef"] = check_lef(f"{lane}/lane.lef", f"{lane}/lane.v")
    for corner in ("slow", "typ", "fast"):
        notes[f"{lane}/lane_{corner}.lib"] = check_liberty(f"{lane}/lane_{corner}.lib")
    notes.update(check_spef_pair("top", f"{top}/parasitics/slow.spef", f"{top}/parasitics/fast.spef"))
    notes.update(check_spef_pair("lane", f"{lane}/parasitics/slow.spef", f"{lane}/parasitics/fast.spef"))
    notes[f"{top}/onehunga_bf.gds"] = check_gds(f"{top}/onehunga_bf.gds", f"{lane}/lane.gds")
    flat_inputs = [f"{top}/onehunga_bf.v", f"{lane}/lane.v", f"{top}/parasitics/slow.spef",
                   f"{top}/parasitics/fast.spef", f"{lane}/parasitics/slow.spef", f"{lane}/parasitics/fast.spef"]
    verdicts = check_flat(arguments.flat, flat_inputs, judged)
    for mode, verdict in verdicts.items():
        notes[f"{arguments.flat}/{mode}.summary"] = verdict
    fresh = os.path.join(out, "budgets/lane_budgets.rst")
    if open(fresh).read() != open(arguments.budgets).read():
        fail(f"{arguments.budgets} differs from the table that the flat sessions give ({fresh}); run make check-budgets")
    else:
        passed(f"{arguments.budgets} is the table that the flat sessions give")
    if FAILURES:
        print(f"handoff: {len(FAILURES)} failed, nothing listed")
        return 1

    # Copy
    for name, source, level in copies:
        target = os.path.join(out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)

    # Commits
    flat_sources = ["scripts/flat_timing.tcl", "constraints/onehunga_bf.func.sdc", "constraints/onehunga_bf.shift.sdc"]
    flat_commit = git("log", "-1", "--format=%h", "--", *flat_sources).strip()
    if any(path in changed for path in flat_sources):
        flat_commit += "+"

    def run_of(level):
        if level == "both":
            return f"{runs['onehunga_bf'][0]}, {runs['lane'][0]}"
        return runs[level][0]

    def commit_of(level):
        if level == "both":
            return flat_commit
        return runs[level][1]["commit"]

    entries = []
    for name, source, level in copies:
        generator = "flat timing (make check-flat)" if level == "both" else "layout flow"
        note = notes.get(source, "")
        if source in verified:
            note = "; ".join(filter(None, [f"as sign-off run {verified[source]} judged it", note]))
        entries.append((name, f"{generator}, {source}", run_of(level), commit_of(level), digests[source], note))
    for name, level, generator, note in made:
        path = os.path.join(out, name)
        entries.append((name, generator, run_of(level), made_commit, sha256(path), note))

    # Manifest
    lines = ["Onehunga-BF hand-off", "====================", ""]
    lines.append(f"hand-off commit   {git('rev-parse', 'HEAD').strip()}" + (" with uncommitted changes to " + ", ".join(changed) if changed else ""))
    lines.append(f"made              {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC")
    lines.append(f"top               {arguments.top_label or 'as named below'}, from {top}")
    lines.append("")
    name_width = max(16, *(len(name) for name, row in runs.values()))
    lines.append(f"{'level':<12} {'run':<{name_width}} {'stage':<8} {'commit':<8} {'sign-off run':<13} {'its commit':<10} verdict")
    for level in ("onehunga_bf", "lane"):
        name, row = runs[level]
        record = signoffs[level] or {"name": "?", "commit": "?", "verdict": "?"}
        lines.append(f"{level:<12} {name:<{name_width}} {row['stage']:<8} {row['commit']:<8} "
                     f"{record['name']:<13} {record['commit']:<10} SIGNOFF {record['verdict']}")
    for mode, verdict in verdicts.items():
        lines.append(f"flat timing, {mode:<5} {verdict}")
    lines.append("")
    lines.append("A commit with + had uncommitted changes to the generator. SHA256SUMS holds the full digests.")
    if arguments.top_run is None or arguments.lane_run is None:
        lines.append("A run named by its build folder is not in runs/runs.csv and is given the commit checked out for the hand-off.")
    if any(record and record["unrecorded"] for record in signoffs.values()):
        lines.append("A sign-off run named after its level is the one that make signoff left, and is given the same commit.")
    lines.append("work/ holds the constraints as sign-off read them and the logs of the sessions that wrote sdc/.")
    lines.append("")
    width = max(len(entry[0]) for entry in entries)
    run_width = max(len(entry[2]) for entry in entries)
    lines.append(f"{'file':<{width}}  {'run':<{run_width}}  {'commit':<8}  {'sha256':<16}  made by")
    for name, generator, run, commit, digest, note in entries:
        lines.append(f"{name:<{width}}  {run:<{run_width}}  {commit:<8}  {digest[:16]}  {generator}")
        if note:
            lines.append(f"{'':<{width}}  {note}")
    with open(os.path.join(out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "SHA256SUMS"), "w") as handle:
        for name, generator, run, commit, digest, note in entries:
            handle.write(f"{digest}  {name}\n")
    print(f"handoff: {len(entries)} files in {out}, listed in {out}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
