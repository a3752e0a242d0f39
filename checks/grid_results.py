"""Power grid analysis results."""

import csv
import heapq
import math
import os
import re
import struct
import subprocess
import sys
import zlib
from collections import defaultdict

CUT_LAYERS = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_LAYER = "TopMetal2"
BUCKET = 20000


class CheckError(Exception):
    pass


def fail(name, text):
    print(f"check: FAIL {name} {text}")
    sys.exit(1)


def require_env(name):
    value = os.environ.get(name, "")
    if not value:
        raise CheckError(f"{name} is not set")
    return value


def run_analysis(name, out, scenarios):
    """Run the OpenROAD analysis and return the solver's worst drops and total powers by scenario and net."""
    environment = dict(os.environ, CHECK_NAME=name, GRID_OUT=out, GRID_SCENARIOS=" ".join(scenarios))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grid_analyze.tcl")
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    log_name = out.rstrip("/") + ".log"
    print(f"{name}: running OpenROAD, log in {log_name}", flush=True)
    with open(log_name, "w") as log:
        process = subprocess.Popen(["openroad", "-no_init", "-exit", script], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, env=environment)
        drops = {}
        powers = {}
        scenario = net = None
        for line in process.stdout:
            log.write(line)
            if line.startswith((f"{name}:", "grid:", "check:")) or "Worstcase IR drop" in line:
                print(line.rstrip(), flush=True)
            match = re.match(r"grid: scenario (\S+) net (\S+)", line)
            if match:
                scenario, net = match.groups()
            match = re.match(r"Total power\s*:\s*(\S+) W", line)
            if match:
                powers[(scenario, net)] = float(match.group(1))
            match = re.match(r"Worstcase IR drop\s*:\s*(\S+) V", line)
            if match:
                if scenario is None:
                    raise CheckError("a drop was reported before any scenario")
                drops[(scenario, net)] = float(match.group(1))
            if line.startswith("check: FAIL"):
                process.wait()
                sys.exit(1)
        process.wait()
    if process.returncode != 0:
        raise CheckError(f"OpenROAD exited with {process.returncode}, see {log_name}")
    with open(log_name) as log:
        if "grid: done" not in log.read():
            raise CheckError(f"the analysis did not finish, see {log_name}")
    for scenario in scenarios:
        for net in ("VDD", "VSS"):
            if (scenario, net) not in drops or (scenario, net) not in powers:
                raise CheckError(f"no worst drop or total power reported for {net} in {scenario}")
    return drops, powers


def read_resistances(out):
    resistances = {}
    with open(os.path.join(out, "resistance.tsv")) as table:
        for line in table:
            layer, value = line.split("\t")
            resistances[layer] = float(value)
    return resistances


def read_current_limits(lef_name):
    """DCCURRENTDENSITY of each layer: mA per um of width, or mA per cut."""
    limits = {}
    layer = None
    with open(lef_name) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    for layer in LAYER_ORDER + list(CUT_LAYERS.values()):
        if layer not in limits:
            raise CheckError(f"no DCCURRENTDENSITY for {layer} in {lef_name}")
    return limits


class Geometry:
    """Supply wires, vias and feed pads of the database."""

    def __init__(self, out):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.pads = defaultdict(list)
        self.shorts = []
        self.dbu = None
        with open(os.path.join(out, "geometry.tsv")) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] == "wire":
                        _, net, layer, kind, *box = fields
                        self.wires[(net, layer)].append((kind, tuple(int(v) for v in box)))
                    elif fields[0] == "via":
                        _, net, bottom, top, *box, via_name = fields
                        self.vias[(net, bottom, top)].append((via_name, tuple(int(v) for v in box)))
                    elif fields[0] == "pad":
                        _, net, pad_name, *box = fields
                        self.pads[net].append((pad_name, tuple(int(v) for v in box)))
                    elif fields[0] == "short":
                        _, net, pin_net, pad_name, layer, *box = fields
                        self.shorts.append((net, pin_net, pad_name, layer, tuple(int(v) for v in box)))
                    elif fields[0] == "dbu":
                        self.dbu = int(fields[1])
                    else:
                        raise ValueError
                except ValueError:
                    raise CheckError(f"unparsed line {number} of the geometry: {line.strip()}")
        if not self.dbu:
            raise CheckError("the geometry has no database unit")
        self.index = {}
        for key, items in list(self.wires.items()) + list(self.vias.items()):
            buckets = defaultdict(list)
            for item in items:
                x0, y0, x1, y1 = item[1]
                for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                    for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                        buckets[(bx, by)].append(item)
            self.index[key] = buckets

    def holders(self, key, points):
        """Items of key whose box holds every point."""
        x, y = points[0]
        found = []
        for item in self.index.get(key, {}).get((x // BUCKET, y // BUCKET), []):
            x0, y0, x1, y1 = item[1]
            if all(x0 <= px <= x1 and y0 <= py <= y1 for px, py in points):
                found.append(item)
        return found

    def describe(self, layer, kind, box):
        x0, y0, x1, y1 = (v / self.dbu for v in box)
        word = {"RING": "ring", "STRIPE": "strap", "FOLLOWPIN": "rail"}.get(kind, kind.lower())
        if x1 - x0 < y1 - y0:
            return f"{layer} {word} x {x0:.2f}-{x1:.2f} um, y {y0:.1f}-{y1:.1f} um"
        return f"{layer} {word} y {y0:.2f}-{y1:.2f} um, x {x0:.1f}-{x1:.1f} um"


def parse_node(name):
    kind, rest = name.split("_", 1)
    layer, x, y = rest.rsplit("_", 2)
    return kind, layer, int(x), int(y)


class Network:
    """Resistors of one net from write_pg_spice, with the solver's currents."""

    def __init__(self, out, net, dbu):
        self.net = net
        self.dbu = dbu
        self.nodes = {}
        self.edges = []
        spice_name = os.path.join(out, f"{net}.sp")
        sinks = False
        with open(spice_name) as spice:
            for line in spice:
                if line.startswith("R") and not sinks:
                    _, first, second, value = line.split()
                    if not value.startswith("R="):
                        raise CheckError(f"unparsed resistor in {spice_name}: {line.strip()}")
                    self.edges.append((self.node(first), self.node(second), float(value[2:])))
                elif line.startswith("* Sinks"):
                    sinks = True
                elif line.startswith("* Sources"):
                    break
        if not sinks or not self.edges:
            raise CheckError(f"{spice_name} holds no complete resistive network")
        self.info = [None] * len(self.nodes)
        for name, number in self.nodes.items():
            self.info[number] = parse_node(name)

    def node(self, name):
        number = self.nodes.get(name)
        if number is None:
            number = self.nodes[name] = len(self.nodes)
        return number

    def read_currents(self, em_name):
        """Current of each resistor between two grid nodes; none for terminal links."""
        scale = self.dbu
        lookup = {}
        with open(em_name) as table:
            rows = csv.reader(table)
            header = next(rows)
            if len(header) != 7 or header[-1] != "Current":
                raise CheckError(f"unexpected header in {em_name}")
            for row in rows:
                try:
                    first = (row[0], round(float(row[1]) * scale), round(float(row[2]) * scale))
                    second = (row[3], round(float(row[4]) * scale), round(float(row[5]) * scale))
                    lookup[(first, second)] = float(row[6])
                except (ValueError, IndexError):
                    raise CheckError(f"unparsed line in {em_name}: {row}")
        currents = []
        missing = 0
        for first, second, _ in self.edges:
            kind0, layer0, x0, y0 = self.info[first]
            kind1, layer1, x1, y1 = self.info[second]
            if kind0 != "Node" or kind1 != "Node":
                currents.append(None)
                continue
            key = ((layer0, x0, y0), (layer1, x1, y1))
            current = lookup.get(key, lookup.get((key[1], key[0])))
            if current is None:
                missing += 1
            currents.append(current)
        if missing:
            raise CheckError(f"{missing} resistors of {self.net} have no current in {em_name}")
        return currents

    def drops(self, currents, sources):
        """Drop of every node from the nearest feed.

        Following the current back from a node only ever climbs towards a feed, so the drop of a node is the
        smallest sum of resistor drops over any path from a feed. Terminal links (1 milliohm) count as none.
        """
        neighbours = defaultdict(list)
        for (first, second, resistance), current in zip(self.edges, currents):
            drop = 0.0 if current is None else current * resistance
            neighbours[first].append((second, drop))
            neighbours[second].append((first, drop))
        best = [math.inf] * len(self.nodes)
        heap = []
        for node in sources:
            best[node] = 0.0
            heap.append((0.0, node))
        heapq.heapify(heap)
        while heap:
            value, node = heapq.heappop(heap)
            if value > best[node]:
                continue
            for other, drop in neighbours[node]:
                candidate = value + drop
                if candidate < best[other]:
                    best[other] = candidate
                    heapq.heappush(heap, (candidate, other))
        return best

    def sources(self, vsrc_name):
        """Top-layer nodes inside the feed squares."""
        top = [n for n, info in enumerate(self.info) if info[0] == "Node" and info[1] == TOP_LAYER]
        found = []
        with open(vsrc_name) as table:
            for line in table:
                x, y, size, _ = (float(v) for v in line.split(","))
                half = size / 2
                inside = [n for n in top
                          if abs(self.info[n][2] / self.dbu - x) <= half + 1e-6
                          and abs(self.info[n][3] / self.dbu - y) <= half + 1e-6]
                if not inside:
                    raise CheckError(f"no {TOP_LAYER} node of {self.net} in the feed at {x}, {y}")
                found.extend(inside)
        return found


def classify(geometry, net, first, second):
    """Grid item that holds a resistor: ('wire', layer, kind, box), ('via', cut, name, box) or None."""
    _, layer0, x0, y0 = first
    _, layer1, x1, y1 = second
    points = [(x0, y0), (x1, y1)]
    if layer0 == layer1:
        holders = geometry.holders((net, layer0), points)
        if holders:
            kind, box = min(holders, key=lambda item: min(item[1][2] - item[1][0], item[1][3] - item[1][1]))
            return ("wire", layer0, kind, box)
        return None
    pair = tuple(sorted((layer0, layer1), key=LAYER_ORDER.index))
    bottom, top = LAYER_ORDER.index(pair[0]), LAYER_ORDER.index(pair[1])
    for key in geometry.vias:
        if key[0] == net and LAYER_ORDER.index(key[1]) <= bottom and top <= LAYER_ORDER.index(key[2]):
            holders = geometry.holders(key, points)
            if holders:
                name, box = holders[0]
                return ("via", CUT_LAYERS[pair], name, box)
    return None


def feed_currents(geometry, network, currents, drops, net):
    """Current that each side's pads pass into the core ring.

    Every resistor that crosses a line 1 um outside the ring's outer edge is a stub from the pad ring to the
    core ring, so the currents across the four lines add up to the net's current. The lines stand that close
    to the ring since a supply pad's own pin metal reaches into the gap: the solver joins a pin's points by
    links of 1 milliohm and gives them no current, so a line midway between the pads and the ring missed
    4.1 mA of 50.8 in one build, where the pad joins end on the pin. The solver gives each current without
    its direction, and the pad ring's bus carries some current out of the core ring and back in, so each
    current counts in the direction of rising drop.
    """
    rings = [box for (wire_net, _), items in geometry.wires.items() if wire_net == net
             for kind, box in items if kind == "RING"]
    if not rings:
        raise CheckError(f"{net} has no ring")
    ring = (min(b[0] for b in rings), min(b[1] for b in rings), max(b[2] for b in rings), max(b[3] for b in rings))
    pads = {}
    for pad_name, box in geometry.pads[net]:
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": ring[0] - centre_x, "east": centre_x - ring[2],
                     "south": ring[1] - centre_y, "north": centre_y - ring[3]}
        pads[max(distances, key=distances.get)] = (pad_name, box)
    if sorted(pads) != ["east", "north", "south", "west"]:
        raise CheckError(f"{net} has no feed pad on every side")
    gap = geometry.dbu
    lines = {"west": ring[0] - gap, "east": ring[2] + gap, "south": ring[1] - gap, "north": ring[3] + gap}
    for side, (pad_name, box) in pads.items():
        inner = {"west": box[2], "east": box[0], "south": box[3], "north": box[1]}[side]
        if (inner - lines[side]) * (ring[{"west": 0, "east": 2, "south": 1, "north": 3}[side]] - lines[side]) >= 0:
            raise CheckError(f"{net} pad {pad_name} does not stand outside the line 1 um from the ring")
    result = {side: 0.0 for side in lines}
    for (first, second, _), current in zip(network.edges, currents):
        if current is None:
            continue
        a = network.info[first]
        b = network.info[second]
        for side, line in lines.items():
            if side in ("west", "east"):
                crossing = (a[2] - line) * (b[2] - line) < 0
                along = lines["south"] < a[3] < lines["north"]
                first_outside = a[2] < line if side == "west" else a[2] > line
            else:
                crossing = (a[3] - line) * (b[3] - line) < 0
                along = lines["west"] < a[2] < lines["east"]
                first_outside = a[3] < line if side == "south" else a[3] > line
            if crossing and along:
                outside, inside = (first, second) if first_outside else (second, first)
                result[side] += current if drops[outside] <= drops[inside] else -current
    return {pads[side][0]: value for side, value in result.items()}


def write_png(file_name, width, height, pixels):
    """Write rows of (r, g, b) tuples as an 8-bit PNG."""
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(file_name, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red at the limit, white beyond it."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 70)), (0.66, (235, 210, 40)), (1.0, (210, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]
