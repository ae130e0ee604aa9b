import argparse
import csv
import sys
from collections import Counter, defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tight", required=True, help="endpoint table of the reach run")
    parser.add_argument("--rows", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="extent of the standard-cell rows, um")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--lattice-rows", type=int, required=True)
    parser.add_argument("--inset", type=float, required=True)
    parser.add_argument("--delay", type=float, required=True, help="one spare stage at the reach, ps")
    parser.add_argument("--min-ends", type=int, required=True)
    arguments = parser.parse_args()

    x0, y0, x1, y1 = arguments.rows
    pitch_x = (x1 - x0 - 2 * arguments.inset) / (arguments.columns - 1)
    pitch_y = (y1 - y0 - 2 * arguments.inset) / (arguments.lattice_rows - 1)
    counts = Counter()
    units = defaultdict(Counter)
    total = 0
    with open(arguments.tight) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit("the endpoint table is empty")

    # LATTICE CELLS
    # An endpoint falls in the cell between four lattice points; the outer band beyond the inset joins the edge cells.
    for row in rows:
        if float(row["slack_ps"]) >= arguments.delay:
            continue
        x = float(row["x_um"])
        y = float(row["y_um"])
        column = min(arguments.columns - 2, max(0, int((x - x0 - arguments.inset) // pitch_x)))
        line = min(arguments.lattice_rows - 2, max(0, int((y - y0 - arguments.inset) // pitch_y)))
        counts[(column, line)] += 1
        units[(column, line)][row["unit"]] += 1
        total += 1

    print(f"lattice pitch {pitch_x:.2f} x {pitch_y:.2f} um, endpoints under {arguments.delay:g} ps: {total}")
    for line in range(arguments.lattice_rows - 2, -1, -1):
        print(f"row {line}  " + " ".join(f"{counts[(column, line)]:4d}" for column in range(arguments.columns - 1)))
    chosen = sorted((key for key, count in counts.items() if count >= arguments.min_ends), key=lambda key: (key[1], key[0]))
    held = sum(counts[key] for key in chosen)
    print(f"cells with at least {arguments.min_ends} endpoints: {len(chosen)}, holding {held} of {total}")
    for key in chosen:
        print(f"  {key[0]},{key[1]}  " + ", ".join(f"{unit} {count}" for unit, count in units[key].most_common()))
    print("SPARE_GATE_CELLS := " + " ".join(f"{column},{line}" for column, line in chosen))


if __name__ == "__main__":
    main()
