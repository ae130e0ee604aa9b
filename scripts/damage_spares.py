import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")


def written(net):
    return net + " " if net.startswith("\\") else net


def statement(cell, name, pins):
    connections = ",\n    ".join(f".{pin}({written(net)})" for pin, net in pins)
    return f" {cell} {written(name)} ({connections});"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare", default="spare_c00_dff0")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # INSTANCES
    instances = {}
    order = []
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in KEYWORDS:
            continue
        pins = [(pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3))]
        instances[name] = (cell, pins, match.span())
        order.append(name)
    tie_nets = {net for cell, pins, _ in instances.values() if re.match(r"TIE(HI|LO)", cell) for _, net in pins}

    # SPARE FLIP-FLOP
    if arguments.spare not in instances:
        sys.exit(f"no instance {arguments.spare} in {arguments.netlist}")
    cell, pins, _ = instances[arguments.spare]
    wiring = dict(pins)
    if not cell.startswith("SDFH"):
        sys.exit(f"{arguments.spare} is a {cell}, not a scan flip-flop")
    if "QN" in wiring or any(wiring.get(pin) not in tie_nets for pin in ("CLK", "D", "SE", "SI")):
        sys.exit(f"{arguments.spare} is not an unused spare: {pins}")
    cluster = arguments.spare.split("_")[1]

    # FUNCTIONAL FLIP-FLOP
    # The first scan flip-flop outside the spares whose clock and output are on functional nets lends both.
    source = None
    for name in order:
        other_cell, other_pins, _ = instances[name]
        other = dict(other_pins)
        functional = all(other.get(pin) is not None and other[pin] not in tie_nets for pin in ("CLK", "QN"))
        if other_cell.startswith("SDFH") and not name.startswith("spare_") and functional:
            source = name
            break
    if source is None:
        sys.exit("no functional scan flip-flop found")
    data_net = dict(instances[source][1])["QN"]
    clock_net = dict(instances[source][1])["CLK"]

    # SPARE GATE
    gate = gate_pin = None
    for prefix in ("AO22", "NAND2"):
        for name in order:
            if name.startswith(f"spare_{cluster}_") and instances[name][0].startswith(prefix):
                tied = [pin for pin, net in instances[name][1] if net in tie_nets]
                if tied:
                    gate, gate_pin = name, tied[0]
                    break
        if gate:
            break
    if gate is None:
        sys.exit(f"no tied AO22 or NAND2 spare in cluster {cluster}")

    output_net = f"{arguments.spare}_qn"
    if re.search(r"(?<![\w\\$])" + re.escape(output_net) + r"(?![\w$])", text):
        sys.exit(f"net {output_net} already exists")

    # REWIRING
    # D and CLK move to functional nets and QN gets a load, while SI and SE stay tied, so the flip-flop becomes a
    # register off every scan chain.
    new_pins = [(pin, {"D": data_net, "CLK": clock_net}.get(pin, net)) for pin, net in pins] + [("QN", output_net)]
    gate_cell, gate_pins, _ = instances[gate]
    new_gate_pins = [(pin, output_net if pin == gate_pin else net) for pin, net in gate_pins]
    edits = sorted([(instances[arguments.spare][2], statement(cell, arguments.spare, new_pins)),
                    (instances[gate][2], statement(gate_cell, gate, new_gate_pins))], reverse=True)
    for (start, end), replacement in edits:
        text = text[:start] + replacement + text[end:]
    first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
    if first_wire is None:
        sys.exit("no wire declaration to add the new net beside")
    text = text[:first_wire.start()] + f" wire {output_net};\n" + text[first_wire.start():]

    with open(arguments.out, "w") as out:
        out.write(text)
    before = dict(pins)
    print(f"{arguments.spare}: D {before['D']} -> {data_net} (QN of {source})")
    print(f"{arguments.spare}: CLK {before['CLK']} -> {clock_net} (clock of {source})")
    print(f"{arguments.spare}: QN unconnected -> new wire {output_net}")
    print(f"{arguments.spare}: SI {before['SI']} and SE {before['SE']} kept")
    print(f"{gate}: {gate_pin} {dict(gate_pins)[gate_pin]} -> {output_net}")
    print(f"written to {arguments.out}")


if __name__ == "__main__":
    main()
