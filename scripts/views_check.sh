#!/usr/bin/env bash
# Views against flat timing

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "views_check: $1"
  echo "VIEWS AGAINST FLAT FAIL"
  exit 1
}

# name the inputs
flow_results=build/flow/results/ihp-sg13g2
lib_dir=${VIEWS_LIB_DIR:-build/handoff/lib}
top_odb=${VIEWS_TOP_ODB:-$flow_results/bittern_top/eco5/6_final.odb}
top_spef_dir=${VIEWS_TOP_SPEF_DIR:-build/signoff/bittern_top/parasitics}
part_views=${VIEWS_PART_VIEWS:-$flow_results/bittern_part/base}
stdcell_dir=${VIEWS_STDCELL_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2/lib}
sram_dir=${VIEWS_SRAM_DIR:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib}
func_sdc=${VIEWS_FUNC_SDC:-sdc/bittern_top_func.sdc}
abstract_sdc=${VIEWS_ABSTRACT_SDC:-sdc/bittern_top_abstract.sdc}
work=${VIEWS_WORK:-build/views_check}
report=${VIEWS_REPORT:-$work/views_against_flat.rpt}
build=${VIEWS_BUILD:-$top_odb}
flat_from=${VIEWS_FLAT_FROM:-}
threads=${VIEWS_THREADS:-2}

corners="slow_1p08V_125C fast_1p32V_m40C"
declare -A short=([slow_1p08V_125C]=slow [fast_1p32V_m40C]=fast)
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [fast_1p32V_m40C]=fast_1p32V_m55C)

for tool in openroad sta python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# check every input first
inputs=("$func_sdc" "$abstract_sdc")
[ -n "$flat_from" ] || inputs+=("$top_odb")
for corner in $corners; do
  inputs+=("$lib_dir/bittern_top_$corner.lib")
  if [ -z "$flat_from" ]; then
    inputs+=("$top_spef_dir/$corner.spef" "$stdcell_dir/sg13g2_stdcell_$corner.lib"
      "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner[$corner]}.lib"
      "$part_views/bittern_part_${short[$corner]}.lib")
  else
    inputs+=("$flat_from/flat_$corner.txt" "$flat_from/flat_$corner.sdc" "$flat_from/written_$corner.txt")
  fi
done
missing=0
for input in "${inputs[@]}"; do
  if [ ! -s "$input" ]; then
    echo "views_check: missing or empty input $input"
    missing=1
  fi
done
[ $missing -eq 0 ] || fail "an input is missing or empty"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# run one timing session, and fail unless it prints its closing line
session() {
  local kind=$1 corner=$2 tool=$3
  shift 3
  local log=$work/${kind}_$corner.log
  env "$@" VIEWS_KIND=$kind VIEWS_CORNER=$corner VIEWS_OUT=$work/${kind}_$corner.txt \
    $tool -threads "$threads" -no_init -no_splash -exit scripts/views_timing.tcl >"$log" 2>&1
  local code=$?
  if ! tail -n 1 "$log" | grep -q "^views_timing: $kind $corner: finished$"; then
    echo "views_check: the $kind session at $corner stopped (exit $code), see $log"
    grep -E "ERROR|Error" "$log" | head -n 5 | sed 's/^/  /'
    return 1
  fi
  echo "views_check: $kind session at $corner finished"
}

# run each kind of session at both corners at once, two sessions in all
both() {
  local kind=$1 status=0
  local pids=()
  for corner in $corners; do
    "$kind" "$corner" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

liberty() {
  local corner=$1
  echo "$stdcell_dir/sg13g2_stdcell_$corner.lib $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner[$corner]}.lib $part_views/bittern_part_${short[$corner]}.lib"
}

flat() {
  session flat "$1" openroad VIEWS_LIBERTY="$(liberty "$1")" VIEWS_ODB="$top_odb" \
    VIEWS_SPEF="$top_spef_dir/$1.spef" VIEWS_SDC="$func_sdc" VIEWS_WRITTEN_SDC="$work/flat_$1.sdc"
}

written() {
  session written "$1" openroad VIEWS_LIBERTY="$(liberty "$1")" VIEWS_ODB="$top_odb" \
    VIEWS_SPEF="$top_spef_dir/$1.spef" VIEWS_SDC="$abstract_sdc" VIEWS_BUDGETS="$work/budgets_$1.tcl"
}

# The view is read by itself in OpenSTA, because OpenROAD reads no netlist without a technology
view() {
  session view "$1" sta VIEWS_LIBERTY="$lib_dir/bittern_top_$1.lib" VIEWS_WRAPPER="$work/wrapper_$1.v" \
    VIEWS_SDC="$abstract_sdc" VIEWS_BUDGETS="$work/budgets_$1.tcl"
}

# time the routed top with sign-off's constraints
start=$SECONDS
if [ -n "$flat_from" ]; then
  echo "views_check: flat timing of the same build taken from $flat_from"
  for corner in $corners; do
    cp "$flat_from/flat_$corner.txt" "$flat_from/flat_$corner.sdc" "$flat_from/written_$corner.txt" "$work/" ||
      fail "cannot copy the flat timing of $corner"
  done
else
  echo "views_check: flat sessions with $func_sdc, logs in $work"
  both flat || fail "a flat session failed"
fi

# turn the budgets into plain delays and wrap each view
for corner in $corners; do
  python3 scripts/views_check.py budgets --sdc "$work/flat_$corner.sdc" --slacks "$work/flat_$corner.txt" \
    --output "$work/budgets_$corner.tcl" || fail "no budgets at $corner"
  python3 scripts/views_check.py wrapper --view "$lib_dir/bittern_top_$corner.lib" \
    --output "$work/wrapper_$corner.v" || fail "no wrapper for the $corner view"
done

# time the flat top as the views were written, then the views
if [ -z "$flat_from" ]; then
  echo "views_check: flat sessions with $abstract_sdc and the budgets"
  both written || fail "a flat session as written failed"
fi
both view || fail "a view session failed"
echo "views_check: sessions took $((SECONDS - start)) s"

# compare
python3 scripts/views_check.py compare --work "$work" --corners "$corners" --build "$build" --report "$report"
status=$?
[ $status -eq 0 ] || exit 1
tail -n 1 "$report" | grep -q "^VIEWS AGAINST FLAT PASS$" || fail "no verdict in $report"
