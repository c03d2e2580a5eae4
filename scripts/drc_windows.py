#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC runs judged, over one or more runs."""
import argparse
import glob
import math
import os
import sys

import klayout.db as kdb


def window_cells(gds, size, die, pitch, columns, rows):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    # A window keeps whatever crosses its square, so the die's outline and
    # the straps and rails reach far past it, and a cell or wire that only
    # crosses its edge reaches into the next one. Each layer whose shapes
    # stay within about a window votes for every place whose centre its
    # extent holds; the place with the most votes (then the most area of
    # those extents) is the window's. Over an SRAM only the routing layers
    # vote, which is why the centres of the layers are not used.
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 2 * size or box.height() > 2 * size:
            continue
        boxes.append(box)
    if not boxes:
        sys.exit(f"FAIL: no layer of {gds} is clipped to a window")
    best = None
    for column in range(columns):
        for row in range(rows):
            cell = kdb.DBox(die[0] + column * pitch[0], die[1] + row * pitch[1],
                            die[0] + (column + 1) * pitch[0], die[1] + (row + 1) * pitch[1])
            votes = sum(1 for box in boxes if box.contains(cell.center()))
            if votes == 0:
                continue
            area = sum((box & cell).area() for box in boxes)
            score = (votes, area)
            if best is None or score > best[0]:
                best = (score, column, row)
    if best is None:
        sys.exit(f"FAIL: no place of the die lies under the layers of {gds}")
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", nargs=4, type=float, default=[0.0, 0.0, 209.628, 170.37])
    parser.add_argument("--size", type=float, default=10.0)
    options = parser.parse_args()

    x0, y0, x1, y1 = options.die
    columns = int(math.ceil((x1 - x0) / options.size))
    rows = int(math.ceil((y1 - y0) / options.size))
    total = columns * rows
    # The die is cut into whole windows, about 10 um on a side.
    pitch = ((x1 - x0) / columns, (y1 - y0) / rows)
    judged = set()
    for run in options.runs:
        windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not windows:
            sys.exit(f"FAIL: no DRC windows in {run}")
        cells = {window_cells(gds, options.size, options.die, pitch, columns, rows) for gds in windows}
        if len(cells) != len(windows):
            sys.exit(f"FAIL: {len(windows)} windows of {run} fall on only {len(cells)} places")
        new = len(cells - judged)
        judged |= cells
        print(f"{run}: {len(windows)} windows, {new} new, {len(judged)} of {total} judged "
              f"({100.0 * len(judged) / total:.1f}%)")
    print(f"judged {len(judged)} of {total} windows ({100.0 * len(judged) / total:.1f}%)")


if __name__ == "__main__":
    main()
