#!/usr/bin/env python3
"""The kit's DRC decks on a band around each block's outline in a GDS.

A block and its parent are drawn apart: the block's fill cannot see the
parent's wires at its outline. This check cuts a band of +-HALF um around
every instance of the block out of the parent's GDS, runs the kit's main
deck and its maximal deck on the band, flat, and fails on any marker more
than MARGIN um inside the band. Markers nearer the band's edge are where
the cut splits shapes and cells, and are only counted. A marker that lies
wholly inside an instance of a cell named by --allow is counted apart, with
the reason given there; any other fails.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import Counter
from pathlib import Path

import klayout.db as kdb

DECKS = {
    "main": "ihp-sg13g2.drc",
    "maximal": "rule_decks/sg13g2_maximal.drc",
}


def fail(message):
    print("EDGE DRC FAIL: %s" % message)
    sys.exit(1)


def cut_band(gds, top_name, block, half, out):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail("no cell %s in %s" % (top_name, gds))
    outlines = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == block]
    if not outlines:
        fail("no instance of %s in %s" % (block, top_name))
    band = layout.create_cell("EDGE_BAND")
    strips = []
    for box in outlines:
        x0, y0, x1, y1 = box.left, box.bottom, box.right, box.top
        strips += [(x0 - half, y0 - half, x1 + half, y0 + half), (x0 - half, y1 - half, x1 + half, y1 + half),
                   (x0 - half, y0 + half, x0 + half, y1 - half), (x1 - half, y0 + half, x1 + half, y1 - half)]
    for strip in strips:
        clip = layout.clip(top.cell_index(), kdb.DBox(*strip))
        band.insert(kdb.CellInstArray(clip, kdb.Trans()))
    options = kdb.SaveLayoutOptions()
    options.add_cell(band.cell_index())
    layout.write(str(out), options)
    region = kdb.Region([kdb.DBox(*strip).to_itype(layout.dbu) for strip in strips]).merged()
    return layout, top, outlines, region


def allowed_boxes(layout, top, pattern):
    """Boxes, in the top's coordinates, of every instance at any depth of a cell whose name matches."""
    targets = [cell.cell_index() for cell in layout.each_cell() if re.fullmatch(pattern, cell.name)]
    boxes = kdb.Region()
    if not targets:
        return boxes
    iterator = top.begin_instances_rec()
    iterator.targets = targets
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        boxes.insert(cell.bbox().transformed(iterator.trans() * iterator.inst_trans()))
        iterator.next()
    return boxes.merged()


def markers(report):
    """(rule, box in um) of each marker in a KLayout report database."""
    if not report.is_file():
        fail("no report %s" % report)
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail("cannot read %s: %s" % (report, error))
    found = []
    for item in root.iter("item"):
        category = item.find("category")
        if category is None or not category.text:
            fail("a marker without a rule in %s" % report)
        numbers = []
        values = item.find("values")
        for value in (values if values is not None else []):
            numbers += [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text or "")]
        if len(numbers) < 2 or len(numbers) % 2:
            fail("a marker of %s without coordinates in %s" % (category.text, report))
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((category.text.strip("'"), kdb.DBox(min(xs), min(ys), max(xs), max(ys))))
    return found


def main():
    parser = argparse.ArgumentParser(description="The kit's DRC decks on a band around a block's outlines.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--half", type=float, default=20.0, help="half width of the band, um")
    parser.add_argument("--margin", type=float, default=5.0, help="markers this near the band's edge are cut artefacts, um")
    parser.add_argument("--decks", nargs="+", default=sorted(DECKS), choices=sorted(DECKS))
    parser.add_argument("--allow", nargs=3, action="append", default=[], metavar=("RULE", "CELLS", "REASON"),
                        help="markers of RULE wholly inside an instance of a cell matching CELLS")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.margin >= args.half:
        fail("the margin %g um leaves nothing of a band of +-%g um" % (args.margin, args.half))
    deck_dir = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    for deck in args.decks:
        if not (deck_dir / DECKS[deck]).is_file():
            fail("no deck %s" % (deck_dir / DECKS[deck]))
    if not Path(args.gds).is_file():
        fail("missing input %s" % args.gds)
    # KLayout opens a relative report path from somewhere else than here.
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    band_gds = out / "band.gds"
    layout, top, outlines, region = cut_band(args.gds, args.top, args.block, args.half, band_gds)
    print("%s: %d instances of %s, band of +-%g um, %g um at its edge counted as cut artefacts" % (
        args.gds, len(outlines), args.block, args.half, args.margin))
    edges = region.edges()
    allowed = [(rule, allowed_boxes(layout, top, cells), reason) for rule, cells, reason in args.allow]

    errors = 0
    for deck in args.decks:
        report = out / ("%s.lyrdb" % deck)
        if report.exists():
            report.unlink()
        command = ["klayout", "-b", "-r", str(deck_dir / DECKS[deck]), "-rd", "input=%s" % band_gds,
                   "-rd", "topcell=EDGE_BAND", "-rd", "report=%s" % report, "-rd", "log=%s" % (out / ("%s.log" % deck)),
                   "-rd", "threads=%d" % args.threads, "-rd", "run_mode=flat"]
        with open(out / ("%s.out" % deck), "w") as channel:
            status = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT).returncode
        if status != 0:
            fail("the %s deck ended with status %d, see %s" % (deck, status, out / ("%s.out" % deck)))
        near, inside, excused = Counter(), Counter(), Counter()
        for rule, box in markers(report):
            grown = kdb.Region(box.enlarged(args.margin, args.margin).to_itype(layout.dbu))
            if not edges.interacting(grown).is_empty():
                near[rule] += 1
                continue
            marker = kdb.Region(box.to_itype(layout.dbu))
            reason = next((why for name, boxes, why in allowed if name == rule and (marker - boxes).is_empty()), None)
            if reason:
                excused[(rule, reason)] += 1
                continue
            inside[rule] += 1
            print("  %s deck: %s at (%.3f, %.3f; %.3f, %.3f) um" % (deck, rule, box.left, box.bottom, box.right, box.top))
        print("%s deck: %d markers inside the band, %d allowed, %d at its cut edge" % (
            deck, sum(inside.values()), sum(excused.values()), sum(near.values())))
        for (rule, reason), count in sorted(excused.items()):
            print("  allowed: %d of %s, %s" % (count, rule, reason))
        errors += sum(inside.values())
    if errors:
        fail("%d markers of the kit's decks within %g um of the outlines of %s" % (errors, args.half - args.margin, args.block))
    print("EDGE DRC PASS")


if __name__ == "__main__":
    main()
