#!/usr/bin/env python3
# ------------------------------------------------------------------
# xcheck.py                   Four-state run of the top after reset
# ------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SRAM_MODELS = ("RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
BENCH = ("tb/beat_stimulus_pkg.sv", "tb/beat_converter_model.sv", "tests/xcheck/xcheck_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--plusargs", help="file of extra plusargs, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # File list
    sram_dir = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    try:
        rtl = json.loads((ROOT / arguments.design).read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"xcheck: cannot read the RTL list: {error}")
        print("XCHECK ERROR")
        return 2
    files = [ROOT / name for name in rtl] + [sram_dir / name for name in SRAM_MODELS] + [ROOT / name for name in BENCH]
    plusargs = []
    if arguments.plusargs:
        files.append(pathlib.Path(arguments.plusargs))
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        for path in missing:
            print(f"xcheck: missing {path}")
        print("XCHECK ERROR")
        return 2
    if arguments.plusargs:
        files.pop()
        plusargs = [line.strip() for line in pathlib.Path(arguments.plusargs).read_text().splitlines()
                    if line.strip().startswith("+")]
    file_list = out / "files.f"
    cell_dir = sram_dir.parent.parent / "sg13g2_stdcell/verilog"
    libraries = [f"-v {cell_dir / name}" for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    file_list.write_text("\n".join(["+define+FUNCTIONAL"] + libraries + [str(path) for path in files]) + "\n")

    # Run
    log = out / "run.log"
    command = shlex.split(arguments.simulator) + ["-f", str(file_list)] + plusargs
    try:
        with open(log, "w") as handle:
            finished = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"xcheck: timed out after {arguments.timeout} s")
        print("XCHECK ERROR")
        return 2
    except OSError as error:
        print(f"xcheck: cannot start the simulator: {error}")
        print("XCHECK ERROR")
        return 2

    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if "XCHECK" in line:
            print(line)
    passed = any(line.startswith("XCHECK PASS") for line in lines)
    failed = any("XCHECK FAIL" in line or "XCHECK unknown" in line for line in lines)
    if passed and not failed and finished.returncode == 0:
        print("XCHECK PASS")
        return 0
    if failed:
        print("XCHECK FAIL")
        return 1
    print(f"xcheck: simulator ended with {finished.returncode} and no verdict, see {log}")
    print("XCHECK ERROR")
    return 2


if __name__ == "__main__":
    sys.exit(main())
