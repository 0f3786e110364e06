#!/usr/bin/env python3
"""Patched DEF of a spare cell ECO, and its comparison with the start.

Copies the start DEF line for line, except the entries of the changed nets. An existing net's entry is replaced by the
scratch routing session's (its pins and its wiring), and a new net's entry is added where the DEF writer, which sorts
the NETS section by name, puts it. The section's count grows to match. A net listed in UPPER_FILE also keeps its
start wires from Metal4 up and vias from Via4 up, which the scratch session held in place. Every other line stays as
the start wrote it, so the held wires are byte for byte the start's. The comparison fails unless a DEF differs from
the start in the changed nets' entries and the count alone.

usage: spare_splice.py START_DEF SCRATCH_DEF OUT_DEF NETS_FILE UPPER_FILE
       spare_splice.py compare START_DEF DEF NETS_FILE
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_mapping import UPPER_LAYERS, UPPER_VIAS  # noqa: E402

ELEMENT = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\S+) (.*?)( ;)?\n$")


def fail(message):
    print(f"spare_splice: ERROR: {message}")
    sys.exit(1)


def net_entries(lines):
    """Index of each net's entry in the NETS section: name -> (first line, line after the last), and the index of the
    NETS and END NETS lines."""
    entries = {}
    start = None
    name = None
    header = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            header = index
            continue
        if line.startswith("END NETS"):
            if start is not None:
                fail(f"entry of {name} not closed")
            if header is None:
                fail("END NETS before NETS")
            return entries, header, index
        if header is None:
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


def read_lines(path):
    with open(path) as source:
        return source.readlines()


def read_names(path):
    with open(path) as source:
        names = [line.strip() for line in source if line.strip()]
    if not names:
        fail(f"{path} lists no net")
    return names


def upper_elements(entry):
    """The wiring elements of an entry from Metal4 up and its vias from Via4 up, each as a NEW line."""
    kept = []
    for line in entry:
        found = ELEMENT.match(line)
        if found is None:
            continue
        indent, _, layer, rest, _ = found.groups()
        tokens = rest.split()
        via = tokens[-1] if tokens and tokens[-1] not in (")", "*") and not tokens[-1].isdigit() else None
        if via is not None and rest.split(")")[-1].strip() == via:
            points = rest[:rest.rindex(via)].rstrip()
            if via.startswith(UPPER_VIAS):
                kept.append(f"{indent}NEW {layer} {rest}\n")
            elif layer in UPPER_LAYERS and points.count("(") > 1:
                kept.append(f"{indent}NEW {layer} {points}\n")
        elif layer in UPPER_LAYERS:
            kept.append(f"{indent}NEW {layer} {rest}\n")
    return kept


def splice(start_def, scratch_def, out_def, nets_file, upper_file):
    start = read_lines(start_def)
    scratch = read_lines(scratch_def)
    nets = read_names(nets_file)
    upper = {line.strip() for line in read_lines(upper_file) if line.strip()}
    if not upper <= set(nets):
        fail(f"{upper_file} names nets that did not change: {', '.join(sorted(upper - set(nets)))}")
    start_entries, header, end = net_entries(start)
    scratch_entries, _, _ = net_entries(scratch)

    # Each changed net's entry from the scratch session, with its upper wires where it keeps them
    replace = {}
    added = {}
    for net in nets:
        if net not in scratch_entries:
            fail(f"{net} is not among {scratch_def}'s nets")
        first, last = scratch_entries[net]
        block = scratch[first:last]
        if net in upper:
            kept = upper_elements(start[slice(*start_entries[net])])
            if not kept or not block[-1].rstrip().endswith(" ;") or not any("+ ROUTED" in line for line in block):
                fail(f"{net} has no upper wires to keep or no routed entry in {scratch_def}")
            block = block[:-1] + [block[-1].rstrip()[:-2] + "\n"] + kept[:-1] + [kept[-1].rstrip() + " ;\n"]
            print(f"spare_splice: {net} keeps {len(kept)} wiring elements from Metal4 up")
        if net in start_entries:
            replace[start_entries[net][0]] = (start_entries[net][1], block)
        else:
            added[net] = block
    names = sorted(start_entries, key=lambda name: start_entries[name][0])
    if names != sorted(names):
        fail(f"the NETS section of {start_def} is not sorted by name")
    before = {}
    for net in added:
        following = [name for name in names if name > net]
        before.setdefault(start_entries[following[0]][0] if following else end, []).append(net)
    count = re.match(r"NETS (\d+) ;\n$", start[header])
    if count is None:
        fail(f"unexpected NETS line: {start[header].strip()}")
    new_count = int(count.group(1)) + len(added)

    out = []
    index = 0
    while index < len(start):
        if index == header:
            out.append(f"NETS {new_count} ;\n")
            index += 1
        elif index in before:
            for net in sorted(before.pop(index)):
                out.extend(added[net])
            continue
        elif index in replace:
            last, block = replace[index]
            out.extend(block)
            index = last
        else:
            out.append(start[index])
            index += 1
    with open(out_def + ".partial", "w") as target:
        target.writelines(out)
    os.replace(out_def + ".partial", out_def)
    print(f"spare_splice: {len(replace)} nets replaced and {len(added)} added from {scratch_def}, {len(start)} lines "
          f"in, {len(out)} out, written to {out_def}")


def compare(start_def, other_def, nets_file):
    nets = set(read_names(nets_file))
    kept = []
    for path in (start_def, other_def):
        lines = read_lines(path)
        entries, header, _ = net_entries(lines)
        skip = {header}
        for net in nets & set(entries):
            skip.update(range(*entries[net]))
        missing = sorted(nets - set(entries)) if path == other_def else []
        if missing:
            fail(f"{path} lacks the changed nets {', '.join(missing)}")
        kept.append([line for index, line in enumerate(lines) if index not in skip])
    if kept[0] != kept[1]:
        for line_start, line_other in zip(*kept):
            if line_start != line_other:
                fail(f"{other_def} differs from {start_def} outside the changed nets, first at: {line_other.strip()}")
        fail(f"{other_def} and {start_def} differ in length outside the changed nets")
    print(f"spare_splice: {other_def} equals {start_def} outside the {len(nets)} changed nets, "
          f"{len(kept[0])} lines compared")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    elif len(sys.argv) == 6:
        splice(*sys.argv[1:])
    else:
        fail("usage: spare_splice.py START_DEF SCRATCH_DEF OUT_DEF NETS_FILE UPPER_FILE, or compare START_DEF DEF "
             "NETS_FILE")


if __name__ == "__main__":
    main()
