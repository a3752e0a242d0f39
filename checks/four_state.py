#!/usr/bin/env python3
"""Four-state reset simulation of a netlist with the kit's cell models."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUTS = 69
CELL = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\)")


def run(command, log):
    print(f"four-state: {Path(command[0]).name} ... (log {log})", flush=True)
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    print(f"four-state: {Path(command[0]).name} took {time.monotonic() - start:.0f} s", flush=True)
    return result.returncode


def fail(text):
    print(f"four-state: FAIL {text}", flush=True)
    sys.exit(1)


def cell_models(kit, work):
    """Copy the kit's cell models without their timing blocks.

    Icarus stops on the kit's edge-sensitive ifnone paths. Without the specify blocks nothing drives the
    delayed copies of the inputs that the timing checks made, so each cell reads its inputs directly.
    """
    source = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    if not source.exists():
        fail(f"no cell models at {source}")
    text = source.read_text()
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)
    text = re.sub(r"\n\s*wire\s+delayed_[^;]*;", "\n", text)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    models = work / "sg13g2_stdcell_untimed.v"
    models.write_text(text)

    # Model the bond pad, a metal square with one pin that the final netlist instantiates
    bond_pad = work / "bondpad_70x70.v"
    bond_pad.write_text("module bondpad_70x70 (inout pad);\nendmodule\n")
    return [models, bond_pad, kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
            kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
            kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
            kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def open_reset(netlist, broken, output_net):
    """Copy the netlist with the reset pin of the flip-flop behind one output left open."""
    text = netlist.read_text()
    drivers = {}
    for cell in CELL.finditer(text):
        for pin, net in PIN.findall(cell.group(3)):
            if pin in ("Q", "X", "Y"):
                drivers[net.strip()] = cell
    net = output_net
    while net in drivers:
        cell = drivers[net]
        pins = dict(PIN.findall(cell.group(3)))
        if "RESET_B" in pins:
            body = cell.group(0).replace(f".RESET_B({pins['RESET_B']})", ".RESET_B()")
            broken.write_text(text[:cell.start()] + body + text[cell.end():])
            print(f"four-state: left the reset of {cell.group(2).strip()} ({cell.group(1)}) open, "
                  f"behind {output_net}", flush=True)
            return
        if not cell.group(1).startswith("sg13g2_buf_"):
            break
        net = pins["A"].strip()
    fail(f"no flip-flop with a reset found behind {output_net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--broken", action="store_true",
                        help="leave the reset of the flip-flop behind spi_miso open and expect spi_miso to fail")
    options = parser.parse_args()

    flow_out = ROOT / os.environ.get("FLOW_OUT", "build/flow")
    netlist = Path(os.environ.get("NETLIST", flow_out / "1_synth.v"))
    work = flow_out / "four_state"
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    start = time.monotonic()
    if not netlist.exists():
        fail(f"no netlist {netlist}")
    print(f"four-state: netlist {netlist}", flush=True)
    models = cell_models(kit, work)

    # Leave one reset open for the negative run
    if options.broken:
        broken = work / "netlist_open_reset.v"
        open_reset(netlist, broken, "spi_miso_core")
        netlist = broken

    # Compile and run
    name = "four_state_broken" if options.broken else "four_state"
    binary = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(binary),
               str(ROOT / "tb" / "four_state_tb.sv"), str(netlist)] + [str(model) for model in models]
    if run(command, work / f"{name}_compile.log"):
        fail(f"iverilog did not compile, see {work / f'{name}_compile.log'}")
    log = work / f"{name}.log"
    code = run(["vvp", "-n", str(binary)], log)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("four-state:"):
            print(line, flush=True)
    summary = re.search(r"^four-state: (\d+) passed, (\d+) failed$", text, re.M)
    if code or not summary or int(summary.group(1)) + int(summary.group(2)) != OUTPUTS:
        fail(f"the simulation did not report all {OUTPUTS} outputs (exit {code})")
    failing = re.findall(r"^four-state: FAIL (\S+) is", text, re.M)
    elapsed = time.monotonic() - start

    if options.broken:
        if "spi_miso" in failing:
            print(f"four-state: PASS the open reset showed as an unknown spi_miso, in {elapsed:.0f} s")
            return 0
        fail(f"with the reset behind spi_miso open, the failing outputs were {failing or 'none'}")
    if failing:
        fail(f"{len(failing)} outputs unknown after reset, see {log}")
    print(f"four-state: all {OUTPUTS} control outputs known after reset, in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
