#!/usr/bin/env python3
"""Masks that a metal-only change touches"""
# Reads the per-layer lines of checks/gds_compare.py --layers and fails if a layer below Metal1 differs, or an
# instance of anything but a via cell. Metal, via and their fill, pin and text layers may differ.
import re
import sys

METAL = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12]|NAME)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: masks.py GDS_COMPARE_LOG")
    lines = open(sys.argv[1]).read().splitlines()
    verdicts = [line for line in lines if line.startswith("gds-compare: SAME") or line.startswith("gds-compare: DIFF")]
    if len(verdicts) != 1:
        print(f"check: FAIL masks: {len(verdicts)} verdict lines in {sys.argv[1]}")
        return 1
    if verdicts[0].startswith("gds-compare: SAME"):
        print("check: FAIL masks: the two streams hold the same layout, so the change is not in the stream")
        return 1
    changed = []
    base = []
    for line in lines:
        match = re.match(r"gds-compare: layer (\S+) \((.*)\): (\d+) differences$", line)
        if match:
            layer, name, count = match.groups()
            mask = name.split()[0]
            changed.append(f"{mask} {layer} ({count})")
            if not METAL.match(mask):
                base.append(f"{name} {layer}")
            continue
        match = re.match(r"gds-compare: instances of (\S+): (\d+) differences$", line)
        if match:
            cell, count = match.groups()
            changed.append(f"instances of {cell} ({count})")
            if not re.match(r"^(via|Via|VIA)", cell):
                base.append(f"instances of {cell}")
            continue
        if line.startswith("gds-compare: layer") or line.startswith("gds-compare: instances"):
            print(f"check: FAIL masks: unparsed line: {line}")
            return 1
    if not changed:
        print("check: FAIL masks: the streams differ, but no layer or instance is named")
        return 1
    print(f"masks: {len(changed)} layers or cells differ: {', '.join(changed)}")
    masks = set()
    for item in changed:
        match = re.match(r"instances of VIA_(Via\d|TopVia\d)_", item) or re.match(r"(\S+) \d+/", item)
        if match:
            masks.add(match.group(1))
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
             "TopMetal1", "TopVia2", "TopMetal2"]
    print(f"masks: the change touches {len(masks)} masks: {', '.join(sorted(masks, key=lambda m: order.index(m) if m in order else 99))}")
    if base:
        print(f"check: FAIL masks: {len(base)} base layers or cells differ: {', '.join(base)}")
        return 1
    print("check: PASS masks: only metal, via and their fill differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
