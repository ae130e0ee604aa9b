import argparse
import bisect
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# READING
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    """Liberty groups, simple attributes and complex attributes, with comments and line continuations removed."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while True:
            name = tokens[position]
            if name == "}":
                position += 1
                return group
            if tokens[position + 1] == ":":
                group.attributes[name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                position += 1
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    group.complex.setdefault(name, []).append(values)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unread Liberty at token {position}: {' '.join(tokens[position:position + 6])}")

    if tokens[0] != "library":
        raise ValueError("no library group")
    position = 1
    name = arguments()
    if tokens[position] != "{":
        raise ValueError("library without a body")
    position += 1
    return body(Group("library", name))


# TABLES
def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, at):
    """A table's value at the named variables' points (a scalar table needs none)."""
    rows = [numbers(row) for row in table.complex["values"][0]]
    if table.arguments[0] == "scalar":
        return rows[0][0]
    template = templates[table.arguments[0]]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
        axes.append((variable, numbers(index[0][0])))
    if len(axes) == 1:
        variable, axis = axes[0]
        return interpolate(axis, rows[0] if len(rows) == 1 else [row[0] for row in rows], at[variable])
    (first, first_axis), (second, second_axis) = axes
    column = [interpolate(second_axis, row, at[second]) for row in rows]
    return interpolate(first_axis, column, at[first])


# FIGURES
def figures(path, transition, load):
    library = parse(Path(path).read_text())
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    at = {"input_net_transition": transition, "related_pin_transition": transition,
          "constrained_pin_transition": transition, "total_output_net_capacitance": load}
    pins = cell.children("pin")
    for bus in cell.children("bus"):
        pins.extend(bus.children("pin"))

    found = {}

    def keep(key, value, pin):
        """The worst of each figure: the least for early figures, else the greatest."""
        best = found.get(key)
        least = key[0] in ("early clock to output", "clock tree min")
        if best is None or (value < best[0] if least else value > best[0]):
            found[key] = (value, pin)

    arcs = 0
    others = {}
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.children("timing"):
            arcs += 1
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", name)
            early = "sdf_cond" in timing.attributes
            tables = {group.kind: group for group in timing.groups}
            if kind == "rising_edge":
                values = [lookup(tables[edge], templates, at) for edge in ("cell_rise", "cell_fall") if edge in tables]
                value = min(values) if early else max(values)
                keep(("early clock to output" if early else "clock to output", clock), value, name)
            elif kind in ("setup_rising", "hold_rising"):
                value = max(lookup(tables[edge], templates, at) for edge in ("rise_constraint", "fall_constraint")
                            if edge in tables)
                keep(("setup" if kind == "setup_rising" else "hold", clock), value, name)
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                values = [lookup(tables[edge], templates, at) for edge in ("cell_rise", "cell_fall") if edge in tables]
                if kind == "max_clock_tree_path":
                    keep(("clock tree max", name), max(values), name)
                else:
                    keep(("clock tree min", name), min(values), name)
            elif kind == "minimum_period":
                keep(("minimum period", name), lookup(tables["rise_constraint"], templates, at), name)
            else:
                others[kind] = others.get(kind, 0) + 1
    if not found:
        raise ValueError(f"{path}: no timing arcs")
    return library.arguments[0], cell, len(pins), arcs, found, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition, ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load, fF")
    arguments = parser.parse_args()

    order = ["clock tree min", "clock tree max", "minimum period", "clock to output", "early clock to output",
             "setup", "hold"]
    for path in arguments.libraries:
        name, cell, pins, arcs, found, others = figures(path, arguments.transition, arguments.load)
        print(f"{name}: cell {cell.arguments[0]}, {pins} pins, {arcs} timing groups, at {arguments.transition:g} ps "
              f"and {arguments.load:g} fF")
        for key in sorted(found, key=lambda key: (order.index(key[0]), key[1])):
            value, pin = found[key]
            print(f"  {key[0]:22} {key[1]:9} {value:8.1f} ps  ({pin})")
        if others:
            print("  not summarized: " + ", ".join(f"{kind} {count}" for kind, count in sorted(others.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
