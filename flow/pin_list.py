import csv
import re
import sys
from pathlib import Path


def list_tables(text):
    """Each list-table of the document as a list of rows, under the title of its section."""
    tables = {}
    section = None
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if re.fullmatch(r"-{3,}", line) and number > 0:
            section = lines[number - 1].strip()
        if line.startswith(".. list-table::"):
            rows = []
            for row_line in lines[number + 1:]:
                if row_line.startswith("   * -"):
                    rows.append([row_line[6:].strip()])
                elif row_line.startswith("     -"):
                    rows[-1].append(row_line[6:].strip())
                elif row_line.strip() and not row_line.startswith("   :"):
                    break
            tables[section] = rows[1:]
    return tables


def expand(cell):
    """Port names of one table cell, in their order along the edge."""
    names = re.findall(r"``([^`]+)``", cell)
    if " to " in cell and len(names) == 4:
        first = re.fullmatch(r"(\w+)\[(\d+)\]", names[0])
        second = re.fullmatch(r"(\w+)\[(\d+)\]", names[1])
        last = int(re.fullmatch(r"\w+\[(\d+)\]", names[2]).group(1))
        return [f"{base}[{bit}]" for bit in range(int(first.group(2)), last + 1)
                for base in (first.group(1), second.group(1))]
    ports = []
    for name in names:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            low, high = int(bus.group(2)), int(bus.group(3))
            step = 1 if high >= low else -1
            ports += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + step, step)]
        else:
            ports.append(name)
    return ports


WIDE = "Groups|South edge, west to east|West edge, south to north"


def pins(path, sections=WIDE):
    """(port, edge, layer, fraction) for every port, in order along each edge.

    The sections are the titles of the groups table and of each edge's table, separated by '|'.
    """
    tables = list_tables(Path(path).read_text())
    group_section, *edge_sections = sections.split("|")
    for section in (group_section, *edge_sections):
        if section not in tables:
            raise ValueError(f"the pin list has no table under '{section}'")
    groups = {row[0]: (row[1], float(row[2]) / 100, float(row[3]) / 100) for row in tables[group_section]}
    placed = []
    for section in edge_sections:
        edge = re.match(r"(South|North|West|East) edge", section).group(1).lower()
        members = {}
        for cell, group, layer, _ in tables[section]:
            if groups[group][0] != edge:
                raise ValueError(f"group {group} is not on the {edge} edge")
            for port in expand(cell):
                members.setdefault(group, []).append((port, layer))
        order = []
        for cell, group, layer, _ in tables[section]:
            order += [(port, group) for port in expand(cell)]
        position = {}
        for group, ports in members.items():
            _, start, end = groups[group]
            for index, (port, layer) in enumerate(ports):
                position[port] = (layer, start + (end - start) * (index + 0.5) / len(ports))
        placed += [(port, edge, *position[port]) for port, _ in order]
    names = [row[0] for row in placed]
    if len(names) != len(set(names)):
        raise ValueError("a port is listed twice")
    return placed


if __name__ == "__main__":
    rows = pins(sys.argv[1], *sys.argv[3:4])
    with open(sys.argv[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["port", "edge", "layer", "fraction"])
        for port, edge, layer, fraction in rows:
            writer.writerow([port, edge, layer, f"{fraction:.6f}"])
