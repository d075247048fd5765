#!/usr/bin/env python3
"""Small parents of one block for the edge DRC check: the block's TopMetal1
fill 2.2 um from a parent's TopMetal1 wire that ends below its outline
(edge_bad), 4.75 um from it (edge_good), and a parent without the block
(edge_none)."""
import sys
from pathlib import Path

import klayout.db as kdb

TOP_METAL1 = (126, 0)
TOP_METAL1_FILL = (126, 22)
BOUNDARY = (189, 0)


def write(path, fill_bottom, with_block=True):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("edge_case")
    block = layout.create_cell("blk")
    block.shapes(layout.layer(*BOUNDARY)).insert(kdb.DBox(0, 0, 100, 100))
    block.shapes(layout.layer(*TOP_METAL1_FILL)).insert(kdb.DBox(18, fill_bottom, 23, fill_bottom + 10))
    if with_block:
        top.insert(kdb.DCellInstArray(block.cell_index(), kdb.DTrans(kdb.DVector(200, 200))))
    # The parent's wire ends 1.7 um below the block's outline.
    top.shapes(layout.layer(*TOP_METAL1)).insert(kdb.DBox(220, 150, 221.64, 198.3))
    options = kdb.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    options.add_cell(block.cell_index())
    layout.write(str(path), options)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "edge_bad.gds", 0.5)
    write(out / "edge_good.gds", 3.05)
    write(out / "edge_none.gds", 3.05, with_block=False)


if __name__ == "__main__":
    main()
