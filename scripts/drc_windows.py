#!/usr/bin/env python3
"""Count the DRC windows that sign-off's runs read, told apart by their place on the die.

Sign-off's DRC on ASAP7 cuts the die into windows and reads a draw of them in each run, writing each window it read
as a GDS of its own into the run's drc folder. This script takes the drc folders of several runs, in order, finds each
window's place as the median centre of its small shapes (the window's own shapes; long wires and the outline reach
beyond it), and prints how many windows each draw read, how many of them no earlier draw had read, and how many were
read so far. Two windows are the same where their places lie within TOLERANCE um of each other in x and in y; the
windows stand about 10 um apart.

With --list-unread it lists the windows that no draw read. With --changed, a table of shapes (net, layer, x1, y1, x2, y2 in um), it also lists the windows that hold those
shapes and whether a draw read each one. The windows are the die cut into equal parts of at most 10 um a side, and
a draw's window is the part that holds its place.

It fails on a folder without windows and on a window with no small shape. It must run under the Python that has the
klayout module (PYTHON_EXE).

    $PYTHON_EXE scripts/drc_windows.py --draw NAME=FOLDER [--draw NAME=FOLDER ...] [--total 300] [--list-unread]
      [--changed FILE]
"""

import argparse
import csv
import glob
import math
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
    parser.add_argument("--changed", help="table of the shapes whose windows must be read")
    parser.add_argument("--list-unread", action="store_true", help="list the windows that no draw read")
    parser.add_argument("--window-um", type=float, default=10.0)
    args = parser.parse_args()

    seen = []
    read_by = {}
    die = None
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
        if die is None:
            layout = db.Layout()
            layout.read(files[0])
            box = layout.top_cell().bbox()
            die = (box.width() * layout.dbu, box.height() * layout.dbu)
        for place in places:
            read_by.setdefault(place, name)
        new = [place for place in places if not any(same(place, other) for other in seen)]
        seen.extend(new)
        print(f"{name:<16} {len(places):>8} {len(new):>5} {len(seen):>12}")
    if args.total is not None:
        print(f"{len(seen)} of {args.total} windows read, {args.total - len(seen)} not read")
    columns = math.ceil(die[0] / args.window_um)
    rows = math.ceil(die[1] / args.window_um)
    width, height = die[0] / columns, die[1] / rows
    drawn = {}
    for place, name in read_by.items():
        key = (min(int(place[0] // width), columns - 1), min(int(place[1] // height), rows - 1))
        drawn.setdefault(key, name)
    if args.list_unread:
        unread = [(column, line) for line in range(rows) for column in range(columns) if (column, line) not in drawn]
        print()
        print(f"windows of {width:.2f} x {height:.2f} um that no draw read: {len(unread)} of {columns * rows}")
        print(f"{'window':<10} {'x um':>14} {'y um':>14}")
        for key in unread:
            span_x = f"{key[0] * width:.1f}-{(key[0] + 1) * width:.1f}"
            span_y = f"{key[1] * height:.1f}-{(key[1] + 1) * height:.1f}"
            print(f"{str(key):<10} {span_x:>14} {span_y:>14}")
    if args.changed:
        needed = {}
        with open(args.changed) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                x1, y1, x2, y2 = (float(row[key]) for key in ("x1", "y1", "x2", "y2"))
                for column in range(int(x1 // width), min(int(x2 // width), columns - 1) + 1):
                    for line in range(int(y1 // height), min(int(y2 // height), rows - 1) + 1):
                        needed.setdefault((column, line), set()).add(row["net"])
        if not needed:
            raise SystemExit(f"FAIL: {args.changed} holds no shape")
        print()
        print(f"windows of {width:.2f} x {height:.2f} um holding changed wiring: {len(needed)}")
        print(f"{'window':<10} {'x um':>14} {'y um':>14} {'nets':>5}  read by")
        unread = []
        for key in sorted(needed):
            span_x = f"{key[0] * width:.1f}-{(key[0] + 1) * width:.1f}"
            span_y = f"{key[1] * height:.1f}-{(key[1] + 1) * height:.1f}"
            print(f"{str(key):<10} {span_x:>14} {span_y:>14} {len(needed[key]):>5}  {drawn.get(key, 'NOT READ')}")
            if key not in drawn:
                unread.append(key)
        print(f"{len(needed) - len(unread)} of {len(needed)} windows with changed wiring read, {len(unread)} not read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
