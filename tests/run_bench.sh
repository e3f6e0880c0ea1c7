#!/usr/bin/env bash
# Build the testbench with Verilator and run the listed runs (all when none are named)
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/obj}
runs=tests/cases/runs.txt
period=13.333

files=(rtl/clu_pkg.sv)
for f in rtl/*.sv; do
  [ "$f" = rtl/clu_pkg.sv ] || files+=("$f")
done
files+=(model/sram/*.sv tb/sim_cells.sv model/*.sv)
for f in tb/*.sv; do
  [ "$f" = tb/sim_cells.sv ] || files+=("$f")
done
existing=()
for f in "${files[@]}"; do
  [ -f "$f" ] && existing+=("$f")
done

mkdir -p "$build"
rm -f "$build/clu_tb"
# BENCH_VFLAGS adds options, for example -fno-dfg where memory is short
# shellcheck disable=SC2086
verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  ${BENCH_VFLAGS:-} --top-module clu_tb -Mdir "$build" -o clu_tb "${existing[@]}" > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$build/clu_tb" ]; then
  tail -n 40 "$build/build.log"
  echo "0 passed, 1 failed (build)"
  exit 1
fi

passed=0
failed=0
while IFS= read -r line; do
  line="${line%%#*}"
  [ -z "${line// }" ] && continue
  name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$line")
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  log="$build/run_${name}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/clu_tb" $line "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-16s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  grep '^latency \(without\|in the\)' "$log" | sed 's/^/    /'
  [ $verdict = FAIL ] && grep -m 8 '^ERROR' "$log" | sed 's/^/    /'
done < "$runs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
