#!/usr/bin/env python3
"""Markers of a KLayout antenna report: each gate's category, place and highest cumulative ratio.

Exit 0 with no marker, 1 with any marker or a report that cannot be read.

usage: strict_antenna_report.py REPORT.lyrdb
"""

import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    path = sys.argv[1]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"strict_antenna: ERROR: cannot read {path}: {error}")
        return 1
    if root.find("categories") is None or root.find("items") is None:
        print(f"strict_antenna: ERROR: {path} has no categories or items section")
        return 1
    markers = {}
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith(("polygon", "box"))), "?")
        ratios = [float(match) for value in values
                  for match in re.findall(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", value)]
        worst = max(ratios) if ratios else None
        markers.setdefault((shape, worst), []).append(category)
    for (shape, worst), categories in sorted(markers.items(), key=lambda entry: -(entry[0][1] or 0)):
        ratio = f"ratio {worst:.2f}" if worst is not None else "no ratio"
        print(f"strict_antenna: marker at {shape}, {ratio}, rules {', '.join(sorted(set(categories)))}")
    count = sum(len(categories) for categories in markers.values())
    print(f"strict_antenna: {count} markers on {len(markers)} shapes: {'FAIL' if count else 'PASS'}")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
