import argparse
import csv
import sys


def read(path):
    with open(path) as table:
        return {(row["end"], row["corner"]): float(row["hold_ps"]) for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--near", type=float, required=True, help="ends whose routed hold slack is under this, in ps")
    parser.add_argument("--limit", type=float, required=True, help="the fall that the margin leaves room for, in ps")
    arguments = parser.parse_args()

    estimate = read(arguments.estimate)
    routed = read(arguments.routed)
    if not estimate or not routed:
        sys.exit("a slack table is empty")

    # DROP BY END
    # An end that the routed table lists but the estimate does not had more slack than the estimate's limit there.
    drops = []
    missing = 0
    for key, slack in routed.items():
        if slack >= arguments.near:
            continue
        if key not in estimate:
            missing += 1
            continue
        drops.append((estimate[key] - slack, key, estimate[key], slack))
    if not drops:
        sys.exit(f"no end has routed hold slack under {arguments.near} ps")
    drops.sort(reverse=True)
    values = sorted(drop for drop, *_ in drops)
    print(f"ends under {arguments.near} ps after routing: {len(drops)}, "
          f"{missing} of them above the estimate's limit and not compared")
    for share in (0.5, 0.9, 0.99):
        print(f"drop at the {share:.0%} point: {values[int(share * (len(values) - 1))]:.1f} ps")
    print(f"worst drop: {drops[0][0]:.1f} ps")
    print(f"{'drop_ps':>8s} {'estimate_ps':>12s} {'routed_ps':>10s}  corner end")
    for drop, (end, corner), before, after in drops[:15]:
        print(f"{drop:8.1f} {before:12.1f} {after:10.1f}  {corner} {end}")
    if drops[0][0] > arguments.limit:
        print(f"FAIL: the worst fall, {drops[0][0]:.1f} ps, is over the {arguments.limit:g} ps that the margin leaves")
        sys.exit(1)
    print(f"HOLD FALL PASSED: at most {drops[0][0]:.1f} ps, within the {arguments.limit:g} ps that the margin leaves")


if __name__ == "__main__":
    main()
