#!/usr/bin/env python3
# ------------------------------------------------------------------
# route_overflow.py           Overflow left by each level's last route
# ------------------------------------------------------------------
"""Reads the global-route stage log and the ECO log of a level and
prints the overflow that the last global route of each leaves for
detailed routing. Exit 1 on any overflow, 2 when a log can't be read."""

import argparse
import re
import sys

OVERFLOW = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
FIRST_ROUTE = re.compile(r"^global_route (?!-start_incremental|-end_incremental)")
END_ROUTE = re.compile(r"^global_route -end_incremental")
ECO_REROUTE = re.compile(r"\[INFO FLW-0941\] ECO: (\d+) nets rerouted")
STAGE_END = re.compile(r"^(Repair antennas\.\.\.|Estimate parasitics\.\.\.)")


def last_route(lines, markers, name, needed):
    """Overflow after the last route that a marker line opens."""
    starts = [index for index, line in enumerate(lines) if any(m.search(line) for m in markers)]
    if not starts:
        if needed:
            sys.exit(f"route_overflow: {name} holds no global route")
        return None
    edges = tracks = 0
    for line in lines[starts[-1] + 1:]:
        if any(m.search(line) for m in markers):
            break
        match = OVERFLOW.search(line)
        if match:
            edges, tracks = int(match.group(1)), int(match.group(2))
    return len(starts), edges, tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--grt-log", required=True)
    parser.add_argument("--eco-log", required=True)
    args = parser.parse_args()

    try:
        grt = open(args.grt_log).read().splitlines()
        eco = open(args.eco_log).read().splitlines()
    except OSError as error:
        sys.exit(f"route_overflow: {error}")
    if not any(STAGE_END.search(line) for line in grt):
        sys.exit(f"route_overflow: {args.grt_log} ends before its stage does")

    missed = False
    results = [("global route stage", last_route(grt, [FIRST_ROUTE, END_ROUTE], args.grt_log, True)),
               ("ECO reroute", last_route(eco, [ECO_REROUTE], args.eco_log, False))]
    for name, result in results:
        if result is None:
            print(f"{args.level} {name}: no reroute")
            continue
        routes, edges, tracks = result
        verdict = "PASS" if tracks == 0 else "MISS"
        missed |= tracks > 0
        print(f"{verdict} {args.level} {name}: last of {routes} routes leaves "
              f"{tracks} tracks over on {edges} edges")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
