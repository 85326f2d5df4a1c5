#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_check.py
# Scan shift simulation through every chain of a netlist
# -----------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import deque
from pathlib import Path

from xstate_check import (BUILD, CANNOT_RUN, FAIL, PASS, PROJECT_ROOT, CannotRun,
                          cell_models, compile_and_run, kit_root, require_file, require_tools)

SHIFT_PERIOD_NS = 40.0
SHIFT_TIMEOUT = 3600
EXTRA_BITS = 16
PATTERN_HEAD = "00110101"

SCAN_INPUT = "scan_in"
SCAN_OUTPUT = "scan_out"
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"

BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")

REPORT_LINE = re.compile(r"Scan chain (\S+) -> (\S+) on (\S+): (\d+) flops")


# -----------------------------------------------------------------------------
# Structural Verilog
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)


def tokenize(text):
    text = COMMENTS.sub(" ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CannotRun(f"unparsed netlist text near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    if position != len(text):
        raise CannotRun(f"unparsed netlist text near: {text[position:position + 40]!r}")
    return tokens


def constant_bits(literal):
    literal = literal.replace(" ", "").replace("_", "")
    if "'" not in literal:
        return ["'" + bit for bit in format(int(literal), "032b")]
    width, value = literal.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:]
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if size is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * size if digit in "xXzZ?" else format(int(digit, 16), f"0{size}b")
                       for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise CannotRun("netlist ends early")
        if expected is not None and token[1] != expected:
            raise CannotRun(f"netlist: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, ansi=True)
                    continue
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind, ansi=False):
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                if ansi:
                    module.ports.append(name)
            if bounds is not None:
                module.ranges[name] = bounds
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((module.bits_of(name), self.expression(module)))
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                break
            self.take(",")
        if not ansi:
            self.take(";")

    def statement(self, module):
        value = self.peek()[1]
        if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            self.take()
            self.declaration(module, value)
        elif value == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                module.assigns.append((left, right))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        else:
            self.instance(module)

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = self.take()
        self.take("(")
        connections = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                connections[position] = self.expression(module)
            position += 1
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits_of(value)


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(tokenize(require_file(path).read_text())).modules())
    return modules


def library_directions(paths):
    """Pin directions of kit cells and macros, from their Verilog models."""
    directions = {}
    for path in paths:
        for module in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule", path.read_text(),
                                  re.MULTILINE | re.DOTALL):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\b([^;]*);", module.group(),
                                          re.MULTILINE):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name not in ("wire", "reg"):
                        pins[name] = kind
            directions[module.group(1)] = pins
    return directions


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Nets:
    """Bits joined by assign statements, with the loads and drivers of each net."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(reversed(left), reversed(right)):
                self.join(a, b)
        self.loads = {}
        self.outputs = {}
        for position, (cell, name, connections) in enumerate(module.instances):
            pins = self.pin_directions(cell, modules, cells)
            for pin, bits in connections.items():
                pin_bits = self.pin_bits(cell, pin, len(bits), modules)
                for pin_bit, bit in zip(reversed(pin_bits), reversed(bits)):
                    if bit.startswith("'"):
                        continue
                    root = self.find(bit)
                    direction = pins.get(pin)
                    if direction == "output":
                        self.outputs[(position, pin_bit)] = root
                    else:
                        self.loads.setdefault(root, []).append((position, pin, pin_bit))

    @staticmethod
    def pin_directions(cell, modules, cells):
        if cell in modules:
            return modules[cell].direction
        return cells.get(cell, {})

    @staticmethod
    def pin_bits(cell, pin, width, modules):
        if cell in modules and isinstance(pin, str):
            return modules[cell].bits_of(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        if a.startswith("'") or b.startswith("'"):
            return
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.parent[root_a] = root_b


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

class BrokenChain(Exception):
    pass


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.nets = {}

    def nets_of(self, name):
        if name not in self.nets:
            self.nets[name] = Nets(self.modules[name], self.modules, self.cells)
        return self.nets[name]

    def is_scan_flop(self, cell):
        pins = self.cells.get(cell, {})
        return pins.get("SCD") == "input" and pins.get("SCE") == "input" and "Q" in pins

    def next_stage(self, module_name, seeds):
        """Follow nets through buffers and inverters to the next scan input."""
        module = self.modules[module_name]
        nets = self.nets_of(module_name)
        scan_outputs = {nets.find(bit): bit for bit in module.bits_of(SCAN_OUTPUT)}
        hits = []
        queue = deque(seeds)
        seen = set()
        while queue:
            net, inverted = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outputs:
                hits.append(("port", scan_outputs[net], inverted))
            for position, pin, pin_bit in nets.loads.get(net, []):
                cell, name, _ = module.instances[position]
                if self.is_scan_flop(cell) and pin == "SCD":
                    hits.append(("flop", position, inverted))
                elif cell in self.modules and pin == SCAN_INPUT:
                    hits.append(("block", (position, pin_bit), inverted))
                elif BUFFER_CELL.match(cell) and pin == "A":
                    output = nets.outputs.get((position, "X"))
                    if output is not None:
                        queue.append((output, inverted))
                elif INVERTER_CELL.match(cell) and pin == "A":
                    output = nets.outputs.get((position, "Y"))
                    if output is not None:
                        queue.append((output, not inverted))
        return hits

    def trace(self, module_name, start_bit, prefix=""):
        """Flops from a scan input bit to the scan output it reaches."""
        module = self.modules[module_name]
        nets = self.nets_of(module_name)
        seeds = [(nets.find(start_bit), False)]
        flops = []
        visited = set()
        while True:
            hits = self.next_stage(module_name, seeds)
            where = f"{prefix}{flops[-1]}" if flops else f"{prefix}{start_bit}"
            if not hits:
                raise BrokenChain(f"broken after {len(flops)} flops: nothing is fed from {where}")
            if len(hits) > 1:
                raise BrokenChain(f"forks after {len(flops)} flops at {where}")
            kind, target, inverted = hits[0]
            if kind == "port":
                return flops, target, inverted
            if kind == "flop":
                if target in visited:
                    raise BrokenChain(f"loops back to {module.instances[target][1]}")
                visited.add(target)
                flops.append(module.instances[target][1])
                seeds = []
                for pin, flip in (("Q", False), ("Q_N", True)):
                    output = nets.outputs.get((target, pin))
                    if output is not None:
                        seeds.append((output, inverted != flip))
                continue
            position, pin_bit = target
            cell, name, _ = module.instances[position]
            inner, out_bit, inner_inverted = self.trace(cell, pin_bit, f"{prefix}{name}/")
            flops += [f"{name}/{flop}" for flop in inner]
            output = nets.outputs.get((position, out_bit))
            if output is None:
                raise BrokenChain(f"{prefix}{name} {out_bit} is not connected")
            seeds = [(output, inverted != inner_inverted)]


def trace_chains(tracer, top):
    module = tracer.modules[top]
    if module.direction.get(SCAN_INPUT) != "input" or module.direction.get(SCAN_OUTPUT) != "output":
        raise CannotRun(f"{top} has no {SCAN_INPUT} and {SCAN_OUTPUT} ports")
    chains = []
    for bit in reversed(module.bits_of(SCAN_INPUT)):
        chain = {"in": bit, "out": None, "flops": [], "inverted": False, "problem": None}
        try:
            chain["flops"], chain["out"], chain["inverted"] = tracer.trace(top, bit)
            if not chain["flops"]:
                chain["problem"] = "FAIL: no flop between the ports"
        except BrokenChain as problem:
            chain["problem"] = f"FAIL: {problem}"
        chains.append(chain)
    return chains


# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

def prbs(length, seed=0x2A5B):
    """PRBS15 bits, x^15 + x^14 + 1."""
    state = seed
    bits = []
    for _ in range(length):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(str(bit))
    return "".join(bits)


def shift_pattern(length):
    total = length + EXTRA_BITS
    return (PATTERN_HEAD + prbs(total))[:total]


def bench_text(module, clocks, held_high, width, cycles):
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire  [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] stimulus [0:{cycles}];",
    ]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines += ["", f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width_of = len(module.bits_of(port))
        if port in (SCAN_INPUT, SCAN_OUTPUT) or port in clocks:
            connections.append(f"    .{port} ({port})")
        elif direction == "output":
            connections.append(f"    .{port} ()")
        elif port in (SCAN_ENABLE, TEST_MODE) or port in held_high:
            connections.append(f"    .{port} ({{{width_of}{{1'b1}}}})")
        else:
            connections.append(f"    .{port} ({{{width_of}{{1'b0}}}})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    for clock in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};")
    lines += [
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        "    scan_in = stimulus[0];",
        f"    for (int cycle = 1; cycle <= {cycles}; cycle++) begin",
        f"      @(posedge {clocks[0]});",
        f"      #{SHIFT_PERIOD_NS / 4};",
        '      $display("shift %0d %b", cycle, scan_out);',
        "      scan_in = stimulus[cycle];",
        "    end",
        '    $display("shift end");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def simulate(modules, top, chains, sources, macros, clocks, held_high, work, q_delay=True):
    module = modules[top]
    missing = [clock for clock in clocks if module.direction.get(clock) != "input"]
    if missing:
        raise CannotRun(f"{top} has no clock input {', '.join(missing)}")
    input_bits = module.bits_of(SCAN_INPUT)
    output_bits = module.bits_of(SCAN_OUTPUT)
    width = len(input_bits)
    if len(output_bits) != width:
        raise CannotRun(f"{top} has {width} scan inputs and {len(output_bits)} scan outputs")

    simulated = [chain for chain in chains if chain["length"]]
    if not simulated:
        raise CannotRun("no chain with a known length to simulate")
    cycles = max(2 * chain["length"] + EXTRA_BITS for chain in simulated)
    stimulus = [["0"] * width for _ in range(cycles + 1)]
    for chain in simulated:
        chain["pattern"] = shift_pattern(chain["length"])
        column = input_bits.index(chain["in"])
        for cycle, bit in enumerate(chain["pattern"]):
            stimulus[cycle][column] = bit

    work.mkdir(parents=True, exist_ok=True)
    (work / "stimulus.mem").write_text("".join("".join(row) + "\n" for row in stimulus))
    bench = work / "scan_shift_tb.sv"
    bench.write_text(bench_text(module, clocks, held_high, width, cycles))

    library = sram_models(macros, modules) + cell_models(work, q_delay)
    output = compile_and_run(work, f"{top}_scan", "scan_shift_tb", [bench] + list(sources) + library,
                             timeout=SHIFT_TIMEOUT)

    samples = {}
    ended = False
    for line in output.splitlines():
        if line == "shift end":
            ended = True
        elif line.startswith("shift "):
            match = re.match(r"^shift (\d+) ([01xXzZ]+)$", line)
            if not match or len(match.group(2)) != width:
                raise CannotRun(f"unparsed bench line: {line}")
            samples[int(match.group(1))] = match.group(2).lower()
    if not ended or len(samples) != cycles:
        raise CannotRun("shift simulation did not reach its end")

    for chain in simulated:
        column = output_bits.index(chain["out"]) if chain["out"] else None
        chain["shift"] = compare(chain, samples, column, cycles)


def compare(chain, samples, column, cycles):
    # The resets are held inactive, so every flop starts unknown and the scan
    # output must stay unknown until the first bit arrives. A known bit before
    # that shows a chain shorter than traced.
    if column is None:
        return "not simulated: no scan output reached"
    length = chain["length"]
    pattern = chain["pattern"]
    for cycle in range(1, cycles + 1):
        value = samples[cycle][column]
        if cycle < length:
            if value in "01":
                return f"FAIL: known bit {value} at cycle {cycle}, before the chain length"
            continue
        offset = cycle - length
        if offset >= len(pattern):
            break
        expected = pattern[offset]
        if chain["inverted"]:
            expected = "1" if expected == "0" else "0"
        if value != expected:
            return f"FAIL: cycle {cycle} gave {value}, expected bit {offset} = {expected}"
    return f"pass, {len(pattern)} bits"


def sram_models(macros, modules):
    verilog = kit_root() / "sg13g2_sram" / "verilog"
    used = sorted(name for name in {cell for module in modules.values() for cell, _, _ in module.instances}
                  | set(macros) if name.startswith("RM_IHPSG13"))
    files = [require_file(verilog / f"{name}.v") for name in used]
    if files:
        files.append(require_file(verilog / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return files


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def netlist_from_database(database, work, index):
    require_tools("openroad")
    work.mkdir(parents=True, exist_ok=True)
    stem = f"netlist{index}_{database.stem}"
    netlist = work / f"{stem}.v"
    script = work / f"{stem}_write.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=900)
    (work / f"{stem}_write.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise CannotRun(f"openroad could not write a netlist from {database}")
    return netlist


def read_report(path):
    lengths = {}
    for line in require_file(path).read_text().splitlines():
        match = REPORT_LINE.search(line)
        if match:
            lengths[match.group(1)] = (match.group(2), int(match.group(4)))
    if not lengths:
        raise CannotRun(f"no scan chain lines in {path}")
    return lengths


def design_ports(top):
    path = PROJECT_ROOT / "designs" / f"{top}.json"
    if not path.is_file():
        return None, None, []
    data = json.loads(path.read_text())
    clocks = [clock["port"] for clock in data["clocks"]]
    resets = [data["reset"]] + data.get("more_resets", [])
    held = [reset["port"] for reset in resets if reset.get("active") == "low"]
    return clocks, held, data.get("macros", [])


def root_module(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise CannotRun(f"cannot tell the top module among {', '.join(sorted(roots))}; give --top")
    return roots[0]


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def run_check(netlists, work, top=None, reports=(), clocks=None, held_high=None, expected=None,
              q_delay=True):
    """Trace and shift every chain; returns the chains, each with its verdict."""
    sources = []
    for index, path in enumerate(netlists):
        path = require_file(path).resolve()
        sources.append(netlist_from_database(path, work, index) if path.suffix == ".odb" else path)
    modules = read_netlists(sources)
    top = top or root_module(modules)
    if top not in modules:
        raise CannotRun(f"no module {top} in the netlists")
    undefined = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                        if cell.startswith("dfp_") and cell not in modules})
    if undefined:
        raise CannotRun(f"no netlist for {', '.join(undefined)}")

    design_clocks, design_held, macros = design_ports(top)
    clocks = clocks or design_clocks or ["clk"]
    held_high = held_high if held_high is not None else (design_held or ["rst_n"])

    # Trace
    verilog = kit_root() / "sg13g2_stdcell" / "verilog"
    library = [require_file(verilog / "sg13g2_stdcell.v")] + sram_models(macros, modules)
    tracer = Tracer(modules, library_directions(library))
    chains = trace_chains(tracer, top)
    if expected is not None and len(chains) != expected:
        raise CannotRun(f"{top} has {len(chains)} scan inputs, {expected} expected")

    # Lengths from the flow's report
    reported = {}
    for path in reports:
        reported.update(read_report(path))
    for chain in chains:
        chain["length"] = len(chain["flops"]) if chain["problem"] is None else None
        chain["reported"] = None
        chain["shift"] = "not simulated"
        if chain["in"] in reported:
            out_bit, length = reported[chain["in"]]
            chain["reported"] = length
            if chain["length"] is None:
                chain["length"], chain["out"] = length, out_bit
    if reports and not any(chain["reported"] for chain in chains):
        raise CannotRun("the scan report names none of the traced chains")

    simulate(modules, top, chains, sources, macros, clocks, held_high, work, q_delay)

    # Results
    scan_flops, plain_flops = flop_counts(tracer, top)
    on_chains = sum(len(chain["flops"]) for chain in chains)
    print(f"{top}: {len(chains)} chains, shifted at {SHIFT_PERIOD_NS:g} ns with "
          f"{SCAN_ENABLE} and {TEST_MODE} at 1")
    print(f"  {'scan in':<14}{'scan out':<14}{'flops':>7}{'report':>8}  result")
    for chain in chains:
        traced = "-" if chain["problem"] else len(chain["flops"])
        report = "-" if chain["reported"] is None else chain["reported"]
        notes = [chain["shift"]]
        if chain["problem"]:
            notes.append(chain["problem"])
        elif chain["reported"] is not None and chain["reported"] != traced:
            notes.append(f"FAIL: the report gives {chain['reported']} flops")
        if chain["inverted"]:
            notes.append("inverting")
        print(f"  {chain['in']:<14}{chain['out'] or '-':<14}{traced!s:>7}{report!s:>8}  " + "; ".join(notes))
    print(f"  scan flops {scan_flops}, on the traced chains {on_chains}, flops without scan {plain_flops}")
    return chains


def chain_fails(chain):
    return bool(chain["problem"]) or not chain["shift"].startswith("pass") or (
        chain["reported"] is not None and chain["reported"] != chain["length"])


def flop_counts(tracer, name):
    """Scan flops and flops without scan in a module and the blocks below it."""
    scan = plain = 0
    for cell, _, _ in tracer.modules[name].instances:
        if cell in tracer.modules:
            inner_scan, inner_plain = flop_counts(tracer, cell)
            scan += inner_scan
            plain += inner_plain
        elif tracer.is_scan_flop(cell):
            scan += 1
        elif {"CLK", "Q"} <= set(tracer.cells.get(cell, {})):
            plain += 1
    return scan, plain


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# Chain 0 alternates between the root clock and a leaf behind four buffers,
# where the kit's models as shipped lose a bit. Chain 1 runs behind a clock
# gate that only scan_en opens. Names follow the flow's netlists.
SELFTEST_NETLIST = r"""
module selftest_block (clk, rst_n, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] data_in;
 output data_out;
 wire [3:0] clk_trunk;
 wire clk_gated;
 wire gate_off;
 wire reset_high;
 wire hold_net;
 wire delay_net;
 wire pair_middle;
 wire pair_out;
 wire \chain0_q[0] ;
 wire \chain0_q[1] ;
 wire \chain0_q[2] ;
 wire \chain0_q[3] ;
 wire \chain0_q[4] ;
 wire \chain0_q[5] ;
 wire [4:0] chain1_q;
 wire [4:0] chain1_qn;

 sg13g2_buf_8 clock_buffer0 (.X(clk_trunk[0]), .A(clk));
 sg13g2_buf_8 clock_buffer1 (.X(clk_trunk[1]), .A(clk_trunk[0]));
 sg13g2_buf_8 clock_buffer2 (.X(clk_trunk[2]), .A(clk_trunk[1]));
 sg13g2_buf_8 clock_buffer3 (.X(clk_trunk[3]), .A(clk_trunk[2]));
 sg13g2_tielo gate_tie (.L_LO(gate_off));
 sg13g2_tiehi reset_tie (.L_HI(reset_high));
 sg13g2_slgcp_1 clock_gate (.GCLK(clk_gated), .GATE(gate_off), .CLK(clk), .SCE(scan_en));

 sg13g2_sdfrbpq_1 \chain0_reg[0]$_DFF_PN0_  (.Q(\chain0_q[0] ), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(data_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_reg[1]$_DFF_PN0_  (.Q(\chain0_q[1] ), .CLK(clk_trunk[3]), .RESET_B(rst_n), .SCD(\chain0_q[0] ), .D(\chain0_q[0] ), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_reg[2]$_DFF_PN0_  (.Q(\chain0_q[2] ), .CLK(clk), .RESET_B(rst_n), .SCD(\chain0_q[1] ), .D(\chain0_q[1] ), .SCE(scan_en));
 sg13g2_buf_2 hold_buffer (.X(hold_net), .A(\chain0_q[2] ));
 sg13g2_sdfrbpq_1 \chain0_reg[3]$_DFF_PN0_  (.Q(\chain0_q[3] ), .CLK(clk_trunk[3]), .RESET_B(rst_n), .SCD(hold_net), .D(\chain0_q[2] ), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_reg[4]$_DFF_PN0_  (.Q(\chain0_q[4] ), .CLK(clk), .RESET_B(rst_n), .SCD(\chain0_q[3] ), .D(\chain0_q[3] ), .SCE(scan_en));
 sg13g2_dlygate4sd3_1 delay_cell (.X(delay_net), .A(\chain0_q[4] ));
 sg13g2_sdfrbpq_1 \chain0_reg[5]$_DFF_PN0_  (.Q(\chain0_q[5] ), .CLK(clk_trunk[3]), .RESET_B(rst_n), .SCD(delay_net), .D(\chain0_q[4] ), .SCE(scan_en));
 assign scan_out[0] = \chain0_q[5] ;

 sg13g2_sdfrbp_1 \chain1_reg[0]$_DFF_PN0_  (.Q(chain1_q[0]), .Q_N(chain1_qn[0]), .CLK(clk_gated), .RESET_B(rst_n), .SCD(scan_in[1]), .D(data_in[1]), .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain1_reg[1]$_DFF_PN0_  (.Q(chain1_q[1]), .Q_N(chain1_qn[1]), .CLK(clk_gated), .RESET_B(rst_n), .SCD(chain1_q[0]), .D(data_in[1]), .SCE(scan_en));
 sg13g2_inv_1 pair_first (.Y(pair_middle), .A(chain1_q[1]));
 sg13g2_inv_2 pair_second (.Y(pair_out), .A(pair_middle));
 sg13g2_sdfrbp_1 \chain1_reg[2]$_DFF_PN0_  (.Q(chain1_q[2]), .Q_N(chain1_qn[2]), .CLK(clk_gated), .RESET_B(rst_n), .SCD(pair_out), .D(data_in[1]), .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain1_reg[3]$_DFF_PN0_  (.Q(chain1_q[3]), .Q_N(chain1_qn[3]), .CLK(clk_gated), .RESET_B(rst_n), .SCD(chain1_q[2]), .D(data_in[1]), .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain1_reg[4]$_DFF_PN0_  (.Q(chain1_q[4]), .Q_N(chain1_qn[4]), .CLK(clk_gated), .RESET_B(reset_high), .SCD(chain1_q[3]), .D(data_in[1]), .SCE(scan_en));
 sg13g2_buf_1 out_buffer (.X(scan_out[1]), .A(chain1_q[4]));
 sg13g2_xor2_1 data_xor (.X(data_out), .A(\chain0_q[5] ), .B(chain1_qn[3]));
endmodule

module selftest_top (clk, hclk, rst_n, hresetn, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input [1:0] data_in;
 output data_out;
 wire block_scan_out;
 wire [3:0] top_q;

 selftest_block u_block (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[1:0]), .scan_out({block_scan_out, scan_out[0]}), .data_in(data_in), .data_out(data_out));
 sg13g2_buf_4 block_out_buffer (.X(scan_out[1]), .A(block_scan_out));

 sg13g2_sdfrbpq_1 \top_reg[0]$_DFF_PN0_  (.Q(top_q[0]), .CLK(hclk), .RESET_B(hresetn), .SCD(scan_in[2]), .D(data_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_reg[1]$_DFF_PN0_  (.Q(top_q[1]), .CLK(hclk), .RESET_B(hresetn), .SCD(top_q[0]), .D(data_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_reg[2]$_DFF_PN0_  (.Q(top_q[2]), .CLK(hclk), .RESET_B(hresetn), .SCD(top_q[1]), .D(data_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_reg[3]$_DFF_PN0_  (.Q(top_q[3]), .CLK(hclk), .RESET_B(hresetn), .SCD(top_q[2]), .D(data_in[0]), .SCE(scan_en));
 assign scan_out[2] = top_q[3];
endmodule
"""

SELFTEST_LENGTHS = {"scan_in[0]": 6, "scan_in[1]": 5, "scan_in[2]": 4}


# Each fault is (label, pattern, replacement, chain expected to fail).
SELFTEST_FAULTS = [
    ("scan input of chain0_reg[2] cut",
     r"(\\chain0_reg\[2\]\$_DFF_PN0_ .*?\.SCD\()[^)]*(\))", r"\1\2", "scan_in[0]"),
    ("scan enable of top_reg[1] tied low",
     r"(\\top_reg\[1\]\$_DFF_PN0_ .*?\.SCE\()[^)]*(\))", r"\g<1>1'b0\2", "scan_in[2]"),
]


def selftest(work):
    text, lengths = SELFTEST_NETLIST.lstrip(), SELFTEST_LENGTHS
    root = work / "selftest"
    if root.exists():
        shutil.rmtree(root)
    root.mkdir(parents=True)
    netlist = root / "selftest.v"
    netlist.write_text(text)
    report = root / "selftest_scan.log"
    report.write_text("".join(f"Scan chain {port} -> {port.replace(SCAN_INPUT, SCAN_OUTPUT)} on clk: "
                              f"{length} flops\n" for port, length in lengths.items()))
    options = {"top": "selftest_top", "reports": [report], "clocks": ["clk", "hclk"],
               "held_high": ["rst_n", "hresetn"]}

    def expect(label, netlist, failing, **extra):
        print(f"self-test: {label}, {netlist.name}")
        chains = run_check([netlist], root / re.sub(r"\W+", "_", label).strip("_"), **options, **extra)
        flagged = [chain["in"] for chain in chains if chain_fails(chain)]
        if failing is None:
            good = not flagged and {chain["in"]: chain["length"] for chain in chains} == lengths
            print(f"self-test: {label}: " + ("passed as expected" if good else f"failed on {flagged}"))
        else:
            good = flagged == [failing]
            print(f"self-test: {label}: " + (f"{failing} failed as expected" if good
                                              else f"expected {failing} alone to fail, got {flagged}"))
        return good

    results = [expect("clean netlist", netlist, None)]
    for label, pattern, replacement, failing in SELFTEST_FAULTS:
        faulty_text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CannotRun(f"self-test fault '{label}' not applicable")
        faulty = root / (re.sub(r"\W+", "_", label).strip("_") + ".v")
        faulty.write_text(faulty_text)
        results.append(expect(label, faulty, failing))

    # The clean netlist again, on the kit's models as shipped
    results.append(expect("clean netlist without the Q delay", netlist, "scan_in[0]", q_delay=False))
    return all(results)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", action="append", type=Path, default=[],
                        help="netlist (.v) or placed database (.odb), repeatable")
    parser.add_argument("--top", help="top module, the netlists' root when not given")
    parser.add_argument("--report", action="append", type=Path, default=[],
                        help="flow log with the top's 'Scan chain' lines, repeatable")
    parser.add_argument("--chains", type=int, help="number of chains expected")
    parser.add_argument("--clock", action="append", help="clock input, repeatable")
    parser.add_argument("--hold-high", action="append", help="input held at 1, repeatable")
    parser.add_argument("--work", type=Path, default=BUILD / "ownsim" / "scan")
    parser.add_argument("--selftest", action="store_true",
                        help="check a generated netlist, clean and with faults")
    args = parser.parse_args()

    try:
        if args.selftest:
            passed = selftest(args.work.resolve())
            print("scan self-test " + ("PASSED" if passed else "FAILED"))
            return PASS if passed else FAIL
        if not args.netlist:
            raise CannotRun("no netlist given")
        chains = run_check(args.netlist, args.work.resolve(), args.top, args.report, args.clock,
                           args.hold_high, args.chains)
    except CannotRun as problem:
        print(f"scan check CANNOT RUN: {problem}")
        return CANNOT_RUN

    failed = [chain["in"] for chain in chains if chain_fails(chain)]
    if failed:
        print(f"scan check FAILED: {len(failed)} of {len(chains)} chains ({', '.join(failed)})")
        return FAIL
    print(f"scan check PASSED: {len(chains)} chains")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
