#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Icarus."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_VERILOG = "/opt/orfs/flow/platforms/asap7/verilog"
KIT_CELL_FILES = [
    "stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "stdcell/empty.v",
]
KIT_MACROS = ["fakeram_256x128.v"]
BENCH = os.path.join(ROOT, "tests", "cases", "scan_shift_tb.v")
STAGES = ["6_final.v", "6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")

# Flip-flop outputs are delayed in simulation. A zero-delay netlist with a
# buffered clock tree would otherwise let a flop see its neighbour's new value
# on the same edge.
FLOP_OUTPUT_DELAY_NS = 0.05


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped" and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value[1:]):
            kind, value = "name", value[1:]
        if kind not in ("space", "comment"):
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits += self.bits(port)
        return bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", 0, 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            fail(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            fail(f"{self.path}: expected '{expected}', found '{token[1]}' at offset {token[2]}")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            fail(f"{self.path}: expected a number, found '{token[1]}'")
        return int(token[1])

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                fail(f"{self.path}: expected 'module', found '{self.peek()[1]}'")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1], self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] != ",":
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def declared_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return (high, low)

    def statement(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bounds = self.declared_range()
            while True:
                name = self.take()[1]
                if bounds is not None:
                    module.ranges[name] = bounds
                if keyword != "wire":
                    module.directions[name] = keyword
                if self.take()[1] == ";":
                    break
        elif keyword == "assign":
            self.take()
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            if len(target) != len(source):
                fail(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            module.assigns += list(zip(target, source))
        else:
            self.instance(module)

    def instance(self, module):
        cell = self.take()
        if cell[0] != "name" and cell[0] != "escaped":
            fail(f"{self.path}: unexpected '{cell[1]}' at offset {cell[2]}")
        if self.peek()[1] == "#":
            fail(f"{self.path}: parameters on instance of {cell[1]} are not read")
        instance = Instance(cell[1], self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            opening = self.take("(")
            connection = [] if self.peek()[1] == ")" else self.expression(module)
            closing = self.take(")")
            instance.pins[pin] = connection
            instance.spans[pin] = (opening[3], closing[2])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        name = self.take()[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xXzZ" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return text, Parser(tokenize(text, path), path).modules()


# Cell views from the kit's models

def read_kit_models():
    models = {}
    paths = [os.path.join(KIT_VERILOG, name) for name in KIT_CELL_FILES + KIT_MACROS]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing kit model {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.DOTALL):
            ports = [port.strip() for port in (match.group(3) or "").replace("\n", " ").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", match.group(4), re.MULTILINE):
                names = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b", " ", declaration.group(2))
                for name in names.split(","):
                    if name.strip():
                        directions[name.strip()] = declaration.group(1)
            models[match.group(1)] = (ports, directions, path)
    return models


def kit_model_name(cell):
    match = CELL_SUFFIX.match(cell)
    return f"{match.group(1)}_ASAP7_75t_R" if match else cell


def cell_base(cell):
    match = CELL_SUFFIX.match(cell)
    return match.group(1) if match else cell


# Chain tracing

class Design:
    def __init__(self, modules, models):
        self.modules = {module.name: module for module in modules}
        self.models = models
        self.drivers = {}
        self.segments = {}

    def pin_direction(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin)
        model = self.models.get(kit_model_name(instance.cell))
        if model is None:
            fail(f"no model for cell {instance.cell} (instance {instance.name})")
        return model[1].get(pin)

    def pin_bits(self, instance, pin):
        connection = instance.pins[pin]
        if instance.cell in self.modules:
            names = self.modules[instance.cell].bits(pin)
            if len(names) != len(connection):
                fail(f"{instance.name}: {len(connection)} bits on pin {pin} of {len(names)}")
            return list(zip(names, connection))
        return [(pin, net) for net in connection]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            for pin in instance.pins:
                if self.pin_direction(instance, pin) != "output":
                    continue
                for pin_bit, net in self.pin_bits(instance, pin):
                    drivers.setdefault(net, []).append(("pin", instance, pin_bit))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append(("assign", source, None))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net):
        """Walk back from a net to an input port, through scan flops, buffers and inverters."""
        key = (module.name, net)
        if key in self.segments:
            return self.segments[key]
        inputs = set(module.port_bits("input"))
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        seen = set()
        while net not in inputs:
            where = f"{module.name}, {len(flops)} flops back from the output"
            if net in seen:
                fail(f"scan path loops at net {net} ({where})")
            seen.add(net)
            found = drivers.get(net, [])
            if net.startswith("1'b"):
                fail(f"scan path is tied to a constant ({where})")
            if not found:
                fail(f"net {net} has no driver ({where})")
            if len(found) > 1:
                fail(f"net {net} has {len(found)} drivers ({where})")
            kind, source, pin_bit = found[0]
            if kind == "assign":
                net = source
                continue
            instance = source
            base = cell_base(instance.cell)
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                inner_flops, inner_inversions, inner_input = self.trace(inner, pin_bit)
                flops = [(owner, flop, f"{instance.name}/{path}") for owner, flop, path in inner_flops] + flops
                inversions += inner_inversions
                net = dict((name, bit) for name, bit in self.pin_bits(instance, inner_input.split("[")[0]))[inner_input]
            elif base.startswith("SDF") and pin_bit == "QN":
                flops.insert(0, (module, instance, instance.name))
                inversions += 1
                net = self.single(instance, "SI", where)
            elif base.startswith(("BUF", "HB")) and pin_bit == "Y":
                net = self.single(instance, "A", where)
            elif base.startswith(("INV", "CKINV")) and pin_bit == "Y":
                inversions += 1
                net = self.single(instance, "A", where)
            else:
                fail(f"scan path passes through {instance.name} ({instance.cell}) pin {pin_bit} ({where})")
        self.segments[key] = (flops, inversions, net)
        return self.segments[key]

    @staticmethod
    def single(instance, pin, where):
        connection = instance.pins.get(pin, [])
        if len(connection) != 1:
            fail(f"pin {pin} of {instance.name} is unconnected ({where})")
        return connection[0]

    def chains(self, top):
        outputs = top.bits("scan_out")
        inputs = top.bits("scan_in")
        if "scan_out" not in top.directions or "scan_in" not in top.directions:
            fail(f"{top.name} has no scan_in and scan_out ports")
        if len(outputs) != len(inputs):
            fail(f"{top.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
        found = []
        for number, output in enumerate(reversed(outputs)):
            try:
                flops, inversions, start = self.trace(top, output)
            except CheckError as error:
                fail(f"chain {number} is broken: {error}")
            if start != f"scan_in[{number}]" and not (len(inputs) == 1 and start == "scan_in"):
                fail(f"chain {number} starts at {start}, not at scan_in[{number}]")
            if not flops:
                fail(f"chain {number} holds no scan flop")
            found.append((flops, inversions))
        return found

    def count_cells(self, module):
        counts = {}
        for instance in module.instances:
            if instance.cell in self.modules:
                for name, number in self.count_cells(self.modules[instance.cell]).items():
                    counts[name] = counts.get(name, 0) + number
            else:
                base = cell_base(instance.cell)
                kind = "scan" if base.startswith("SDF") else "other" if base.startswith(("DFF", "ASYNC")) else None
                if kind:
                    counts[kind] = counts.get(kind, 0) + 1
        return counts


# Netlist sources

def top_module(design, netlist):
    instantiated = {instance.cell for module in design.modules.values() for instance in module.instances}
    tops = [module for module in design.modules.values() if module.path == netlist and module.name not in instantiated]
    if len(tops) != 1:
        fail(f"{netlist} holds {len(tops)} top modules")
    return tops[0]


def newest_netlist(design):
    results = os.path.join(ROOT, "build", design, "results", "asap7", design)
    found = []
    if os.path.isdir(results):
        for variant in os.listdir(results):
            for stage in STAGES:
                path = os.path.join(results, variant, stage)
                if os.path.isfile(path):
                    found.append((os.path.getmtime(path), path))
    if not found:
        fail(f"no placed or later netlist of {design} under {results} ({', '.join(STAGES)})")
    return max(found)[1]


def verilog_of(source, work):
    if source.endswith(".v"):
        return source
    if not source.endswith(".odb"):
        fail(f"{source} is neither a Verilog netlist nor an odb database")
    name = os.path.basename(os.path.dirname(source)) + "_" + os.path.basename(source)[:-4]
    netlist = os.path.join(work, name + ".v")
    script = os.path.join(work, name + "_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{source}}}\nwrite_verilog {{{netlist}}}\n")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"time-out writing the netlist of {source}")
    if run.returncode != 0 or not os.path.isfile(netlist):
        fail(f"openroad could not write the netlist of {source}: {run.stdout[-400:]}{run.stderr[-400:]}")
    return netlist


# Bad inputs

def read_cut(path):
    keys = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            parts = line.split()
            if len(parts) != 2 or parts[0] not in ("chain", "flop", "pin"):
                fail(f"{path}:{number}: cannot read '{line}'")
            keys[parts[0]] = parts[1]
    for key in ("chain", "flop", "pin"):
        if key not in keys:
            fail(f"{path}: no {key} given")
    if keys["pin"] not in ("SI", "SE"):
        fail(f"{path}: pin must be SI or SE")
    return int(keys["chain"]), int(keys["flop"]), keys["pin"]


def apply_cut(cut, chains, texts):
    chain, position, pin = cut
    if chain >= len(chains) or not 1 <= position <= len(chains[chain][0]):
        fail(f"chain {chain} has no flop {position}")
    module, instance, path = chains[chain][0][position - 1]
    start, end = instance.spans[pin]
    text = texts[module.path]
    # An open scan input is left unconnected, and a scan enable is tied off
    replacement = "" if pin == "SI" else "1'b0"
    texts[module.path] = text[:start] + replacement + text[end:]
    print(f"scan-shift: cut {pin} of {path} (chain {chain}, flop {position})")


# Simulation

def write_cell_wrappers(design, path):
    used = set()
    for module in design.modules.values():
        for instance in module.instances:
            if instance.cell not in design.modules:
                used.add(instance.cell)
    lines = ["`timescale 1ns/1ps", ""]
    macros = []
    for cell in sorted(used):
        match = CELL_SUFFIX.match(cell)
        if not match:
            if cell not in design.models:
                fail(f"no model for cell {cell}")
            macros.append(cell)
            continue
        if match.group(2) == "R":
            fail(f"RVT cell {cell} is used, and only LVT and SLVT cells are wrapped")
        model = kit_model_name(cell)
        if model not in design.models:
            fail(f"the kit has no Verilog model for {cell} ({model})")
        ports, directions, _ = design.models[model]
        flop = match.group(1).startswith(("DFF", "SDF", "ASYNC"))
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"    {directions[port]} {port};")
        if ports:
            connections = []
            for port in ports:
                if flop and directions[port] == "output":
                    lines.append(f"    wire {port}_model;")
                    lines.append(f"    assign #{FLOP_OUTPUT_DELAY_NS} {port} = {port}_model;")
                    connections.append(f".{port}({port}_model)")
                else:
                    connections.append(f".{port}({port})")
            lines.append(f"    {model} u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return macros


def write_dut(top, chains, path):
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_dut (",
        "    input  wire clk,",
        "    input  wire scan_en,",
        f"    input  wire [{chains - 1}:0] scan_in,",
        f"    output wire [{chains - 1}:0] scan_out",
        ");",
        "",
        f"    {top.name} u_design (",
    ]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.bits(port))
        if port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"        .{port}({port})")
        elif direction != "input":
            connections.append(f"        .{port}()")
        elif re.search(r"(^|_)clk$", port):
            connections.append(f"        .{port}(clk)")
        elif re.search(r"(^|_)rst_n$", port):
            connections.append(f"        .{port}({{{width}{{1'b1}}}})")
        else:
            connections.append(f"        .{port}({{{width}{{1'b0}}}})")
    lines.append(",\n".join(connections))
    lines += ["    );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def simulate(design, top, chains, netlists, work, limit_seconds):
    table = os.path.join(work, "chains.hex")
    with open(table, "w") as handle:
        for flops, inversions in chains:
            handle.write(f"{len(flops):08x}\n{inversions % 2:08x}\n")
    wrappers = os.path.join(work, "cells.v")
    macros = write_cell_wrappers(design, wrappers)
    dut = os.path.join(work, "dut.v")
    write_dut(top, len(chains), dut)

    # Icarus cannot parse the edge-sensitive paths in the kit's SRAM models,
    # so run-time copies without their specify blocks are simulated.
    macro_files = []
    for macro in macros:
        source = design.models[macro][2]
        copy = os.path.join(work, os.path.basename(source))
        with open(source) as handle:
            text = handle.read()
        with open(copy, "w") as handle:
            handle.write(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.DOTALL | re.MULTILINE))
        macro_files.append(copy)

    kit_files = [os.path.join(KIT_VERILOG, name) for name in KIT_CELL_FILES]
    binary = os.path.join(work, "scan_shift.vvp")
    longest = max(len(flops) for flops, _ in chains)
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary,
               "-P", f"scan_shift_tb.CHAINS={len(chains)}", "-P", f"scan_shift_tb.LONGEST={longest}",
               BENCH, dut] + netlists + [wrappers] + macro_files + kit_files
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=limit_seconds)
    except subprocess.TimeoutExpired:
        fail(f"compile time-out after {limit_seconds} s")
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"compile error (see {work}/compile.log)")

    try:
        run = subprocess.run(["vvp", "-n", binary, f"+table={table}"], capture_output=True, text=True,
                             timeout=limit_seconds)
    except subprocess.TimeoutExpired:
        fail(f"simulation time-out after {limit_seconds} s")
    log = run.stdout + run.stderr
    with open(os.path.join(work, "scan_shift.log"), "w") as handle:
        handle.write(log)
    for line in log.splitlines():
        if line.startswith("SCAN"):
            print(line)
    if run.returncode != 0 or "SCAN FAIL" in log:
        fail(f"simulation failed (see {work}/scan_shift.log)")
    if not re.search(r"^SCAN PASS", log, re.MULTILINE):
        fail(f"no pass line in {work}/scan_shift.log")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("netlists", nargs="+",
                        help="the netlist to test, then those of its hard blocks: .v, .odb or a design name")
    parser.add_argument("--cut", help="description of one scan connection to cut in a copy")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not os.path.isfile(BENCH):
        fail(f"missing {BENCH}")

    sources = []
    for item in options.netlists:
        source = item if os.path.splitext(item)[1] in (".v", ".odb") else newest_netlist(item)
        if not os.path.isfile(source):
            fail(f"missing {source}")
        sources.append(os.path.abspath(source))
    label = os.path.splitext(os.path.basename(options.netlists[0]))[0]
    if options.cut:
        label += "_" + os.path.splitext(os.path.basename(options.cut))[0]
    work = os.path.join(options.work, label)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    netlists = [verilog_of(source, work) for source in sources]
    for source, netlist in zip(sources, netlists):
        print(f"scan-shift: {source}" + ("" if source == netlist else f" (written to {netlist})"))

    models = read_kit_models()
    texts = {}
    modules = []
    for netlist in netlists:
        text, found = read_netlist(netlist)
        texts[netlist] = text
        modules += found
    design = Design(modules, models)
    top = top_module(design, netlists[0])

    if options.cut:
        cut = read_cut(options.cut)
        apply_cut(cut, design.chains(top), texts)
        copies = []
        for netlist in netlists:
            copy = os.path.join(work, "cut_" + os.path.basename(netlist))
            with open(copy, "w") as handle:
                handle.write(texts[netlist])
            copies.append(copy)
        netlists = copies
        modules = []
        for netlist in netlists:
            modules += read_netlist(netlist)[1]
        design = Design(modules, models)
        top = design.modules[top.name]

    chains = design.chains(top)
    counts = design.count_cells(top)
    lengths = [len(flops) for flops, _ in chains]
    inverting = [inversions % 2 for _, inversions in chains]
    print(f"scan-shift: {top.name}, {len(chains)} chains, lengths {' '.join(map(str, lengths))}, "
          f"inverting {' '.join(map(str, inverting))}")
    print(f"scan-shift: {sum(lengths)} flops on chains, {counts.get('scan', 0)} scan flops, "
          f"{counts.get('other', 0)} other flops")
    if sum(lengths) != counts.get("scan", 0):
        fail(f"{counts.get('scan', 0) - sum(lengths)} scan flops are on no chain")

    simulate(design, top, chains, netlists, work, options.timeout)
    print("scan-shift: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan-shift: FAIL {error}", file=sys.stderr)
        sys.exit(1)
