import argparse
import csv
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import pin_list  # noqa: E402

MACRO = "fakeram_256x64"
ORIENTATION = {"R0": "R0", "MY": "MY"}


def settings(path):
    """Plain assignments of a make include, as strings."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Za-z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def setting(config, name, outline):
    """A setting of the outline in use: NAME_outline where the include has one, else NAME."""
    return config.get(f"{name}_{outline}", config.get(name, ""))


def load(def_path):
    database = odb.dbDatabase.create()
    for lef in [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), str(def_path))
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def padded(master):
    """Six or more signal pins, or a scan flop."""
    signals = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
    scan = master.findMTerm("SI") is not None and master.isSequential()
    return len(signals) >= 6 or scan


def utilization(block):
    """Scan-swapped cell area with one padding site each side of padded cells, plus macros, over the core."""
    core = core_area(block)
    site = None
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        width = master.getWidth()
        if master.getType() == "CORE" and padded(master):
            site = site or master.getSite()
            width += 2 * site.getWidth()
        total += width * master.getHeight()
    return total / (core.dx() * core.dy())


def reserved_tracks(block, layer_name, every):
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
    return layer, list(tracks)[::every]


def on_track(layer, box, tracks):
    half = layer.getWidth() // 2
    low, high = (box.yMin(), box.yMax()) if layer.getDirection() == "HORIZONTAL" else (box.xMin(), box.xMax())
    return any(track + half > low and track - half < high for track in tracks)


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def core_area(block):
    """The core as the flow drew it: from the rows' lower-left corner to the east end of the rows and the top of the
    rows or of the macro keep-outs, whichever is higher."""
    rows = [row.getBBox() for row in block.getRows()]
    tops = [box.yMax() for box in rows] + [blockage.getBBox().yMax() for blockage in block.getBlockages()]
    return odb.Rect(min(box.xMin() for box in rows), min(box.yMin() for box in rows), max(box.xMax() for box in rows),
                    max(tops))


def check_outline(check, block, config, outline):
    """Die, core and row count against the frozen figures of the outline."""
    die_width, die_height = (float(value) for value in setting(config, "DIE_SIZE", outline).split())
    width, height = (float(value) for value in setting(config, "CORE_SIZE", outline).split())
    rows_wanted = int(setting(config, "CORE_ROWS", outline))
    margin = float(config["CORE_MARGIN"])
    die = block.getDieArea()
    core = core_area(block)
    dbu = block.getDbUnitsPerMicron()
    drawn_die = (microns(block, die.dx()), microns(block, die.dy()))
    drawn_core = (microns(block, core.xMin()), microns(block, core.yMin()), microns(block, core.dx()),
                  microns(block, core.dy()))
    row_height = block.getRows()[0].getSite().getHeight()
    drawn_rows = round(core.dy() / row_height)
    check.note(f"die {drawn_die[0]:.3f} x {drawn_die[1]:.3f} um, core {drawn_core[2]:.3f} x {drawn_core[3]:.3f} um "
               f"from ({drawn_core[0]:.3f}, {drawn_core[1]:.3f}), {drawn_rows} rows high")
    if die.xMin() != 0 or die.yMin() != 0 or any(abs(a - b) * dbu > 0.5 for a, b in
                                                  zip(drawn_die, (die_width, die_height))):
        check.fail(f"die {drawn_die[0]:.3f} x {drawn_die[1]:.3f} um, not the frozen {die_width:.3f} x "
                   f"{die_height:.3f} um")
    if any(abs(a - b) * dbu > 0.5 for a, b in zip(drawn_core, (margin, margin, width, height))):
        check.fail(f"core {drawn_core[2]:.3f} x {drawn_core[3]:.3f} um from ({drawn_core[0]:.3f}, "
                   f"{drawn_core[1]:.3f}), not the frozen {width:.3f} x {height:.3f} um from ({margin:.3f}, "
                   f"{margin:.3f})")
    if drawn_rows != rows_wanted:
        check.fail(f"core {drawn_rows} rows high, not {rows_wanted}")


def check_floorplan(check, block, config, floorplan_block, outline):
    if floorplan_block is not None:
        check.note(f"utilization at the floorplan, with padding: {100 * utilization(floorplan_block):.1f}% "
                   f"(52.0% at RTL freeze)")
    check.note(f"utilization of the placed design, with padding: {100 * utilization(block):.1f}%")
    core = core_area(block)
    aspect = core.dx() / core.dy()
    check.note(f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, aspect {aspect:.3f}")
    wanted = float(setting(config, "CORE_ASPECT", outline))
    if abs(aspect - wanted) > 0.01:
        check.fail(f"core aspect {aspect:.3f}, not {wanted}")


def macro_boxes(block, check):
    """{antenna: {bank: instance}} of the SRAMs."""
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        match = re.search(r"u_sram_b(\d)_a(\d)", inst.getName())
        if not match:
            check.fail(f"macro {inst.getName()} has no bank and antenna in its name")
            continue
        found.setdefault(int(match.group(2)), {})[int(match.group(1))] = inst
    return found


def check_macros(check, block, config, outline):
    core = core_area(block)
    dbu = block.getDbUnitsPerMicron()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    macros = macro_boxes(block, check)
    if sorted(macros) != [0, 1, 2, 3] or any(sorted(pair) != [0, 1] for pair in macros.values()):
        check.fail(f"macros do not form four pairs of two banks: {sorted(macros)}")
        return
    for antenna, pair in macros.items():
        for bank, inst in pair.items():
            name = inst.getName()
            orient = inst.getOrient()
            box = inst.getBBox()
            if outline == "tall":
                wanted = "MY" if antenna < 2 else "R0"
            else:
                wanted = "MY" if bank == 0 else "R0"
            if orient not in ORIENTATION:
                check.fail(f"macro {name} is turned {orient}; only R0 and MY are allowed")
            elif orient != wanted:
                check.fail(f"macro {name} of bank {bank} is {orient}, not {wanted}")
            if box.xMin() % grid or box.yMin() % grid:
                check.fail(f"macro {name} is off the manufacturing grid")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                check.fail(f"macro {name} is not fixed")
    if outline == "tall":
        # Two columns of four, against the west and east edges and the north edge, an antenna's banks together
        for side, antennas in (("west", (0, 1)), ("east", (2, 3))):
            column = sorted((inst.getBBox().yMin(), antenna, bank, inst.getBBox())
                            for antenna in antennas for bank, inst in macros[antenna].items())
            for _, antenna, bank, box in column:
                gap = box.xMin() - core.xMin() if side == "west" else core.xMax() - box.xMax()
                if not 0 <= gap <= dbu:
                    check.fail(f"macro u_sram_b{bank}_a{antenna} is {gap / dbu:.3f} um from the {side} edge of the "
                               f"core, not within 1 um")
            top = column[-1][3]
            if not 0 <= core.yMax() - top.yMax() <= dbu:
                check.fail(f"the {side} column is not at the north edge of the core")
            for lower, upper in zip(column, column[1:]):
                gap = upper[3].yMin() - lower[3].yMax()
                if gap < 2 * float(config["MACRO_HALO"]) * dbu or gap > 4 * dbu:
                    check.fail(f"the {side} column has a gap of {gap / dbu:.3f} um above u_sram_b{lower[2]}_a{lower[1]}, "
                               f"not two halos to 4 um")
            if [antenna for _, antenna, _, _ in column] != sorted(antennas * 2):
                check.fail(f"the {side} column does not hold each antenna's banks together from the south: "
                           f"{[antenna for _, antenna, _, _ in column]}")
        return
    for antenna in range(4):
        pair = {bank: inst.getBBox() for bank, inst in macros[antenna].items()}
        if core.yMax() - max(box.yMax() for box in pair.values()) > dbu:
            check.fail(f"macros of antenna {antenna} are not at the north edge of the core")
        channel = microns(block, pair[1].xMin() - pair[0].xMax())
        if not 8.0 <= channel <= 10.0:
            check.fail(f"pin channel of antenna {antenna} is {channel:.2f} um, not 8 to 10")
        if antenna and pair[0].xMin() < macros[antenna - 1][1].getBBox().xMax():
            check.fail(f"pair of antenna {antenna} is not east of antenna {antenna - 1}")


def keep_outs(block, config, outline):
    """The areas that must hold no rows or cells: each macro with its halo, out to the core's edges beside it."""
    core = core_area(block)
    halo = round(float(config["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    if outline == "tall":
        middle = (core.xMin() + core.xMax()) // 2
        areas = []
        for west in (True, False):
            column = [box for box in boxes if (box.xMin() < middle) == west]
            if not column:
                continue
            bottom = min(box.yMin() for box in column) - halo
            if west:
                areas.append(("west column", odb.Rect(core.xMin(), bottom, max(box.xMax() for box in column) + halo,
                                                      core.yMax())))
            else:
                areas.append(("east column", odb.Rect(min(box.xMin() for box in column) - halo, bottom, core.xMax(),
                                                      core.yMax())))
        return areas
    return [("macro strip", odb.Rect(core.xMin(), min(box.yMin() for box in boxes) - halo, core.xMax(), core.yMax()))]


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_strip(check, block, config, outline):
    if not any(inst.getMaster().isBlock() for inst in block.getInsts()):
        check.fail("no macros found")
        return
    for name, area in keep_outs(block, config, outline):
        for row in block.getRows():
            if overlaps(row.getBBox(), area):
                check.fail(f"row {row.getName()} reaches into the {name}")
        for inst in block.getInsts():
            if not inst.getMaster().isBlock() and inst.isPlaced() and overlaps(inst.getBBox(), area):
                check.fail(f"cell {inst.getName()} lies in the {name}")
        # The blockage may stop short of the halo on the site or row grid, by less than a site or a row.
        slack = block.getRows()[0].getSite().getHeight()
        covered = [blockage.getBBox() for blockage in block.getBlockages()
                   if blockage.getBBox().xMin() <= area.xMin() + slack and blockage.getBBox().xMax() >= area.xMax() - slack
                   and blockage.getBBox().yMin() <= area.yMin() + slack and blockage.getBBox().yMax() >= area.yMax()]
        if not covered:
            check.fail(f"the {name} has no placement blockage over the whole of it")


def check_pins(check, block, config, pins_path, outline):
    die = block.getDieArea()
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            check.fail(f"port {bterm.getName()} has no pin")
            continue
        box = boxes[0]
        if box.xMin() == die.xMin():
            edge = "west"
        elif box.yMin() == die.yMin():
            edge = "south"
        elif box.xMax() == die.xMax():
            edge = "east"
        else:
            edge = "north"
        centre = (box.yMin() + box.yMax()) // 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) // 2
        placed[bterm.getName()] = (edge, box.getTechLayer().getName(), centre, box)
    wanted = pin_list.pins(pins_path, setting(config, "PIN_SECTIONS", outline))
    listed = {port for port, *_ in wanted}
    for port in sorted(set(placed) - listed):
        check.fail(f"port {port} is not in the pin list")
    for port, edge, layer, _ in wanted:
        if port not in placed:
            check.fail(f"port {port} of the pin list has no pin")
        elif placed[port][0] != edge:
            check.fail(f"port {port} is on the {placed[port][0]} edge, not {edge}")
        elif placed[port][1] != layer:
            check.fail(f"port {port} is on {placed[port][1]}, not {layer}")
    for edge in sorted({side for _, side, *_ in wanted}):
        order = [port for port, side, *_ in wanted if side == edge and port in placed]
        along = sorted(order, key=lambda port: placed[port][2])
        if order != along:
            first = next(index for index, (a, b) in enumerate(zip(order, along)) if a != b)
            check.fail(f"{edge} edge out of order at {order[first]} (placed there: {along[first]})")

    # North pins between the macro columns, where the chip reaches them over rows
    for name, area in keep_outs(block, config, outline):
        for port, (edge, _, centre, _) in placed.items():
            if edge == "north" and area.xMin() <= centre <= area.xMax():
                check.fail(f"port {port} stands over the {name}")

    # Clock pins on the clock layers, each off the reserved tracks of its layer
    low, high = config["CLOCK_LAYERS"].split("-")
    tech = block.getDataBase().getTech()
    clock_levels = range(tech.findLayer(low).getRoutingLevel(), tech.findLayer(high).getRoutingLevel() + 1)
    for port in ("clk", "ring_clk"):
        if port not in placed:
            continue
        layer_name = placed[port][1]
        if tech.findLayer(layer_name).getRoutingLevel() not in clock_levels:
            check.fail(f"{port} is on {layer_name}, not on the clock layers {config['CLOCK_LAYERS']}")
        elif layer_name in config["RESERVED_LAYERS"].split():
            layer, tracks = reserved_tracks(block, layer_name, int(config["RESERVED_EVERY"]))
            if on_track(layer, placed[port][3], tracks):
                check.fail(f"{port} lies on a reserved {layer_name} track")


def check_layers(check, block, config, limits):
    tech = block.getDataBase().getTech()
    top = limits["routing"]["top_layer"]
    level = tech.findLayer(top).getRoutingLevel()
    low, high = config["SIGNAL_LAYERS"].split("-")
    if tech.findLayer(high).getRoutingLevel() > level:
        check.fail(f"signal layers {config['SIGNAL_LAYERS']} reach above {top}")
    if config["CLOCK_LAYERS"] != "M5-M7":
        check.fail(f"clock layers are {config['CLOCK_LAYERS']}, not M5-M7")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > level:
                    check.fail(f"port {bterm.getName()} has a pin above {top}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer().getRoutingLevel() > level:
                    check.fail(f"net {net.getName()} has a wire above {top}")

    # Reserved tracks: an obstruction on each, and no supply shape on any
    every = int(config["RESERVED_EVERY"])
    for layer_name in config["RESERVED_LAYERS"].split():
        layer, tracks = reserved_tracks(block, layer_name, every)
        die = block.getDieArea()
        obstructed = set()
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer().getName() != layer_name:
                continue
            if layer.getDirection() == "HORIZONTAL" and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
                obstructed.add((box.yMin() + box.yMax()) // 2)
            if layer.getDirection() == "VERTICAL" and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
                obstructed.add((box.xMin() + box.xMax()) // 2)
        missing = [track for track in tracks if track not in obstructed]
        if missing:
            check.fail(f"{len(missing)} of {len(tracks)} reserved {layer_name} tracks have no obstruction")
        touching = 0
        for net in block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    parts = box.getViaBoxes([]) if box.isVia() else [box]
                    touching += sum(1 for part in parts
                                    if part.getTechLayer().getName() == layer_name and on_track(layer, part, tracks))
        if touching:
            check.fail(f"{touching} supply shapes lie on reserved {layer_name} tracks")


def driver_input(inst):
    """The input that a buffer, inverter or clock gate passes on, else None."""
    master = inst.getMaster()
    gate = inst.findITerm("CLK") if master.findMTerm("GCLK") is not None else None
    if gate is not None:
        return gate
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(inputs) == 1 and re.match(r"(BUF|INV|HB)", master.getName()):
        return inputs[0]
    return None


def source_port(net):
    """The port at the head of a chain of buffers, inverters and clock gates."""
    for _ in range(200):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        passed = driver_input(drivers[0].getInst())
        if passed is None:
            return None
        net = passed.getNet()
    return None


def origin(net):
    """The driver of a net behind any buffers and inverters that repair put in, and how many of them invert."""
    inversions = 0
    for _ in range(100):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1:
            return None, inversions
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) or len(inputs) != 1:
            return drivers[0], inversions
        inversions += inst.getMaster().getName().startswith("INV")
        net = inputs[0].getNet()
    return None, inversions


def sink_ports(net):
    """The output ports that a net reaches through buffers and an even number of inverters."""
    ports = set()
    nets = [(net, 0)]
    for _ in range(2000):
        if not nets:
            break
        net, inversions = nets.pop()
        if inversions % 2 == 0:
            ports.update(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                nets += [(out.getNet(), inversions + master.startswith("INV"))
                         for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
    return ports


def tie_net(net):
    return net is not None and any(iterm.isOutputSignal() and re.match(r"TIE(HI|LO)", iterm.getInst().getMaster().getName())
                                   for iterm in net.getITerms())


def unused_spare(inst):
    """A cell whose every input is on a tie net and whose outputs load nothing: a spare that no change has wired in."""
    inputs = 0
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                return False
        elif not tie_net(net):
            return False
        else:
            inputs += 1
    return inputs > 0


def merge(configuration, part):
    """Adds an included file's keys, table by table, as the sign-off command adds its includes."""
    for key, value in part.items():
        if isinstance(value, dict) and isinstance(configuration.get(key), dict):
            merge(configuration[key], value)
        elif isinstance(value, list) and isinstance(configuration.get(key), list):
            configuration[key] = configuration[key] + value
        else:
            configuration.setdefault(key, value)


def check_chains(check, block, config, chains_path):
    limit = int(config["SCAN_MAX_LENGTH"])
    ring_chains = {int(chain) for chain in config["RING_SCAN_CHAINS"].split()}
    chains = {}
    with open(chains_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"], row["domain"]))
    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and inst.getMaster().findMTerm("SI") is not None}
    # Unused spares join no chain until a metal-only change wires them in; a used one counts as any other flip-flop.
    spares = {name for name in flops if unused_spare(block.findInst(name))}
    flops -= spares
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and inst.getMaster().findMTerm("SI") is None
             and inst.getMaster().findMTerm("GCLK") is None and not inst.getMaster().isBlock()]
    if plain:
        check.fail(f"{len(plain)} flip-flops have no scan input, such as {plain[0]}")
    if len(chains) != int(config["SCAN_CHAINS"]):
        check.fail(f"{len(chains)} chains, not {config['SCAN_CHAINS']}")
    seen = set()
    for chain, members in sorted(chains.items()):
        members.sort()
        names = [name for _, name, _ in members]
        seen.update(names)
        if len(names) > limit:
            check.fail(f"chain {chain} holds {len(names)} flip-flops, over {limit}")
        domains = set()
        previous = None
        for index, name in enumerate(names):
            inst = block.findInst(name)
            if inst is None:
                check.fail(f"chain {chain}: {name} is not in the design")
                break
            domains.add(source_port(inst.findITerm("CLK").getNet()))
            scan_input = inst.findITerm("SI").getNet()
            if index == 0:
                head = source_port(scan_input)
                if head != f"scan_in[{chain}]":
                    check.fail(f"chain {chain} starts at {head}, not scan_in[{chain}]")
            else:
                driver, inversions = origin(scan_input)
                if driver is None or driver.getNet() != previous or inversions % 2:
                    check.fail(f"chain {chain} is broken before {name}")
                    break
            if source_port(inst.findITerm("SE").getNet()) != "scan_en":
                check.fail(f"{name} has its scan enable off scan_en")
            previous = inst.findITerm("QN").getNet()
        else:
            tails = sink_ports(previous) if previous is not None else set()
            if f"scan_out[{chain}]" not in tails:
                check.fail(f"chain {chain} does not end at scan_out[{chain}] (reaches {sorted(tails)})")
            if "stage1" in names[-1]:
                check.fail(f"chain {chain} ends on a synchronizer's first stage, {names[-1]}")
        if len(domains) != 1:
            check.fail(f"chain {chain} mixes clock domains {sorted(map(str, domains))}")
        elif (domains == {"ring_clk"}) != (chain in ring_chains):
            check.fail(f"chain {chain} is on {domains.pop()}, against the scan plan")
    missing = flops - seen
    if missing:
        check.fail(f"{len(missing)} scan flip-flops are on no chain, such as {sorted(missing)[0]}")
    check.note(f"{len(chains)} chains, {len(seen)} flip-flops, longest {max(map(len, chains.values()))}, "
               f"{len(spares)} unused spare flip-flops left out")


def check_sources(check, block, configuration):
    sources = configuration.get("power", {}).get("sources", {})
    if not sources:
        check.fail("the sign-off configuration gives no power sources")
    for net_name, points in sources.items():
        net = block.findNet(net_name)
        boxes = [box for swire in net.getSWires() for box in swire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() == "M9"] if net else []
        for layer, x, y in points:
            point = (round(x * block.getDbUnitsPerMicron()), round(y * block.getDbUnitsPerMicron()))
            if layer != "M9" or not any(box.xMin() <= point[0] <= box.xMax() and box.yMin() <= point[1] <= box.yMax()
                                        for box in boxes):
                check.fail(f"power source {net_name} {layer} {x} {y} is not on an M9 strap of {net_name}")
                break


def check_flavours(check, block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    fast = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * fast / max(1, len(cells))
    check.note(f"SLVT cells: {fast} of {len(cells)}, {share:.1f}%")
    if share > 25.0:
        check.fail(f"SLVT share {share:.1f}% is over 25%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--chains")
    parser.add_argument("--pins", default="doc/pin_list.rst")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--signoff", default="signoff/aoa_1_6.toml")
    parser.add_argument("--outline", help="the outline whose figures the layout must meet; the include's by default")
    parser.add_argument("--all", action="store_true", help="print every fault, not the first 50")
    arguments = parser.parse_args()

    config = settings(arguments.config)
    outline = arguments.outline or config["OUTLINE"]
    if outline not in ("wide", "tall"):
        raise SystemExit(f"no figures for the outline '{outline}'")
    configuration = tomllib.loads(Path(arguments.signoff).read_text())
    includes = configuration["include"]
    includes = [includes] if isinstance(includes, str) else includes
    limits = {}
    for include in includes:
        part = tomllib.loads(Path(include).read_text())
        if include.endswith(".limits.toml"):
            limits = part
        merge(configuration, part)
    _, block = load(arguments.def_path)
    floorplan_block = load(arguments.floorplan_def)[1] if arguments.floorplan_def else None

    check = Check()
    check.note(f"figures of the {outline} outline")
    check_outline(check, block, config, outline)
    check_floorplan(check, block, config, floorplan_block, outline)
    check_macros(check, block, config, outline)
    check_strip(check, block, config, outline)
    check_pins(check, block, config, arguments.pins, outline)
    check_layers(check, block, config, limits)
    check_sources(check, block, configuration)
    check_flavours(check, block)
    if arguments.chains:
        check_chains(check, block, config, arguments.chains)

    for note in check.notes:
        print(f"note: {note}")
    for failure in check.failures if arguments.all else check.failures[:50]:
        print(f"FAIL: {failure}")
    if check.failures:
        print(f"LAYOUT CHECK FAILED: {len(check.failures)} faults")
        sys.exit(1)
    print("LAYOUT CHECK PASSED")


if __name__ == "__main__":
    main()
