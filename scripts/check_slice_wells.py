#!/usr/bin/env python3
# ============================================================================
# check_slice_wells.py : the slices' n-wells in the top's GDS are tapped
# ============================================================================
#
# Stands in for the top's own n-well item while sign-off counts no tap
# inside the hardened slice. It passes when
#   1. the slice's whole sign-off run says PASS, its lvs check passed the
#      item 'wells', and the slice GDS it read is the file given here
#      (same SHA-256);
#   2. the cell rop_slice in the top's GDS and every cell below it hold
#      the shapes and instances of the slice GDS's cells of the same names;
#   3. the top places four copies of it.
# Each n-well of a slice copy then reaches the same taps as in the slice
# run. Run with a Python that has the klayout module ($PYTHON_EXE):
#
#   check_slice_wells.py --top-gds T.gds --slice-gds S.gds --slice-report R.json

import argparse
import hashlib
import json
import sys

import klayout.db as db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shape_set(layout, cell):
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, str(shape)))
    return shapes


def instance_list(cell):
    return sorted((inst.cell.name, str(inst.cplx_trans), inst.size()) for inst in cell.each_inst())


def compare_cells(layout_a, cell_a, layout_b, cell_b):
    """Differences between two cells and every cell below them, by name."""
    differences = []
    seen = set()
    pending = [(cell_a, cell_b)]
    while pending:
        a, b = pending.pop()
        if a.name in seen:
            continue
        seen.add(a.name)
        if b is None:
            differences.append(f"cell {a.name} is missing from the slice GDS")
            continue
        if shape_set(layout_a, a) != shape_set(layout_b, b):
            differences.append(f"cell {a.name}: shapes differ")
        if instance_list(a) != instance_list(b):
            differences.append(f"cell {a.name}: instances differ")
            continue
        for inst in a.each_inst():
            pending.append((inst.cell, layout_b.cell(inst.cell.name)))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--cell", default="rop_slice")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()

    failures = []

    # 1. The slice's own run
    with open(args.slice_report) as handle:
        report = json.load(handle)
    if report.get("verdict") != "PASS":
        failures.append(f"slice run verdict is {report.get('verdict')}, not PASS")
    wells = [item for item in report.get("checks", {}).get("lvs", {}).get("items", []) if item.get("name") == "wells"]
    if len(wells) != 1 or wells[0].get("status") != "pass":
        failures.append("the slice run's lvs check has no passed item 'wells'")
    read_hash = next((value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")), None)
    file_hash = sha256(args.slice_gds)
    if read_hash != file_hash:
        failures.append(f"the slice run read a GDS of SHA-256 {read_hash}, the file given is {file_hash}")
    print(f"slice run: verdict {report.get('verdict')}, wells {wells[0].get('status') if wells else 'missing'}, "
          f"GDS {'the same' if read_hash == file_hash else 'different'}")

    # 2. The slice cell in the top
    top = db.Layout()
    top.read(args.top_gds)
    block = db.Layout()
    block.read(args.slice_gds)
    top_cell = top.cell(args.cell)
    if top_cell is None:
        failures.append(f"the top's GDS has no cell {args.cell}")
    else:
        # The top's stream reads the cell library and then the slice GDS,
        # which holds the library cells again, so each library cell of the
        # top holds its shapes twice: shapes are compared as sets.
        differences = compare_cells(top, top_cell, block, block.top_cell())
        print(f"cell {args.cell}: {len(differences)} cells differ from the slice GDS's "
              f"{block.top_cell().name} and the cells below it")
        for difference in differences[:10]:
            failures.append(difference)

        # 3. Its copies
        copies = sum(1 for inst in top.top_cell().each_inst() if inst.cell_index == top_cell.cell_index())
        print(f"copies of {args.cell} in {top.top_cell().name}: {copies}")
        if copies != args.copies:
            failures.append(f"{copies} copies of {args.cell}, not {args.copies}")

    for failure in failures:
        print(f"fail: {failure}")
    print(f"check_slice_wells {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
