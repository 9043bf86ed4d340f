#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from check_common import (SUPPLIES, compile_testbench, conclude, declare_ports, find_simulator, run_check, simulate,
                          write_models)

TOP = "if_detector"
CHAINS = 8
CLOCKS = ("core_clk", "ring_clk")
CHAIN_CLOCKS = ["core_clk"] * 7 + ["ring_clk"]
SHIFT_PERIOD = 40
SEED = 20130

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df\w+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e?df\w+|dl(?!clkp)[a-z]*_\d+)$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    print("SCAN SHIFT FAIL", flush=True)
    sys.exit(1)


def plain_name(name):
    return name.replace("\\", "").strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                fail(f"cannot read {path} near: {text[position:position + 60]!r}")
            position = match.end()
            if match.lastgroup != "skip":
                self.tokens.append(match.group())
        if position != len(text):
            fail(f"cannot read {path} near: {text[position:position + 60]!r}")
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.path}: expected {expected or 'more'}, found {token} at token {self.index}")
        self.index += 1
        return token

    def skip_until(self, stop):
        depth = 0
        while True:
            token = self.take()
            if token == stop and depth == 0:
                return
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(plain_name(self.take()))
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_until(")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    if token in ("input", "output", "inout"):
                        fail(f"{self.path}: ANSI port declarations in {module.name} are not supported")
                    module.ports.append(plain_name(token))
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    module.assigns.append((target, source))
                    if self.take() == ";":
                        break
            elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                fail(f"{self.path}: '{token}' in module {module.name} is not a netlist statement")
            else:
                self.instance(module, plain_name(token))

    def declaration(self, module, kind):
        bits = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = plain_name(self.take())
            if bits is not None or name not in module.ranges:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            elif kind in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], ["0" if kind == "supply0" else "1"]))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_until(")")
        name = plain_name(self.take())
        if self.peek() == "[":
            fail(f"{self.path}: instance arrays ({name}) are not supported")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                fail(f"{self.path}: positional connections on {name} are not supported")
            pin = plain_name(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.index + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        name = plain_name(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return [(name, index) for index in span(msb, lsb)]
        bits = module.ranges.get(name)
        if bits is None:
            return [(name, None)]
        return [(name, index) for index in span(*bits)]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    token = token.replace(" ", "").replace("_", "")
    if "'" not in token:
        return list(format(int(token), "032b"))
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits.lower():
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * bits_per_digit[base]
            else:
                bits += list(format(int(digit, 16), f"0{bits_per_digit[base]}b"))
    size = int(width) if width else max(len(bits), 32)
    bits = bits[-size:]
    return ["0"] * (size - len(bits)) + bits


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.constant = {}
        self.cells = []
        module = modules[top]
        self.port_nets = {}
        for name in module.ports:
            bits = module.ranges.get(name)
            for index in (span(*bits) if bits else [None]):
                self.port_nets[(name, index)] = self.new_net()
        self.elaborate(module, "", dict(self.port_nets), 0)
        for cell in self.cells:
            for pin, nets in cell[2].items():
                cell[2][pin] = [self.find(net) for net in nets]
        self.port_nets = {bit: self.find(net) for bit, net in self.port_nets.items()}
        self.inputs = {net: bit for bit, net in self.port_nets.items() if module.directions.get(bit[0]) == "input"}
        self.ports = {name: (module.directions.get(name), len(span(*module.ranges[name])) if module.ranges.get(name)
                             else 1) for name in module.ports}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def net(self, local, bit):
        if isinstance(bit, str):
            if bit not in self.constant:
                self.constant[bit] = self.new_net()
            return self.constant[bit]
        if bit not in local:
            local[bit] = self.new_net()
        return local[bit]

    def elaborate(self, module, prefix, local, depth):
        if depth > 32:
            fail(f"the hierarchy below {prefix} is too deep")
        for target, source in module.assigns:
            if len(target) != len(source):
                source = (["0"] * len(target) + source)[-len(target):]
            for left, right in zip(target, source):
                self.join(self.net(local, left), self.net(local, right))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                binding = {}
                for pin, bits in pins.items():
                    declared = child.ranges.get(pin)
                    formal = [(pin, index) for index in (span(*declared) if declared else [None])]
                    if len(bits) < len(formal):
                        bits = ["z"] * (len(formal) - len(bits)) + bits
                    for child_bit, bit in zip(formal, bits[-len(formal):]):
                        binding[child_bit] = self.net(local, bit)
                self.elaborate(child, path + "/", binding, depth + 1)
            else:
                connections = {pin: [self.net(local, bit) for bit in bits] for pin, bits in pins.items()}
                self.cells.append((cell, path, connections))


def read_outputs(paths):
    outputs = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            names = re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2), re.MULTILINE)
            outputs.setdefault(match.group(1), set()).update(names)
    return outputs


def read_record(path):
    chains = defaultdict(list)
    clocks = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{path} does not start with its comment line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or fields[1] not in CLOCKS:
            fail(f"{path}:{number}: unparsed line: {line}")
        chain, clock, position, name = int(fields[0]), fields[1], int(fields[2]), fields[3]
        if clocks.setdefault(chain, clock) != clock:
            fail(f"{path}:{number}: chain {chain} changes clock to {clock}")
        chains[chain].append((position, plain_name(name)))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    ordered = {}
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            fail(f"{path}: the positions of chain {chain} are not 0 to {len(entries) - 1}")
        ordered[chain] = [name for _, name in entries]
    return ordered, clocks


class Tracer:
    def __init__(self, design, outputs):
        self.design = design
        self.driver = {}
        for number, (cell, _, pins) in enumerate(design.cells):
            for pin in outputs.get(cell, ()):
                for net in pins.get(pin, ()):
                    self.driver[net] = (number, pin)

    def cell(self, number):
        return self.design.cells[number]

    def input(self, number, pin):
        nets = self.cell(number)[2].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def clock_root(self, net):
        for _ in range(64):
            if net in self.design.inputs:
                return self.design.inputs[net][0]
            if net not in self.driver:
                return "an undriven net"
            number, _ = self.driver[net]
            cell, name, _ = self.cell(number)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.input(number, "A")
            elif CLOCK_GATE.match(cell):
                net = self.input(number, "CLK")
            else:
                return f"{cell} {name}"
            if net is None:
                return f"an open input of {name}"
        return "a loop"

    def source(self, net):
        inverted = False
        for _ in range(64):
            if net in self.design.inputs:
                return ("port", *self.design.inputs[net], inverted)
            if net not in self.driver:
                return ("none",)
            number, pin = self.driver[net]
            cell = self.cell(number)[0]
            if INVERTER.match(cell):
                inverted = not inverted
            elif not BUFFER.match(cell):
                return ("cell", number, pin, inverted)
            net = self.input(number, "A")
            if net is None:
                return ("none",)
        return ("none",)

    def describe(self, source):
        if source[0] == "none":
            return "nothing"
        polarity = ", inverted" if source[-1] else ""
        if source[0] == "port":
            return f"port {source[1]}[{source[2]}]{polarity}"
        cell, name, _ = self.cell(source[1])
        return f"{source[2]} of {cell} {name}{polarity}"


def check_structure(tracer, flops, chain, names):
    expected = ("port", "scan_in", chain, False)
    for position, name in enumerate(names):
        number = flops[name]
        scan_data = tracer.input(number, "SCD")
        found = tracer.source(scan_data) if scan_data is not None else ("none",)
        if found != expected:
            return f"SCD of position {position} ({name}) is fed by {tracer.describe(found)}"
        expected = ("cell", number, "Q", False)
    found = tracer.source(tracer.design.port_nets[("scan_out", chain)])
    if found != expected:
        return f"scan_out[{chain}] is fed by {tracer.describe(found)}, not by the last flop"
    return None


def write_testbench(build, ports, cycles):
    declarations, connections = declare_ports(ports)
    held = {"core_clk": 0, "ring_clk": 0, "core_rst_n": 1, "ring_rst_n": 1, "scan_en": 1, "test_mode": 1}
    settings = [f"    {name} = {held.get(name, 0)};" for name, (direction, _) in ports.items()
                if direction == "input" and name not in SUPPLIES and name != "scan_in"]

    testbench = build / "scan_shift_tb.v"
    half = SHIFT_PERIOD // 2
    testbench.write_text(f"""// Scan shift testbench, generated by scripts/scan_shift.py
`timescale 1ns / 1ps

module scan_shift_tb;
{chr(10).join(declarations)}
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer samples;

  {TOP} dut (
{("," + chr(10)).join(connections)}
  );

  // Shift mode, resets released, other inputs low
  initial begin
{chr(10).join(settings)}
    $readmemb("scan_in.mem", pattern);
    samples = $fopen("scan_out.txt");

    // Apply each bit, sample the outputs, then pulse both clocks
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{half // 2} $fdisplay(samples, "%b", scan_out);
      #{half - half // 2} core_clk = 1;
      ring_clk = 1;
      #{half} core_clk = 0;
      ring_clk = 0;
      if (cycle % 500 == 499) $display("shift cycle %0d", cycle + 1);
    end
    $fclose(samples);
    $display("finished after %0d shift cycles", {cycles});
    $finish;
  end
endmodule
""")
    return testbench


def best_delay(observed, sequence, cycles):
    best = None
    for delay in range(1, cycles - 16):
        window = range(delay, cycles)
        matches = sum(observed[cycle] == sequence[cycle - delay] for cycle in window)
        if best is None or matches * best[2] > best[1] * len(window):
            best = (delay, matches, len(window))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--extra", type=int, default=200, help="shift cycles beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and simulation")
    args = parser.parse_args()
    started = time.monotonic()

    # Find the tools and the cell models
    pdk_root, libraries = find_simulator([args.netlist, args.chains])
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist.resolve()

    # Read the netlist and the chain record
    print(f"Reading {netlist}", flush=True)
    text = netlist.read_text(errors="replace")
    modules = Parser(text, netlist).modules()
    if TOP not in modules:
        fail(f"no module {TOP} in {netlist}")
    design = Design(modules, TOP)
    power = bool(re.search(r"\.VPWR\s*\(", text))
    del text
    print(f"  {len(modules)} modules, {len(design.cells)} cell instances", flush=True)
    chains, chain_clocks = read_record(args.chains)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    print(f"Read {args.chains}: chain lengths {' '.join(map(str, lengths))}, {sum(lengths)} in all", flush=True)

    # Find every flop's clock
    models = write_models(build, pdk_root)
    outputs = read_outputs(libraries + [models])
    unknown = sorted({cell for cell, _, _ in design.cells if cell not in outputs})
    if unknown:
        fail(f"no model for the cells {', '.join(unknown[:10])}")
    tracer = Tracer(design, outputs)
    flops = {}
    flop_clocks = {}
    plain = []
    for number, (cell, name, pins) in enumerate(design.cells):
        if SCAN_FLOP.match(cell):
            clock_pin = "CLK" if "CLK" in pins else "CLK_N"
            clock = pins.get(clock_pin, [])
            flops[plain_name(name)] = number
            flop_clocks[plain_name(name)] = tracer.clock_root(clock[0]) if len(clock) == 1 else "no clock pin"
        elif PLAIN_FLOP.match(cell):
            plain.append(f"{cell} {name}")
    by_clock = Counter(flop_clocks.values())
    print(f"Netlist scan flops: {len(flops)}, "
          + ", ".join(f"{count} on {clock}" for clock, count in sorted(by_clock.items())), flush=True)

    # Compare the netlist with the record
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops or latches without scan, such as {plain[0]}")
    strange = [name for name, clock in flop_clocks.items() if clock not in CLOCKS]
    if strange:
        problems.append(f"{len(strange)} flops are not clocked from a clock port, such as {strange[0]} "
                        f"(from {flop_clocks[strange[0]]})")
    if sum(lengths) != len(flops):
        problems.append(f"the chains hold {sum(lengths)} flops, the netlist {len(flops)}")
    for clock in CLOCKS:
        recorded = sum(lengths[chain] for chain in range(CHAINS) if chain_clocks[chain] == clock)
        if recorded != by_clock.get(clock, 0):
            problems.append(f"the chains on {clock} hold {recorded} flops, the netlist has {by_clock.get(clock, 0)}")
    moved = [chain for chain in range(CHAINS) if chain_clocks[chain] != CHAIN_CLOCKS[chain]]
    if moved:
        problems.append(f"chains {moved} are on another clock than {[CHAIN_CLOCKS[chain] for chain in moved]}")
    recorded = [name for chain in range(CHAINS) for name in chains[chain]]
    duplicates = [name for name, count in Counter(recorded).items() if count > 1]
    if duplicates:
        problems.append(f"{len(duplicates)} flops appear twice in the record, such as {duplicates[0]}")
    absent = [name for name in recorded if name not in flops]
    if absent:
        problems.append(f"{len(absent)} flops of the record are not scan flops of the netlist, such as {absent[0]}")
    wrong_clock = [(chain, name) for chain in range(CHAINS) for name in chains[chain]
                   if name in flop_clocks and flop_clocks[name] != chain_clocks[chain]]
    if wrong_clock:
        chain, name = wrong_clock[0]
        problems.append(f"{len(wrong_clock)} flops sit in a chain of another clock, such as {name} in chain {chain}")
    for problem in problems:
        print(f"  FAIL  {problem}", flush=True)
    if not problems:
        print("  pass  the record matches the netlist flop for flop", flush=True)

    # Trace each chain through the netlist
    structure = {}
    for chain in range(CHAINS):
        if all(name in flops for name in chains[chain]):
            structure[chain] = check_structure(tracer, flops, chain, chains[chain])
        else:
            structure[chain] = "not traced, the record names flops that the netlist lacks"
    ports = design.ports
    del tracer, design, modules

    # Write the shift pattern and testbench
    cycles = max(lengths) + args.extra
    generator = random.Random(SEED)
    sequence = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    with open(build / "scan_in.mem", "w") as pattern:
        for bits in sequence:
            pattern.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")
    for name in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "test_mode"):
        if ports.get(name, ("",))[0] != "input":
            fail(f"the netlist has no input {name}")
    if ports.get("scan_in") != ("input", CHAINS) or ports.get("scan_out") != ("output", CHAINS):
        fail(f"the netlist has no {CHAINS}-bit scan_in and scan_out")
    testbench = write_testbench(build, ports, cycles)
    print(f"Wrote {testbench}, {models} and {cycles} cycles of pattern", flush=True)

    # Compile
    image = compile_testbench(build, "scan_shift", [testbench, *libraries, models, netlist], power, args.timeout)

    # Shift
    samples = build / "scan_out.txt"
    print(f"Shifting {cycles} cycles at {SHIFT_PERIOD} ns into all chains", flush=True)
    simulate(build, image, samples, args.timeout, "finished after")

    # Compare each chain's output with its input, delayed by its length
    lines = samples.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        fail(f"{samples} holds {len(lines)} samples, not {cycles} of {CHAINS} bits")
    failed = len(problems) > 0
    for chain in range(CHAINS):
        length = lengths[chain]
        observed = [line[CHAINS - 1 - chain] for line in lines]
        expected = [str(bits[chain]) for bits in sequence]
        unknown = sum(value not in "01" for value in observed[length:])
        wrong = sum(observed[cycle] not in ("x", "z", "X", "Z") and observed[cycle] != expected[cycle - length]
                    for cycle in range(length, cycles))
        checked = cycles - length
        if unknown == 0 and wrong == 0 and structure[chain] is None:
            print(f"pass  chain {chain} on {chain_clocks[chain]}: {length} flops, "
                  f"{checked} bits out with a delay of exactly {length}", flush=True)
            continue
        failed = True
        detail = f"{unknown} X/Z and {wrong} wrong bits in {checked}"
        if unknown < checked:
            delay, matches, window = best_delay(observed, expected, cycles)
            detail += f", best fit a delay of {delay} ({matches} of {window} bits)"
        if structure[chain]:
            detail += f", {structure[chain]}"
        print(f"FAIL  chain {chain} on {chain_clocks[chain]}: {length} flops, {detail}", flush=True)

    return conclude("SCAN SHIFT", started, failed)


if __name__ == "__main__":
    sys.exit(run_check(main, fail))
