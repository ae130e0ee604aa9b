import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
# The kit models its RVT cells alone, and the LVT and SLVT cells of the same name behave alike.
FLAVOURS = ("L", "SL")


def read_models(paths):
    """Cell name (without flavour) to its ordered ports and their directions."""
    cells = {}
    for path in paths:
        with open(path) as model:
            text = model.read()
        for match in MODULE.finditer(text):
            name = match.group(1)
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            body = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                sys.exit(f"{path}: {name} has no direction for {', '.join(missing)}")
            cells[name] = [(port, directions[port]) for port in ports]
    return cells


def wrapper(name, flavour, ports):
    header = ", ".join(f"{direction} {port}" for port, direction in ports)
    lines = [f"module {name}_ASAP7_75t_{flavour} ({header});"]
    if ports:
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {name}_ASAP7_75t_R rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    cells = read_models(arguments.models)
    if not cells:
        sys.exit("no RVT cell models found")
    with open(arguments.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for name in sorted(cells):
            for flavour in FLAVOURS:
                out.write(wrapper(name, flavour, cells[name]) + "\n\n")
    print(f"{len(cells)} cells, {len(cells) * len(FLAVOURS)} wrappers in {arguments.out}")


if __name__ == "__main__":
    main()
