#!/usr/bin/env bash
# Divided clock spacing check

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECK_BUILD:-$root/build/verif/clock_spacing}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# split the arguments into defines and plusargs
defines=(+define+FUNCTIONAL)
plusargs=()
for argument in "$@"; do
  case "$argument" in
    -D*) defines+=("+define+${argument#-D}") ;;
    +*) plusargs+=("$argument") ;;
    *)
      echo "check_clock_spacing: unknown argument $argument"
      echo "CLOCK SPACING FAIL"
      exit 2
      ;;
  esac
done
[ "${BENCH_DIVIDERS:-8}" = 4 ] && defines+=(+define+BITTERN_DIVIDERS_4)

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
          tests/clock_spacing_tb.sv)

# build
echo "check_clock_spacing: building in $build (${defines[*]})"
rm -rf "$build/obj"
if ! verilator --binary --timing -j 4 --top-module clock_spacing_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    "${defines[@]}" --Mdir "$build/obj" -o clock_spacing \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "CLOCK SPACING FAIL (build)"
  exit 1
fi

# run
echo "check_clock_spacing: running ${plusargs[*]:-with the default minimums}"
"$build/obj/clock_spacing" "${plusargs[@]}" 2>&1 | tee "$build/run.log" || true
if ! grep -q '^CLOCK SPACING PASS$' "$build/run.log"; then
  grep -q '^CLOCK SPACING FAIL' "$build/run.log" || echo "CLOCK SPACING FAIL (no verdict)"
  exit 1
fi
