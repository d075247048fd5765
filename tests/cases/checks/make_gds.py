#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as kdb

TOP_METAL2 = (134, 0)


def write(path, rectangles):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(*TOP_METAL2)
    for x0, y0, x1, y1 in rectangles:
        top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
    layout.write(str(path))


# CASES
# Straps 10 um wide and 100 um long, and narrow lines beside them.
def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "tm2_close.gds", [(0, 0, 10, 100), (14, 0, 24, 100)])
    write(out / "tm2_notch.gds", [(0, 0, 10, 100), (10, 0, 18, 4), (14, 0, 18, 100)])
    write(out / "tm2_narrow.gds", [(0, 0, 4, 100), (7, 0, 11, 100)])
    write(out / "tm2_clean.gds", [
        (0, 0, 10, 100), (15, 0, 25, 100),           # 5 um apart
        (100, 0, 110, 100), (114, 60, 124, 100),     # 4 um apart over 40 um
        (200, 0, 204, 100), (207, 0, 211, 100),      # 4 um lines, 3 um apart
        (300, 0, 305, 100), (308, 0, 313, 100),      # exactly 5 um wide, 3 um apart
    ])


if __name__ == "__main__":
    main()
