#!/usr/bin/env bash
# Reset X-propagation check

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECK_BUILD:-$root/build/verif/reset_x}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "check_reset_x: $1"
  echo "RESET X FAIL"
  exit 1
}

# pass -DNAME options to the compiler
defines=(-DFUNCTIONAL)
for argument in "$@"; do
  case "$argument" in
    -D*) defines+=("$argument") ;;
    *) fail "unknown argument $argument" ;;
  esac
done
[ "${BENCH_DIVIDERS:-8}" = 4 ] && defines+=(-DBITTERN_DIVIDERS_4)

cd "$root"
rm -rf "$build"
mkdir -p "$build"

# collect the sources, package first
sources=(rtl/bittern_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/bittern_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/sg13g2_slgcp_1.v
          "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
          "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
          tests/reset_x_tb.sv)

# build
echo "check_reset_x: building in $build (${defines[*]})"
if ! iverilog -g2012 "${defines[@]}" -s reset_x_tb -o "$build/reset_x.vvp" \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/build.log" | tail -n 20
  fail "build failed"
fi

# run
echo "check_reset_x: running"
vvp -n "$build/reset_x.vvp" 2>&1 | tee "$build/run.log" || true
grep -q '^RESET X PASS$' "$build/run.log" || {
  grep -q '^RESET X FAIL$' "$build/run.log" || echo "RESET X FAIL (no verdict)"
  exit 1
}
