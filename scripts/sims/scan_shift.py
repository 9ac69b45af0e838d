#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

FAIL = 1
ERROR = 2


class CheckFailed(Exception):
    pass


class CannotRun(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>.)
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if not tokens:
        raise CannotRun(f"{path}: no Verilog in the file")
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits = []
    if base == "b":
        bits = list(digits)
    elif base == "h":
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    width = int(size) if size else len(bits)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([fill] * max(0, width - len(bits)) + bits)[-width:]
    return [("const", bit.replace("?", "z")) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction) in declaration order
        self.ranges = {}           # name: (msb, lsb) or None
        self.directions = {}
        self.instances = []        # (master, name, {pin: [bits]})
        self.assigns = []          # (left bits, right bits)

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CannotRun(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CannotRun(f"{self.path}: expected '{expected}', read '{token[1]}' "
                            f"(token {self.position})")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                module = self.module()
                result[module.name] = module
            elif kind == "punct" and value == "`":
                self.skip_directive()
            else:
                raise CannotRun(f"{self.path}: '{value}' outside a module")
        return result

    def skip_directive(self):
        directive = self.take()[1]
        if directive in ("timescale",):
            while self.peek()[1] not in ("module", "`"):
                self.take()

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout"):
                    raise CannotRun(f"{self.path}: module {module.name} has an ANSI header, "
                                    "which the netlist reader does not take")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in DECLARATIONS:
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module, value)
            elif kind == "punct" and value == "`":
                self.skip_directive()
            else:
                raise CannotRun(f"{self.path}: module {module.name}: unexpected '{value}'")

    def declaration(self, module, keyword):
        span = None
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        if self.peek()[1] == "[":
            span = self.range()
        while True:
            name = self.take()[1]
            if keyword in ("input", "output", "inout"):
                module.ports.append((name, keyword))
                module.directions[name] = keyword
                module.ranges[name] = span
            elif name not in module.ranges:
                module.ranges[name] = span
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [(value, index) for index in range(msb, lsb + step, step)]
                self.take("]")
                return [(value, msb)]
            return module.bits(value)
        raise CannotRun(f"{self.path}: module {module.name}: unexpected '{value}' in an expression")

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise CannotRun(f"{self.path}: parameterized instance of {master} in {module.name}")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# CELL LIBRARY
# Cell pin directions come from the headers of the simulation models.
HEADER = re.compile(r"\bmodule\s+(\\?\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", re.S)
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire\b|reg\b)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"([A-Za-z_][A-Za-z0-9_$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][A-Za-z0-9_$]*)*)")


def model_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, header, body in HEADER.findall(text):
            directions = {}
            for direction, _, _, names in PORT_DECLARATION.findall(header + ";" + body):
                for port in re.split(r"\s*,\s*", names.strip()):
                    directions.setdefault(port, direction)
            pins[name] = directions
    return pins


def liberty_files():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CannotRun("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    folder = os.path.join(flow, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*")))
            if not found:
                raise CannotRun(f"no typical Liberty file for {group} {flavor} in {folder}")
            files.append(found[0])
    return files


def build_cell_models(work):
    os.makedirs(work, exist_ok=True)
    files = liberty_files()
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n" for path in files)
    stamp = hashlib.sha256(script.encode()).hexdigest()[:16]
    target = os.path.join(work, f"cells-{stamp}.v")
    if os.path.isfile(target):
        return target
    script += f"write_verilog -noattr {target}.part\n"
    script_path = os.path.join(work, "cells.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", script_path], os.path.join(work, "cells.log"), "yosys cell models")
    os.replace(target + ".part", target)
    return target


# Liberty leaves the clock gate out, and the physical-only cells have no Liberty at all.
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


def supplementary_models(work, masters, known, modules):
    text = ""
    pins = {}
    for master in sorted(masters):
        if master in known or master in modules:
            continue
        if master.startswith("ICG"):
            text += CLOCK_GATE_MODEL.format(name=master)
            pins[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        elif master.startswith(PHYSICAL_CELLS):
            text += f"module {master} ();\nendmodule\n"
            pins[master] = {}
    path = os.path.join(work, "extra_cells.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, pins


def load_design(netlists, models, work):
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CannotRun(f"module {name} is defined twice")
            modules[name] = module
    for path in models:
        if not os.path.isfile(path):
            raise CannotRun(f"no model {path}")

    cells = build_cell_models(work)
    known = model_pins([cells] + models)
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    extra, extra_pins = supplementary_models(work, masters, known, modules)
    known.update(extra_pins)
    missing = sorted(master for master in masters if master not in known and master not in modules)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing[:10])}")
    return Design(modules, known), cells, extra


# CELL CLASSES
def cell_class(master, pins):
    if "SI" in pins and "SE" in pins:
        return "scan_flop"
    if re.match(r"(DLL|DHL)", master):
        return "latch"
    if re.match(r"(DFF|SDF)", master):
        return "flop"
    if re.match(r"(BUF|HB)", master) and set(pins) == {"A", "Y"}:
        return "buffer"
    if re.match(r"(INV|CKINV)", master) and set(pins) == {"A", "Y"}:
        return "inverter"
    if master.startswith("ICG"):
        return "clock_gate"
    return "other"


class Design:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.views = {}
        self.chains = {}

    def pins_of(self, master):
        if master in self.modules:
            return self.modules[master].directions
        if master in self.cell_pins:
            return self.cell_pins[master]
        raise CannotRun(f"no model or netlist for cell {master}")

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]


class ModuleView:
    """Connectivity of one module, with nets joined through assign statements."""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CannotRun(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)
        self.inputs = {self.find(bit): name for name, direction in module.ports if direction == "input"
                       for bit in module.bits(name)}
        self.loads = {}
        self.drivers = {}
        self.classes = []
        for index, (master, name, pins) in enumerate(module.instances):
            directions = design.pins_of(master)
            self.classes.append(cell_class(master, directions))
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise CannotRun(f"{module.name}: pin {pin} of {name} is not a pin of {master}")
                port_bits = self.pin_bits(master, pin, len(bits))
                for port_bit, bit in zip(port_bits, bits):
                    if bit[0] == "const":
                        continue
                    net = self.find(bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((index, port_bit))
                    else:
                        self.drivers.setdefault(net, []).append((index, port_bit))

    def pin_bits(self, master, pin, width):
        if master in self.design.modules:
            bits = self.design.modules[master].bits(pin)
            if len(bits) != width:
                raise CannotRun(f"{self.module.name}: {width} bits on {master} port {pin} "
                                f"of {len(bits)}")
            return bits
        if width == 1:
            return [(pin, None)]
        return [(pin, index) for index in range(width - 1, -1, -1)]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            following = self.parent.get(bit, bit)
            self.parent[bit] = root
            bit = following
        return root

    def join(self, a, b):
        if a[0] == "const" or b[0] == "const":
            return
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def instance(self, index):
        return self.module.instances[index]

    def connection(self, index, pin, bit=None):
        master, name, pins = self.instance(index)
        bits = pins.get(pin)
        if not bits:
            return None
        position = 0
        if bit is not None:
            port_bits = self.pin_bits(master, pin, len(bits))
            position = port_bits.index((pin, bit))
        if bits[position][0] == "const":
            return bits[position]
        return self.find(bits[position])


def net_name(net):
    if net[0] == "const":
        return f"constant {net[1]}"
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


# CHAIN TRACE
class Chain:
    def __init__(self, index):
        self.index = index
        self.end = None
        self.flops = 0
        self.inverting = 0
        self.latches = 0
        self.buffers = 0
        self.elements = []        # (kind, instance name, detail) in shift order
        self.clocks = set()       # input ports of the module that clock the chain


def scan_successors(view, start):
    """Scan inputs reachable from a net through buffers and inverters, with the parity of the path."""
    module = view.module
    found = []
    pending = [(start, 0, 0)]
    seen = set()
    scan_outputs = {view.find(bit): bit[1] for bit in module.bits("scan_out")} \
        if "scan_out" in module.directions else {}
    while pending:
        net, parity, buffers = pending.pop()
        if (net, parity) in seen:
            continue
        seen.add((net, parity))
        if net in scan_outputs:
            found.append(("end", scan_outputs[net], parity, buffers))
        for index, (pin, bit) in view.loads.get(net, []):
            cell = view.classes[index]
            master = view.instance(index)[0]
            if cell == "scan_flop" and pin == "SI":
                found.append(("flop", index, parity, buffers))
            elif cell == "latch" and pin == "D":
                found.append(("latch", index, parity, buffers))
            elif master in view.design.modules and pin == "scan_in":
                found.append(("block", (index, bit), parity, buffers))
            elif cell in ("buffer", "inverter") and pin == "A":
                output = view.connection(index, "Y")
                if output is not None and output[0] != "const":
                    pending.append((output, parity ^ (cell == "inverter"), buffers + 1))
    return found


def clock_roots(view, net, cache):
    """Input ports of the module from which a clock net is driven through buffers and clock gates."""
    if net in cache:
        return cache[net]
    cache[net] = set()
    roots = set()
    if net[0] == "const":
        roots.add(f"constant {net[1]}")
    elif net in view.inputs:
        roots.add(view.inputs[net])
    else:
        drivers = view.drivers.get(net, [])
        if len(drivers) != 1:
            roots.add(f"{len(drivers)} drivers on {net_name(net)}")
        for index, (pin, _) in drivers:
            cell = view.classes[index]
            name = view.instance(index)[1]
            if cell in ("buffer", "inverter"):
                source = view.connection(index, "A")
            elif cell == "clock_gate":
                source = view.connection(index, "CLK")
            else:
                roots.add(f"{name}/{pin}")
                continue
            if source is None:
                roots.add(f"{name} unconnected")
            else:
                roots |= clock_roots(view, source, cache)
    cache[net] = roots
    return roots


def trace_module(design, name, allowed_non_scan):
    if name in design.chains:
        return design.chains[name]
    view = design.view(name)
    module = view.module
    for port in ("scan_in", "scan_out"):
        if port not in module.directions:
            raise CheckFailed(f"{name} has no {port} port")
    chain_count = len(module.bits("scan_in"))
    if len(module.bits("scan_out")) != chain_count:
        raise CheckFailed(f"{name}: scan_in and scan_out differ in width")

    for master in sorted({master for master, _, _ in module.instances if master in design.modules}):
        trace_module(design, master, allowed_non_scan)

    owner = {}
    used_blocks = {}
    clock_cache = {}
    chains = []
    problems = []
    for start_bit in module.bits("scan_in"):
        chain = Chain(start_bit[1] if start_bit[1] is not None else 0)
        chains.append(chain)
        net = view.find(start_bit)
        parity = 0
        where = f"port scan_in[{chain.index}]"
        try:
            for _ in range(len(module.instances) + 2):
                successors = scan_successors(view, net)
                if len(successors) != 1:
                    listed = ", ".join(describe(view, step) for step in successors[:6])
                    raise CheckFailed(f"{name} chain {chain.index}: {len(successors)} scan successors "
                                      f"after {where} (net {net_name(net)}){': ' + listed if listed else ''}")
                kind, target, path_parity, buffers = successors[0]
                parity ^= path_parity
                chain.buffers += buffers
                if kind == "end":
                    chain.end = target
                    break
                if kind == "block":
                    index, bit = target
                    master, instance_name, _ = view.instance(index)
                    if (index, bit) in used_blocks:
                        raise CheckFailed(f"{name} chain {chain.index}: {instance_name} chain {bit} "
                                          f"is already on chain {used_blocks[(index, bit)]}")
                    used_blocks[(index, bit)] = chain.index
                    inner = {inner.index: inner for inner in design.chains[master]}[bit]
                    chain.flops += inner.flops
                    chain.latches += inner.latches
                    chain.buffers += inner.buffers
                    chain.inverting += inner.inverting
                    parity ^= inner.parity
                    chain.elements.append(("block", instance_name, bit))
                    for port in inner.clocks:
                        source = view.connection(index, port)
                        if source is None:
                            chain.clocks.add(f"{instance_name}/{port} unconnected")
                        else:
                            chain.clocks |= clock_roots(view, source, clock_cache)
                    net = view.connection(index, "scan_out", inner.end)
                    where = f"{instance_name}/scan_out[{inner.end}]"
                    if net is None or net[0] == "const":
                        raise CheckFailed(f"{name} chain {chain.index}: {where} is unconnected")
                    continue
                master, instance_name, pins = view.instance(target)
                if target in owner:
                    raise CheckFailed(f"{name} chain {chain.index}: {instance_name} is reached again "
                                      f"(already on chain {owner[target]})")
                owner[target] = chain.index
                clock = view.connection(target, "CLK")
                if clock is None:
                    raise CheckFailed(f"{name}: {instance_name} has no clock")
                chain.clocks |= clock_roots(view, clock, clock_cache)
                if kind == "flop":
                    chain.flops += 1
                    output = "QN" if pins.get("QN") else "Q"
                    if output == "QN":
                        chain.inverting += 1
                        parity ^= 1
                else:
                    chain.latches += 1
                    output = "Q"
                chain.elements.append((kind, instance_name, output))
                net = view.connection(target, output)
                where = f"{instance_name}/{output}"
                if net is None or net[0] == "const":
                    raise CheckFailed(f"{name} chain {chain.index}: {where} is unconnected")
            else:
                raise CheckFailed(f"{name} chain {chain.index}: no end after every instance")
        except CheckFailed as problem:
            problems.append(str(problem))
            continue
        if chain.end != chain.index:
            problems.append(f"{name} chain {chain.index}: ends at scan_out[{chain.end}]")
        if chain.flops == 0:
            problems.append(f"{name} chain {chain.index}: holds no flop")
        if len(chain.clocks) != 1 or not all(module.directions.get(port) == "input" for port in chain.clocks):
            problems.append(f"{name} chain {chain.index}: clocked from {sorted(chain.clocks)}, "
                            "not from one clock port")
        chain.parity = parity

    # COVERAGE
    off_chain = [view.instance(index)[1] for index, cell in enumerate(view.classes)
                 if cell == "scan_flop" and index not in owner]
    if off_chain:
        problems.append(f"{name}: {len(off_chain)} scan flops on no chain, e.g. {', '.join(off_chain[:5])}")
    for index, (master, instance_name, _) in enumerate(module.instances):
        if master in design.modules:
            inner_count = len(design.modules[master].bits("scan_in"))
            for bit in range(inner_count):
                if (index, bit) not in used_blocks:
                    problems.append(f"{name}: chain {bit} of {instance_name} is on no chain")
    non_scan = [view.instance(index)[1] for index, cell in enumerate(view.classes)
                if (cell == "flop") or (cell == "latch" and index not in owner)]
    unexpected = [instance for instance in non_scan
                  if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in allowed_non_scan)]
    print(f"{name}: {len(non_scan)} flops and latches outside the chains, "
          f"{len(non_scan) - len(unexpected)} of them allowed")
    if unexpected:
        problems.append(f"{name}: {len(unexpected)} flops or latches without scan, "
                        f"e.g. {', '.join(unexpected[:5])}")
    if problems:
        raise CheckFailed("\n".join(problems))

    ordered = sorted(chains, key=lambda chain: chain.index)
    design.chains[name] = ordered
    return ordered


def describe(view, step):
    kind, target, _, _ = step
    if kind == "end":
        return f"port scan_out[{target}]"
    if kind == "block":
        return f"{view.instance(target[0])[1]}/scan_in[{target[1]}]"
    return f"{view.instance(target)[1]}/{'SI' if kind == 'flop' else 'D'}"


# SIMULATION
HARNESS = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = {chains};
  localparam integer CYCLES = {cycles};
  localparam integer LENGTH [0:CHAINS-1] = '{{{lengths}}};
  localparam bit INVERT [0:CHAINS-1] = '{{{inverts}}};

  reg clk;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  bit pattern [0:CHAINS-1][0:CYCLES-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer compared [0:CHAINS-1];

  initial begin
    clk = 1'b0;
    #5 clk = 1'b1;
    forever #5 clk = ~clk;
  end

  {top} dut (
{connections}
  );

  // PATTERN
  // A Galois LFSR for each chain gives runs of both values and every transition.
  initial begin : fill
    reg [31:0] state;
    integer chain;
    integer cycle;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 32'hACE1_0001 + 32'd7919 * chain;
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? (state >> 1) ^ 32'hA300_0000 : state >> 1;
      end
    end
  end

  // SHIFT
  // clk rises at 10n + 5 ns. At 10s + 1 ns, s rising edges have passed and clk is low, so that a
  // lockup latch in front of scan_out is open. scan_out is compared with the bit sent LENGTH
  // cycles before, and the next bit is driven.
  initial begin : shift
    integer chain;
    integer cycle;
    scan_in = '0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #10;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("CHAIN %0d length %0d compared %0d mismatches %0d first %0d",
               chain, LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    $display("SHIFT DONE %0d", CYCLES);
    $finish;
  end

endmodule
"""


def harness(module, chains, cycles, clocks, held_high):
    connections = []
    for port, direction in module.ports:
        width = len(module.bits(port))
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "clk"
        elif port in ("scan_en", "test_mode") or port in held_high:
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port} ({value})")
    return HARNESS.format(
        chains=len(chains),
        cycles=cycles,
        lengths=", ".join(str(chain.flops) for chain in chains),
        inverts=", ".join(f"1'b{chain.parity}" for chain in chains),
        top=module.name,
        connections=",\n".join(connections))


def run(command, log_path, what, timeout=None):
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not installed")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{what} timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-3000:]
        raise CannotRun(f"{what} failed with exit code {result.returncode} (log {log_path}):\n{tail}")
    return time.time() - started


def simulate(args, design, top, chains, files):
    module = design.modules[top]
    clocks = set()
    for chain in chains:
        clocks |= chain.clocks
    cycles = 2 * max(chain.flops for chain in chains) + args.margin
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(harness(module, chains, cycles, clocks, set(args.high)))

    # Each hardened block is verilated once as a block of its own. Flattened, the top's eight
    # partitions were still being verilated after 19 minutes; as blocks the build took 8.
    blocks = sorted(name for name in design.modules if name != top)
    config = os.path.join(args.work, "blocks.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for name in blocks:
            handle.write(f'hier_block -module "{name}"\n')

    model = os.path.join(args.work, "obj_dir")
    shutil.rmtree(model, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--Mdir", model,
               "--top-module", "scan_shift_tb", "-o", "scan_shift",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--output-split", "20000", "-O1", "-CFLAGS", "-O1",
               config, bench] + files + (["--hierarchical"] if blocks else [])
    seconds = run(command, os.path.join(args.work, "verilator.log"), "Verilator build",
                  timeout=args.timeout)
    print(f"FIGURE scan_shift_build_seconds {seconds:.0f}")

    log_path = os.path.join(args.work, "simulation.log")
    seconds = run([os.path.join(model, "scan_shift"), "+verilator+rand+reset+2",
                   f"+verilator+seed+{args.seed}"], log_path, "scan shift simulation",
                  timeout=args.timeout)
    print(f"FIGURE scan_shift_simulation_seconds {seconds:.0f}")
    with open(log_path) as log:
        lines = log.read().splitlines()

    results = {}
    done = False
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif re.match(rf"SHIFT DONE {cycles}$", line):
            done = True
    if not done or len(results) != len(chains):
        raise CannotRun(f"the simulation log {log_path} lacks its chain results")
    failed = []
    for position, chain in enumerate(chains):
        length, compared, mismatches, first = results[position]
        if compared < chain.flops + args.margin:
            raise CannotRun(f"chain {chain.index}: only {compared} bits compared")
        status = "flushed" if mismatches == 0 else f"{mismatches} mismatches from cycle {first}"
        print(f"chain {chain.index}: {compared} bits compared, {status}")
        if mismatches:
            failed.append(chain.index)
    if failed:
        raise CheckFailed(f"scan_out mismatches on chains {failed}")
    print(f"FIGURE scan_shift_cycles {cycles}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and flush it in simulation.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file; give the top's first and each hardened block's after it")
    parser.add_argument("--top", required=True, help="module whose chains are checked")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--non-scan", action="append", default=[],
                        help="instance name pattern of a flop that may stay outside the chains")
    parser.add_argument("--high", action="append", default=["rst_n", "presetn"],
                        help="input held high during shift (active-low resets)")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond twice the longest chain")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        started = time.time()
        design, cells, extra = load_design(args.netlist, args.model, args.work)
        if args.top not in design.modules:
            raise CannotRun(f"no module {args.top} in {args.netlist}")
        chains = trace_module(design, args.top, args.non_scan)
        print(f"FIGURE scan_trace_seconds {time.time() - started:.0f}")
        print("chain  flops  inverting  latches  buffers  clock")
        for chain in chains:
            print(f"{chain.index:5d}  {chain.flops:5d}  {chain.inverting:9d}  {chain.latches:7d}  "
                  f"{chain.buffers:7d}  {','.join(sorted(chain.clocks))}")
        with open(os.path.join(args.work, "chains.txt"), "w") as handle:
            for chain in chains:
                for kind, instance, detail in chain.elements:
                    handle.write(f"{chain.index} {kind} {instance} {detail}\n")
        for chain in chains:
            print(f"FIGURE scan_chain_{chain.index}_flops {chain.flops}")
        scan_flops = sum(chain.flops for chain in chains)
        print(f"FIGURE scan_flops {scan_flops}")
        if args.trace_only:
            print("SCAN-SHIFT TRACE PASS")
            return 0

        simulate(args, design, args.top, chains, [cells, extra] + args.model + args.netlist)
        print(f"FIGURE scan_shift_seconds {time.time() - started:.0f}")
        print("SCAN-SHIFT PASS")
        return 0
    except CheckFailed as problem:
        print(str(problem))
        print("SCAN-SHIFT FAIL")
        return FAIL
    except CannotRun as problem:
        print(str(problem))
        print("SCAN-SHIFT ERROR: the check could not run")
        return ERROR


if __name__ == "__main__":
    sys.exit(main())
