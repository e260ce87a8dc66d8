#!/usr/bin/env bash
# Bittern-CFD testbench runner

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
jobs=${BENCH_THREADS:-4}
defines=(+define+FUNCTIONAL +define+BENCH_SRAM_WATCH)
cases=tests/cases

# Build the shared-divider variant in its own folder. Its release latency
# differs, so it runs only the vectors made for it.
case "${BENCH_DIVIDERS:-8}" in
  8) ;;
  4)
    build=$build/dividers4
    cases=tests/cases/dividers4
    defines+=(+define+BITTERN_DIVIDERS_4)
    ;;
  *)
    echo "run_bench: BENCH_DIVIDERS must be 8 or 4"
    exit 1
    ;;
esac
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root"
mkdir -p "$build"

# collect the sources, package first
sources=(rtl/bittern_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/bittern_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/sg13g2_slgcp_1.v
          "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
          "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
          ${BENCH_EXTRA_SOURCES:-}
          tb/bittern_tb.sv)

# build
echo "run_bench: building in $build, vectors from $cases"
verilator --binary --timing -j "$jobs" --top-module bittern_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  "${defines[@]}" --Mdir "$build/obj" -o bittern_bench \
  "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    echo "run_bench: build failed"
    exit 1
  }

# pick the runs
if [ $# -gt 0 ]; then
  tests=("$@")
else
  tests=()
  for file in "$cases"/*.cyc; do
    tests+=("$(basename "$file" .cyc)")
  done

  # runs that the bench makes without vectors
  tests+=(table_reset apb_presetn)
fi

# run each test
failed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  "$build/obj/bittern_bench" +test="$test" +cases="$cases" +period_ns=6 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
  verdict=${verdict:-BENCH NONE}
  grep '^FIGURE' "$log" || true
  printf 'run_bench: %-11s %-11s %6.1f s\n' "$test" "$verdict" "$seconds"
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 6 '^MISMATCH' "$log" || tail -n 5 "$log"
    failed=$((failed + 1))
  fi
done

echo "run_bench: ${#tests[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
