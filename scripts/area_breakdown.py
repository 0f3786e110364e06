#!/usr/bin/env python3
"""Area of one level by unit and cell class, in the outline's terms.

Usage: area_breakdown.py KIND UNIT_FOLDER CLASS_FOLDER FLAT_AREA_TCL OUT_JSON [OUT_TABLE]
"""

import glob
import json
import os
import re
import sys

CLASSES = ["scan flops", "clock gates", "adders", "partial products", "ties", "other logic", "SRAMs"]

# Labels of scripts/area_breakdown.tcl's modules, and the instance prefixes of library cells made in the source,
# by unit
UNITS = {
    "hemera_slice": {
        "order": ["accumulator", "banks", "convolver", "lane 0", "lane 1", "lane 2", "taps SRAM", "stream",
                  "registers", "ring", "glue"],
        "labels": {"accumulator": "accumulator", "banks": "banks", "convolver": "convolver", "taps": "taps SRAM",
                   "stream": "stream", "registers": "registers", "ring": "ring", "glue": "glue"},
        "instances": [("u_accumulator.", "accumulator"), ("u_bank_a.", "banks"), ("u_bank_b.", "banks"),
                      ("u_bank_control.", "banks"), ("u_taps.", "taps SRAM"), ("u_convolver.", "convolver"),
                      ("u_stream.", "stream"), ("u_registers.", "registers")],
    },
    "hemera": {
        "order": ["banks", "table", "scatter pipeline", "pulse control", "echo collection", "load intake",
                  "registers", "ring", "glue"],
        "labels": {"banks": "banks", "table": "table", "pipeline": "scatter pipeline", "pulse": "pulse control",
                   "echo": "echo collection", "load": "load intake", "registers": "registers", "ring": "ring",
                   "glue": "glue"},
        "instances": [("u_bank0.", "banks"), ("u_bank1.", "banks"), ("u_bank2.", "banks"), ("u_bank3.", "banks"),
                      ("u_table.", "table"), ("u_pipeline.", "scatter pipeline"), ("u_pulse.", "pulse control"),
                      ("u_echo.", "echo collection"), ("u_load.", "load intake"), ("u_registers.", "registers")],
    },
}

LABEL_CLASS = {"adders": "adders", "multipliers": "partial products", "pptree": "partial products",
               "other": "other logic"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def cell_class(cell_type):
    if re.match(r"sg13g2_s?df", cell_type):
        return "scan flops"
    if re.match(r"sg13g2_s?lgcp", cell_type):
        return "clock gates"
    if re.match(r"sg13g2_tie(hi|lo)$", cell_type):
        return "ties"
    if cell_type.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell_type.startswith("sg13g2_buf_"):
        sys.exit(f"area_breakdown: buffer {cell_type} left in the counted netlist")
    if cell_type.startswith("sg13g2_"):
        return None
    sys.exit(f"area_breakdown: cell type {cell_type} is neither a kit cell nor an SRAM")


def read_flat(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) ([0-9.]+)$", line.strip())
            if not match:
                sys.exit(f"area_breakdown: unparsed line in {path}: {line.strip()}")
            figures[match.group(1)] = float(match.group(2))
    return figures


def count(config, kind, folder, areas):
    """Area by unit and class of one run of scripts/area_breakdown.tcl, with cell and flop counts."""
    with open(os.path.join(folder, "stat.json")) as handle:
        modules = json.load(handle)["modules"]

    # Library cells made in the source, by instance
    by_instance = {}
    with open(os.path.join(folder, "clock_gates.txt")) as handle:
        for line in handle:
            if line.strip():
                by_instance[line.strip().split("/", 1)[1]] = "sg13g2_slgcp_1"
    sram_lists = glob.glob(os.path.join(folder, "sram_*.txt"))
    if not sram_lists:
        sys.exit(f"area_breakdown: no SRAM lists in {folder}")
    for path in sram_lists:
        macro = os.path.basename(path)[5:-4]
        with open(path) as handle:
            for line in handle:
                if line.strip():
                    by_instance[line.strip().split("/", 1)[1]] = macro

    table = {unit: {name: 0.0 for name in CLASSES} | {"cells": 0, "flops": 0} for unit in config["order"]}

    def add(unit, name, cell_type, count):
        if unit not in table:
            sys.exit(f"area_breakdown: unit {unit} is not in the table")
        if cell_type not in areas:
            sys.exit(f"area_breakdown: no area for {cell_type}")
        table[unit][name] += count * areas[cell_type]
        if name not in ("SRAMs", "ties"):
            table[unit]["cells"] += count
        if name == "scan flops":
            table[unit]["flops"] += count

    for instance, cell_type in by_instance.items():
        unit = next((unit for prefix, unit in config["instances"] if instance.startswith(prefix)), "glue")
        add(unit, cell_class(cell_type), cell_type, 1)

    for raw_name, module in modules.items():
        name = raw_name.lstrip("\\")
        lane = re.search(r"g_lane\[(\d+)\]", name)
        match = re.search(r"_([a-z]+)__(adders|multipliers|pptree|other)$", name)
        if match:
            label, label_class = match.groups()
            if lane:
                unit = f"lane {lane.group(1)}"
            else:
                unit = config["labels"].get(label) or sys.exit(f"area_breakdown: unknown unit label {label}")
            default_class = LABEL_CLASS[label_class]
        elif lane:
            unit, default_class = f"lane {lane.group(1)}", "other logic"
        elif name == kind:
            unit, default_class = "glue", "other logic"
        else:
            sys.exit(f"area_breakdown: module {name} is not a unit of {kind}")
        for cell_type, number in module["num_cells_by_type"].items():
            if cell_type.startswith("$"):
                sys.exit(f"area_breakdown: unmapped cell type {cell_type} in {name}")
            if cell_type.lstrip("\\") in [key.lstrip("\\") for key in modules]:
                continue
            if cell_type == "hemera_slice" and kind == "hemera":
                # the slice is a block of its own
                continue
            if cell_type == "sg13g2_slgcp_1" or cell_type.startswith("RM_IHPSG13_"):
                # counted by instance above
                continue
            add(unit, cell_class(cell_type) or default_class, cell_type, number)
    return table


LOGIC = ["adders", "partial products", "other logic"]


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    kind, unit_folder, class_folder, flat_path, out_json = sys.argv[1:6]
    out_table = sys.argv[6] if len(sys.argv) == 7 else None
    config = UNITS.get(kind) or sys.exit(f"area_breakdown: unknown level kind {kind}")
    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    areas = liberty_areas([f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
                          + glob.glob(f"{kit}/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib"))
    table = count(config, kind, unit_folder, areas)
    split = count(config, kind, class_folder, areas)

    # Divide each unit's logic among the classes in the class run's proportions
    # The class run splits each unit's logic into modules that ABC maps apart, which grows a MAC lane by about 15%,
    # so it gives only the proportions. Flops, clock gates, ties and SRAMs are counted by type in the unit run.
    for unit, row in table.items():
        logic = sum(row[name] for name in LOGIC)
        split_logic = sum(split[unit][name] for name in LOGIC)
        for name in LOGIC:
            row[name] = logic * split[unit][name] / split_logic if split_logic else 0.0
        if split[unit]["flops"] != row["flops"]:
            sys.exit(f"area_breakdown: {unit} has {row['flops']} flops in the unit run, {split[unit]['flops']} in "
                     "the class run")

    flat = read_flat(flat_path)
    total = {name: sum(row[name] for row in table.values()) for name in CLASSES + ["cells", "flops"]}
    cell_total = sum(total[name] for name in CLASSES if name != "SRAMs")
    result = {
        "kind": kind,
        "units": table,
        "total": total,
        "cell_area": cell_total,
        "sram_area": total["SRAMs"],
        "flat_estimate_cell_area": flat["synth_estimate_cell_area"],
        "flat_macro_area": flat["synth_macro_area"],
        "flat_cells_nobuf": flat["synth_cells_nobuf"],
        "flat_flops": flat["synth_flops"],
    }
    with open(out_json, "w") as handle:
        json.dump(result, handle, indent=1)

    lines = []
    header = ["unit", "cells", "flops"] + CLASSES + ["total"]
    lines.append(" | ".join(header))
    for unit in config["order"] + ["total"]:
        row = total if unit == "total" else table[unit]
        values = [unit, f"{row['cells']:.0f}", f"{row['flops']:.0f}"] + [f"{row[name]:.0f}" for name in CLASSES]
        values.append(f"{sum(row[name] for name in CLASSES):.0f}")
        lines.append(" | ".join(values))
    lines.append(f"cell area {cell_total:.0f} um2 against the flat synthesis estimate "
                 f"{flat['synth_estimate_cell_area']:.0f} um2 "
                 f"({100 * (cell_total / flat['synth_estimate_cell_area'] - 1):+.1f}%); SRAMs {total['SRAMs']:.0f} "
                 f"against {flat['synth_macro_area']:.0f} um2; flops {total['flops']:.0f} against "
                 f"{flat['synth_flops']:.0f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out_table:
        with open(out_table, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
