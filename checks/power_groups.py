#!/usr/bin/env python3
"""Power by register group."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

NAME = "power-groups"

# Register groups, first match wins
# Clock gates, tree buffers and delay cells on the clock count as the clock network, whatever their names.
GROUPS = [
    ("pads", lambda name, cell: cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad")),
    ("macros", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("clock network", lambda name, cell: cell == "sg13g2_slgcp_1" or name.startswith("clk")),
    ("channel shadow registers", r"^u_core\.u_channel\.g_slice\[\d+\]\.u_slice\.shadow_\w+\[\d+\]_reg$"),
    ("channel active registers", r"^u_core\.u_channel\.g_slice\[\d+\]\.u_slice\.active_\w+\[\d+\]_reg$"),
    ("channel output registers", r"^u_core\.u_channel\.g_slice\[\d+\]\.u_slice\.out_q_reg$"),
    ("element phase table", r"^u_core\.u_element\.phase\[\d+\]_reg$"),
    ("focus weights, magnitudes, entries",
     r"^u_core\.u_focus\.(weight_mantissa|weight_shift|magnitude|entry_re|entry_im|entry_shift)\[\d+\](\[\d+\])?_reg$"),
    ("register file points, targets, settings", r"^u_core\.u_regs\.\w+(\[\d+\])*_reg$"),
    ("lanes", r"^u_core\.g_lane\["),
    ("banks", r"^u_core\.g_bank\["),
    ("element unit, other", r"^u_core\.u_element\."),
    ("focus unit, other", r"^u_core\.u_focus\."),
    ("channel unit, other", r"^u_core\.u_channel\."),
    ("sequencer", r"^u_core\.u_seq\."),
    ("SPI", r"^u_core\.u_spi\."),
    ("other", r"."),
]


def fail(text):
    print(f"check: FAIL {NAME} {text}")
    sys.exit(1)


def classify(name, cell):
    for group, rule in GROUPS:
        if callable(rule):
            if rule(name, cell):
                return group
        elif re.search(rule, name):
            return group
    return "other"


def read_run(folder):
    """Group totals in mW and register counts of one sign-off run."""
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.exists():
            fail(f"no {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw")
    totals = {group: 0.0 for group, _ in GROUPS}
    registers = {group: 0 for group, _ in GROUPS}
    with open(table) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"unknown columns in {table}: {header}")
        column = header.index("total_w")
        for number, row in enumerate(reader, 2):
            try:
                power = float(row[column])
            except (ValueError, IndexError):
                fail(f"unparsed line {number} of {table}: {row}")
            group = classify(row[0], row[1])
            totals[group] += power * 1e3
            if re.match(r"sg13g2_(s?dfr|sdfb|dfr)", row[1]):
                registers[group] += 1
    summed = sum(totals.values())
    if abs(summed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the instance table of {folder} sums to {summed:.2f} mW against power_mw {figures['power_mw']:.2f}")
    return totals, registers, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders, the first is the reference")
    options = parser.parse_args()
    runs = []
    for folder in options.runs:
        print(f"{NAME}: reading {folder}")
        runs.append(read_run(folder))

    # Print one row a group, with the change against the first run
    header = f"{'group':42s}" + "".join(f" {'flops':>6s} {'mW':>8s}" for _ in runs)
    if len(runs) > 1:
        header += f" {'change':>8s}"
    print(header)
    for group, _ in GROUPS:
        line = f"{group:42s}" + "".join(f" {registers[group]:6d} {totals[group]:8.3f}" for totals, registers, _ in runs)
        if len(runs) > 1:
            line += f" {runs[-1][0][group] - runs[0][0][group]:+8.3f}"
        print(line)
    for figure in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "macro_power_mw", "pad_power_mw"):
        values = [run[2].get(figure) for run in runs]
        if any(value is None for value in values):
            fail(f"{figure} missing in a report")
        line = f"{figure:42s}" + "".join(f" {'':6s} {value:8.3f}" for value in values)
        if len(runs) > 1:
            line += f" {values[-1] - values[0]:+8.3f} ({100 * (values[-1] - values[0]) / values[0]:+.1f}%)"
        print(line)


if __name__ == "__main__":
    main()
