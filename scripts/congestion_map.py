import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def read_pitches(path):
    """Track pitch of each routing layer, in database units, as the router's summary gives it."""
    pitches = {layer: round(float(pitch) * 1000)
               for layer, pitch in re.findall(r"Layer (M\d)\s+Track-Pitch = ([\d.]+)", Path(path).read_text())}
    missing = [layer for layer in HORIZONTAL + VERTICAL if layer not in pitches]
    if missing:
        sys.exit(f"the router's summary gives no track pitch for {' '.join(missing)}")
    return pitches


def read_def(path):
    """Die size and the macros' origins, in database units."""
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"no DIEAREA in {path}")
    macros = [(int(x), int(y)) for x, y in re.findall(r"fakeram_256x64 \+ FIXED \( (\d+) (\d+) \)", text)]
    return int(die.group(1)), int(die.group(2)), macros


def read_guides(path):
    """Each guide box as (x0, y0, x1, y1, layer)."""
    boxes = []
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 5:
            boxes.append((*map(int, parts[:4]), parts[4]))
    if not boxes:
        sys.exit(f"no guides in {path}")
    return boxes


def usage(boxes, width, height, pitches, gcell, reserved_every):
    """Guide demand over plain track capacity of each gcell, for the horizontal and the vertical layers."""
    columns, rows = -(-width // gcell), -(-height // gcell)
    demand = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    for x0, y0, x1, y1, layer in boxes:
        if layer not in HORIZONTAL + VERTICAL:
            continue
        direction = "H" if layer in HORIZONTAL else "V"
        c0, c1 = x0 // gcell, max(x0 // gcell, (x1 - 1) // gcell)
        r0, r1 = y0 // gcell, max(y0 // gcell, (y1 - 1) // gcell)
        # A guide of one gcell only climbs through it; one that spans gcells runs along its layer.
        if (c0, r0) == (c1, r1):
            continue
        demand[direction][r0:r1 + 1, c0:c1 + 1] += 1
    capacity = {}
    for direction, layers in (("H", HORIZONTAL), ("V", VERTICAL)):
        tracks = 0.0
        for layer in layers:
            share = 1 - 1 / reserved_every if layer in ("M6", "M7") else 1.0
            tracks += gcell / pitches[layer] * share
        capacity[direction] = tracks
    return {direction: demand[direction] / capacity[direction] for direction in demand}


def heat_colour(value):
    """Blue at 0, through green and yellow, to red at 1 and above."""
    stops = [(0.0, (20, 20, 60)), (0.25, (30, 90, 200)), (0.5, (40, 180, 80)), (0.75, (240, 220, 40)),
             (1.0, (230, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            weight = (value - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--summary", required=True, help="the global router's printed summary")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size, um")
    parser.add_argument("--reserved-every", type=int, default=4)
    parser.add_argument("--band", type=float, required=True, help="height of the south band, um")
    parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    width, height, macros = read_def(arguments.def_path)
    pitches = read_pitches(arguments.summary)
    units = 1000
    gcell = round(arguments.gcell * units)
    maps = usage(read_guides(arguments.guides), width, height, pitches, gcell, arguments.reserved_every)
    worst = numpy.maximum(maps["H"], maps["V"])

    # FIGURES
    band_rows = int(arguments.band * units // gcell)
    for name, part in (("die", worst), ("south band", worst[:band_rows])):
        for direction in ("H", "V"):
            values = maps[direction] if name == "die" else maps[direction][:band_rows]
            print(f"{name} {direction}: mean {100 * values.mean():.1f}%, 99th percentile "
                  f"{100 * numpy.percentile(values, 99):.1f}%, max {100 * values.max():.1f}%")
        row, column = numpy.unravel_index(numpy.argmax(part), part.shape)
        print(f"{name}: fullest gcell at ({column * arguments.gcell:.1f}, {row * arguments.gcell:.1f}) um, "
              f"{100 * part[row, column]:.1f}%; gcells over 90%: {int((part > 0.9).sum())}")

    # PICTURE
    # North up, each gcell a square of the fuller direction, macros outlined in white.
    scale = arguments.scale
    pixels = numpy.zeros((worst.shape[0] * scale, worst.shape[1] * scale, 3))
    for row in range(worst.shape[0]):
        for column in range(worst.shape[1]):
            pixels[row * scale:(row + 1) * scale, column * scale:(column + 1) * scale] = heat_colour(worst[row, column])
    for x, y in macros:
        x0, y0 = x * scale // gcell, y * scale // gcell
        x1, y1 = (x + 16720) * scale // gcell, (y + 42000) * scale // gcell
        pixels[y0:y1, [x0, min(x1, pixels.shape[1] - 1)]] = 255
        pixels[[y0, min(y1, pixels.shape[0] - 1)], x0:x1] = 255
    write_png(arguments.png, pixels[::-1])


if __name__ == "__main__":
    main()
