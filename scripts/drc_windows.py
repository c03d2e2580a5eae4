#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC runs judged, over one or more runs."""
import argparse
import glob
import math
import os
import sys

import klayout.db as kdb


def window_cells(gds, size, die, pitch):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    # A window keeps whatever crosses its square, so the die's outline and
    # the straps and rails reach far past it. The layers whose shapes stay
    # within about a window give its place, by the median of their centres.
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 2 * size or box.height() > 2 * size:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        sys.exit(f"FAIL: no layer of {gds} is clipped to a window")
    xs.sort()
    ys.sort()
    column = int(math.floor((xs[len(xs) // 2] - die[0]) / pitch[0]))
    row = int(math.floor((ys[len(ys) // 2] - die[1]) / pitch[1]))
    return column, row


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
        cells = {window_cells(gds, options.size, options.die, pitch) for gds in windows}
        if len(cells) != len(windows):
            sys.exit(f"FAIL: {len(windows)} windows of {run} fall on only {len(cells)} places")
        new = len(cells - judged)
        judged |= cells
        print(f"{run}: {len(windows)} windows, {new} new, {len(judged)} of {total} judged "
              f"({100.0 * len(judged) / total:.1f}%)")
    print(f"judged {len(judged)} of {total} windows ({100.0 * len(judged) / total:.1f}%)")


if __name__ == "__main__":
    main()
