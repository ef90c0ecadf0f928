#!/usr/bin/env python3
# ------------------------------------------------------------------
# run.py                      Beat channel unit bench runner
# ------------------------------------------------------------------

import argparse
import filecmp
import pathlib
import shlex
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
CASES = ROOT / "tests" / "cases" / "beat_channel"
FILES = HERE / "files.f"
TOP = "beat_channel_tb"
PASS_LINE = "PASS beat_channel"


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    text = pathlib.Path(log).read_text(errors="replace")
    passed = result.returncode == 0 and PASS_LINE in text.splitlines()
    return passed, text


def verilator(build, cases):
    folder = build / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TOP, "--Mdir", str(folder), "-f", str(FILES)]
    _, text = run(command, build / "verilator_build.log")
    if not (folder / f"V{TOP}").exists():
        return False, text
    return run([str(folder / f"V{TOP}"), f"+cases={cases}"], build / "verilator_run.log")


def simulator(prefix, build, cases):
    command = shlex.split(prefix) + ["-f", str(FILES), "--top", TOP, f"+cases={cases}"]
    return run(command, build / "simulator_run.log")


def corrupted(folder):
    """A copy of the cases with one expected instant changed."""
    for path in CASES.glob("*.hex"):
        shutil.copy(path, folder)
    path = folder / "window4_expected.hex"
    lines = path.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("1"))
    lines[index] = f"{int(lines[index], 16) ^ 1:09x}"
    path.write_text("\n".join(lines) + "\n")
    return folder


def cases_current():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / "model" / "beat_channel.py"), "--write-cases", folder],
                       check=True, stdout=subprocess.DEVNULL)
        names = sorted(p.name for p in CASES.glob("*.hex"))
        match, mismatch, errors = filecmp.cmpfiles(folder, CASES, names, shallow=False)
        return not mismatch and not errors and sorted(p.name for p in pathlib.Path(folder).glob("*.hex")) == names


def main():
    parser = argparse.ArgumentParser(description="Run the beat channel unit bench")
    parser.add_argument("--simulator", metavar="COMMAND",
                        help="command that compiles and runs a file list (-f and --top are appended)")
    parser.add_argument("--no-verilator", action="store_true", help="skip the Verilator run")
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "beat_channel"))
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    runners = []
    if not arguments.no_verilator:
        runners.append(("verilator", lambda cases: verilator(build, cases)))
    if arguments.simulator:
        runners.append(("simulator", lambda cases: simulator(arguments.simulator, build, cases)))
    if not runners:
        parser.error("nothing to run")

    results = []
    results.append(("cases match their generator", cases_current()))
    for name, runner in runners:
        passed, text = runner(CASES)
        for line in text.splitlines():
            if line.startswith(("window", "MISMATCH", "PASS", "FAIL")):
                print(f"  {name}: {line}")
        results.append((f"{name} on the cases", passed))
        with tempfile.TemporaryDirectory() as folder:
            passed, _ = runner(corrupted(pathlib.Path(folder)))
        results.append((f"{name} fails on a corrupted case", not passed))

    failed = 0
    for label, passed in results:
        print(f"{'ok  ' if passed else 'FAIL'} {label}")
        failed += not passed
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
