#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\da-fA-FxXzZ_]+|\d+|\S", re.S)
PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


class TraceError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                # name: (direction, msb, lsb), msb None for a scalar
        self.widths = {}               # declared buses: name: (msb, lsb)
        self.instances = []            # (cell, name, {pin bit: net bit})
        self.assigns = []              # (driven bit, driving bit)

    def port_bits(self, direction):
        bits = []
        for name, (way, msb, lsb) in self.ports.items():
            if way != direction:
                continue
            bits += [name] if msb is None else [f"{name}[{index}]" for index in bit_range(msb, lsb)]
        return bits


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def constant_bits(token):
    width, digits = token.split("'")
    base, digits = digits[0].lower(), digits[1:].replace("_", "")
    if base == "b":
        bits = digits
    else:
        bits = format(int(digits, {"d": 10, "h": 16, "o": 8}[base]), "b")
    return ["'" + bit for bit in bits.zfill(int(width))[-int(width):]]


class Reader:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def reference(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.reference(module)
                if self.take() == "}":
                    return bits
        if token.startswith("\\"):
            return [token]
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                return [f"{token}[{index}]" for index in bit_range(first, last)]
            self.take("]")
            return [f"{token}[{first}]"]
        if token in module.widths:
            return [f"{token}[{index}]" for index in bit_range(*module.widths[token])]
        return [token]


def read_netlist(path, modules):
    reader = Reader(pathlib.Path(path).read_text())
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        while reader.take() != ";":
            pass
        while (token := reader.take()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if reader.peek() == "[":
                    reader.take("[")
                    msb = int(reader.take())
                    reader.take(":")
                    lsb = int(reader.take())
                    reader.take("]")
                while True:
                    name = reader.take()
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if token != "wire":
                        module.ports[name] = (token, msb, lsb)
                    if reader.take() == ";":
                        break
            elif token == "assign":
                driven = reader.reference(module)
                reader.take("=")
                driving = reader.reference(module)
                reader.take(";")
                module.assigns += list(zip(driven, driving))
            else:
                cell, name, pins = token, reader.take(), {}
                reader.take("(")
                while reader.peek() == ".":
                    reader.take(".")
                    pin = reader.take().lstrip("\\")
                    reader.take("(")
                    bits = reader.reference(module) if reader.peek() != ")" else []
                    reader.take(")")
                    pins[pin] = bits
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, name, pins))
        modules[module.name] = module


def read_ports(paths):
    """Port directions and widths of cell and macro models, by module."""
    found = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, re.S):
            ports = {}
            for way, msb, lsb, name in PORT.findall(match.group(2)):
                ports[name] = (way, None if msb == "" else int(msb), None if lsb == "" else int(lsb))
            found[match.group(1)] = ports
    for name in re.findall(r"`SCAN_ICG\((\w+)\)", "".join(pathlib.Path(path).read_text() for path in paths)):
        found[name] = {"CLK": ("input", None, None), "ENA": ("input", None, None),
                       "SE": ("input", None, None), "GCLK": ("output", None, None)}
    return found


# CONNECTIVITY
class Graph:
    def __init__(self, module, ports_of):
        self.module = module
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.aliases = defaultdict(list)
        self.pins = []
        self.block_chains = set()          # (instance, chain) passed by a traced chain
        for bit in module.port_bits("input"):
            self.drivers[bit].append(f"input port {bit}")
        for driven, driving in module.assigns:
            self.drivers[driven].append(f"assign from {driving}")
            self.aliases[driving].append(driven)
        for index, (cell, name, connections) in enumerate(module.instances):
            if cell not in ports_of:
                raise TraceError(f"no model for {cell} ({name})")
            ports = ports_of[cell]
            pins = {}
            for pin, bits in connections.items():
                if pin not in ports:
                    raise TraceError(f"{cell} has no pin {pin} ({name})")
                way, msb, lsb = ports[pin]
                names = [pin] if msb is None else [f"{pin}[{bit}]" for bit in bit_range(msb, lsb)]
                if len(names) != len(bits):
                    raise TraceError(f"{name}.{pin} has {len(bits)} bits for {len(names)}")
                for pin_bit, net in zip(names, bits):
                    pins[pin_bit] = net
                    if way == "output":
                        self.drivers[net].append(f"{cell} {name}.{pin_bit}")
                    else:
                        self.loads[net].append((index, pin_bit))
            self.pins.append(pins)

    def step(self, net, outputs, blocks):
        """Every chain element that net reaches through buffers, inverters and assigns, with
        the inversion on the way and the nets passed."""
        found = []
        parent = {net: None}
        queue = deque([(net, 0)])
        while queue:
            current, inverted = queue.popleft()
            if current in outputs:
                found.append(("port", current, inverted, current))
            reached = [(driven, inverted) for driven in self.aliases[current]]
            for index, pin in self.loads[current]:
                cell = self.module.instances[index][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inverted, current))
                elif cell in blocks and pin.startswith("scan_in["):
                    found.append(("block", (index, pin), inverted, current))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in self.pins[index]:
                    reached.append((self.pins[index]["Y"], inverted ^ bool(INVERTER.match(cell))))
            for following, parity in reached:
                if following not in parent:
                    parent[following] = current
                    queue.append((following, parity))
        return found, parent

    def trace(self, chain, blocks):
        """Length and inversion of one chain, from scan_in[chain] to scan_out[chain]."""
        outputs = set(bit for bit in self.module.port_bits("output") if bit.startswith("scan_out["))
        net, inverted, length, visited, problems = f"scan_in[{chain}]", 0, 0, set(), []
        while True:
            found, parent = self.step(net, outputs, blocks)
            if len(found) != 1:
                what = ", ".join(describe(self.module, entry) for entry in found[:4]) or "nothing"
                raise TraceError(f"after {length} registers, {net} reaches {what}")
            kind, what, parity, last = found[0]
            hop = last
            while hop is not None:
                if len(self.drivers[hop]) != 1:
                    problems.append(f"after {length} registers, net {hop} has {len(self.drivers[hop])} drivers: "
                                    + "; ".join(self.drivers[hop][:3]))
                hop = parent[hop]
            inverted ^= parity
            if kind == "port":
                if what != f"scan_out[{chain}]":
                    raise TraceError(f"ends at {what}")
                return length, inverted, problems
            if kind == "flop":
                if what in visited:
                    raise TraceError(f"loops back to {self.module.instances[what][1]}")
                visited.add(what)
                length += 1
                inverted ^= 1          # SDFH gives QN only
                net = self.pins[what].get("QN")
            else:
                index, pin = what
                cell = self.module.instances[index][0]
                inner = int(pin[len("scan_in["):-1])
                if blocks[cell].get(inner) is None:
                    raise TraceError(f"{pin} of {self.module.instances[index][1]} leads to a chain that did not trace")
                inner_length, inner_inverted, inner_problems = blocks[cell][inner]
                instance = self.module.instances[index][1]
                problems += [f"in {instance} chain {inner}, {problem}" for problem in inner_problems]
                self.block_chains.add((instance, inner))
                length += inner_length
                inverted ^= inner_inverted
                net = self.pins[index].get(f"scan_out[{inner}]")
            if net is None:
                raise TraceError(f"after {length} registers, the scan output pin is unconnected")


def describe(module, entry):
    kind, what, _, _ = entry
    if kind == "port":
        return what
    if kind == "flop":
        return f"{module.instances[what][1]}.SI"
    return f"{module.instances[what[0]][1]}.{what[1]}"


# TESTBENCH
def write_bench(path, module, lengths, inverted, cycles, seed):
    chains = len(lengths)
    hookup = []
    for name, (way, msb, lsb) in module.ports.items():
        if name in ("clk", "reg_clk"):
            value = "clk"
        elif name in ("scan_en", "test_mode", "rst_n", "reg_rst_n"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif way == "input":
            value = "'0"
        else:
            value = ""
        hookup.append(f"    .{name}({value})")
    hookup = ",\n".join(hookup)
    text = f"""module scan_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(value) for value in lengths)}}};
  localparam bit INVERT [CHAINS] = '{{{", ".join(str(int(value)) for value in inverted)}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  {module.name} dut (
{hookup}
  );

  // A bit driven before edge n leaves a chain of length L before edge n + L.
  initial begin
    void'($urandom({seed}));
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++)
        sent[chain][cycle] = 1'($urandom);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      #4;
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain]++;
          end
        end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d COMPARED %0d ERRORS %0d FIRST %0d", chain, compared[chain], errors[chain], first_error[chain]);
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""
    pathlib.Path(path).write_text(text)


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--macros", required=True, nargs="+")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [options.netlist, *options.block_netlist, *options.cells, *options.macros]:
        if not pathlib.Path(path).is_file():
            print(f"scan {options.level}: FAIL, {path} is missing")
            return 1

    # CHAINS
    ports_of = read_ports(options.cells + options.macros)
    modules, chains = {}, {}
    failures = 0
    for path in [*options.block_netlist, options.netlist]:
        before = set(modules)
        try:
            read_netlist(path, modules)
        except SyntaxError as error:
            print(f"scan {options.level}: FAIL, {path} could not be read: {error}")
            return 1
        for name in set(modules) - before:
            module = modules[name]
            ports_of[name] = module.ports
            width = module.ports.get("scan_in", ("input", None, None))
            if width[1] is None:
                print(f"scan {name}: FAIL, no scan_in bus")
                return 1
            try:
                graph = Graph(module, ports_of)
            except TraceError as error:
                print(f"scan {name}: FAIL, {error}")
                return 1
            chains[name] = {}
            for chain in bit_range(width[2], width[1]):
                try:
                    chains[name][chain] = graph.trace(chain, chains)
                except TraceError as error:
                    chains[name][chain] = None
                    print(f"scan {name} chain {chain}: FAIL, {error}")
                    failures += 1

            # Every chain of every block instance must lie on a chain of this level.
            for cell, block_name, _ in module.instances:
                for inner in chains.get(cell, {}):
                    if (block_name, inner) not in graph.block_chains:
                        print(f"scan {name}: FAIL, chain {inner} of {block_name} is on no chain of {name}")
                        failures += 1
    if options.level not in modules:
        print(f"scan {options.level}: FAIL, {options.netlist} holds no module {options.level}")
        return 1

    level = {chain: entry for chain, entry in chains[options.level].items() if entry is not None}
    if not level:
        print(f"scan {options.level}: FAIL, no chain could be traced")
        return 1

    # SIMULATION
    # A chain that did not trace is shifted but not compared.
    cycles = 2 * max(entry[0] for entry in level.values()) + 16
    order = sorted(chains[options.level])
    lengths = [level[chain][0] if chain in level else cycles for chain in order]
    inverted = [level[chain][1] if chain in level else 0 for chain in order]

    write_bench(work / "scan_tb.sv", modules[options.level], lengths, inverted, cycles, options.seed)
    sources = [*options.cells, *options.macros, *options.block_netlist, options.netlist, str(work / "scan_tb.sv")]
    started = time.time()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(work / "obj"), "-j", options.threads,
               "-CFLAGS", "-O0", "-o", "scan_tb", *sources]
    if run(command, work / "build.log"):
        print(f"scan {options.level}: FAIL, Verilator stopped (see {work / 'build.log'})")
        return 1
    built = time.time()
    run([str(work / "obj" / "scan_tb")], work / "run.log")
    finished = time.time()
    results = {}
    done = False
    for line in (work / "run.log").read_text().splitlines():
        if match := re.match(r"CHAIN (\d+) COMPARED (\d+) ERRORS (\d+) FIRST (-?\d+)$", line):
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        done |= line == "SCAN DONE"

    # VERDICT
    for position, chain in enumerate(order):
        if chain not in level:
            continue
        length, invert, problems = level[chain]
        polarity = "inverting" if invert else "non-inverting"
        if position not in results:
            verdict = "FAIL, no result from the simulation"
        else:
            compared, errors, first = results[position]
            shifted = f"{errors} of {compared} bits wrong" + (f", first at cycle {first}" if errors else "")
            if length == 0:
                verdict = "FAIL, no registers"
            elif problems:
                verdict = f"FAIL, {problems[0]} ({shifted})"
            elif compared != cycles - length or errors:
                verdict = f"FAIL, {shifted}"
            else:
                verdict = f"PASS, {compared} bits"
        print(f"scan {options.level} chain {chain}: length {length}, {polarity}, {verdict}")
        failures += not verdict.startswith("PASS")
    if not done:
        print(f"scan {options.level}: FAIL, the simulation did not finish (see {work / 'run.log'})")
        failures += 1
    print(f"scan {options.level}: {'FAIL' if failures else 'PASS'}, {len(order)} chains, {cycles} cycles, "
          f"build {built - started:.0f} s, simulation {finished - built:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
