#!/usr/bin/env python3
"""Windows of the die that sign-off DRC runs checked, by column and row, with each run's verdict.

Usage: drc_windows.py RUN [RUN ...], each RUN a sign-off output folder with drc/window*.gds. With
more than one run, the union of the cells that their windows cover follows.
"""
import collections
import glob
import json
import math
import os
import sys

import klayout.db as db

GRID_UM = 10.0
# A window whose shapes near it fit in a box this small holds one cell that reaches into it and no
# layout of its own, as a window over the L's empty corner does
ONE_CELL_UM2 = 1.0


def window_cell(path):
    # A window's GDS holds the shapes near the window: wires clipped with a small halo, every shape of a
    # cell that touches it, and shapes that run far past it (rails, straps, outlines, regions). Each
    # layer's box of at most four cells' area scores each cell of the die's grid, cells of at most 10 um
    # each way, by the share of the cell that it covers, and the window is the cell with the highest
    # sum; a larger box covers many cells alike and is left out. A window without such a layer fails;
    # one with two cells at the highest sum is not placed (None). Returns the cell and the box that
    # holds the layers that scored.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / GRID_UM - 1e-6)
    rows = math.ceil(die.height() / GRID_UM - 1e-6)
    width, height = die.width() / columns, die.height() / rows
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        box = region.bbox().to_dtype(layout.dbu)
        if not region.is_empty() and box.area() <= 4 * width * height:
            boxes.append(box)
    if not boxes:
        raise SystemExit(f"drc windows: FAIL no layer near one window in {path}")
    extent = db.DBox()
    for box in boxes:
        extent += box
    scores = {}
    for x in range(columns):
        for y in range(rows):
            cell = db.DBox(die.left + x * width, die.bottom + y * height,
                           die.left + (x + 1) * width, die.bottom + (y + 1) * height)
            scores[(x, y)] = sum((cell & box).area() for box in boxes if cell.overlaps(box)) / cell.area()
    ranked = sorted(scores.items(), key=lambda item: -item[1])
    if ranked[0][1] - ranked[1][1] < 1e-6:
        return None, extent
    return ranked[0][0], extent


def cells_text(cells):
    return " ".join(f"{x},{y}" for x, y in sorted(cells))


def read_run(run):
    # Returns the cells that the run's windows cover, and whether every window was placed
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(os.path.basename(path)[6:-4]))
    if not paths:
        raise SystemExit(f"drc windows: FAIL no window in {run}/drc")
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        raise SystemExit(f"drc windows: FAIL no drc check in {run}/report.json")
    figures = check.get("figures", {})
    counts = [figures.get(name, {}).get("value") for name in ("drc_violations", "drc_stock_markers")]
    if None in counts:
        raise SystemExit(f"drc windows: FAIL no marker counts in the drc check of {run}/report.json")
    print(f"drc windows: {run}: {check['status']}, {len(paths)} windows, "
          f"violations {counts[0]}, stock markers {counts[1]}")
    named = collections.defaultdict(list)
    one_cell = []
    unplaced = []
    for path in paths:
        window = os.path.basename(path)[:-4]
        cell, extent = window_cell(path)
        if extent.area() < ONE_CELL_UM2:
            one_cell.append((window, extent))
        elif cell is None:
            unplaced.append(window)
        else:
            named[cell].append(window)
    print(f"drc windows: {sum(len(windows) for windows in named.values())} windows cover {len(named)} cells: "
          + cells_text(named))
    shared = {cell: windows for cell, windows in named.items() if len(windows) > 1}
    if shared:
        # Windows side by side that reach into one cell, such as one over the L's empty corner that
        # holds the cells along its edge
        print(f"drc windows: {len(shared)} cells hold shapes of more than one window: "
              + "; ".join(f"{x},{y} {' '.join(windows)}" for (x, y), windows in sorted(shared.items())))
    if one_cell:
        print(f"drc windows: {len(one_cell)} windows hold no layout but one cell that reaches them: "
              + "; ".join(f"{window} at {box.center().x:.3f},{box.center().y:.3f} um"
                          for window, box in one_cell))
    if unplaced:
        print(f"drc windows: FAIL {len(unplaced)} windows name no one cell: {' '.join(unplaced)}")
    return set(named), not unplaced


def main():
    runs = sys.argv[1:]
    if not runs:
        raise SystemExit("drc windows: FAIL no run given")
    union = set()
    passed = True
    for run in runs:
        cells, placed = read_run(run)
        union |= cells
        passed = passed and placed
    if len(runs) > 1:
        print(f"drc windows: the {len(runs)} runs cover {len(union)} cells: {cells_text(union)}")
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
