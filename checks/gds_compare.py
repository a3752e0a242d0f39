"""Compare two GDS streams as layouts.

Two streams of the same database may differ in their bytes (record order, dates) and still hold the same
layout. KLayout's LayoutDiff compares the cells, their instances and the shapes and texts on every layer,
with cells matched by their contents. The script prints its verdict in one line and exits 1 when the layouts
differ; it then also prints the first differences that LayoutDiff reports in its verbose mode (cell, layer
and the shape, instance or bounding box, in um), and how many it reported in all, so that a "different"
verdict can be traced.

Usage: python3 checks/gds_compare.py A.gds B.gds  (with the klayout module, as $PYTHON_EXE has it)
       python3 checks/gds_compare.py --layers A.gds B.gds
       python3 checks/gds_compare.py --self-test WORK_DIR
With --layers it also counts the differences on each layer, named from the kit's stream map, and names the cells
whose instances differ, so that the masks that a change touches can be read off.
The self-test writes two small layouts of its own into WORK_DIR (two copies of one layout, and a copy with
the middle one of three Metal2 paths removed, so that no bounding box changes) and expects "same" for the
first pair, and "different" with the removed path named for the second.
"""
import os
import sys

import klayout.db as db

SHOWN = 10


class Differences:
    """Collects what LayoutDiff reports, with the cell and layer it was comparing."""

    def __init__(self, diff, layout_a, layout_b):
        self.layouts = {"A only": layout_a, "B only": layout_b}
        self.count = 0
        self.lines = []
        self.by_layer = {}
        self.instance_cells = {}
        self.cell = "-"
        self.layer = "-"
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        for kind in ("polygon", "box", "path", "edge", "text"):
            getattr(diff, f"on_{kind}_in_a_only")(self.shape("A only", kind))
            getattr(diff, f"on_{kind}_in_b_only")(self.shape("B only", kind))
        diff.on_begin_inst_differences(self.begin_instances)
        diff.on_instance_in_a_only(self.instance("A only"))
        diff.on_instance_in_b_only(self.instance("B only"))
        events = {
            "on_cell_in_a_only": "cell in A only",
            "on_cell_in_b_only": "cell in B only",
            "on_cell_name_differs": "cell name differs",
            "on_bbox_differs": "bounding box differs",
            "on_per_layer_bbox_differs": "bounding box on a layer differs",
            "on_layer_in_a_only": "layer in A only",
            "on_layer_in_b_only": "layer in B only",
            "on_layer_name_differs": "layer name differs",
            "on_dbu_differs": "database unit differs",
            "on_instance_count_differs": "instance count differs",
            "on_polygon_count_differs": "polygon count differs",
            "on_box_count_differs": "box count differs",
            "on_path_count_differs": "path count differs",
            "on_text_count_differs": "text count differs",
        }
        for event, what in events.items():
            if hasattr(diff, event):
                getattr(diff, event)(self.event(what))

    def note(self, text, layer=None):
        self.count += 1
        if layer is not None:
            self.by_layer[layer] = self.by_layer.get(layer, 0) + 1
        if len(self.lines) < SHOWN:
            self.lines.append(text)

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name if cell_a is not None else (cell_b.name if cell_b is not None else "-")

    def begin_layer(self, info, index_a, index_b):
        self.layer = str(info)

    def begin_instances(self):
        self.layer = "-"

    def instance(self, side):
        def report(array, *rest):
            layout = self.layouts[side]
            name = layout.cell(array.cell_index).name
            shift = array.trans.disp
            place = f"({shift.x * layout.dbu:.3f}, {shift.y * layout.dbu:.3f}) um, {str(array.trans).split()[0]}"
            self.instance_cells[name] = self.instance_cells.get(name, 0) + 1
            self.note(f"{side}: instance of {name} in cell {self.cell} at {place}")
        return report

    def shape(self, side, kind):
        def report(item, *rest):
            dbu = self.layouts[side].dbu
            shown = f"{item.to_dtype(dbu)} um" if hasattr(item, "to_dtype") else f"{item} (database units)"
            self.note(f"{side}: {kind} in cell {self.cell} on layer {self.layer}: {shown[:160]}", self.layer)
        return report

    def event(self, what):
        def report(*args):
            shown = ", ".join(str(arg)[:80] for arg in args)
            self.note(f"{what} (cell {self.cell}, layer {self.layer}): {shown}",
                      self.layer if self.layer != "-" else None)
        return report


def compare(path_a, path_b):
    layouts = []
    for path in (path_a, path_b):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    a, b = layouts
    counts = f"{a.cells()} and {b.cells()} cells, {a.layers()} and {b.layers()} layers"
    diff = db.LayoutDiff()
    differences = Differences(diff, a, b)
    # Verbose makes LayoutDiff report each shape and instance that differs, not only that a list differs.
    same = diff.compare(a, b, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Verbose)
    if same:
        print(f"gds-compare: SAME layout in {path_a} and {path_b} ({counts})")
        return True, differences
    print(f"gds-compare: DIFFERENT layouts in {path_a} and {path_b} ({counts})")
    for line in differences.lines:
        print(f"gds-compare:   {line}")
    print(f"gds-compare: {differences.count} differences reported, {len(differences.lines)} shown")
    return False, differences


def layer_names():
    names = {}
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    if not os.path.exists(path):
        sys.exit(f"gds-compare: no stream map {path}")
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            key = f"{fields[2]}/{fields[3]}"
            kind = "fill" if fields[1] == "FILL" else ("pin" if fields[1].startswith("PIN") else "drawing")
            names.setdefault(key, f"{fields[0]} {kind}")
    return names


def print_layers(differences):
    names = layer_names()
    for layer, count in sorted(differences.by_layer.items()):
        key = layer.split()[0] if layer else layer
        print(f"gds-compare: layer {layer} ({names.get(key, 'not in the stream map')}): {count} differences")
    for name, count in sorted(differences.instance_cells.items()):
        print(f"gds-compare: instances of {name}: {count} differences")
    if not differences.by_layer and not differences.instance_cells:
        print("gds-compare: no layer or instance differs")


def write_case(path, drop_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    leaf = layout.create_cell("leaf")
    metal1 = layout.layer(8, 0)
    metal2 = layout.layer(10, 0)
    leaf.shapes(metal1).insert(db.Box(0, 0, 480, 3780))
    for column in range(4):
        top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(column * 960, 0))))
    for y in (500, 1500, 2500):
        if drop_path and y == 1500:
            continue
        top.shapes(metal2).insert(db.Path([db.Point(0, y), db.Point(3000, y)], 200))
    layout.write(path)


def self_test(work):
    os.makedirs(work, exist_ok=True)
    one, two, cut = (os.path.join(work, name) for name in ("one.gds", "two.gds", "cut.gds"))
    write_case(one, drop_path=False)
    write_case(two, drop_path=False)
    write_case(cut, drop_path=True)
    failures = 0
    if not compare(one, two)[0]:
        print("gds-compare self-test: FAIL two copies of one layout were reported different")
        failures += 1
    same, differences = compare(one, cut)
    if same:
        print("gds-compare self-test: FAIL a copy with one Metal2 path removed was reported the same")
        failures += 1
    elif not any("A only: path" in line and "(0,1.5;3,1.5)" in line for line in differences.lines):
        print("gds-compare self-test: FAIL the removed Metal2 path is not named among the differences")
        failures += 1
    elif differences.by_layer != {"10/0": 1} or differences.instance_cells:
        print(f"gds-compare self-test: FAIL the layer count is {differences.by_layer}, not one difference on 10/0")
        failures += 1
    if failures:
        return 1
    print("gds-compare self-test: PASS same for two copies, different for the copy without one Metal2 path")
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--self-test":
        return self_test(sys.argv[2])
    if len(sys.argv) == 4 and sys.argv[1] == "--layers":
        same, differences = compare(sys.argv[2], sys.argv[3])
        print_layers(differences)
        return 0 if same else 1
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py [--layers] A.gds B.gds | --self-test WORK_DIR")
    return 0 if compare(sys.argv[1], sys.argv[2])[0] else 1


if __name__ == "__main__":
    sys.exit(main())
