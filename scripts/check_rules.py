import argparse
import bisect
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import core_area, settings  # noqa: E402

CLOCK_PORTS = ("clk", "ring_clk")
TREE_CELL = re.compile(r"^(BUF|INV|HB)")


def load(def_path):
    database = odb.dbDatabase.create()
    for lef in [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), str(def_path))
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def nanometres(block, value):
    return f"{1000 * value / block.getDbUnitsPerMicron():g}"


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


# SHAPES
def wire_shapes(net):
    """Each routed shape of a net as (layer name, rect, is via), with a via split into its layers' boxes."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                yield shape.getTechLayer().getName(), odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False
                continue
            via = shape.getTechVia() or shape.getVia()
            boxes = via.getBoxes()
            low_x = min(box.xMin() for box in boxes)
            low_y = min(box.yMin() for box in boxes)
            dx, dy = shape.xMin() - low_x, shape.yMin() - low_y
            for box in boxes:
                yield (box.getTechLayer().getName(),
                       odb.Rect(box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy), True)


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            parts = box.getViaBoxes([]) if box.isVia() else [box]
            for part in parts:
                yield part.getTechLayer().getName(), odb.Rect(part.xMin(), part.yMin(), part.xMax(), part.yMax())


# CLOCK NETWORK
def passes(inst):
    """The input and output through which a tree cell or clock gate passes the clock, else None."""
    master = inst.getMaster()
    if master.findMTerm("GCLK") is not None:
        return inst.findITerm("CLK"), inst.findITerm("GCLK")
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if TREE_CELL.match(master.getName()) and len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def clock_network(block):
    """Trunk nets (a port's net, or one that feeds a tree cell or gate) and leaf nets."""
    trunk, leaves = [], []
    front = [block.findBTerm(port).getNet() for port in CLOCK_PORTS]
    seen = set()
    while front:
        net = front.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        feeds = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            passed = passes(iterm.getInst())
            if passed is None or passed[0].getMTerm().getName() != iterm.getMTerm().getName():
                continue
            if passed[1].getNet() is not None:
                front.append(passed[1].getNet())
                feeds = True
        (trunk if feeds or net.getBTerms() else leaves).append(net)
    return trunk, leaves


def check_clock_layers(check, block, config, slack_um):
    """Trunk nets on M5 to M7, but for the via stack onto a pin of the net; clock ports too."""
    low, high = config["CLOCK_LAYERS"].split("-")
    tech = block.getDataBase().getTech()
    allowed_levels = range(tech.findLayer(low).getRoutingLevel(), tech.findLayer(high).getRoutingLevel() + 1)
    margin = round(slack_um * block.getDbUnitsPerMicron())

    def allowed(layer_name):
        layer = tech.findLayer(layer_name)
        if layer.getType() == "CUT":
            upper = layer.getUpperLayer()
            lower = layer.getLowerLayer()
            return lower.getRoutingLevel() in allowed_levels and upper.getRoutingLevel() in allowed_levels
        return layer.getRoutingLevel() in allowed_levels

    trunk, leaves = clock_network(block)
    check.note(f"clock network: {len(trunk)} trunk nets, {len(leaves)} leaf nets")
    for port in CLOCK_PORTS:
        for bpin in block.findBTerm(port).getBPins():
            for box in bpin.getBoxes():
                if not allowed(box.getTechLayer().getName()):
                    check.fail(f"clock port {port} has a pin on {box.getTechLayer().getName()}")
    lengths = {}
    for net in trunk:
        pins = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            pins.append(odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
        if net.getWire() is None:
            check.fail(f"clock trunk net {net.getName()} is not routed")
            continue
        for layer_name, rect, _ in wire_shapes(net):
            if not rect.dx() == rect.dy() == 0:
                lengths[layer_name] = lengths.get(layer_name, 0) + max(rect.dx(), rect.dy())
            if allowed(layer_name):
                continue
            if not any(pin.xMin() <= rect.xMin() and pin.yMin() <= rect.yMin() and rect.xMax() <= pin.xMax()
                       and rect.yMax() <= pin.yMax() for pin in pins):
                check.fail(f"clock trunk net {net.getName()} has {layer_name} at "
                           f"({microns(block, rect.xMin()):.3f}, {microns(block, rect.yMin()):.3f}) away from its pins")
    summary = ", ".join(f"{layer} {microns(block, length):.0f} um" for layer, length in sorted(lengths.items()))
    check.note(f"clock trunk shapes by layer: {summary}")


def check_padding(check, block):
    """One free site each side of every cell with six or more signal pins and of every scan flip-flop."""
    site_width = block.getRows()[0].getSite().getWidth()
    padded = {}
    for lib in block.getDataBase().getLibs():
        for master in lib.getMasters():
            if master.getType() != "CORE":
                continue
            signals = sum(1 for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK"))
            scan = master.findMTerm("SI") is not None and master.findMTerm("CLK") is not None
            padded[master.getName()] = signals >= 6 or scan
    rows = {}
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    for y, cells in rows.items():
        cells.sort(key=lambda cell: cell[0])
        for index, (x_min, x_max, inst) in enumerate(cells):
            if not padded.get(inst.getMaster().getName()):
                continue
            count += 1
            left = cells[index - 1][1] if index else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            if left is not None and x_min - left < site_width:
                check.fail(f"{inst.getName()} ({inst.getMaster().getName()}) has {x_min - left} dbu free on its left")
            if right is not None and right - x_max < site_width:
                check.fail(f"{inst.getName()} ({inst.getMaster().getName()}) has {right - x_max} dbu free on its right")
    check.note(f"padded cells: {count}, masters padded: {sum(padded.values())}")


def spacing_rule(layer):
    """The technology LEF's spacing between two shapes of a layer, from their widths and parallel run length."""
    if layer.hasTwoWidthsSpacingRules():
        return lambda width, other, run: layer.findTwSpacing(width, other, run)
    if layer.hasV55SpacingRules():
        return lambda width, other, run: layer.findV55Spacing(max(width, other), run)
    if layer.getSpacing() > 0:
        return lambda width, other, run: layer.getSpacing()
    raise SystemExit(f"the technology LEF gives {layer.getName()} no spacing rule")


def check_reserved(check, block, config):
    """No wire, via or pin of any net, supplies included, on M6 or M7 closer to a wire of minimum width on a reserved
    track than the technology LEF's spacing for the pair."""
    tech = block.getDataBase().getTech()
    every = int(config["RESERVED_EVERY"])
    reserved = {}
    for layer_name in config["RESERVED_LAYERS"].split():
        layer = tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        tracks = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
        reserved[layer_name] = (layer, sorted(list(tracks)[::every]), spacing_rule(layer))

    # A shape on a track and one only too close to it are counted apart, and each is listed once, by its nearest
    # reserved track.
    overlaps = {}
    near = {}
    listed = []

    def test(kind, name, layer_name, rect):
        if layer_name not in reserved:
            return
        layer, tracks, rule = reserved[layer_name]
        half = layer.getWidth() // 2
        horizontal = layer.getDirection() == "HORIZONTAL"
        low, high = (rect.yMin(), rect.yMax()) if horizontal else (rect.xMin(), rect.xMax())
        need = rule(min(rect.dx(), rect.dy()), layer.getWidth(), rect.dx() if horizontal else rect.dy())
        index = bisect.bisect_left(tracks, low - half - need)
        gaps = []
        while index < len(tracks) and tracks[index] - half - high < need:
            gap = max(low - (tracks[index] + half), (tracks[index] - half) - high)
            if gap < need:
                gaps.append((gap, tracks[index]))
            index += 1
        if not gaps:
            return
        gap, track = min(gaps)
        place = f"{name} on {layer_name} at ({microns(block, rect.xMin()):.3f}, {microns(block, rect.yMin()):.3f})"
        axis = f"{'y' if horizontal else 'x'} = {microns(block, track):.3f}"
        if gap < 0:
            overlaps.setdefault(kind, [0, place])[0] += 1
            listed.append(f"{kind} of {place} lies on the reserved track at {axis}")
            return
        near.setdefault(kind, [0, place])[0] += 1
        listed.append(f"{kind} of {place}, {nanometres(block, rect.dx())} x {nanometres(block, rect.dy())} nm, "
                      f"{nanometres(block, gap)} nm from the wire on the reserved track at {axis}, where the spacing "
                      f"rule asks {nanometres(block, need)} nm")

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for layer_name, rect in special_shapes(net):
                test("supply", net.getName(), layer_name, rect)
            continue
        for layer_name, rect, via in wire_shapes(net):
            test("via" if via else "wire", net.getName(), layer_name, rect)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                test("pin", bterm.getName(), box.getTechLayer().getName(), rect)

    for kind, (count, place) in overlaps.items():
        check.fail(f"{count} {kind} shapes on reserved tracks, the first of {place}")
    for kind, (count, place) in near.items():
        check.fail(f"{count} {kind} shapes within spacing of reserved tracks, the first of {place}")
    for text in listed:
        check.fail(text)
    check.note("reserved tracks: " + ", ".join(f"{name} {len(tracks)}" for name, (_, tracks, _) in reserved.items()))


def figures(check, block):
    """SLVT share of the standard cells and utilization of the core by cells, taps and macros."""
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    fast = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * fast / max(1, len(cells))
    check.note(f"SLVT cells: {fast} of {len(cells)}, {share:.1f}%")
    if share > 25.0:
        check.fail(f"SLVT share {share:.1f}% is over 25%")
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    core = core_area(block)
    check.note(f"utilization (cells, taps and macros over the core): {100.0 * area / (core.dx() * core.dy()):.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    # A stack onto a pin may land off the pin by a short jog, where the M5 track above the pin is taken. A pin beside
    # an M5 supply strap (0.12 um wide) finds the nearest free track beyond the strap's spacing: on the tall outline
    # the stack onto a leaf buffer of clknet_1_0__f_clk landed 0.32 um off its pin (run tall-6), so 0.5 um is allowed.
    parser.add_argument("--pin-slack", type=float, default=0.5, help="um around a pin that its via stack may use")
    parser.add_argument("--faults", help="file for every fault, where the report shows the first 20 of a check")
    arguments = parser.parse_args()

    config = settings(arguments.config)
    block = load(arguments.def_path)
    checks = [Check("clock layers"), Check("padding"), Check("reserved tracks"), Check("figures")]
    check_clock_layers(checks[0], block, config, arguments.pin_slack)
    check_padding(checks[1], block)
    check_reserved(checks[2], block, config)
    figures(checks[3], block)

    if arguments.faults:
        with open(arguments.faults, "w") as faults:
            for check in checks:
                for failure in check.failures:
                    print(f"{check.name}: {failure}", file=faults)

    failed = 0
    for check in checks:
        for note in check.notes:
            print(f"note: {check.name}: {note}")
        for failure in check.failures[:20]:
            print(f"FAIL: {check.name}: {failure}")
        if len(check.failures) > 20:
            print(f"FAIL: {check.name}: {len(check.failures) - 20} more")
        failed += bool(check.failures)
        print(f"{check.name}: {'FAILED' if check.failures else 'passed'} ({len(check.failures)} faults)")
    if failed:
        print(f"RULE CHECK FAILED: {failed} of {len(checks)} checks")
        sys.exit(1)
    print("RULE CHECK PASSED")


if __name__ == "__main__":
    main()
