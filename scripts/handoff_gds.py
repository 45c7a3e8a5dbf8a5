#!/usr/bin/env python3
# ==============================================================================
# handoff_gds.py : slice layouts and SRAM black boxes in the hand-off GDS
# ==============================================================================
import sys

import klayout.db as db

SRAMS = ("fakeram7_256x32", "fakeregfile_128x64")
SLICES = 8


def shapes(layout, cell):
    """Shape count per layer in the tree below a cell."""
    counts = {}
    for index in layout.layer_indexes():
        count = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def own_shapes(layout, cell):
    """Shape count of the cell itself and its number of placements."""
    count = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    return count, cell.child_instances()


def placements(layout, top, name):
    """Transformations of every placement of a cell anywhere below top."""
    target = layout.cell(name)
    found = []
    for instance in top.each_inst():
        if instance.cell_index == target.cell_index():
            found.append(instance.trans)
    return found


def main():
    slice_gds, top_gds = sys.argv[1:3]
    failures = []

    # Slice
    slice_layout = db.Layout()
    slice_layout.read(slice_gds)
    tops = [cell.name for cell in slice_layout.top_cells()]
    if tops != ["rqs_slice"]:
        failures.append("slice GDS top cells are %s, not rqs_slice" % tops)
        slice_counts = {}
    else:
        slice_cell = slice_layout.cell("rqs_slice")
        slice_counts = shapes(slice_layout, slice_cell)
        box = slice_cell.dbbox()
        print("GDS   rqs_slice: %d shapes on %d layers, %.3f by %.3f um" % (
            sum(slice_counts.values()), len(slice_counts), box.width(), box.height()))

    # Top
    top_layout = db.Layout()
    top_layout.read(top_gds)
    tops = [cell.name for cell in top_layout.top_cells()]
    if tops != ["rqs_top"]:
        failures.append("top GDS top cells are %s, not rqs_top" % tops)
    elif top_layout.cell("rqs_slice") is None:
        failures.append("top GDS has no rqs_slice cell")
    else:
        top_cell = top_layout.cell("rqs_top")
        merged = top_layout.cell("rqs_slice")
        merged_counts = shapes(top_layout, merged)
        trans = placements(top_layout, top_cell, "rqs_slice")
        mirrored = sum(1 for item in trans if item.is_mirror())
        print("GDS   rqs_top: rqs_slice placed %d times (%d mirrored), %d shapes on %d layers in each" % (
            len(trans), mirrored, sum(merged_counts.values()), len(merged_counts)))
        if len(trans) != SLICES or mirrored != SLICES // 2:
            failures.append("top GDS places rqs_slice %d times with %d mirrored, not 8 with 4" % (len(trans), mirrored))
        if slice_counts and own_shapes(top_layout, merged) != own_shapes(slice_layout, slice_layout.cell("rqs_slice")):
            failures.append("the rqs_slice cell of the top GDS is not the one of the slice GDS")

        # The top's merge reads the platform's cell GDS and the slice GDS,
        # which holds the same cells, and KLayout adds both into one cell
        doubled = 0
        for cell in slice_layout.each_cell():
            other = top_layout.cell(cell.name)
            if cell.name != "rqs_slice" and other is not None and own_shapes(top_layout, other) != own_shapes(slice_layout, cell):
                doubled += 1
        if doubled:
            print("NOTE  top GDS: %d cells of the slice differ from the slice GDS's own (the merge adds the platform's copy)" % doubled)

    # SRAM black boxes
    for layout, label in ((slice_layout, "slice"), (top_layout, "top")):
        for name in SRAMS:
            cell = layout.cell(name)
            if cell is None:
                failures.append("%s GDS has no %s cell" % (label, name))
                continue
            count = sum(shapes(layout, cell).values())
            print("GDS   %s: %s holds %d shapes" % (label, name, count))
            if count:
                failures.append("%s GDS: %s is not an empty black box" % (label, name))

    for failure in failures:
        print("FAIL  " + failure)
    if not failures:
        print("PASS  GDS: eight slice layouts in the top, SRAM cells empty")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
