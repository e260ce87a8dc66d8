#!/usr/bin/env bash
# Timing risk reports of the signed-off block

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<EOF
usage: scripts/risk_checks.sh [adc] [divided] [align]

Reports from the signed-off databases with sign-off's parasitics, one corner a session:
  adc      adc_data and adc_gain against their budgets, top with the partition views
  divided  clk_h at the SRAMs and dividers against the clk_s registers they exchange data with, flat
  align    the alignment queues' add, wrap and tap-move loop, partition alone
With no argument all three run. Reports go to RISK_OUT (build/risk).
Exit status: 0 when every report is complete and divided passes, 1 on a failed limit, 2 on a
missing input, an empty section or a short count.
EOF
}

checks=()
for argument in "$@"; do
  case "$argument" in
    adc|divided|align) checks+=("$argument") ;;
    -h|--help) usage; exit 0 ;;
    *) echo "risk_checks: unknown argument $argument" >&2; usage >&2; exit 2 ;;
  esac
done
[ ${#checks[@]} -gt 0 ] || checks=(adc divided align)

# name the sources
build=${RISK_BUILD:-build}
results=$build/flow/results/ihp-sg13g2
top_odb=${RISK_TOP_ODB:-$results/bittern_top/eco5/6_final.odb}
part_odb=${RISK_PART_ODB:-$results/bittern_part/eco2/6_final.odb}
# The flat session reads sign-off's netlists, written from the same databases, because the flow's
# 6_final.v leaves out the antenna diodes that sign-off's SPEF puts on 66 of the top's nets, and
# those nets would then be timed without their parasitics
top_netlist=${RISK_TOP_NETLIST:-$build/signoff/bittern_top/layout/final.v}
part_netlist=${RISK_PART_NETLIST:-$build/signoff/bittern_part/layout/final.v}
part_views=${RISK_PART_VIEWS:-$results/bittern_part/base}
top_spef=${RISK_TOP_SPEF:-$build/signoff/bittern_top/parasitics/%s.spef}
part_spef=${RISK_PART_SPEF:-$build/signoff/bittern_part/parasitics/%s.spef}
top_sdc=${RISK_TOP_SDC:-sdc/bittern_top_func.sdc}
part_sdc=${RISK_PART_SDC:-sdc/bittern_part_func.sdc}
stdcell_dir=${RISK_STDCELL_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2/lib}
sram_dir=${RISK_SRAM_DIR:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib}
out=${RISK_OUT:-build/risk}
threads=${RISK_THREADS:-2}
limit=${RISK_TIMEOUT:-2h}

# expected counts, the channels shown in the ADC breakdown and the skew limit
export RISK_CHANNELS=${RISK_CHANNELS:-32}
export RISK_SAMPLE_BITS=${RISK_SAMPLE_BITS:-14}
export RISK_ADC_SHOWN=${RISK_ADC_SHOWN:-"0 16 31"}
export RISK_SRAMS=${RISK_SRAMS:-16}
export RISK_DIVIDERS=${RISK_DIVIDERS:-32}
export RISK_PART_CHANNELS=${RISK_PART_CHANNELS:-8}
export RISK_SKEW_LIMIT=${RISK_SKEW_LIMIT:-0.5}

slow=slow_1p08V_125C
fast=fast_1p32V_m40C
declare -A short=([$slow]=slow [$fast]=fast)
declare -A sram_corner=([$slow]=slow_1p08V_125C [$fast]=fast_1p32V_m55C)

[[ "$threads" =~ ^[12]$ ]] || { echo "risk_checks: RISK_THREADS=$threads, allowed 1 or 2"; exit 2; }
mkdir -p "$out" || { echo "risk_checks: cannot make $out"; exit 2; }
rm -f "$out"/*.rc

# Run one session in the background, its progress lines on the screen and its whole output in
# the log. session NAME TOOL SCRIPT, with the session's variables in the environment.
session() {
  local name=$1 tool=$2 script=$3
  local log=$out/$name.log
  echo "risk_checks: $name started, log $log"
  (
    timeout "$limit" "$tool" -no_init -no_splash -threads "$threads" -exit "$script" 2>&1 |
      tee "$log" | grep --line-buffered -E '^(risk_|RESULT)' | sed -u "s/^/  $name | /"
    echo "${PIPESTATUS[0]}" >"$out/$name.rc"
  ) &
}

# Judge a finished session: exit 0 with its closing line is complete, exit 1 with a FAIL line a
# missed limit, and anything else, a crash or a time-out among them, incomplete
status=0
finish() {
  local name=$1 passed=$2 failed=${3:-}
  local code log=$out/$name.log
  code=$(cat "$out/$name.rc" 2>/dev/null || echo 2)
  if [ "$code" = 0 ] && grep -q "$passed" "$log"; then
    result=0
  elif [ "$code" = 1 ] && [ -n "$failed" ] && grep -q "$failed" "$log"; then
    result=1
  else
    result=2
    [ "$code" = 124 ] && echo "risk_checks: $name timed out after $limit"
    echo "risk_checks: $name incomplete (exit $code), see $log"
  fi
  if [ $result -gt $status ]; then
    status=$result
  fi
  echo "$name exit $code" >>"$out/summary.rpt"
  grep -E "^(risk_[a-z]+: .*(complete|INCOMPLETE)|RESULT)" "$log" >>"$out/summary.rpt"
}

# Liberty of one corner, and the partition views where the top is timed alone
liberty() {
  local corner=$1 views=${2:-}
  local files="$stdcell_dir/sg13g2_stdcell_$corner.lib $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner[$corner]}.lib"
  [ "$views" = views ] && files="$files $part_views/bittern_part_${short[$corner]}.lib"
  echo "$files"
}

: >"$out/summary.rpt"
export RISK_ROOT=$root RISK_OUT=$out

for check in "${checks[@]}"; do
  case "$check" in
    adc)
      # Setup at the slow corner, and hold at both, since the budgets count from the clk_s pin and
      # the slow corner's clock insertion delay then sets the input delay that hold needs
      for pair in "$slow setup" "$slow hold" "$fast hold"; do
        read -r corner kind <<<"$pair"
        RISK_CORNER=$corner RISK_CHECK=$kind RISK_TOP_ODB=$top_odb RISK_TOP_SDC=$top_sdc \
          RISK_TOP_SPEF=$(printf "$top_spef" "$corner") RISK_LIBERTY=$(liberty "$corner" views) \
          session "adc_${short[$corner]}_$kind" openroad scripts/risk_adc.tcl
      done
      wait
      finish adc_slow_setup "^risk_adc: .* complete"
      finish adc_slow_hold "^risk_adc: .* complete"
      finish adc_fast_hold "^risk_adc: .* complete"
      ;;
    divided)
      for corner in $slow $fast; do
        RISK_CORNER=$corner RISK_TOP_NETLIST=$top_netlist RISK_PART_NETLIST=$part_netlist RISK_TOP_SDC=$top_sdc \
          RISK_TOP_SPEF=$(printf "$top_spef" "$corner") RISK_PART_SPEF=$(printf "$part_spef" "$corner") \
          RISK_LIBERTY=$(liberty "$corner") \
          session "divided_${short[$corner]}" sta scripts/risk_divided.tcl
      done
      wait
      finish divided_slow "^RESULT .* divided clocks PASS$" "^RESULT .* divided clocks FAIL$"
      finish divided_fast "^RESULT .* divided clocks PASS$" "^RESULT .* divided clocks FAIL$"
      ;;
    align)
      RISK_CORNER=$slow RISK_PART_ODB=$part_odb RISK_PART_SDC=$part_sdc \
        RISK_PART_SPEF=$(printf "$part_spef" "$slow") RISK_LIBERTY=$(liberty "$slow") \
        session align_slow openroad scripts/risk_align.tcl
      wait
      finish align_slow "^risk_align: .* complete"
      ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "risk_checks: every report complete" | tee -a "$out/summary.rpt"
elif [ $status -eq 1 ]; then
  echo "risk_checks: a limit failed" | tee -a "$out/summary.rpt"
else
  echo "risk_checks: a report is incomplete" | tee -a "$out/summary.rpt"
fi
echo "risk_checks: summary in $out/summary.rpt"
exit $status
