#!/usr/bin/env python3
"""Draws the global router's congestion report over the die as a PNG."""

import argparse
import re
import struct
import zlib

import numpy

SCALE = 4                       # pixels per micron
COLOURS = {"Horizontal": (220, 40, 40), "Vertical": (40, 80, 220)}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_path) as text:
        content = text.read(2000000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    x1, y1, x2, y2 = (int(value) / units for value in area.groups())
    width, height = int((x2 - x1) * SCALE) + 1, int((y2 - y1) * SCALE) + 1
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = 0

    # CONGESTED GCELLS
    kind = None
    count = 0
    with open(arguments.report) as report:
        for line in report:
            found = re.match(r"violation type:\s*(\w+)", line)
            if found:
                kind = found.group(1)
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and kind:
                left, bottom, right, top = (float(value) for value in found.groups())
                columns = slice(int((left - x1) * SCALE), max(int((right - x1) * SCALE), int((left - x1) * SCALE) + 2))
                rows = slice(height - max(int((top - y1) * SCALE), int((bottom - y1) * SCALE) + 2),
                             height - int((bottom - y1) * SCALE))
                pixels[rows, columns] = COLOURS.get(kind, (0, 0, 0))
                count += 1
    write_png(arguments.image, pixels)
    print("%d congested gcell edges drawn on a %.1f x %.1f um die" % (count, x2 - x1, y2 - y1))


if __name__ == "__main__":
    main()
