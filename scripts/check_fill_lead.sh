#!/usr/bin/env bash
# Alignment queue fill check

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECK_BUILD:-$root/build/verif/fill_lead}
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(pileup workload random_tables)

# The checker binds into every alignment queue. The sign-off bench must not
# reach inside the design, so it runs here on the same bench and vectors.
cd "$root"
mkdir -p "$(dirname "$build")"
echo "check_fill_lead: bench with tests/fill_lead_check.sv bound, runs ${runs[*]}"
if ! BENCH_BUILD=$build BENCH_EXTRA_SOURCES=tests/fill_lead_check.sv tb/run_bench.sh "${runs[@]}" \
    > "$build.log" 2>&1; then
  grep -h -m 3 'Assertion failed' "$build"/*.log || true
  grep -E 'run_bench:' "$build.log"
  echo "FILL LEAD FAIL"
  exit 1
fi
grep 'run_bench:' "$build.log"

# a bench that never built the checker proves nothing
if ! grep -qs 'fill_lead_check' "$build/obj/bittern_bench"; then
  echo "FILL LEAD FAIL (checker not built)"
  exit 1
fi
echo "FILL LEAD PASS"
