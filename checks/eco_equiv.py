#!/usr/bin/env python3
"""Test-mode equivalence of revision 1.1"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_PADS = (0, 7, 26, 45)
CHANNELS = 64
ID_REGISTERS = ("u_core.u_regs.rdata_q[0]_reg", "u_core.u_regs.rdata_q[1]_reg")
PHYSICAL = re.compile(r"^(bondpad_|sg13g2_Corner|sg13g2_Filler\d)")
MACRO = re.compile(r"^RM_IHPSG13_")


class CheckError(Exception):
    pass


def say(text):
    print(f"eco-equiv: {text}", flush=True)


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,\n]|[^\s(){};:,"]+')


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    if not path.is_file():
        raise CheckError(f"no Liberty file {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text) + ["\n"]
    stack = [Group("root", [])]
    index = 0
    while index < len(tokens) - 1:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path.name}: unbalanced groups")
            stack.pop()
            index += 1
            continue
        if token in (";", "\n"):
            index += 1
            continue
        follow = tokens[index + 1]

        # Read a simple attribute, which ends at a semicolon or at the end of its line
        if follow == ":":
            end = index + 2
            while tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1].attrs[token] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end
        elif follow == "(":
            end = tokens.index(")", index + 2)
            args, current = [], []
            for value in tokens[index + 2:end]:
                if value == ",":
                    args.append("".join(current))
                    current = []
                elif value != "\n":
                    current.append(unquote(value))
            if current or args:
                args.append("".join(current))
            after = end + 1
            while tokens[after] == "\n":
                after += 1
            if tokens[after] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = after + 1
            else:
                stack[-1].attrs.setdefault(token, args)
                index = end + 1
        else:
            raise CheckError(f"{path.name}: cannot read the Liberty text at token {index} ({token!r})")
    if len(stack) != 1:
        raise CheckError(f"{path.name}: unbalanced groups")
    libraries = stack[0].find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path.name}: expected one library group")
    return libraries[0]


def squash(text):
    return re.sub(r"\s+", "", text or "")


class Cell:
    """Pins and sequential groups of one Liberty cell."""

    def __init__(self, group, bus_widths):
        self.name = group.args[0]
        self.group = group
        self.pins = {}
        for pin in group.find("pin"):
            for name in pin.args:
                self.pins[name] = (pin.attrs.get("direction", ""), pin.attrs.get("function"),
                                   pin.attrs.get("state_function"), pin.attrs.get("three_state"), 1)
        for bus in group.find("bus"):
            width = bus_widths.get(bus.attrs.get("bus_type"))
            if width is None:
                raise CheckError(f"{self.name}: bus {bus.args[0]} has an unknown bus type")
            self.pins[bus.args[0]] = (bus.attrs.get("direction", ""), None, None, None, width)
        self.outputs = [name for name, pin in self.pins.items() if pin[0] in ("output", "inout")]
        self.inputs = [name for name, pin in self.pins.items() if pin[0] == "input"]

    def function(self, pin):
        return squash(self.pins[pin][1])


def load_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        bus_widths = {group.args[0]: int(group.attrs.get("bit_width", "0")) for group in library.find("type")}
        for group in library.find("cell"):
            cells[group.args[0]] = Cell(group, bus_widths)
    return cells


# Cell kinds

SCAN_FLOP = {"clocked_on": "CLK", "next_state": "(SCE*SCD)+(SCE'*D)", "clear": "RESET_B'"}
SCAN_FLOP_SET = dict(SCAN_FLOP, preset="SET_B'", clear_preset_var1="H", clear_preset_var2="L")
CLEAR_LATCH = {"data_in": "D", "enable": "GATE_N'", "clear": "RESET_B'"}
CLOCK_GATE_TABLE = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"


def same_attributes(group, expected):
    if group is None:
        return False
    found = {key: squash(value) for key, value in group.attrs.items()
             if key in ("clocked_on", "next_state", "clear", "preset", "data_in", "enable",
                        "clear_preset_var1", "clear_preset_var2")}
    return found == {key: squash(value) for key, value in expected.items()}


def classify(cell):
    """Name the model of a Liberty cell, or None when the script has none."""
    if not cell.outputs:
        return "ignore"
    sequential = [group for group in cell.group.groups if group.kind in ("ff", "latch", "statetable", "ff_bank")]
    if MACRO.match(cell.name):
        return "macro"
    if not sequential:
        if cell.name.startswith("sg13g2_IOPad"):
            if cell.outputs == ["p2c"] and cell.function("p2c") == "pad" and cell.inputs == ["pad"]:
                return "pad_in"
            if (cell.outputs == ["pad"] and cell.function("pad") == "c2p" and cell.inputs == ["c2p"]
                    and not cell.pins["pad"][3]):
                return "pad_out"
            return None
        if all(cell.pins[pin][1] for pin in cell.outputs):
            return "logic"
        return None
    if len(sequential) != 1:
        return None
    state = sequential[0]
    outputs = {pin: cell.function(pin) for pin in cell.outputs}
    inputs = set(cell.inputs)
    if state.kind == "ff" and state.args == ["IQ", "IQN"]:
        if same_attributes(state, SCAN_FLOP) and outputs == {"Q": "IQ"} \
                and inputs == {"CLK", "D", "SCD", "SCE", "RESET_B"}:
            return "flop"
        if same_attributes(state, SCAN_FLOP_SET) and outputs == {"Q": "IQ", "Q_N": "IQN"} \
                and inputs == {"CLK", "D", "SCD", "SCE", "RESET_B", "SET_B"}:
            return "flop"
    if state.kind == "latch" and state.args == ["IQ", "IQN"]:
        if same_attributes(state, CLEAR_LATCH) and outputs == {"Q": "IQ"} and inputs == {"D", "GATE_N", "RESET_B"}:
            return "latch"
    if state.kind == "statetable" and state.args == ["CLK GATE SCE", "int_GATE"]:
        if squash(state.attrs.get("table")) == CLOCK_GATE_TABLE and inputs == {"CLK", "GATE", "SCE"} \
                and cell.outputs == ["GCLK"] and squash(cell.pins["GCLK"][2]) == "CLK*int_GATE":
            return "clock_gate"
    return None


# Netlist reading

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.#=]|\S")
DECLARATIONS = ("input", "output", "inout", "wire")


class Netlist:
    """One flat module: its ports, vectors and instances with pin connections as lists of bits."""

    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"no netlist {path}")
        self.path = path
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in NETLIST_TOKEN.findall(text)]
        self.position = 0
        self.vectors = {}
        self.scalars = set()
        self.implicit = set()
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = []
        self.parse()
        del self.tokens

    def fail(self, text):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise CheckError(f"{self.path.name}: {text} near '{near}'")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path.name}: the module ends early")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return token

    def peek(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path.name}: the module ends early")
        return self.tokens[self.position]

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in DECLARATIONS:
                self.declaration(token)
            elif token == "assign":
                target = self.bits()
                self.take("=")
                source = self.bits()
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                self.aliases.extend(zip(target, source))
            else:
                self.instance(token)

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            if msb is None:
                self.scalars.add(name)
                bits = [name]
            else:
                self.vectors[name] = (msb, lsb)
                bits = [f"{name}[{index}]" for index in vector_range(msb, lsb)]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            elif kind == "inout":
                self.fail("inout port")
            if self.take() == ";":
                break

    def reference(self):
        token = self.take()
        if re.fullmatch(r"\d+'[bB][01]", token):
            return [f"1'b{token[-1]}"]
        if re.match(r"\d", token):
            self.fail(f"constant {token}")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{token}[{index}]" for index in vector_range(msb, lsb)]
            self.take("]")
            if token not in self.vectors:
                self.fail(f"bit select of {token}, which is no vector")
            return [f"{token}[{msb}]"]
        if token in self.vectors:
            return [f"{token}[{index}]" for index in vector_range(*self.vectors[token])]
        if token not in self.scalars:
            self.implicit.add(token)
        return [token]

    def bits(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.reference())
                if self.take() == "}":
                    return bits
        return self.reference()

    def instance(self, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.bits()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


def vector_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


# Design model

class Design:
    """A netlist with every instance sorted by the model that it gets."""

    def __init__(self, path, cells, label):
        start = time.monotonic()
        self.label = label
        self.netlist = Netlist(path)
        netlist = self.netlist
        for name in netlist.scalars:
            found = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if found and found.group(1) in netlist.vectors:
                raise CheckError(f"{path.name}: net {name} is both a scalar and a vector bit")
        self.by_name = {}
        self.counts = {}
        unknown = {}
        drivers = {bit: "port" for bit in netlist.inputs}
        for cell_name, name, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                kind = "ignore" if PHYSICAL.match(cell_name) else None
            else:
                kind = classify(cell)
            if kind is None:
                unknown.setdefault(cell_name, name)
                continue
            self.counts[kind] = self.counts.get(kind, 0) + 1
            if kind == "ignore":
                continue
            if name in self.by_name:
                raise CheckError(f"{path.name}: two instances named {name}")
            for pin, bits in pins.items():
                implicit = netlist.implicit.intersection(bits)
                if implicit:
                    raise CheckError(f"{path.name}: {name} pin {pin} is on the undeclared net {implicit.pop()}")
                if pin not in cell.pins:
                    raise CheckError(f"{path.name}: {name} ({cell_name}) has no pin {pin}")
                if bits and len(bits) != cell.pins[pin][4]:
                    raise CheckError(f"{path.name}: {name} pin {pin} has {len(bits)} bits, "
                                     f"{cell.pins[pin][4]} expected")
            for pin in cell.inputs:
                if not pins.get(pin):
                    raise CheckError(f"{path.name}: input {pin} of {name} ({cell_name}) is not connected")
            for pin in cell.outputs:
                for bit in pins.get(pin, []):
                    if bit.startswith("1'b"):
                        raise CheckError(f"{path.name}: output {pin} of {name} drives a constant")
                    if bit in drivers:
                        raise CheckError(f"{path.name}: net {bit} has two drivers, {drivers[bit]} and {name}")
                    drivers[bit] = name
            self.by_name[name] = (cell, kind, pins)
        if unknown:
            listed = ", ".join(f"{cell} ({name})" for cell, name in sorted(unknown.items()))
            raise CheckError(f"{path.name}: no model for {listed}")
        for target, source in netlist.aliases:
            if target in drivers:
                raise CheckError(f"{path.name}: net {target} has two drivers")
            drivers[target] = "assign"
        for name, (cell, kind, pins) in self.by_name.items():
            for pin in cell.inputs:
                for bit in pins[pin]:
                    if not bit.startswith("1'b") and bit not in drivers:
                        raise CheckError(f"{path.name}: net {bit} into {name} pin {pin} has no driver")
        for bit in netlist.outputs:
            if bit not in drivers:
                raise CheckError(f"{path.name}: output port {bit} has no driver")
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(self.counts.items()))
        say(f"{label}: read {path} in {time.monotonic() - start:.0f} s: {summary}")


class Model:
    """Writes one Verilog module with the cut registers as inputs and the compared points as outputs."""

    def __init__(self, constants):
        self.lines = []
        self.inputs = {}
        self.states = {}
        self.constants = constants
        self.wires = set()
        self.count = 0

    def net(self, design, prefix, bit):
        if bit.startswith("1'b"):
            return bit
        if bit in design.input_set:
            name = "port_" + re.sub(r"\W", "_", bit)
            if bit in self.constants:
                if name not in self.wires:
                    self.wires.add(name)
                    self.lines.append(f"  wire {name} = 1'b{self.constants[bit]};")
            else:
                self.inputs[name] = bit
            return name
        identifier = design.identifiers.setdefault(bit, f"{prefix}{len(design.identifiers)}")
        if identifier not in self.wires:
            self.wires.add(identifier)
            self.lines.append(f"  wire {identifier};")
        return identifier

    def state(self, key):
        if key not in self.states:
            self.states[key] = f"state{len(self.states)}"
        return self.states[key]

    def add(self, design, prefix, mode):
        """Emit a design and return its compared points: key -> wire."""
        design.identifiers = {}
        design.input_set = set(design.netlist.inputs)
        points = {}

        def net(bit):
            return self.net(design, prefix, bit)

        def pin(pins, name):
            return net(pins[name][0])

        def drive(pins, name, expression):
            for bit in pins.get(name, []):
                self.lines.append(f"  assign {net(bit)} = {expression};")

        for target, source in design.netlist.aliases:
            self.lines.append(f"  assign {net(target)} = {net(source)};")
        for name, (cell, kind, pins) in design.by_name.items():
            if kind == "logic":
                connections = ", ".join(f".{pin_name}({net(bits[0])})" for pin_name, bits in pins.items() if bits)
                self.count += 1
                self.lines.append(f"  {cell.name} cell{self.count} ({connections});")
            elif kind == "pad_in":
                drive(pins, "p2c", pin(pins, "pad"))
            elif kind == "pad_out":
                drive(pins, "pad", pin(pins, "c2p"))
            elif kind == "flop":
                state = self.state(name)
                value = state
                if mode == "clear":
                    value = f"({pin(pins, 'RESET_B')} & {state})"
                    if "SET_B" in cell.pins:
                        value = f"(~{pin(pins, 'SET_B')} | {value})"
                drive(pins, "Q", value)
                drive(pins, "Q_N", f"~{value}")
                if name in ID_REGISTERS:
                    points[f"{name} SCD"] = pin(pins, "SCD")
                    points[f"{name} SCE"] = pin(pins, "SCE")
                else:
                    enable = pin(pins, "SCE")
                    points[f"{name} next state"] = f"(({enable} & {pin(pins, 'SCD')}) | (~{enable} & {pin(pins, 'D')}))"
                for control in ("CLK", "RESET_B", "SET_B"):
                    if control in cell.pins:
                        points[f"{name} {control}"] = pin(pins, control)
            elif kind == "latch":
                state = self.state(name)
                value = state
                if mode == "clear":
                    value = f"({pin(pins, 'RESET_B')} & (~{pin(pins, 'GATE_N')} ? {pin(pins, 'D')} : {state}))"
                drive(pins, "Q", value)
                for control in ("D", "GATE_N", "RESET_B"):
                    points[f"{name} {control}"] = pin(pins, control)
            elif kind == "clock_gate":
                clock = pin(pins, "CLK")
                drive(pins, "GCLK", f"({clock} & {self.state(name)})")
                points[f"{name} next state"] = f"({pin(pins, 'GATE')} | {pin(pins, 'SCE')})"
                points[f"{name} CLK"] = clock
            elif kind == "macro":
                for pin_name in cell.outputs:
                    bits = pins.get(pin_name, [])
                    for index, bit in enumerate(reversed(bits)):
                        self.lines.append(f"  assign {net(bit)} = {self.state(f'{name} {pin_name}[{index}]')};")
                for pin_name in cell.inputs:
                    for index, bit in enumerate(reversed(pins[pin_name])):
                        points[f"{name} {pin_name}[{index}]"] = net(bit)
        for bit in design.netlist.outputs:
            points[f"port {bit}"] = net(bit)
        return points

    def write(self, path, outputs):
        with open(path, "w") as out:
            ports = sorted(self.inputs) + sorted(self.states.values()) + [name for name, _ in outputs]
            out.write("module model (\n  " + ",\n  ".join(ports) + "\n);\n")
            for name in sorted(self.inputs):
                out.write(f"  input {name};\n")
            for name in sorted(self.states.values()):
                out.write(f"  input {name};\n")
            for name, _ in outputs:
                out.write(f"  output {name};\n")
            out.write("\n".join(self.lines) + "\n")
            for name, expression in outputs:
                out.write(f"  assign {name} = {expression};\n")
            out.write("endmodule\n")


# Solving

def run(command, log, timeout, what):
    say(f"{what} ... (log {log})")
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {timeout} s")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise CheckError(f"{what} failed with status {result.returncode}: {' | '.join(tail)}")
    say(f"{what} took {time.monotonic() - start:.0f} s")
    return Path(log).read_text()


def aiger_outputs(path):
    """Return the output literals of a binary or ASCII AIGER file."""
    with open(path, "rb") as aiger:
        header = aiger.readline().split()
        if len(header) < 6 or header[0] not in (b"aig", b"aag"):
            raise CheckError(f"{path} is no AIGER file")
        inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
        if latches:
            raise CheckError(f"{path} has {latches} latches, so a register was not cut")
        if header[0] == b"aag":
            for _ in range(inputs):
                aiger.readline()
        for _ in range(latches):
            aiger.readline()
        return [int(aiger.readline().split()[0]) for _ in range(outputs)]


def solve(model, outputs, folder, name, options):
    """Prove every point of the model constant 0, and return the points that differ and those left open."""
    verilog = folder / f"{name}.v"
    model.write(verilog, [(port, expression) for port, expression, _ in outputs])
    labels = {port: label for port, _, label in outputs}
    aiger = folder / f"{name}.aig"
    symbols = folder / f"{name}.map"
    script = (f"read_liberty -ignore_miss_func {options.liberty[0]}; read_verilog {verilog}; "
              f"hierarchy -check -top model; flatten -wb; check -assert -noinit; "
              f"select -assert-none t:$dff t:$dlatch t:$_DFF* t:$_DLATCH* t:$_SR_* t:$_ALDFF*; "
              f"aigmap; write_aiger -map {symbols} {aiger}")
    run(["yosys", "-q", "-l", str(folder / f"{name}_yosys.log"), "-p", script], folder / f"{name}_yosys.out",
        options.timeout, f"{name}: yosys writes the AIG of {len(outputs)} points")
    index = {}
    for line in symbols.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "output":
            index[int(fields[1])] = labels[fields[3]]

    # Sweep the AIG
    reduced = folder / f"{name}_reduced.aig"
    log = run(["yosys-abc", "-c", f"&r {aiger}; &ps; &fraig; &ps; &w {reduced}"], folder / f"{name}_abc.log",
              options.timeout, f"{name}: ABC sweeps the AIG")
    for line in log.splitlines():
        if "i/o =" in line:
            say(f"{name}: " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip())
    literals = aiger_outputs(reduced)
    if len(literals) != len(outputs) or sorted(index) != list(range(len(outputs))):
        raise CheckError(f"{name}: ABC returned {len(literals)} outputs for {len(outputs)} points")
    remaining = [position for position, literal in enumerate(literals) if literal != 0]
    say(f"{name}: {len(literals) - len(remaining)} of {len(literals)} points proven by sweeping, "
        f"{len(remaining)} left for the solver")

    # Solve what the sweep left
    differ, open_points = [], []
    for count, position in enumerate(remaining):
        label = index[position]
        if literals[position] == 1:
            differ.append(label)
        elif count >= options.max_solver_calls:
            open_points.append(label)
        else:
            result = run(["yosys-abc", "-c", f"read {reduced}; strash; cone -O {position}; iprove"],
                         folder / f"{name}_point{position}.log", options.timeout, f"{name}: ABC solves {label}")
            if re.search(r"^UNSATISFIABLE", result, re.M):
                continue
            if re.search(r"^SATISFIABLE", result, re.M):
                differ.append(label)
            else:
                open_points.append(label)
    return differ, open_points


# Proofs

def interlock_proof(design, folder, options):
    """Prove every channel pad low while ilock_n is low, in both values of test_mode."""
    say(f"interlock: {design.label} with ilock_n 0, test_mode free, every register free or in its clear")
    model = Model({"ilock_n": "0"})
    model.add(design, "r", "clear")
    outputs = []
    for channel in range(CHANNELS):
        entry = design.by_name.get(f"g_ch_pad[{channel}].u_pad")
        if entry is None or entry[1] != "pad_out" or entry[2]["pad"] != [f"ch_out[{channel}]"]:
            raise CheckError(f"{design.label}: no output pad g_ch_pad[{channel}].u_pad on ch_out[{channel}]")
        outputs.append((f"point{channel}", model.net(design, "r", entry[2]["c2p"][0]), f"ch_out[{channel}]"))
    differ, open_points = solve(model, outputs, folder, "interlock", options)
    if differ or open_points:
        text = f"interlock: {len(differ)} of {CHANNELS} channel pads of {design.label} can be 1 with ilock_n 0"
        if differ:
            text += ": " + " ".join(differ)
        if open_points:
            text += f", and {len(open_points)} were not decided: " + " ".join(open_points)
        print(f"check: FAIL {text}", flush=True)
        return False
    print(f"check: PASS interlock: all {CHANNELS} channel pads of {design.label} are 0 with ilock_n 0, "
          f"with test_mode 1 and 0 and in every register state", flush=True)
    return True


def unchanged_proof(reference, revision, folder, options):
    """Prove the revision equal to 1.0 in test mode at every register, latch, clock gate, macro and port."""
    say(f"unchanged: {revision.label} against {reference.label} with test_mode 1, scan_en and ilock_n free")
    for kind in ("flop", "latch", "clock_gate", "macro", "pad_in", "pad_out"):
        old = {name for name, entry in reference.by_name.items() if entry[1] == kind}
        new = {name for name, entry in revision.by_name.items() if entry[1] == kind}
        for name in sorted(old - new):
            raise CheckError(f"{revision.label} has no {kind} named {name}")
        for name in sorted(new - old):
            raise CheckError(f"{revision.label} has a {kind} {name} that {reference.label} lacks")
        for name in sorted(old):
            old_cell = reference.by_name[name][0].name
            new_cell = revision.by_name[name][0].name
            if old_cell != new_cell:
                if kind == "macro":
                    raise CheckError(f"macro {name} is {old_cell} in {reference.label} and {new_cell} in "
                                     f"{revision.label}")
                say(f"unchanged: {name} is {old_cell} in {reference.label} and {new_cell} in {revision.label}")
    report_cell_changes(reference, revision)

    # Build the miter
    # The scan-output pads differ by design while ilock_n is low, so they are compared while it is high.
    model = Model({"test_mode": "1"})
    old_points = model.add(reference, "a", "cut")
    new_points = model.add(revision, "b", "cut")
    if set(old_points) != set(new_points):
        missing = sorted(set(old_points) ^ set(new_points))
        raise CheckError(f"the compared points differ between the netlists: {' '.join(missing[:10])}")
    interlock = model.net(reference, "a", "ilock_n")
    masked = {f"port ch_out[{channel}]" for channel in SCAN_PADS}
    outputs = []
    for index, key in enumerate(sorted(old_points)):
        difference = f"(({old_points[key]}) ^ ({new_points[key]}))"
        if key in masked:
            difference = f"{interlock} & {difference}"
        outputs.append((f"point{index}", difference, key))
    registers = sum(1 for entry in reference.by_name.values() if entry[1] == "flop")
    say(f"unchanged: {len(outputs)} points, {registers} flip-flops, {len(model.states)} cut state bits")

    differ, open_points = solve(model, outputs, folder, "unchanged", options)
    if differ or open_points:
        text = f"unchanged: {len(differ)} of {len(outputs)} points of {revision.label} differ from {reference.label}"
        if differ:
            text += ": " + ", ".join(differ[:20]) + (" ..." if len(differ) > 20 else "")
        if open_points:
            text += f", and {len(open_points)} were not decided: " + ", ".join(open_points[:20])
        print(f"check: FAIL {text}", flush=True)
        return False
    print(f"check: PASS unchanged: {revision.label} equals {reference.label} with test_mode 1 at all "
          f"{len(outputs)} points (next state, clock and clears of {registers} flip-flops, latches, clock gates, "
          f"macro inputs and ports), ch_out[{'], ['.join(str(channel) for channel in SCAN_PADS)}] while ilock_n "
          f"is 1, {' and '.join(name.split('.')[-1] for name in ID_REGISTERS)} on SCD and SCE", flush=True)
    return True


def report_cell_changes(reference, revision):
    old = set(reference.by_name)
    new = set(revision.by_name)
    added = {}
    for name in new - old:
        cell = revision.by_name[name][0].name
        added[cell] = added.get(cell, 0) + 1
    removed = sorted(old - new)
    text = ", ".join(f"{count} {cell}" for cell, count in sorted(added.items())) or "none"
    say(f"unchanged: cells added in {revision.label}: {text}")
    say(f"unchanged: cells of {reference.label} missing in {revision.label}: {len(removed)}"
        + (f" ({', '.join(removed[:8])})" if removed else ""))
    for channel in SCAN_PADS:
        gate = revision.by_name.get(f"g_ch_pad[{channel}].g_scan.u_scan_gate")
        if gate:
            say(f"unchanged: g_ch_pad[{channel}].g_scan.u_scan_gate is {gate[0].name}")


def mutate(source, instance, target):
    """Copy a netlist with the functional D input of one flip-flop inverted."""
    text = source.read_text()
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
    found = re.search(r"\n\s*(\S+)\s+" + re.escape(escaped) + r"\s*\((.*?)\);", text, re.S)
    if not found:
        raise CheckError(f"no instance {instance} in {source}")
    data = re.search(r"\.D\(([^()]*)\)", found.group(2))
    if not data:
        raise CheckError(f"{instance} has no D pin")
    body = found.group(0).replace(data.group(0), ".D(eco_equiv_inverted_data)")
    end = text.rindex("endmodule")
    cell = f" sg13g2_inv_1 eco_equiv_inversion (.A({data.group(1)}),\n    .Y(eco_equiv_inverted_data));\n"
    first_wire = text.index("\n wire ") + 1
    text = text[:found.start()] + body + text[found.end():end] + cell + text[end:]
    text = text[:first_wire] + " wire eco_equiv_inverted_data;\n" + text[first_wire:]
    target.write_text(text)
    say(f"mutated: {target} has the D input of {instance} inverted (was {data.group(1).strip()})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="1.0 final netlist")
    parser.add_argument("--revision", type=Path, required=True, help="revision 1.1 netlist")
    parser.add_argument("--proofs", default="interlock,unchanged")
    parser.add_argument("--interlock-netlist", choices=("revision", "reference"), default="revision")
    parser.add_argument("--mutate", help="invert the D input of this flip-flop in a copy of the revision")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "eco" / "equiv")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--max-solver-calls", type=int, default=64)
    options = parser.parse_args()

    start = time.monotonic()
    proofs = options.proofs.split(",")
    if set(proofs) - {"interlock", "unchanged"}:
        raise CheckError(f"unknown proof in {options.proofs}")
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "lib"
    options.liberty = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib",
                       platform / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
                       platform / "RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"]
    options.out.mkdir(parents=True, exist_ok=True)
    say(f"reading {len(options.liberty)} Liberty files")
    cells = load_cells(options.liberty)
    revision_path = options.revision
    if options.mutate:
        revision_path = options.out / "revision_mutated.v"
        mutate(options.revision, options.mutate, revision_path)
    designs = {}
    if "unchanged" in proofs or options.interlock_netlist == "reference":
        designs["reference"] = Design(options.reference, cells, "1.0")
    if "unchanged" in proofs or options.interlock_netlist == "revision":
        designs["revision"] = Design(revision_path, cells, "1.1 with the mutation" if options.mutate else "1.1")

    # Run each proof
    results = []
    for proof in proofs:
        try:
            if proof == "interlock":
                results.append(interlock_proof(designs[options.interlock_netlist], options.out, options))
            else:
                results.append(unchanged_proof(designs["reference"], designs["revision"], options.out, options))
        except CheckError as error:
            print(f"check: FAIL {proof}: {error}", flush=True)
            results.append(False)
    say(f"{sum(results)} of {len(results)} proofs passed in {time.monotonic() - start:.0f} s")
    return 0 if all(results) else 1


def guarded():
    try:
        return main()
    except CheckError as error:
        print(f"check: FAIL eco-equiv: {error}", flush=True)
        return 1
    except Exception as error:
        print(f"check: FAIL eco-equiv: the script stopped on {type(error).__name__}: {error}", flush=True)
        raise


if __name__ == "__main__":
    sys.exit(guarded())
