import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_figures import parse  # noqa: E402

KINDS = {"input": ("setup", "hold"), "output": ("max", "min")}
LINE = re.compile(r"^(input|output) (\S+) (rise|fall) (setup|hold|max|min) (-?\d+\.\d+)( max_delay)?$")
CONSTANT = re.compile(r"^constant (\S+) ([01])$")


# WRAPPER
def model_cell(path):
    library = parse(Path(path).read_text())
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    types = {group.arguments[0]: group for group in library.children("type")}
    ports = []
    for pin in cells[0].children("pin"):
        ports.append((pin.arguments[0], pin.attributes["direction"], ""))
    for bus in cells[0].children("bus"):
        kind = types[bus.attributes["bus_type"]]
        ports.append((bus.arguments[0], bus.attributes["direction"],
                      f"[{kind.attributes['bit_from']}:{kind.attributes['bit_to']}] "))
    return cells[0].arguments[0], ports


def write_wrapper(liberty, top, out):
    cell, ports = model_cell(liberty)
    lines = [f"module {top} ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append(f"  {cell} u_{cell} ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


# DAMAGED MODEL
def shift_group(text, pin, timing_type, tables, add):
    """The text with add ps on every value of the named tables in the pin's first timing group of the type that has
    no sdf_cond, which marks the early groups."""
    start = text.index(f'pin("{pin}") {{')
    following = [at for at in (text.find('pin("', start + 1), text.find('bus("', start + 1)) if at >= 0]
    stop = min(following) if following else len(text)
    groups = [at for at in range(start, stop) if text.startswith("timing()", at)] + [stop]
    for first, last in zip(groups, groups[1:]):
        body = text[first:last]
        if f"timing_type : {timing_type};" not in body or "sdf_cond" in body:
            continue
        for table in tables:
            at = body.index(f"{table}(")
            values_start = body.index("values(", at) + len("values(")
            values_end = body.index(");", values_start)
            values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + add:.2f}",
                            body[values_start:values_end])
            body = body[:values_start] + values + body[values_end:]
        return text[:first] + body + text[last:]
    raise ValueError(f"{pin} has no {timing_type} group")


def damage(liberty, out, setup_port, delay_port, add):
    text = Path(liberty).read_text()
    text = shift_group(text, setup_port, "setup_rising", ("rise_constraint", "fall_constraint"), add)
    text = shift_group(text, delay_port, "rising_edge", ("cell_rise", "cell_fall"), add)
    Path(out).write_text(text)


# COMPARISON
def read_figures(path, side):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"figures {side}":
        raise ValueError(f"{path}: no figures of the {side} side")
    if lines[-1] != "end":
        raise ValueError(f"{path}: the figures end early")
    figures = {}
    bounded = set()
    for number, line in enumerate(lines[1:-1], 2):
        match = LINE.match(line)
        constant = CONSTANT.match(line)
        if match:
            direction, port, edge, kind, value, max_delay = match.groups()
            figures[(direction, port, edge, kind)] = float(value)
            if max_delay:
                bounded.add((direction, port, edge, kind))
        elif constant:
            figures[("constant", constant.group(1), "", "value")] = float(constant.group(2))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures, bounded


def compare(corner, flat_path, model_path, limit, reset_ports):
    flat, flat_bounded = read_figures(flat_path, "flat")
    model, model_bounded = read_figures(model_path, "model")
    failures = []
    largest = {}

    # The resets' setup is bounded by set_max_delay -ignore_clock_latency, which the model turns into a setup arc
    # that counts the clock latency. It is left out, and its flat limit is printed for the integration notes.
    skipped = set()
    for port in reset_ports:
        keys = [("input", port, edge, "setup") for edge in ("rise", "fall")]
        if not all(key in flat_bounded for key in keys):
            failures.append(f"FAIL: {corner}: reset {port}: its setup is not bounded by set_max_delay in flat timing")
            continue
        skipped.update(keys)
        rise, fall = (flat[key] for key in keys)
        print(f"{corner}: reset {port}: setup not compared, because set_max_delay -ignore_clock_latency bounds it "
              f"and a Liberty model has no such exception; flat limit {min(rise, fall):.2f} ps after the clock edge "
              f"at its port (rise {rise:.2f}, fall {fall:.2f})")

    for key in sorted(set(flat) | set(model)):
        direction, port, edge, kind = key
        label = f"{port} {edge} {kind}" if edge else f"{port} held by the case analysis"
        if key in skipped:
            continue
        if key in flat_bounded or key in model_bounded:
            failures.append(f"FAIL: {corner}: {direction} {label} is bounded by set_max_delay, which a Liberty model "
                            f"cannot carry, and {port} is not among the named reset ports")
            continue
        if key not in model:
            failures.append(f"FAIL: {corner}: {direction} {label} is timed flat ({flat[key]:.2f}) but not in the model")
            continue
        if key not in flat:
            failures.append(f"FAIL: {corner}: {direction} {label} is timed in the model ({model[key]:.2f}) but not flat")
            continue
        difference = model[key] - flat[key]
        if direction == "constant":
            if difference:
                failures.append(f"FAIL: {corner}: {label} at {model[key]:g} in the model and {flat[key]:g} flat")
            continue
        figure = (direction, kind)
        if figure not in largest or abs(difference) > abs(largest[figure][0]):
            largest[figure] = (difference, label, model[key], flat[key])
        if abs(difference) > limit:
            failures.append(f"FAIL: {corner}: {direction} {label}: model {model[key]:.2f} ps, flat {flat[key]:.2f} ps, "
                            f"difference {difference:+.2f} ps")
    for direction, kinds in KINDS.items():
        for kind in kinds:
            if (direction, kind) not in largest:
                failures.append(f"FAIL: {corner}: no {direction} {kind} figures")
                continue
            difference, label, value, other = largest[(direction, kind)]
            print(f"{corner}: largest {direction} {kind} difference {difference:+.2f} ps at {label} "
                  f"(model {value:.2f} ps, flat {other:.2f} ps)")
    ports = {key[1] for key in flat}
    print(f"{corner}: {len(flat)} flat and {len(model)} model figures on {len(ports)} ports, "
          f"{len(failures)} failures at a limit of {limit:g} ps")
    for failure in failures:
        print(failure)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    damaged = commands.add_parser("damage")
    damaged.add_argument("--liberty", required=True)
    damaged.add_argument("--out", required=True)
    damaged.add_argument("--setup-port", required=True)
    damaged.add_argument("--delay-port", required=True)
    damaged.add_argument("--add", type=float, default=20.0, help="ps")
    check = commands.add_parser("compare")
    check.add_argument("--corner", required=True)
    check.add_argument("--flat", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--limit", type=float, default=5.0, help="ps")
    check.add_argument("--reset-ports", nargs="*", default=[])
    arguments = parser.parse_args()

    if arguments.command == "wrapper":
        write_wrapper(arguments.liberty, arguments.top, arguments.out)
        return 0
    if arguments.command == "damage":
        damage(arguments.liberty, arguments.out, arguments.setup_port, arguments.delay_port, arguments.add)
        return 0
    try:
        return compare(arguments.corner, arguments.flat, arguments.model, arguments.limit, arguments.reset_ports)
    except (OSError, ValueError) as error:
        print(f"FAIL: {arguments.corner}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
