#!/usr/bin/env python3
"""Count the DRC windows that sign-off's runs read, told apart by their place on the die.

Sign-off's DRC on ASAP7 cuts the die into windows and reads a draw of them in each run, writing each window it read
as a GDS of its own into the run's drc folder. This script takes the drc folders of several runs, in order, finds each
window's place as the median centre of its small shapes (the window's own shapes; long wires and the outline reach
beyond it), and prints how many windows each draw read, how many of them no earlier draw had read, and how many were
read so far. Two windows are the same where their places lie within TOLERANCE um of each other in x and in y; the
windows stand about 10 um apart.

It fails on a folder without windows and on a window with no small shape. It must run under the Python that has the
klayout module (PYTHON_EXE).

    $PYTHON_EXE scripts/drc_windows.py --draw NAME=FOLDER [--draw NAME=FOLDER ...] [--total 300]
"""

import argparse
import glob
import os
import statistics
import sys

import klayout.db as db

SMALL_UM = 2.0
TOLERANCE = 4.0


def window_place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            if box.width() * layout.dbu < SMALL_UM and box.height() * layout.dbu < SMALL_UM:
                centre = box.center()
                xs.append(centre.x * layout.dbu)
                ys.append(centre.y * layout.dbu)
    if not xs:
        raise SystemExit(f"FAIL: {path}: no shape smaller than {SMALL_UM} um, so the window has no place")
    return statistics.median(xs), statistics.median(ys)


def same(a, b):
    return abs(a[0] - b[0]) <= TOLERANCE and abs(a[1] - b[1]) <= TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--draw", action="append", required=True, help="NAME=FOLDER, a run's drc folder")
    parser.add_argument("--total", type=int, help="the die's windows, to print how many were not read")
    args = parser.parse_args()

    seen = []
    print(f"{'draw':<16} {'windows':>8} {'new':>5} {'read so far':>12}")
    for entry in args.draw:
        name, sep, folder = entry.partition("=")
        if not sep:
            raise SystemExit(f"FAIL: --draw {entry}: give NAME=FOLDER")
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"FAIL: {name}: no window GDS in {folder}")
        places = []
        for path in files:
            place = window_place(path)
            if any(same(place, other) for other in places):
                raise SystemExit(f"FAIL: {path}: lies on a window that this draw read already")
            places.append(place)
        new = [place for place in places if not any(same(place, other) for other in seen)]
        seen.extend(new)
        print(f"{name:<16} {len(places):>8} {len(new):>5} {len(seen):>12}")
    if args.total is not None:
        print(f"{len(seen)} of {args.total} windows read, {args.total - len(seen)} not read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
