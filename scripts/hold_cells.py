import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
HOLD_CELL = re.compile(r"hold\d+$")
LATCH = re.compile(r"(DLL|DHL)x")
CLASSES = ("scan input", "data input", "SRAM pin", "other")


def pin_directions(lef_paths):
    """Cell name to {pin: direction}, from the cells' and macros' LEF."""
    directions = {}
    for path in lef_paths:
        with open(path) as lef:
            macro = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin.split("[")[0]] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def nets_of(expression):
    """The nets of one connection, a bus concatenation split into its bits."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",") if bit.strip()]
    return [expression] if expression else []


def read_netlist(path, directions):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:] if ");" in text else text
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    unknown = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in directions:
            unknown.append(f"{name} is a {cell}, which no LEF describes")
            continue
        cells[name] = cell
        for pin, expression in CONNECTION.findall(pins):
            direction = directions[cell].get(pin)
            if direction is None:
                unknown.append(f"{name}: pin {pin} is not a pin of {cell}")
                continue
            for net in nets_of(expression):
                if direction == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, drivers, loads, unknown


def end_class(cell, pin):
    if cell.startswith("fakeram"):
        return "SRAM pin"
    if pin == "SI":
        return "scan input"
    if pin == "D" and re.match(r"(SDF|DFF)", cell):
        return "data input"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-total", type=int)
    parser.add_argument("--max-scan", type=int)
    parser.add_argument("--before", help="netlist of an earlier stage; its hold cells are counted apart")
    arguments = parser.parse_args()

    directions = pin_directions(arguments.lef)
    cells, drivers, loads, unknown = read_netlist(arguments.netlist, directions)
    if unknown:
        sys.exit("cannot read the netlist: " + "; ".join(unknown[:5]))
    if not cells:
        sys.exit(f"no cells found in {arguments.netlist}")
    hold = {name for name in cells if HOLD_CELL.match(name)}
    earlier = set()
    if arguments.before:
        earlier_cells = read_netlist(arguments.before, directions)[0]
        earlier = {name for name in earlier_cells if HOLD_CELL.match(name)}

    # STRINGS
    # Each hold cell is followed through the hold cells behind it to the pins where its string ends, and takes the
    # class of those ends, or 'other' where they are of more than one class.
    output_nets = defaultdict(list)
    for net, (driver, _) in drivers.items():
        if driver in hold:
            output_nets[driver].append(net)
    ends_of = {}

    def ends(name, depth=0):
        if name in ends_of:
            return ends_of[name]
        if depth > 64:
            sys.exit(f"a string of hold cells through {name} does not end")
        found = []
        for net in output_nets[name]:
            for load, pin in loads.get(net, []):
                if load in hold:
                    found += [(end, steps + 1) for end, steps in ends(load, depth + 1)]
                else:
                    found.append(((load, pin), 1))
            if net not in loads:
                found.append(((net, "port"), 1))
        ends_of[name] = found
        return found

    by_class = Counter()
    new_by_class = Counter()
    end_depths = defaultdict(dict)
    for name in sorted(hold):
        found = ends(name)
        if not found:
            sys.exit(f"hold cell {name} drives nothing")
        classes = {end_class(cells.get(end[0], ""), end[1]) for end, _ in found}
        kind = classes.pop() if len(classes) == 1 else "other"
        by_class[kind] += 1
        if name not in earlier:
            new_by_class[kind] += 1
        for end, steps in found:
            end_kind = end_class(cells.get(end[0], ""), end[1])
            end_depths[end_kind][end] = max(steps, end_depths[end_kind].get(end, 0))
    latches = sorted(name for name, cell in cells.items() if LATCH.match(cell))

    # REPORT
    total = len(hold)
    print(f"netlist {arguments.netlist}: {len(cells)} cells, {total} hold cells, {len(latches)} lockup latches")
    print(f"{'class':12s} {'cells':>6s} {'share':>6s} {'ends':>6s}  ends behind 1, 2, 3, 4 or more cells")
    for kind in CLASSES:
        depths = Counter(min(steps, 4) for steps in end_depths[kind].values())
        share = 100.0 * by_class[kind] / total if total else 0.0
        print(f"{kind:12s} {by_class[kind]:6d} {share:5.1f}% {len(end_depths[kind]):6d}  "
              + ", ".join(str(depths[steps]) for steps in (1, 2, 3, 4)))
    if arguments.before:
        print(f"added since {arguments.before}: {sum(new_by_class.values())} "
              + ", ".join(f"{kind} {new_by_class[kind]}" for kind in CLASSES))

    failures = []
    if arguments.max_total is not None and total > arguments.max_total:
        failures.append(f"{total} hold cells, over the bound of {arguments.max_total}")
    if arguments.max_scan is not None and by_class["scan input"] > arguments.max_scan:
        failures.append(f"{by_class['scan input']} hold cells lead to scan inputs, over the bound of {arguments.max_scan}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    if arguments.max_total is not None or arguments.max_scan is not None:
        print(f"HOLD CELLS PASSED: at most {arguments.max_total} in all and {arguments.max_scan} to scan inputs")


if __name__ == "__main__":
    main()
