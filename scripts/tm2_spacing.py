#!/usr/bin/env python3
"""TopMetal2 wide-line spacing."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

# The kit's TM2.bR, as its deck measures it
SPACING_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
SHOWN = 20


def fail(message):
    print(f"tm2_spacing: FAIL {message}")
    sys.exit(1)


def kit_layers():
    """Layer and datatype of each named layer in the kit's KLayout layer properties."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"no layer properties at {path}")
    layers = {}
    for entry in tree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        found = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and found:
            layers[name] = (int(found.group(1)), int(found.group(2)))
    for name in ("TopMetal2.drawing", "IND.drawing"):
        if name not in layers:
            fail(f"{name} is not in {path}")
    return layers["TopMetal2.drawing"], layers["IND.drawing"]


def read_top(argument):
    """The layout and top cell of a GDS given as PATH or PATH:CELL."""
    path, _, name = argument.partition(":")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{path} has no cell {name}")
        return path, layout, cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, name one as {path}:CELL")
    return path, layout, tops[0]


def shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def measure(lines, wide, spacing, run):
    """Pairs of facing edges closer than spacing over at least run, keyed by their edges."""
    # Measure every line against the wide parts, as the deck does
    against_wide = lines.separation_check(wide, spacing, False, db.Metrics.Euclidian, None, run, None)

    # Measure wide parts against each other as well
    # The deck's check above shields a wide line's edge behind the same edge of its own wide part, so it never
    # flags two wide lines. A space check of the wide parts alone finds those.
    between_wide = wide.space_check(spacing, False, db.Metrics.Euclidian, None, run, None)

    # Merge both lists, each pair once
    pairs = {}
    for pair in list(against_wide.each()) + list(between_wide.each()):
        key = tuple(sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))
                           for edge in (pair.first, pair.second)))
        pairs.setdefault(key, pair)
    return pairs, against_wide.count(), between_wide.count()


def check(argument, topmetal2, inductor, report):
    """Count the TM2.bR violations of one layout and list them."""
    path, layout, cell = read_top(argument)
    um = 1.0 / layout.dbu
    lines = shapes(layout, cell, topmetal2)
    half_width = round(WIDTH_UM / 2 * um)

    # Keep the parts of lines wider than 5 um, outside inductors
    wide = (lines - shapes(layout, cell, inductor)).sized(-half_width).sized(half_width)

    # Measure at the rule and one micron beyond it
    run = round(RUN_UM * um) + 1
    pairs, against_wide, between_wide = measure(lines, wide, round(SPACING_UM * um), run)
    near = measure(lines, wide, round((SPACING_UM + 1.0) * um), run)[0]
    legal = [pair.distance() / um for key, pair in near.items() if key not in pairs]
    print(f"tm2_spacing: {path} cell {cell.name}, {lines.count()} TopMetal2 shapes, "
          f"{wide.count()} wider than {WIDTH_UM:g} um, {len(pairs)} violations of TM2.bR "
          f"({against_wide} in the deck's form, {between_wide} between wide lines)")
    if legal:
        print(f"tm2_spacing: {len(legal)} legal pairs within 1 um of the rule, the closest {min(legal):.3f} um apart")

    # List each violation by its centre, spacing and run
    found = []
    for pair in pairs.values():
        box = pair.bbox()
        run = max(pair.first.length(), pair.second.length()) / um
        found.append((box.center().x / um, box.center().y / um, pair.distance() / um, run))
    found.sort()
    for number, (x, y, spacing, run) in enumerate(found):
        line = f"{path}: ({x:.3f}, {y:.3f}) um, {spacing:.3f} um apart over {run:.3f} um"
        report.write(line + "\n")
        if number < SHOWN:
            print(f"  {line}")
    if len(found) > SHOWN:
        print(f"  {len(found) - SHOWN} more in {report.name}")
    return lines.count(), len(found)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (the kit's TM2.bR)")
    parser.add_argument("layouts", nargs="*", help="GDS, or GDS:CELL")
    parser.add_argument("--bare", action="append", default=[], help="a GDS that must hold no TopMetal2")
    parser.add_argument("--report", default="build/checks/tm2_spacing.rpt")
    options = parser.parse_args()
    if not options.layouts and not options.bare:
        fail("no layout given")
    topmetal2, inductor = kit_layers()
    print(f"tm2_spacing: TopMetal2 {topmetal2[0]}/{topmetal2[1]}, lines wider than {WIDTH_UM:g} um at least "
          f"{SPACING_UM:g} um from any line over a run of more than {RUN_UM:g} um")

    os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
    faults = 0
    with open(options.report, "w") as report:
        for argument in options.layouts:
            faults += check(argument, topmetal2, inductor, report)[1]
        for argument in options.bare:
            count, violations = check(argument, topmetal2, inductor, report)
            faults += violations
            if count > 0:
                print(f"tm2_spacing: {argument} should hold no TopMetal2 but holds {count} shapes")
                faults += 1
    if faults > 0:
        fail(f"{faults} fault(s), listed in {options.report}")
    print("tm2_spacing: PASS")


if __name__ == "__main__":
    main()
