#!/usr/bin/env python3
# ============================================================================
# sink_density.py : clock sinks per floorplan region of a placed DEF
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")
DIE = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
# registers, clock gates and the SRAMs' clk0 take the core clock
SINK_MASTERS = re.compile(r"sky130_fd_sc_hd__(s?df|sdfr|sdfs|edf|sedf|dlclkp|sdlclkp)")
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_SIZE_UM = (683.1, 416.54)


def fail(message):
    print(f"sink_density: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--cluster", type=int, nargs="+", default=[10, 15, 20, 25, 30],
                        help="cluster sizes whose span is given")
    arguments = parser.parse_args()
    if not arguments.def_file.is_file():
        fail(f"no DEF {arguments.def_file}")

    text = arguments.def_file.read_text()
    units = UNITS.search(text)
    die = DIE.search(text)
    if not units or not die:
        fail("the DEF has no units or die area")
    scale = float(units.group(1))
    die_w = int(die.group(3)) / scale
    die_h = int(die.group(4)) / scale

    macros = []
    sinks = []
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        if master == SRAM_MASTER:
            macros.append((name, x, y))
        elif SINK_MASTERS.match(master):
            sinks.append((x, y))
    if len(macros) != 9:
        fail(f"{len(macros)} SRAM macros found, not 9")
    if not sinks:
        fail("no clock sinks found")

    columns = sorted({round(x, 2) for _, x, _ in macros})
    rows = sorted({round(y, 2) for _, _, y in macros})
    if len(columns) != 3 or len(rows) != 3:
        fail(f"macros stand in {len(columns)} columns and {len(rows)} rows, not 3 by 3")
    width, height = SRAM_SIZE_UM
    east_x = columns[-1] + width
    channel_b = (rows[0] + height, rows[1])
    channel_a = (rows[1] + height, rows[2])
    gaps = [(columns[0] + width, columns[1]), (columns[1] + width, columns[2])]
    middle_y = die_h / 2

    regions = {
        "channel A": (0.0, channel_a[0], east_x, channel_a[1]),
        "channel B": (0.0, channel_b[0], east_x, channel_b[1]),
        "upper east column": (east_x, middle_y, die_w, die_h),
        "lower east column": (east_x, 0.0, die_w, middle_y),
    }
    counts = {name: 0 for name in regions}
    counts["column channels"] = 0
    counts["macro rows, other"] = 0
    for x, y in sinks:
        for name, (x0, y0, x1, y1) in regions.items():
            if x0 <= x < x1 and y0 <= y < y1:
                counts[name] += 1
                break
        else:
            if any(g0 <= x < g1 for g0, g1 in gaps):
                counts["column channels"] += 1
            else:
                counts["macro rows, other"] += 1

    gap_area = sum(g1 - g0 for g0, g1 in gaps) * 3 * height
    areas = {name: (x1 - x0) * (y1 - y0) for name, (x0, y0, x1, y1) in regions.items()}
    areas["column channels"] = gap_area
    areas["macro rows, other"] = die_w * die_h - sum(areas.values()) - 9 * width * height

    header = f"{'region':<20} {'sinks':>6} {'area mm2':>9} {'sinks/mm2':>10}"
    header += "".join(f" {'span ' + str(size):>9}" for size in arguments.cluster)
    print(f"{len(sinks)} clock sinks of clk (registers and clock gates), 9 SRAMs")
    print("span N: diameter in um of a circle that holds N sinks at the region's mean density")
    print(header)
    for name in counts:
        area = areas[name] / 1e6
        density = counts[name] / area if area > 0 else 0.0
        spans = "".join(f" {math.sqrt(4 * size / (math.pi * density)) * 1000 if density else float('inf'):>9.1f}"
                        for size in arguments.cluster)
        print(f"{name:<20} {counts[name]:>6} {area:>9.3f} {density:>10.0f}{spans}")


if __name__ == "__main__":
    main()
