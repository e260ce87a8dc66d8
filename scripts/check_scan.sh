#!/usr/bin/env bash
# Scan flush check

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow=${FLOW_WORK:-$root/build/flow}

fail() {
  echo "check_scan: $1"
  echo "SCAN FLUSH FAIL"
  exit 1
}

usage() {
  echo "usage: check_scan.sh part|top [--netlist FILE] [--stage STAGE] [--part-variant NAME] [--top-variant NAME]"
  echo "SCAN FLUSH FAIL"
  exit 1
}

# arguments
level=${1:-}
[ "$level" = part ] || [ "$level" = top ] || usage
shift
netlist_override=""
stage=3_6_place_repaired
part_variant=base
top_variant=base
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)
      [ $# -ge 2 ] || usage
      netlist_override=$(realpath "$2")
      shift 2
      ;;
    --stage)
      [ $# -ge 2 ] || usage
      stage=$2
      shift 2
      ;;
    --part-variant)
      [ $# -ge 2 ] || usage
      part_variant=$2
      shift 2
      ;;
    --top-variant)
      [ $# -ge 2 ] || usage
      top_variant=$2
      shift 2
      ;;
    *) usage ;;
  esac
done
build=${SCAN_BUILD:-$root/build/scan/$level}

# kit views and tools
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
[ -f "$stdcell_lib" ] || fail "no cell Liberty at $stdcell_lib"
[ -f "$sram_lib" ] || fail "no SRAM Liberty at $sram_lib"
for tool in openroad yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$build"
mkdir -p "$build"
cd "$build"
build=$(pwd)

# Copy each database before reading it, because the flow may replace it
# during the run. A copy is taken again if the file changed meanwhile.
designs=(bittern_part)
[ "$level" = top ] && designs+=(bittern_top)
for design in "${designs[@]}"; do
  variant=base
  [ "$design" = bittern_part ] && variant=$part_variant
  [ "$design" = bittern_top ] && variant=$top_variant
  database=$flow/results/ihp-sg13g2/$design/$variant/$stage.odb
  [ -f "$database" ] || fail "no database $database"
  for attempt in 1 2 3; do
    stamp=$(stat -c %Y.%s "$database")
    cp -p "$database" "$design.odb"
    [ "$(stat -c %Y.%s "$database")" = "$stamp" ] && break
    [ $attempt = 3 ] && fail "$database keeps changing"
    sleep 30
  done
  echo "check_scan: $design from $database ($(date -r "$design.odb" '+%F %T'))"
done

# netlists and chain traces
for design in "${designs[@]}"; do
  echo "check_scan: writing the $design netlist and tracing its chains"
  if ! SCAN_ODB=$design.odb SCAN_NETLIST=$design.raw.v SCAN_REPORT=$design.chains \
       SCAN_PART_REPORT=$build/bittern_part.chains \
       openroad -no_init -no_splash -exit "$root/scripts/scan_netlist.tcl" > "$design.trace.log" 2>&1; then
    tail -n 20 "$design.trace.log"
    fail "openroad failed on $design"
  fi
  grep '^scan_netlist: [0-9]* instances' "$design.trace.log" || true
  [ -s "$design.chains" ] || fail "no chains traced in $design"
done
top_design=${designs[-1]}

# Compare with the stitch report only when its log is older than the
# database, since a newer one belongs to a run still in progress.
stitch=()
for design in "${designs[@]}"; do
  log=$flow/logs/ihp-sg13g2/$design/base/3_3_place_gp.log
  if [ -f "$log" ] && [ "$log" -ot "$design.odb" ] && grep -q '^Scan chain' "$log"; then
    stitch+=("--${design#bittern_}-stitch" "$log")
  else
    echo "check_scan: no stitch report for $design, lengths from the database alone"
  fi
done

# chain structure
chains=(bittern_part.chains)
[ "$level" = top ] && chains+=(bittern_top.chains)
python3 "$root/scripts/scan_chains.py" --level "$level" "${stitch[@]}" "${chains[@]}" > structure.log \
  || structure_failed=1
grep -v '^plusargs' structure.log
plusargs=$(sed -n 's/^plusargs //p' structure.log)
[ -n "$plusargs" ] || fail "no chain lengths"

# Prepend a timescale, since the generated views carry none.
for design in "${designs[@]}"; do
  source_netlist=$design.raw.v
  if [ -n "$netlist_override" ] && [ "$design" = "$top_design" ]; then
    source_netlist=$netlist_override
    echo "check_scan: simulating $design from $netlist_override"
  fi
  { echo '`timescale 1ns / 1ps'; cat "$source_netlist"; } > "$design.v"
done

# Build combinational cell models from the Liberty. The flops come from
# tests/scan_flops.v and the clock gate from tb/models, so every module
# with state is dropped here. The SRAM is a black box, off every chain.
echo "check_scan: cell models from $(basename "$stdcell_lib")"
yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr cells_all.v" \
  > yosys.log 2>&1 || fail "yosys could not read $stdcell_lib"
yosys -q -p "read_liberty -lib $sram_lib; write_verilog -noattr -blackboxes sram.v" \
  >> yosys.log 2>&1 || fail "yosys could not read $sram_lib"
{
  echo '`timescale 1ns / 1ps'
  awk '/^module/ { text = ""; keep = 1 }
       { text = text $0 "\n" }
       /always|reg / { keep = 0 }
       /^endmodule/ { if (keep) printf "%s", text; text = "" }' cells_all.v
} > cells.v
{ echo '`timescale 1ns / 1ps'; cat sram.v; } > sram_box.v
echo "check_scan: $(grep -c '^module' cells.v) combinational cell models"

# build
defines=()
[ "$level" = top ] && defines+=(-DTOP)
sources=(cells.v sram_box.v "$root/tests/scan_flops.v" "$root/tb/models/sg13g2_slgcp_1.v")
for design in "${designs[@]}"; do
  sources+=("$design.v")
done
sources+=("$root/tests/scan_flush_tb.sv")
echo "check_scan: building the $level simulation"
if ! iverilog -g2012 "${defines[@]}" -s scan_flush_tb -o scan_flush.vvp "${sources[@]}" > build.log 2>&1; then
  tail -n 20 build.log
  fail "build failed"
fi

# run
echo "check_scan: running"
start=$(date +%s)
# shellcheck disable=SC2086
vvp -n scan_flush.vvp $plusargs 2>&1 | tee run.log || true
echo "check_scan: simulation took $(( $(date +%s) - start )) s"

# verdict
grep -q '^scan_flush: every chain flushed$' run.log || flush_failed=1
if [ -n "${structure_failed:-}" ]; then
  echo "check_scan: chain structure failed, see $build/structure.log"
fi
if [ -n "${flush_failed:-}" ]; then
  echo "check_scan: flush failed, see $build/run.log"
fi
if [ -n "${structure_failed:-}${flush_failed:-}" ]; then
  echo "SCAN FLUSH FAIL"
  exit 1
fi
echo "SCAN FLUSH PASS"
