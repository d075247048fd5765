import os
import re
import sys

import klayout.db as db


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"stream: {name} is not set")
    return value


def fail(message):
    print(f"FLOW-STOP: {message}")
    sys.exit(1)


# LAYERS (GDS layer, datatype)
ACTIV, GATPOLY, CONT, NWELL, PSD, NSD_BLOCK, TRANS = (1, 0), (5, 0), (6, 0), (31, 0), (14, 0), (7, 21), (26, 0)
EDGE_SEAL = (39, 0)
FILL_DATATYPE, NOFILL_DATATYPE, SLIT_DATATYPE = 22, 23, 24

# Metal fill, keeping 0.42 um from drawn metal and 0.43 um from other fill.
# Each layer takes large squares, then bars along its routing direction,
# then small squares, each in what the earlier ones left. Metal1 first gets
# bars in the middle of each row, between the supply rails.
METAL_LAYERS = {"Metal1": (8, "row"), "Metal2": (10, "y"), "Metal3": (30, "x"), "Metal4": (50, "y"), "Metal5": (67, "x")}
METAL_SPACE = 0.42
FILL_SPACE = 0.43
FILL_MIN_SPACE = 0.42
GRID = 0.005
EDGE_SPACE = 0.5
SEAL_SPACE = 5.0
BAR = 5.0
ROW_BAR = 2.0
# A level with wide empty areas takes only large squares, on a pitch that
# keeps each layer under its density limit of 60%.
SPARSE_PITCH = {"Metal1": 6.0, "Metal2": 5.2, "Metal3": 6.0, "Metal4": 6.0, "Metal5": 6.0}
# There, Activ and GatPoly fill share the free area in bands, since each
# needs room of its own to reach its density.
BAND = 100.0
ACTIV_BAND = 45.0
# Activ fill squares keep 1.0 um apart and GatPoly fill bars 0.8 um (the
# kit's AFil and GFil spacing rules).
ACTIV_FILL_SPACE = 1.0
POLY_FILL_SPACE = 0.8
ROW_HEIGHTS = {"CoreSite": 3.78}  # um, by site
TOP_FILL_SPACE = 3.0
# TopMetal fill keeps the kit's 3 um filler space (TM1Fil.c, TM2Fil.c) inside
# the level's outline, and 0.05 um more for the 5 nm grid, since a level that
# is placed as a block does not know the wires that its parent draws up to
# its outline.
TOP_EDGE_SPACE = TOP_FILL_SPACE + 0.05
DEVICE_BLOCK_SPACE = 1.5
# The pad ring's corner cells, which get no fill over them.
PAD_RING_CELLS = r"sg13g2_Corner"
TOP_METAL_FILL = {
    "TopMetal1": (126, 3.0),
    "TopMetal2": (134, 3.0),
}


def read_def(path, lefs, map_file):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    # The reader looks for relative LEF paths from the DEF's folder, and
    # leaves a macro whose LEF it did not find without size or pins, with
    # only a warning: a mirrored block then lands a height off.
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if missing:
        fail(f"missing LEF files: {', '.join(missing)}")
    lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
    lefdef.map_file = map_file
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.dbu = 0.001
    layout = db.Layout()
    layout.read(path, options)
    return layout


def merge_cells(layout, top_name, gds_files, allow_empty):
    """Replaces every cell but the top and the vias by its layout from the GDS files."""
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in the DEF")
    abstract = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    for name in abstract:
        layout.cell(name).clear()
    for path in gds_files:
        layout.read(path)
    empty = [name for name in abstract if layout.cell(name).is_empty() and not re.fullmatch(allow_empty, name)]
    if empty:
        fail(f"{len(empty)} cells have no layout in the GDS files, first: {', '.join(sorted(empty)[:10])}")

    # Only the top and what it places is written.
    result = db.Layout()
    result.dbu = layout.dbu
    copy = result.create_cell(top_name)
    copy.copy_tree(top)
    return result, copy


def region_of(layout, top, layer, skip=()):
    """Shapes of a layer in the top and the cells below it, the cells in skip left out."""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


def place_fill(layout, area, size, pitch, origin=None, space=FILL_SPACE):
    """Boxes of one size on a pitch wherever they lie wholly in the area, on the 5 nm grid.
    Returns the boxes and what is left of the area, the space away from them."""
    dbu = layout.dbu
    width, height = size if isinstance(size, tuple) else (size, size)
    step_x, step_y = pitch if isinstance(pitch, tuple) else (pitch, pitch)
    w, h, sx, sy = (int(round(value / dbu)) for value in (width, height, step_x, step_y))
    scratch = layout.create_cell("FILL_SCRATCH")
    shape = layout.create_cell("FILL_SHAPE")
    left = db.Region()
    margin = int(round(space / dbu))
    # Without an origin the pattern is fitted to each polygon of the area.
    scratch.fill_region(area, shape.cell_index(), db.Box(0, 0, w, h), db.Vector(sx, 0), db.Vector(0, sy),
                        origin, left, db.Vector(margin, margin), None, db.Box())
    grid = int(round(GRID / dbu))
    boxes = []
    for instance in scratch.each_inst():
        for trans in instance.cell_inst.each_trans():
            box = db.Box(0, 0, w, h).transformed(trans)
            x, y = box.left - box.left % grid, box.bottom - box.bottom % grid
            boxes.append(db.Box(x, y, x + w, y + h))
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(shape.cell_index())
    return db.Region(boxes), left


def spaced(fill, space, dbu):
    """Fill boxes less any that come closer than the space to another, as fitting
    the pattern to separate polygons can leave them."""
    markers = fill.space_check(int(round(space / dbu))).polygons(1)
    return fill - fill.interacting(markers)


def add_fill(layout, top, outlines, blocks, fill_layers, rows, sparse, report):
    """Fill in the top cell only. Blocks keep their own fill, and get fill over
    them only on a TopMetal layer that they leave empty."""
    dbu = layout.dbu
    skip = [layout.cell(name).cell_index() for name in blocks if layout.cell(name)]
    boundary = db.Region(top.bbox())
    block_area = db.Region()
    pad_area = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in blocks:
            block_area.insert(instance.bbox())
        elif re.fullmatch(PAD_RING_CELLS, instance.cell.name):
            pad_area.insert(instance.bbox())
    # Fill keeps 0.5 um inside the die and off the blocks, so that a wire at
    # an edge of a block, or next to this level where it is a block itself,
    # keeps the space that the fill rules ask for. The device layers' fill
    # keeps the 1.1 um that their rules ask from a block's own devices, and
    # TopMetal fill its 3 um, from the blocks and inside this level's own
    # outline. The pad ring's corners get no fill, where the ring wires that
    # join the pads turn with slanted edges that the fill's spacing does not
    # follow.
    def within(edge):
        area = boundary.sized(-int(round(edge / dbu))) - pad_area.sized(int(EDGE_SPACE / dbu))
        # With a seal ring, fill stays inside it.
        if not seal.is_empty():
            area &= seal.holes().sized(-int(SEAL_SPACE / dbu))
        return area

    seal = region_of(layout, top, EDGE_SEAL)
    inside = within(EDGE_SPACE)
    free = inside - block_area.sized(int(EDGE_SPACE / dbu))
    free_devices = inside - block_area.sized(int(DEVICE_BLOCK_SPACE / dbu))
    # TopMetal fill goes over a block that has no shapes of its own on that
    # layer: over the SRAMs on both TopMetal layers, and over the engines on
    # TopMetal2, which the chip owns there.
    free_top = {}
    for name, (number, _) in TOP_METAL_FILL.items():
        index = layout.find_layer(number, 0)
        owners = db.Region()
        for instance in top.each_inst():
            if instance.cell.name in blocks and index is not None and not instance.cell.begin_shapes_rec(index).at_end():
                owners.insert(instance.bbox())
        free_top[name] = within(TOP_EDGE_SPACE) - owners.sized(int(TOP_FILL_SPACE / dbu))
    trans = region_of(layout, top, TRANS, skip)

    def layer(number, datatype=0):
        return region_of(layout, top, (number, datatype), skip)

    def drawn_area(number):
        return region_of(layout, top, (number, 0)).merged().area()

    # Fill of the blocks as well as this level's, as the kit's density rules count it.
    def fill_area(number):
        return region_of(layout, top, (number, FILL_DATATYPE)).merged().area()

    # Metal
    for name, (number, direction) in METAL_LAYERS.items():
        fill = db.Region()
        if name in fill_layers:
            keep_out = (layer(number) + layer(number, 2)).sized(int(METAL_SPACE / dbu)) + trans.sized(int(1.0 / dbu))
            keep_out += layer(number, NOFILL_DATATYPE) + layer(number, SLIT_DATATYPE)
            left = free - keep_out
            # A sparse level takes only widely spaced squares outside its rows,
            # and the full tiers inside them, where the wiring leaves small gaps.
            # The rows' own outlines count, so that the keep-out and the halos,
            # which have none, get the squares too: the full tiers put 79% of
            # each metal into the empty keep-out (r17).
            if sparse:
                core = db.Region([db.DBox(*box).to_itype(dbu) for box in rows[3]]).merged()
                boxes, _ = place_fill(layout, left - core.sized(int(FILL_SPACE / dbu)), 3.5, SPARSE_PITCH[name])
                fill += boxes
                left &= core
            tiers = [(3.5, 3.5 + FILL_SPACE)]
            if direction == "row":
                row_y, row_height = rows[:2]
                origin = db.Point(0, int(round((row_y + (row_height - ROW_BAR) / 2) / dbu)))
                boxes, left = place_fill(layout, left, (BAR, ROW_BAR), (BAR + FILL_SPACE, row_height), origin)
                fill += boxes
            for width, length in ((2.0, BAR), (1.0, BAR), (1.0, BAR / 2)):
                bar = (width, length) if direction == "y" else (length, width)
                bar_pitch = (width + FILL_SPACE, length + FILL_SPACE) if direction == "y" else (length + FILL_SPACE, width + FILL_SPACE)
                tiers.append((bar, bar_pitch))
            tiers += [(2.0, 2.0 + FILL_SPACE), (1.0, 1.0 + FILL_SPACE)]
            for size, pitch in tiers:
                boxes, left = place_fill(layout, left, size, pitch)
                fill += boxes
            fill = spaced(fill, FILL_MIN_SPACE, dbu)
            top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
        report.append((name, drawn_area(number), fill_area(number)))

    for name, (number, space) in TOP_METAL_FILL.items():
        fill = db.Region()
        if name in fill_layers:
            keep_out = (layer(number) + layer(number, 2)).sized(int(space / dbu)) + trans.sized(int(4.9 / dbu))
            keep_out += layer(number, NOFILL_DATATYPE) + layer(number, SLIT_DATATYPE)
            left = free_top[name] - keep_out
            for size in ((5.0, 10.0), (10.0, 5.0), (5.0, 5.0)):
                pitch = (size[0] + TOP_FILL_SPACE + 0.05, size[1] + TOP_FILL_SPACE + 0.05)
                boxes, left = place_fill(layout, left, size, pitch, space=TOP_FILL_SPACE + 0.05)
                fill += boxes
            fill = spaced(fill, TOP_FILL_SPACE, dbu)
            top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
        report.append((name, drawn_area(number), fill_area(number)))

    # Activ and GatPoly only outside every cell, so that no device layer lies over a cell.
    outside = free_devices - outlines
    activ = layer(*ACTIV)
    gatpoly = layer(*GATPOLY)
    contact = layer(*CONT)
    nwell = layer(*NWELL)
    nwell_edges = nwell.sized(int(1.0 / dbu)) - nwell.sized(-int(1.0 / dbu))
    keep_out = activ.sized(int(0.42 / dbu)) + (gatpoly + contact).sized(int(1.1 / dbu)) + trans.sized(int(1.0 / dbu)) + nwell_edges
    keep_out += layer(ACTIV[0], NOFILL_DATATYPE)
    activ_room = outside - keep_out
    poly_band = db.Region()
    if sparse:
        box = top.bbox()
        step, split = int(BAND / dbu), int(ACTIV_BAND / dbu)
        poly_band.insert([db.Box(box.left, y + split, box.right, y + step) for y in range(box.bottom, box.top, step)])
        activ_room -= poly_band
    activ_fill, activ_left = place_fill(layout, activ_room, 3.4, 3.4 + ACTIV_FILL_SPACE, db.Point(0, 0))
    top.shapes(layout.layer(ACTIV[0], FILL_DATATYPE)).insert(activ_fill)
    report.append(("Activ", drawn_area(ACTIV[0]), fill_area(ACTIV[0])))

    doped = layer(*PSD) + layer(*NSD_BLOCK)
    # GatPoly fill goes where the Activ fill left room, 1.1 um from any Activ.
    keep_out = (activ + gatpoly + contact + doped + nwell).sized(int(1.1 / dbu)) + trans.sized(int(1.0 / dbu))
    keep_out += layer(GATPOLY[0], NOFILL_DATATYPE)
    if sparse:
        # Squares just under the kit's widest 5 um first, then bars in what
        # they leave. Bars alone left the chip at 15.2% GatPoly (r17).
        room = (outside - keep_out - activ_fill.sized(int(1.1 / dbu))) & poly_band
        poly_fill, room = place_fill(layout, room, 4.9, 4.9 + POLY_FILL_SPACE, db.Point(0, 0), POLY_FILL_SPACE)
        bars, _ = place_fill(layout, room, (5.0, 1.4), (5.0 + POLY_FILL_SPACE, 1.4 + POLY_FILL_SPACE), None, POLY_FILL_SPACE)
        poly_fill = spaced(poly_fill + bars, POLY_FILL_SPACE, dbu)
    else:
        room = (activ_left & (outside - keep_out)).sized(-int(0.7 / dbu))
        poly_fill, _ = place_fill(layout, room, (5.0, 1.4), (10.0, 2.5), db.Point(0, 0))
    top.shapes(layout.layer(GATPOLY[0], FILL_DATATYPE)).insert(poly_fill)
    report.append(("GatPoly", drawn_area(GATPOLY[0]), fill_area(GATPOLY[0])))


def first_row(path):
    """Origin and height of the rows, from the first ROW statement of the DEF,
    the box that all rows span, and each row's own box, in um."""
    with open(path) as channel:
        text = channel.read()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not unit or not rows:
        fail(f"no rows in {path}")
    if rows[0][0] not in ROW_HEIGHTS:
        fail(f"no row height known for site {rows[0][0]}")
    scale = int(unit.group(1))
    height = ROW_HEIGHTS[rows[0][0]]
    x0 = min(int(row[1]) for row in rows) / scale
    y0 = min(int(row[2]) for row in rows) / scale
    x1 = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / scale
    y1 = max(int(row[2]) for row in rows) / scale + height
    boxes = [(int(row[1]) / scale, int(row[2]) / scale, (int(row[1]) + int(row[3]) * int(row[5])) / scale,
              int(row[2]) / scale + height) for row in rows]
    return int(rows[0][2]) / scale, height, (x0, y0, x1, y1), boxes


def cell_outlines(layout, top, seal_name):
    outlines = db.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA") and instance.cell.name != seal_name:
            outlines.insert(instance.bbox())
    return outlines


def main():
    top_name = setting("STREAM_TOP")
    lefs = setting("STREAM_LEFS").split()
    gds_files = setting("STREAM_GDS").split()
    blocks = setting("STREAM_BLOCKS", "").split()
    layout = read_def(setting("STREAM_DEF"), lefs, setting("STREAM_MAP"))
    layout, top = merge_cells(layout, top_name, gds_files, setting("STREAM_ALLOW_EMPTY", "^$"))

    seal = os.environ.get("STREAM_SEAL", "")
    seal_name = None
    if seal:
        # The seal ring's own top cell is placed at the origin of the chip.
        seal_layout = db.Layout()
        seal_layout.read(seal)
        seal_top = seal_layout.top_cell()
        seal_name = seal_top.name
        target = layout.create_cell(seal_top.name)
        target.copy_tree(seal_top)
        top.insert(db.CellInstArray(target.cell_index(), db.Trans()))

    report = []
    if setting("STREAM_FILL", "1") == "1":
        add_fill(layout, top, cell_outlines(layout, top, seal_name), blocks, setting("STREAM_FILL_LAYERS").split(), first_row(setting("STREAM_DEF")),
                 setting("STREAM_SPARSE_FILL", "0") == "1", report)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(setting("STREAM_OUT"), options)

    # Densities over the die, the blocks' own shapes included.
    area = top.bbox().area()
    lines = [f"{'layer':10} {'drawn %':>8} {'fill %':>8} {'total %':>8}"]
    for name, drawn, fill in report:
        drawn_share = 100.0 * drawn / area
        fill_share = 100.0 * fill / area
        lines.append(f"{name:10} {drawn_share:8.1f} {fill_share:8.1f} {drawn_share + fill_share:8.1f}")
    text = "\n".join(lines)
    print(text)
    with open(setting("STREAM_REPORT"), "w") as channel:
        channel.write(text + "\n")


if __name__ == "__main__":
    main()
