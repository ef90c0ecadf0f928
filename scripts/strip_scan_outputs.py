#!/usr/bin/env python3
# ------------------------------------------------------------------
# strip_scan_outputs.py       Netlist copy without the scan outputs
# ------------------------------------------------------------------
"""Print a copy of a flat netlist whose top no longer has the scan_out
port; the nets stay as wires, so the chains are still driven."""

import re
import sys


def main():
    path, top = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"module {top} not found in {path}")
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit(f"scan_out declared {count} times in {path}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
