#!/usr/bin/env python3
"""Patched DEF of the metal ECO of release 1.2.

Copies release 1.1's DEF line for line, except:
- the entries of the rerouted nets, which come from the scratch routing session's DEF (their pins and their wiring);
- the jumper on the net whose gate broke the strict antenna deck, edited in place below.

Every other line stays as release 1.1 wrote it, so the held wires are byte for byte the released ones.

usage: metal_splice.py START_DEF SCRATCH_DEF OUT_DEF NET...
"""

import os
import sys

# The jumper: net6382 runs 107 um of Metal3 along y = 1,854.72 um to the M2 link at x = 140.16 um, which joins it to
# the two gates that it drives (_29752_/A1 and _29595_/A1). At the Metal3 step the gates carried that Metal3 and at the
# Metal4 step the 321 um Metal4 run up the west edge, so _29752_/A1 reached a cumulative ratio of 200.5 (Metal1 0.75,
# Metal2 27.9, Metal3 46.6, Metal4 125.3). The jumper replaces the 2.52 um M2 link by Metal4 on the same x, with a
# Via3 at each end, so the gates meet the long Metal3 run only when Metal4 is made, after the Metal3 step. The long
# Metal4 run cannot be jumped: that needs Metal5, which the respin keeps.
JUMPER_NET = "net6382"
JUMPER_EDITS = [
    ("      NEW Metal2 ( 140160 1854720 ) ( * 1857240 )\n",
     "      NEW Metal4 ( 140160 1854720 ) ( * 1857240 )\n"),
    ("      NEW Metal2 ( 140160 1857240 ) Via2_YX\n",
     "      NEW Metal3 ( 140160 1857240 ) Via3_XY\n"),
    ("      NEW Metal2 ( 140160 1854720 ) Via2_YX\n",
     "      NEW Metal3 ( 140160 1854720 ) Via3_XY\n"),
]


def fail(message):
    print(f"metal_splice: ERROR: {message}")
    sys.exit(1)


def net_entries(lines):
    """Index of each net's entry in the NETS section: name -> (first line, line after the last)."""
    entries = {}
    start = None
    name = None
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                fail(f"entry of {name} not closed")
            return entries
        if not in_nets:
            continue
        if line.startswith("    - "):
            if start is not None:
                fail(f"entry of {name} not closed before line {index + 1}")
            name = line.split()[1]
            start = index
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    fail("no END NETS")


def main():
    if len(sys.argv) < 5:
        fail("usage: metal_splice.py START_DEF SCRATCH_DEF OUT_DEF NET...")
    start_def, scratch_def, out_def, nets = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(start_def) as source:
        start = source.readlines()
    with open(scratch_def) as source:
        scratch = source.readlines()
    start_entries = net_entries(start)
    scratch_entries = net_entries(scratch)

    replace = {}
    for net in nets:
        if net not in start_entries:
            fail(f"{net} is not among {start_def}'s nets")
        if net not in scratch_entries:
            fail(f"{net} is not among {scratch_def}'s routed nets")
        first, last = scratch_entries[net]
        block = scratch[first:last]
        if not any("ROUTED" in line for line in block):
            fail(f"{net} has no wiring in {scratch_def}")
        replace[start_entries[net][0]] = (start_entries[net][1], block)

    # The jumper, each line found once in the net's entry
    if JUMPER_NET not in start_entries:
        fail(f"{JUMPER_NET} is not among {start_def}'s nets")
    first, last = start_entries[JUMPER_NET]
    jumper = start[first:last]
    for old, new in JUMPER_EDITS:
        found = [index for index, line in enumerate(jumper) if line == old]
        if len(found) != 1:
            fail(f"{JUMPER_NET}: expected once, found {len(found)} times: {old.strip()}")
        jumper[found[0]] = new
    replace[first] = (last, jumper)

    out = []
    index = 0
    while index < len(start):
        if index in replace:
            end, block = replace[index]
            out.extend(block)
            index = end
        else:
            out.append(start[index])
            index += 1
    with open(out_def + ".partial", "w") as target:
        target.writelines(out)

    os.replace(out_def + ".partial", out_def)
    changed = sum(1 for a, b in zip(start, out) if a != b) if len(start) == len(out) else None
    print(f"metal_splice: {len(nets)} nets from {scratch_def}, {len(JUMPER_EDITS)} lines of {JUMPER_NET} edited, "
          f"{len(start)} lines in, {len(out)} out, written to {out_def}")
    if changed is not None:
        print(f"metal_splice: {changed} lines differ")


if __name__ == "__main__":
    main()
