import argparse
import re
import sys
from pathlib import Path


# READING
def lines(text):
    """The words of each line of a LEF body, comments and the closing semicolon left out."""
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if words:
            yield [word for word in words if word != ";"], words[-1] == ";"


def to_dbu(value, units):
    return round(float(value) * units)


class Macro:
    def __init__(self):
        self.name = None
        self.size = None
        self.origin = (0, 0)
        self.pins = {}          # name: [(layer, rect)]
        self.obstructions = {}  # layer: [rect]
        self.rule_widths = {}   # layer: widest design rule width in dbu, None where a group has none


def read_macro(path):
    """The one MACRO of an abstract: size, pin shapes and obstructions, in database units."""
    text = Path(path).read_text()
    units_match = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not units_match:
        raise ValueError(f"{path}: no DATABASE MICRONS")
    units = int(units_match.group(1))
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, one expected")
    macro = Macro()
    macro.name, body = macros[0]
    section = None
    pin = None
    layer = None
    for words, closed in lines(body):
        keyword = words[0]
        if keyword in ("RECT", "LAYER", "SIZE", "ORIGIN", "POLYGON", "VIA", "PATH") and not closed:
            raise ValueError(f"{path}: statement over several lines in macro {macro.name}: {' '.join(words)}")
        if keyword == "SIZE":
            macro.size = (to_dbu(words[1], units), to_dbu(words[3], units))
        elif keyword == "ORIGIN":
            macro.origin = (to_dbu(words[1], units), to_dbu(words[2], units))
        elif keyword == "PIN" and section is None:
            pin = words[1]
            macro.pins[pin] = []
            section = "pin"
        elif keyword == "OBS" and section is None:
            section = "obs"
            layer = None
        elif keyword == "PORT":
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                width = None
                if "DESIGNRULEWIDTH" in words:
                    width = to_dbu(words[words.index("DESIGNRULEWIDTH") + 1], units)
                if layer in macro.obstructions:
                    known = macro.rule_widths[layer]
                    width = None if known is None or width is None else max(known, width)
                macro.obstructions.setdefault(layer, [])
                macro.rule_widths[layer] = width
        elif keyword == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if len(values) != 4 or layer is None or section is None:
                raise ValueError(f"{path}: unread RECT in macro {macro.name}: {' '.join(words)}")
            x0, y0, x1, y1 = (to_dbu(value, units) for value in values)
            rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "obs":
                macro.obstructions[layer].append(rect)
            else:
                macro.pins[pin].append((layer, rect))
        elif keyword in ("POLYGON", "VIA", "PATH"):
            raise ValueError(f"{path}: {keyword} shapes are not read, in macro {macro.name}")
        elif keyword == "END":
            if len(words) == 1 and section == "obs":
                section = None
            elif len(words) == 2 and section == "pin" and words[1] == pin:
                section = None
    if macro.size is None:
        raise ValueError(f"{path}: macro {macro.name} has no SIZE")
    return macro, units


def technology(path, names):
    """Direction, width and spacing of each named routing layer, in microns.

    A layer without a SPACING statement takes the first entry of its spacing table, the spacing of narrow wires at the
    shortest parallel run.
    """
    layers = {}
    text = Path(path).read_text()
    for name in names:
        match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no layer {name}")
        body = match.group(1)
        values = {}
        for key in ("DIRECTION", "WIDTH", "SPACING"):
            found = re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.M)
            if found:
                values[key] = found.group(1)
        if "SPACING" not in values:
            found = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s[^;]*?\bWIDTH\s+\S+\s+(\S+)", body, re.M)
            if found:
                values["SPACING"] = found.group(1)
        for key in ("DIRECTION", "WIDTH", "SPACING"):
            if key not in values:
                raise ValueError(f"{path}: layer {name} has no {key}")
        layers[name] = values
    return layers


def read_tracks(path):
    """The list that the layout script wrote: units, die and, per layer, direction, width, spacing and tracks."""
    units, die, layers = None, None, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "die":
            die = tuple(int(word) for word in words[1:5])
        elif words[0] == "layer":
            layers[words[1]] = {"horizontal": words[2] == "HORIZONTAL", "width": int(words[3]),
                                "spacing": int(words[4]), "tracks": [int(word) for word in words[5:]]}
        else:
            raise ValueError(f"{path}: unread line {line}")
    if units is None or die is None or not layers:
        raise ValueError(f"{path}: units, die or layers missing")
    return units, die, layers


# GEOMETRY
def subtract(rect, hole):
    """What is left of a rectangle after a hole is cut from it, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rect]
    pieces = []
    if k0 > y0:
        pieces.append((x0, y0, x1, k0))
    if k1 < y1:
        pieces.append((x0, k1, x1, y1))
    middle = (max(y0, k0), min(y1, k1))
    if h0 > x0:
        pieces.append((x0, middle[0], h0, middle[1]))
    if h1 < x1:
        pieces.append((h1, middle[0], x1, middle[1]))
    return pieces


def lanes(tracks, half_width, spacing, low, high):
    """Each reserved track with the room that a wire on it needs, clipped to the block."""
    reach = half_width + spacing
    return [(max(low, track - reach), min(high, track + reach)) for track in sorted(tracks)]


def complement(die, horizontal, tracks, half_width, spacing, holes):
    """Obstructions over all of a layer but the reserved tracks' lanes and the holes around its pins."""
    x0, y0, x1, y1 = die
    low, high = (y0, y1) if horizontal else (x0, x1)
    bands = []
    start = low
    for lane_low, lane_high in lanes(tracks, half_width, spacing, low, high):
        if lane_low > start:
            bands.append((start, lane_low))
        start = max(start, lane_high)
    if start < high:
        bands.append((start, high))
    rects = [(x0, a, x1, b) if horizontal else (a, y0, b, y1) for a, b in bands]
    for hole in holes:
        rects = [piece for rect in rects for piece in subtract(rect, hole)]
    return sorted(rects)


def pin_holes(macro, layer_name, spacing, die):
    """Each pin shape on the layer, grown by the spacing that a wire onto it needs, within the block."""
    holes = []
    for shapes in macro.pins.values():
        for layer, (x0, y0, x1, y1) in shapes:
            if layer == layer_name:
                holes.append((max(die[0], x0 - spacing), max(die[1], y0 - spacing),
                              min(die[2], x1 + spacing), min(die[3], y1 + spacing)))
    return holes


# WRITING
def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rewrite(abstract_text, units, replacements):
    """The abstract with the obstructions of some layers replaced, each group where the layer first stood."""
    obs = re.search(r"^([ \t]*)OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*$", abstract_text, re.M | re.S)
    if not obs:
        raise ValueError("the abstract has no OBS section")
    indent = obs.group(1)
    new_groups = {}
    for name, (rule_width, rects) in replacements.items():
        statements = [f"{indent}  LAYER {name} DESIGNRULEWIDTH {microns(rule_width, units)} ;\n"]
        statements += [f"{indent}   RECT  {' '.join(microns(value, units) for value in rect)} ;\n" for rect in rects]
        new_groups[name] = "".join(statements)
    kept = []
    for group in re.split(r"(?m)^(?=[ \t]*LAYER\s)", obs.group(2)):
        match = re.match(r"\s*LAYER\s+(\S+)", group)
        if match and match.group(1) in replacements:
            kept.append(new_groups.pop(match.group(1), ""))
            continue
        kept.append(group)
    kept.extend(new_groups.values())
    return abstract_text[:obs.start(2)] + "".join(kept) + abstract_text[obs.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--tracks", required=True, help="reserved tracks as the layout script listed them")
    parser.add_argument("--tech-lef", help="technology LEF, for the width and spacing of the supply layers")
    parser.add_argument("--supply-layers", nargs="*", default=[],
                        help="layers obstructed whole but for a hole around each pin shape")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.supply_layers and not arguments.tech_lef:
        parser.error("--supply-layers needs --tech-lef")

    units, die, layers = read_tracks(arguments.tracks)
    macro, lef_units = read_macro(arguments.abstract)
    if lef_units != units:
        sys.exit(f"abstract in {lef_units} units a micron, tracks in {units}")
    if macro.origin != (0, 0) or die[:2] != (0, 0) or macro.size != die[2:]:
        sys.exit(f"abstract at {macro.origin} of size {macro.size} does not match the die {die}")

    # RESERVED LAYERS
    # An obstruction three tracks wide would get the wide-metal spacing of the width table (0.072 um on M6). Its
    # design rule width holds a wire on a reserved track to the ordinary spacing.
    replacements = {}
    for name, layer in layers.items():
        holes = pin_holes(macro, name, layer["spacing"], die)
        rects = complement(die, layer["horizontal"], layer["tracks"], layer["width"] // 2, layer["spacing"], holes)
        replacements[name] = (layer["width"], rects)
        print(f"{name}: {len(layer['tracks'])} reserved tracks left open, {len(rects)} obstructions, "
              f"{len(holes)} pin holes")

    # SUPPLY LAYERS
    # The obstruction stops the minimum spacing short of every pin shape, so a chip via or wire that lands on a strap
    # keeps the spacing. It stands over no metal of the block and carries the minimum width as its design rule width,
    # because at its drawn width of 1 um or more it would ask the 1.0 um wide-metal spacing of every chip wire
    # beside it.
    supply = technology(arguments.tech_lef, arguments.supply_layers) if arguments.supply_layers else {}
    for name, values in supply.items():
        width = round(float(values["WIDTH"]) * units)
        spacing = round(float(values["SPACING"]) * units)
        holes = pin_holes(macro, name, spacing, die)
        if not holes:
            sys.exit(f"{name}: no pin shapes in the abstract")
        before = len(macro.obstructions.get(name, []))
        rects = complement(die, values["DIRECTION"] == "HORIZONTAL", [], 0, 0, holes)
        replacements[name] = (width, rects)
        print(f"{name}: {before} obstructions replaced by {len(rects)}, {len(holes)} pin holes "
              f"{values['SPACING']} um wider than the pins")

    text = rewrite(Path(arguments.abstract).read_text(), units, replacements)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
