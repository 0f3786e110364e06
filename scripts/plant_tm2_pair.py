#!/usr/bin/env python3
"""Planted TopMetal2 pairs."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tm2_spacing import kit_layers  # noqa: E402

# Pairs of horizontal lines: width of each, spacing and parallel run in um, and whether TM2.bR flags them
PAIRS = [
    (10.0, 10.0, 4.0, 60.0, True),
    (10.0, 3.0, 4.5, 80.0, True),
    (10.0, 10.0, 5.0, 60.0, False),
    (10.0, 10.0, 4.0, 50.0, False),
    (4.0, 4.0, 3.0, 100.0, False),
]


def main():
    parser = argparse.ArgumentParser(description="copy a GDS and plant TopMetal2 pairs below its outline")
    parser.add_argument("source", help="GDS to copy, or 'none' for an empty layout")
    parser.add_argument("target")
    options = parser.parse_args()
    topmetal2 = kit_layers()[0]

    # Copy the layout, or start an empty one
    layout = db.Layout()
    if options.source == "none":
        layout.dbu = 0.001
        top = layout.create_cell("planted")
    else:
        layout.read(options.source)
        if len(layout.top_cells()) != 1:
            sys.exit(f"plant: {options.source} has {len(layout.top_cells())} top cells")
        top = layout.top_cell()
    index = layout.layer(*topmetal2)
    um = 1.0 / layout.dbu

    # Stack the pairs 100 um apart, 200 um below the layout, so they meet nothing else
    outline = top.dbbox()
    x = outline.left if not outline.empty() else 0.0
    y = (outline.bottom if not outline.empty() else 0.0) - 200.0
    for lower, upper, spacing, run, flagged in PAIRS:
        first = db.DBox(x, y, x + run, y + lower)
        second = db.DBox(x, y + lower + spacing, x + run, y + lower + spacing + upper)
        top.shapes(index).insert(db.Box(first.transformed(db.DCplxTrans(um))))
        top.shapes(index).insert(db.Box(second.transformed(db.DCplxTrans(um))))
        kind = "violation" if flagged else "legal"
        print(f"plant: {kind} ({x + run / 2:.3f}, {y + lower + spacing / 2:.3f}) um, widths {lower:g} and "
              f"{upper:g} um, {spacing:g} um apart over {run:g} um")
        y -= 100.0

    layout.write(options.target)
    print(f"plant: {options.target} written")


if __name__ == "__main__":
    main()
