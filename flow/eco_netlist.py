import argparse
import csv
import re
import statistics
import sys

INSTANCE = re.compile(r"^  ([A-Za-z]\w*) (\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
OUTPUTS = {"QN", "Y", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PORTS = ("clk", "ring_clk")


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[plain(name)] = (master, dict(PIN.findall(body)), match.span())
    return text, cells


def read_positions(path):
    with open(path) as layout:
        text = layout.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return {plain(m.group(1)): (int(m.group(3)), int(m.group(4))) for m in COMPONENT.finditer(text, start, end)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--chains", required=True, help="scan record of the start database")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the start database")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    text, cells = read_netlist(arguments.netlist)
    positions = read_positions(arguments.layout)

    # NETS
    drivers = {}
    loads = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    flops = {name: master for name, (master, _, _) in cells.items() if FLOP.match(master)}

    # CLOCK DOMAINS
    # A flip-flop's domain is the port its clock leads back to, and its source the clock gates on the way.
    def clock_path(name):
        net = cells[name][1]["CLK"]
        gates = []
        while net not in CLOCK_PORTS:
            gate = drivers.get(net)
            if gate is None or not cells[gate][0].startswith("ICG"):
                sys.exit(f"clock of {name} leads to {net}, neither a clock port nor a clock gate")
            gates.append(gate)
            net = cells[gate][1]["CLK"]
        return net, tuple(gates)

    # START CHAINS
    chains = {}
    with open(arguments.chains) as record:
        for row in csv.DictReader(record, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), plain(row["instance"]), row["domain"]))
    chain_domain = {}
    order = {}
    for chain, members in chains.items():
        members.sort()
        order[chain] = [name for _, name, _ in members]
        chain_domain[chain] = members[0][2]
    stitched = {name for members in order.values() for name in members}
    lost = sorted(stitched - set(flops))
    if lost:
        sys.exit(f"{len(lost)} flip-flops of the start database are not in the new netlist, the first {lost[0]}")
    new_flops = sorted(set(flops) - stitched)

    # PLACE ESTIMATE
    # A new flip-flop will be placed among the start's flip-flops that its logic reads or feeds, through other new
    # ones, so its chain stage is chosen near the median of their places.
    def neighbours(name):
        found = set()
        frontier = [cells[name][1]["D"], cells[name][1]["QN"]]
        seen = set()
        while frontier and len(seen) < 2000:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell in [drivers.get(net)] + loads.get(net, []):
                if cell is None or cell == name:
                    continue
                if cell in stitched:
                    found.add(cell)
                elif cell in flops:
                    frontier.extend((cells[cell][1]["D"], cells[cell][1]["QN"]))
                elif not cells[cell][0].startswith(("ICG", "fakeram")):
                    frontier.extend(cells[cell][1].values())
        return found

    estimate = {}
    for name in new_flops:
        near = [positions[cell] for cell in neighbours(name) if cell in positions]
        if not near:
            sys.exit(f"new flip-flop {name} reaches no flip-flop of the start database")
        estimate[name] = (statistics.median(x for x, _ in near), statistics.median(y for _, y in near))

    # CHAIN INSERTION
    # Each new flip-flop goes in behind the nearest stage of its own domain, or ahead of it where that stage ends the
    # chain, so no chain gains a new end. A stage behind the same clock gates is taken first, since gated and free
    # branches of a tree differ by tens of picoseconds, which the short scan path between the two would miss in hold.
    report = []
    for name in new_flops:
        own, gates = clock_path(name)
        x, y = estimate[name]
        best = None
        for chain, members in order.items():
            if chain_domain[chain] != own or len(members) >= arguments.max_length:
                continue
            for index, member in enumerate(members):
                if member not in positions:
                    continue
                mx, my = positions[member]
                distance = (clock_path(member)[1] != gates, abs(mx - x) + abs(my - y))
                if best is None or distance < best[0]:
                    best = (distance, chain, index)
        if best is None:
            sys.exit(f"no chain of {own} has room for {name}")
        _, chain, index = best
        at = index + 1 if index + 1 < len(order[chain]) else index
        order[chain].insert(at, name)
        report.append(f"{name}\t{own}\tchain {chain}\tposition {at}\tnear {order[chain][at - 1 if at else at + 1]}")

    # SCAN NETLIST
    # Every flip-flop becomes its scan twin with the scan input of its chain, and each chain's last output drives its
    # scan port in place of the tie cell.
    scan_in = {}
    scan_ports = {}
    for chain, members in order.items():
        previous = f"scan_in[{chain}]"
        for member in members:
            scan_in[member] = previous
            previous = cells[member][1]["QN"]
        scan_ports[previous] = f"scan_out[{chain}]"

    pieces = []
    position = 0
    for name, (master, pins, (start, end)) in sorted(cells.items(), key=lambda item: item[1][2][0]):
        pieces.append(text[position:start])
        position = end
        if master.startswith("TIELO") and pins.get("L", "").startswith("scan_out["):
            continue
        match = FLOP.match(master)
        if match:
            escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
            connections = [f".{pin}({net})" for pin, net in pins.items()]
            connections += [".SE(scan_en)", f".SI({scan_in[name]})"]
            pieces.append(f"  SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)} {escaped} (\n    "
                          + ",\n    ".join(connections) + "\n  );\n")
        elif re.fullmatch(r"_\d+_", name):
            # New names for the gates, which would otherwise take the names of unrelated gates of the start
            pieces.append(text[start:end].replace(f" {name} (", f" eco_{name[1:]} (", 1))
        else:
            pieces.append(text[start:end])
    pieces.append(text[position:])
    result = "".join(pieces)
    for net, port in scan_ports.items():
        result = result.replace(f"  wire {net};\n", "")
        result = re.sub(r"(?<![\w$\\\[])" + re.escape(net) + r"(?![\w$\]])", port, result)
    with open(arguments.out, "w") as out:
        out.write(result)

    with open(arguments.out_chains, "w") as record:
        record.write("chain\tposition\tinstance\tdomain\n")
        for chain in sorted(order):
            for index, member in enumerate(order[chain]):
                escaped = member.replace("[", "\\[").replace("]", "\\]")
                record.write(f"{chain}\t{index}\t{escaped}\t{chain_domain[chain]}\n")

    with open(arguments.report, "w") as out:
        out.write(f"flip-flops kept {len(stitched)}, added {len(new_flops)}\n")
        for chain in sorted(order):
            out.write(f"chain {chain:2d} {chain_domain[chain]:8s} {len(order[chain])} flip-flops\n")
        out.write("\n".join(report) + "\n")
    print(f"{len(new_flops)} new flip-flops stitched into the chains of their domains")


if __name__ == "__main__":
    main()
