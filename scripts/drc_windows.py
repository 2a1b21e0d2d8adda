#!/usr/bin/env python3
"""Windows of the die that a sign-off DRC run checked, by column and row, with the run's verdict."""
import glob
import json
import math
import os
import sys

import klayout.db as db

GRID_UM = 10.0


def window_cell(path):
    # The window's shapes are clipped to it, so the layers with many shapes overlap only there. The die
    # is split into windows of at most 10 um each way.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / GRID_UM - 1e-6)
    rows = math.ceil(die.height() / GRID_UM - 1e-6)
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() >= 100:
            boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        raise SystemExit(f"drc windows: FAIL no clipped layer in {path}")
    box = boxes[0]
    for other in boxes[1:]:
        box = box & other
    if box.empty():
        raise SystemExit(f"drc windows: FAIL the layers of {path} share no box")
    return (int((box.center().x - die.left) / (die.width() / columns)),
            int((box.center().y - die.bottom) / (die.height() / rows)))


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
    cells = sorted(window_cell(path) for path in paths)
    if len(set(cells)) != len(cells):
        raise SystemExit(f"drc windows: FAIL two windows fall in one cell in {run}")
    figures = check.get("figures", {})
    print(f"drc windows: {run}: {check['status']}, {len(cells)} windows, "
          f"violations {figures.get('drc_violations', {}).get('value')}, "
          f"stock markers {figures.get('drc_stock_markers', {}).get('value')}")
    print("drc windows: " + " ".join(f"{x},{y}" for x, y in cells))


if __name__ == "__main__":
    main()
