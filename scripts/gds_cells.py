#!/usr/bin/env python3
"""Cells of the kit's GDS files in the block's GDS.

merge  Write one SRAM layout in which every cell appears once. The kit's SRAM
       files share cells by name; each shared cell must flatten to the same
       shapes on every layer in every file that holds it (checked by XOR),
       and the first file's copy is kept.
check  Compare every cell of a written GDS that a kit file also holds with that
       file: its own shapes on each layer, its instances, and the shapes that
       it flattens to on each layer (counted through the hierarchy). A GDS
       that adds several files' copies of a shared cell together fails.
stack  Write the kit files into one layout with the shared cells' copies added
       together, as a writer that reads them one after another does: the check's
       bad input.

Exit 0 passes; anything else, including an unreadable file or a cell missing
from every kit file that was named, fails.
"""
import argparse
import os
import sys

import klayout.db as db


def read(path, mode=None):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no file {path}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if mode is not None:
        options.cell_conflict_resolution = mode
    layout.read(path, options)
    return layout


def layer_keys(layout):
    return {layout.get_info(i).layer * 1000 + layout.get_info(i).datatype: i for i in layout.layer_indexes()}


def key_name(key):
    return f"{key // 1000}/{key % 1000}"


class Counts:
    """Own and flattened shape counts of every cell, per layer."""

    def __init__(self, layout):
        self.layout = layout
        self.layers = layer_keys(layout)
        self.flat = {}

    def own(self, cell):
        counts = {}
        for key, index in self.layers.items():
            n = cell.shapes(index).size()
            if n:
                counts[key] = n
        return counts

    def instances(self, cell):
        names = {}
        for inst in cell.each_inst():
            n = inst.size() if inst.is_regular_array() else 1
            name = self.layout.cell(inst.cell_index).name
            names[name] = names.get(name, 0) + n
        return names

    def flattened(self, cell):
        index = cell.cell_index()
        if index in self.flat:
            return self.flat[index]
        counts = dict(self.own(cell))
        for inst in cell.each_inst():
            n = inst.size() if inst.is_regular_array() else 1
            for key, m in self.flattened(self.layout.cell(inst.cell_index)).items():
                counts[key] = counts.get(key, 0) + n * m
        self.flat[index] = counts
        return counts


def region(layout, cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    """Layers on which two cells flatten to different shapes."""
    keys_a, keys_b = layer_keys(layout_a), layer_keys(layout_b)
    differ = []
    for key in sorted(set(keys_a) | set(keys_b)):
        ra = region(layout_a, cell_a, keys_a.get(key))
        rb = region(layout_b, cell_b, keys_b.get(key))
        if not (ra ^ rb).is_empty():
            differ.append(key_name(key))
    return differ


def merge(args):
    layouts = [(path, read(path)) for path in args.kit]
    owner = {}
    failures = 0
    compared = 0
    for path, layout in layouts:
        for cell in layout.each_cell():
            if cell.name not in owner:
                owner[cell.name] = (path, layout)
                continue
            first_path, first = owner[cell.name]
            compared += 1
            differ = same_geometry(first, first.cell(cell.name), layout, cell)
            if differ:
                failures += 1
                print(f"FAIL: {cell.name} differs between {os.path.basename(first_path)} and "
                      f"{os.path.basename(path)} on layers {' '.join(differ)}")
    if failures:
        sys.exit(f"FAIL: {failures} shared cells differ; no merged layout written")
    merged = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path, _ in layouts:
        merged.read(path, options)
    kit_tops = set()
    for _, layout in layouts:
        kit_tops |= {c.name for c in layout.top_cells()}
    # Subcells of a skipped copy that nothing else uses become stray top cells: drop them.
    stray = [c for c in merged.top_cells() if c.name not in kit_tops]
    for cell in stray:
        cell.prune_cell()
    tops = sorted(c.name for c in merged.top_cells())
    missing = sorted(kit_tops - set(tops))
    if missing:
        sys.exit(f"FAIL: macros missing from the merged layout: {' '.join(missing)}")
    merged.write(args.out)
    shared = len({name for name in owner if sum(l.has_cell(name) for _, l in layouts) > 1})
    print(f"merge: {len(layouts)} files share {shared} cell names, and {compared} later copies equal the first "
          f"by XOR on every layer")
    print(f"merge: {merged.cells()} cells written once, {len(stray)} stray subcells dropped, "
          f"tops {' '.join(tops)}")


def stack(args):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for path in args.kit:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no file {path}")
        layout.read(path, options)
    layout.write(args.out)
    print(f"stack: {len(args.kit)} files written with shared cells added together to {args.out}")


def check(args):
    written = read(args.gds)
    counts = Counts(written)
    kits = [(path, read(path)) for path in args.kit]
    kit_counts = {path: Counts(layout) for path, layout in kits}
    cells = 0
    failures = []
    failed_cells = set()
    table = []
    for cell in written.each_cell():
        holders = [(p, l) for p, l in kits if l.has_cell(cell.name)]
        if not holders:
            continue
        cells += 1
        own = counts.own(cell)
        inst = sum(counts.instances(cell).values())
        flat = counts.flattened(cell)
        for path, layout in holders:
            kc = kit_counts[path]
            kcell = layout.cell(cell.name)
            k_own = kc.own(kcell)
            k_inst = sum(kc.instances(kcell).values())
            k_flat = kc.flattened(kcell)
            wrong = []
            for key in sorted(set(own) | set(k_own)):
                if own.get(key, 0) != k_own.get(key, 0):
                    wrong.append(f"layer {key_name(key)} shapes {own.get(key, 0)} for {k_own.get(key, 0)}")
            if inst != k_inst:
                wrong.append(f"instances {inst} for {k_inst}")
            for key in sorted(set(flat) | set(k_flat)):
                if flat.get(key, 0) != k_flat.get(key, 0):
                    wrong.append(f"flattened layer {key_name(key)} {flat.get(key, 0)} for {k_flat.get(key, 0)}")
            if wrong:
                failed_cells.add(cell.name)
                failures.append(f"{cell.name} against {os.path.basename(path)}: {'; '.join(wrong[:4])}"
                                + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else ""))
        if args.table and cell.name in args.table:
            path, layout = holders[0]
            kc = kit_counts[path]
            table.append((cell.name, sum(own.values()), inst, sum(flat.values()),
                          sum(kc.own(layout.cell(cell.name)).values()),
                          sum(kc.instances(layout.cell(cell.name)).values()),
                          sum(kc.flattened(layout.cell(cell.name)).values())))
    for row in table:
        print("cell: %s written shapes %d instances %d flattened %d; kit shapes %d instances %d flattened %d" % row)
    if cells == 0:
        sys.exit("FAIL: no cell of the written GDS is in a kit file")
    for line in failures[:args.show]:
        print("FAIL:", line)
    if failures:
        sys.exit(f"FAIL: {len(failed_cells)} of {cells} kit cells in {args.gds} differ from their kit files "
                 f"({len(failures)} comparisons)")
    print(f"gds_cells: {cells} kit cells in {args.gds} match their kit files on every layer")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("merge")
    p.add_argument("--out", required=True)
    p.add_argument("kit", nargs="+")
    p = sub.add_parser("stack")
    p.add_argument("--out", required=True)
    p.add_argument("kit", nargs="+")
    p = sub.add_parser("check")
    p.add_argument("--gds", required=True)
    p.add_argument("--show", type=int, default=20, help="failures to print")
    p.add_argument("--table", nargs="*", default=[], help="cells whose totals to print")
    p.add_argument("kit", nargs="+")
    args = parser.parse_args()
    {"merge": merge, "stack": stack, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
