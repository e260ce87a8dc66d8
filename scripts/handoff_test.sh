#!/usr/bin/env bash
# Hand-off checks on bad inputs

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

handoff=${HANDOFF_OUT:-build/handoff}
logs=${HANDOFF_LOGS:-build/handoff_logs}
work=${HANDOFF_TEST_WORK:-build/handoff_test}
lef_dir=${HANDOFF_LEF_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2/lef}
corners="slow_1p08V_125C fast_1p32V_m40C"

for input in "$handoff/MANIFEST" "$handoff/lef/bittern_top.lef" "$handoff/lef/bittern_top_antenna.txt" \
  "$logs/views_check/flat_slow_1p08V_125C.txt" "$lef_dir/sg13g2_tech.lef" \
  "${HANDOFF_TEST_PART_VIEWS:-build/flow/results/ihp-sg13g2/bittern_part/eco2}/bittern_part_fast.lib"; do
  if [ ! -s "$input" ]; then
    echo "handoff_test: missing or empty input $input; run scripts/handoff.sh first"
    echo "HANDOFF TESTS FAIL"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
failures=0

# run one case and compare its verdict with the expected one
expect() {
  local name=$1 verdict=$2 pattern=$3
  shift 3
  echo "handoff_test: $name, expecting $verdict"
  "$@" >"$work/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep -E "$pattern" "$work/$name.log" | tail -n 1)
  if { [ "$verdict" = PASS ] && [ $code -eq 0 ] && [[ "$line" == *PASS ]]; } ||
    { [ "$verdict" = FAIL ] && [ $code -ne 0 ] && [[ "$line" == *FAIL ]]; }; then
    echo "  as expected: $line (exit $code)"
    grep -E "^(error:|view_corners: .*NOT below|views_check: missing|handoff_antenna: .*(no |missing)|scan_description: missing)" \
      "$work/$name.log" | head -n 3 | sed 's/^/  /'
  else
    echo "  NOT as expected: ${line:-no verdict} (exit $code), see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# views: the hand-off's own, one with a changed arc, and one missing
mkdir -p "$work/views_good" "$work/views_arc" "$work/views_missing"
for corner in $corners; do
  cp "$handoff/lib/bittern_top_$corner.lib" "$work/views_good/"
  cp "$handoff/lib/bittern_top_$corner.lib" "$work/views_arc/"
done
python3 tests/cases/handoff_views/make_case.py "$handoff/lib/bittern_top_slow_1p08V_125C.lib" \
  "$work/views_arc/bittern_top_slow_1p08V_125C.lib" || exit 1
cp "$handoff/lib/bittern_top_slow_1p08V_125C.lib" "$work/views_missing/"
for case in good arc missing; do
  verdict=FAIL
  [ $case = good ] && verdict=PASS
  expect "views_$case" $verdict "^VIEWS AGAINST FLAT" env VIEWS_LIB_DIR="$work/views_$case" \
    VIEWS_FLAT_FROM="$logs/views_check" VIEWS_WORK="$work/views_${case}_work" VIEWS_BUILD="test case $case" \
    scripts/views_check.sh
done

# corner order of the partition's views: its own, a fast view with the slow clock-to-output (as
# a session with both corners loaded writes it), and a missing fast view
views=${HANDOFF_TEST_PART_VIEWS:-build/flow/results/ihp-sg13g2/bittern_part/eco2}
python3 tests/cases/view_corners/make_case.py "$views/bittern_part_slow.lib" "$views/bittern_part_fast.lib" \
  "$work/bittern_part_fast_mixed.lib" || exit 1
expect corners_good PASS "^VIEW CORNERS" python3 scripts/view_corners.py partition \
  "$views/bittern_part_slow.lib" "$views/bittern_part_typ.lib" "$views/bittern_part_fast.lib"
expect corners_mixed FAIL "^VIEW CORNERS" python3 scripts/view_corners.py partition \
  "$views/bittern_part_slow.lib" "$views/bittern_part_typ.lib" "$work/bittern_part_fast_mixed.lib"
expect corners_missing FAIL "^VIEW CORNERS" python3 scripts/view_corners.py partition \
  "$views/bittern_part_slow.lib" "$work/no_such_fast.lib"

# antenna areas: the hand-off's own, a pin without them, and no table
python3 tests/cases/handoff_antenna/make_case.py "$handoff/lef/bittern_top.lef" "$work/bittern_top_pin.lef" || exit 1
antenna() {
  openroad -python -no_splash -exit scripts/handoff_antenna.py check --tech-lef "$lef_dir/sg13g2_tech.lef" "$@"
}
expect antenna_good PASS "^ANTENNA AREAS" antenna --lef "$handoff/lef/bittern_top.lef" \
  --table "$handoff/lef/bittern_top_antenna.txt"
expect antenna_pin FAIL "^ANTENNA AREAS" antenna --lef "$work/bittern_top_pin.lef" \
  --table "$handoff/lef/bittern_top_antenna.txt"
expect antenna_table FAIL "^ANTENNA AREAS" antenna --lef "$handoff/lef/bittern_top.lef" \
  --table "$work/no_such_table.txt"

# scan description without the partition's database
expect scan_missing FAIL "^SCAN DESCRIPTION" openroad -python -no_splash -exit scripts/scan_description.py \
  --top-odb "$work/no_such_top.odb" --part-odb "$work/no_such_part.odb" --shift-sdc sdc/bittern_top_shift.sdc \
  --build test --table "$work/chains.rpt" --order "$work/order.txt"

if [ $failures -ne 0 ]; then
  echo "handoff_test: $failures cases not as expected"
  echo "HANDOFF TESTS FAIL"
  exit 1
fi
echo "HANDOFF TESTS PASS"
