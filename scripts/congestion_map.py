#!/usr/bin/env python3
"""Congestion map"""
import re
import struct
import sys
import zlib

WIDTH = 800


def read_die(def_path):
    """Return the die box, the DEF units and the macro origins."""
    units = 1000
    die = None
    macros = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif "sky130_sram" in line and ("FIXED" in line or "FIRM" in line or "PLACED" in line):
                x, y = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line).groups()
                macros.append((int(x) / units, int(y) / units))
    if die is None:
        sys.exit("congestion map: no DIEAREA in " + def_path)
    return die, macros


def read_macro_size(lef_path):
    with open(lef_path) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return float(match.group(1)), float(match.group(2))


def read_congestion(report_path):
    """Return (x0, y0, x1, y1, overflow) for each congested gcell."""
    boxes = []
    overflow = 0
    with open(report_path) as handle:
        for line in handle:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                boxes.append(tuple(float(value) for value in found.groups()) + (overflow,))
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    # Layout DEF, macro LEF, the router's congestion report, picture
    def_path, lef_path, report_path, out_path = sys.argv[1:5]
    die, macros = read_die(def_path)
    macro_width, macro_height = read_macro_size(lef_path)
    boxes = read_congestion(report_path)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    pixels = [[40, 40, 40] * WIDTH for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for column in range(max(0, int((x0 - die[0]) * scale)), min(WIDTH, int((x1 - die[0]) * scale) + 1)):
                pixels[row][3 * column:3 * column + 3] = colour

    for x, y in macros:
        fill(x, y, x + macro_width, y + macro_height, [110, 110, 140])
    for x0, y0, x1, y1, overflow in boxes:
        level = min(255, 120 + 40 * overflow)
        fill(x0, y0, x1, y1, [level, 255 - level, 0])
    write_png(out_path, pixels, WIDTH, height)
    print("congestion map: %d congested gcells, %d macros, %s" % (len(boxes), len(macros), out_path))


if __name__ == "__main__":
    main()
