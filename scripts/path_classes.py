#!/usr/bin/env python3
# ============================================================================
# path_classes.py : failing endpoints sorted into classes by unit
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

START = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?$")
END = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
ARRIVAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time$")
# fan-out, load, slew, delay, time, edge, pin (cell)
OUTPUT_PIN = re.compile(r"^\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \((\S+)\)$")
INPUT_PIN = re.compile(r"^\s+(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \((\S+)\)$")
EXTERNAL = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] input external delay$")
CLOCK_NETWORK = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay")
# a register's bit, its flop suffix and the names that synthesis gives bits
REGISTER_TAIL = re.compile(r"(\[\d+\])?(\$_[A-Z0-9_]+)?(\.Q)?$")
BUFFERS = ("buf", "inv", "dlygate", "clkbuf", "clkinv", "dlymetal")


def fail(message):
    print(f"path_classes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def register_name(point):
    name = point
    while True:
        shorter = REGISTER_TAIL.sub("", name)
        if shorter == name:
            return name
        name = shorter


def unit_of(point, note):
    if note and ("input port" in note or "output port" in note):
        return "port"
    return point.split(".")[0] if "." in point else "top"


def parse(path):
    paths = []
    current = None
    for line in path.read_text().splitlines():
        match = START.match(line)
        if match:
            current = {"start": match.group(1), "start_note": match.group(2) or "",
                       "pins": [], "external": 0.0, "end_note": ""}
            continue
        if current is None:
            continue
        match = END.match(line)
        if match:
            current["end"] = match.group(1)
            current["end_note"] = match.group(2) or ""
            continue
        if line.strip().startswith("(") and not current["end_note"]:
            current["end_note"] = line.strip().strip("()")
            continue
        match = EXTERNAL.match(line)
        if match and "arrival" not in current:
            current["external"] = float(match.group(1))
            continue
        if "arrival" not in current:
            match = OUTPUT_PIN.match(line)
            if match:
                current["pins"].append(("out", int(match.group(1)), float(match.group(4)),
                                        match.group(6), match.group(7)))
                continue
            match = INPUT_PIN.match(line)
            if match:
                current["pins"].append(("in", 0, float(match.group(2)), match.group(4), match.group(5)))
                continue
        match = ARRIVAL.match(line)
        if match and "arrival" not in current:
            current["arrival"] = float(match.group(1))
            continue
        match = SLACK.match(line)
        if match:
            if "end" not in current or "arrival" not in current:
                fail(f"path from {current['start']} has no endpoint or arrival")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    if current is not None:
        fail(f"path from {current['start']} ends without a slack line")
    return paths


def measure(path):
    cells = wires = 0.0
    levels = buffers = 0
    fanout = 0
    launch = True
    for kind, count, delay, pin, cell in path["pins"]:
        if kind == "in":
            wires += delay
            continue
        # the launching register's clock-to-output or the input port
        if launch:
            launch = False
            cells += delay
            fanout = max(fanout, count)
            continue
        cells += delay
        fanout = max(fanout, count)
        name = cell.split("__")[-1]
        if name.startswith(BUFFERS):
            buffers += 1
        else:
            levels += 1
    return levels, buffers, cells, wires, fanout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path, help="REVISION_MODE=report")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--slack", type=float, default=0.0, help="threshold of the reports, ns")
    arguments = parser.parse_args()

    lines = []
    for entry in arguments.reports:
        label, _, file_name = str(entry).partition("=")
        report = Path(file_name)
        if not report.is_file():
            fail(f"no report {report}")
        text = report.read_text()
        worst = re.search(r"^worst slack max (-?\d+\.\d+)", text, re.M)
        if not worst:
            fail(f"{report} has no worst slack line")
        paths = parse(report)
        if float(worst.group(1)) < arguments.slack and not paths:
            fail(f"{report} shows a slack under the threshold but no path")
        classes = collections.defaultdict(list)
        for path in paths:
            key = (unit_of(path["start"], path["start_note"]), unit_of(path["end"], path["end_note"]))
            classes[key].append(path)
        lines.append(f"{label}: {len(paths)} endpoints under {arguments.slack:+.3f} ns, worst {worst.group(1)} ns, "
                     f"{len(classes)} classes by start and end unit")
        lines.append("")
        header = ("start unit", "end unit", "endpoints", "worst ns", "worst start", "worst end",
                  "levels", "buffers", "cell ns", "wire ns", "fan-out", "registers (start > end)")
        rows = []
        for key, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
            members.sort(key=lambda p: p["slack"])
            worst_path = members[0]
            levels, buffers, cells, wires, fanout = measure(worst_path)
            pairs = collections.Counter((register_name(p["start"]), register_name(p["end"])) for p in members)
            common = "; ".join(f"{s} > {e} ({n})" for (s, e), n in pairs.most_common(3))
            rows.append((key[0], key[1], str(len(members)), f"{worst_path['slack']:.3f}",
                         worst_path["start"], worst_path["end"], str(levels), str(buffers),
                         f"{cells:.3f}", f"{wires:.3f}", str(fanout), common))
        lines.append("\t".join(header))
        for row in rows:
            lines.append("\t".join(row))
        lines.append("")
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
