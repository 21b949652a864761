#!/usr/bin/env python3
# ============================================================================
# clock_picture.py : picture of the clock tree from a DEF
# ============================================================================

import argparse
import re
import struct
import zlib
from pathlib import Path

BACKGROUND = (255, 255, 255)
MACRO = (150, 150, 150)
LEAF = (170, 200, 235)
TREE = (200, 30, 30)
GATE = (30, 60, 200)
PIN = (0, 0, 0)

OUTPUTS = {"X", "Y", "GCLK"}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split(";")[0])
    return units, die, components, pins, nets


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            row = self.rows[self.height - 1 - y]
            row[3 * x:3 * x + 3] = bytes(colour)

    def line(self, x0, y0, x1, y1, colour):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            self.dot(x0 + (x1 - x0) * step // steps, y0 + (y1 - y0) * step // steps, colour)

    def box(self, x0, y0, x1, y1, colour, filled=False):
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                if filled or x in (x0, x1) or y in (y0, y1):
                    self.dot(x, y, colour)

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.5)
    parser.add_argument("--macro-size", nargs=2, type=float, default=[683.1, 416.54])
    args = parser.parse_args()

    units, die, components, pins, nets = read_def(args.def_file)
    scale = units * args.um_per_pixel
    image = Image(int(die[2] / scale) + 1, int(die[3] / scale) + 1)
    at = lambda x, y: (int(x / scale), int(y / scale))

    # macros, turned by their orientation
    for master, x, y, orient in components.values():
        if master.startswith("sky130_sram"):
            width, height = (args.macro_size if orient in ("N", "S", "FN", "FS")
                             else reversed(args.macro_size))
            image.box(*at(x, y), *at(x + width * units, y + height * units), MACRO)

    # clock nets: a star from each driver, leaf nets light, the rest dark
    clock_cells = {name for name, (master, *_) in components.items()
                   if name.startswith(("clkbuf_", "clkload")) or "dlclkp" in master}
    for name, terminals in nets.items():
        drivers = [(comp, pin) for comp, pin in terminals
                   if (comp in clock_cells and pin in OUTPUTS) or (comp == "PIN" and pin in ("clk", "smp_clk"))]
        if len(drivers) != 1:
            continue
        comp, pin = drivers[0]
        origin = pins[pin] if comp == "PIN" else components[comp][1:3]
        loads = [components[c][1:3] for c, p in terminals if c in components and (c, p) != drivers[0]]
        internal = any(c in clock_cells for c, p in terminals if (c, p) != drivers[0])
        for load in loads:
            image.line(*at(*origin), *at(*load), TREE if internal else LEAF)

    for name in clock_cells:
        x, y = at(*components[name][1:3])
        colour = GATE if "dlclkp" in components[name][0] else TREE
        image.box(x - 1, y - 1, x + 1, y + 1, colour, filled=True)
    for pin in ("clk", "smp_clk"):
        if pin in pins:
            x, y = at(*pins[pin])
            image.box(x - 3, y - 3, x + 3, y + 3, PIN, filled=True)

    image.save(args.out)


if __name__ == "__main__":
    main()
