"""Compare two GDS streams as layouts.

Two streams of the same database may differ in their bytes (record order, dates) and still hold the same
layout. KLayout's LayoutDiff compares the cells, their instances and the shapes and texts on every layer,
with cells matched by their contents. The script prints one line and exits 1 when the layouts differ.

Usage: python3 checks/gds_compare.py A.gds B.gds  (with the klayout module, as $PYTHON_EXE has it)
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    a, b = layouts
    counts = f"{a.cells()} and {b.cells()} cells, {a.layers()} and {b.layers()} layers"
    if db.LayoutDiff().compare(a, b, db.LayoutDiff.SmartCellMapping):
        print(f"gds-compare: SAME layout in {sys.argv[1]} and {sys.argv[2]} ({counts})")
        return 0
    print(f"gds-compare: DIFFERENT layouts in {sys.argv[1]} and {sys.argv[2]} ({counts})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
