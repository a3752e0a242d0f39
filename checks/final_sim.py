#!/usr/bin/env python3
"""Final netlist simulations."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "final_sim_tb.sv"
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
TESTS = ["bist", "bist-fault", "interlock", "swap", "testmode-interlock", "trig-missed", "burst-meet",
         "ilock-swap-sweep", "reset-load-sweep"]

# Prefix of every printed line, which the final-netlist capture test sets to its own
TAG = "final-sim"

# Write the SDF of one corner from the final database and the sign-off's parasitics
# Clocks are propagated, so that every register sees the slew of its own tree, and the timer's clear arcs are
# switched on, or it writes no delay from a register's reset to its output.
WRITE_SDF = """source {root}/flow/settings.tcl
set out {work}
set_thread_count {threads}
read_db {database}
set corner_libs [dict create {corner} [dict get $corner_libs {corner}]]
read_libraries
set ::clock_tree_built 1
read_sdc {root}/flow/constraints/mission.sdc
read_spef {spef}
sta::set_preset_clr_arcs_enabled 1
write_sdf -corner {corner} -divider . -digits 4 {sdf}
"""


def say(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def run(command, log, **options):
    say(f"{Path(command[0]).name} ... (log {log})")
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    say(f"{Path(command[0]).name} took {time.monotonic() - start:.0f} s")
    return result.returncode


# Cell models with delay parameters
# Icarus stops on the kit's edge-sensitive ifnone paths, and its $sdf_annotate looks every name up by a linear
# search of the flat netlist's top scope, which takes hours. The models therefore get one unconditional path for
# each input and output pair, whose rise and fall delays are parameters that the annotated netlist sets on each
# instance. The timing checks go. Their delayed copies of the inputs stay, as buffers that carry the wire delay
# into the pin, so that a register samples its data and clock as late as they arrive.
PATH = re.compile(r"\(\s*(?:posedge|negedge)?\s*(\w+)\s*([=*])>\s*\(?\s*(\w+)")


def delay_name(source, sink, edge):
    return f"DELAY_{source}_{sink}_{edge}"


def timed_models(text, default_sequential):
    """Rewrite every specify block of a model file, and return the file and the arcs and wires of each module."""
    cells = {}

    def rewrite(module):
        name = re.match(r"module\s+(\w+)", module.group(0)).group(1)
        sequential = re.search(r"\bihp_(dff|latch)", module.group(0)) is not None
        found = []

        def block(specify):
            for line in specify.group(0).splitlines():
                path = PATH.search(line)
                if path and "$" not in line and (path.group(1), path.group(3), path.group(2)) not in found:
                    found.append((path.group(1), path.group(3), path.group(2)))
            lines = ""
            for source, sink, kind in found:
                rise, fall = delay_name(source, sink, "RISE"), delay_name(source, sink, "FALL")
                lines += f"    ({source} {kind}> {sink}) = ({rise}, {fall});\n"
            return "\n  specify\n" + lines + "  endspecify"

        body = re.sub(r"\n\s*specify\b.*?\bendspecify\b", block, module.group(0), flags=re.S)
        if not found:
            return body
        arcs = [(source, sink) for source, sink, kind in found]
        wires = []
        for declaration in re.findall(r"\n\s*wire\s+(delayed_[^;]*);", body):
            wires += [pin.strip()[len("delayed_"):] for pin in declaration.split(",")]
        cells[name] = {"arcs": arcs, "wires": wires}
        start = default_sequential if sequential else 0.0
        declarations = "".join(
            f"  parameter real {delay_name(source, sink, edge)} = {start if source != 'RESET_B' else 0.0};\n"
            for source, sink in arcs for edge in ("RISE", "FALL"))
        declarations += "".join(f"  parameter real {delay_name('WIRE', pin, edge)} = 0.0;\n"
                                for pin in wires for edge in ("RISE", "FALL"))
        buffers = "".join(f"\tbuf #({delay_name('WIRE', pin, 'RISE')}, {delay_name('WIRE', pin, 'FALL')}) "
                          f"(delayed_{pin}, {pin});\n" for pin in wires)
        header = re.match(r"module\s+\w+\s*\(.*?\);", body, re.S)
        body = body[:header.end()] + "\n" + declarations + body[header.end():]
        function = body.find("// Function")
        if wires and function < 0:
            fail(f"no function section in the model of {name}")
        return body if not wires else body[:function] + "// Wire delays\n" + buffers + "\n\t" + body[function:]

    text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns/1ps", text)
    text = re.sub(r"^module\s+\w+\s*\(.*?^endmodule\b", rewrite, text, flags=re.S | re.M)
    return text, cells


def sram_model(kit):
    """Take the macro's timed branch, with a clock-to-output path from each of its two clocks."""
    text = (kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v").read_text()
    text = re.sub(r"`ifdef FUNCTIONAL.*?`else", "", text, flags=re.S).replace("`endif", "")
    specify = "\n    specify\n" + "".join(
        f"      ({clock} *> A_DOUT) = ({delay_name(clock, 'A_DOUT', 'RISE')}, {delay_name(clock, 'A_DOUT', 'FALL')});\n"
        for clock in ("A_CLK", "A_BIST_CLK")) + "    endspecify"
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", specify, text, flags=re.S)
    text = re.sub(r"\n\s*wire\s+(\[[^]]*\]\s*)?\w+_DELAY;", "\n", text)
    text = re.sub(r"\b(\w+)_DELAY\b", r"\1", text)
    declarations = "".join(f"    parameter real {delay_name(clock, 'A_DOUT', edge)} = 0.0;\n"
                           for clock in ("A_CLK", "A_BIST_CLK") for edge in ("RISE", "FALL"))
    text = text.replace("    input A_CLK;", declarations + "    input A_CLK;", 1)
    return text, {SRAM: {"arcs": [("A_CLK", "A_DOUT"), ("A_BIST_CLK", "A_DOUT")], "wires": []}}


def write_models(kit, work, default_sequential):
    """Write the run-time copies of the kit's models and return the files and the paths of each cell."""
    work.mkdir(parents=True, exist_ok=True)
    files = []
    paths = {}
    sources = [("stdcell", kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"),
               ("io", kit / "sg13g2_io" / "verilog" / "sg13g2_io.v")]
    for name, source in sources:
        if not source.exists():
            fail(f"no models at {source}")
        text, found = timed_models(source.read_text(), default_sequential)
        paths.update(found)
        files.append(work / f"{name}_timed.v")
        files[-1].write_text(text)
    text, found = sram_model(kit)
    paths.update(found)
    files.append(work / "sram_timed.v")
    files[-1].write_text(text)
    udp = (kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v").read_text()
    files.append(work / "udp.v")
    files[-1].write_text(re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns/1ps", udp))

    # Model the bond pad, a metal square with one pin
    files.append(work / "bondpad_70x70.v")
    files[-1].write_text("module bondpad_70x70 (inout pad);\nendmodule\n")
    files.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return files, paths


# SDF reading
VALUE = re.compile(r"\(([-\d.]*)(?::([-\d.]*):([-\d.]*))?\)")


def pick(text, late):
    """Take the late or early value of each of a rise and fall pair, or None where it is empty."""
    values = []
    for found in VALUE.finditer(text):
        first, _, last = found.groups()
        chosen = (last if late else first) if last is not None else first
        values.append(float(chosen) if chosen not in (None, "") else None)
    if len(values) == 1:
        values.append(values[0])
    rise, fall = values[:2]
    rise = fall if rise is None else rise
    fall = rise if fall is None else fall
    return rise, fall


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(token):
    """Split an SDF pin name at its last unescaped divider into the instance and the pin."""
    parts = re.split(r"(?<!\\)\.", token)
    return unescape(".".join(parts[:-1])), re.sub(r"\[\d+\]$", "", parts[-1])


def read_sdf(sdf, late):
    """Return the cell arcs and the wire delays into each instance pin."""
    arcs = {}
    wires = {}
    instance = None
    conditional = False
    combine = max if late else min
    with open(sdf) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                instance = unescape(text[len("(INSTANCE"):-1].strip())
            elif text.startswith("(COND"):
                conditional = True
            elif text.startswith("(IOPATH"):
                fields = text.split(None, 3)
                source, sink = fields[1], re.sub(r"\[\d+\]$", "", fields[2])
                delays = pick(fields[3], late)
                cell = arcs.setdefault(instance, {})
                key = (source, sink)
                if key in cell and cell[key][2] != conditional:
                    # An unconditional arc stands over the conditional ones of the same pins
                    if not conditional:
                        cell[key] = (*delays, False)
                elif key in cell:
                    cell[key] = (combine(cell[key][0], delays[0]), combine(cell[key][1], delays[1]), conditional)
                else:
                    cell[key] = (*delays, conditional)
                # The macro's Liberty times its functional clock alone, and the BIST clock takes the same arc
                if key == ("A_CLK", "A_DOUT"):
                    cell[("A_BIST_CLK", "A_DOUT")] = cell[key]
                conditional = False
            elif text.startswith("(INTERCONNECT"):
                # Leave out the wires from and to the chip's ports, whose delay models the board's driver
                fields = text.split(None, 3)
                if re.search(r"(?<!\\)\.", fields[1]) is None or re.search(r"(?<!\\)\.", fields[2]) is None:
                    continue
                wires[split_pin(fields[2])] = pick(fields[3], late)
    return arcs, wires


def annotate(netlist, sdf_files, late, models, annotated):
    """Write a copy of the netlist whose instances carry their arc delays, with the wire delay into each arc's
    input added to it."""
    combine = max if late else min
    arcs, wires = read_sdf(sdf_files[0], late)
    for extra in sdf_files[1:]:
        extra_arcs, extra_wires = read_sdf(extra, late)
        for instance, cell in extra_arcs.items():
            arcs.setdefault(instance, {}).update(cell)
        wires.update(extra_wires)
    folded = set()
    types = {}
    unmatched = []
    instances = 0

    def parameters(found):
        nonlocal instances
        cell_type, raw = found.group(1), found.group(2)
        name = raw[1:].strip() if raw.startswith("\\") else raw.strip()
        types[name] = cell_type
        cell = arcs.get(name)
        if cell is None:
            return found.group(0)
        model = models.get(cell_type, {"arcs": [], "wires": []})
        settings = []
        for (source, sink), (rise, fall, _) in sorted(cell.items()):
            if (source, sink) not in model["arcs"]:
                unmatched.append(f"{name} {source}->{sink}")
                continue
            wire = combine(wires.get((name, source), (0.0, 0.0)))
            folded.add((name, source))
            settings.append(f".{delay_name(source, sink, 'RISE')}({rise + wire:.4f})")
            settings.append(f".{delay_name(source, sink, 'FALL')}({fall + wire:.4f})")
        for pin in model["wires"]:
            if (name, pin) in wires:
                folded.add((name, pin))
                rise, fall = wires[(name, pin)]
                settings.append(f".{delay_name('WIRE', pin, 'RISE')}({rise:.4f})")
                settings.append(f".{delay_name('WIRE', pin, 'FALL')}({fall:.4f})")
        instances += 1
        return f" {cell_type} #({', '.join(settings)}) {raw}"

    text = netlist.read_text()
    text = re.sub(r"^ (\w+) (\\\S+ |\w+ )", parameters, text, flags=re.M)
    annotated.write_text(text)
    # Count the wire delays into pins that start no arc and sample nothing, such as the macros' inputs
    left = [(combine(delay), f"{name}/{pin}") for (name, pin), delay in wires.items()
            if (name, pin) not in folded and types.get(name) in models]
    return instances, len(arcs), unmatched, len(left), max(left, default=(0.0, "none"))


def write_sdf(corner, database, spef, work, threads):
    sdf = work / f"{CORNERS[corner]}.sdf"
    script = work / f"write_sdf_{corner}.tcl"
    text = WRITE_SDF.format(root=ROOT, work=work, threads=threads, database=database, corner=corner, spef=spef,
                            sdf=sdf)

    # Keep an SDF that the same script wrote after its inputs changed
    if sdf.exists() and script.exists() and script.read_text() == text \
            and all(sdf.stat().st_mtime > path.stat().st_mtime for path in (database, spef)):
        say(f"SDF of the {corner} corner is up to date, {sdf}")
        return sdf
    script.write_text(text)
    if run(["openroad", "-no_init", "-exit", str(script)], work / f"write_sdf_{corner}.log") or not sdf.exists():
        fail(f"the {corner} SDF was not written, see {work / f'write_sdf_{corner}.log'}")
    return sdf


# Bench runs
def build(name, sources, work, include, top="final_sim_tb", defines=("FAULT_HEADER",)):
    binary = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-gspecify", *[f"-D{define}" for define in defines], "-s", top, "-o",
               str(binary), "-I", str(include)] + [str(source) for source in sources]
    if run(command, work / f"{name}_compile.log"):
        fail(f"iverilog did not compile {name}, see {work / f'{name}_compile.log'}")
    return binary


def simulate(binary, plusargs, log, limit):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            code = subprocess.run(["vvp", "-n", str(binary)] + plusargs, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=limit).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    return code, time.monotonic() - start


def verdict(log, code):
    """Read a run's log: it passes only on a last line of FINAL PASS, with no failure and a clean exit."""
    text = log.read_text() if log.exists() else ""
    lines = [line for line in text.splitlines() if line.strip() and "$finish called" not in line]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = bool(lines) and lines[-1].startswith("FINAL PASS") and not failures and code == 0
    return passed, failures, [line for line in lines if line.startswith("final-sim:")]


# Sweeps across a clock edge
# A sweep first runs a dry run that holds clk low, trips once and measures, through probes on the netlist, when
# the trip reaches each register and macro input that decides the outcome. Each input has a critical offset, the
# trip time from the pad's clk edge at which its change meets its own clock edge. The steps cover the spread of
# those offsets with SWEEP_STEP, add SWEEP_SIDE steps on either side and two far steps, and are spread over up to
# --jobs simulations.
SWEEPS = ("ilock-swap-sweep", "reset-load-sweep")
SWEEP_STEP = 25
SWEEP_SIDE = 4
SWEEP_FAR = (500, 1000)
SWEEP_BANK = 2
SWEEP_MACRO = f"u_core.g_bank[{SWEEP_BANK}].u_bank.u_sram.u_macro"
MACRO_INPUTS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")

# Slew up to which the macro's setup and hold tables are read, in ns, above any slew at its pins
WINDOW_SLEW = 0.2
TABLE = re.compile(r'index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*index_2\s*\(\s*"([^"]*)"\s*\)\s*;\s*values\s*\((.*?)\)\s*;', re.S)
TRACED_INPUTS = MACRO_INPUTS + ("A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN")
DRY_SETTLE = 40.0


class SweepError(Exception):
    """A sweep that cannot run, which fails the sweep and lets the other runs go on."""

# Registers of the swap decision, by the end of their instance names
DECISION_REGISTERS = ("u_core.u_seq.swap_reg", "u_core.u_seq.swap_pending_reg", "u_core.u_seq.burst_hold_reg")
SIDE_REGISTERS = tuple(f"u_core.u_channel.g_side[{side}].swap_q_reg" for side in range(4))

# Failing cases: the fault each step injects and the failure that the bench must report
SWEEP_FAULTS = {
    "ilock-swap-sweep": [("lost", -5000, r"lost swap: SWAP_PENDING 0 and the next burst on the old set"),
                         ("split", -5000, r"split swap: .*east old")],
    "reset-load-sweep": [("address", 5000, r"point 4 element 21 changed from"),
                         ("data", 5000, r"element 21 reads 0x[0-9a-f]{8}, neither old"),
                         ("window", 5000, r"A_MEN changed 10\.\d{3} ns before the macro clock edge")],
}

# The window case widens the setup window of A_MEN to 10.5 ns, so that every access hits it
FAULT_PLUSARGS = {"window": ["+setup_A_MEN=10500"]}

NETLIST_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
NETLIST_PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name.strip()[1:].strip() if name.strip().startswith("\\") else name.strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def cell_ports(kit):
    """Return the output pins of every kit cell and the set of cells that hold state."""
    outputs = {}
    sequential = set()
    for path in (kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", kit / "sg13g2_io" / "verilog" / "sg13g2_io.v"):
        for module in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\b", path.read_text(), re.S | re.M):
            name = module.group(1)
            outputs[name] = set()
            for declaration in re.findall(r"^\s*output\s+([^;]*);", module.group(0), re.M):
                outputs[name] |= {pin.strip() for pin in re.sub(r"\[[^]]*\]", "", declaration).split(",")}
            if re.search(r"\bihp_(dff|latch)", module.group(0)):
                sequential.add(name)
    outputs[SRAM] = {"A_DOUT"}
    return outputs, sequential


def read_cells(netlist):
    """Return every instance as name: (master, pins), each pin holding its list of nets."""
    cells = {}
    for found in NETLIST_CELL.finditer(netlist.read_text()):
        master, name = found.group(1), plain(found.group(2))
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, connection in NETLIST_PIN.findall(found.group(3)):
            text = connection.strip()
            items = text[1:-1].split(",") if text.startswith("{") else [text]
            pins[pin] = [plain(item) for item in items if item.strip()]
        cells[name] = (master, pins)
    return cells


def trace_registers(nets, cells, drivers, outputs, sequential):
    """Follow nets back through logic to the registers that drive them."""
    found = []
    seen = set()
    waiting = list(nets)
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            continue
        master, pins = cells[name]
        if master in sequential:
            if name not in found:
                found.append(name)
            continue
        if master.startswith("sg13g2_IOPad") or master == SRAM:
            continue
        for pin, connected in pins.items():
            if pin not in outputs.get(master, ()):
                waiting += connected
    return found


def netlist_probes(netlist, kit, paths):
    """Place the probes of both sweeps on the final netlist, and name the nets that the failing cases force."""
    outputs, sequential = cell_ports(kit)
    cells = read_cells(netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, connected in pins.items():
            if pin in outputs.get(master, ()):
                for net in connected:
                    drivers[net] = name
    by_end = {}
    for name in cells:
        for end in DECISION_REGISTERS + SIDE_REGISTERS:
            if name.endswith(end):
                by_end[end] = name
    for end in ("u_core.u_seq.swap_reg", "u_core.u_seq.swap_pending_reg") + SIDE_REGISTERS:
        if end not in by_end:
            fail(f"no register {end} in {netlist}")
    if SWEEP_MACRO not in cells or cells[SWEEP_MACRO][0] != SRAM:
        fail(f"no macro {SWEEP_MACRO} in {netlist}")
    probes = []

    def register_probes(group, name, decides, pins=("D", "RESET_B")):
        master = cells[name][0]
        wires = paths.get(master, {}).get("wires", [])
        clock = f"dut.{escaped(name)}.delayed_CLK"
        for pin in pins:
            if pin in wires:
                probes.append((group, decides, f"{name}/{pin}", f"dut.{escaped(name)}.delayed_{pin}", clock))
            elif pin == "D":
                fail(f"the model of {master} ({name}) has no delayed copy of D")

    # Swap decision: its registers' data, and the interlock-cleared registers that feed them
    decision = [by_end[end] for end in DECISION_REGISTERS if end in by_end]
    for name in decision + [by_end[end] for end in SIDE_REGISTERS]:
        register_probes(1, name, True, ("D",))
    sources = trace_registers([net for name in decision for net in cells[name][1]["D"]], cells, drivers, outputs,
                              sequential)
    cleared = []
    for name in sources:
        reset = cells[name][1].get("RESET_B", [])
        if any("u_ilock_rs" in register for register in trace_registers(reset, cells, drivers, outputs, sequential)):
            cleared.append(name)
            for net in cells[name][1].get("Q", []):
                probes.append((1, False, f"{name}/Q", f"dut.{escaped(net)}", f"dut.{escaped(name)}.delayed_CLK"))

    # Reset across a write: every register that drives the bank's macro, and the macro's inputs
    macro_pins = cells[SWEEP_MACRO][1]
    drivers_of_macro = trace_registers([net for pin in TRACED_INPUTS for net in macro_pins.get(pin, [])], cells,
                                       drivers, outputs, sequential)
    for name in drivers_of_macro:
        register_probes(2, name, True)
    for pin in MACRO_INPUTS:
        probes.append((2, True, f"{SWEEP_MACRO}/{pin}", f"dut.{escaped(SWEEP_MACRO)}.{pin}",
                       f"dut.{escaped(SWEEP_MACRO)}.A_CLK"))
    swap_net = cells[by_end["u_core.u_seq.swap_reg"]][1]["Q"][0]
    side_net = cells[by_end[SIDE_REGISTERS[2]]][1]["Q"][0]
    summary = {"decision": decision, "cleared": cleared, "macro drivers": drivers_of_macro}
    return probes, f"dut.{escaped(swap_net)}", f"dut.{escaped(side_net)}", f"dut.{escaped(SWEEP_MACRO)}", summary


def rtl_probes():
    """Place the probes on the RTL, where they show only that the sweeps run."""
    probes = [(1, True, f"u_core.u_seq.{net}", f"dut.u_core.u_seq.{net}", "dut.u_core.u_seq.clk")
              for net in ("swap_fire", "burst_busy")]
    probes.append((2, True, "u_core.u_seq.rst_n", "dut.u_core.u_seq.rst_n", "dut.u_core.u_seq.clk"))
    macro = f"dut.{SWEEP_MACRO}"
    for pin in MACRO_INPUTS:
        probes.append((2, True, f"{SWEEP_MACRO}/{pin}", f"{macro}.{pin}", f"{macro}.A_CLK"))
    return probes, "dut.u_core.swap", "dut.u_core.u_channel.g_side[2].swap_q", macro, {}


def write_probes(include, probes, swap_net, side_net, macro, source):
    lines = [f"// Sweep probes of {source}, written by checks/final_sim.py", "initial begin",
             f"  probe_total = {len(probes)};"]
    for index, (group, decides, name, _, _) in enumerate(probes):
        lines.append(f'  probe_name[{index}] = "{name}";')
        lines.append(f"  probe_group[{index}] = {group};")
        lines.append(f"  probe_decides[{index}] = 1'b{int(decides)};")
    lines.append("end")

    # Give each net and each clock one always block. The bench's own blocks on the macro's nets serve the probes
    # on them.
    changes = {}
    ticks = {}
    for index, (_, _, name, net, clock) in enumerate(probes):
        if net.startswith(macro + "."):
            lines.append(f"`define SWEEP_PROBE_{net[len(macro) + 1:]} {index}")
        else:
            changes.setdefault(net, []).append(index)
        ticks.setdefault(clock, []).append(index)
    for net, indices in changes.items():
        lines.append(f"always @({net}) begin " + " ".join(f"probe_change({index});" for index in indices) + " end")
    for clock, indices in ticks.items():
        calls = " ".join(f"probe_tick({index});" for index in indices)
        if clock == f"{macro}.A_CLK":
            lines.append(f"`define SWEEP_MACRO_TICKS {calls}")
        else:
            lines.append(f"always @(posedge {clock}) begin {calls} end")
    lines.append(f"`define SWEEP_SWAP_NET {swap_net}")
    lines.append(f"`define SWEEP_SIDE_SWAP_NET {side_net}")
    lines.append(f"`define SWEEP_MACRO {macro}")
    (include / "sweep_probes.vh").write_text("\n".join(lines) + "\n")


def macro_windows(kit, corner):
    """Take the largest setup and hold of each macro input from the macro's Liberty at the corner, in ps, over the
    table entries whose clock and input slews are at most WINDOW_SLEW."""
    names = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
    path = kit / "sg13g2_sram" / "lib" / f"{SRAM}_{names[corner]}.lib"
    if not path.exists():
        fail(f"no macro Liberty {path}")
    text = path.read_text()

    # Take each pin's text up to the next pin, since its timing groups may follow its closing brace
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bpin\s*\(\s*(\w+)", text)]
    windows = []
    for pin in MACRO_INPUTS:
        bodies = [text[begin:(starts[index + 1][0] if index + 1 < len(starts) else len(text))]
                  for index, (begin, name) in enumerate(starts) if name == pin]
        for kind in ("setup", "hold"):
            values = []
            for body in bodies:
                for arc in re.finditer(rf"timing_type\s*:\s*{kind}_rising\s*;(.*?)(?=timing_type|\Z)", body, re.S):
                    for table in TABLE.finditer(arc.group(1)):
                        rows = [float(value) for value in table.group(1).split(",")]
                        columns = [float(value) for value in table.group(2).split(",")]
                        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table.group(3))]
                        if len(numbers) != len(rows) * len(columns):
                            fail(f"a {kind} table of {pin} in {path} does not match its indices")
                        values += [numbers[row * len(columns) + column] for row in range(len(rows))
                                   for column in range(len(columns))
                                   if rows[row] <= WINDOW_SLEW and columns[column] <= WINDOW_SLEW]
            if not values:
                fail(f"no {kind} arc of {pin} in {path}")
            windows.append(f"+{kind}_{pin}={max(0, round(max(values) * 1000))}")
    return windows


def parse_probes(lines):
    probes = []
    pattern = re.compile(r"probe (\S+) (\d+) (decides|shows) clock (\S+) changes (\d+)(?: first (\S+) last (\S+))? "
                         r"(\S+)$")
    for line in lines:
        found = pattern.search(line)
        if found:
            probes.append({"trip": found.group(1), "decides": found.group(3) == "decides",
                           "clock": float(found.group(4)), "changes": int(found.group(5)),
                           "first": float(found.group(6)) if found.group(6) else None,
                           "last": float(found.group(7)) if found.group(7) else None, "name": found.group(8)})
    return probes


def sweep_windows(test, probes, margins):
    """Return the windows of critical offsets in ps from the edge under test, and each input's offsets.
    A macro input's offsets widen by its setup window before and its hold window after, from margins."""
    spans = []
    for probe in probes:
        if not probe["decides"] or probe["changes"] == 0:
            continue
        if probe["last"] > DRY_SETTLE - 1.0:
            raise SweepError(f"{test}: {probe['name']} still changed {probe['last']:.3f} ns after the dry run's trip")
        pin = probe["name"].split("/")[-1] if probe["name"].startswith(SWEEP_MACRO + "/") else None
        early = round((probe["clock"] - probe["last"]) * 1000) - margins.get(f"setup_{pin}", 0)
        late = round((probe["clock"] - probe["first"]) * 1000) + margins.get(f"hold_{pin}", 0)
        spans.append((probe["name"], early, late, probe["trip"]))
    if not spans:
        raise SweepError(f"{test}: the dry run's trip reached no register or macro input that decides")
    windows = []
    if test == "ilock-swap-sweep":
        windows.append(("the swap decision edge", min(s[1] for s in spans), max(s[2] for s in spans),
                        {value for span in spans for value in span[1:3]}))
    else:
        # Registers load at E1, from inputs that the trip before E1 measures. The macro samples at E2, from
        # inputs that change between edges where the reset clears their registers directly, and from its
        # registers' next state otherwise, which the trip after E1 measures.
        before = [s for s in spans if s[3] == "before-E1" and not s[0].startswith(SWEEP_MACRO + "/")]
        after = [s for s in spans if s[3] == "after-E1"]
        inputs = [s for s in after if s[0].startswith(SWEEP_MACRO + "/")]
        inputs = inputs or [s for s in after if not s[0].startswith(SWEEP_MACRO + "/")]
        if not before or not inputs:
            raise SweepError(f"{test}: the dry run's trips before and after E1 did not both reach a register")
        windows.append(("E1", min(s[1] for s in before), max(s[2] for s in before),
                        {value for span in before for value in span[1:3]}))
        windows.append(("E2", min(s[1] for s in inputs) + 10000, max(s[2] for s in inputs) + 10000,
                        {value + 10000 for span in inputs for value in span[1:3]}))
    return windows, spans


def sweep_steps(test, windows, spans):
    steps = set()
    for _, low, high, _ in windows:
        first = (low // SWEEP_STEP - SWEEP_SIDE) * SWEEP_STEP
        last = (-(-high // SWEEP_STEP) + SWEEP_SIDE) * SWEEP_STEP
        steps |= set(range(first, last + 1, SWEEP_STEP))
        steps |= {low - far for far in SWEEP_FAR} | {high + far for far in SWEEP_FAR}

    # Step into every gap of 4 ps or more between two inputs' offsets that the grid steps over, so that each order
    # in which the inputs can see the trip is run. A trip at an offset itself meets the clock edge in the same
    # picosecond. The interlock sweep also steps 2 ps to either side of each of its few registers' offsets.
    for _, _, _, points in windows:
        ordered = sorted(points)
        for left, right in zip(ordered, ordered[1:]):
            if right - left >= 4 and not any(left < step < right for step in steps):
                steps.add((left + right) // 2)
        if test == "ilock-swap-sweep":
            steps |= {point + side for point in ordered for side in (-2, 2)}
    return sorted(steps)


def step_lines(test, log):
    text = log.read_text() if log.exists() else ""
    pattern = re.compile(rf"^final-sim: {test} step (\d+) at (.*?) ns: (PASS|FAIL) (.*)$", re.M)
    return [(int(found.group(1)), found.group(2), found.group(3), found.group(4)) for found in pattern.finditer(text)]


def run_sweep(name, binary, test, work, options, extra):
    """Run one sweep on one build: the dry run, then the steps. Return True when every step passed."""
    start = time.monotonic()
    dry_log = work / f"{name}_{test}_dry.log"
    say(f"{name} {test}: dry run, trips with clk held low")
    code, seconds = simulate(binary, [f"+test={test}", "+dry"] + extra, dry_log, options.limit)
    passed, failures, notes = verdict(dry_log, code)
    for note in notes:
        if " probe " not in note:
            print(f"  {name} {test}: {note}", flush=True)
    if not passed:
        say(f"FAIL {name} {test}: the dry run failed (exit {code}) in {seconds:.0f} s, see {dry_log}")
        for line in failures[:5]:
            print(f"  {line}", flush=True)
        return False, []
    lines = dry_log.read_text().splitlines()
    plusargs = list(extra)
    if test == "reset-load-sweep":
        found = re.search(r"dry: load_edge (\d+)", "\n".join(lines))
        if not found:
            raise SweepError(f"{name} {test}: the dry run found no write cycle")
        plusargs.append(f"+load_edge={found.group(1)}")
    probes = parse_probes(lines)
    margins = {}
    for argument in extra:
        found = re.fullmatch(r"\+((?:setup|hold)_\w+)=(\d+)", argument)
        if found:
            margins[found.group(1)] = int(found.group(2))
    windows, spans = sweep_windows(test, probes, margins)
    timing = {(probe["trip"], probe["name"]): probe for probe in probes}
    changed = sorted(spans, key=lambda span: span[1])
    for probe_name, early, late, trip in changed[:6] + (changed[-3:] if len(changed) > 9 else changed[6:]):
        probe = timing[(trip, probe_name)]
        say(f"{name} {test}: {probe_name} changed {probe['first']:.3f} to {probe['last']:.3f} ns after the trip "
            f"({trip}), "
            f"its clock arrives {probe['clock']:.3f} ns after the pad edge, so it decides at trip offsets "
            f"{early / 1000:+.3f} to {late / 1000:+.3f} ns" + (", with its setup and hold windows"
                                                               if probe_name.startswith(SWEEP_MACRO + "/") and margins
                                                               else ""))
    if len(changed) > 9:
        say(f"{name} {test}: {len(changed) - 9} more inputs between those")
    for probe in probes:
        if not probe["decides"] and probe["changes"]:
            say(f"{name} {test}: {probe['name']} changed {probe['first']:.3f} ns after the trip ({probe['trip']})")
    changed_names = {probe["name"] for probe in probes if probe["changes"]}
    unchanged = sorted({probe["name"] for probe in probes if probe["decides"]} - changed_names)
    if unchanged:
        say(f"{name} {test}: {len(unchanged)} inputs did not change in a trip, among them {', '.join(unchanged[:4])}")
    for label, low, high, _ in windows:
        say(f"{name} {test}: window at {label}: {low / 1000:+.3f} to {high / 1000:+.3f} ns, spread {high - low} ps")
    steps = sweep_steps(test, windows, spans)
    if not steps:
        raise SweepError(f"{name} {test}: no steps")

    # Spread the steps so that every run ends well inside the time limit, in whole rounds of --jobs runs
    # A step's time is the dry run's time in the share of its simulated time that its one step took.
    text = "\n".join(lines)
    step_time = re.search(rf"{test} step 0 took (\S+) us", text)
    ended = re.search(rf"{test}: \d+ steps done, .* at (\S+) us", text)
    estimate = seconds / 2.0
    if step_time and ended:
        estimate = seconds * float(step_time.group(1)) / max(float(ended.group(1)), 1.0)
    runs = max(min(options.jobs, len(steps)), -(-len(steps) * estimate // (0.7 * options.limit)))
    runs = int(min(-(-runs // options.jobs) * options.jobs, len(steps)))
    say(f"{name} {test}: {len(steps)} steps from {steps[0] / 1000:+.3f} to {steps[-1] / 1000:+.3f} ns, "
        f"{SWEEP_STEP} ps apart across each window, in {runs} runs, {min(runs, options.jobs)} at a time "
        f"(about {estimate:.0f} s a step)")
    results = {}
    clean = True
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = {}
        for part in range(runs):
            chosen = steps[part::runs]
            log = work / f"{name}_{test}_part{part}.log"
            arguments = [f"+test={test}", "+sweep_offsets=" + ",".join(str(step) for step in chosen)] + plusargs
            running[pool.submit(simulate, binary, arguments, log, options.limit)] = (part, chosen, log)
        for done in as_completed(running):
            part, chosen, log = running[done]
            code, seconds = done.result()
            found = step_lines(test, log)
            for index, where, result, text in found:
                if index < len(chosen):
                    results[chosen[index]] = (where, result, text)
            text = log.read_text() if log.exists() else ""
            ended = "FINAL PASS" in text or "FINAL FAIL" in text
            say(f"{name} {test}: run {part + 1} of {runs} ended (exit {code}) with {len(found)} of {len(chosen)} "
                f"steps in {seconds:.0f} s")
            if not ended or len(found) != len(chosen):
                clean = False
                say(f"FAIL {name} {test}: run {part + 1} did not finish its steps, see {log}")

    # Print the table
    edge = "E1, which loads the access registers" if test == "reset-load-sweep" else "of the swap decision"
    table = [f"{test} on {name}: {len(steps)} steps, offsets of the trip in ns from the pad's clk edge {edge}"]
    for label, low, high, _ in windows:
        table.append(f"  window at {label}: {low / 1000:+.3f} to {high / 1000:+.3f} ns")
    edges = test == "reset-load-sweep"
    table.append(f"  {'offset':>8}  " + (f"{'window':<6} " if edges else "") + "result seen")
    failed = 0
    for step in steps:
        where, result, text = results.get(step, ("", "FAIL", "not done"))
        failed += result != "PASS"
        nearest = min(windows, key=lambda window: max(window[1] - step, step - window[2], 0))[0]
        table.append(f"  {step / 1000:+8.3f}  " + (f"{nearest:<6} " if edges else "") + f"{result:<6} {text}")
    table.append(f"  {len(steps) - failed} of {len(steps)} steps passed, {failed} failed, "
                 f"in {time.monotonic() - start:.0f} s")
    (work / f"sweep_{name}_{test}.txt").write_text("\n".join(table) + "\n")
    for line in table:
        print(f"  {line}", flush=True)
    return clean and failed == 0, steps


def run_sweep_negative(name, binary, test, work, options, extra):
    """Run a sweep's failing cases and require each to fail as expected."""
    dry_log = work / f"{name}_{test}_negative_dry.log"
    plusargs = list(extra)
    if test == "reset-load-sweep":
        say(f"{name} {test}: dry run to find the write cycle")
        code, seconds = simulate(binary, [f"+test={test}", "+dry"] + extra, dry_log, options.limit)
        found = re.search(r"dry: load_edge (\d+)", dry_log.read_text() if dry_log.exists() else "")
        if not found:
            say(f"FAIL {name} {test}: the dry run found no write cycle, see {dry_log}")
            return 1
        plusargs.append(f"+load_edge={found.group(1)}")
    failed = 0
    for fault, offset, expected in SWEEP_FAULTS[test]:
        log = work / f"{name}_{test}_negative_{fault}.log"
        code, seconds = simulate(binary, [f"+test={test}", f"+sweep_fault={fault}", f"+sweep_offsets={offset}"]
                                 + FAULT_PLUSARGS.get(fault, []) + plusargs, log, options.limit)
        lines = step_lines(test, log)
        hits = [line for line in lines if line[2] == "FAIL" and re.search(expected, line[3])]
        if hits and code == 0:
            say(f"PASS {name} {test} with the {fault} fault failed as it should, in {seconds:.0f} s: {hits[0][3]}")
        else:
            failed += 1
            say(f"FAIL {name} {test} with the {fault} fault did not fail as expected (exit {code}), see {log}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="store_true", help="run the benches on the RTL of design.json")
    parser.add_argument("--rtl-dir", help="with --rtl, take design.json's files of rtl/ from this folder instead")
    parser.add_argument("--corners", default="slow fast", help="SDF corners, slow and fast")
    parser.add_argument("--tests", default=" ".join(TESTS))
    parser.add_argument("--bench", default=str(BENCH), help="testbench file, such as a patched copy")
    parser.add_argument("--negative", choices=["interlock", "swap", "testmode-interlock", "trig-missed", "burst-meet",
                                               *SWEEPS],
                        help="run one bench on its bad input and require its failure")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit", type=int, default=3600, help="seconds allowed for each run")
    options = parser.parse_args()

    flow_out = Path(os.environ.get("FLOW_OUT", ROOT / "build" / "flow"))
    flow_out = flow_out if flow_out.is_absolute() else ROOT / flow_out
    work = Path(os.environ.get("FINAL_SIM_OUT", flow_out / "final_sim"))
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    bench = Path(options.bench)
    bench = bench if bench.is_absolute() else ROOT / bench
    if not bench.exists():
        fail(f"no testbench {bench}")
    if bench != BENCH:
        say(f"testbench {bench}")
    tests = options.tests.split()
    if options.rtl_dir and not options.rtl:
        fail("--rtl-dir needs --rtl")
    # The test-mode interlock shifts through the scan chains, which only a netlist has
    if options.rtl and "testmode-interlock" in tests:
        tests.remove("testmode-interlock")
        say("the test-mode interlock is left out of the RTL run: the RTL has no scan chains")
    corners = options.corners.split()
    for corner in corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
    start = time.monotonic()

    # Settle the bad input of a negative run
    extra_sdf = []
    expected = None
    if options.negative == "interlock":
        extra_sdf = [ROOT / "tests" / "cases" / "final_sim_ilock_slow_pad.sdf"]
        tests, corners = ["interlock"], ["slow"]
        expected = r"^BENCH FAIL .*ch_out .* after ilock_n fell"
    elif options.negative == "swap":
        tests = ["swap"]
        corners = ["slow"] if not options.rtl else []
        expected = r"^BENCH FAIL .*burst 1: no latency matches set A"

    # Expect a 1.0 netlist's scan-output pads to follow the chains while ilock_n is low
    elif options.negative == "testmode-interlock":
        if options.rtl:
            fail("the test-mode interlock needs the scan chains of a netlist")
        tests, corners = ["testmode-interlock"], ["slow"]
        expected = r"^BENCH FAIL .*scan-output pads [01xz]*1[01xz]* .*after ilock_n fell"

    # Expect release 2.0, which lacks STATUS.TRIG_MISSED, to leave the flag clear after a trigger during a burst
    elif options.negative == "trig-missed":
        tests, corners = ["trig-missed"], ["slow"]
        expected = (r"^BENCH FAIL .*STATUS 0x[0-9a-f]{8} after a trig edge during a burst: "
                    r"bits 0x00000000, expected 0x00000400$")

    # Expect revision 2.1 and earlier to drop a BURST in cycle F - 2 of a burst started by trig without REJECT
    elif options.negative == "burst-meet":
        tests = ["burst-meet"]
        corners = ["slow"] if not options.rtl else []
        expected = (r"^BENCH FAIL .*STATUS 0x[0-9a-f]{8} after a BURST in F - 2: "
                    r"bits 0x00000000, expected 0x00000100$")

    # Inject each sweep's faults in one step and expect the step to fail
    elif options.negative in SWEEPS:
        tests = [options.negative]
        corners = ["slow"] if not options.rtl else []
    for path in extra_sdf:
        if not path.exists():
            fail(f"no bad input {path}")
    if options.negative:
        say(f"negative run of {options.negative}, expecting a failure")

    # Fault injection site
    # The bench inverts one bit of one macro's read data, which the netlist names by its flat instance name.
    fault_bank, fault_bit = 5, 37

    # Build the RTL, or one annotated netlist for each corner
    builds = {}
    windows = {}
    if options.rtl:
        design = json.loads((ROOT / "design.json").read_text())
        include = work / "models_rtl"
        models, _ = write_models(kit, include, 0.05)
        (include / "final_sim_paths.vh").write_text(
            f"`define FAULT_MACRO dut.u_core.g_bank[{fault_bank}].u_bank.u_sram.u_macro\n"
            f"`define FAULT_BANK {fault_bank}\n`define FAULT_BIT {fault_bit}\n")
        files = [ROOT / name for name in design["files"]]
        if options.rtl_dir:
            rtl_dir = Path(options.rtl_dir)
            rtl_dir = rtl_dir if rtl_dir.is_absolute() else ROOT / rtl_dir
            files = [rtl_dir / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name
                     for name in design["files"]]
            say(f"RTL files of design.json from {rtl_dir}")
        for path in files:
            if not path.exists():
                fail(f"no RTL file {path}")
        sources = [bench] + files + models
        write_probes(include, *rtl_probes()[:4], "the RTL")
        say(f"RTL of design.json, {len(design['files'])} files, kit cells with 50 ps from clock to output")
        builds["rtl"] = build("rtl", sources, work, include)
    else:
        netlist = Path(os.environ.get("NETLIST", flow_out / "6_final.v"))
        database = Path(os.environ.get("FINAL_SIM_DB", netlist.with_suffix(".odb")))
        spef_dir = os.environ.get("CHECK_SPEF_DIR")
        for path in (netlist, database):
            if not path.exists():
                fail(f"no {path}")
        say(f"netlist {netlist}")
        include = work / "models"
        models, paths = write_models(kit, include, 0.0)
        (include / "final_sim_paths.vh").write_text(
            f"`define FAULT_MACRO dut.\\u_core.g_bank[{fault_bank}].u_bank.u_sram.u_macro \n"
            f"`define FAULT_BANK {fault_bank}\n`define FAULT_BIT {fault_bit}\n")
        if not corners:
            fail("no corner named")

        # Place the sweeps' probes
        if any(test in SWEEPS for test in tests):
            say(f"placing the sweep probes on {netlist.name}")
            probes, swap_net, side_net, macro, summary = netlist_probes(netlist, kit, paths)
            write_probes(include, probes, swap_net, side_net, macro, netlist.name)
            say(f"{len(probes)} probes; swap decision registers {', '.join(summary['decision'])}; registers that "
                f"the interlock clears ahead of them {', '.join(summary['cleared']) or 'none'}; "
                f"{len(summary['macro drivers'])} registers drive bank {SWEEP_BANK}'s macro")
        else:
            (include / "sweep_probes.vh").write_text("// No sweep in this run\n")
        for corner in corners:
            if not spef_dir:
                fail("CHECK_SPEF_DIR names no folder of the sign-off's parasitics")
            spef = Path(spef_dir) / f"{CORNERS[corner]}.spef"
            if not spef.exists():
                fail(f"no SPEF {spef}")
            sdf = write_sdf(corner, database, spef, work, options.jobs)
            suffix = "_negative" if options.negative else ""
            annotated = work / f"netlist_{corner}{suffix}.v"
            say(f"annotating {netlist.name} with {sdf.name}" + "".join(f" and {path.name}" for path in extra_sdf))
            instances, cells, unmatched, left, largest = annotate(netlist, [sdf] + extra_sdf, corner == "slow",
                                                                  paths, annotated)
            say(f"{corner}: {instances} of {cells} SDF cells annotated, {left} wire delays into pins that start "
                f"no arc and sample nothing left out, largest {largest[0]:.3f} ns at {largest[1]}")
            if unmatched or instances != cells:
                fail(f"{len(unmatched)} SDF arcs without a model path, {cells - instances} SDF cells not found, "
                     f"first {unmatched[:3]}")
            builds[corner] = build(f"netlist_{corner}{suffix}", [bench, annotated] + models, work, include)
            windows[corner] = macro_windows(kit, corner)

    # Run each test on each build
    jobs = []
    for name, binary in builds.items():
        for test in tests:
            if test in SWEEPS:
                continue
            bench_test = "bist" if test == "bist-fault" else test
            plusargs = [f"+test={bench_test}"] + (["+fault"] if test == "bist-fault" else [])
            if options.negative == "swap":
                plusargs.append("+expect_early_swap")
            log = work / f"{name}_{test}{'_negative' if options.negative else ''}.log"
            jobs.append((name, test, binary, plusargs, log))
    say(f"{len(jobs)} runs, {options.jobs} at a time")
    failed = 0
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = {pool.submit(simulate, binary, plusargs, log, options.limit): (name, test, log)
                   for name, test, binary, plusargs, log in jobs}
        for done in as_completed(running):
            name, test, log = running[done]
            code, seconds = done.result()
            passed, failures, notes = verdict(log, code)
            for note in notes:
                print(f"  {name} {test}: {note}", flush=True)

            # Judge the run
            if options.negative:
                hits = [line for line in failures if re.search(expected, line)]
                if hits and not passed:
                    say(f"PASS {name} {test} failed as it should, in {seconds:.0f} s: {hits[0]}")
                    continue
                failed += 1
                say(f"FAIL {name} {test} did not fail as expected (exit {code}), see {log}")
                continue
            if passed:
                say(f"PASS {name} {test} in {seconds:.0f} s")
            else:
                failed += 1
                say(f"FAIL {name} {test} (exit {code}) in {seconds:.0f} s, see {log}")
                for line in failures[:5]:
                    print(f"  {line}", flush=True)

    # Run the sweeps, each spread over its own runs
    sweeps = 0
    for name, binary in builds.items():
        for test in [test for test in tests if test in SWEEPS]:
            sweeps += 1
            if options.negative:
                failed += run_sweep_negative(name, binary, test, work, options, windows.get(name, []))
                continue
            try:
                passed, _ = run_sweep(name, binary, test, work, options, windows.get(name, []))
            except SweepError as error:
                say(f"FAIL {name} {test}: {error}")
                passed = False
            if passed:
                say(f"PASS {name} {test}")
            else:
                failed += 1
                say(f"FAIL {name} {test}, see {work / f'sweep_{name}_{test}.txt'}")
    say(f"{len(jobs) + sweeps - failed} passed, {failed} failed in {time.monotonic() - start:.0f} s")
    return 1 if failed or not (jobs or sweeps) else 0


if __name__ == "__main__":
    sys.exit(main())
