"""Density of the layers that the kit's density rules check, over the die,
in its 800 um windows and by region, from a merged GDS and its DEF."""
import argparse
import re
import sys
from multiprocessing import Pool

import klayout.db as db

# LAYERS (GDS layer), drawn and fill datatypes counted together
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DATATYPES = (0, 22)
# Global bounds (%) and 800 um window bounds of the kit's density deck.
GLOBAL = {"Activ": (35, 55), "GatPoly": (15, None), "TopMetal1": (25, 70), "TopMetal2": (25, 70)}
GLOBAL.update({f"Metal{n}": (35, 60) for n in range(1, 6)})
WINDOW = {"Activ": (25, 65)}
WINDOW.update({f"Metal{n}": (25, 75) for n in range(1, 6)})
ROW_HEIGHT = 3.78  # um, CoreSite
WINDOW_SIZE = 800.0
WINDOW_STEP = 400.0


def fail(message):
    print("DENSITY MAP FAIL: " + message)
    sys.exit(1)


def read_def(path):
    """Die, core (rows) and block instances from the DEF, in um."""
    units, die, rows, blocks = None, None, [], {}
    with open(path) as channel:
        for line in channel:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(v) / units for v in found.groups()]
                continue
            found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if found:
                x, y, count_x, count_y, step_x, step_y = (int(v) for v in found.groups()[1:])
                rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + ROW_HEIGHT))
    if units is None or die is None or not rows:
        fail(f"no units, die area or rows in {path}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return die, core


def layer_region(layout, top, number):
    region = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged()


def windows(die):
    """The kit's grid of 800 um windows at a 400 um step from the die's
    corner, with windows flush with the far edges where the grid stops short."""
    x0, y0, x1, y1 = die
    def starts(low, high):
        points = []
        position = low
        while position + WINDOW_SIZE <= high + 1e-6:
            points.append(position)
            position += WINDOW_STEP
        if not points or points[-1] + WINDOW_SIZE < high - 1e-6:
            points.append(max(low, high - WINDOW_SIZE))
        return points
    return [(x, y, min(x + WINDOW_SIZE, x1), min(y + WINDOW_SIZE, y1)) for y in starts(y0, y1) for x in starts(x0, x1)]


def measure(job):
    gds, name, die, regions = job
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    shapes = layer_region(layout, top, LAYERS[name])
    def share(box):
        area_box = db.Box(*(round(v / dbu) for v in box))
        return 100.0 * (shapes & db.Region(area_box)).area() / area_box.area()
    result = {"global": share(die)}
    if name in WINDOW:
        values = [(share(box), box) for box in windows(die)]
        result["window"] = (min(values), max(values))
    for label, boxes in regions.items():
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*(round(v / dbu) for v in box)))
        region.merge()
        result[label] = 100.0 * (shapes & region).area() / region.area() if region.area() else None
    return name, result


def boxes_of(region, dbu):
    boxes = []
    for polygon in region.decompose_trapezoids_to_region().each():
        box = polygon.bbox()
        boxes.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_path")
    parser.add_argument("--keepout", type=float, required=True, help="side of the keep-out at the core's north-east corner, um")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters whose instances form regions of their own")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    die, core = read_def(args.def_path)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    found = {}
    for instance in top.each_inst():
        if instance.cell.name in args.blocks:
            box = instance.dbbox()
            found.setdefault(instance.cell.name, []).append((box.left, box.bottom, box.right, box.top))
    missing = [name for name in args.blocks if name not in found]
    if missing:
        fail("no instance of " + ", ".join(missing))
    keepout = (core[2] - args.keepout, core[3] - args.keepout, core[2], core[3])
    # Regions: the ring outside the core, the blocks, the keep-out, and the rest of the core.
    regions = {"pad ring": [], "keep-out": [keepout]}
    ring = db.Region(db.DBox(*die).to_itype(layout.dbu)) - db.Region(db.DBox(*core).to_itype(layout.dbu))
    regions["pad ring"] = boxes_of(ring, layout.dbu)
    taken = db.Region(db.DBox(*keepout).to_itype(layout.dbu))
    for name, boxes in found.items():
        regions[name] = boxes
        for box in boxes:
            taken.insert(db.DBox(*box).to_itype(layout.dbu))
    rest = db.Region(db.DBox(*core).to_itype(layout.dbu)) - taken
    regions["other core"] = boxes_of(rest, layout.dbu)

    jobs = [(args.gds, name, die, regions) for name in LAYERS]
    with Pool(args.jobs) as pool:
        results = dict(pool.map(measure, jobs))

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core}, keep-out {keepout}")
    print(f"{'layer':10} {'global %':>9} {'bounds':>9} {'clear':>6} {'window min':>11} {'window max':>11} {'bounds':>9} {'clear':>6}")
    low = []
    for name in LAYERS:
        result = results[name]
        lower, upper = GLOBAL[name]
        clear = min(v for v in (result["global"] - lower if lower is not None else None,
                                upper - result["global"] if upper is not None else None) if v is not None)
        line = f"{name:10} {result['global']:9.2f} {str(lower) + '-' + (str(upper) if upper else ''):>9} {clear:6.2f}"
        if "window" in result:
            (small, _), (large, _) = result["window"]
            window_low, window_high = WINDOW[name]
            window_clear = min(small - window_low, window_high - large)
            line += f" {small:11.2f} {large:11.2f} {str(window_low) + '-' + str(window_high):>9} {window_clear:6.2f}"
            clear = min(clear, window_clear)
        print(line)
        if clear < 1.0:
            low.append(name)
    print()
    labels = list(regions)
    print(f"{'layer':10} " + " ".join(f"{label[:12]:>12}" for label in labels))
    for name in LAYERS:
        print(f"{name:10} " + " ".join(f"{results[name][label]:12.2f}" if results[name][label] is not None else f"{'-':>12}" for label in labels))
    print()
    if low:
        print("under one point clear of a bound: " + ", ".join(low))
    else:
        print("every figure at least one point clear of its bound")


if __name__ == "__main__":
    main()
