#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan rules
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"

# instance, row, column, the channel that the data edge faces
MACROS = [
    ("u_ram_psc0", "north", 0, "S"),
    ("u_ram_psc1", "north", 1, "S"),
    ("u_ram_ssc0", "north", 2, "S"),
    ("u_ram_psc2", "middle", 0, "N"),
    ("u_ram_prf1", "middle", 1, "S"),
    ("u_ram_ssc1", "middle", 2, "N"),
    ("u_ram_buf0", "south", 0, "N"),
    ("u_ram_buf1", "south", 1, "N"),
    ("u_ram_prf0", "south", 2, "N"),
]

SOUTH_PORTS = ["clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
WEST_PORTS = ["smp_clk", "smp_rst_n", "smp_valid", "smp_i*", "smp_q*"]
EAST_PORTS = ["s_axis_*", "m_axis_*"]

FLIP_Y = {"N": "S", "S": "N", "E": "E", "W": "W"}
FLIP_X = {"N": "N", "S": "S", "E": "W", "W": "E"}
DEF_ORIENT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_settings(path):
    """Variables of a make file, with $(NAME) expanded from the same file."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            name, value = match.groups()
            value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), value)
            values[name] = value
    return values


def read_lef(paths):
    """Size of each macro and cell, and the pins of each with direction and shapes."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "rects": []}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin:
                masters[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*?)\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][unescape(match.group(1))] = {"master": match.group(2), "status": "UNPLACED"}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["pins"][name] = {
            "net": unescape(match.group(2)), "special": "+ SPECIAL" in entry,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None}
    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        for rect in re.finditer(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            box = tuple(int(v) / units for v in rect.groups())
            design["blockages"].append({"box": box, "soft": "SOFT" in entry,
                                        "component": "COMPONENT" in entry})
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][unescape(match.group(1))] = connections
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def turned(edge, orient):
    orient = DEF_ORIENT.get(orient, orient)
    if orient == "MX":
        return FLIP_Y[edge]
    if orient == "MY":
        return FLIP_X[edge]
    if orient == "R180":
        return FLIP_X[FLIP_Y[edge]]
    return edge


def pin_edge(master, pattern):
    width, height = master["size"]
    edges = set()
    for name, pin in master["pins"].items():
        if not re.fullmatch(pattern, name):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            gaps = {"W": x, "E": width - x, "S": y, "N": height - y}
            edges.add(min(gaps, key=gaps.get))
    return edges


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {text}")
        self.failures += not passed

    def note(self, text):
        self.lines.append(f"      {text}")


UTILIZATION = {
    "base":  (38.0, 47.0, "near 43%, at most 47%"),
    "final": (46.0, 48.0, "near 47%"),
}


def check_layout(design, masters, settings, stage, report, revision="base"):
    die = design["die"]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    clearance = float(settings["FP_MACRO_CLEARANCE_UM"])
    halo = float(settings["FP_MACRO_HALO_UM"])
    components = design["components"]
    cells = {name: c for name, c in components.items()
             if c["master"] in masters and masters[c["master"]]["class"] == "CORE"}

    def box_of(name):
        c = components[name]
        width, height = masters[c["master"]]["size"]
        if DEF_ORIENT.get(c["orient"], c["orient"]) in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (c["x"], c["y"], c["x"] + width, c["y"] + height)

    # -- outline
    report.check([round(v, 2) for v in die] == [float(v) for v in settings["DIE_AREA"].split()],
                 f"die {die[2]:.2f} x {die[3]:.2f} um as the settings give")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.check(1.5 <= aspect <= 1.7, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.2f} (1.5 to 1.7)")

    # -- macros
    sram = masters[SRAM]
    data_edges, control_edges = pin_edge(sram, r"dout0\[\d+\]"), pin_edge(sram, r"csb0")
    report.check(len(data_edges) == 1 and len(control_edges) == 1,
                 f"LEF: port-0 data on edge {''.join(data_edges)}, control on edge {''.join(control_edges)}")
    data_edge, control_edge = next(iter(data_edges)), next(iter(control_edges))
    found = {}
    for name, c in components.items():
        if c["master"] == SRAM:
            owner = [macro for macro in MACROS if name.startswith(macro[0] + ".")]
            report.check(len(owner) == 1, f"macro {name} is one of the plan's nine")
            if owner:
                found[owner[0][0]] = name
    report.check(len(found) == len(MACROS), f"{len(found)} of {len(MACROS)} macros found by master and instance name")
    if len(found) != len(MACROS):
        return
    boxes = {unit: box_of(name) for unit, name in found.items()}
    for unit, name in found.items():
        c = components[name]
        box = boxes[unit]
        report.check(c["status"] in ("FIXED", "FIRM"), f"{unit} fixed ({c['status']})")
        report.check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                     f"{unit} inside the core")
        for other, other_box in boxes.items():
            if other > unit and overlap(box, other_box) > 0:
                report.check(False, f"{unit} overlaps {other}")

    columns = sorted({round(box[0], 3) for box in boxes.values()})
    rows = sorted({round(box[1], 3) for box in boxes.values()})
    report.check(len(columns) == 3 and len(rows) == 3, f"macros in {len(columns)} columns and {len(rows)} rows")
    if len(columns) != 3 or len(rows) != 3:
        return
    row_names = dict(zip(rows, ["south", "middle", "north"]))
    for unit, row, column, data_side in MACROS:
        box, orient = boxes[unit], components[found[unit]]["orient"]
        where = (row_names.get(round(box[1], 3)), columns.index(round(box[0], 3)) if round(box[0], 3) in columns else -1)
        report.check(where == (row, column), f"{unit} in the {row} row, column {column}")
        control_side = {0: "E", 2: "W"}.get(column)
        faces = turned(data_edge, orient), turned(control_edge, orient)
        wanted = faces[0] == data_side and (faces[1] == control_side if control_side else faces[1] in "EW")
        report.check(wanted, f"{unit} {DEF_ORIENT.get(orient, orient)}: data faces {faces[0]} (want {data_side}), "
                             f"control faces {faces[1]} (want {control_side or 'a column channel'})")

    # -- channels
    width, height = sram["size"]
    left = columns
    low = rows
    for index in (0, 1):
        gap = left[index + 1] - left[index] - width
        report.check(gap >= float(settings["FP_COLUMN_CHANNEL_UM"]) - 0.01, f"column channel {index} {gap:.2f} um wide")
    channel_b = low[1] - low[0] - height
    channel_a = low[2] - low[1] - height
    for label, value, key in (("A", channel_a, "FP_CHANNEL_A_UM"), ("B", channel_b, "FP_CHANNEL_B_UM")):
        target = float(settings[key])
        report.check(abs(value - target) <= 7.0, f"channel {label} {value:.2f} um high (about {target:g})")
    east = (left[2] + width, core[1], core[2], core[3])
    report.check(east[2] - east[0] >= 270, f"east column {east[2] - east[0]:.2f} um wide")

    # -- tie-route clearance
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    for unit, box in boxes.items():
        gaps = {"W": (core[0], box[1], box[0], box[3]), "E": (box[2], box[1], core[2], box[3]),
                "S": (box[0], core[1], box[2], box[1]), "N": (box[0], box[3], box[2], core[3])}
        for side, strip in gaps.items():
            span = strip[2] - strip[0] if side in "WE" else strip[3] - strip[1]
            if span >= 2 * clearance:
                continue
            area = (strip[2] - strip[0]) * (strip[3] - strip[1])
            covered = sum(overlap(strip, block) for block in hard)
            report.check(span >= clearance - 1.0 and covered >= 0.999 * area,
                         f"{unit} keeps {span:.2f} um to the {side} core edge, {100 * covered / area:.0f}% under a hard blockage")

    # -- keep-outs and regions
    centres = {}
    areas = {}
    for name, c in cells.items():
        if c["status"] == "UNPLACED":
            report.check(False, f"{name} is not placed")
            continue
        w, h = masters[c["master"]]["size"]
        centres[name] = (c["x"] + w / 2, c["y"] + h / 2)
        areas[name] = w * h
    halos = [(b[0] - halo + 0.01, b[1] - halo + 0.01, b[2] + halo - 0.01, b[3] + halo - 0.01) for b in boxes.values()]
    in_halo = [name for name, point in centres.items() if any(inside(point, box) for box in halos)]
    report.check(not in_halo, f"no cell within the {halo:g} um macro halos ({len(in_halo)} found{': ' + ', '.join(in_halo[:3]) if in_halo else ''})")
    blocked = [name for name, point in centres.items() if any(inside(point, box) for box in hard)]
    report.check(not blocked, f"no cell under a hard blockage ({len(blocked)} found)")

    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(areas.values())
    utilization = 100 * cell_area / (core_area - macro_area)
    # The outline was set for the final revision at 47%, so the base sits near 43%.
    least, most, target = UTILIZATION[revision]
    report.check(least <= utilization <= most,
                 f"utilization {utilization:.1f}% of the core less the macros ({target}), "
                 f"{cell_area:.0f} um2 in {len(areas)} cells")

    middle = (core[1] + core[3]) / 2
    regions = {
        "channel A": [(core[0], low[1] + height, left[2] + width, low[2])],
        "channel B": [(core[0], low[0] + height, left[2] + width, low[1])],
        "east column, upper": [(east[0], middle, east[2], east[3])],
        "east column, lower": [(east[0], east[1], east[2], middle)],
        "column channels": [(left[i] + width, low[r], left[i + 1], low[r] + height) for i in (0, 1) for r in (0, 1, 2)],
    }
    limits = {"channel B": 65.0, "east column, lower": 65.0}
    report.note(f"{'region':<20} {'cells':>7} {'cell um2':>10} {'row um2':>10} {'density':>8}")
    for label, boxes_of_region in regions.items():
        row_area = 0.0
        for x, y, length in design["rows"]:
            row = (x, y, x + length, y + 2.72)
            for region in boxes_of_region:
                piece = overlap(row, region)
                if piece:
                    row_area += piece - sum(overlap(row, block) for block in hard if overlap(block, region))
        members = [name for name, point in centres.items() if any(inside(point, box) for box in boxes_of_region)]
        region_cells = sum(areas[name] for name in members)
        density = 100 * region_cells / row_area if row_area else 0.0
        report.note(f"{label:<20} {len(members):>7} {region_cells:>10.0f} {row_area:>10.0f} {density:>7.1f}%")
        if label in limits:
            report.check(density <= limits[label], f"{label} density {density:.1f}% (at most {limits[label]:g}%)")

    # -- pins
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.check(not unplaced, f"every port placed ({len(unplaced)} not)")

    def side_of(pin):
        gaps = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
        return min(gaps, key=gaps.get)

    for side, patterns in (("S", SOUTH_PORTS), ("W", WEST_PORTS), ("E", EAST_PORTS)):
        names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = [name for name in names if pins[name]["x"] is not None and side_of(pins[name]) != side]
        report.check(names and not wrong, f"{len(names)} ports on the {side} edge{' (wrong: ' + ', '.join(wrong[:4]) + ')' if wrong else ''}")
    clock = pins.get("clk")
    mouth = (left[1] + width, left[2])
    report.check(clock is not None and mouth[0] <= clock["x"] <= mouth[1],
                 f"clk at x {clock['x'] if clock else 0:.2f}, in the mouth of column channel 1 ({mouth[0]:.2f} to {mouth[1]:.2f})")
    samples = [pins[n] for n in pins if n.startswith("smp_")]
    report.check(all(low[1] + height <= p["y"] <= low[2] for p in samples if p["y"] is not None),
                 "sample ports beside channel A")
    streams = [pins[n] for n in pins if n.startswith(("s_axis", "m_axis"))]
    report.check(all(p["y"] >= middle for p in streams if p["y"] is not None), "stream ports beside the upper east column")

    # -- routing layers
    signal_top, supply_top = settings.get("MAX_ROUTING_LAYER"), "met5"
    report.check(signal_top == "met4" and settings.get("MIN_ROUTING_LAYER") == "met1",
                 f"signal routing met1 to {signal_top}")
    high = [name for name, pin in pins.items() if pin["layer"] not in ("met2", "met3")]
    report.check(not high, f"signal pins on met2 and met3 only ({len(high)} elsewhere)")
    supplies = [name for name, pin in design["pins"].items() if pin["special"]]
    report.check(sorted(supplies) == ["VDD", "VSS"] and all(design["pins"][n]["layer"] == supply_top for n in supplies),
                 f"supply pins {', '.join(sorted(supplies))} on {supply_top}")

    # -- scan
    check_scan(design, masters, stage, report)


def check_scan(design, masters, stage, report):
    components, nets = design["components"], design["nets"]
    flops = {name for name, c in components.items() if re.match(r"sky130_fd_sc_hd__s?e?df", c["master"])}
    plain = sorted(name for name in flops if not re.match(r"sky130_fd_sc_hd__se?df", components[name]["master"]))
    report.check(not plain, f"every flop is a scan flop ({len(plain)} plain{': ' + ', '.join(plain[:3]) if plain else ''})")

    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[inst, pin] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and pin.startswith("scan_in"):
                    driver[net] = ("PIN", pin)
                loads[net].append(("PIN", pin))
                continue
            master = masters.get(components.get(inst, {}).get("master", ""), {})
            direction = master.get("pins", {}).get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    # Repair leaves buffers, delay cells and inverter pairs on the chains. An
    # inverting buffer (bufinv) drives Y and counts as an inverter.
    def stage_of(inst):
        master = components.get(inst, {}).get("master", "")
        if re.search(r"__((clk)?inv|bufinv)_", master):
            return "Y", 1
        if re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$", master):
            return "X", 0
        return None, 0

    def next_links(net, seen, inversions=0):
        """Scan inputs and output ports behind a net, through buffers and
        inverters, each with the count of inverters on its way."""
        found = []
        for inst, pin in loads.get(net, []):
            output, inverts = stage_of(inst)
            if inst == "PIN" or pin == "SCD":
                found.append((inst, pin, inversions))
            elif output and (inst, output) in net_of and inst not in seen:
                seen.add(inst)
                found += next_links(net_of[inst, output], seen, inversions + inverts)
        return found

    def clock_of(inst):
        pin = "CLK" if (inst, "CLK") in net_of else "CLK_N"
        net = net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for i, p in loads.get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            cell = source[0]
            net = net_of.get((cell, "CLK"), net_of.get((cell, "A")))
        return None

    chains = []
    seen_flops = set()
    inverted = []
    for index in range(8):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        chain, end = [], None
        links = next_links(net, set()) if net else []
        while links:
            flops_here = [(inst, odd) for inst, pin, odd in links if pin == "SCD"]
            ports_here = [(pin, odd) for inst, pin, odd in links if inst == "PIN" and pin != port]
            if len(flops_here) != 1:
                if ports_here and not flops_here:
                    end = ports_here[0][0]
                    if ports_here[0][1] % 2:
                        inverted.append(end)
                break
            flop, odd = flops_here[0]
            if odd % 2:
                inverted.append(flop)
            if flop in seen_flops:
                break
            seen_flops.add(flop)
            chain.append(flop)
            links = next_links(net_of.get((flop, "Q")), set())
        chains.append((chain, end))

    if not any(chain for chain, _ in chains):
        report.check(stage == "floorplan", "scan chains not stitched yet" + ("" if stage == "floorplan" else ", after global placement"))
        return
    for index, (chain, end) in enumerate(chains):
        clocks = {clock_of(flop) for flop in chain}
        wanted = "smp_clk" if index == 0 else "clk"
        report.check(end == f"scan_out[{index}]" and clocks == {wanted},
                     f"chain {index}: scan_in[{index}] to {end}, {len(chain)} flops on {', '.join(sorted(map(str, clocks)))}")
        if chain:
            report.check(not fnmatch.fnmatchcase(chain[-1], "*_sync.stage1*"), f"chain {index} ends on {chain[-1]}, no synchronizer's first stage")
    lengths = [len(chain) for chain, _ in chains[1:]]
    report.check(max(lengths) - min(lengths) <= 1, f"chains 1 to 7 balanced ({min(lengths)} to {max(lengths)} flops)")
    missing = flops - seen_flops
    report.check(not missing, f"every scan flop on a chain ({len(missing)} not)")
    report.check(not inverted, f"no chain link inverts its data ({len(inverted)} do)")


# ----------------------------------------------------------------------------
# Comparison with a reference layout
# ----------------------------------------------------------------------------

def read_frame(path):
    """Outline, macros, taps, pins and supply wiring of a DEF, as written."""
    text = Path(path).read_text()

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    frame = {"die": re.search(r"^DIEAREA .*?;", text, re.M).group(0), "macros": {}, "taps": {}, "pins": {}}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match and match.group(2) in (SRAM, TAP):
            name, master, _, x, y, orient = match.groups()
            kind = "macros" if master == SRAM else "taps"
            frame[kind][unescape(name)] = f"{int(x) / units:.2f} {int(y) / units:.2f} {orient}"
    # A pin's net may change (scan outputs are stitched to other flops), its
    # layer, shape, place and orientation may not.
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
        if match:
            frame["pins"][unescape(match.group(1))] = " ".join(match.group(2).split())
    frame["grid"] = [" ".join(line.split()) for line in section("SPECIALNETS").splitlines() if line.strip()]
    return frame


def compare_reference(path, reference, report):
    ours, theirs = read_frame(path), read_frame(reference)
    name = Path(reference).name

    report.check(theirs["macros"] and theirs["taps"] and theirs["grid"],
                 f"{name} holds {len(theirs['macros'])} macros, {len(theirs['taps'])} taps and {len(theirs['grid'])} lines of supply wiring")
    report.check(ours["die"] == theirs["die"], f"outline as in {name}: {ours['die']}")

    for macro in sorted(set(ours["macros"]) | set(theirs["macros"])):
        here, there = ours["macros"].get(macro), theirs["macros"].get(macro)
        report.check(here == there, f"macro {macro} at {here} as in {name}" + ("" if here == there else f" (there {there})"))

    moved = [pin for pin in set(ours["pins"]) | set(theirs["pins"]) if ours["pins"].get(pin) != theirs["pins"].get(pin)]
    report.check(not moved, f"{len(ours['pins'])} pins with the layer, shape and place of {name} "
                            f"({len(moved)} differ{': ' + ', '.join(sorted(moved)[:4]) if moved else ''})")

    taps = [tap for tap in set(ours["taps"]) | set(theirs["taps"]) if ours["taps"].get(tap) != theirs["taps"].get(tap)]
    report.check(not taps, f"{len(ours['taps'])} taps as in {name} ({len(taps)} differ)")

    changed = sum(a != b for a, b in zip(ours["grid"], theirs["grid"])) + abs(len(ours["grid"]) - len(theirs["grid"]))
    report.check(not changed, f"supply wiring as in {name}, {len(ours['grid'])} lines ({changed} differ)")


# ----------------------------------------------------------------------------
# A layout that must fail
# ----------------------------------------------------------------------------

def spoil(source, target):
    """One macro turned the wrong way and clk moved to the west edge."""
    text = Path(source).read_text()
    text, turned_count = re.subn(r"(- u_ram_psc0\.u_macro \S+ \+ FIXED \( \S+ \S+ \) )(\S+)", r"\1N", text, count=1)
    text, moved_count = re.subn(r"(- clk \+ NET clk .*?\+ (?:FIXED|PLACED) \( )(\S+) (\S+)( \))", r"\g<1>0 700000\4", text,
                                count=1, flags=re.S)
    if not (turned_count and moved_count):
        sys.exit("spoil: the macro or the clk pin was not found")
    Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", default="placed", choices=["floorplan", "global", "placed"])
    parser.add_argument("--report")
    parser.add_argument("--revision", default="base", choices=sorted(UTILIZATION))
    parser.add_argument("--reference", metavar="DEF", help="a layout whose outline, macros, pins, taps and grid must be kept")
    parser.add_argument("--spoil", nargs=2, metavar=("DEF", "OUT"))
    args = parser.parse_args()
    if args.spoil:
        spoil(*args.spoil)
        return 0

    report = Report()
    try:
        settings = read_settings(args.config)
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        check_layout(design, masters, settings, args.stage, report, args.revision)
        if args.reference:
            compare_reference(args.def_file, args.reference, report)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        report.check(False, f"the check could not run: {error!r}")
    text = "\n".join(report.lines + [f"{report.failures} failed"]) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
