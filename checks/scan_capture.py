#!/usr/bin/env python3
"""Scan capture simulation of the stitched netlist through the clock gates."""

import argparse
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

import scan_shift
from scan_shift import CHAINS, ROOT, build_simulation, chain_lengths, fail, netlist_and_models, run

scan_shift.TAG = "scan-capture"

SCAN_INPUTS = ["spi_sck_core", "spi_mosi_core", "spi_cs_n_core", "trig_core"]
SCAN_OUTPUT_PADS = [0, 7, 26, 45]
MAX_LENGTH = 4096
CAPTURES = ["none", "test", "functional", "test_reset", "functional_reset"]

# Registers held high in every pattern
# Functional mode takes the core reset and the channel clear from the synchronizers' second stages, and the
# first stages reach them at the capture edge. The SPI frame stays open in functional mode only while the armed
# flag is set. The list names the registers, since their output nets take the names of the ports they drive.
HELD_HIGH = [("u_core.u_rst_sync.stage1_reg", "Q"), ("u_core.u_rst_sync.stage2_reg", "Q"),
             ("u_core.u_ilock_rs.stage1_reg", "Q"), ("u_core.u_ilock_rs.stage2_reg", "Q"),
             ("u_core.u_spi.u_armed", "Q_N")]


def register_write(address):
    bits = {f"u_core.bus_addr[{i}]": address >> i & 1 for i in range(16)}
    return {"u_core.bus_valid": 1, "u_core.bus_write": 1, "u_core.solver_busy": 0, **bits}


# Patterns: title, unit enables, further nets held
# The unit enables drive the three gates whose test pin is test_mode, which a test-mode capture opens whatever
# the enable. A random bus address almost never selects a register, so four patterns write one.
PATTERNS = [
    ("random", 1, {}),
    ("random", 1, {}),
    ("random with the unit clocks off", 0, {}),
    ("CFG write", 1, register_write(0x4002)),
    ("CARRIER write", 1, register_write(0x4003)),
    ("BURST_LENGTH write", 1, register_write(0x4004)),
    ("focus 2 point write", 1, register_write(0x4012)),
    ("random", 1, {}),
]

# Faults of the failing case
# Four gates get their test pin on test_mode. A fifth loses the reset term of its enable: the core reset input of
# the cell that drives its GATE pin is tied high. One flip-flop leaves its gated branch for the free clock.
MUTATED_GATES = ["u_core.u_channel.g_slice[5].u_slice.u_cg_phase.u_cell",
                 "u_core.u_element.g_element[10].u_cg_phase.u_cell",
                 "u_core.u_focus.g_focus[3].u_cg_entry.u_cell",
                 "u_core.u_regs.g_focus[2].u_cg_point.u_cell"]
RESETLESS_GATE = "u_core.u_channel.g_slice[9].u_slice.u_cg_active.u_cell"
UNGATED_FLOP = "u_core.u_channel.g_slice[20].u_slice.shadow_phase[3]_reg"

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")


def say(text):
    print(f"scan-capture: {text}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def read_netlist(path):
    """Return every cell of the flat netlist as name: (master, pins), and each output net's driver."""
    cells = {}
    driver = {}
    for found in CELL.finditer(path.read_text()):
        master, name = found.group(1), plain(found.group(2))
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(found.group(3))}
        cells[name] = (master, pins)
        for pin in ("Q", "Q_N", "X", "Y", "GCLK", "p2c"):
            if pin in pins:
                driver[pins[pin]] = (name, pin)
    return cells, driver


def trace_chains(cells, driver):
    """Follow each chain back from its scan-output gate, through the lockup latches, to its scan input."""
    chains = []
    for k in range(CHAINS):
        gate = f"g_ch_pad[{SCAN_OUTPUT_PADS[k]}].g_scan.u_scan_gate"
        if gate not in cells:
            fail(f"no scan-output gate {gate}")
        net = cells[gate][1]["A"]
        order = []
        while net != SCAN_INPUTS[k]:
            name, pin = driver.get(net, (None, None))
            master = cells[name][0] if name else "nothing"
            if master.startswith("sg13g2_dllrq") and pin == "Q":
                net = cells[name][1]["D"]
            elif master.startswith("sg13g2_sdf") and pin == "Q" and len(order) <= MAX_LENGTH:
                order.append(name)
                net = cells[name][1]["SCD"]
            else:
                fail(f"chain {k} can't be traced past net {net} ({master} {name} pin {pin})")
        chains.append(order[::-1])
    return chains


def resolve(net, cells, driver):
    """Return the flip-flop whose Q reaches the net through buffers and inverters, and the value that sets it high."""
    value = 1
    while True:
        name, pin = driver.get(net, (None, None))
        master = cells[name][0] if name else "nothing"
        if re.match(r"sg13g2_(inv|buf)_", master):
            value ^= master.startswith("sg13g2_inv")
            net = cells[name][1]["A"]
        elif master.startswith("sg13g2_sdf") and pin in ("Q", "Q_N"):
            return name, value ^ (pin == "Q_N")
        else:
            fail(f"net {net} is not held by a scan flip-flop ({master} {name} pin {pin})")


def gate_group(name):
    return re.sub(r"\[\d+\]", "[*]", name.removesuffix(".u_cell"))


def mutate(netlist, mutated, gates, cells, driver):
    """Copy the netlist with the failing case's faults."""
    text = netlist.read_text()

    def replace(name, old, new):
        nonlocal text
        found = re.search(rf"(?<=\s){re.escape(escaped(name))}\s*\(.*?\);", text, re.S)
        body, count = re.subn(old, new, found.group(0)) if found else ("", 0)
        if count != 1:
            fail(f"no single connection {old} at {name}")
        text = text[:found.start()] + body + text[found.end():]

    # Move the test pins
    for gate in MUTATED_GATES:
        if gate not in gates or cells[gate][1]["SCE"] != "scan_en_core":
            fail(f"no gate {gate} with its test pin on scan_en")
        replace(gate, r"\.SCE\(scan_en_core\)", ".SCE(test_mode_core)")
        say(f"test pin of {gate} moved to test_mode")

    # Drop a reset term
    enable, _ = driver.get(cells[RESETLESS_GATE][1]["GATE"], (RESETLESS_GATE, None))
    replace(enable, r"\.(\w+)\(\\u_core\.core_rst_n\s*\)", r".\1(1'b1)")
    say(f"core reset input of {enable}, which drives the enable of {RESETLESS_GATE}, tied high")

    # Take a flip-flop off its branch
    replace(UNGATED_FLOP, rf"\.CLK\({re.escape(escaped(cells[UNGATED_FLOP][1]['CLK']))}\)", ".CLK(clk_core)")
    say(f"clock pin of {UNGATED_FLOP} moved to the free clock")
    mutated.write_text(text)


def parse_log(text, chains, gates, patterns):
    """Read the unloaded chains and the branch clocks of each capture from the bench's log."""
    captured = {}
    branches = {}
    for p in range(patterns):
        for label in CAPTURES:
            values = {}
            for k in range(CHAINS):
                found = re.search(rf"^scan-capture: unload {p} {label} chain {k} ([01]+)$", text, re.M)
                if not found or len(found.group(1)) != len(chains[k]):
                    fail(f"the bench gave no unload of chain {k} after pattern {p}'s {label} capture")
                values.update(zip(chains[k], map(int, found.group(1))))
            captured[p, label] = values
            if label != "none":
                found = re.search(rf"^scan-capture: branches {p} {label} ([01]+)$", text, re.M)
                if not found or len(found.group(1)) != len(gates):
                    fail(f"the bench gave no branch clocks for pattern {p}'s {label} capture")
                branches[p, label] = dict(zip(gates, map(int, found.group(1))))
    return captured, branches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutated", action="store_true",
                        help="move four gates' test pins to test_mode, drop one gate's reset term and take one "
                        "flip-flop off its gate, and expect exactly these faults")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    flow_out = ROOT / os.environ.get("FLOW_OUT", "build/flow")
    work = flow_out / ("scan_capture_mutated" if options.mutated else "scan_capture")
    start = time.monotonic()
    netlist, models = netlist_and_models(work, options.jobs)

    # Trace the chains and the clock branches
    cells, driver = read_netlist(netlist)
    chains = trace_chains(cells, driver)
    lengths = chain_lengths(ROOT / os.environ.get("STITCH_LOG", flow_out / "stitch.log"))
    if [len(chain) for chain in chains] != lengths:
        fail(f"traced chains of {[len(chain) for chain in chains]} flip-flops, the stitch log gives {lengths}")
    flops = [name for chain in chains for name in chain]
    gates = sorted(name for name, (master, _) in cells.items() if master.startswith("sg13g2_slgcp"))
    gate_of_clock = {cells[gate][1]["GCLK"]: gate for gate in gates}
    gate_of = {flop: gate_of_clock.get(cells[flop][1]["CLK"]) for flop in flops}
    test_mode_gates = [gate for gate in gates if cells[gate][1]["SCE"] == "test_mode_core"]
    scan_gates = [gate for gate in gates if cells[gate][1]["SCE"] == "scan_en_core"]
    if len(scan_gates) + len(test_mode_gates) != len(gates):
        fail("a clock gate's test pin is on neither scan_en nor test_mode")
    unscanned = sum(1 for name, (master, _) in cells.items() if master.startswith("sg13g2_sdf")) - len(flops)
    say(f"{len(flops)} flip-flops in {CHAINS} chains ({unscanned} scan flip-flops outside them), "
        f"{len(gates)} clock gates: {len(scan_gates)} with the test pin on scan_en, "
        f"{len(test_mode_gates)} on test_mode")
    say(f"{sum(1 for flop in flops if gate_of[flop] in scan_gates)} flip-flops behind the scan_en gates, "
        f"{sum(1 for flop in flops if gate_of[flop] in test_mode_gates)} behind the test_mode gates")

    # Draw the patterns
    generator = random.Random(options.seed)
    unit_enables = sorted({cells[gate][1]["GATE"] for gate in test_mode_gates})
    patterns = []
    for title, units, nets in PATTERNS:
        held = {}
        for register, pin in HELD_HIGH:
            if register not in cells or pin not in cells[register][1]:
                fail(f"no register {register} with a {pin} output in the netlist")
        wanted = [(cells[register][1][pin], 1) for register, pin in HELD_HIGH]
        wanted += [(net, units) for net in unit_enables] + list(nets.items())
        for net, value in wanted:
            flop, high = resolve(net, cells, driver)
            if flop not in gate_of:
                fail(f"{flop}, which holds {net}, is in no chain")
            held[flop] = high if value else 1 - high
        patterns.append({flop: held.get(flop, generator.getrandbits(1)) for flop in flops})
        say(f"pattern {len(patterns) - 1}: {title}, {len(held)} flip-flops held")
    pattern_file = work / "patterns.mem"
    with open(pattern_file, "w") as output:
        for p, pattern in enumerate(patterns):
            for k, chain in enumerate(chains):
                output.write(f"@{(p * CHAINS + k) * MAX_LENGTH:x}\n")
                output.writelines(f"{pattern[flop]}\n" for flop in chain)

    # Write the branch clocks for the bench
    with open(work / "scan_capture_branches.svh", "w") as output:
        output.write(f"localparam int BRANCHES = {len(gates)};\nwire [BRANCHES-1:0] branch_clock;\n")
        for i, gate in enumerate(gates):
            output.write(f"assign branch_clock[{i}] = dut.{escaped(cells[gate][1]['GCLK'])};\n")

    # Move the test pins for the failing case
    if options.mutated:
        mutated = work / "stitch_mutated.v"
        mutate(netlist, mutated, gates, cells, driver)
        netlist = mutated

    # Build and run the bench
    build_simulation("scan_capture_tb", [ROOT / "tests" / "scan_capture_tb.sv", models, netlist], work / "obj",
                     "scan_capture", options.jobs, work / "verilator.log", flags=[f"+incdir+{work}"])
    log = work / "capture.log"
    plusargs = [f"+length{k}={length}" for k, length in enumerate(lengths)]
    plusargs += [f"+patterns={len(patterns)}", f"+pattern_file={pattern_file}"]
    code = run([str(work / "obj" / "scan_capture")] + plusargs, log, timeout=900)
    text = log.read_text()
    if code != 0 or "scan-capture: done" not in text:
        fail(f"the bench stopped (exit {code}), see {log}")
    captured, branches = parse_log(text, chains, gates, len(patterns))
    problems = []
    by_design = 0
    on_core_reset = [flop for flop in flops if cells[flop][1].get("RESET_B") in ("u_core.core_rst_n", "rst_n_core")]
    if not on_core_reset:
        fail("no flip-flop has its clear on u_core.core_rst_n or rst_n_core")

    for p, pattern in enumerate(patterns):
        # Check the shift alone
        lost = [flop for flop in flops if captured[p, "none"][flop] != pattern[flop]]
        if lost:
            fail(f"pattern {p}: {len(lost)} flip-flops unloaded other than loaded without a capture edge, "
                 f"first {lost[0]}")

        # Compare the branch clocks of both captures
        # A gate whose test pin is test_mode is open in every test-mode capture.
        for label, reference in (("test", "functional"), ("test_reset", "functional_reset")):
            for gate in scan_gates:
                state = branches[p, label][gate]
                if state != branches[p, reference][gate]:
                    problems.append(("branch", gate, f"pattern {p}: {gate} is {'open' if state else 'closed'} "
                                     f"in the {label} capture and {'closed' if state else 'open'} in the "
                                     f"{reference} capture"))
            for gate in test_mode_gates:
                if not branches[p, label][gate]:
                    problems.append(("branch", gate, f"pattern {p}: {gate} closed in the {label} capture"))

        # Check that closed branches held
        for label in ("test", "functional"):
            for flop in flops:
                gate = gate_of[flop]
                if gate and not branches[p, label][gate] and captured[p, label][flop] != pattern[flop]:
                    problems.append(("held", flop, f"pattern {p}: {flop} changed in the {label} capture behind "
                                     f"the closed {gate}"))

        # Compare the test-mode captures with the functional ones
        for label, reference in (("test", "functional"), ("test_reset", "functional_reset")):
            differ = [flop for flop in flops if captured[p, label][flop] != captured[p, reference][flop]]
            expected = [flop for flop in differ
                        if gate_of[flop] in test_mode_gates and not branches[p, reference][gate_of[flop]]]
            by_design += len(expected)
            for flop in differ:
                if flop not in expected:
                    problems.append(("differs", flop, f"pattern {p}: {flop} ({gate_of[flop] or 'free clock'}) "
                                     f"captured {captured[p, label][flop]} in the {label} capture and "
                                     f"{captured[p, reference][flop]} in the {reference} capture"))
            say(f"pattern {p}: {label} against {reference} capture: {len(differ)} of {len(flops)} flip-flops "
                f"differ, {len(expected)} of them behind a closed test_mode gate")

        # Check the reset term
        for label in ("test_reset", "functional_reset"):
            for gate in gates:
                if not branches[p, label][gate]:
                    problems.append(("reset", gate, f"pattern {p}: {gate} stayed closed in the {label} capture"))
            for flop in on_core_reset:
                if captured[p, label][flop]:
                    problems.append(("reset", flop, f"pattern {p}: {flop} is not cleared in the {label} capture"))

    # Count the closed and open branches
    say("test-mode captures of all patterns, by gate group: gates closed and open, flip-flops held behind the "
        "closed gates and changed behind the open ones")
    counts = defaultdict(Counter)
    for p, pattern in enumerate(patterns):
        for gate in scan_gates:
            counts[gate_group(gate)]["open" if branches[p, "test"][gate] else "closed"] += 1
        for flop in flops:
            gate = gate_of[flop]
            if gate in scan_gates and not branches[p, "test"][gate]:
                counts[gate_group(gate)]["held"] += captured[p, "test"][flop] == pattern[flop]
            elif gate in scan_gates and captured[p, "test"][flop] != pattern[flop]:
                counts[gate_group(gate)]["changed"] += 1
    total = Counter()
    for group in sorted(counts):
        say(f"  {group}: {counts[group]['closed']} closed, {counts[group]['open']} open, "
            f"{counts[group]['held']} held, {counts[group]['changed']} changed")
        total.update(counts[group])
        if not counts[group]["held"] or not counts[group]["changed"]:
            problems.append(("count", group, f"{group}: no flip-flop held behind a closed gate or none changed "
                             "behind an open one"))
    say(f"  all {len(scan_gates)} gates: {total['closed']} closed, {total['open']} open, {total['held']} held, "
        f"{total['changed']} changed")
    say(f"{by_design} flip-flop captures differ by design, each behind a gate whose test pin is test_mode and "
        "whose enable was low")
    openings = sum(branches[p, label][gate] for p in range(len(patterns))
                   for label in ("test_reset", "functional_reset") for gate in gates)
    say(f"captures with rst_n low: gates open {openings} times of {2 * len(patterns) * len(gates)}, "
        f"{len(on_core_reset)} flip-flops on the core reset checked for a clear")

    # Judge
    elapsed = time.monotonic() - start
    for kind, item, message in problems[:40]:
        say(f"  {message}")
    if len(problems) > 40:
        say(f"  and {len(problems) - 40} more")
    if options.mutated:
        mutated_flops = {flop for flop in flops if gate_of[flop] in MUTATED_GATES}
        closed = {gate for p in range(len(patterns)) for gate in MUTATED_GATES if not branches[p, "functional"][gate]}
        differ = {item for kind, item, _ in problems if kind == "differs"}
        silent = sorted(gate for gate in closed if not any(gate_of[flop] == gate for flop in differ))
        resetless = [message for kind, item, message in problems if kind == "reset" and item == RESETLESS_GATE]
        ungated = [message for kind, item, message in problems if kind == "held" and item == UNGATED_FLOP]
        others = [message for kind, item, message in problems
                  if not (kind == "differs" and item in mutated_flops or kind == "branch" and item in MUTATED_GATES
                          or kind == "reset" and item == RESETLESS_GATE or kind == "held" and item == UNGATED_FLOP)]
        if not closed:
            fail("no mutated gate was closed in a functional capture, so the case shows nothing")
        say(f"{RESETLESS_GATE}: closed in {len(resetless)} captures with rst_n low")
        say(f"{UNGATED_FLOP}: changed in {len(ungated)} captures behind its closed gate")
        for gate in MUTATED_GATES:
            names = sorted(flop for flop in differ if gate_of[flop] == gate)
            say(f"{gate}: {'closed' if gate in closed else 'never closed'} in a functional capture, "
                f"{len(names)} flip-flops differ{': ' if names else ''}{', '.join(names[:6])}"
                f"{' and more' if len(names) > 6 else ''}")
        if silent or others or not differ or not resetless or not ungated:
            fail(f"with {len(closed)} mutated gates closed, {len(differ)} flip-flops differ, gates without a "
                 f"difference: {silent or 'none'}; the gate without its reset term closed in {len(resetless)} "
                 f"captures with rst_n low; the ungated flip-flop changed in {len(ungated)} captures; "
                 f"{len(others)} other failures")
        say(f"PASS the capture failed as it should: {len(differ)} flip-flops behind the {len(closed)} gates with "
            f"their test pin on test_mode differ, the gate without its reset term stayed closed in "
            f"{len(resetless)} captures with rst_n low, the ungated flip-flop changed in {len(ungated)} captures "
            f"behind its closed gate, and nothing else failed, in {elapsed:.0f} s")
        return 0
    if problems:
        fail(f"{len(problems)} failures, see above and {log}")
    say(f"PASS {len(patterns)} patterns on {len(flops)} flip-flops: test-mode and functional captures equal, "
        f"{total['held']} held behind closed gates and {total['changed']} changed behind open ones, "
        f"every gate open with rst_n low, in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
