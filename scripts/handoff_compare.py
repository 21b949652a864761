#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : port slacks of hand-off and project constraints
# ============================================================================

import argparse
import sys
from pathlib import Path


def read_slacks(path):
    """{port: (direction, setup, hold)} of a port slack table, in ns or None."""
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"FAIL  {path} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL  {path}:{number}: four columns expected, got {line!r}")
        port, direction, *values = fields
        try:
            setup, hold = (None if value in ("INF", "none") else float(value) for value in values)
        except ValueError:
            sys.exit(f"FAIL  {path}:{number}: no slack in {line!r}")
        slacks[port] = (direction, setup, hold)
    return slacks


def largest_gap(project, handoff, side):
    """Largest slack difference in ns on one side (1 setup, 2 hold), and its port."""
    worst = (0.0, "-")
    for port, entry in project.items():
        ours, theirs = entry[side], handoff[port][side]
        if (ours is None) != (theirs is None):
            return float("inf"), port
        if ours is not None and abs(ours - theirs) > worst[0]:
            worst = (abs(ours - theirs), port)
    return worst


def worst(slacks, side):
    values = [entry[side] for entry in slacks.values() if entry[side] is not None]
    return min(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--report", required=True)
    parser.add_argument("cases", nargs="+", help="NAME:PROJECT.tsv:HANDOFF.tsv")
    args = parser.parse_args()

    rows = []
    failed = False
    for case in args.cases:
        name, project_path, handoff_path = case.split(":")
        project, handoff = read_slacks(project_path), read_slacks(handoff_path)
        if set(project) != set(handoff):
            sys.exit(f"FAIL  {name}: the two tables list other ports")
        setup_gap, setup_port = largest_gap(project, handoff, 1)
        hold_gap, hold_port = largest_gap(project, handoff, 2)
        verdict = "PASS" if max(setup_gap, hold_gap) <= args.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        rows.append([name, str(len(project)),
                     f"{worst(project, 1):.4f}", f"{worst(handoff, 1):.4f}", f"{setup_gap * 1000:.2f}", setup_port,
                     f"{worst(project, 2):.4f}", f"{worst(handoff, 2):.4f}", f"{hold_gap * 1000:.2f}", hold_port,
                     verdict])

    # reStructuredText table, for the run records
    header = ["case", "ports", "setup project", "setup hand-off", "gap ps", "at",
              "hold project", "hold hand-off", "gap ps", "at", "verdict"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines += [rule, "", f"Worst slack in ns through any port; gaps against a tolerance of "
              f"{args.tolerance * 1000:.1f} ps."]
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    print("FAIL  hand-off constraints differ from the project's" if failed else
          "PASS  hand-off constraints give the project's port slacks")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
