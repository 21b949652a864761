#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : picture of a metal change, from the layout and its report
# ============================================================================
#
# Draws the die, the macros and the wires of every net that the metal change
# routed (the ROUTE lines of flow/metal_eco.tcl's report), and rings each
# moved clk1 pin (the MOVE lines) with its number in the report's order.
# Prints the numbers with their SRAMs.
#
#   eco_picture.py --def LAYOUT.def --report eco.txt --out PICTURE.png

import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (255, 255, 255)
DIE = (0, 0, 0)
MACRO = (205, 205, 205)
WIRE = (200, 20, 20)
RING = (20, 60, 200)

# 3 x 5 digits, rows from the top
DIGITS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
}


def read_def(path, wanted):
    """Units, die, SRAM boxes and the wire segments of the wanted nets."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = [(int(x), int(y), orient) for x, y, orient in
              re.findall(r"- \S+ sky130_sram\S*[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)]
    segments = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0]
        if name not in wanted:
            continue
        lines = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block.split(";")[0])[1:]:
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split("RECT")[0])
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" and previous else int(x)
                y = previous[1] if y == "*" and previous else int(y)
                if previous:
                    lines.append((previous, (x, y)))
                previous = (x, y)
            if len(points) == 1:
                lines.append((previous, previous))
        segments[name] = lines
    missing = sorted(set(wanted) - set(segments))
    if missing:
        sys.exit(f"eco_picture: FAIL nets not in {path}: {' '.join(missing)}")
    return units, die, macros, segments


class Image:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[self.height - 1 - y][3 * x:3 * x + 3] = bytes(colour)

    def line(self, x0, y0, x1, y1, colour, width=1):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x, y = x0 + (x1 - x0) * step // steps, y0 + (y1 - y0) * step // steps
            for dx in range(-(width // 2), width // 2 + 1):
                for dy in range(-(width // 2), width // 2 + 1):
                    self.dot(x + dx, y + dy, colour)

    def box(self, x0, y0, x1, y1, colour, filled=False):
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                if filled or x in (x0, x1) or y in (y0, y1):
                    self.dot(x, y, colour)

    def ring(self, x, y, radius, colour):
        for step in range(720):
            angle = step * 3.14159265 / 360
            for r in (radius - 1, radius, radius + 1):
                self.dot(x + round(r * math.cos(angle)), y + round(r * math.sin(angle)), colour)

    def text(self, x, y, text, colour, scale=3):
        for index, char in enumerate(text):
            for row, bits in enumerate(DIGITS[char]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        left = x + (index * 4 + column) * scale
                        top = y - row * scale
                        self.box(left, top - scale + 1, left + scale - 1, top, colour, filled=True)

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="picture of a metal change")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.5)
    parser.add_argument("--macro-size", nargs=2, type=float, default=[683.1, 416.54])
    args = parser.parse_args()

    report = Path(args.report).read_text()
    moves = re.findall(r"^MOVE (\S+)/clk1 .*pin at \((\S+), (\S+)\) um", report, re.M)
    nets = re.findall(r"^ROUTE net ([^,]+),", report, re.M)
    if not moves or not nets:
        sys.exit(f"eco_picture: FAIL no MOVE or ROUTE lines in {args.report}")

    units, die, macros, segments = read_def(args.def_file, set(nets))
    scale = units * args.um_per_pixel
    image = Image(int(die[2] / scale) + 1, int(die[3] / scale) + 1)
    at = lambda x, y: (int(x / scale), int(y / scale))

    image.box(*at(die[0], die[1]), *at(die[2], die[3]), DIE)
    for x, y, orient in macros:
        width, height = args.macro_size if orient in ("N", "S", "FN", "FS") else reversed(args.macro_size)
        image.box(*at(x, y), *at(x + width * units, y + height * units), MACRO, filled=True)
    for lines in segments.values():
        for start, end in lines:
            image.line(*at(*start), *at(*end), WIRE, width=3)
    for number, (instance, x, y) in enumerate(moves, start=1):
        px, py = at(float(x) * units, float(y) * units)
        image.ring(px, py, 14, RING)
        image.text(px + 18, py + 18 if py < image.height - 40 else py - 6, str(number), RING)
        print(f"{number}  {instance}/clk1 at ({x}, {y}) um")
    image.save(args.out)
    print(f"eco_picture: {len(moves)} pins ringed, {len(nets)} nets drawn into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
