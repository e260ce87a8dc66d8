#!/usr/bin/env bash
# Hand-off views of the block

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "handoff: $1"
  echo "HANDOFF FAIL"
  exit 1
}

# name the sources
flow_results=build/flow/results/ihp-sg13g2
top_gds=${HANDOFF_TOP_GDS:-$flow_results/bittern_top/eco5/6_final.gds}
top_odb=${HANDOFF_TOP_ODB:-$flow_results/bittern_top/eco5/6_final.odb}
top_netlist=${HANDOFF_TOP_NETLIST:-$flow_results/bittern_top/eco5/6_final.v}
part_netlist=${HANDOFF_PART_NETLIST:-$flow_results/bittern_part/eco2/6_final.v}
part_odb=${HANDOFF_PART_ODB:-$flow_results/bittern_part/eco2/6_final.odb}
part_views=${HANDOFF_PART_VIEWS:-$flow_results/bittern_part/base}
top_spef_dir=${HANDOFF_TOP_SPEF_DIR:-build/signoff/bittern_top/parasitics}
part_spef_dir=${HANDOFF_PART_SPEF_DIR:-build/signoff/bittern_part/parasitics}
func_sdc=${HANDOFF_FUNC_SDC:-sdc/bittern_top_func.sdc}
shift_sdc=${HANDOFF_SHIFT_SDC:-sdc/bittern_top_shift.sdc}
abstract_sdc=${HANDOFF_ABSTRACT_SDC:-sdc/bittern_top_abstract.sdc}
skew_dir=${HANDOFF_SKEW_DIR:-build/flat_timing}
stdcell_dir=${HANDOFF_STDCELL_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2/lib}
sram_dir=${HANDOFF_SRAM_DIR:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib}
lef_dir=${HANDOFF_LEF_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2/lef}
build=${HANDOFF_BUILD:-$(git rev-parse --short HEAD 2>/dev/null || echo "no commit"), $top_odb}
out=${HANDOFF_OUT:-build/handoff}
logs=${HANDOFF_LOGS:-build/handoff_logs}
threads=${HANDOFF_THREADS:-2}

corners="slow_1p08V_125C fast_1p32V_m40C"
declare -A short=([slow_1p08V_125C]=slow [fast_1p32V_m40C]=fast)
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [fast_1p32V_m40C]=fast_1p32V_m55C)

# The views are written to a staging folder and replace the output folder only when every check
# has passed, so that a failed run leaves the last good hand-off in place
stage=$out.new
if [ -e "$out" ] && [ ! -f "$out/MANIFEST" ]; then
  fail "$out exists and holds no MANIFEST, so it is no earlier hand-off; name another HANDOFF_OUT"
fi
rm -rf "$stage"
mkdir -p "$stage"/{gds,lef,lib,verilog,spef,sdc,skew,scan} "$logs" || fail "cannot make $stage"

# check every source before the first copy
sources=("$top_gds" "$top_odb" "$top_netlist" "$part_netlist" "$part_odb" "$func_sdc" "$shift_sdc" "$abstract_sdc"
  "$skew_dir/summary.rpt" "$lef_dir/sg13g2_tech.lef" "$lef_dir/sg13g2_stdcell.lef")
for corner in $corners; do
  sources+=("$top_spef_dir/$corner.spef" "$part_spef_dir/$corner.spef"
    "$stdcell_dir/sg13g2_stdcell_$corner.lib"
    "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner[$corner]}.lib"
    "$part_views/bittern_part_${short[$corner]}.lib"
    "$skew_dir/${corner}_func.rpt" "$skew_dir/${corner}_shift.rpt")
done
echo "handoff: checking ${#sources[@]} sources"
missing=0
for source in "${sources[@]}"; do
  if [ ! -s "$source" ]; then
    echo "handoff: missing or empty source $source"
    missing=1
  fi
done
[ $missing -eq 0 ] || fail "a source is missing or empty"

# copy a source into the staging folder and note it in the manifest
manifest=$stage/MANIFEST
# The header names the commit, whether the checkout differs from it, and the run: the build
# folder and, under make signoff, the time of its first step's stamp, which a run's record names
commit=$(git rev-parse HEAD 2>/dev/null || echo "no commit")
changed=$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)
first_stamp=build/signoff/stamps/01_part_flow
if [ -f "$first_stamp" ]; then
  run="make signoff in $(pwd)/build, step 01 stamped $(date -u -r "$first_stamp" '+%F %T') UTC"
else
  run="no make signoff stamp in $(pwd)/build"
fi
{
  echo "# hand-off of bittern_top"
  echo "# commit: $commit, $changed tracked files differ from it"
  echo "# run: $run"
  echo "# written: $(date -u '+%F %T') UTC"
  echo "# build: $build"
  echo "# lines below: SHA-256, file in this folder, its sources"
} >"$manifest"
note() {
  local file=$1 source=$2
  printf "%s  %s  %s\n" "$(sha256sum "$stage/$file" | cut -d' ' -f1)" "$file" "$source" >>"$manifest"
}
copy() {
  local source=$1 file=$2
  echo "handoff: copying $source"
  cp "$source" "$stage/$file" || fail "cannot copy $source"
  note "$file" "$source"
}

# copy the layout, netlists, parasitics, constraints and skew report
copy "$top_gds" gds/bittern_top.gds
copy "$top_netlist" verilog/bittern_top.v
copy "$part_netlist" verilog/bittern_part.v
for corner in $corners; do
  copy "$top_spef_dir/$corner.spef" "spef/bittern_top_$corner.spef"
  copy "$part_spef_dir/$corner.spef" "spef/bittern_part_$corner.spef"
done
copy "$func_sdc" sdc/bittern_top_func.sdc
copy "$shift_sdc" sdc/bittern_top_shift.sdc
copy "$skew_dir/summary.rpt" skew/summary.rpt
for corner in $corners; do
  for mode in func shift; do
    copy "$skew_dir/${corner}_$mode.rpt" "skew/${corner}_$mode.rpt"
  done
done

# Write each corner's view in a session of its own, because with several corners loaded the fast
# view gets the slow delays and so hides hold misses
for corner in $corners; do
  view=lib/bittern_top_$corner.lib
  lef=""
  [ "$corner" = slow_1p08V_125C ] && lef=$stage/lef/bittern_top.lef
  log=$logs/views_$corner.log
  echo "handoff: writing the $corner view, log $log"
  start=$SECONDS
  HANDOFF_CORNER=$corner HANDOFF_VIEW=$stage/$view HANDOFF_LEF=$lef HANDOFF_ODB=$top_odb \
    HANDOFF_SDC=$abstract_sdc HANDOFF_SPEF=$top_spef_dir/$corner.spef \
    HANDOFF_LIBERTY="$stdcell_dir/sg13g2_stdcell_$corner.lib $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner[$corner]}.lib $part_views/bittern_part_${short[$corner]}.lib" \
    openroad -threads "$threads" -no_init -no_splash -exit flow/top/handoff_views.tcl >"$log" 2>&1
  code=$?
  grep -E "^handoff_views:|ERROR|Error" "$log" | sed 's/^/  /'
  if ! tail -n 1 "$log" | grep -q "^handoff_views: $corner finished$"; then
    fail "the $corner session stopped before its closing line (exit $code), see $log"
  fi
  echo "handoff: $corner view in $((SECONDS - start)) s"
  note "$view" "$top_odb $top_spef_dir/$corner.spef $abstract_sdc"
done
[ -s "$stage/lef/bittern_top.lef" ] || fail "no abstract LEF"

# Add the antenna areas of every signal pin to the abstract, then read it back with OpenROAD's
# LEF reader and fail if a pin lacks them
echo "handoff: antenna areas from $top_odb, log $logs/antenna.log"
openroad -python -no_splash -exit scripts/handoff_antenna.py write --tech-lef "$lef_dir/sg13g2_tech.lef" \
  --cell-lef "$lef_dir/sg13g2_stdcell.lef" --top-odb "$top_odb" --part-odb "$part_odb" \
  --lef "$stage/lef/bittern_top.lef" --table "$stage/lef/bittern_top_antenna.txt" >"$logs/antenna.log" 2>&1 ||
  fail "no antenna areas, see $logs/antenna.log"
openroad -python -no_splash -exit scripts/handoff_antenna.py check --tech-lef "$lef_dir/sg13g2_tech.lef" \
  --lef "$stage/lef/bittern_top.lef" --table "$stage/lef/bittern_top_antenna.txt" \
  --round-trip "$logs/antenna_round_trip.lef" >>"$logs/antenna.log" 2>&1
code=$?
grep -E "^handoff_antenna:|^ANTENNA AREAS" "$logs/antenna.log" | sed 's/^/  /'
[ $code -eq 0 ] && tail -n 1 "$logs/antenna.log" | grep -q "^ANTENNA AREAS PASS$" ||
  fail "the abstract's antenna areas did not read back, see $logs/antenna.log"
note lef/bittern_top.lef "$top_odb $part_odb $lef_dir/sg13g2_stdcell.lef"
note lef/bittern_top_antenna.txt "$top_odb $part_odb $lef_dir/sg13g2_stdcell.lef"

# Read a view's arcs: each port bit with its arc count, then the arcs of adc_data* and trig_frame*
# against clk_s, and a few arc values as NAME VALUE
arcs() {
  awk '
    /^ *pin\("/ { match($0, /"[^"]+"/); pin = substr($0, RSTART + 1, RLENGTH - 2); ports[pin] = 0; related = ""; next }
    /timing\(\)/ { ports[pin]++; related = ""; type = ""; next }
    /related_pin/ { match($0, /"[^"]+"/); related = substr($0, RSTART + 1, RLENGTH - 2); next }
    /timing_type/ { type = $3; sub(/;/, "", type)
      if (related == "clk_s") { count[pin, type]++ } next }
    /(cell_rise|cell_fall|rise_constraint|fall_constraint)\(/ { table = $1; sub(/\(.*/, "", table); next }
    /values\("/ { match($0, /"[-0-9.]+/); value = substr($0, RSTART + 1, RLENGTH - 1)
      key = pin ":" (related == "" ? "-" : related) ":" type ":" table
      if (!(key in values)) { values[key] = value } next }
    END {
      for (p in ports) {
        if (p ~ /^(adc_data|trig_frame)\[/) {
          printf "port %s %d %d %d %d\n", p, ports[p], count[p, "setup_rising"], count[p, "hold_rising"], count[p, "rising_edge"]
        }
      }
      for (k in values) { printf "value %s %s\n", k, values[k] }
    }' "$1"
}

# check the arcs of each view
declare -A value
for corner in $corners; do
  view=$stage/lib/bittern_top_$corner.lib
  [ -s "$view" ] || fail "no $corner view"
  arcs "$view" >"$logs/arcs_$corner.txt"
  read -r adc_bits adc_arcs adc_setup adc_hold <<<"$(awk '$1 == "port" && $2 ~ /^adc_data/ {
    n++; if ($3 > 0) a++; if ($4 > 0) s++; if ($5 > 0) h++ } END { print n + 0, a + 0, s + 0, h + 0 }' "$logs/arcs_$corner.txt")"
  read -r frame_bits frame_arcs frame_clocked <<<"$(awk '$1 == "port" && $2 ~ /^trig_frame/ {
    n++; if ($3 > 0) a++; if ($6 > 0) c++ } END { print n + 0, a + 0, c + 0 }' "$logs/arcs_$corner.txt")"
  echo "handoff: $corner adc_data: $adc_bits bits, $adc_arcs with arcs, $adc_setup with setup and $adc_hold with hold against clk_s"
  echo "handoff: $corner trig_frame: $frame_bits bits, $frame_arcs with arcs, $frame_clocked from clk_s"
  if [ "$adc_bits" -eq 0 ] || [ "$adc_arcs" -ne "$adc_bits" ] || [ "$adc_setup" -ne "$adc_bits" ] ||
    [ "$adc_hold" -ne "$adc_bits" ]; then
    fail "the $corner view lacks arcs on adc_data"
  fi
  if [ "$frame_bits" -eq 0 ] || [ "$frame_arcs" -ne "$frame_bits" ]; then
    fail "the $corner view lacks arcs on trig_frame"
  fi
  while read -r key number; do
    value[$corner,$key]=$number
  done < <(awk '$1 == "value" { print $2, $3 }' "$logs/arcs_$corner.txt")
done

# compare the corners on a few arcs
compared=(
  "trig_frame[0]:clk_s:rising_edge:cell_rise"
  "trig_frame[0]:clk_s:rising_edge:cell_fall"
  "clk_s:-:max_clock_tree_path:cell_rise"
  "adc_data[0]:clk_s:setup_rising:rise_constraint"
  "adc_data[0]:clk_s:hold_rising:rise_constraint"
)
for key in "${compared[@]}"; do
  slow=${value[slow_1p08V_125C,$key]:-none}
  fast=${value[fast_1p32V_m40C,$key]:-none}
  echo "handoff: $key slow $slow fast $fast"
done
for key in "${compared[@]:0:3}"; do
  slow=${value[slow_1p08V_125C,$key]:-}
  fast=${value[fast_1p32V_m40C,$key]:-}
  [ -n "$slow" ] && [ -n "$fast" ] || fail "no $key arc in both views"
  awk -v slow="$slow" -v fast="$fast" 'BEGIN { exit !(fast < slow) }' ||
    fail "the fast view's $key ($fast ns) is not below the slow view's ($slow ns)"
done

# Every delay arc of each block's views in corner order: the partition's views that the top's
# flow, its rounds and its hand-off read (eco2, copied to base), and the top's own. A view
# written with several corners loaded can carry the slow delays in its fast view.
part_view_variants=${HANDOFF_PART_VIEW_VARIANTS:-"$flow_results/bittern_part/eco2"}
for variant in $part_view_variants; do
  python3 scripts/view_corners.py "partition $(basename "$variant")" \
    "$variant/bittern_part_slow.lib" "$variant/bittern_part_typ.lib" "$variant/bittern_part_fast.lib" \
    >"$logs/view_corners_$(basename "$variant").log" 2>&1
  code=$?
  sed 's/^/  /' "$logs/view_corners_$(basename "$variant").log"
  [ $code -eq 0 ] || fail "the partition's views in $variant are not in corner order"
done
python3 scripts/view_corners.py top "$stage/lib/bittern_top_slow_1p08V_125C.lib" \
  "$stage/lib/bittern_top_fast_1p32V_m40C.lib" >"$logs/view_corners_top.log" 2>&1
code=$?
sed 's/^/  /' "$logs/view_corners_top.log"
[ $code -eq 0 ] || fail "the top's views are not in corner order"

# compare the views with flat timing of the routed top
echo "handoff: views against flat timing, logs in $logs/views_check"
VIEWS_LIB_DIR=$stage/lib VIEWS_TOP_ODB=$top_odb VIEWS_TOP_SPEF_DIR=$top_spef_dir VIEWS_PART_VIEWS=$part_views \
  VIEWS_STDCELL_DIR=$stdcell_dir VIEWS_SRAM_DIR=$sram_dir VIEWS_FUNC_SDC=$func_sdc VIEWS_ABSTRACT_SDC=$abstract_sdc \
  VIEWS_WORK=$logs/views_check VIEWS_REPORT=$stage/lib/bittern_top_views_check.rpt VIEWS_BUILD="$build" \
  VIEWS_THREADS=$threads scripts/views_check.sh >"$logs/views_check.log" 2>&1
code=$?
grep -E "^views_check:|^(slow|fast)_|^VIEWS AGAINST FLAT|^error:" "$logs/views_check.log" | sed 's/^/  /'
[ $code -eq 0 ] && tail -n 1 "$stage/lib/bittern_top_views_check.rpt" | grep -q "^VIEWS AGAINST FLAT PASS$" ||
  fail "the views do not match flat timing, see $logs/views_check.log"
note lib/bittern_top_views_check.rpt "$top_odb $top_spef_dir $func_sdc $abstract_sdc"

# describe the scan chains of the routed netlist
echo "handoff: scan chains from $top_odb and $part_odb"
openroad -python -no_splash -exit scripts/scan_description.py --top-odb "$top_odb" --part-odb "$part_odb" \
  --shift-sdc "$shift_sdc" --build "$build" --table "$stage/scan/bittern_top_chains.rpt" \
  --order "$stage/scan/bittern_top_scan_order.txt" >"$logs/scan_description.log" 2>&1
code=$?
grep -E "^scan_description: [0-9]+ chains|^SCAN DESCRIPTION" "$logs/scan_description.log" | sed 's/^/  /'
[ $code -eq 0 ] && tail -n 1 "$logs/scan_description.log" | grep -q "^SCAN DESCRIPTION PASS$" ||
  fail "no scan description, see $logs/scan_description.log"
note scan/bittern_top_chains.rpt "$top_odb $part_odb $shift_sdc"
note scan/bittern_top_scan_order.txt "$top_odb $part_odb"

# replace the output folder
rm -rf "$out"
mv "$stage" "$out" || fail "cannot move $stage to $out"
echo "handoff: $(grep -vc '^#' "$out/MANIFEST") files in $out, listed in $out/MANIFEST"
echo "HANDOFF PASS"
