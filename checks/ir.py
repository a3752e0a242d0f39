#!/usr/bin/env python3
"""Static IR drop check."""

import os
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grid_results as grid  # noqa: E402

NAME = "ir"
SUPPLY_VOLTS = 1.2
MARGIN = 1.25
PIXEL_UM = 8.0
# Call a pad unjoined when it passes under 5% of its net's current into the core ring
JOINED_SHARE = 0.05
GROUPS = {
    ("TopMetal2", "STRIPE"): "top strap",
    ("TopMetal1", "STRIPE"): "top strap",
    ("Metal5", "STRIPE"): "macro strap",
    ("TopMetal2", "RING"): "ring segment",
    ("TopMetal1", "RING"): "ring segment",
    ("Metal1", "FOLLOWPIN"): "rail",
}


def limit_pct(limits_name):
    with open(limits_name, "rb") as limits:
        value = tomllib.load(limits).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise grid.CheckError(f"no ir_drop_pct in {limits_name}")
    return float(value)


def map_rows(network, drops, bounds, scale_volts):
    """Worst drop of each pixel, coloured against the given scale."""
    x0, y0, x1, y1 = bounds
    scale = network.dbu * PIXEL_UM
    width = int((x1 - x0) / scale) + 1
    height = int((y1 - y0) / scale) + 1
    worst = [[None] * width for _ in range(height)]
    for number, (kind, _, x, y) in enumerate(network.info):
        if kind != "Node" or drops[number] == float("inf"):
            continue
        column = int((x - x0) / scale)
        row = height - 1 - int((y - y0) / scale)
        if worst[row][column] is None or drops[number] > worst[row][column]:
            worst[row][column] = drops[number]
    return [[(40, 40, 40) if value is None else grid.colour(value / scale_volts) for value in row]
            for row in worst]


def main():
    out = os.environ.get("CHECK_OUT", "build/checks/ir")
    power_mw = float(grid.require_env("POWER_MW"))
    origin = grid.require_env("POWER_ORIGIN")
    grid.require_env("POWER_TABLE")
    database = os.environ.get("CHECK_DB", "build/flow/6_final.odb")
    workload_limit = limit_pct(os.environ.get("LIMITS", "signoff/bhangradrum.limits.toml"))
    margin_limit = workload_limit * MARGIN
    limit_volts = margin_limit / 100 * SUPPLY_VOLTS
    print(f"{NAME}: {database}, workload {power_mw} mW ({origin})")
    print(f"{NAME}: limit {margin_limit:.2f}% at {MARGIN} times the workload (ir_drop_pct {workload_limit} at the"
          f" workload)")

    solver, solver_powers = grid.run_analysis(NAME, out, ["workload"])
    geometry = grid.Geometry(out)
    figures = {}
    panels = []
    unjoined = []
    for net in ("VDD", "VSS"):
        print(f"{NAME}: reading the {net} network", flush=True)
        network = grid.Network(out, net, geometry.dbu)
        currents = network.read_currents(os.path.join(out, f"workload.{net}.em.csv"))
        drops = network.drops(currents, network.sources(os.path.join(out, f"{net}.vsrc")))
        solver_drop = solver[("workload", net)]

        # Compare the node drops with the solver's worst drop
        grid_nodes = [n for n, info in enumerate(network.info) if info[0] == "Node"]
        unreached = [n for n in grid_nodes if drops[n] == float("inf")]
        if unreached:
            raise grid.CheckError(f"{len(unreached)} {net} nodes are not reached from a feed")
        worst_node = max(grid_nodes, key=lambda n: drops[n])
        node_drop = drops[worst_node]
        if abs(node_drop - solver_drop) > 0.02 * solver_drop + 50e-6:
            raise grid.CheckError(f"{net} node drops give {node_drop * 1e3:.3f} mV against the solver's"
                                  f" {solver_drop * 1e3:.3f} mV")
        _, layer, x, y = network.info[worst_node]
        dbu = geometry.dbu
        pct = solver_drop / SUPPLY_VOLTS * 100
        figures[net] = pct
        print(f"{NAME}: {net} worst drop {solver_drop * 1e3:.2f} mV, {pct:.2f}% at {MARGIN} times and"
              f" {pct / MARGIN:.2f}% at the workload, on {layer} at ({x / dbu:.1f}, {y / dbu:.1f}) um")

        # Name the worst strap, ring segment and rail
        worst_items = {}
        for number in grid_nodes:
            _, layer, x, y = network.info[number]
            for kind, box in geometry.holders((net, layer), [(x, y)]):
                group = GROUPS.get((layer, kind))
                if group and (group not in worst_items or drops[number] > worst_items[group][0]):
                    worst_items[group] = (drops[number], geometry.describe(layer, kind, box), x, y)
        for group in ("top strap", "macro strap", "ring segment", "rail"):
            if group not in worst_items:
                raise grid.CheckError(f"no {group} of {net} holds a grid node")
            drop, text, x, y = worst_items[group]
            print(f"{NAME}: {net} worst {group}: {text}, {drop * 1e3:.2f} mV at ({x / dbu:.1f}, {y / dbu:.1f}) um")

        # Name the via with the largest drop across it
        worst_via = None
        for (first, second, resistance), current in zip(network.edges, currents):
            a, b = network.info[first], network.info[second]
            if current is None or a[1] == b[1]:
                continue
            drop = current * resistance
            if worst_via is None or drop > worst_via[0]:
                worst_via = (drop, current, resistance, a, b)
        drop, current, resistance, a, b = worst_via
        item = grid.classify(geometry, net, a, b)
        where = f"{item[1]} {item[2]}" if item else f"{a[1]} to {b[1]} in instance metal"
        print(f"{NAME}: {net} worst via: {where} at ({a[2] / dbu:.2f}, {a[3] / dbu:.2f}) um, {drop * 1e3:.3f} mV"
              f" across it at {current * 1e3:.2f} mA")

        # Name the pad that delivers the most current
        pads = grid.feed_currents(geometry, network, currents, drops, net)
        total = sum(pads.values())
        expected = solver_powers[("workload", net)] / SUPPLY_VOLTS
        if abs(total - expected) > 0.02 * expected:
            raise grid.CheckError(f"{net} stubs carry {total * 1e3:.1f} mA against the solver's"
                                  f" {expected * 1e3:.1f} mA")
        listing = ", ".join(f"{pad} {value * 1e3:.1f} mA" for pad, value in sorted(pads.items()))
        pad, value = max(pads.items(), key=lambda item: item[1])
        print(f"{NAME}: {net} current into the core ring by pad: {listing}")
        print(f"{NAME}: {net} worst pad: {pad}, {value * 1e3:.1f} mA, {value / total * 100:.0f}% of"
              f" {total * 1e3:.1f} mA")
        for pad, value in sorted(pads.items()):
            if value < JOINED_SHARE * total:
                unjoined.append(pad)
                print(f"{NAME}: {net} pad {pad} passes {value * 1e3:.2f} mA into the core ring, so no stub on its side"
                      f" joins the pad ring to the core ring and its current runs along the pad ring to other pads")
        panels.append((network, drops))

    # Write the IR map
    bounds = [min(min(info[2] for info in n.info) for n, _ in panels),
              min(min(info[3] for info in n.info) for n, _ in panels),
              max(max(info[2] for info in n.info) for n, _ in panels),
              max(max(info[3] for info in n.info) for n, _ in panels)]
    scale_volts = max(max(d for d in drops if d != float("inf")) for _, drops in panels)
    images = [map_rows(network, drops, bounds, scale_volts) for network, drops in panels]
    gap = 10
    rows = [left + [(0, 0, 0)] * gap + right for left, right in zip(*images)]
    picture = os.path.join(out, "ir_map.png")
    grid.write_png(picture, len(rows[0]), len(rows), rows)
    print(f"{NAME}: wrote {picture}: VDD left, VSS right, {PIXEL_UM} um a pixel, blue at no drop to red at"
          f" {scale_volts * 1e3:.2f} mV, the worst of both nets (the limit is {limit_volts * 1e3:.1f} mV)")

    summary = f"VDD {figures['VDD']:.2f}% VSS {figures['VSS']:.2f}% at {MARGIN} x {power_mw} mW ({origin})," \
              f" limit {margin_limit:.2f}%, {database}"
    if max(figures.values()) > margin_limit:
        print(f"check: FAIL {NAME} drop over the limit: {summary}")
        return 1

    # Fail on open pads and on a net's grid over the other net's pad pins
    shorted = defaultdict(set)
    for net, pin_net, pad_name, _, _ in geometry.shorts:
        shorted[(net, pin_net)].add(pad_name)
    reasons = [f"pads not joined to the core ring: {' '.join(unjoined)}"] if unjoined else []
    reasons += [f"{net} grid on the {pin_net} pins of {' '.join(sorted(pads))}"
                for (net, pin_net), pads in sorted(shorted.items())]
    if reasons:
        print(f"check: FAIL {NAME} {'; '.join(reasons)}; drop {summary}")
        return 1
    print(f"check: PASS {NAME} drop {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (grid.CheckError, OSError, ValueError, KeyError) as error:
        grid.fail(NAME, str(error))
