#!/usr/bin/env python3
"""Stricter antenna reading."""

import collections
import sys
from pathlib import Path

import klayout.db  # noqa: F401, gives the geometry types of the report
import klayout.rdb as rdb


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_strict.py REPORT.lyrdb")
    path = Path(sys.argv[1])
    if not path.is_file() or path.stat().st_size == 0:
        print(f"check: FAIL antenna-strict: no report {path}")
        sys.exit(1)

    # Count the markers of each rule
    report = rdb.ReportDatabase("")
    report.load(str(path))
    categories = [category.name() for category in report.each_category()]
    if not categories:
        print(f"check: FAIL antenna-strict: {path} has no rule category")
        sys.exit(1)
    counts = collections.Counter()
    places = collections.defaultdict(set)
    for item in report.each_item():
        name = report.category_by_id(item.category_id()).name()
        counts[name] += 1
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
                places[name].add(f"({box.center().x:.1f}, {box.center().y:.1f})")
    print(f"antenna-strict: {len(categories)} rule categories in {path}")
    for name in categories:
        if counts[name]:
            print(f"antenna-strict: {name}: {counts[name]} markers at {', '.join(sorted(places[name]))}")

    total = sum(counts.values())
    if total:
        print(f"check: FAIL antenna-strict: {total} markers")
        sys.exit(1)
    print(f"check: PASS antenna-strict: no marker in {len(categories)} rule categories")


if __name__ == "__main__":
    main()
