"""Writes a layout picture from the router's PPM as an indexed-colour PNG, which is far smaller than its RGB one, with the spare
groups outlined."""
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    data = open(path, "rb").read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    magic, width, height, depth = fields[0], int(fields[1]), int(fields[2]), int(fields[3])
    if magic != b"P6" or depth != 255:
        sys.exit(f"png: {path} is not an 8-bit binary PPM")
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    colours, indices = numpy.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        # Antialiased text brings in more shades than a palette holds, so each channel is rounded to 16 levels
        levels = (pixels.reshape(-1, 3).astype(numpy.uint16) + 8) // 17 * 17
        colours, indices = numpy.unique(levels, axis=0, return_inverse=True)
    if len(colours) > 256:
        sys.exit(f"png: {len(colours)} colours do not fit a palette")
    rows = indices.astype(numpy.uint8).reshape(height, width)
    raw = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), rows]).tobytes()
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        picture.write(chunk(b"PLTE", colours.astype(numpy.uint8).tobytes()))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def mark_groups(pixels, path):
    """Outlines each spare group, from the picture's side file of pixel boxes, in magenta."""
    pixels = pixels.copy()
    height, width, _ = pixels.shape
    for line in open(path):
        name, *edges = line.split()
        x0, y0, x1, y1 = (int(round(float(edge))) for edge in edges)
        x0, y0 = max(x0 - 3, 0), max(y0 - 3, 0)
        x1, y1 = min(x1 + 3, width - 1), min(y1 + 3, height - 1)
        for thickness in range(2):
            pixels[y0 + thickness, x0:x1 + 1] = (255, 0, 255)
            pixels[y1 - thickness, x0:x1 + 1] = (255, 0, 255)
            pixels[y0:y1 + 1, x0 + thickness] = (255, 0, 255)
            pixels[y0:y1 + 1, x1 - thickness] = (255, 0, 255)
    return pixels


picture = read_ppm(sys.argv[1])
if len(sys.argv) > 3:
    picture = mark_groups(picture, sys.argv[3])
write_png(sys.argv[2], picture)
