#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets on a placed DEF
# ============================================================================

import argparse
import re
import sys
import tomllib

FAILURES = []


def fail(message):
    FAILURES.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


# LEF reading

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_lef_pins(paths, macro):
    # Signal pin shapes of one macro in um, from its lower-left corner
    for path in paths:
        text = open(path).read()
        body = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
        if body is None:
            continue
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", body.group(1), re.M)
        shift_x, shift_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        pins = {}
        for name, pin in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
            use = re.search(r"USE (\S+)", pin)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            shapes = []
            for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", pin):
                for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects):
                    x0, y0, x1, y1 = (float(value) for value in rect)
                    shapes.append((layer, x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y))
            pins[name] = shapes
        return pins
    return None


# DEF reading

def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die is None:
        raise ValueError("no DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]
    design["scale"] = scale
    design["tracks"] = {}
    for track in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        axis, start, count, step, layers = track.groups()
        for layer in layers.split():
            design["tracks"].setdefault(layer, {})[axis] = (int(start), int(count), int(step))
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match is None:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = None
        if place is not None:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][match.group(1)] = (match.group(2), location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if match is None:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        location = None
        if place is not None:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale)
        design["pins"][match.group(1)] = (match.group(2), layer.group(1) if layer else None, location)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise ValueError("no NETS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match is None:
            continue
        head = entry.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][match.group(1)] = connections
    return design


def unescape(name):
    return name.replace("\\", "")


# Checks

def check_utilization(design, sizes, target):
    if "utilization" not in target:
        return
    low, high = target["utilization"]
    cell_area = 0.0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            fail(f"utilization: no LEF size for {master}")
            return
        if re.match(target.get("utilization_skip", "^$"), master):
            continue
        width, height = sizes[master]
        cell_area += width * height
    if not design["rows"]:
        fail("utilization: the DEF has no rows")
        return
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + target["row_height_um"]
    core = (x1 - x0) * (y1 - y0)
    utilization = cell_area / core
    message = f"utilization {utilization:.3f} of a {x1 - x0:.2f} x {y1 - y0:.2f} um core, target {low} to {high}"
    if low <= utilization <= high:
        passed(message)
    else:
        fail(message)


def check_outline_grid(design, target):
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    for value, step, label in ((width, target["width_step_um"], "width"), (height, target["height_step_um"], "height")):
        ratio = value / step
        if abs(ratio - round(ratio)) > 1e-6:
            fail(f"outline {label} {value} um is not a multiple of {step} um")
        else:
            passed(f"outline {label} {value} um is a multiple of {step} um")


def side_of(point, die):
    x, y = point
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pin_sides(design, target):
    rules = target["pin_sides"]
    for pattern, side in rules.items():
        expression = re.compile(pattern)
        found = 0
        for name, (net, layer, location) in design["pins"].items():
            if not expression.fullmatch(unescape(name)):
                continue
            found += 1
            if location is None:
                fail(f"pin {name} is not placed")
                continue
            actual = side_of(location, design["die"])
            if actual != side:
                fail(f"pin {name} is on the {actual} side, target {side}")
        if found == 0:
            fail(f"pin side rule {pattern} matches no pin")
        else:
            passed(f"{found} pins matching {pattern} checked against the {side} side")


def check_pin_corner(design, target):
    corner = target.get("pin_corner")
    if corner is None:
        return
    x0, y0, x1, y1 = design["die"]
    corner_x = x1 if corner["x"] == "east" else x0
    span = corner["span_um"]
    layers = set(target["pin_layers"])
    bad = 0
    for name, (net, layer, location) in design["pins"].items():
        if net in ("VDD", "VSS") or location is None:
            continue
        if abs(location[0] - corner_x) > span or layer not in layers:
            bad += 1
            fail(f"pin {name} at {location} on {layer} is not within {span} um of the corner on {sorted(layers)}")
    if bad == 0:
        passed(f"every signal pin within {span} um of the {corner['x']} corner on {sorted(layers)}")


DEF_ORIENTATION = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


def check_orientations(design, target):
    for pattern, names in target.get("orientations", {}).items():
        allowed = [DEF_ORIENTATION.get(name, name) for name in names]
        expression = re.compile(pattern)
        found = 0
        for name, (master, location) in design["components"].items():
            if not expression.fullmatch(unescape(name)) and not expression.fullmatch(master):
                continue
            found += 1
            if location is None or location[2] not in allowed:
                fail(f"{name} ({master}) orientation {location[2] if location else 'unplaced'}, allowed {names}")
        if found == 0:
            fail(f"orientation rule {pattern} matches nothing")
        else:
            passed(f"{found} instances matching {pattern} in {names}")


def check_band_rows(design, sizes, target):
    band = target.get("band")
    if band is None:
        return
    expression = re.compile(band["macro"])
    rows = {}
    for name, (master, location) in design["components"].items():
        if expression.fullmatch(master) and location is not None:
            rows.setdefault(location[1], []).append(location[2])
    ordered = [rows[y] for y in sorted(rows)]
    expected = [DEF_ORIENTATION.get(name, name) for name in band["orientations_from_south"]]
    if len(ordered) != band["rows"]:
        fail(f"band has {len(ordered)} macro rows, target {band['rows']}")
        return
    for index, orientations in enumerate(ordered):
        want = expected[index % len(expected)]
        if any(orientation != want for orientation in orientations):
            fail(f"band row {index} orientations {orientations}, target {want}")
    passed(f"band of {len(ordered)} rows in alternating {expected} orientations")


def check_lane_channels(design, sizes, target):
    limit = target.get("max_lane_channel_um")
    if limit is None:
        return
    lanes = []
    for name, (master, location) in design["components"].items():
        if master == target["lane_master"] and location is not None:
            width, height = sizes[master]
            lanes.append((location[0], location[1], width, height, name))
    if len(lanes) != 4:
        fail(f"{len(lanes)} lane instances placed, target 4")
        return
    for first in lanes:
        for second in lanes:
            if first is second or first[1] != second[1] or second[0] <= first[0]:
                continue
            gap = second[0] - (first[0] + first[2])
            if gap > limit:
                fail(f"channel between {first[4]} and {second[4]} is {gap:.2f} um, limit {limit}")
            else:
                passed(f"channel between {first[4]} and {second[4]} is {gap:.2f} um")


# Placed corners of a macro shape by DEF orientation, for a macro of width
# w and height h placed at its lower-left corner
PLACE = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def on_track(low, high, track):
    # Centre of [low, high] in database units on start + k * step, k < count
    start, count, step = track
    twice = low + high - 2 * start
    return twice % (2 * step) == 0 and 0 <= twice // (2 * step) < count


def check_lane_pins(design, sizes, lef_paths, target, lane_target):
    master = target["lane_master"]
    pins = read_lef_pins(lef_paths, master)
    if not pins:
        fail(f"lane pins: no signal pins of {master} in the LEF files given")
        return
    if master not in sizes:
        fail(f"lane pins: no SIZE of {master}")
        return
    layers = list(design["tracks"])
    signal = target.get("settings", {}).get("signal_layers", "")
    if "-" not in signal or any(layer not in layers for layer in signal.split("-")):
        fail(f"lane pins: the top's signal layers {signal!r} are not layers with tracks in the DEF")
        return
    lowest, highest = (layers.index(layer) for layer in signal.split("-"))
    allowed = set(lane_target["pin_layers"])
    span = lane_target["pin_corner"]["span_um"]
    band = re.compile(target["band"]["macro"])
    band_rows = [(location[1], location[1] + sizes[macro][1]) for macro, location in design["components"].values()
                 if band.fullmatch(macro) and location is not None and macro in sizes]
    if not band_rows:
        fail("lane pins: no band macros placed")
        return
    band_low = min(row[0] for row in band_rows)
    band_high = max(row[1] for row in band_rows)
    middle = (design["die"][0] + design["die"][2]) / 2
    scale = design["scale"]
    width, height = sizes[master]
    instances = sorted((name, location) for name, (master_name, location) in design["components"].items()
                       if master_name == master)
    if not instances:
        fail(f"lane pins: no {master} instance in the DEF")
        return
    for name, location in instances:
        if location is None or location[2] not in PLACE:
            fail(f"lane pins: {name} is {'unplaced' if location is None else location[2]}, not R0, MY, MX or R180")
            continue
        x, y, orientation = location
        facing = "south" if y >= band_high else "north" if y + height <= band_low else None
        if facing is None:
            fail(f"lane pins: {name} overlaps the band in y")
            continue
        edge_y = y if facing == "south" else y + height
        corner_x = x + width if x + width / 2 < middle else x
        faults = []
        for pin, shapes in sorted(pins.items()):
            if not shapes:
                faults.append(f"{pin} has no shape")
            for layer, x0, y0, x1, y1 in shapes:
                (ax, ay), (bx, by) = (PLACE[orientation](px, py, width, height) for px, py in ((x0, y0), (x1, y1)))
                left, right = sorted((x + ax, x + bx))
                bottom, top = sorted((y + ay, y + by))
                where = f"{pin} on {layer} at x {(left + right) / 2:.3f}"
                if layer not in allowed or not lowest <= layers.index(layer) <= highest:
                    faults.append(f"{where}: layer not in {sorted(allowed)} within {signal}")
                elif "X" not in design["tracks"][layer]:
                    faults.append(f"{where}: the top has no vertical tracks on {layer}")
                elif not on_track(round(left * scale), round(right * scale), design["tracks"][layer]["X"]):
                    faults.append(f"{where}: off the top's {layer} tracks")
                if abs((bottom if facing == "south" else top) - edge_y) > 1e-6:
                    faults.append(f"{where}: not on the edge facing the band ({facing})")
                if max(abs(left - corner_x), abs(right - corner_x)) > span:
                    faults.append(f"{where}: more than {span} um from the inner corner at x {corner_x:.2f}")
        if faults:
            for fault in faults[:5]:
                fail(f"lane pins: {name} ({orientation}) {fault}")
            if len(faults) > 5:
                fail(f"lane pins: {name} ({orientation}) and {len(faults) - 5} more")
        else:
            passed(f"lane pins: {len(pins)} pins of {name} ({orientation}) on the top's tracks, "
                   f"{facing} edge facing the band, within {span} um of x {corner_x:.2f}")


def trace_chains(design, target):
    count = target.get("scan_chains")
    if count is None:
        return
    pin_of_net = {}
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_of_net.setdefault(net, []).append(pin)
            else:
                loads.setdefault(net, []).append((unescape(instance), pin))
                drivers[(unescape(instance), pin)] = net
    masters = {unescape(name): master for name, (master, location) in design["components"].items()}
    scan_input = target["scan_data_pin"]
    scan_output = target["scan_output_pins"]
    through = target["buffer_pins"]
    net_of_port = {}
    for net, pins in pin_of_net.items():
        for pin in pins:
            net_of_port[unescape(pin)] = net
    first = target.get("scan_chain_first", 0)
    chains = range(first, first + count)
    ends = {}
    for chain in chains:
        end = target["scan_out_format"].format(chain)
        if end in net_of_port:
            ends[end] = chain

    def follow(net, depth, seen):
        # Next scan flop or scan output behind buffers and inverters, found
        # breadth first: repair at placement can hang a chain on a tree of
        # buffers that also feeds the logic.
        frontier = [net]
        while frontier and depth <= 64:
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for pin in pin_of_net.get(current, []):
                    if unescape(pin) in ends:
                        return ("port", unescape(pin))
                for instance, pin in loads.get(current, []):
                    master = masters.get(instance, "")
                    if pin == scan_input and re.fullmatch(target["scan_flop"], master):
                        return ("flop", instance)
                for instance, pin in loads.get(current, []):
                    master = masters.get(instance, "")
                    pins = next((value for pattern, value in through.items() if re.fullmatch(pattern, master)), None)
                    if pins is not None and pin == pins[0]:
                        output = drivers.get((instance, pins[1]))
                        if output is not None:
                            following.append(output)
            frontier = following
            depth += 1
        return None

    on_chain = set()
    for chain in chains:
        start = target["scan_in_format"].format(chain)
        end = target["scan_out_format"].format(chain)
        if start not in net_of_port or end not in net_of_port:
            fail(f"chain {chain}: port {start} or {end} missing")
            continue
        net = net_of_port[start]
        length = 0
        broken = False
        while True:
            found = follow(net, 0, set())
            if found is None:
                fail(f"chain {chain}: breaks at net {net} after {length} flops")
                broken = True
                break
            kind, name = found
            if kind == "port":
                if name != end:
                    fail(f"chain {chain}: ends at {name}, target {end}")
                    broken = True
                break
            if name in on_chain:
                fail(f"chain {chain}: {name} is on a chain twice")
                broken = True
                break
            on_chain.add(name)
            length += 1
            net = None
            for output in scan_output:
                if (name, output) in drivers:
                    net = drivers[(name, output)]
                    break
            if net is None:
                fail(f"chain {chain}: {name} drives no net")
                broken = True
                break
        if not broken:
            if length == 0:
                fail(f"chain {chain} holds no scan flop")
            else:
                passed(f"chain {chain}: {length} scan flops from {start} to {end}")
    flops = [name for name, master in masters.items() if re.fullmatch(target["flop"], master)]
    lanes = target.get("lane_master")
    if lanes:
        flops = [name for name in flops if masters[name] != lanes]
    plain = [name for name in flops if not re.fullmatch(target["scan_flop"], masters[name])]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, e.g. {plain[:3]}")
    missing = [name for name in flops if name not in on_chain and re.fullmatch(target["scan_flop"], masters[name])]
    if missing:
        fail(f"{len(missing)} scan flops on no chain, e.g. {missing[:3]}")
    if not plain and not missing:
        passed(f"all {len(flops)} flops are scan flops on the {count} chains")


def check_settings(settings_path, target):
    rules = target.get("settings", {})
    if not rules:
        return
    text = open(settings_path).read()
    for name, value in rules.items():
        match = re.search(rf"^\s*set\s+(?:::)?{re.escape(name)}\s+(\S+)", text, re.M)
        if match is None:
            fail(f"setting {name} not found in {settings_path}")
        elif match.group(1).strip('"{}') != str(value):
            fail(f"setting {name} is {match.group(1)}, target {value}")
        else:
            passed(f"setting {name} = {value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan or placed DEF")
    parser.add_argument("--placed", help="placed DEF with stitched chains, if different")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", help="flow settings file of the level")
    arguments = parser.parse_args()
    targets = tomllib.load(open(arguments.targets, "rb"))
    if arguments.level not in targets:
        print(f"FAIL no targets for level {arguments.level}")
        return 1
    target = targets[arguments.level]
    try:
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_path)
        placed = read_def(arguments.placed) if arguments.placed else design
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    check_outline_grid(design, target)
    check_utilization(design, sizes, target)
    check_pin_sides(design, target)
    check_pin_corner(design, target)
    check_orientations(placed, target)
    check_band_rows(placed, sizes, target)
    check_lane_channels(placed, sizes, target)
    if "lane_master" in target:
        if "lane" not in targets:
            fail("lane pins: no targets for the lane")
        else:
            check_lane_pins(design, sizes, arguments.lef, target, targets["lane"])
    trace_chains(placed, target)
    if arguments.settings:
        check_settings(arguments.settings, target)
    elif target.get("settings"):
        fail("settings file not given")
    if FAILURES:
        print(f"floorplan check: {len(FAILURES)} failed")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
