# GDS stream, seal ring and fill

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT_KLAYOUT = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
LEF_FILES = ["lef/sg13g2_tech.lef", "lef/sg13g2_stdcell.lef", "lef/sg13g2_io.lef", "lef/bondpad_70x70.lef",
             f"lef/{SRAM}.lef"]
GDS_FILES = ["gds/sg13g2_stdcell.gds", "gds/sg13g2_io.gds", "gds/bondpad_70x70.gds", f"gds/{SRAM}.gds"]
# The memory's bit-cell kit holds these cells empty
EMPTY_CELLS = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                         r"|POWER_ramtap|TAP|TAP_LR)$")
PAD_RING = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

# Layers
FILLER, NOFILL = 22, 23
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
MACRO_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")
NO_METAL_FILL, TRANS = (160, 0), (26, 0)
ACTIV, GATPOLY = 1, 5
FRONT_END = [(1, 0), (1, FILLER), (1, NOFILL), (5, 0), (5, FILLER), (5, NOFILL), (6, 0), (31, 0), (32, 0), (14, 0),
             (7, 21), (28, 0), (46, 21), TRANS]

# Fill passes by layer
# Each pass is (grid, box width, box height, pitch in x, pitch in y, space to the layer's own shapes), and
# fills what the earlier ones left. The rows grid puts one bar between the Metal1 rails of each row, 0.57 um
# clear of both rails. The local grid is aligned anew in each free polygon, so that Metal2 fill reaches between
# the pin-access stubs in the rows. On the frozen chip's routed database, fixed grids at 3.8 and 1.5 um gave
# Metal2 32.57% over the die and 22.45% in the centre band's worst 800 um window (35% and 25% asked). These
# local passes at the 0.42 um space of M2Fil.c give 40.91% (sign-off DRC) and at least 35.6% in every window.
# Metal3 takes the same passes: its fixed grids left Metal3 fill under 25% (M3Fil.h) in three 800 um windows over
# the centre band of a trial at the final outline, where the horizontal routing is densest.
METAL_FILL = {
    "Metal1": [("die", 3.0, 3.0, 4.2, 4.2, 0.6), ("rows", 3.0, 2.2, 3.6, 3.78, 0.5), ("die", 1.0, 1.0, 1.5, 1.5, 0.5)],
    "Metal2": [("local", 3.0, 3.0, 3.42, 3.42, 0.42), ("local", 1.0, 3.0, 1.42, 3.42, 0.42),
               ("local", 3.0, 1.0, 3.42, 1.42, 0.42), ("local", 1.0, 1.0, 1.42, 1.42, 0.42)],
    "Metal3": [("local", 3.0, 3.0, 3.42, 3.42, 0.42), ("local", 1.0, 3.0, 1.42, 3.42, 0.42),
               ("local", 3.0, 1.0, 3.42, 1.42, 0.42), ("local", 1.0, 1.0, 1.42, 1.42, 0.42)],
    "Metal4": [("die", 3.0, 3.0, 4.2, 4.2, 0.8), ("die", 1.0, 1.0, 1.5, 1.5, 0.6)],
    "Metal5": [("die", 3.0, 3.0, 4.2, 4.2, 0.8), ("die", 1.0, 1.0, 1.5, 1.5, 0.6)],
    "TopMetal1": [("die", 5.0, 10.0, 8.2, 13.2, 3.2)],
    "TopMetal2": [("die", 5.0, 10.0, 8.2, 13.2, 3.2)],
}
ROW_BAR_OFFSET = 0.79
DRAWING_GRID = 0.005

# Activ fill with a GatPoly bar across it
# The bar overhangs the square by 0.19 um (GFil.j asks 0.18) and leaves 0.82 um to the next bar (GFil.c 0.8).
# Squares stand 0.6 um apart in y (AFil.b 0.42), which gives 68% Activ and 35% GatPoly where the fill has room.
ACTIV_BOX = 4.2
POLY_BAR = (4.58, 3.0)
ACTIV_PITCH = (5.4, 4.8)
# Cells and drawn front-end shapes keep this fill 1.5 um away, which covers the wells that reach 0.39 um past
# a cell's outline and the 1.0 to 1.1 um that AFil.c, AFil.d, GFil.d and GFil.e ask.
FRONT_SPACE = 1.5
SEAL_SPACE = 3.0
BLOCKAGE_SPACE = 1.0
TILE = 200.0

# Shared with the worker processes, which fork after the layout is read
layout = top = None
shared_jobs = []


def log(text):
    print(f"gds: {text}", flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed database to GDS with a seal ring and fill")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="bhangradrum")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--no-fill", action="store_true")
    return parser.parse_args()


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    if result.returncode:
        sys.exit(f"gds: {command[0]} failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout


# Write the database as DEF
# OpenROAD reading a script from its input exits cleanly after an error, so the file itself is checked.
def write_def(odb, def_file):
    def_file.unlink(missing_ok=True)
    output = run(["openroad", "-no_init", "-exit"], input=f"read_db {odb}\nwrite_def {def_file}\n")
    if not def_file.exists():
        sys.exit(f"gds: OpenROAD wrote no {def_file}\n{output[-2000:]}")
    log(f"wrote {def_file}")


# Read the die, the first row and the hard blockages from the DEF
# Hard blockages keep out fill of every layer.
def read_def(def_file, dbu):
    text = Path(def_file).read_text()
    scale = 1 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1]) / dbu
    corners = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
    die = db.Box(*(round(int(value) * scale) for value in corners))
    row_y = min(round(int(value) * scale) for value in re.findall(r"^ROW \S+ \S+ \S+ (\S+)", text, re.M))
    section = text.partition("\nBLOCKAGES ")[2].partition("\nEND BLOCKAGES")[0]
    blocked = db.Region()
    for entry in section.split(";"):
        if "+ SOFT" not in entry and "+ PARTIAL" not in entry:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                blocked.insert(db.Box(*(round(int(value) * scale) for value in box)))
    return die, row_y, blocked.merged()


# Make the kit's seal ring over the whole die
def make_seal_ring(die, seal_file):
    environment = os.environ | {"PDK": "ihp-sg13g2", "KLAYOUT_PATH": str(KIT_KLAYOUT)}
    width, height = die.width() * layout.dbu, die.height() * layout.dbu
    run(["klayout", "-n", "sg13g2", "-zz", "-r", str(KIT_KLAYOUT / "tech" / "scripts" / "sealring.py"),
         "-rd", f"width={width:.3f}", "-rd", f"height={height:.3f}", "-rd", f"output={seal_file}",
         "-rd", f"offset_x={die.left * layout.dbu:.3f}", "-rd", f"offset_y={die.bottom * layout.dbu:.3f}"],
        env=environment)
    log(f"wrote {seal_file}, {width:.3f} um by {height:.3f} um")


# Read the DEF with the LEF views, then swap the views for the kit's layouts
# LEF files are given with full paths, because the .lyt's own list counts from the DEF's folder and a
# DEF read from elsewhere silently loses its vias.
def stream(def_file, top_name):
    technology = db.Technology()
    technology.load(str(PLATFORM / "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = str(PLATFORM / "sg13g2.map")
    options.lefdef_config.lef_files = [str(PLATFORM / lef) for lef in LEF_FILES]
    options.lefdef_config.read_lef_with_def = False
    merged = db.Layout()
    merged.read(def_file, options)
    top_index = merged.cell(top_name).cell_index()
    for cell in merged.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in GDS_FILES:
        merged.read(str(PLATFORM / gds))

    streamed = db.Layout()
    streamed.dbu = merged.dbu
    streamed_top = streamed.create_cell(top_name)
    streamed_top.copy_tree(merged.cell(top_name))
    empty = [cell.name for cell in streamed.each_cell() if cell.is_empty() and not EMPTY_CELLS.match(cell.name)]
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, among them {', '.join(sorted(empty)[:5])}")
    return streamed, streamed_top


# Drop what the DEF reader adds beside masks, pins, labels and the die's outline
# Cell outlines would land on 189/0, which the density deck takes for the chip's area.
def strip_extras():
    kept, dropped = [], []
    for index in layout.layer_indexes():
        info, shapes = layout.get_info(index), top.shapes(index)
        if shapes.is_empty():
            continue
        if info.datatype in (0, 2, 25, FILLER) and info.layer != 189 or (info.layer, info.datatype) == (189, 4):
            kept.append(f"{info.layer}/{info.datatype}")
        else:
            dropped.append(f"{info.layer}/{info.datatype}")
            shapes.clear()
    log(f"top cell keeps {' '.join(kept)}" + (f", drops {' '.join(dropped)}" if dropped else ""))


def add_seal_ring(seal_file, die):
    seal_layout = db.Layout()
    seal_layout.read(seal_file)
    seal_top = seal_layout.top_cell()
    if seal_top.bbox() != die:
        sys.exit(f"gds: the seal ring spans {seal_top.dbbox()}, the die {die.to_dtype(layout.dbu)}")
    seal = layout.create_cell("sealring")
    seal.copy_tree(seal_top)
    top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))
    inner = db.Region(seal.begin_shapes_rec(layout.layer(39, 0))).merged().holes()
    return inner.sized(-um(SEAL_SPACE))


def um(value):
    return round(value / layout.dbu)


def outlines(names, box=None):
    """Outlines of the placed cells whose names start with one of names. Vias and the seal ring are no cells."""
    region = db.Region()
    instances = top.each_inst() if box is None else top.each_overlapping_inst(box)
    for instance in instances:
        name = instance.cell.name
        if name.startswith(names) and not name.startswith(("VIA_", "sealring")):
            region.insert(instance.bbox())
    return region


def shapes_near(layers, box):
    region = db.Region()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
    return region


def grid(tile, origin, width, height, pitch_x, pitch_y):
    """The grid's boxes that lie in the tile. Tiles sit on the grid, so no box lies in two."""
    boxes = db.Region()
    x0, y0 = origin
    first_x = x0 + -(-(tile.left - x0) // pitch_x) * pitch_x
    first_y = y0 + -(-(tile.bottom - y0) // pitch_y) * pitch_y
    for x in range(first_x, tile.right - width + 1, pitch_x):
        for y in range(first_y, tile.top - height + 1, pitch_y):
            boxes.insert(db.Box(x, y, x + width, y + height))
    return boxes


def tiles(area, origin, pitch_x, pitch_y):
    box, (x0, y0) = area.bbox(), origin
    step_x, step_y = max(1, round(um(TILE) / pitch_x)) * pitch_x, max(1, round(um(TILE) / pitch_y)) * pitch_y
    for x in range(x0 + (box.left - x0) // step_x * step_x, box.right, step_x):
        for y in range(y0 + (box.bottom - y0) // step_y * step_y, box.top, step_y):
            yield db.Box(x, y, x + step_x, y + step_y)


def in_parallel(work, jobs, threads):
    """Run work on each job in forked processes; each returns a list of box tuples."""
    global shared_jobs
    shared_jobs = jobs
    if threads <= 1:
        return [box for at in range(len(jobs)) for box in work(at)]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        return [box for boxes in pool.imap_unordered(work, range(len(jobs)), chunksize=4) for box in boxes]


def as_tuples(region):
    return [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in region.each())]


def local_grid(room, width, height, pitch_x, pitch_y, space):
    """Boxes in room on a grid aligned anew in each polygon, in rounds until no more fit."""
    step = um(DRAWING_GRID)
    scratch = db.Layout()
    pattern, target = scratch.create_cell("pattern"), scratch.create_cell("target")
    layer = scratch.layer(1, 0)
    box = db.Box(0, 0, width // step, height // step)
    pattern.shapes(layer).insert(box)

    # Work at the drawing grid's scale, so that every box lands on it
    room = room.sized(1 - step).transformed(db.ICplxTrans(1 / step))
    space //= step
    boxes = []
    while True:
        target.clear_insts()
        target.fill_region(room, pattern.cell_index(), box, db.Vector(pitch_x // step, 0),
                           db.Vector(0, pitch_y // step), None)
        placed = db.Region(target.begin_shapes_rec(layer))
        placed.merged_semantics = False
        if placed.is_empty():
            break

        # Keep one box of each group that neighbouring polygons put too close, and retry the rest
        # Boxes in a group are compared by the square around each, which is stricter than the rule's distance.
        crowded = placed.interacting(placed.space_check(space).polygons(1))
        kept = [polygon.bbox() for polygon in (placed - crowded).each()]
        accepted = []
        for candidate in sorted(polygon.bbox() for polygon in crowded.each()):
            reach = candidate.enlarged(space, space)
            if not any(reach.overlaps(other) for other in accepted):
                accepted.append(candidate)
        kept += accepted
        boxes += [(kept_box.left * step, kept_box.bottom * step, kept_box.right * step, kept_box.top * step)
                  for kept_box in kept]
        room -= db.Region(kept).sized(space)
    return boxes


# One pass of metal fill in one tile
# A local grid keeps half the space inside the tile's edges, because its boxes do not line up across them.
def metal_tile(at):
    tile, free, number, width, height, pitch_x, pitch_y, origin, space = shared_jobs[at]
    margin = um(space)
    own = [(number, 0), (number, 2), (number, FILLER), (number, NOFILL), NO_METAL_FILL, TRANS]
    near = shapes_near(own, tile.enlarged(margin, margin))
    if origin is None:
        room = (free & db.Region(tile.enlarged(-(margin // 2), -(margin // 2)))) - near.sized(margin)
        return local_grid(room, width, height, pitch_x, pitch_y, margin)
    room = free - near.sized(margin)
    return as_tuples(grid(tile, origin, width, height, pitch_x, pitch_y).inside(room))


def fill_metal(metal, area, row_y, threads):
    number = METALS[metal]
    target = layout.layer(number, FILLER)
    total = 0
    for kind, *sizes, space in METAL_FILL[metal]:
        width, height, pitch_x, pitch_y = (um(value) for value in sizes)
        origin = {"die": (0, 0), "rows": (0, row_y + um(ROW_BAR_OFFSET)), "local": None}[kind]
        jobs = []
        for tile in tiles(area, origin or (0, 0), pitch_x, pitch_y):
            free = area & db.Region(tile)
            if not free.is_empty():
                jobs.append((tile, free, number, width, height, pitch_x, pitch_y, origin, space))
        boxes = in_parallel(metal_tile, jobs, threads)
        for box in boxes:
            top.shapes(target).insert(db.Box(*box))
        total += len(boxes)
    return total


# Activ and GatPoly fill in one tile, outside every cell
def front_tile(at):
    tile, free, pitch_x, pitch_y, square, bar_length = shared_jobs[at]
    margin = um(FRONT_SPACE)
    near = shapes_near(FRONT_END, tile.enlarged(margin, margin))
    near += outlines("", tile.enlarged(margin, margin))
    room = free - near.sized(margin)
    return as_tuples(grid(tile, (0, 0), bar_length, square, pitch_x, pitch_y).inside(room))


def fill_front(area, threads):
    pitch_x, pitch_y = (um(value) for value in ACTIV_PITCH)
    square, bar_length, bar_width = um(ACTIV_BOX), um(POLY_BAR[0]), um(POLY_BAR[1])
    jobs = []
    for tile in tiles(area, (0, 0), pitch_x, pitch_y):
        free = area & db.Region(tile)
        if not free.is_empty():
            jobs.append((tile, free, pitch_x, pitch_y, square, bar_length))
    footprints = in_parallel(front_tile, jobs, threads)
    activ, poly = top.shapes(layout.layer(ACTIV, FILLER)), top.shapes(layout.layer(GATPOLY, FILLER))
    overhang, inset = (bar_length - square) // 2, (square - bar_width) // 2
    for left, bottom, right, upper in footprints:
        activ.insert(db.Box(left + overhang, bottom, right - overhang, upper))
        poly.insert(db.Box(left, bottom + inset, right, upper - inset))
    return len(footprints)


def main():
    global layout, top
    args = arguments()
    started = time.time()
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    def_file, seal_file = out.with_name(f"{out.stem}_stream.def"), out.with_name(f"{out.stem}_sealring.gds")
    write_def(args.odb, def_file)
    layout, top = stream(str(def_file), args.top)
    log(f"streamed {def_file} in {time.time() - started:.0f} s")
    strip_extras()
    die, row_y, blocked = read_def(def_file, layout.dbu)
    make_seal_ring(die, seal_file)
    inside_seal = add_seal_ring(seal_file, die)

    if not args.no_fill:
        # Keep fill out of pads, bond pads, corners and the pad ring's fillers, out of the blockages, and out
        # of the memories' own metal layers
        margin = um(BLOCKAGE_SPACE)
        free = inside_seal - blocked.sized(margin) - outlines(PAD_RING).sized(margin)
        macros = outlines(SRAM).sized(margin)
        for metal in METALS:
            step = time.time()
            count = fill_metal(metal, free - macros if metal in MACRO_METALS else free, row_y, args.threads)
            log(f"{metal} fill: {count} boxes in {time.time() - step:.0f} s")
        step = time.time()
        count = fill_front(free, args.threads)
        log(f"Activ and GatPoly fill: {count} squares in {time.time() - step:.0f} s")

    options = db.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    layout.write(str(out), options)
    log(f"wrote {out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
