#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py : global route overflow drawn over the macros
# ------------------------------------------------------------------------------
"""Draws each gcell that global routing left over capacity, horizontal in
orange and vertical in green, darker with more overflow, over the macros of a
DEF (grey, pin edge blue).

usage: congestion_map.py CONGESTION_REPORT DEF PNG
"""
import re
import struct
import sys
import zlib

SCALE = 4
MACRO_SIZES = {"fakeram7_256x34": (8.93, 42.0), "fakeram_256x64": (16.72, 42.0),
               "fakeregfile_128x64": (8.36, 33.6), "fakeram7_64x256": (33.25, 46.8)}


def read_layout(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for master, x, y, orient in re.findall(
            r"- \S+ (fake\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text):
        width, height = MACRO_SIZES[master]
        macros.append((int(x) / units, int(y) / units, width, height, orient))
    return die, macros


def read_overflow(report_path):
    return re.findall(
        r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:\d+ usage:\d+ "
        r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
        open(report_path).read())


def write_png(path, pixels):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n"
                  + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report_path, def_path, png_path = sys.argv[1:]
    die, macros = read_layout(def_path)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                line[column] = colour

    for x, y, macro_width, macro_height, orient in macros:
        fill(x, y, x + macro_width, y + macro_height, (215, 215, 215))
        pin_x = x if orient in ("N", "S") else x + macro_width - 0.5
        fill(pin_x, y, pin_x + 0.5, y + macro_height, (60, 60, 200))

    # Die outline
    fill(0, 0, die[2], 0.25, (0, 0, 0))
    fill(0, die[3] - 0.25, die[2], die[3], (0, 0, 0))
    fill(0, 0, 0.25, die[3], (0, 0, 0))
    fill(die[2] - 0.25, 0, die[2], die[3], (0, 0, 0))

    total = 0
    violations = read_overflow(report_path)
    for kind, overflow, x0, y0, x1, y1 in violations:
        level = min(int(overflow), 6)
        total += int(overflow)
        colour = (255, 190 - 30 * level, 0) if kind == "Horizontal" else (0, 180 - 20 * level, 60)
        fill(float(x0), float(y0), float(x1), float(y1), colour)
    write_png(png_path, pixels)
    print(f"congestion_map: {len(violations)} gcells over capacity by {total} tracks, {len(macros)} macros")


if __name__ == "__main__":
    main()
