#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views_sta.py          Hand-off slack in OpenSTA against the head
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys

HEAD = re.compile(r"^# worst slack with the project's SDC: (.+)$", re.MULTILINE)
FIGURE = re.compile(r"^(max|min) (\w+) (-?\d+\.\d+)$")
SLACK = re.compile(r"^VIEWS TIMER SLACK (max|min) (-?\d+\.\d+|\S+)$", re.MULTILINE)
SIDES = {"max": "setup", "min": "hold"}


def pairs(values, what):
    table = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not path:
            raise SystemExit(f"check_views_sta: {what} wants KEY=PATH, got {value}")
        table.setdefault(key, []).append(path)
    return table


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def recorded_slack(sdc):
    """The layout tool's slacks that the head of a hand-off SDC records."""
    text = pathlib.Path(sdc).read_text(errors="replace")
    found = HEAD.search(text)
    if not found:
        return None, f"{sdc} has no slack figures in its head"
    figures = {}
    for item in found.group(1).split(","):
        match = FIGURE.match(item.strip())
        if not match:
            return None, f"{sdc}: unparsed slack figure '{item.strip()}'"
        figures[(match.group(1), match.group(2))] = float(match.group(3))
    return figures, None


def run_session(arguments, mode, sdc, corner, libs, out):
    log = out / f"{mode}_{corner}.log"
    environment = dict(os.environ)
    environment.update({
        "VIEWS_TOP": arguments.top,
        "VIEWS_LIBS": " ".join(libs),
        "VIEWS_NETLIST": arguments.netlist,
        "VIEWS_SPEF": arguments.spef,
        "VIEWS_SDC": sdc,
    })
    script = pathlib.Path(__file__).with_name("check_views_sta.tcl")
    command = shlex.split(arguments.timer) + [str(script)]
    try:
        with open(log, "w") as handle:
            finished = subprocess.run(command, env=environment, stdout=handle,
                                      stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return None, None, f"timed out after {arguments.timeout} s, see {log}"
    except OSError as error:
        return None, None, f"cannot start the timer: {error}"

    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("VIEWS TIMER ERROR"):
            return None, None, f"{line[len('VIEWS TIMER ERROR '):]}, see {log}"
        if line.startswith("VIEWS TIMER UNREAD"):
            return None, line[len("VIEWS TIMER UNREAD "):], None
    slacks = {side: value for side, value in SLACK.findall(text)}
    if finished.returncode != 0 or sorted(slacks) != ["max", "min"]:
        return None, None, f"session ended with {finished.returncode} and slacks for {sorted(slacks)}, see {log}"
    try:
        return {side: float(value) for side, value in slacks.items()}, None, None
    except ValueError:
        return None, None, f"unparsed slack {slacks}, see {log}"


def main():
    arguments = parse_arguments()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    libs = pairs(arguments.lib, "--lib")
    modes = {mode: paths[0] for mode, paths in pairs(arguments.sdc, "--sdc").items()}

    # Inputs
    missing = [path for path in (arguments.netlist, arguments.spef, *modes.values())
               if not os.path.isfile(path)]
    for corner in arguments.corners:
        if corner not in libs:
            missing.append(f"Liberty of corner {corner}")
        else:
            missing += [path for path in libs[corner] if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"VIEWS ERROR {arguments.top}: missing {path}")
        return 2

    errors = []
    recorded = {}
    for mode, sdc in modes.items():
        figures, error = recorded_slack(sdc)
        if error:
            errors.append(error)
            continue
        absent = [f"{side} {corner}" for corner in arguments.corners for side in SIDES
                  if (side, corner) not in figures]
        if absent:
            errors.append(f"{sdc} records no slack for {', '.join(absent)}")
        recorded[mode] = figures
    if errors:
        for line in errors:
            print(f"VIEWS ERROR {arguments.top}: {line}")
        return 2

    # One session for each mode and corner
    sessions = [(mode, corner) for mode in modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(run_session, arguments, key[0], modes[key[0]], key[1],
                                    libs[key[1]], out) for key in sessions}
        results = {key: future.result() for key, future in futures.items()}

    # Table
    misses = []
    print(f"{'mode':>6}  {'corner':>6}  {'check':>5}  {'OpenSTA':>9}  {'layout':>9}  {'apart':>7}")
    for mode, corner in sessions:
        slacks, unread, error = results[(mode, corner)]
        if error:
            errors.append(f"{mode} {corner}: {error}")
            continue
        if unread:
            misses.append(f"{mode} {corner}: the timer can't read {unread}")
            continue
        for side, check in SIDES.items():
            timer = slacks[side]
            layout = recorded[mode][(side, corner)]
            apart = timer - layout
            print(f"{mode:>6}  {corner:>6}  {check:>5}  {timer:>9.4f}  {layout:>9.4f}  {apart * 1000:>+5.1f} ps")
            if abs(apart) > arguments.tolerance + 1e-9:
                misses.append(f"{mode} {corner}: {check} slack {timer:.4f} ns in OpenSTA, "
                              f"{layout:.4f} ns in the layout tool, {abs(apart) * 1000:.1f} ps apart")

    for line in errors:
        print(f"VIEWS ERROR {arguments.top}: {line}")
    for line in misses:
        print(f"VIEWS FAIL {arguments.top}: {line}")
    if errors:
        return 2
    if misses:
        return 1
    print(f"VIEWS PASS {arguments.top}: OpenSTA within {arguments.tolerance * 1000:.0f} ps of the layout tool"
          f" in {len(sessions)} sessions, one corner each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
