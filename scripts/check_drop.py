import argparse
import re
import sys

RAILS = ("VDD", "VSS")
FIGURE = re.compile(r"^(activity|sram power|logic power|total power)\s+(.*)$")
NET = re.compile(r"^Net\s*:\s*(\S+)")
DROP = re.compile(r"^Percentage drop\s*:\s*([-+0-9.eE]+)\s*%")
WORST = re.compile(r"^Worstcase IR drop\s*:\s*([-+0-9.eE]+)\s*V")
ANNOTATION = re.compile(r"^(\d+) pins from \S+, (\d+) left to the default$")
MILLIWATTS = re.compile(r"^([0-9.]+) mW")


def read_report(path):
    """The summary figures by name, and the percentage and worst drop of each rail's block."""
    figures = {}
    rails = {}
    net = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
                continue
            match = NET.match(line)
            if match:
                net = match.group(1)
                rails.setdefault(net, {})
                continue
            for key, pattern in (("percent", DROP), ("volts", WORST)):
                match = pattern.match(line)
                if match and net is not None:
                    rails[net][key] = float(match.group(1))
    return figures, rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-drop", type=float, required=True, help="bound on each rail's drop, percent")
    arguments = parser.parse_args()

    try:
        figures, rails = read_report(arguments.report)
    except OSError as error:
        print(f"FAIL: cannot read the report: {error}")
        return 1

    faults = []
    annotation = ANNOTATION.match(figures.get("activity", ""))
    if not annotation:
        faults.append("the report gives no activity annotation")
    elif int(annotation.group(1)) == 0 or int(annotation.group(2)) > 0:
        faults.append(f"the activity covers {annotation.group(1)} pins and leaves {annotation.group(2)} to the default")
    for name in ("logic power", "total power", "sram power"):
        if not MILLIWATTS.match(figures.get(name, "")):
            faults.append(f"the report gives no {name}")

    for rail in RAILS:
        drop = rails.get(rail, {})
        if "percent" not in drop or "volts" not in drop:
            faults.append(f"the report gives no drop for {rail}")
        elif drop["percent"] > arguments.max_drop:
            faults.append(f"{rail} drops {drop['percent']:.2f}% ({drop['volts'] * 1000:.1f} mV), "
                          f"over the bound of {arguments.max_drop:g}%")
        else:
            print(f"{rail} drops {drop['percent']:.2f}% ({drop['volts'] * 1000:.1f} mV), "
                  f"within the bound of {arguments.max_drop:g}%")

    for name in ("sram power", "logic power", "total power"):
        if name in figures:
            print(f"{name}: {figures[name]}")
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
