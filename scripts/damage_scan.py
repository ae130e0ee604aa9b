import argparse
import csv
import re
import sys


def scan_input(text, name):
    """The span of the net on the SI pin of one instance."""
    pattern = re.compile(r"^\s*SDFH\w+\s+" + re.escape("\\" + name) + r"\s+\([^;]*?\.SI\(([^)]*)\)", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no scan flip-flop {name} in the netlist")
    return match.span(1), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    names = {}
    with open(arguments.chains) as record:
        for row in csv.DictReader(record, delimiter="\t"):
            if int(row["chain"]) == arguments.chain:
                names[int(row["position"])] = row["instance"].replace("\\", "")
    if arguments.position < 1 or arguments.position not in names:
        sys.exit(f"chain {arguments.chain} has no stage {arguments.position} behind another")

    # The stage takes the scan input of the stage before it, which drops that stage from the chain.
    text = open(arguments.source).read()
    _, bypass = scan_input(text, names[arguments.position - 1])
    (start, end), original = scan_input(text, names[arguments.position])
    with open(arguments.target, "w") as target:
        target.write(text[:start] + bypass + text[end:])
    print(f"chain {arguments.chain}: {names[arguments.position]} takes {bypass.strip()} in place of {original.strip()}")


if __name__ == "__main__":
    main()
