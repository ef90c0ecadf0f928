#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh                      Axis unit benches in Verilator
# ------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit/axis
mkdir -p "$build"

# Vectors must match their generator
python3 model/axis.py --output "$build/cases" >/dev/null
cmp "$build/cases/kalman_filter.hex" tests/cases/axis/kalman_filter.hex

# Kit models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cat > "$build/kit.f" <<LIST
-DFUNCTIONAL
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
LIST

axis_rtl="rtl/axis.sv rtl/period_accumulator.sv rtl/kalman_filter.sv rtl/strobe_sampler.sv
          rtl/axis_registers.sv rtl/timestamp_ram.sv rtl/gain_ram.sv rtl/clock_gate.sv
          rtl/beat_channel.sv rtl/beat_conditioner.sv rtl/crossing_detector.sv
          rtl/crossing_fit.sv rtl/crossing_divider.sv"

passed=0
failed=0

run_bench() {
  local top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --x-initial unique --x-assign unique \
    --top-module "$top" -f "$build/kit.f" "$@" -Mdir "$build/$top" >"$build/$top.build.log" 2>&1
  if "$build/$top/V$top" +verilator+rand+reset+2 +verilator+seed+1 >"$build/$top.log" 2>&1 &&
     grep -qx "BENCH PASS" "$build/$top.log" && ! grep -q "BENCH FAIL" "$build/$top.log"; then
    echo "PASS $top"
    passed=$((passed + 1))
  else
    echo "FAIL $top (see $build/$top.log)"
    failed=$((failed + 1))
  fi
}

run_bench kalman_filter_tb rtl/clock_gate.sv rtl/kalman_filter.sv tests/unit/axis/kalman_filter_tb.sv
# shellcheck disable=SC2086
run_bench axis_tb $axis_rtl tests/unit/axis/axis_tb.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
