#!/usr/bin/env bash
# Strict antenna check of a GDS

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
deck_name=strict
if [ "${1:-}" = --kit ]; then
  deck_name=kit
  shift
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: check_antenna.sh [--kit] GDS TOPCELL [OUTPUT_FOLDER]"
  echo "ANTENNA FAIL (arguments)"
  exit 2
fi
gds=$1
top=$2
out=${3:-$root/build/antenna}
threads=${ANTENNA_THREADS:-4}
limit=${ANTENNA_TIMEOUT:-4h}
python=${PYTHON_EXE:-python3}
rules=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "check_antenna: $1"
  echo "ANTENNA FAIL ($2)"
  [ -d "$out" ] && echo "ANTENNA FAIL ($2): $1" >> "$out/summary.txt"
  exit 1
}

# check the tools and inputs
for tool in klayout "$python" timeout sed; do
  command -v "$tool" > /dev/null || fail "$tool not found" "missing tool"
done
[ -f "$rules/antenna.drc" ] || fail "no antenna deck at $rules (PDK_ROOT=${PDK_ROOT:-unset})" "missing deck"
[ -s "$gds" ] || fail "no GDS at $gds" "missing GDS"
[[ "$threads" =~ ^[1-4]$ ]] || fail "ANTENNA_THREADS=$threads, allowed 1 to 4" "arguments"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

mkdir -p "$out" || fail "cannot make $out" "output folder"
out=$(cd "$out" && pwd)
deck=$out/$deck_name.drc
report=$out/antenna.lyrdb
log=$out/klayout.log
rm -f "$out"/{strict.drc,kit.drc,variant.drc,antenna.lyrdb,variant.lyrdb,klayout.log,variant.log,time.txt,variant_time.txt,summary.txt}

# make the strict deck from the kit's
# Each substitution must change exactly one line: a kit deck that no longer
# matches would otherwise run as the lenient deck without a word.
substitutions=(
  's/area(d) > 0.16 ? 1 : 0/0/'
  's/{ var =>/{ "d" => diode, var =>/'
  's/area(#{var})/area(d) > 0.16 ? 0 : &/'
  "s|^ *script_dir = .*|script_dir = '$rules'|"
)
echo "check_antenna: $deck_name deck from $rules/antenna.drc"
if [ "$deck_name" = strict ]; then
  for expression in "${substitutions[@]}"; do
    matched=$(sed -n "${expression}p" "$rules/antenna.drc" | wc -l)
    echo "check_antenna:   $expression changes $matched line(s)"
    [ "$matched" -eq 1 ] || fail "substitution $expression changed $matched lines of the kit's deck, expected 1" "strict deck not made"
  done
  sed -e "${substitutions[0]}; ${substitutions[1]}; ${substitutions[2]}" -e "${substitutions[3]}" \
    "$rules/antenna.drc" > "$deck" || fail "sed failed on the kit's deck" "strict deck not made"
  changed=$(diff "$rules/antenna.drc" "$deck" | grep -c '^>')
  [ "$changed" -eq 4 ] || fail "strict deck differs from the kit's in $changed lines, expected 4" "strict deck not made"
  grep -q "put('has_diode', 0)" "$deck" && grep -q '"d" => diode, var =>' "$deck" \
    && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$deck" \
    || fail "strict deck lacks one of its changed lines" "strict deck not made"
else
  deck=$rules/antenna.drc
fi

# run the deck
run_deck() {
  local script=$1 target=$2 run_log=$3 run_time=$4
  local timer=()
  command -v /usr/bin/time > /dev/null && timer=(/usr/bin/time -v -o "$run_time")
  echo "check_antenna: klayout -b -r $script on $top of $gds, $threads threads, limit $limit"
  "${timer[@]}" timeout --kill-after=120 "$limit" \
    klayout -b -r "$script" -rd input="$gds" -rd topcell="$top" -rd report="$target" -rd threads="$threads" \
    2>&1 | tee "$run_log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 124 ] && fail "klayout did not end within $limit" "time-out"
  [ "$status" -eq 0 ] || fail "klayout ended with status $status, see $run_log" "klayout failed"
  grep -Eq "will use [1-4] thread\(s\)" "$run_log" || fail "klayout did not confirm its thread count" "threads"
  [ -s "$target" ] || fail "klayout wrote no report $target" "no report"
}

start=$(date +%s)
run_deck "$deck" "$report" "$log" "$out/time.txt"
seconds=$(( $(date +%s) - start ))

# rerun the poly rule with its limit raised to the allowance
# Ant.a reports shapes without a ratio, so a second run of the deck's front
# part tells the ratios over 220 from those between 200 and 220.
variant_options=()
if grep -q "<category>'Ant.a'</category>" "$report"; then
  variant=$out/variant.drc
  for pattern in '^ant_a_ratio = ' '^# Cumulative Antenna Ratio Calculations'; do
    [ "$(grep -c "$pattern" "$deck")" -eq 1 ] || fail "deck has not one line matching $pattern" "variant deck not made"
  done
  sed -e 's/^ant_a_ratio = .*/ant_a_ratio = 220.0/' -e "${substitutions[3]}" \
    -e '/^# Cumulative Antenna Ratio Calculations/,$d' "$deck" > "$variant" \
    || fail "sed failed on the deck" "variant deck not made"
  run_deck "$variant" "$out/variant.lyrdb" "$out/variant.log" "$out/variant_time.txt"
  variant_options=(--variant "$out/variant.lyrdb")
fi

# write the summary header
peak=$(awk -F': ' '/Maximum resident set size/ { printf "%.1f GiB", $2 / 1048576 }' "$out/time.txt" 2> /dev/null)
{
  echo "Antenna check of $top in $gds"
  echo "Deck: $deck_name ($deck), $threads threads"
  echo "Command: klayout -b -r $deck -rd input=$gds -rd topcell=$top -rd report=$report -rd threads=$threads"
  echo "Run time: $((seconds / 60)) min $((seconds % 60)) s, peak memory ${peak:-not measured}"
  echo
} > "$out/summary.txt"

# read the report
echo "check_antenna: reading $report"
"$python" "$root/scripts/antenna_report.py" "$report" "${variant_options[@]}" --gds "$gds" --summary "$out/summary.txt"
status=$?
echo "check_antenna: summary in $out/summary.txt"
verdict=$(grep '^ANTENNA ' "$out/summary.txt" | tail -n 1)
[ "$status" -eq 0 ] && [ "$verdict" = "ANTENNA PASS" ] && exit 0
[ -n "$verdict" ] || fail "the report reader ended with status $status and no verdict" "report not read"
exit 1
