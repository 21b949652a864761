#!/usr/bin/env python3
# ============================================================================
# floorplan_start.py : the base's floorplan as the final revision's start
# ============================================================================

import re
import sys
from pathlib import Path


def section(text, name, source):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not found:
        sys.exit(f"floorplan_start.py: no {name} in {source}")
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: floorplan_start.py BASE_2_1.def BASE_2.def FLOORPLAN.def PLACEMENT.def")
    initial, floorplan, floorplan_out, placement_out = sys.argv[1:]

    # Outline, rows and tracks as the base's floorplan began, before its rows
    # were cut round the macros: the floorplan's repair then sees what it saw
    # in the base. The base's netlist stays out.
    text = Path(initial).read_text()
    end = min(text.index(f"\n{name} ") + 1 for name in ("COMPONENTS", "PINS") if f"\n{name} " in text)
    Path(floorplan_out).write_text(text[:end] + "END DESIGN\n")

    # Macros, ports and blockages of the finished floorplan, for the macro
    # step, where the base's hooks made them
    text = Path(floorplan).read_text()
    components = section(text, "COMPONENTS", floorplan)
    macros = [entry for entry in components.group(1).split(";\n") if "sky130_sram" in entry]
    header = text[:text.index("DIEAREA")]
    Path(placement_out).write_text(header + f"COMPONENTS {len(macros)} ;\n" + ";\n".join(macros)
                                   + ";\nEND COMPONENTS\n" + section(text, "PINS", floorplan).group(0)
                                   + section(text, "BLOCKAGES", floorplan).group(0) + "END DESIGN\n")
    print(f"{len(macros)} macros to {placement_out}")


if __name__ == "__main__":
    main()
