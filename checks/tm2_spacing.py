#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb

WIDE = 5.0          # um, a line wider than this
SPACE = 5.0         # um, keeps this much from its neighbours
RUN = 50.0          # um, where they run beside each other for longer than this
REPORT_WITHIN = 20.0


# TopMetal2 drawing, as the kit's layer map gives it for routed shapes.
def kit_layer(map_path, name):
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[0] == name and "NET" in words[1].split(","):
                return int(words[2]), int(words[3])
    sys.exit("tm2_spacing: no %s row for routed shapes in %s" % (name, map_path))


def main():
    kit_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines with a long parallel run (TM2.bR).")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only one)")
    parser.add_argument("--layer-map", default=kit_map)
    parser.add_argument("--require-wide", action="store_true",
                        help="fail when no line is wider than the limit, for a level whose straps are on TopMetal2")
    args = parser.parse_args()
    for path in (args.gds, args.layer_map):
        if not Path(path).is_file():
            sys.exit("tm2_spacing: missing input %s" % path)

    number, datatype = kit_layer(args.layer_map, "TopMetal2")
    options = kdb.LoadLayoutOptions()
    options.layer_map.map(kdb.LayerInfo(number, datatype), 0)
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(args.gds, options)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit("tm2_spacing: no cell %s in %s" % (args.top, args.gds))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit("tm2_spacing: %d top cells in %s, name one with --top" % (len(tops), args.gds))
        top = tops[0]
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit("tm2_spacing: %s has no TopMetal2 (%d/%d)" % (args.gds, number, datatype))

    def dbu(microns):
        return int(round(microns / layout.dbu))

    metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    # An opening by half the width keeps the parts wider than WIDE.
    wide = metal.sized(-dbu(WIDE / 2)).sized(dbu(WIDE / 2))
    print("%s (%s): %d TopMetal2 polygons, %d wider than %g um" % (
        args.gds, top.name, metal.count(), wide.count(), WIDE))

    if args.require_wide and wide.is_empty():
        sys.exit("TM2 SPACING FAIL: no TopMetal2 line wider than %g um, so the straps were not found" % WIDE)

    # Shielding is off, because each wide line is also in the metal and
    # would shield itself from its neighbours.
    near = metal.separation_check(wide, dbu(REPORT_WITHIN), min_projection=dbu(RUN) + 1, shielded=False)
    places = {}
    for pair in near.each():
        places.setdefault(str(pair.bbox()), (pair.distance() * layout.dbu, pair))
    pairs = sorted(places.values(), key=lambda item: item[0])
    if pairs:
        print("closest neighbour of a wide line over a run of %g um: %.2f um" % (RUN, pairs[0][0]))
    else:
        print("no neighbour within %g um of a wide line over a run of %g um" % (REPORT_WITHIN, RUN))

    faults = [(distance, pair) for distance, pair in pairs if distance < SPACE]
    if faults:
        print("TM2 SPACING FAIL: %d places under %g um" % (len(faults), SPACE))
        for distance, pair in faults[:20]:
            box = pair.bbox()
            print("  %.2f um apart at %.1f,%.1f to %.1f,%.1f" % (
                distance, box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
        sys.exit(1)
    print("TM2 SPACING PASS")


if __name__ == "__main__":
    main()
