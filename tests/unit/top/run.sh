#!/bin/sh
# ------------------------------------------------------------------
# run.sh                      Top unit benches in Verilator
# ------------------------------------------------------------------
# Run from the repository root. Each bench prints BENCH PASS or BENCH FAIL.

set -e
build=${BUILD:-build}/unit/top
mkdir -p "$build"
status=0

for bench in decoder capture reference reset; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -f tests/unit/top/$bench.f --top-module ${bench}_tb \
    -Mdir "$build/$bench" > "$build/$bench.build.log" 2>&1
  "$build/$bench/V${bench}_tb" +seed=1 > "$build/$bench.log" 2>&1 || true
  grep -v "^- " "$build/$bench.log" | tail -n 2
  grep -q '^BENCH PASS' "$build/$bench.log" || status=1
done

exit $status
