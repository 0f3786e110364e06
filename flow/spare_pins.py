#!/usr/bin/env python3
"""Compare the netlist of a spare cell ECO with its start: exactly the mapping's pins change, and no cell.

usage: spare_pins.py START.v ECO.v MAPPING
"""

import sys

sys.path.insert(0, "flow")
from netlist_pins import read  # noqa: E402
from spare_mapping import read_mapping  # noqa: E402


def plain(name):
    """A name as the DEF and the netlist both spell it, without escapes."""
    return name.replace("\\", "").strip() if name is not None else None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_pins.py START.v ECO.v MAPPING")
    old_cells, old_assigns = read(sys.argv[1])
    new_cells, new_assigns = read(sys.argv[2])
    old = {plain(name): cell for name, cell in old_cells.items()}
    new = {plain(name): cell for name, cell in new_cells.items()}
    errors = []
    if set(old) != set(new):
        errors.append(f"cells differ: {len(set(old) - set(new))} removed, {len(set(new) - set(old))} added")
    if old_assigns != new_assigns:
        errors.append("assign statements differ")
    expected = {(plain(inst), pin): plain(net) for inst, pin, net in read_mapping(sys.argv[3])}
    found = {}
    for name in sorted(set(old) & set(new)):
        (old_master, old_pins), (new_master, new_pins) = old[name], new[name]
        if old_master != new_master:
            errors.append(f"{name} resized from {old_master} to {new_master}")
        for pin in set(old_pins) | set(new_pins):
            before, after = plain(old_pins.get(pin)), plain(new_pins.get(pin))
            if before != after:
                found[(name, pin)] = after
                print(f"spare_pins: {name}/{pin}: {before} -> {after}")
    for key in sorted(set(expected) | set(found)):
        if expected.get(key) != found.get(key):
            errors.append(f"{key[0]}/{key[1]} is on {found.get(key)}, the mapping gives {expected.get(key)}")
    for error in errors:
        print(f"spare_pins: ERROR: {error}")
    if errors:
        sys.exit(1)
    print(f"spare_pins: the {len(found)} pins of the mapping changed, and nothing else")


if __name__ == "__main__":
    main()
