#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain trace and shift simulation of a level
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

# Scan flop pins, and the cells that a chain may pass between flops
SCAN_DATA = {"SCD"}
SCAN_OUTPUT = "Q"
FOLLOW = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+$")
INVERTING = re.compile(r"sg13g2_inv_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbp\w*$")

# Ports that the testbench drives, while other inputs are held low
HELD = {"clk", "test_mode", "scan_en", "scan_in", "scan_out"}
RESETS = {"rst_n", "axi_rst_n"}


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_netlist(path):
    if not os.path.isfile(path):
        raise Fault(f"missing netlist {path}")
    with open(path) as handle:
        tokens = list(tokens_of(handle.read()))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise Fault(f"{path}: expected '{value}' near token {position}, found '{tokens[position]}'")
        position += 1

    def bit_expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(bit_expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                raise Fault(f"{path}: part select near {name} is not supported")
            position += 3
            return [f"{name}[{index}]"]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(tokens[position])
        modules[module.name] = module
        position += 1
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = 1
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    width = abs(high - low) + 1
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        if word != "wire":
                            module.widths[tokens[position]] = width
                            module.directions[tokens[position]] = word
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = bit_expression()
                expect("=")
                right = bit_expression()
                expect(";")
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign_{target}", {"A": [source], "X": [target]}))
            else:
                cell = word
                name = tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = [] if tokens[position] == ")" else bit_expression()
                    expect(")")
                    pins[pin] = bits
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
    return modules


def port_bits(module, port):
    width = module.widths[port]
    if width == 1:
        return [port]
    return [f"{port}[{index}]" for index in range(width - 1, -1, -1)]


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chains(module, blocks):
    """Length and inversion of each chain, from scan_in[i] to scan_out[i]."""
    loads = {}
    drivers = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            if cell in blocks:
                block = blocks[cell]
                direction = block["module"].directions.get(pin)
                mapped = list(zip(port_bits(block["module"], pin), bits))
                for port_bit, net in mapped:
                    if direction == "output":
                        drivers[net] = (cell, name, port_bit)
                    else:
                        loads.setdefault(net, []).append((cell, name, port_bit, pins))
            else:
                for net in bits:
                    loads.setdefault(net, []).append((cell, name, pin, pins))

    flops = sum(1 for cell, _, pins in module.instances if "SCD" in pins)
    flops += sum(sum(length for length, _ in blocks[cell]["chains"])
                 for cell, _, _ in module.instances if cell in blocks)
    plain = [name for cell, name, _ in module.instances if PLAIN_FLOP.match(cell)]
    if plain:
        raise Fault(f"{module.name} has {len(plain)} flops without scan, first {plain[0]}")

    outputs = {bit: index for index, bit in enumerate(reversed(port_bits(module, "scan_out")))}
    chains = []
    for index, start in enumerate(reversed(port_bits(module, "scan_in"))):
        net = start
        length = 0
        inverted = False
        seen = set()
        while True:
            found = []
            frontier = [(net, inverted)]
            visited = set()
            while frontier:
                current, polarity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in outputs:
                    found.append(("port", current, polarity, None))
                for cell, name, pin, pins in loads.get(current, []):
                    if cell in blocks and pin.startswith("scan_in["):
                        found.append(("block", (cell, name, pin), polarity, pins))
                    elif pin in SCAN_DATA:
                        found.append(("flop", name, polarity, pins))
                    elif (FOLLOW.match(cell) or cell == "assign") and pin == "A":
                        output = pins.get("X") or pins.get("Y")
                        if output:
                            frontier.append((output[0], polarity ^ bool(INVERTING.match(cell))))
            if len(found) != 1:
                what = "ends nowhere" if not found else f"forks to {[item[1] for item in found]}"
                raise Fault(f"chain {index} {what} after {length} flops, at net {net}")
            kind, target, inverted, pins = found[0]
            if kind == "port":
                if outputs[target] != index:
                    raise Fault(f"chain from scan_in[{index}] ends at {target}")
                chains.append((length, inverted))
                break
            if kind == "flop":
                if target in seen:
                    raise Fault(f"chain {index} loops at {target}")
                seen.add(target)
                length += 1
                if not pins.get(SCAN_OUTPUT):
                    raise Fault(f"chain {index} stops at {target}, whose {SCAN_OUTPUT} is open")
                net = pins[SCAN_OUTPUT][0]
                continue
            cell, name, pin = target
            block = blocks[cell]
            number = int(pin[len("scan_in["):-1])
            inner_length, inner_inverted = block["chains"][number]
            length += inner_length
            inverted ^= inner_inverted
            out_bits = dict(zip(port_bits(block["module"], "scan_out"), pins["scan_out"]))
            net = out_bits[f"scan_out[{number}]"]
    on_chains = sum(length for length, _ in chains)
    if on_chains != flops:
        raise Fault(f"{module.name} has {flops} scan flops, {on_chains} of them on its chains")
    return chains


def describe(name, chains):
    text = f"{name}: {len(chains)} chains of {', '.join(str(length) for length, _ in chains)} flops"
    inverted = [str(index) for index, (_, flag) in enumerate(chains) if flag]
    if inverted:
        text += f", inverted: {', '.join(inverted)}"
    return text


# ----------------------------------------------------------------------------
# Testbench inputs
# ----------------------------------------------------------------------------

def write_wrapper(module, chains, folder):
    count = len(chains)
    lines = [
        "// Generated by scripts/scan_shift.py",
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic test_mode,",
        "  input  logic scan_en,",
        f"  input  logic [{count - 1}:0] scan_in,",
        f"  output logic [{count - 1}:0] scan_out",
        ");",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in HELD:
            connections.append(f"    .{port}({port})")
        elif port in RESETS:
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(os.path.join(folder, "scan_dut.sv"), "w") as handle:
        handle.write("\n".join(lines))

    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains)
    with open(os.path.join(folder, "scan_chains.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LENGTHS [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, help="netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--library", action="append", default=[], help="cell or macro model")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--chains", type=int, help="chains expected at this level")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    try:
        blocks = {}
        for path in arguments.block:
            for name, module in read_netlist(path).items():
                blocks[name] = {"module": module, "path": path}
        for name, block in blocks.items():
            block["chains"] = trace_chains(block["module"], {})
            print(describe(name, block["chains"]))

        modules = read_netlist(arguments.top)
        top = [module for name, module in modules.items() if name not in blocks]
        if len(top) != 1:
            raise Fault(f"{arguments.top} holds {len(top)} modules besides the blocks")
        top = top[0]
        chains = trace_chains(top, blocks)
        if arguments.chains and len(chains) != arguments.chains:
            raise Fault(f"{top.name} has {len(chains)} chains, not {arguments.chains}")
        print(describe(top.name, chains))
        write_wrapper(top, chains, arguments.out)
    except Fault as fault:
        print(f"SCAN FAIL: {fault}")
        return 1

    # Cell and macro models are libraries, so the testbench is the only root
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n+nospecify\n")
        handle.write(f"+incdir+{os.path.abspath(arguments.out)}\n")
        for path in arguments.library:
            handle.write(f"-v {os.path.abspath(path)}\n")
        for path in arguments.block:
            handle.write(f"{os.path.abspath(path)}\n")
        handle.write(f"{os.path.abspath(arguments.top)}\n")
        handle.write(f"{os.path.abspath(os.path.join(arguments.out, 'scan_dut.sv'))}\n")
        handle.write(f"{os.path.abspath(arguments.testbench)}\n")

    log = os.path.join(arguments.out, "simulation.log")
    command = shlex.split(arguments.simulator) + ["-f", file_list]
    print(" ".join(command))
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"SCAN FAIL: simulation ran past {arguments.timeout} s ({log})")
        return 1
    except OSError as error:
        print(f"SCAN FAIL: simulator did not start: {error}")
        return 1

    with open(log) as handle:
        text = handle.read()
    verdicts = re.findall(r"^SCAN (PASS|FAIL).*$", text, flags=re.M)
    for line in re.findall(r"^(?:ERROR|SCAN)\b.*$", text, flags=re.M)[:12]:
        print(line)
    if status != 0 or verdicts != ["PASS"]:
        print(f"SCAN FAIL: simulator exit {status}, verdict {verdicts or 'none'} ({log})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
