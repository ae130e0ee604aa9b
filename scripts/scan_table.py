import argparse
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CLOCKS = ("clk", "ring_clk")


def netlist_cells(path):
    """Instance name, unescaped, to its cell and its pins' nets."""
    with open(path) as netlist:
        text = netlist.read()
    return {match.group(2).lstrip("\\"): (match.group(1), dict(CONNECTION.findall(match.group(3))))
            for match in INSTANCE.finditer(text)}


def unused_spares(cells, path):
    """Flip-flops whose every input is on a tie cell's net and whose output loads nothing. They join a chain only when
    a metal-only change wires them in."""
    ties = {net for cell, pins in cells.values() if re.match(r"TIE(HI|LO)", cell) for net in pins.values()}
    uses = {}
    for cell, pins in cells.values():
        for net in pins.values():
            uses[net] = uses.get(net, 0) + 1
    with open(path) as netlist:
        ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", netlist.read(), re.M))
    spares = set()
    for name, (cell, pins) in cells.items():
        if not cell.startswith("SDFH"):
            continue
        inputs = [pins.get(pin, "") for pin in ("CLK", "D", "SE", "SI")]
        output = pins.get("QN", "")
        if all(net in ties for net in inputs) and (not output or (uses.get(output, 0) == 1 and output not in ports)):
            spares.add(name)
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = {}
    with open(arguments.chains) as record:
        for row in csv.DictReader(record, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(
                (int(row["position"]), row["instance"].replace("\\", ""), row["domain"]))
    if sorted(chains) != list(range(arguments.ports)):
        sys.exit(f"the record has chains {sorted(chains)}, not 0 to {arguments.ports - 1}")

    cells = netlist_cells(arguments.netlist)
    errors = []
    lengths, inverts, ring = [], [], []
    for chain in range(arguments.ports):
        members = sorted(chains[chain])
        if [position for position, _, _ in members] != list(range(len(members))):
            errors.append(f"chain {chain}: positions are not 0 to {len(members) - 1}")
        if len(members) > arguments.max_length:
            errors.append(f"chain {chain}: {len(members)} flip-flops, over {arguments.max_length}")
        domains = {domain for _, _, domain in members}
        if len(domains) != 1 or not domains <= set(CLOCKS):
            errors.append(f"chain {chain}: clock domains {sorted(domains)}")

        # Each SDFH stage passes its scan input on inverted, as the cell has QN alone.
        stages = 0
        for _, name, _ in members:
            cell = cells.get(name, (None,))[0]
            if cell is None:
                errors.append(f"chain {chain}: {name} is not in the netlist")
            elif not cell.startswith("SDFH"):
                errors.append(f"chain {chain}: {name} is a {cell}, not a scan flip-flop")
            else:
                stages += 1
        lengths.append(len(members))
        inverts.append(stages % 2)
        ring.append(int(domains == {"ring_clk"}))
    recorded = {name for members in chains.values() for _, name, _ in members}
    spares = unused_spares(cells, arguments.netlist)
    unchained = sorted(name for name, (cell, _) in cells.items()
                       if cell.startswith("SDFH") and name not in recorded and name not in spares)
    print(f"unused spare flip-flops, on no chain by design: {len(spares)}")
    if unchained:
        errors.append(f"{len(unchained)} scan flip-flops of the netlist are on no chain, such as {unchained[0]}")
    if errors:
        sys.exit("\n".join(errors[:20]))

    def table(width, values):
        return "{" + ", ".join(f"{width}'d{value}" for value in values) + "}"

    with open(arguments.out, "w") as out:
        out.write(f"localparam int CHAINS = {arguments.ports};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write(f"localparam bit [0:CHAINS-1][15:0] CHAIN_LENGTH = {table(16, lengths)};\n")
        out.write(f"localparam bit [0:CHAINS-1] CHAIN_INVERTS = {table(1, inverts)};\n")
        out.write(f"localparam bit [0:CHAINS-1] CHAIN_ON_RING = {table(1, ring)};\n")
    for chain in range(arguments.ports):
        print(f"chain {chain:2d}  {CLOCKS[ring[chain]]:8s} {lengths[chain]:4d} stages, "
              f"{'inverting' if inverts[chain] else 'non-inverting'}")


if __name__ == "__main__":
    main()
