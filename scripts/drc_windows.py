#!/usr/bin/env python3
"""Windows of the die that a sign-off DRC run checked, by column and row, with the run's verdict."""
import collections
import glob
import json
import math
import os
import sys

import klayout.db as db

GRID_UM = 10.0


def window_cell(path):
    # A window's GDS holds the shapes near the window: wires clipped with a small halo, every shape of a
    # cell that touches it, and shapes that run far past it (rails, straps, outlines, regions). Each
    # layer's box of at most four cells' area scores each cell of the die's grid, cells of at most 10 um
    # each way, by the share of the cell that it covers, and the window is the cell with the highest
    # sum; a larger box covers many cells alike and is left out. A window without such a layer fails;
    # one with two cells at the highest sum is not placed (None).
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
    scores = {}
    for x in range(columns):
        for y in range(rows):
            cell = db.DBox(die.left + x * width, die.bottom + y * height,
                           die.left + (x + 1) * width, die.bottom + (y + 1) * height)
            scores[(x, y)] = sum((cell & box).area() for box in boxes if cell.overlaps(box)) / cell.area()
    ranked = sorted(scores.items(), key=lambda item: -item[1])
    if ranked[0][1] - ranked[1][1] < 1e-6:
        return None
    return ranked[0][0]


def main():
    run = sys.argv[1]
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(os.path.basename(path)[6:-4]))
    if not paths:
        raise SystemExit(f"drc windows: FAIL no window in {run}/drc")
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        raise SystemExit(f"drc windows: FAIL no drc check in {run}/report.json")
    # A window is placed when it names a cell that no other window names; the others are listed apart
    named = collections.defaultdict(list)
    for path in paths:
        named[window_cell(path)].append(os.path.basename(path)[:-4])
    placed = sorted(cell for cell, windows in named.items() if cell is not None and len(windows) == 1)
    unplaced = sorted((windows, cell) for cell, windows in named.items() if cell is None or len(windows) > 1)
    figures = check.get("figures", {})
    print(f"drc windows: {run}: {check['status']}, {len(paths)} windows, "
          f"violations {figures.get('drc_violations', {}).get('value')}, "
          f"stock markers {figures.get('drc_stock_markers', {}).get('value')}")
    print(f"drc windows: placed {len(placed)}: " + " ".join(f"{x},{y}" for x, y in placed))
    if unplaced:
        print(f"drc windows: FAIL {sum(len(windows) for windows, _ in unplaced)} windows not placed: "
              + "; ".join(f"{' '.join(windows)} at {'no one cell' if cell is None else '%d,%d' % cell}"
                          for windows, cell in unplaced))
        sys.exit(1)

if __name__ == "__main__":
    main()
