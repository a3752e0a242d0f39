#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files"""
# Prints the nets whose routed wiring differs, the nets only in the second file, and those only in the first,
# and, with a list of nets that a change meant to reroute, which of the differing nets it did not name.
import re
import sys


def read_nets(path):
    nets = {}
    name = None
    lines = []
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            if name:
                nets[name] = "".join(lines)
            name = match.group(1)
            lines = [line]
        else:
            lines.append(line)
    if name:
        nets[name] = "".join(lines)
    if not nets:
        sys.exit(f"net-diff: no NETS section in {path}")
    return nets


def routing(text):
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: net_diff.py BEFORE.def AFTER.def [CHANGED_NETS]")
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])
    changed = sorted(n for n in after if n in before and routing(before[n]) != routing(after[n]))
    new = sorted(n for n in after if n not in before)
    gone = sorted(n for n in before if n not in after)
    print(f"net-diff: {len(before)} and {len(after)} nets; {len(changed)} rerouted, {len(new)} new, {len(gone)} gone")
    for name in new:
        print(f"net-diff: new {name}")
    for name in gone:
        print(f"net-diff: gone {name}")
    meant = set()
    if len(sys.argv) == 4:
        meant = {line.split()[0] for line in open(sys.argv[3]) if line.strip()}
    for name in changed:
        print(f"net-diff: rerouted {name}{'' if name in meant or not meant else ' (not changed by the edit)'}")
    if meant:
        print(f"net-diff: {sum(1 for n in changed if n not in meant)} nets rerouted that the edit did not change")


if __name__ == "__main__":
    main()
