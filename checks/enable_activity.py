#!/usr/bin/env python3
"""Share of a bench run's window in which each of some signals is high."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
RANGE = re.compile(r"\[(\d+)\.\.(\d+)\]")
HIERARCHICAL = re.compile(r"(?<![\w.\]$])([A-Za-z_]\w*(?:\[\d+\])*(?:\.[A-Za-z_]\w*(?:\[\d+\])*)+)")

# Probe around the bench
# Each signal is sampled at the falling clock edge, where it has settled for the rising edge that follows. A
# clock gate's latch takes its enable in that half cycle too.
PROBE = """`timescale 1ns/1ps
module enable_activity_probe;
  {top} bench ();
  integer trace;
  initial trace = $fopen("{trace}", "w");
  always @(negedge bench.{clock}) begin
    $fwrite(trace, "%0.3f %h\\n", $realtime, {{{samples}}});
  end
  final $fclose(trace);
endmodule
"""


def say(text):
    print(f"enable-activity: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def run(command, log, **options):
    say(f"{Path(command[0]).name} ... (log {log})")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
        except OSError as error:
            fail(f"{command[0]} did not start: {error}")
    say(f"{Path(command[0]).name} took {time.monotonic() - start:.0f} s")
    return result.returncode


def expand(argument):
    """Split LABEL=EXPRESSION and repeat it for each index of its [A..B] ranges, which must agree."""
    label, expression = ("", argument)
    if re.match(r"^[\w\[\].*]+=[^=]", argument):
        label, _, expression = argument.partition("=")
    label = label or expression
    bounds = set(RANGE.findall(label + expression))
    if not bounds:
        return [(label, expression)]
    if len(bounds) > 1:
        fail(f"the ranges of '{argument}' differ: {sorted(bounds)}")
    first, last = (int(value) for value in bounds.pop())
    return [(RANGE.sub(f"[{k}]", label), RANGE.sub(f"[{k}]", expression)) for k in range(first, last + 1)]


def signals_from(arguments):
    signals = []
    for argument in arguments:
        signals += expand(argument)
    labels = [label for label, _ in signals]
    if len(set(labels)) != len(labels):
        fail("two signals have the same label")
    return signals


def write_models(work):
    """Write cell models from the kit's Liberty, and list them with the clock gate and SRAM models."""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    cells = work / "cells.v"
    script = (f"read_liberty -ignore_miss_func {platform}/sg13g2_stdcell_slow_1p08V_125C.lib; "
              f"read_liberty -ignore_miss_func {platform}/sg13g2_io_slow_1p08V_3p0V_125C.lib; "
              f"delete sg13g2_slgcp_1; write_verilog -noattr {cells}")
    if run(["yosys", "-q", "-p", script], work / "cells.log", env=dict(os.environ, TMPDIR="/tmp")):
        fail("yosys did not write the cell models")
    files = [cells, ROOT / "tb" / "scan_shift_cells.v", kit / f"{SRAM}.v",
             kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for model in files:
        if not model.exists():
            fail(f"no model {model}")
    return files


def build(design, signals, work, jobs):
    """Build the bench with the probe, unless an unchanged build is there."""
    bench = design["bench"]
    trace = work / "trace.txt"
    samples = ", ".join("|(" + HIERARCHICAL.sub(r"bench.\1", expression) + ")" for _, expression in reversed(signals))
    probe = work / "probe.sv"
    probe.write_text(PROBE.format(top=bench["top"], trace=trace, clock=design["clocks"][0]["port"], samples=samples))
    sources = [ROOT / name for name in design["files"] + bench["files"]]
    includes = [f"-I{ROOT / name}" for name in design.get("inc", []) + bench.get("inc", [])]
    defines = [f"-D{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    models = write_models(work)
    stamp = hashlib.sha256()
    for source in models + sources + [probe]:
        stamp.update(source.read_bytes())
    stamp = stamp.hexdigest()
    binary = work / "obj" / "activity"
    stamp_file = work / "obj" / "stamp"
    if binary.exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
        say(f"the build in {work / 'obj'} is up to date")
        return binary, trace
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "enable_activity_probe",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "--Mdir", str(work / "obj"),
               "-o", "activity"] + includes + defines + [str(path) for path in models + sources + [probe]]
    if run(command, work / "verilator.log") or not binary.exists():
        fail(f"verilator did not build the bench, see {work / 'verilator.log'}")
    stamp_file.write_text(stamp)
    return binary, trace


def figures(log):
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        figure = re.match(r"FIGURE (\w+) (-?[\d.]+)\s*$", line)
        if figure:
            found[figure.group(1)] = float(figure.group(2))
    return found


def judge(log, trace, signals, start_name, end_name):
    """Count the window's samples in which each signal is high, and print a row for each and each group."""
    found = figures(log)
    if not found:
        fail(f"no FIGURE lines in {log}")
    for name in (start_name, end_name):
        if name not in found:
            fail(f"no FIGURE {name} in {log}")
    start, end = found[start_name], found[end_name]
    if end <= start:
        fail(f"the window ends at {end} ns, not after its start at {start} ns")
    say(f"window {start_name} {start:.0f} ns to {end_name} {end:.0f} ns")

    # Count the samples
    if not trace.exists():
        fail(f"no trace {trace}")
    width = len(signals)
    high = [0] * width
    samples = 0
    for number, line in enumerate(trace.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[\d.]+", fields[0]) or not re.fullmatch(r"[0-9a-fA-F]+", fields[1]):
            fail(f"unparsed line {number} of {trace}: '{line}'")
        if not start <= float(fields[0]) < end:
            continue
        samples += 1
        value = int(fields[1], 16)
        if value >> width:
            fail(f"line {number} of {trace} has more than {width} bits")
        for k in range(width):
            if value >> k & 1:
                high[k] += 1
    if samples == 0:
        fail(f"no samples of the trace fall in the window ({trace})")
    say(f"{samples} clock cycles in the window")

    # Print each signal
    for (label, _), count in zip(signals, high):
        say(f"{label}: high in {count} of {samples} cycles ({100.0 * count / samples:.3f}%)")

    # Sum up signals whose labels differ only in their indices
    groups = {}
    for (label, _), count in zip(signals, high):
        groups.setdefault(re.sub(r"\[\d+\]", "[*]", label), []).append(count)
    for group, counts in groups.items():
        if len(counts) > 1:
            shares = [100.0 * count / samples for count in counts]
            say(f"group {group}: {len(counts)} signals, high in {min(shares):.3f}% to {max(shares):.3f}% of the "
                f"cycles, {sum(shares) / len(shares):.3f}% on average")
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signals", nargs="+",
                        help="[LABEL=]EXPRESSION of hierarchical names below the bench's top (dut.u_core...); "
                             "[A..B] in a name repeats the signal for each index")
    parser.add_argument("--run", default="+test=workload", help="plusargs of one of design.json's bench runs")
    parser.add_argument("--start", default="peak_start_ns", help="FIGURE that starts the window")
    parser.add_argument("--end", default="peak_end_ns", help="FIGURE that ends the window")
    parser.add_argument("--out", default="build/enable_activity")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--log", type=Path, help="judge this run log and --trace instead of simulating")
    parser.add_argument("--trace", type=Path)
    options = parser.parse_args()

    signals = signals_from(options.signals)
    say(f"{len(signals)} signals")
    if options.log or options.trace:
        if not (options.log and options.trace):
            fail("--log and --trace go together")
        for path in (options.log, options.trace):
            if not path.exists():
                fail(f"no file {path}")
        judge(options.log, options.trace, signals, options.start, options.end)
        return

    design = json.loads((ROOT / "design.json").read_text())
    plusargs = [entry for entry in design["bench"]["plusargs"] if entry == options.run]
    if not plusargs:
        fail(f"design.json has no bench run '{options.run}'")
    work = ROOT / options.out
    work.mkdir(parents=True, exist_ok=True)
    binary, trace = build(design, signals, work, options.jobs)

    # Run the bench as the sign-off does, with the first clock's period last
    trace.unlink(missing_ok=True)
    log = work / "run.log"
    arguments = plusargs[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']:g}"]
    code = run([str(binary)] + arguments, log, cwd=ROOT)
    # Leave out the simulator's own report after $finish
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    if code or not lines or lines[-1].strip() != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the run {' '.join(arguments)} did not pass (exit {code}), see {log}")
    say(f"the run {' '.join(arguments)} passed")
    judge(log, trace, signals, options.start, options.end)


if __name__ == "__main__":
    main()
