#!/usr/bin/env bash
# Flat timing of the top and its partitions

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [--no-spef] [--corners "C ..."] [--modes "M ..."] [--out DIR]

Times the top's netlist linked with the partition netlist at u_part0 to u_part3,
one sta session for each corner and mode, and reports slack, clock skew and
insertion delay in DIR/CORNER_MODE.rpt and DIR/summary.rpt.

Inputs, from the environment (%s in a SPEF path stands for the corner):
  FLAT_TOP_NETLIST   default build/signoff/bittern_top/layout/final.v
  FLAT_PART_NETLIST  default build/signoff/bittern_part/layout/final.v
  FLAT_TOP_SPEF      default build/signoff/bittern_top/parasitics/%s.spef
  FLAT_PART_SPEF     default build/signoff/bittern_part/parasitics/%s.spef
  FLAT_THREADS       default 4

--no-spef times cells alone, with no wire delay, and marks every report line so.
It is for trying the script on unrouted netlists, never for sign-off.
Exit status: 0 when every limit passes, 1 on a failed limit, 2 on a missing input.
EOF
}

out=build/flat_timing
corners="slow_1p08V_125C fast_1p32V_m40C"
modes="func shift"
no_spef=0
while [ $# -gt 0 ]; do
  case "$1" in
    --no-spef) no_spef=1 ;;
    --corners) corners="$2"; shift ;;
    --modes) modes="$2"; shift ;;
    --out) out="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "flat_timing: unknown argument $1" >&2; usage >&2; exit 2 ;;
  esac
  shift
done

top_netlist=${FLAT_TOP_NETLIST:-build/signoff/bittern_top/layout/final.v}
part_netlist=${FLAT_PART_NETLIST:-build/signoff/bittern_part/layout/final.v}
top_spef=${FLAT_TOP_SPEF:-build/signoff/bittern_top/parasitics/%s.spef}
part_spef=${FLAT_PART_SPEF:-build/signoff/bittern_part/parasitics/%s.spef}

mkdir -p "$out"
summary="$out/summary.rpt"
status=0

# one session for each corner and mode
for corner in $corners; do
  for mode in $modes; do
    echo "flat_timing: $mode at $corner"
    log="$out/${corner}_${mode}.log"
    FLAT_ROOT="$root" FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_OUT="$out" FLAT_NO_SPEF="$no_spef" \
      FLAT_TOP_NETLIST="$top_netlist" FLAT_PART_NETLIST="$part_netlist" \
      FLAT_TOP_SPEF="$(printf "$top_spef" "$corner")" FLAT_PART_SPEF="$(printf "$part_spef" "$corner")" \
      sta -no_init -no_splash -threads "${FLAT_THREADS:-4}" -exit scripts/flat_timing.tcl >"$log" 2>&1
    code=$?
    grep -E "RESULT|ERROR" "$log" | sed 's/^/  /'
    if ! grep -q "RESULT" "$log"; then
      echo "  sta stopped without a result (exit $code), see $log"
      code=2
    fi
    if [ $code -gt $status ]; then
      status=$code
    fi
  done
done

# mark every summary line of a run without SPEF
mark() {
  if [ $no_spef -eq 1 ]; then
    sed 's/^/NO SPEF, WIRES NOT TIMED | /'
  else
    cat
  fi
}

# summary of every session's verdicts
{
  echo "Flat timing summary"
  if [ $no_spef -eq 1 ]; then
    echo "Cell delays only, with no wire delay or load: not a sign-off result"
  fi
  echo
  for corner in $corners; do
    for mode in $modes; do
      log="$out/${corner}_${mode}.log"
      if grep -q "RESULT" "$log"; then
        grep "RESULT" "$log" | sed 's/^.*| //'
      else
        echo "RESULT $corner $mode session FAIL (no result, see $log)"
      fi
    done
  done
  echo

  # worst verdict of each limit over the sessions
  echo "Limits over all sessions"
  for corner in $corners; do
    for mode in $modes; do
      grep -h "RESULT" "$out/${corner}_${mode}.log" 2>/dev/null
    done
  done | sed 's/^.*| //' | grep " ns  limit " | awk '{
    name = substr($0, 31, 34)
    sub(/ +$/, "", name)
    if (!(name in verdict)) {
      order[++count] = name
      verdict[name] = "PASS"
    }
    if ($NF == "FAIL") {
      verdict[name] = "FAIL"
    } else if ($0 ~ /MISS, listed/ && verdict[name] != "FAIL") {
      verdict[name] = "MISS, listed in signoff/pending"
    }
  }
  END {
    for (i = 1; i <= count; i++) {
      printf "  %-34s %s\n", order[i], verdict[order[i]]
    }
  }'
  echo
  if [ $status -eq 0 ]; then
    echo "FLAT TIMING PASS"
  elif [ $status -eq 1 ]; then
    echo "FLAT TIMING FAIL"
  else
    echo "FLAT TIMING FAIL (an input is missing or broken)"
  fi
} | mark >"$summary"

tail -n 1 "$summary"
echo "flat_timing: summary in $summary"
exit $status
