#!/usr/bin/env python3
# ============================================================================
# scan_capture.py : chains, clock gate fault and unload comparison
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
INPUT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*$")
OUTPUT = re.compile(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*$")
REPORT_CHAIN = re.compile(r"chain (\d): scan_in\[\d\] to scan_out\[\d\], (\d+) flops")
STREAM = re.compile(r"^pattern (\d+) chain (\d+) ([01xz]*)$")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")
# buffers, delay cells and inverter pairs that repair leaves on the chains
INVERTER = re.compile(r"__((clk)?inv|bufinv)_")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
# bit index and cell suffix of a flop's name
REGISTER = re.compile(r"(\[\d+\])?\$.*$")


def fail(message):
    print(f"scan_capture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def name_of(net):
    return net.strip().lstrip("\\")


def stage_output(master):
    """Output pin of a buffer or inverter, and whether it inverts."""
    if INVERTER.search(master):
        return "Y", 1
    if BUFFER.search(master):
        return "X", 0
    return None, 0


class Netlist:

    def __init__(self, path):
        text = path.read_text()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        for statement in body.split(";"):
            match = INSTANCE.match(statement)
            if match:
                master, instance = match.group(1), name_of(match.group(2))
                self.cells[instance] = master
                for pin, net in CONNECTION.findall(match.group(3)):
                    self.pins[instance, pin] = name_of(net)
                    if pin in OUTPUTS:
                        self.driver[name_of(net)] = (instance, pin)
                    else:
                        self.loads[name_of(net)].append((instance, pin))
                continue
            match = ASSIGN.match(statement)
            if match:
                self.loads[name_of(match.group(2))].append(("PORT", name_of(match.group(1))))
                continue
            match = INPUT.match(statement)
            if match:
                self.inputs.add(match.group(1))
            match = OUTPUT.match(statement)
            if match:
                self.outputs.add(match.group(1))

    def links(self, net, seen, inversions=0):
        """Scan inputs and output ports behind a net, through buffers and
        inverters, each with the count of inverters on its way."""
        found = []
        for instance, pin in self.loads.get(net, []):
            output, inverts = stage_output(self.cells.get(instance, ""))
            if instance == "PORT" or pin == "SCD":
                found.append((instance, pin, inversions))
            elif output and instance not in seen and (instance, output) in self.pins:
                seen.add(instance)
                driven = self.pins[instance, output]
                # an output buffer drives a scan output's own net
                if driven.startswith("scan_out[") and "scan_out" in self.outputs:
                    found.append(("PORT", driven, inversions + inverts))
                found += self.links(driven, seen, inversions + inverts)
        return found

    def source(self, net):
        """Input port or cell output ahead of a net, through buffers and
        inverters."""
        inversions = 0
        for _ in range(64):
            if net in self.inputs or re.sub(r"\[\d+\]$", "", net) in self.inputs:
                return net, inversions
            if net not in self.driver:
                return net, inversions
            instance, pin = self.driver[net]
            output, inverts = stage_output(self.cells[instance])
            if output != pin:
                return f"{instance} ({self.cells[instance]} {pin})", inversions
            inversions += inverts
            net = self.pins.get((instance, "A"))
        return net, inversions


# ----------------------------------------------------------------------------
# Chains and clock gates
# ----------------------------------------------------------------------------

def trace_chains(netlist):
    chains = []
    for index in range(CHAINS):
        chain = []
        links = netlist.links(f"scan_in[{index}]", set())
        while True:
            flops = [(instance, odd) for instance, pin, odd in links if pin == "SCD"]
            ports = [(pin, odd % 2) for instance, pin, odd in links if instance == "PORT"]
            if len(flops) != 1:
                if flops or ports != [(f"scan_out[{index}]", 0)]:
                    fail(f"chain {index} does not reach scan_out[{index}] after {len(chain)} flops")
                break
            flop, odd = flops[0]
            if odd % 2 or flop in chain:
                fail(f"chain {index} inverts or loops at {flop}")
            chain.append(flop)
            links = netlist.links(netlist.pins.get((flop, "Q")), set())
        chains.append(chain)

    flops = {instance for instance, master in netlist.cells.items() if FLOP.match(master)}
    missing = flops - {flop for chain in chains for flop in chain}
    if missing:
        fail(f"{len(missing)} flops on no chain, such as {sorted(missing)[0]}")
    return chains


def chains_command(arguments):
    netlist = Netlist(arguments.netlist)
    chains = trace_chains(netlist)
    lengths = [len(chain) for chain in chains]
    if arguments.report:
        reported = {int(index): int(count) for index, count in REPORT_CHAIN.findall(arguments.report.read_text())}
        if reported != dict(enumerate(lengths)):
            fail(f"chains of {lengths} flops in the netlist, {reported} in {arguments.report}")
    arguments.out.write_text(json.dumps(chains, indent=0) + "\n")

    sources = defaultdict(int)
    for instance, master in netlist.cells.items():
        if CLOCK_GATE.match(master):
            net, inversions = netlist.source(netlist.pins.get((instance, "SCE"), ""))
            sources[("not " if inversions % 2 else "") + net] += 1
    summary = ", ".join(f"{count} from {net}" for net, count in sorted(sources.items()))
    arguments.gates.write_text(f"clock gates' SCE: {summary}\n")
    print(" ".join(f"+length{index}={count}" for index, count in enumerate(lengths)))


# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

# The pin is edited in the instance's own statement alone, and a name that is
# not found exactly once stops the run, so the faulty netlist never comes out
# equal to the good one.
def fault_command(arguments):
    text = arguments.netlist.read_text()
    head = re.compile(rf"^\s*sky130_\w+\s+{re.escape(chr(92) + arguments.instance)}\s", re.M)
    starts = [match.start() for match in head.finditer(text)]
    if len(starts) != 1:
        fail(f"{len(starts)} instances named {arguments.instance} in {arguments.netlist}")
    start = starts[0]
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{arguments.pin}\(\s*[^()]*?\s*\)", f".{arguments.pin}({arguments.value})",
                               text[start:end])
    if count != 1:
        fail(f"{arguments.instance} has {count} pins {arguments.pin}")
    arguments.out.write_text(text[:start] + statement + text[end:])
    print(f"{arguments.instance}: {arguments.pin} tied to {arguments.value}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_stream(path):
    stream = {}
    for line in path.read_text().splitlines():
        match = STREAM.match(line)
        if not match:
            fail(f"unreadable line in {path}: {line[:60]}")
        stream[int(match.group(1)), int(match.group(2))] = match.group(3)
    if not stream:
        fail(f"no unloaded bits in {path}")
    return stream


def compare_command(arguments):
    chains = json.loads(arguments.chains.read_text())
    good = read_stream(arguments.good)
    faulty = read_stream(arguments.faulty)
    if good.keys() != faulty.keys():
        fail("the two runs unloaded different patterns or chains")

    # Bit k of an unload is the flop k places before scan_out.
    def flop_of(chain, bit):
        return chains[chain][len(chains[chain]) - 1 - bit]

    shown = []
    unknown = defaultdict(int)
    uncertain = 0
    for (pattern, chain), bits in sorted(good.items()):
        if len(bits) != len(chains[chain]) or len(faulty[pattern, chain]) != len(bits):
            fail(f"pattern {pattern} chain {chain}: {len(bits)} bits for {len(chains[chain])} flops")
        for bit, (expected, seen) in enumerate(zip(bits, faulty[pattern, chain])):
            if expected not in "01":
                unknown[flop_of(chain, bit)] += 1
            elif seen not in "01":
                uncertain += 1
            elif seen != expected:
                shown.append((pattern, chain, flop_of(chain, bit), expected, seen))

    registers = defaultdict(lambda: [0, 0])
    for flop, count in unknown.items():
        register = registers[REGISTER.sub("", flop)]
        register[0] += 1
        register[1] += count

    patterns = len({pattern for pattern, _ in good})
    bits = sum(len(value) for value in good.values())
    print(f"good run: {bits} bits over {patterns} patterns, {sum(unknown.values())} unknown in {len(unknown)} flops")
    for register, (flops, count) in sorted(registers.items())[:arguments.list]:
        print(f"  unknown: {register}, {count} bits in {flops} flops")
    if len(registers) > arguments.list:
        print(f"  and {len(registers) - arguments.list} more registers")
    print(f"faulty run: {uncertain} bits unknown where the good run has a value")
    for pattern, chain, flop, expected, seen in shown[:arguments.list]:
        print(f"  differs: pattern {pattern} chain {chain} {flop}: good {expected}, faulty {seen}")

    hit = sorted({pattern for pattern, *_ in shown})
    if shown:
        print(f"SCAN CAPTURE PASS the fault shows in {len(shown)} bits, in patterns {' '.join(map(str, hit))} "
              f"of {patterns}")
    else:
        compared = bits - sum(unknown.values()) - uncertain
        print(f"SCAN CAPTURE FAIL the fault shows in none of {patterns} patterns ({compared} known bits compared)")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="trace the chains, print their lengths as plusargs")
    chains.add_argument("--netlist", type=Path, required=True)
    chains.add_argument("--report", type=Path, help="floorplan check report whose lengths must agree")
    chains.add_argument("--out", type=Path, required=True, help="flops of each chain, scan_in first")
    chains.add_argument("--gates", type=Path, required=True, help="where the clock gates' SCE comes from")
    chains.set_defaults(run=chains_command)

    fault = commands.add_parser("fault", help="copy of the netlist with one pin tied")
    fault.add_argument("--netlist", type=Path, required=True)
    fault.add_argument("--instance", required=True)
    fault.add_argument("--pin", default="GATE")
    fault.add_argument("--value", default="1'b0")
    fault.add_argument("--out", type=Path, required=True)
    fault.set_defaults(run=fault_command)

    compare = commands.add_parser("compare", help="unloaded bits of a good and a faulty run")
    compare.add_argument("--chains", type=Path, required=True)
    compare.add_argument("--good", type=Path, required=True)
    compare.add_argument("--faulty", type=Path, required=True)
    compare.add_argument("--list", type=int, default=10, help="registers and bits listed of each kind")
    compare.set_defaults(run=compare_command)

    arguments = parser.parse_args()
    for name in ("netlist", "report", "good", "faulty"):
        path = getattr(arguments, name, None)
        if path is not None and not path.is_file():
            fail(f"no file {path}")
    if arguments.command == "compare" and not arguments.chains.is_file():
        fail(f"no file {arguments.chains}")
    arguments.run(arguments)


if __name__ == "__main__":
    main()
