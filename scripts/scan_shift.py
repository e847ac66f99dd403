#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist and check what comes out."""

import argparse
import os
import re
import resource
import signal
import subprocess
import sys
import time
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODEL_MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
CELL_LINE = re.compile(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(\s)", re.M)

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
BUFFER_DEPTH = 40


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}      # name: (direction, msb, lsb)
        self.ranges = {}     # bus name: (msb, lsb)
        self.instances = []  # (cell, name, {pin: [bits, msb first]})
        self.assigns = []    # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        """Return the bits of a connection, most significant first; None stands for a constant bit."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bus = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bus is not None:
                        module.ranges[name] = bus
                    if token != "wire":
                        msb, lsb = bus if bus else (None, None)
                        module.ports[plain(name)] = (token, msb, lsb)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign widths differ in {module.name}")
                module.assigns.append((left, right))
            elif token in ("supply0", "supply1", "tri", "reg"):
                self.skip_statement()
            else:
                cell = token
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = plain(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((plain(cell), plain(name), pins))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    parser = Parser(TOKEN.findall(text), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise CheckError(f"{path}: unparsed text '{parser.peek()}' at token {parser.position}")
        module = parser.module()
        modules[module.name] = module
    return modules


# CHAINS
class Trace:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.join(target, source)
        self.sinks = defaultdict(list)
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    if bit is not None:
                        self.sinks[self.root(bit)].append((cell, name, pin, len(bits) - 1 - offset, pins))
        self.out_ports = {}
        for bit in module.bits("scan_out"):
            self.out_ports[self.root(bit)] = int(bit.split("[")[-1].rstrip("]"))

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.alias[first] = second

    def next_stage(self, net, where):
        """Find the single scan load reached from net through buffers and inverters."""
        if net is None:
            raise CheckError(f"chain broken after {where}: output unconnected or tied")
        found = []
        frontier = [(self.root(net), 0, [])]
        seen = set()
        for _ in range(BUFFER_DEPTH):
            following = []
            for current, inversions, path in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current in self.out_ports:
                    found.append(("out", self.out_ports[current], inversions, path, None))
                for cell, name, pin, index, pins in self.sinks.get(current, []):
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        found.append(("flop", name, inversions, path, pins))
                    elif LATCH.match(cell) and pin == "D" and name.startswith("scan_lockup"):
                        found.append(("latch", name, inversions, path, pins))
                    elif cell in self.modules and pin == "scan_in":
                        found.append(("block", (cell, name, index), inversions, path, pins))
                    elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                        step = 1 if INVERTER.match(cell) else 0
                        following.append((self.root(pins["Y"][0]), inversions + step, path + [name]))
            frontier = following
        if not found:
            raise CheckError(f"chain broken after {where}: net {net} reaches no scan load")
        if len(found) > 1:
            loads = ", ".join(str(entry[1]) for entry in found)
            raise CheckError(f"chain forks after {where}: net {net} reaches {loads}")
        return found[0]

    def chain(self, index, block_chains):
        net = f"scan_in[{index}]"
        where = f"scan_in[{index}]"
        flops, inversions, latches = 0, 0, 0
        members = set()
        while True:
            kind, item, inverted, path, pins = self.next_stage(net, where)
            inversions += inverted
            if kind == "out":
                if item != index:
                    raise CheckError(f"chain {index} ends at scan_out[{item}]")
                return flops, inversions, latches, members
            if item in members:
                raise CheckError(f"chain {index} loops at {item}")
            members.add(item)
            if kind == "flop":
                flops += 1
                inversions += 1
                net, where = pins.get("QN", [None])[0], item
            elif kind == "latch":
                latches += 1
                net, where = pins.get("Q", [None])[0], item
            else:
                cell, name, inner = item
                length, inner_inversions, inner_latches = block_chains[cell][inner]
                flops += length
                inversions += inner_inversions
                latches += inner_latches
                outputs = pins.get("scan_out")
                if outputs is None:
                    raise CheckError(f"chain {index}: {name} has no scan_out connection")
                net = outputs[len(outputs) - 1 - inner]
                where = f"{name}.scan_out[{inner}]"


def trace_module(module, modules, block_chains):
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise CheckError(f"{module.name} has no scan_in or scan_out port")
    direction, msb, lsb = module.ports["scan_in"]
    count = abs(msb - lsb) + 1 if msb is not None else 1
    trace = Trace(module, modules)
    chains = []
    on_chains = set()
    for index in range(count):
        flops, inversions, latches, members = trace.chain(index, block_chains)
        chains.append((flops, inversions, latches))
        on_chains |= members
    stray = [name for cell, name, pins in module.instances if SCAN_FLOP.match(cell) and name not in on_chains]
    if stray:
        raise CheckError(f"{module.name}: {len(stray)} scan flops on no chain, first {stray[0]}")

    # Every chain of every block instance must be passed through by exactly one chain here.
    for cell, name, pins in module.instances:
        for inner in range(len(block_chains.get(cell, []))):
            if (cell, name, inner) not in on_chains:
                raise CheckError(f"{module.name}: chain {inner} of {name} is on no chain")
    return chains


def stitch_lengths(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing stitch report {path}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"{path}: no chain lengths")
    return lengths


# HARNESS
def harness(top, chains, clocks, cycles, seed):
    count = len(chains)
    lengths = ", ".join(str(flops) for flops, _, _ in chains)
    invert = "".join(str(inversions % 2) for _, inversions, _ in reversed(chains))
    connections = []
    for name in top.port_order:
        direction, msb, lsb = top.ports[name]
        width = abs(msb - lsb) + 1 if msb is not None else 1
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif name in clocks:
            value = "clock"
        elif name in ("test_mode", "scan_en") or name.endswith("rst_n"):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    words = (count + 63) // 64
    ports = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_harness;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERT = {count}'b{invert};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] applied [CYCLES];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic [63:0] state = 64'd{seed};
  logic [64*{words}-1:0] pattern;

  {top.name} u_dut (
{ports}
  );

  function automatic logic [63:0] next_state(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    // clock gates take scan_en while the clock is low
    #20;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int word = 0; word < {words}; word++) begin
        state = next_state(state);
        pattern[64*word +: 64] = state;
      end
      scan_in = pattern[CHAINS-1:0];
      applied[cycle] = scan_in;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== (applied[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("RESULT chain %0d wrong %0d first %0d", chain, wrong[chain], first_wrong[chain]);
    end
    $display("RESULT done");
    $finish;
  end
endmodule
"""


# The build's compilers run in a session of their own, so that a time-out ends all of them.
def run_group(command, timeout, **streams):
    process = subprocess.Popen(command, start_new_session=True, **streams)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--level", required=True, help="top module of the run")
    arguments.add_argument("--netlist", action="append", required=True, help="netlist, repeated for each file")
    arguments.add_argument("--models", action="append", default=[], help="cell or macro model, repeated")
    arguments.add_argument("--clock", action="append", required=True, help="input that carries test_clk")
    arguments.add_argument("--stitch-report", help="stitch report whose chain lengths must match")
    arguments.add_argument("--work", required=True, help="folder for the harness and the build")
    arguments.add_argument("--jobs", type=int, default=4)
    arguments.add_argument("--seed", type=int, default=1)
    arguments.add_argument("--timeout", type=int, default=3600, help="seconds for build and run together")
    options = arguments.parse_args()

    try:
        return run(options)
    except CheckError as error:
        print(f"FAIL {options.level}: {error}")
        return 1


def run(options):
    started = time.time()
    modules = {}
    for path in options.netlist:
        modules.update(read_netlist(path))
    for path in options.models:
        if not os.path.isfile(path):
            raise CheckError(f"missing model {path}")
    if options.level not in modules:
        raise CheckError(f"no module {options.level} in the netlists")
    top = modules[options.level]
    for name in options.clock:
        if name not in top.ports:
            raise CheckError(f"{options.level} has no clock input {name}")

    # TRACE
    block_chains = {}
    blocks = {cell for cell, _, _ in top.instances if cell in modules}
    for block in sorted(blocks):
        block_chains[block] = trace_module(modules[block], modules, {})
    chains = trace_module(top, modules, block_chains)
    if options.stitch_report:
        for index, length in stitch_lengths(options.stitch_report).items():
            if index >= len(chains) or chains[index][0] != length:
                found = chains[index][0] if index < len(chains) else "none"
                raise CheckError(f"chain {index}: stitch report gives {length} flops, netlist {found}")

    # MODELS
    # Cells of the L and SL thresholds are simulated with the RVT model of the same function.
    defined = set(modules)
    for path in options.models:
        with open(path, errors="replace") as handle:
            defined |= {plain(name) for name in MODEL_MODULE.findall(handle.read())}
    used = set()
    for module in modules.values():
        used |= {cell for cell, _, _ in module.instances}
    missing = sorted({CELL_LINE.sub(r"\1R\2", cell + " ").strip() for cell in used} - defined)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells, first {missing[0]}")

    os.makedirs(options.work, exist_ok=True)
    sources = []
    for index, path in enumerate(options.netlist):
        with open(path) as handle:
            text = CELL_LINE.sub(r"\1R\2", handle.read())
        # Each partition is compiled once and instanced, which keeps the top's build within memory.
        for block in blocks:
            text = re.sub(rf"(module\s+{re.escape(block)}\s*\(.*?\);)", r"\1 /*verilator no_inline_module*/",
                          text, count=1, flags=re.S)
        target = os.path.join(options.work, f"netlist_{index}.v")
        with open(target, "w") as handle:
            handle.write(text)
        sources.append(target)

    longest = max(flops for flops, _, _ in chains)
    cycles = 2 * longest + 64
    harness_path = os.path.join(options.work, "scan_harness.sv")
    with open(harness_path, "w") as handle:
        handle.write(harness(top, chains, set(options.clock), cycles, options.seed * 2654435761 + 1))

    # BUILD
    build = ["verilator", "--binary", "--timing", "-j", str(options.jobs), "--top-module", "scan_harness",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
             "--Mdir", os.path.join(options.work, "obj"), "-o", "scan_harness",
             *options.models, *sources, harness_path]
    build_log = os.path.join(options.work, "build.log")
    with open(build_log, "w") as log:
        code = run_group(build, options.timeout, stdout=log, stderr=subprocess.STDOUT)
    if code is None:
        raise CheckError(f"build timed out after {options.timeout} s, see {build_log}")
    if code != 0:
        raise CheckError(f"build failed with exit code {code}, see {build_log}")
    built = time.time()

    # RUN
    # The two-state build cannot show an unknown value. Registers start random instead, so a bit that
    # depends on the start state cannot match the pattern by luck for long.
    executable = os.path.join(options.work, "obj", "scan_harness")
    run_log = os.path.join(options.work, "run.log")
    remaining = max(60, options.timeout - int(built - started))
    with open(run_log, "w") as log:
        code = run_group([executable, f"+verilator+seed+{options.seed}", "+verilator+rand+reset+2"], remaining,
                         stdout=log, stderr=subprocess.STDOUT)
    if code is None:
        raise CheckError(f"run timed out after {remaining} s")
    if code != 0:
        raise CheckError(f"run failed with exit code {code}, see {run_log}")
    with open(run_log) as log:
        output = log.read()

    # RESULTS
    reported = {}
    done = False
    for line in output.splitlines():
        match = re.fullmatch(r"RESULT chain (\d+) wrong (\d+) first (-?\d+)", line.strip())
        if match:
            reported[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif line.strip() == "RESULT done":
            done = True
    if not done or len(reported) != len(chains):
        raise CheckError(f"run gave {len(reported)} of {len(chains)} chain results, see {run_log}")

    failures = 0
    for index, (flops, inversions, latches) in enumerate(chains):
        wrong, first = reported[index]
        verdict = "PASS" if wrong == 0 else "FAIL"
        print(f"chain {index:2d}: {flops:5d} flops, {latches} lockup latches, {inversions:5d} inversions "
              f"({'inverting' if inversions % 2 else 'true'}), {verdict}")
        if wrong:
            failures += 1
            print(f"FAIL chain {index}: first wrong cycle {first}, {wrong} wrong of {cycles - flops} checked")
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss // 1024
    print(f"{options.level}: {len(chains) - failures} of {len(chains)} chains pass, {cycles} shift cycles, "
          f"parse and build {built - started:.0f} s, run {time.time() - built:.0f} s, peak child memory {memory} MB")
    if failures:
        print(f"FAIL {options.level}: {failures} chains wrong")
        return 1
    print(f"PASS {options.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
