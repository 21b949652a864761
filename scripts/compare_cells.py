#!/usr/bin/env python3
# ============================================================================
# compare_cells.py : cells, places and orientations of two layouts
# ============================================================================
#
# Compares the COMPONENTS sections of two DEFs, fill and tap cells and macros
# included: every instance must have the same cell, placement status, place
# and orientation in both. Prints each difference and a summary line, and
# exits 1 on any difference or on a DEF that it cannot read.
#
#   compare_cells.py START_DEF CHANGED_DEF
#   compare_cells.py --spoil DEF OUT_DEF    writes a copy with one cell moved

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """{instance: (cell, status, x, y, orientation)} of a DEF's COMPONENTS."""
    cells = {}
    inside = False
    count = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    inside, count = True, int(match.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                break
            entry += " " + text
            if not text.endswith(";"):
                continue
            match = ENTRY.match(entry.strip())
            entry = ""
            if not match:
                sys.exit(f"FAIL  {path}: unread component line: {text}")
            name, cell, rest = match.groups()
            place = PLACE.search(rest)
            if not place:
                sys.exit(f"FAIL  {path}: component {name} is not placed")
            status, x, y, orient = place.groups()
            cells[name] = (cell, status, int(x), int(y), orient)
    if count is None:
        sys.exit(f"FAIL  {path} has no COMPONENTS section")
    if len(cells) != count:
        sys.exit(f"FAIL  {path}: {len(cells)} components read, {count} declared")
    return cells


def spoil(source, target):
    """A copy of a DEF with the first placed standard cell moved one site."""
    text = Path(source).read_text()
    section = text.index("\nCOMPONENTS ")
    match = re.compile(r"(\+ PLACED \( )(-?\d+)").search(text, section)
    if not match:
        sys.exit(f"FAIL  {source}: no placed cell to move")
    moved = text[:match.start(2)] + str(int(match.group(2)) + 460) + text[match.end(2):]
    Path(target).write_text(moved)


def main():
    parser = argparse.ArgumentParser(description="cells, places and orientations of two layouts")
    parser.add_argument("defs", nargs=2, help="start DEF and changed DEF")
    parser.add_argument("--spoil", action="store_true", help="write a copy of the first DEF with one cell moved")
    args = parser.parse_args()
    if args.spoil:
        spoil(*args.defs)
        return 0

    start = components(args.defs[0])
    changed = components(args.defs[1])
    added = sorted(set(changed) - set(start))
    removed = sorted(set(start) - set(changed))
    resized, moved = [], []
    for name in sorted(set(start) & set(changed)):
        if start[name][0] != changed[name][0]:
            resized.append(name)
        elif start[name][1:] != changed[name][1:]:
            moved.append(name)
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved or turned", moved)):
        for name in names[:20]:
            was = start.get(name, "-")
            now = changed.get(name, "-")
            print(f"DIFF  {label} {name}: {was} -> {now}")
    differences = len(added) + len(removed) + len(resized) + len(moved)
    verdict = "PASS" if differences == 0 else "FAIL"
    print(f"{verdict}  {len(start)} cells in the start, {len(changed)} in the changed layout: "
          f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved or turned")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
