#!/usr/bin/env python3
"""Masks that differ between two GDS files of one top cell, layer by layer.

Both files are streamed from DEFs of one top cell over the same cell libraries, so a metal-only change lives in the
top cell: its own shapes and its instances (routing vias are cells of their own). The script checks that every other
cell is the same in both files, then lists for each drawn layer the shapes that the second file adds and removes in the
top cell, with an instance counted on each layer of its cell. Layers named with --keep must not differ. It fails on a
file that cannot be read, on a changed child cell other than a hardened block named with --block (whose own files are
compared on their own), or on a changed kept layer.

usage: mask_diff.py OLD.gds NEW.gds [--keep LAYER...] [--block CELL...]
"""

import argparse
import hashlib
import sys

import klayout.db as kdb

# GDS layer and datatype of each drawn layer of the stack (the kit's layer map)
LAYERS = [
    ("Activ", 1, 0), ("GatPoly", 5, 0), ("Cont", 6, 0),
    ("Metal1", 8, 0), ("Via1", 19, 0), ("Metal2", 10, 0), ("Via2", 29, 0), ("Metal3", 30, 0),
    ("Via3", 49, 0), ("Metal4", 50, 0), ("Via4", 66, 0), ("Metal5", 67, 0), ("TopVia1", 125, 0),
    ("TopMetal1", 126, 0), ("TopVia2", 133, 0), ("TopMetal2", 134, 0),
]


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask_diff: ERROR: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: ERROR: {path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_digest(layout, cell):
    """Digest of a cell's own shapes on every layer and of its instances."""
    digest = hashlib.md5()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                        for shape in cell.shapes(index).each())
        digest.update(f"{info.layer}/{info.datatype}:{len(shapes)}:".encode())
        digest.update("\n".join(shapes).encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.is_regular_array()}"
                       for inst in cell.each_inst())
    digest.update("\n".join(instances).encode())
    return digest.hexdigest()


def top_content(layout, top):
    """Per layer, the top cell's own polygons and the polygons that each of its instances puts there."""
    content = {name: [] for name, _, _ in LAYERS}
    indexes = {name: layout.find_layer(layer, datatype) for name, layer, datatype in LAYERS}
    for name, index in indexes.items():
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_polygon() or shape.is_box() or shape.is_path():
                content[name].append(("shape", str(shape.polygon), shape.polygon.area()))
    instances = {}
    for inst in top.each_inst():
        key = (layout.cell(inst.cell_index).name, str(inst.trans))
        instances[key] = inst
    return content, instances, indexes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--keep", nargs="*", default=[])
    parser.add_argument("--block", nargs="*", default=[])
    args = parser.parse_args()
    names = [name for name, _, _ in LAYERS]
    for name in args.keep:
        if name not in names:
            sys.exit(f"mask_diff: ERROR: unknown layer {name}")
    (old_layout, old_top), (new_layout, new_top) = read(args.old), read(args.new)
    failed = False

    # Every cell below the top is the same
    old_cells = {cell.name: cell for cell in old_layout.each_cell() if cell.cell_index() != old_top.cell_index()}
    new_cells = {cell.name: cell for cell in new_layout.each_cell() if cell.cell_index() != new_top.cell_index()}
    for name in sorted(set(old_cells) ^ set(new_cells)):
        print(f"mask_diff: cell {name} is in one file only")
    changed_cells = [name for name in sorted(set(old_cells) & set(new_cells))
                     if cell_digest(old_layout, old_cells[name]) != cell_digest(new_layout, new_cells[name])]
    for name in [name for name in changed_cells if name in args.block]:
        print(f"mask_diff: block {name} differs, compared on its own")
    changed_cells = [name for name in changed_cells if name not in args.block]
    for name in changed_cells:
        print(f"mask_diff: ERROR: cell {name} differs")
        failed = True
    print(f"mask_diff: {len(set(old_cells) & set(new_cells))} cells below the top compared, "
          f"{len(changed_cells)} differ")

    # The top cell's shapes and instances, layer by layer
    old_content, old_instances, old_indexes = top_content(old_layout, old_top)
    new_content, new_instances, new_indexes = top_content(new_layout, new_top)
    changes = {name: {"added": [0, 0.0], "removed": [0, 0.0]} for name in names}
    for name in names:
        old_set = {(text, area) for _, text, area in old_content[name]}
        new_set = {(text, area) for _, text, area in new_content[name]}
        for kind, shapes in (("added", new_set - old_set), ("removed", old_set - new_set)):
            changes[name][kind][0] += len(shapes)
            changes[name][kind][1] += sum(area for _, area in shapes)
    for kind, keys, layout, instances, indexes in (
            ("added", set(new_instances) - set(old_instances), new_layout, new_instances, new_indexes),
            ("removed", set(old_instances) - set(new_instances), old_layout, old_instances, old_indexes)):
        for key in keys:
            cell = layout.cell(instances[key].cell_index)
            if not cell.name.startswith("VIA_"):
                print(f"mask_diff: ERROR: cell instance {key[0]} at {key[1]} {kind}")
                failed = True
            for name in names:
                index = indexes[name]
                if index is None:
                    continue
                region = kdb.Region(cell.begin_shapes_rec(index))
                if not region.is_empty():
                    changes[name][kind][0] += sum(1 for _ in region.each())
                    changes[name][kind][1] += region.area()

    scale = old_layout.dbu ** 2
    print(f"mask_diff: {args.new} against {args.old}, top cell {new_top.name}")
    print(f"{'layer':<10} {'added':>6} {'added um2':>10} {'removed':>8} {'removed um2':>12}  verdict")
    for name in names:
        added, removed = changes[name]["added"], changes[name]["removed"]
        changed = added[0] or removed[0]
        verdict = "differs" if changed else "same"
        if changed and name in args.keep:
            verdict = "DIFFERS, kept layer"
            failed = True
        print(f"{name:<10} {added[0]:>6} {added[1] * scale:>10.3f} {removed[0]:>8} {removed[1] * scale:>12.3f}  "
              f"{verdict}")
    print(f"mask_diff: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
