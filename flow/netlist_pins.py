#!/usr/bin/env python3
"""Connections that differ between two structural Verilog netlists of one module.

Each netlist is read as its cells (master and name), each cell's pin-to-net map, and its assign statements; the order of
declarations, which follows the database's order of objects, does not count. Prints each pin whose net differs as
"cell/pin: old -> new", and each cell or assign found in one netlist alone. Exit 0 after a comparison, whatever it
found; 1 when a netlist cannot be read or holds no cell.

usage: netlist_pins.py OLD.v NEW.v
"""

import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CELL = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(rf"\.({NAME})\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"netlist_pins: ERROR: {error}")
    cells = {}
    for master, name, body in CELL.findall(text):
        if master in KEYWORDS:
            continue
        cells[name] = (master, dict(PIN.findall(body)))
    if not cells:
        print(f"netlist_pins: ERROR: no cell in {path}")
        sys.exit(1)
    return cells, set(ASSIGN.findall(text))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_pins.py OLD.v NEW.v")
    old_cells, old_assigns = read(sys.argv[1])
    new_cells, new_assigns = read(sys.argv[2])
    for name in sorted(set(old_cells) - set(new_cells)):
        print(f"removed cell {name}")
    for name in sorted(set(new_cells) - set(old_cells)):
        print(f"added cell {name}")
    for name in sorted(set(old_cells) & set(new_cells)):
        old_master, old_pins = old_cells[name]
        new_master, new_pins = new_cells[name]
        if old_master != new_master:
            print(f"resized cell {name}: {old_master} -> {new_master}")
        for pin in sorted(set(old_pins) | set(new_pins)):
            if old_pins.get(pin) != new_pins.get(pin):
                print(f"{name}/{pin}: {old_pins.get(pin)} -> {new_pins.get(pin)}")
    for assign in sorted(old_assigns ^ new_assigns):
        print(f"{'removed' if assign in old_assigns else 'added'} assign {assign[0]} = {assign[1]}")
    print(f"netlist_pins: {len(old_cells)} and {len(new_cells)} cells compared", file=sys.stderr)


if __name__ == "__main__":
    main()
