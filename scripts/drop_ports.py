#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : netlist copy without some output ports
# ============================================================================

import re
import sys
from pathlib import Path


def drop(text, names):
    """The named outputs of the first module become plain wires."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) == len(ports):
        sys.exit(f"drop_ports: none of {' '.join(names)} is a port")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if not count:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py PORTS IN OUT, with the ports parted by commas")
    source, target = Path(sys.argv[2]), Path(sys.argv[3])
    target.write_text(drop(source.read_text(), sys.argv[1].split(",")))
