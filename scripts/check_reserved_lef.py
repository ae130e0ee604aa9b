import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reserved_lef import read_macro, technology  # noqa: E402


# INPUTS
def def_header(path):
    """Units, die and track grids from the head of a DEF, which ends where the components begin."""
    units, die, tracks = None, None, {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if match:
                axis, start, count, step, layer = match.groups()
                positions = tracks.setdefault((layer, axis), set())
                positions.update(int(start) + index * int(step) for index in range(int(count)))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA before the components")
    return units, die, {key: sorted(values) for key, values in tracks.items()}


# CHECK
# A reserved track is free where no obstruction comes within the layer's spacing of a wire on it. All other area of
# the layer is obstructed, but for each pin shape there grown by the spacing, where the chip's wire joins the pin. A
# supply layer is judged the same way without tracks, and on every layer no obstruction may come within the spacing
# of a pin shape.
def lanes(tracks, half_width, spacing, low, high):
    return [(max(low, track - half_width - spacing), min(high, track + half_width + spacing)) for track in tracks]


def pin_holes(macro, layer_name, spacing, die):
    return [(max(die[0], x0 - spacing), max(die[1], y0 - spacing), min(die[2], x1 + spacing), min(die[3], y1 + spacing))
            for shapes in macro.pins.values() for layer, (x0, y0, x1, y1) in shapes if layer == layer_name]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_clearance(macro, layer_name, spacing, obstructions):
    """Pin shapes of the layer under an obstruction, and those with one nearer than the spacing."""
    shapes = sorted((rect, pin) for pin, pin_shapes in macro.pins.items() for layer, rect in pin_shapes
                    if layer == layer_name)
    covered, crowded = [], []
    for rect, pin in shapes:
        grown = (rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing)
        if any(overlaps(rect, obstruction) for obstruction in obstructions):
            covered.append((pin, rect))
        elif any(overlaps(grown, obstruction) for obstruction in obstructions):
            crowded.append((pin, rect))
    return shapes, covered, crowded


def check_layer(name, horizontal, tracks, half_width, spacing, die, obstructions, holes):
    """Faults of one layer: reserved tracks under an obstruction, and other area left open.

    The layer is cut into cells at every edge of the obstructions, lanes and pin holes, and each cell is judged whole.
    """
    low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
    track_lanes = lanes(tracks, half_width, spacing, low, high)

    def across(rect):
        return (rect[1], rect[3]) if horizontal else (rect[0], rect[2])

    def along(rect):
        return (rect[0], rect[2]) if horizontal else (rect[1], rect[3])

    die_along = along(die)
    cuts_across = {low, high}
    cuts_along = set(die_along)
    for rect in obstructions + holes:
        cuts_across.update(across(rect))
        cuts_along.update(along(rect))
    for lane in track_lanes:
        cuts_across.update(lane)
    cuts_across = sorted(value for value in cuts_across if low <= value <= high)
    cuts_along = sorted(value for value in cuts_along if die_along[0] <= value <= die_along[1])

    def cells(span, cuts):
        first = bisect.bisect_left(cuts, max(span[0], cuts[0]))
        last = bisect.bisect_left(cuts, min(span[1], cuts[-1]))
        return range(first, last)

    rows = len(cuts_across) - 1
    columns = len(cuts_along) - 1
    covered = [bytearray(columns) for _ in range(rows)]
    for rect in obstructions:
        for row in cells(across(rect), cuts_across):
            for column in cells(along(rect), cuts_along):
                covered[row][column] = 1
    opened = [bytearray(columns) for _ in range(rows)]
    for rect in holes:
        for row in cells(across(rect), cuts_across):
            for column in cells(along(rect), cuts_along):
                opened[row][column] = 1
    lane_of_row = [None] * rows
    for index, lane in enumerate(track_lanes):
        for row in cells(lane, cuts_across):
            lane_of_row[row] = index

    blocked_tracks = {}
    open_cells = []
    for row in range(rows):
        lane = lane_of_row[row]
        for column in range(columns):
            if lane is not None:
                if covered[row][column]:
                    blocked_tracks.setdefault(tracks[lane], []).append((row, column))
            elif not covered[row][column] and not opened[row][column]:
                open_cells.append((row, column))

    def box(row, column):
        a, b = cuts_across[row], cuts_across[row + 1]
        c, d = cuts_along[column], cuts_along[column + 1]
        return (c, a, d, b) if horizontal else (a, c, b, d)

    return track_lanes, blocked_tracks, [box(row, column) for row, column in open_cells]


def pin_faults(name, macro, spacing, obstructions, units):
    """Faults of the pin shapes of a layer, with the count of shapes and of those clear."""
    shapes, covered, crowded = pin_clearance(macro, name, spacing, obstructions)

    def place(pin, rect):
        x0, y0, x1, y1 = (value / units for value in rect)
        return f"{pin} at ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})"

    faults = []
    if covered:
        faults.append(f"{name}: pin shapes under an obstruction: {len(covered)} of {len(shapes)}, the first "
                      + place(*covered[0]))
    if crowded:
        faults.append(f"{name}: pin shapes with an obstruction nearer than {spacing / units} um: {len(crowded)} of "
                      f"{len(shapes)}, the first " + place(*crowded[0]))
    return len(shapes), len(shapes) - len(covered) - len(crowded), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="hand-off abstract of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the die and the track grids")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--every", type=int, default=4, help="one track in this many is reserved")
    parser.add_argument("--supply-layers", nargs="*", default=[],
                        help="layers obstructed whole but for a hole around each pin shape")
    arguments = parser.parse_args()

    units, die, grids = def_header(arguments.def_path)
    layers = technology(arguments.tech_lef, arguments.layers + arguments.supply_layers)
    macro, lef_units = read_macro(arguments.lef)

    faults = []
    if lef_units != units:
        faults.append(f"abstract in {lef_units} units a micron, DEF in {units}")
    if macro.origin != (0, 0) or die[:2] != (0, 0) or macro.size != die[2:]:
        faults.append(f"abstract of size {macro.size} at {macro.origin} does not match the die {die}")
    print(f"macro {macro.name}: {len(macro.pins)} pins, obstructions on {' '.join(sorted(macro.obstructions))}")

    for name in arguments.layers:
        values = layers[name]
        horizontal = values["DIRECTION"] == "HORIZONTAL"
        width = round(float(values["WIDTH"]) * units)
        spacing = round(float(values["SPACING"]) * units)
        grid = grids.get((name, "Y" if horizontal else "X"))
        if not grid:
            faults.append(f"{name}: the DEF has no track grid across the layer")
            continue
        tracks = grid[::arguments.every]
        obstructions = macro.obstructions.get(name, [])
        rule_width = macro.rule_widths.get(name)
        if not obstructions:
            faults.append(f"{name}: no obstructions")
        elif rule_width is None or rule_width > width:
            faults.append(f"{name}: obstructions without a design rule width of {width / units} um, so a wire on a "
                          f"reserved track is held to the wide-metal spacing")
        holes = pin_holes(macro, name, spacing, die)
        _, blocked, open_boxes = check_layer(name, horizontal, tracks, width // 2, spacing, die, obstructions, holes)
        axis = "y" if horizontal else "x"
        print(f"{name}: {len(tracks) - len(blocked)} of {len(tracks)} reserved tracks free across the block, "
              f"{len(obstructions)} obstructions, {len(holes)} pin holes")
        if blocked:
            first = sorted(blocked)[:5]
            faults.append(f"{name}: obstructed reserved tracks: {len(blocked)}, the first at {axis}="
                          + ", ".join(f"{track / units:.3f}" for track in first))
        if open_boxes:
            area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in open_boxes) / units ** 2
            x0, y0, x1, y1 = open_boxes[0]
            faults.append(f"{name}: {area:.3f} um2 off the reserved tracks not obstructed, the first at "
                          f"({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f})")
        faults += pin_faults(name, macro, spacing, obstructions, units)[2]

    for name in arguments.supply_layers:
        values = layers[name]
        width = round(float(values["WIDTH"]) * units)
        spacing = round(float(values["SPACING"]) * units)
        obstructions = macro.obstructions.get(name, [])
        rule_width = macro.rule_widths.get(name)
        if not obstructions:
            faults.append(f"{name}: no obstructions")
        elif rule_width is None or rule_width > width:
            faults.append(f"{name}: obstructions without a design rule width of {width / units} um, so a wire on a "
                          f"pin is held to the wide-metal spacing")
        holes = pin_holes(macro, name, spacing, die)
        if not holes:
            faults.append(f"{name}: no pin shapes")
            continue
        _, _, open_boxes = check_layer(name, values["DIRECTION"] == "HORIZONTAL", [], 0, 0, die, obstructions, holes)
        shapes, clear, pin_lines = pin_faults(name, macro, spacing, obstructions, units)
        print(f"{name}: {clear} of {shapes} pin shapes clear of the obstructions by {values['SPACING']} um, "
              f"{len(obstructions)} obstructions")
        if open_boxes:
            area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in open_boxes) / units ** 2
            x0, y0, x1, y1 = open_boxes[0]
            faults.append(f"{name}: {area:.3f} um2 off the pins not obstructed, the first at "
                          f"({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f})")
        faults += pin_lines

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"ABSTRACT CHECK FAILED: {len(faults)} faults")
        sys.exit(1)
    print("ABSTRACT CHECK PASSED")


if __name__ == "__main__":
    main()
