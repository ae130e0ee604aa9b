import struct
import sys
import zlib

import numpy


def chunks(data):
    at = 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        yield kind, data[at + 8:at + 8 + length]
        at += 12 + length


def paeth(left, up, corner):
    estimate = left + up - corner
    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
    return (left, up, corner)[distances.index(min(distances))]


def decode(path):
    data = open(path, "rb").read()
    stream = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            stream += body
    if depth != 8 or colour not in (2, 6):
        sys.exit(f"{path}: only 8-bit RGB or RGBA is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(stream)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + previous[x]) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + previous[x]) // 2) & 255
            elif kind == 4:
                line[x] = (line[x] + paeth(left, previous[x], corner)) & 255
        rows.append(bytes(line))
        previous = line
    pixels = numpy.frombuffer(b"".join(rows), dtype=numpy.uint8).reshape(height, width, channels)
    return pixels[:, :, :3]


def encode(path, pixels):
    height, width, _ = pixels.shape
    # Colours are cut to 4 bits a channel, which leaves far fewer than 256 on a layout picture.
    levels = (pixels >> 4).astype(numpy.uint32)
    keys = (levels[:, :, 0] << 8) | (levels[:, :, 1] << 4) | levels[:, :, 2]
    palette, indices = numpy.unique(keys, return_inverse=True)
    if len(palette) > 256:
        sys.exit(f"{len(palette)} colours, more than a palette holds")
    indices = indices.reshape(height, width).astype(numpy.uint8)
    raw = b"".join(b"\x00" + indices[y].tobytes() for y in range(height))
    colours = b"".join(bytes([((key >> 8) & 15) * 17, ((key >> 4) & 15) * 17, (key & 15) * 17]) for key in palette)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", colours))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


source, target = sys.argv[1:]
encode(target, decode(source))
