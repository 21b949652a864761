#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst sign-off paths of each mode for run records
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Lines of a full path report that carry no field of their own
SKIPPED = [
    re.compile(r"^$"),
    re.compile(r"^-+$"),
    re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] "),
    re.compile(r"^(Fanout\s+Cap\s+Slew\s+)?Delay\s+Time\s+Description$"),
    re.compile(r"^\s*(-?\d+(\.\d+)?\s+)+([v^]\s+)?\S.*$"),
]
START = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?$")
END = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?$")
NOTE = re.compile(r"^\s+\((.*)\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
TYPE = re.compile(r"^Path Type: (max|min)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")

# Kind of check by the endpoint's note and the path group
KINDS = [
    ("recovery check", "recovery"),
    ("removal check", "removal"),
    ("output port", "output"),
]

# Slack figures have six decimals and the reports four.
AGREEMENT_NS = 0.0001


def fail(message):
    print(f"FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def check_kind(path, side):
    for words, kind in KINDS:
        if words in path["end_note"]:
            return kind
    if path["group"] == "path delay":
        return "max delay" if side == "max" else "min delay"
    return "setup" if side == "max" else "hold"


def read_paths(report, side):
    """Paths of a full report: start, end, group, slack in ns and check kind."""
    if not report.is_file():
        fail(f"{report} is missing")
    paths, path, noted = [], None, None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        where = f"{report}:{number}"
        note = NOTE.match(line)
        if match := START.match(line):
            if path is not None:
                fail(f"{where}: a path starts before the last one has its slack")
            path = {"start": match.group(1), "end": None, "end_note": "", "group": None, "type": None}
            noted = "start"
            continue
        if path is None:
            if not any(pattern.match(line) for pattern in SKIPPED[:3]):
                fail(f"{where}: cannot parse {line!r} outside a path")
        elif match := END.match(line):
            path["end"], path["end_note"] = match.group(1), match.group(2) or ""
            noted = "end"
            continue
        elif note and noted:
            if noted == "end":
                path["end_note"] = note.group(1)
        elif match := GROUP.match(line):
            path["group"] = match.group(1)
        elif match := TYPE.match(line):
            path["type"] = match.group(1)
        elif match := SLACK.match(line):
            if not path["end"] or not path["group"] or path["type"] != side:
                fail(f"{where}: the path has no endpoint, group or {side} type")
            path["slack"] = float(match.group(1))
            path["kind"] = check_kind(path, side)
            paths.append(path)
            path = None
        elif "slack" in line or not any(pattern.match(line) for pattern in SKIPPED):
            fail(f"{where}: cannot parse {line!r}")
        noted = None
    if path is not None:
        fail(f"{report}: the last path has no slack")
    if not paths:
        fail(f"{report} lists no path")
    return paths


def read_run(run):
    """Verdict, figures and the {mode: [corners]} that the slack check timed."""
    report = run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report}: {error}")
    slack = data.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        fail(f"{report} has no items of the slack check")
    modes = {}
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3:
            fail(f"{report}: cannot parse the slack item {item['name']!r}")
        corners = modes.setdefault(parts[1], [])
        if parts[2] not in corners:
            corners.append(parts[2])
    return data.get("name", "?"), data.get("verdict", "?"), data.get("figures", {}), modes


def table(rows, header):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run, such as build/signoff/full")
    parser.add_argument("--modes", nargs="+", help="modes that the run must hold")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    run = Path(args.run)
    name, verdict, figures, modes = read_run(run)
    for mode in args.modes or []:
        if mode not in modes:
            fail(f"{run}: the slack check timed no {mode} mode")

    sections = []
    for mode, corners in modes.items():
        rows = []
        for corner in corners:
            for side, word, figure in (("max", "setup", "setup"), ("min", "hold", "hold")):
                paths = read_paths(run / "timing" / mode / corner / f"{word}.rpt", side)
                paths.sort(key=lambda path: path["slack"])

                # The report must be the one that gave the run's figure.
                key = f"{figure}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"{run}/report.json has no figure {key}")
                if abs(paths[0]["slack"] - figures[key]) > AGREEMENT_NS:
                    fail(f"{run}: {word}.rpt of {mode} at {corner} gives {paths[0]['slack']:.4f} ns, "
                         f"the run's figure {figures[key]:.4f} ns")

                for path in paths[:args.count]:
                    rows.append([corner, path["kind"], path["start"], path["end"], f"{path['slack']:.4f}"])
        sections.append(f"The {args.count} worst setup and hold paths of the {mode} mode, one for each "
                        f"endpoint, with slack in ns:\n\n"
                        + table(rows, ["corner", "check", "startpoint", "endpoint", "slack"]))

    print(f"Sign-off run {name} ({run.name}), verdict {verdict}.\n")
    print("\n\n".join(sections))


if __name__ == "__main__":
    main()
