#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_table.py            Hand-off views as a table for a run record
# ------------------------------------------------------------------
# Prints an RST table of each file in a hand-off folder with its size,
# SHA-256 and how it compares with the table of an earlier run record.
# GDS files are compared by their date-free digests, given as
# NAME=DIGEST pairs for the earlier run. Exit 2 when a file or the
# earlier table can't be read.

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

ROW = re.compile(r"^\s*``([^`]+)``\s+([\d,]+)\s+([0-9a-f]{64})\b")


def fail(text):
    print(f"HANDOFF TABLE ERROR {text}", file=sys.stderr)
    sys.exit(2)


def earlier_rows(record):
    rows = {}
    for line in pathlib.Path(record).read_text().splitlines():
        match = ROW.match(line)
        if match:
            rows[match.group(1)] = match.group(3)
    if not rows:
        fail(f"no hand-off table in {record}")
    return rows


def gds_digest(path, script):
    out = subprocess.run([sys.executable, script, str(path)], capture_output=True, text=True)
    digests = re.findall(r"\b[0-9a-f]{64}\b", out.stdout)
    if out.returncode != 0 or len(digests) != 1:
        fail(f"no digest for {path}: {out.stderr.strip()[-200:]}")
    return digests[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--earlier", required=True, help="run record with the earlier table")
    parser.add_argument("--earlier-gds", action="append", default=[], help="NAME=DIGEST")
    parser.add_argument("--digest-script", default="scripts/gds_digest.py")
    parser.add_argument("--label", default="Against earlier")
    args = parser.parse_args()

    rows = earlier_rows(args.earlier)
    gds_before = dict(item.split("=", 1) for item in args.earlier_gds)
    if not pathlib.Path(args.dir).is_dir():
        fail(f"no folder {args.dir}")
    files = sorted(p for p in pathlib.Path(args.dir).iterdir() if p.is_file())
    if not files:
        fail(f"no files in {args.dir}")
    lines, digests = [], {}
    for path in files:
        sha = hashlib.sha256(path.read_bytes()).hexdigest()
        if path.name not in rows:
            state = "new"
        elif rows[path.name] == sha:
            state = "equal"
        elif path.suffix == ".gds":
            if path.name not in gds_before:
                fail(f"no earlier date-free digest for {path.name}")
            digests[path.name] = gds_digest(path, args.digest_script)
            state = "dates only" if digests[path.name] == gds_before[path.name] else "differs"
        else:
            state = "differs"
        lines.append((f"``{path.name}``", f"{path.stat().st_size:,}", sha, state))
    widths = [max(len(row[i]) for row in lines + [("File", "Bytes", "SHA-256", args.label)])
              for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    def line(cells):
        return "  ".join(c.rjust(w) if i == 1 else c.ljust(w)
                         for i, (c, w) in enumerate(zip(cells, widths))).rstrip()

    print(rule)
    print(line(("File", "Bytes", "SHA-256", args.label)))
    print(rule)
    for row in lines:
        print(line(row))
    print(rule)
    for name, digest in digests.items():
        print(f"date-free digest {name} {digest}", file=sys.stderr)


if __name__ == "__main__":
    main()
