#!/usr/bin/env python3
"""Clip of a GDS's top cell to a box in um, for a quick run of a deck on one region.

usage: gds_clip.py IN.gds OUT.gds X1 Y1 X2 Y2
"""

import sys

import klayout.db as kdb


def main():
    source, target = sys.argv[1], sys.argv[2]
    x1, y1, x2, y2 = (float(value) for value in sys.argv[3:7])
    layout = kdb.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_clip: ERROR: {source} has {len(tops)} top cells")
    box = kdb.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
    clip = layout.clip(tops[0].cell_index(), box)
    layout.cell(clip).name = tops[0].name + "_clip"
    options = kdb.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(target, options)
    print(f"gds_clip: {target}, cell {layout.cell(clip).name}, box {x1} {y1} {x2} {y2} um")


if __name__ == "__main__":
    main()
