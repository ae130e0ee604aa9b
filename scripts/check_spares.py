import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SUFFIX = re.compile(r"_ASAP7_75t_(SL|R|L|SRAM)$")
VOLTAGES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SPARE_NAME = re.compile(r"^spare_([A-Za-z]+\d+)_(\w+)$")
CLUSTER_KINDS = {"c": "full", "g": "gate"}
TIE_CELL = re.compile(r"^TIE(HI|LO)")
SCAN_FLOP = re.compile(r"^SDFH")
IDLE_CLASSES = ("CORE SPACER", "CORE WELLTAP")
PLACED = ("PLACED", "FIXED", "COVER")
FAULTS_SHOWN = 20


class Faults:
    def __init__(self):
        self.items = defaultdict(list)

    def add(self, kind, text):
        self.items[kind].append(text)

    def count(self):
        return sum(len(texts) for texts in self.items.values())

    def print(self):
        for texts in self.items.values():
            for text in texts[:FAULTS_SHOWN]:
                print(f"FAIL: {text}")
            if len(texts) > FAULTS_SHOWN:
                print(f"FAIL: ... and {len(texts) - FAULTS_SHOWN} more of this kind")


def base_cell(master):
    return SUFFIX.sub("", master)


def voltage(master):
    match = SUFFIX.search(master)
    return VOLTAGES[match.group(1)] if match else "-"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# LEF
def read_lefs(paths, faults):
    """Each macro's class, size in microns and signal pins by direction."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            faults.add("read", f"LEF {path} does not exist")
            continue
        with open(path) as lef:
            macro = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": "", "size": None, "inputs": [], "outputs": [], "pins": {}}
                    macros[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
    for macro in macros.values():
        for pin, (direction, use) in macro["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            if direction == "INPUT":
                macro["inputs"].append(pin)
            elif direction.startswith("OUTPUT"):
                macro["outputs"].append(pin)
        macro["directions"] = {}
        for pin, (direction, use) in macro["pins"].items():
            if use not in ("POWER", "GROUND"):
                macro["directions"][pin.split("[")[0]] = direction
    return macros


# LIBERTY
def power_scale(unit):
    match = re.match(r"\s*([\d.]*)\s*([munpf]?)W\s*$", unit)
    if match is None:
        return None
    factor = float(match.group(1) or 1)
    return factor * {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[match.group(2)]


def read_liberty(paths, faults):
    """Leakage in watts by cell, with the file and library unit that gave it."""
    leakage = {}
    for path in paths:
        if not os.path.isfile(path):
            faults.add("read", f"Liberty file {path} does not exist")
            continue
        unit = None
        scale = None
        depth = 0
        cell = cell_depth = None
        total = None
        group = group_depth = None
        groups = []
        with open_text(path) as library:
            for line in library:
                stripped = line.strip()
                if stripped.startswith("leakage_power_unit"):
                    unit = stripped.split(":", 1)[1].strip(' ;"')
                    scale = power_scale(unit)
                    if scale is None:
                        faults.add("read", f"{os.path.basename(path)}: leakage_power_unit {unit} is not a power unit")
                elif cell is None and stripped.startswith("cell"):
                    match = re.match(r'cell\s*\(\s*"?([^")]+?)"?\s*\)', stripped)
                    if match:
                        cell, cell_depth = match.group(1), depth
                        total = None
                        groups = []
                elif cell is not None and group is None and depth == cell_depth + 1:
                    if stripped.startswith("cell_leakage_power"):
                        total = float(stripped.split(":", 1)[1].strip(" ;\""))
                    elif re.match(r"leakage_power\s*\(", stripped):
                        group, group_depth = {"value": None, "when": None}, depth
                elif group is not None:
                    if stripped.startswith("value"):
                        group["value"] = float(stripped.split(":", 1)[1].strip(" ;\""))
                    elif stripped.startswith("when"):
                        group["when"] = stripped.split(":", 1)[1].strip(" ;\"")

                depth += line.count("{") - line.count("}")

                if group is not None and depth <= group_depth:
                    if group["value"] is not None:
                        groups.append(group)
                    group = None
                if cell is not None and depth <= cell_depth:
                    if scale is None:
                        faults.add("read", f"{os.path.basename(path)}: cell {cell} comes before any leakage_power_unit")
                    elif total is None and groups:
                        # A state's leakage is split over the supply pins (VSS carries 0 here), so the groups of
                        # one condition are summed before the mean over conditions.
                        states = defaultdict(float)
                        for entry in groups:
                            states[entry["when"]] += entry["value"]
                        total = sum(states.values()) / len(states)
                    if total is not None and scale is not None and cell not in leakage:
                        leakage[cell] = (total * scale, os.path.basename(path), unit)
                    cell = None
    return leakage


# DEF
def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path, faults):
    """Units, and each component's master, status and place in database units."""
    components = {}
    units = None
    declared = None
    inside = False
    ended = False
    pending = ""
    with open(path) as layout:
        for line in layout:
            if not inside:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if words[0] != "-" or len(words) < 3:
                faults.add("read", f"DEF component statement not understood: {' '.join(words)[:120]}")
                continue
            status = place = orient = None
            for index, word in enumerate(words):
                if word == "+" and index + 1 < len(words):
                    keyword = words[index + 1]
                    if keyword in PLACED:
                        status = keyword
                        place = (int(words[index + 3]), int(words[index + 4]))
                        orient = words[index + 6]
                    elif keyword == "UNPLACED":
                        status = keyword
            components[def_name(words[1])] = (words[2], status, place, orient)
    if units is None:
        faults.add("read", "DEF has no UNITS DISTANCE MICRONS statement")
    if declared is None or not ended:
        faults.add("read", "DEF has no complete COMPONENTS section")
    elif declared != len(components):
        faults.add("read", f"DEF declares {declared} components but {len(components)} were read")
    return units, components


# NETLIST
TOKEN = re.compile(r"\\\S+|\"[^\"]*\"|//|/\*|\*/|\(\*|\*\)|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self):
        self.modules = []
        self.widths = {}
        self.ports = set()
        self.constants = set()
        self.aliases = []
        self.instances = {}
        self.connections = {}
        self.unparsed = []


def statements(path):
    """Token lists of the netlist's statements, with comments and attributes dropped."""
    tokens = []
    comment = attribute = False
    number = 0
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            for token in TOKEN.findall(line):
                if comment:
                    comment = token != "*/"
                    continue
                if attribute:
                    attribute = token != "*)"
                    continue
                if token == "//":
                    break
                if token == "/*":
                    comment = True
                elif token == "(*":
                    attribute = True
                elif token == ";":
                    yield number, tokens
                    tokens = []
                elif token in ("endmodule", "module") and tokens == []:
                    if token == "endmodule":
                        yield number, [token]
                    else:
                        tokens = [token]
                else:
                    tokens.append(token)
    if tokens:
        yield number, tokens


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(tokens, index):
    """A [msb:lsb] range at tokens[index], as (msb, lsb, next index), or None."""
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        inner = tokens[index + 1:close]
        if len(inner) == 3 and inner[1] == ":":
            return int(inner[0]), int(inner[2]), close + 1
        if len(inner) == 1:
            return int(inner[0]), int(inner[0]), close + 1
        raise ValueError("range not understood")
    return None


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_nets(netlist, tokens):
    """The nets of one connection, most significant bit first; constants as their literal."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise ValueError("open concatenation")
        nets = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                nets += expression_nets(netlist, part)
                part = []
                continue
            depth += (token in ("{", "[")) - (token in ("}", "]"))
            part.append(token)
        return nets + expression_nets(netlist, part)
    if "'" in tokens[0] or tokens[0].isdigit():
        if len(tokens) != 1:
            raise ValueError("constant not understood")
        netlist.constants.add(tokens[0])
        return [tokens[0]]
    name = identifier(tokens[0])
    selected = parse_range(tokens, 1)
    if selected:
        if selected[2] != len(tokens):
            raise ValueError("select not understood")
        return bits(name, selected[0], selected[1])
    if len(tokens) != 1:
        raise ValueError("expression not understood")
    if name in netlist.widths:
        return bits(name, *netlist.widths[name])
    return [name]


def parse_instance(netlist, tokens):
    cell = tokens[0]
    index = 1
    if tokens[index] == "#":
        depth = 0
        index += 1
        while True:
            depth += (tokens[index] == "(") - (tokens[index] == ")")
            index += 1
            if depth == 0:
                break
    name = identifier(tokens[index])
    if tokens[index + 1] != "(" or tokens[-1] != ")":
        raise ValueError("no connection list")
    body = tokens[index + 2:-1]
    connections = []
    position = 0
    while position < len(body):
        if body[position] != "." or body[position + 2] != "(":
            raise ValueError("connection by position")
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            depth += (body[end] == "(") - (body[end] == ")")
            if depth == 0:
                break
            end += 1
        connections.append((pin, expression_nets(netlist, body[position + 3:end])))
        position = end + 1
        if position < len(body):
            if body[position] != ",":
                raise ValueError("connections not separated by commas")
            position += 1
    return cell, name, connections


def read_netlist(path):
    netlist = Netlist()
    for number, tokens in statements(path):
        keyword = tokens[0]
        try:
            if keyword == "module":
                netlist.modules.append(identifier(tokens[1]))
            elif keyword == "endmodule":
                pass
            elif keyword in DECLARATIONS:
                index = 1
                while index < len(tokens) and tokens[index] in ("wire", "reg", "signed", "tri"):
                    index += 1
                selected = parse_range(tokens, index)
                if selected:
                    index = selected[2]
                for token in tokens[index:]:
                    if token == ",":
                        continue
                    name = identifier(token)
                    nets = [name]
                    if selected:
                        netlist.widths[name] = (selected[0], selected[1])
                        nets = bits(name, selected[0], selected[1])
                    if keyword in ("input", "output", "inout"):
                        netlist.ports.update(nets)
                    elif keyword.startswith("supply"):
                        netlist.constants.update(nets)
            elif keyword == "assign":
                equal = tokens.index("=")
                left = expression_nets(netlist, tokens[1:equal])
                right = expression_nets(netlist, tokens[equal + 1:])
                if len(left) != len(right):
                    raise ValueError("assignment of unequal widths")
                netlist.aliases += list(zip(left, right))
            else:
                cell, name, connections = parse_instance(netlist, tokens)
                if name in netlist.instances:
                    raise ValueError(f"instance {name} declared twice")
                netlist.instances[name] = cell
                if connections:
                    netlist.connections[name] = connections
        except (ValueError, IndexError) as error:
            netlist.unparsed.append(f"line {number}: {error}: {' '.join(tokens)[:120]}")
    return netlist


def join_aliases(netlist):
    """Nets joined by assignments, each mapped to one representative."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        parent[root(left)] = root(right)
    return {net: root(net) for net in parent}


# WIRING
class Wiring:
    def __init__(self, netlist, macros, faults):
        self.netlist = netlist
        self.macros = macros
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.ports = set()
        aliases = join_aliases(netlist)
        for port in netlist.ports:
            self.ports.add(aliases.get(port, port))

        for name, connections in netlist.connections.items():
            cell = netlist.instances[name]
            macro = macros.get(cell)
            if macro is None:
                continue
            pins = {}
            for pin, nets in connections:
                direction = macro["directions"].get(pin)
                if direction is None:
                    if pin.split("[")[0] in macro["pins"] or pin in macro["pins"]:
                        continue
                    faults.add("read", f"netlist instance {name}: pin {pin} is not a pin of {cell}")
                    continue
                nets = [aliases.get(net, net) for net in nets]
                if len(nets) > 1 and pin in macro["pins"]:
                    faults.add("read", f"netlist instance {name}: {len(nets)} nets on single pin {pin}")
                if not nets:
                    continue
                pins[pin] = nets[0] if len(nets) == 1 else None
                for net in nets:
                    if net in netlist.constants:
                        continue
                    if direction.startswith("OUTPUT") or direction == "INOUT":
                        self.drivers[net].append((name, pin))
                    if direction in ("INPUT", "INOUT"):
                        self.loads[net].append((name, pin))
            self.pins[name] = pins

        self.tie_nets = set()
        for net, drivers in self.drivers.items():
            if any(TIE_CELL.match(netlist.instances[name]) for name, _ in drivers):
                self.tie_nets.add(net)

    def net(self, name, pin):
        return self.pins.get(name, {}).get(pin)

    def loaded(self, net):
        if net is None or net in self.netlist.constants:
            return False
        return net in self.ports or len(self.drivers[net]) + len(self.loads[net]) > 1

    def describe(self, net):
        if net is None:
            return "unconnected"
        if net in self.netlist.constants:
            return f"on constant {net}"
        if net in self.tie_nets:
            return f"on tie net {net}"
        return f"on net {net}"

    def cell_state(self, name):
        """The state of a cell from its wiring, with what makes it so."""
        macro = self.macros[self.netlist.instances[name]]
        tied, functional, other, loaded = [], [], [], []
        for pin in macro["inputs"]:
            net = self.net(name, pin)
            if net in self.tie_nets:
                tied.append(pin)
            elif net is None or net in self.netlist.constants:
                other.append(pin)
            else:
                functional.append(pin)
        for pin in macro["outputs"]:
            if self.loaded(self.net(name, pin)):
                loaded.append(pin)
        if macro["inputs"] and not functional and not other and not loaded:
            return "unused", []
        if functional and loaded:
            return "used", []
        reasons = [f"input {pin} {self.describe(self.net(name, pin))}, which no tie cell drives"
                   for pin in functional + other]
        if loaded:
            reasons += [f"output {pin} drives net {self.net(name, pin)}" for pin in loaded]
            if not functional:
                reasons.append("no input is on a functional net")
        else:
            reasons.append("no output has a load")
        return "broken", reasons


def states(wiring, cells):
    """Unused, used or broken for each cell; a tie cell is unused when it feeds unused spares alone."""
    state = {}
    reasons = {}
    ties = []
    for name in cells:
        master = wiring.netlist.instances[name]
        if TIE_CELL.match(master):
            ties.append(name)
        elif wiring.macros[master]["inputs"] or wiring.macros[master]["outputs"]:
            state[name], reasons[name] = wiring.cell_state(name)
    for name in ties:
        macro = wiring.macros[wiring.netlist.instances[name]]
        spare = True
        for pin in macro["outputs"]:
            net = wiring.net(name, pin)
            if net is None:
                continue
            if net in wiring.ports or any(state.get(load) != "unused" for load, _ in wiring.loads[net]):
                spare = False
        state[name] = "unused" if spare else "used"
        reasons[name] = []
    return state, reasons


# CLUSTERS
def parse_mix(text):
    mix = Counter()
    for entry in text.split():
        cell, _, count = entry.partition(":")
        mix[cell] += int(count or 1)
    return mix


def centre(component, macro, units):
    _, _, (x, y), orient = component
    width, height = macro["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def manhattan_to_points(cells, points):
    """For each cell, the nearest point and its distance."""
    best = np.full(len(cells), np.inf)
    nearest = np.full(len(cells), -1)
    for index, (x, y) in enumerate(points):
        distance = np.abs(cells[:, 0] - x) + np.abs(cells[:, 1] - y)
        closer = distance < best
        best[closer] = distance[closer]
        nearest[closer] = index
    return best, nearest


def counts_within(cells, points, reach, chunk=4096):
    counts = np.zeros(len(cells), dtype=int)
    if len(points) == 0:
        return counts
    points = np.asarray(points)
    for start in range(0, len(cells), chunk):
        block = cells[start:start + chunk]
        distance = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
        counts[start:start + chunk] = (distance <= reach + 1e-9).sum(axis=1)
    return counts


# REPORT
def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[index]) if index < 2 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  " + "  ".join(cells).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--min-flops", type=int, required=True)
    parser.add_argument("--min-gates", type=int, required=True)
    parser.add_argument("--bounds-as-figures", action="store_true",
                        help="after a metal-only change: report the reach and the spares within it, fail on neither")
    arguments = parser.parse_args()

    faults = Faults()
    mix = parse_mix(arguments.mix)

    # INPUTS
    for path in (arguments.def_path, arguments.netlist):
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            print("SPARE CHECK FAILED: 1 faults")
            sys.exit(1)
    macros = read_lefs(arguments.lef, faults)
    leakage = read_liberty(arguments.liberty, faults)
    units, components = read_def(arguments.def_path, faults)
    netlist = read_netlist(arguments.netlist)
    for text in netlist.unparsed:
        faults.add("read", f"netlist statement not understood, {text}")
    if len(netlist.modules) != 1:
        faults.add("read", f"netlist holds {len(netlist.modules)} modules, not one flat module")
    for name, cell in netlist.instances.items():
        if cell not in macros:
            faults.add("read", f"netlist instance {name} is a {cell}, which no LEF describes")
    for name, (master, status, place, _) in components.items():
        if master not in macros:
            faults.add("read", f"DEF component {name} is a {master}, which no LEF describes")
        elif netlist.instances.get(name) is None:
            faults.add("read", f"DEF component {name} is not in the netlist")
        elif netlist.instances[name] != master:
            faults.add("read", f"{name} is a {master} in the DEF but a {netlist.instances[name]} in the netlist")
    for name in netlist.instances:
        if name not in components:
            faults.add("read", f"netlist instance {name} is not a DEF component")
    if faults.count() or units is None:
        faults.print()
        print(f"SPARE CHECK FAILED: {faults.count()} faults")
        sys.exit(1)

    # STATES
    wiring = Wiring(netlist, macros, faults)
    standard = {}
    for name, component in components.items():
        macro = macros[component[0]]
        if not macro["class"].startswith("CORE") or component[1] not in PLACED:
            continue
        if macro["class"] in IDLE_CLASSES or re.match(r"^(FILLER|TAPCELL)", component[0]):
            continue
        standard[name] = component
    state, reasons = states(wiring, standard)
    spares = sorted(name for name in standard if name.startswith("spare_"))
    unplaced = [name for name in components if name.startswith("spare_") and name not in standard]
    for name in unplaced:
        faults.add("status", f"spare {name} ({components[name][0]}) is not a placed standard cell")
    if not spares:
        faults.add("read", "no spare cells (spare_*) found among the placed standard cells")

    for name in spares:
        master = standard[name][0]
        if state.get(name) is None:
            faults.add("broken", f"spare {name} ({master}) has no signal pins")
            state[name] = "broken"
        elif state[name] == "broken":
            faults.add("broken", f"spare {name} ({master}) is broken, neither unused nor used: "
                       + "; ".join(reasons[name]))
        elif state[name] == "unused" and standard[name][1] != "FIXED":
            faults.add("status", f"unused spare {name} ({master}) is {standard[name][1]}, not FIXED")
        elif state[name] == "used" and SCAN_FLOP.match(master):
            off_chain = [f"{pin} {wiring.describe(wiring.net(name, pin))}" for pin in ("SI", "SE")
                         if wiring.net(name, pin) is None or wiring.net(name, pin) in wiring.tie_nets]
            if off_chain:
                faults.add("scan", f"used spare flip-flop {name} is on no scan chain: " + ", ".join(off_chain))
            clock = wiring.net(name, "CLK")
            if clock is None or clock in wiring.tie_nets:
                faults.add("scan", f"used spare flip-flop {name} has no clock: CLK {wiring.describe(clock)}")
    for name in standard:
        if state.get(name) == "unused" and not name.startswith("spare_"):
            what = "tie cell feeding only unused spares" if TIE_CELL.match(standard[name][0]) else \
                "idle cell, every input tied and no output loaded,"
            faults.add("idle", f"{name} ({standard[name][0]}) is an {what} but is not named as a spare")

    # CLUSTERS
    clusters = defaultdict(list)
    for name in spares:
        match = SPARE_NAME.match(name)
        if match is None:
            faults.add("read", f"spare {name} does not name its cluster (spare_<cluster>_<kind><index>)")
            continue
        clusters[match.group(1)].append(name)
    places = {}
    complete = {}
    cluster_rows = []
    for cluster in sorted(clusters):
        members = clusters[cluster]
        boxes = []
        for name in members:
            x, y = standard[name][2]
            width, height = macros[standard[name][0]]["size"]
            boxes.append((x / units, y / units, x / units + width, y / units + height))
        x_min, y_min = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x_max, y_max = max(box[2] for box in boxes), max(box[3] for box in boxes)
        places[cluster] = ((x_min + x_max) / 2, (y_min + y_max) / 2)
        kind = CLUSTER_KINDS.get(cluster[0], "other")
        held = Counter(base_cell(standard[name][0]) for name in members if state[name] == "unused")
        complete[cluster] = kind == "full" and all(held[cell] >= count for cell, count in mix.items())
        counts = Counter(state[name] for name in members)
        cluster_rows.append([cluster, kind, f"{places[cluster][0]:.1f}", f"{places[cluster][1]:.1f}", len(members),
                             counts["unused"], counts["used"], counts["broken"],
                             "yes" if complete[cluster] else ("no" if kind == "full" else "-")])

    # REACH
    functional = [name for name in standard if state.get(name) != "unused"]
    points = np.array([centre(standard[name], macros[standard[name][0]], units) for name in functional])
    complete_names = [cluster for cluster in sorted(places) if complete[cluster]]
    if not functional:
        faults.add("read", "no functional standard cells found")
    reach_lines = []
    if not complete_names:
        faults.add("reach", "no full cluster is complete")
        reach_lines.append("largest distance to a complete cluster: no complete cluster")
    elif functional:
        best, nearest = manhattan_to_points(points, [places[cluster] for cluster in complete_names])
        worst = int(np.argmax(best))
        where = f"{functional[worst]} at ({points[worst][0]:.1f}, {points[worst][1]:.1f})"
        reach_lines.append(f"largest distance to a complete cluster: {best[worst]:.1f} um, "
                           f"{where} to {complete_names[nearest[worst]]}")
        over = np.flatnonzero(best > arguments.reach)
        if arguments.bounds_as_figures:
            reach_lines.append(f"cells farther than the reach of {arguments.reach:g} um from a complete cluster: "
                               f"{len(over)} (a figure after a metal-only change)")
            over = over[:0]
        for index in over[np.argsort(-best[over])]:
            faults.add("reach", f"{functional[index]} at ({points[index][0]:.1f}, {points[index][1]:.1f}) is "
                       f"{best[index]:.1f} um from the nearest complete cluster "
                       f"{complete_names[nearest[index]]}, over the reach of {arguments.reach:g} um")

    flops, gates = [], []
    for name in spares:
        master = standard[name][0]
        if state[name] != "unused" or TIE_CELL.match(master):
            continue
        (flops if SCAN_FLOP.match(master) else gates).append(centre(standard[name], macros[master], units))
    for label, spare_points, bound in (("flip-flops", flops, arguments.min_flops),
                                       ("gates", gates, arguments.min_gates)):
        if not functional:
            break
        counts = counts_within(points, spare_points, arguments.reach)
        fewest = int(np.argmin(counts))
        where = f"{functional[fewest]} at ({points[fewest][0]:.1f}, {points[fewest][1]:.1f})"
        reach_lines.append(f"fewest unused spare {label} within reach: {counts[fewest]} (at least {bound}), {where}")
        short = np.flatnonzero(counts < bound)
        if arguments.bounds_as_figures:
            reach_lines.append(f"cells with fewer than {bound} unused spare {label} within reach: {len(short)} "
                               "(a figure after a metal-only change)")
            short = short[:0]
        for index in short[np.argsort(counts[short], kind="stable")]:
            faults.add(f"few {label}", f"only {counts[index]} unused spare {label} within {arguments.reach:g} um "
                       f"of {functional[index]} at ({points[index][0]:.1f}, {points[index][1]:.1f}), "
                       f"at least {bound} needed")

    # COST
    left = [name for name in spares if state[name] == "unused"]
    cell_area = sum(macros[component[0]]["size"][0] * macros[component[0]]["size"][1]
                    for component in standard.values())
    spare_area = sum(macros[standard[name][0]]["size"][0] * macros[standard[name][0]]["size"][1] for name in left)
    spare_leakage = 0.0
    files = set()
    units_seen = set()
    for name in left:
        master = standard[name][0]
        if master not in leakage:
            faults.add("leakage", f"no TT leakage for {master} ({name}) in the Liberty files")
            continue
        spare_leakage += leakage[master][0]
        files.add(leakage[master][1])
        units_seen.add(leakage[master][2])

    # PRINT
    by_type = defaultdict(Counter)
    for name in spares:
        by_type[standard[name][0]][state[name]] += 1
    type_rows = [[base_cell(master), voltage(master), sum(counts.values()), counts["unused"], counts["used"],
                  counts["broken"]] for master, counts in sorted(by_type.items(),
                                                                 key=lambda item: (voltage(item[0]), item[0]))]
    totals = Counter(state[name] for name in spares)
    ties = sum(1 for name in left if TIE_CELL.match(standard[name][0]))
    tie_loads = max((len(wiring.loads[wiring.net(name, pin)]) for name in spares if TIE_CELL.match(standard[name][0])
                     for pin in macros[standard[name][0]]["outputs"] if wiring.net(name, pin)), default=0)

    print("SPARE CELLS BY TYPE")
    print(table(type_rows, ["cell", "vt", "cells", "unused", "used", "broken"]))
    print()
    print("CLUSTERS (place is the centre of the cluster's bounding box, um)")
    print(table(cluster_rows, ["cluster", "kind", "x", "y", "cells", "unused", "used", "broken", "complete"]))
    print(f"  complete full clusters: {len(complete_names)} of {sum(1 for row in cluster_rows if row[1] == 'full')}, "
          f"gate clusters: {sum(1 for row in cluster_rows if row[1] == 'gate')}, "
          f"largest tie fanout: {tie_loads}")
    print()
    print(f"REACH ({arguments.reach:g} um Manhattan, from {len(functional)} functional standard cells)")
    for line in reach_lines:
        print(f"  {line}")
    print()
    print("COST (unused spares and their tie cells)")
    print(f"  cells: {len(left)} of {len(standard)} placed standard cells ({100 * len(left) / len(standard):.2f}%), "
          "fillers and taps excluded")
    print(f"  area: {spare_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area ({100 * spare_area / cell_area:.2f}%)")
    print(f"  leakage at TT: {spare_leakage * 1e6:.3f} uW (library unit {', '.join(sorted(units_seen)) or '-'}; "
          "mean over leakage states)")
    print(f"  from: {', '.join(sorted(files)) or '-'}")
    print()
    print(f"STATES: {len(spares)} spare-named cells, {totals['unused']} unused ({ties} of them tie cells), "
          f"{totals['used']} used, {totals['broken']} broken")
    print()

    if faults.count():
        faults.print()
        print(f"SPARE CHECK FAILED: {faults.count()} faults")
        sys.exit(1)
    print("SPARE CHECK PASSED")


if __name__ == "__main__":
    main()
