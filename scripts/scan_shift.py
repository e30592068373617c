#!/usr/bin/env python3
"""Scan chain trace, shift bench inputs and verdict for a routed netlist"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 500

# Pattern and margin, in shift cycles
MARGIN = 16
ALTERNATING = 16
WALKING = 32
CODE_BITS = 8

# Clocks run from the shift clock, resets are held high
CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Flop and latch outputs get this delay (ns) in the copy of the cell models.
# The cells are otherwise zero-delay, and the language leaves open whether a
# flop on a deeper clock branch samples its neighbour's old or new value.
CLOCK_TO_OUTPUT = "0.05"


class CheckError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([()\[\]{},;.:=#])",
    re.S,
)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex is None:
            continue
        value = match.group(match.lastindex)
        if match.lastindex == 1:
            value = value[1:]
        tokens.append(value)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        """Bit names of a port or wire, MSB first"""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: text ends early")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {token!r} near token {self.index}")
        self.index += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def net(self):
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if self.peek() == ":":
                raise CheckError(f"{self.path}: part select of {name} is not read")
            self.take("]")
            return f"{name}[{bit}]"
        return name

    def expression(self, module):
        """List of bit names, MSB first; constants as 1'b0 and 1'b1"""
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.peek()
        if re.match(r"\d", token):
            self.take()
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
            if not match:
                raise CheckError(f"{self.path}: constant {token} is not read")
            digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"1'b{digit.lower()}" for digit in digits]
        name = self.net()
        if "[" not in name and name in module.ranges:
            return module.bits(name)
        return [name]


DECLARATION = {"input", "output", "inout", "wire"}
NET_TYPES = {"wire", "logic", "reg", "tri", "supply0", "supply1"}


def read_netlist(path):
    """Modules of a structural netlist, by name"""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"netlist {path} is missing")
    reader = Reader(tokenize(path.read_text(), path), path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.ports.append(token)
        reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            keyword = reader.take()
            if keyword in DECLARATION:
                while reader.peek() in NET_TYPES:
                    reader.take()
                bounds = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if bounds:
                        module.ranges[name] = bounds
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                target = reader.expression(module)
                reader.take("=")
                source = reader.expression(module)
                reader.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{path}: assign of unequal widths in {module.name}")
                for bit_target, bit_source in zip(target, source):
                    module.instances.append(Instance("assign", f"assign {bit_target}", {"Y": [bit_target], "A": [bit_source]}))
            else:
                name = reader.take()
                reader.take("(")
                connections = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    connections[pin] = reader.expression(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(Instance(keyword, name, connections))
        reader.take("endmodule")
        modules[module.name] = module
    if not modules:
        raise CheckError(f"netlist {path} holds no module")
    return modules


# Cell and macro pin directions

def model_directions(text, path):
    """Output pins of each module in a model file"""
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        names = set()
        for declaration in re.finditer(r"\boutput\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*(?=[;)]|,\s*(?:input|output|inout)\b)", body):
            names.update(part.strip() for part in declaration.group(1).split(",") if part.strip())
        if not names and not body.lstrip().startswith(";"):
            raise CheckError(f"{path}: module {name} has no output")
        outputs[name] = names
    return outputs


def output_pins(kit_dir, model_files, partitions):
    outputs = {}
    for file_name in KIT_FILES:
        path = Path(kit_dir) / file_name
        if not path.is_file():
            raise CheckError(f"cell models {path} are missing")
        for name, pins in model_directions(path.read_text(), path).items():
            outputs.setdefault(name, pins)
    for path in model_files:
        outputs.update(model_directions(Path(path).read_text(), path))
    for module in partitions.values():
        outputs[module.name] = {port for port, direction in module.directions.items() if direction == "output"}
    outputs["assign"] = {"Y"}
    return outputs


def default_cells():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")


def model_files():
    return sorted(str(path) for path in (Path(__file__).resolve().parents[1] / "models").glob("*.sv"))


def kit_cell(cell):
    match = CELL_SUFFIX.match(cell)
    return f"{match.group(1)}_ASAP7_75t_R" if match else cell


def drivers_of(module, outputs):
    """Driver of each net bit: (instance, pin, bit) or ('port', name)"""
    drivers = {}
    for port, direction in module.directions.items():
        if direction == "input":
            for bit in module.bits(port):
                drivers[bit] = ("port", bit)
    for instance in module.instances:
        pins = outputs.get(kit_cell(instance.cell))
        if pins is None:
            raise CheckError(f"no model for cell {instance.cell} ({instance.name})")
        for pin, bits in instance.connections.items():
            if pin not in pins:
                continue
            for position, bit in enumerate(bits):
                if bit.startswith("1'b"):
                    continue
                if bit in drivers:
                    raise CheckError(f"net {bit} has two drivers")
                drivers[bit] = (instance, pin, len(bits) - 1 - position)
    return drivers


# Chain tracing

def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None or cell == "assign"


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def connection(instance, pin, bit=0):
    bits = instance.connections.get(pin)
    if not bits:
        raise CheckError(f"{instance.name} ({instance.cell}) has no {pin} connection")
    return bits[len(bits) - 1 - bit]


def clock_root(net, drivers, memo):
    """Input port behind a clock net, through buffers, inverters and clock gates"""
    path = []
    root = None
    while root is None:
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            root = net if net.startswith("1'b") else f"undriven {net}"
        elif len(path) > 1000:
            root = f"a loop at {net}"
        elif driver[0] == "port":
            root = driver[1]
        elif driver[0].cell.startswith("ICG"):
            net = connection(driver[0], "CLK")
        elif is_buffer(driver[0].cell) or is_inverter(driver[0].cell):
            net = connection(driver[0], "A")
        else:
            root = f"{driver[0].name} ({driver[0].cell})"
    for step in path:
        memo[step] = root
    return root


def trace_chains(module, outputs, partition_chains):
    """Length, inversion and flops of each chain of a module"""
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise CheckError(f"{module.name} has no scan_in and scan_out buses")
    count = len(module.bits("scan_out"))
    if count == 0 or count != len(module.bits("scan_in")):
        raise CheckError(f"{module.name}: scan_in and scan_out differ in width")
    drivers = drivers_of(module, outputs)
    clock_memo = {}
    chains = []
    seen = {}
    errors = []
    for chain in range(count):
        net = f"scan_out[{chain}]"
        length = 0
        inverted = 0
        flops = []
        buffers = 0
        inverters = 0
        clocks = set()
        error = None
        for _ in range(100 * CHAIN_LIMIT):
            driver = drivers.get(net)
            if driver is None:
                error = f"net {net} has no driver"
                break
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    error = f"reaches input {driver[1]}"
                break
            instance, pin, bit = driver
            if is_scan_flop(instance.cell) and pin == "QN":
                if instance.name in seen:
                    error = f"flop {instance.name} is also on chain {seen[instance.name]}"
                    break
                seen[instance.name] = chain
                flops.append(instance.name)
                length += 1
                inverted ^= 1
                clocks.add(clock_root(connection(instance, "CLK"), drivers, clock_memo))
                net = connection(instance, "SI")
            elif is_buffer(instance.cell):
                buffers += 1
                net = connection(instance, "A")
            elif is_inverter(instance.cell):
                inverters += 1
                inverted ^= 1
                net = connection(instance, "A")
            elif instance.cell in partition_chains and pin == "scan_out":
                inner = partition_chains[instance.cell][bit]
                length += inner["length"]
                inverted ^= int(inner["inverted"])
                flops.append(f"{instance.name}/chain {bit}")
                clocks.add(clock_root(connection(instance, inner["clock"]), drivers, clock_memo))
                net = connection(instance, "scan_in", bit)
            else:
                error = f"reaches pin {pin} of {instance.name} ({instance.cell})"
                break
        else:
            error = "does not end"
        if not error and len(clocks) != 1:
            error = "flops on " + ", ".join(sorted(clocks))
        if error:
            errors.append(f"chain {chain}: {error}")
        chains.append({
            "chain": chain,
            "length": length,
            "inverted": bool(inverted),
            "buffers": buffers,
            "inverters": inverters,
            "clock": next(iter(clocks)) if len(clocks) == 1 else "",
            "first": flops[-1] if flops else "",
            "last": flops[0] if flops else "",
            "error": error or "",
        })
    own = sum(1 for instance in module.instances if is_scan_flop(instance.cell))
    if own != len(seen):
        errors.append(f"{own - len(seen)} of {own} scan flops are on no chain")
    for item in chains:
        if not item["error"] and not 0 < item["length"] <= CHAIN_LIMIT:
            errors.append(f"chain {item['chain']}: length {item['length']} is outside 1 to {CHAIN_LIMIT}")
    return chains, own, errors


# Stimulus

def chain_pattern(chain):
    """Alternating bits, a walking one placed by the chain index, then the index in binary"""
    alternating = [(position + chain) % 2 for position in range(ALTERNATING)]
    walking = [0] * WALKING
    walking[4 + chain % (WALKING - 8)] = 1
    code = [(chain >> position) & 1 for position in range(CODE_BITS)]
    return alternating + walking + code


def stimulus(chains, cycles):
    """Bit of each chain in each cycle; the pattern, then a steady fill of ones"""
    streams = []
    for item in chains:
        pattern = chain_pattern(item["chain"])
        streams.append(pattern + [1] * (cycles - len(pattern)))
    return streams


# Bench inputs

def write_cells(kit_dir, used, path):
    """The kit's models of the cells in use, renamed for each threshold voltage"""
    blocks = {}
    primitives = {}
    for file_name in KIT_FILES:
        text = (Path(kit_dir) / file_name).read_text()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, re.S):
            blocks.setdefault(match.group(1), match.group(0))
    lines = ["// Generated by scripts/scan_shift.py from the kit's cell models", "`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for cell in sorted(used):
        base = kit_cell(cell)
        if base not in blocks:
            raise CheckError(f"no model for cell {cell}")
        text = blocks[base].replace(base, cell, 1)
        text = re.sub(r"\bbuf\s*\((QN?),", rf"buf #({CLOCK_TO_OUTPUT}) (\1,", text)
        lines += ["`celldefine", text, "`endcelldefine", ""]
    Path(path).write_text("\n".join(lines) + "\n")


def write_bench_files(module, chains, cycles, out):
    (out / "scan_shift_sizes.svh").write_text(
        "// Generated by scripts/scan_shift.py\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CYCLES = {cycles};\n")
    lines = ["// Generated by scripts/scan_shift.py: the level's inputs held for shift, and the level", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction is None:
            raise CheckError(f"{module.name}: port {port} has no direction")
        if port in ("scan_in", "scan_out", "scan_en"):
            connections.append(f"    .{port}({port})")
            continue
        if port in CLOCKS:
            connections.append(f"    .{port}(shift_clock)")
            continue
        width = len(module.bits(port))
        vector = f"[{width - 1}:0] " if port in module.ranges else ""
        if direction == "output":
            lines.append(f"wire {vector}{port};")
        else:
            value = "'1" if port in RESETS else "'0"
            lines.append(f"logic {vector}{port} = {value};")
        connections.append(f"    .{port}({port})")
    lines += ["", f"{module.name} u_dut (", ",\n".join(connections), ");", ""]
    (out / "scan_shift_dut.svh").write_text("\n".join(lines))


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.json", "stimulus.txt", "dump.txt", "report.txt", "sources.txt", "sim.log", "sim.status"):
        (out / stale).unlink(missing_ok=True)

    partitions = {}
    partition_chains = {}
    if arguments.partition:
        partitions = read_netlist(arguments.partition)
    modules = read_netlist(arguments.netlist)
    if arguments.level not in modules:
        raise CheckError(f"{arguments.netlist} has no module {arguments.level}")
    outputs = output_pins(arguments.cells, arguments.model, partitions)

    report = []
    for name, partition in partitions.items():
        chains, own, errors = trace_chains(partition, outputs, {})
        if errors:
            raise CheckError(f"partition {name}: " + "; ".join(errors[:10]))
        partition_chains[name] = chains
        report.append(f"partition {name}: {len(chains)} chains, {own} scan flops")

    top = modules[arguments.level]
    chains, own, errors = trace_chains(top, outputs, partition_chains)
    uses = {}
    for instance in top.instances:
        uses[instance.cell] = uses.get(instance.cell, 0) + 1
    flops = own + sum(count * sum(item["length"] for item in partition_chains[cell])
                      for cell, count in uses.items() if cell in partition_chains)
    report.append(f"{arguments.level}: {len(chains)} chains, {flops} scan flops ({own} own)")
    if errors:
        for error in errors:
            print(f"scan trace: {error}")
        print(f"scan trace: failed on {arguments.netlist}")
        return 1

    cycles = max(item["length"] for item in chains) + len(chain_pattern(0)) + MARGIN
    streams = stimulus(chains, cycles)
    with open(out / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")

    used = {instance.cell for module in list(modules.values()) + list(partitions.values())
            for instance in module.instances if CELL_SUFFIX.match(instance.cell)}
    write_cells(arguments.cells, used, out / "cells.v")
    write_bench_files(top, chains, cycles, out)

    sources = [out / "cells.v", *arguments.model, *([arguments.partition] if arguments.partition else []),
               arguments.netlist, arguments.bench]
    (out / "sources.txt").write_text("\n".join(os.path.abspath(source) for source in sources) + "\n")
    (out / "chains.json").write_text(json.dumps({
        "level": arguments.level,
        "netlist": os.path.abspath(arguments.netlist),
        "cycles": cycles,
        "flops": flops,
        "chains": chains,
    }, indent=1) + "\n")
    for line in report:
        print(f"scan trace: {line}")
    lengths = [item["length"] for item in chains]
    print(f"scan trace: lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(item['inverted'] for item in chains)} inverted, "
          f"{sum(item['buffers'] for item in chains)} buffers and {sum(item['inverters'] for item in chains)} inverters "
          f"between the flops, {cycles} shift cycles")
    return 0


# Verdict

def measure(stream, output):
    """Shift and inversion that reproduce the output, or None"""
    cycles = len(output)
    plain = "".join(str(bit) for bit in stream)
    inverse = "".join(str(1 - bit) for bit in stream)
    for shift in range(1, cycles - len(chain_pattern(0)) + 1):
        for inverted, reference in ((False, plain), (True, inverse)):
            if output[shift:] == reference[:cycles - shift]:
                return shift, inverted
    return None


def judge(arguments):
    out = Path(arguments.out)
    expected_path = out / "chains.json"
    if not expected_path.is_file():
        raise CheckError(f"{expected_path} is missing: the trace did not run")
    expected = json.loads(expected_path.read_text())
    chains = expected["chains"]
    cycles = expected["cycles"]
    if not chains:
        raise CheckError("no chain was found")

    status_path = out / "sim.status"
    status = status_path.read_text().strip() if status_path.is_file() else "missing"
    if status != "0":
        raise CheckError(f"the simulation ended with status {status} (see {out / 'sim.log'})")
    log_path = out / "sim.log"
    if not log_path.is_file() or f"SCAN SHIFT DONE {cycles} cycles" not in log_path.read_text():
        raise CheckError(f"the bench did not finish its {cycles} cycles (see {log_path})")

    dump_path = out / "dump.txt"
    if not dump_path.is_file():
        raise CheckError(f"{dump_path} is missing")
    rows = dump_path.read_text().split()
    if len(rows) != cycles:
        raise CheckError(f"{dump_path} has {len(rows)} rows, not {cycles}")
    for number, row in enumerate(rows, 1):
        if len(row) != len(chains) or not re.fullmatch(r"[01xz]+", row):
            raise CheckError(f"{dump_path}:{number}: unparsed row")

    streams = stimulus(chains, cycles)
    failed = []
    lines = [f"Scan shift of {expected['level']} ({expected['netlist']}), {cycles} cycles", "",
             f"{'chain':>5} {'clock':>5} {'length':>6} {'inverted':>8} {'buffers':>7} {'measured':>12}  verdict"]
    for item in chains:
        chain = item["chain"]
        output = "".join(row[len(chains) - 1 - chain] for row in rows)
        stream = streams[chain]
        shift = item["length"]
        mismatch = next((cycle for cycle in range(shift, cycles)
                         if output[cycle] != str(stream[cycle - shift] ^ int(item["inverted"]))), None)
        found = measure(stream, output)
        measured = "none" if found is None else f"{found[0]}{' inv' if found[1] else ''}"
        if mismatch is None:
            verdict = "pass"
        else:
            verdict = f"FAIL from cycle {mismatch}, scan_out {output[mismatch]}"
            failed.append(chain)
        buffers = item["buffers"] + item["inverters"]
        lines.append(f"{chain:>5} {item['clock']:>5} {item['length']:>6} {'yes' if item['inverted'] else 'no':>8} {buffers:>7} {measured:>12}  {verdict}")
    lengths = [item["length"] for item in chains]
    summary = (f"scan shift {expected['level']}: {len(chains)} chains, {expected['flops']} flops, "
               f"lengths {min(lengths)} to {max(lengths)}, {sum(item['inverted'] for item in chains)} inverted, "
               f"{len(chains) - len(failed)} passed, {len(failed)} failed")
    lines += ["", summary]
    if failed:
        lines.append("failed chains: " + " ".join(str(chain) for chain in failed))
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    for line in lines[2:-1]:
        if "FAIL" in line:
            print(line)
    print(summary)
    if failed:
        print("failed chains: " + " ".join(str(chain) for chain in failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--level", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--partition", help="netlist of the partition the level instantiates")
    step.add_argument("--model", action="append", default=[], help="SRAM model, once a file")
    step.add_argument("--cells", default=default_cells())
    step.add_argument("--bench", default="tb/scan/scan_shift_tb.sv")
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except CheckError as error:
        print(f"scan {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
