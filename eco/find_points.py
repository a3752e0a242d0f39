#!/usr/bin/env python3
"""Netlist points of revision 2.1"""
# Each point is found by its logic function, not by a gate name: the netlist is simulated on random values of
# its flip-flop outputs, and a point is the net whose values equal the function's in every pattern (or their
# complement). The register outputs themselves are found by register name, which synthesis keeps.
import argparse
import random
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N"}


def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = text
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        cells.append((master, name.lstrip("\\"), pins))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    return cells, assigns


def escape(net):
    return net.replace("[", "\\[").replace("]", "\\]")


def clean(net):
    return net.lstrip("\\").strip()


class Netlist:
    def __init__(self, cells, assigns, functions, patterns):
        self.mask = (1 << patterns) - 1
        self.cells = {name: (master, {pin: clean(net) for pin, net in pins.items()}) for master, name, pins in cells}
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or pin in functions.get(master, {}):
                    self.driver[net] = (name, pin)
        self.alias = {clean(left): clean(right) for left, right in assigns}
        self.values = {}

    def register_q(self, register):
        if register not in self.cells:
            sys.exit(f"find_points: no register {register}")
        return self.cells[register][1]["Q"]

    def register_d(self, register):
        if register not in self.cells:
            sys.exit(f"find_points: no register {register}")
        return self.cells[register][1]["D"]

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.alias:
                source = self.alias[top]
                if source in self.values:
                    self.values[top] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if top in ("1'b0", "1'h0"):
                self.values[top] = 0
                stack.pop()
                continue
            if top in ("1'b1", "1'h1"):
                self.values[top] = self.mask
                stack.pop()
                continue
            if top not in self.driver:
                self.values[top] = random.getrandbits(self.mask.bit_length())
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            function = self.functions.get(master, {}).get(pin)
            sequential = function is None or "IQ" in function or "int_" in function
            if sequential:
                self.values[top] = random.getrandbits(self.mask.bit_length())
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUTS and p != pin}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[top] = eval(function, {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def find(self, target, scope):
        # Search the drivers in the scope for the target function or its complement
        found = []
        for net, (name, pin) in self.driver.items():
            if not name.startswith(scope):
                continue
            value = self.value(net)
            if value == target:
                found.append((net, 1))
            elif value == target ^ self.mask:
                found.append((net, 0))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=512)
    parser.add_argument("--seed", type=int, default=21)
    args = parser.parse_args()
    random.seed(args.seed)
    functions = read_functions(args.liberty)
    cells, assigns = read_netlist(args.netlist)
    print(f"find_points: {len(cells)} cells, {len(functions)} library cells")
    netlist = Netlist(cells, assigns, functions, args.patterns)
    half = args.patterns // 2

    # Bias the address
    # Random addresses would almost never select one register, so three patterns in four take an address of the
    # register map or one bit away from a decoded word, and the rest a random one. A first draw that lacked the
    # map's other registers matched select_id on a net that also reads CFG.
    address = [netlist.register_q(f"u_core.u_spi.addr_q[{bit}]_reg") for bit in range(16)]
    decoded = [0x4000, 0x4001, 0x4005]
    choices = sorted(set(decoded + [word ^ (1 << bit) for word in decoded for bit in range(16)]
                         + list(range(0x4000, 0x4008)) + [0x4010, 0x401F, 0x4020, 0x402F, 0x4030, 0x403F, 0x4040,
                                                           0x407F, 0x4080, 0x40BF, 0x40C0, 0x0000, 0x3FFF, 0xFFFF]))
    words = []
    for k in range(args.patterns):
        words.append(random.choice(choices) if k % 4 else random.getrandbits(16))
    for bit in range(16):
        value = 0
        for k, word in enumerate(words):
            value |= ((word >> bit) & 1) << k
        netlist.values[address[bit]] = value
    bits = {f"addr_{bit}": netlist.values[address[bit]] for bit in range(16)}
    # Hold a request in most patterns
    def mostly(net):
        value = random.getrandbits(args.patterns) | random.getrandbits(args.patterns)
        netlist.values[net] = value
        return value

    valid = mostly(netlist.register_q("u_core.u_spi.valid_q_reg"))
    write = mostly(netlist.register_q("u_core.u_spi.write_q_reg"))

    def equals(word):
        value = netlist.mask
        for bit in range(16):
            value &= bits[f"addr_{bit}"] if (word >> bit) & 1 else bits[f"addr_{bit}"] ^ netlist.mask
        return value

    wdata7 = netlist.value(netlist.register_q("u_core.u_spi.wdata_q[7]_reg"))
    synced = netlist.value(netlist.register_q("u_core.u_trig_sync.stage2_reg"))
    previous = netlist.value(netlist.register_q("u_core.u_seq.trig_previous_reg"))
    enable = netlist.value(netlist.register_q("u_core.u_regs.trig_enable_q_reg"))
    targets = {
        "ctrl_write": valid & write & equals(0x4001),
        "err_clear": valid & write & equals(0x4001) & wdata7,
        "select_status": equals(0x4005),
        "select_id": equals(0x4000),
        "trig_edge": synced & ~previous & netlist.mask,
        "trig_edge_enabled": synced & ~previous & enable & netlist.mask,
    }

    # Copies of register outputs and of the burst start
    copies = {
        "trig_enable": netlist.register_q("u_core.u_regs.trig_enable_q_reg"),
        "register_read": netlist.register_q("u_core.u_regs.register_read_q_reg"),
        "burst_go": netlist.register_d("u_core.u_seq.burst_start_reg"),
    }
    for name, net in copies.items():
        targets[name] = netlist.value(net)
    with open(args.out, "w") as out:
        out.write("# Generated by eco/find_points.py from the 2.0 final netlist\n")
        for name, target in targets.items():
            ones = bin(target).count("1")
            if name not in copies and (ones < 16 or ones > args.patterns - 16):
                sys.exit(f"find_points: {name} is constant in too many patterns ({ones} of {args.patterns})")
            found = netlist.find(target, "")
            found.sort(key=lambda item: (-item[1], item[0]))
            print(f"find_points: {name} true in {ones} of {args.patterns} patterns, found on {len(found)} nets: "
                  + ", ".join(f"{net}{'' if polarity else ' (inverted)'}" for net, polarity in found[:6]))
            out.write(f"set points({name}) [list" + "".join(f" [list {{{escape(net)}}} {polarity}]" for net, polarity in found)
                      + "]\n")
    print(f"find_points: wrote {args.out}")


if __name__ == "__main__":
    main()
