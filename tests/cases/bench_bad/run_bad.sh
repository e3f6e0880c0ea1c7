#!/bin/sh
# Runs one run of the top's testbench on a damaged copy of the RTL, which it must reject.
# Usage: run_bad.sh CASE.diff [build_dir]
# The case names its run on a line "Run: NAME" and may name the error it
# must raise on a line "Expect: PATTERN".
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
case_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
name=$(basename "$1" .diff)
out=${2:-$root/build/bench_bad}
mkdir -p "$out"
out=$(cd "$out" && pwd)/$name
run=$(sed -n 's/^Run: //p' "$case_file")
expect=$(sed -n 's/^Expect: //p' "$case_file")
[ -n "$run" ] || { echo "$name: no run named"; exit 1; }

rm -rf "$out"
mkdir -p "$out/tests/cases"
cp -r "$root/rtl" "$root/model" "$root/tb" "$out/"
cp "$root/tests/run_bench.sh" "$out/tests/"
cp "$root/tests/cases/runs.txt" "$out/tests/cases/"
patch -s -p1 -d "$out" < "$case_file"

# Sign-off's mutant runs have no assertions, and the RTL's own would stop
# the run before the bench's checks, so they are left out
BENCH_BUILD="$out/obj" BENCH_VFLAGS="--no-assert" "$out/tests/run_bench.sh" "$run" > "$out/summary.txt" 2>&1 || true
log="$out/obj/run_$run.log"
[ -f "$log" ] || { cat "$out/summary.txt"; echo "$name: the bench did not run"; exit 1; }
grep -m 3 '^ERROR' "$log" || true

if ! grep -qx 'BENCH FAIL' "$log"; then
  echo "$name: not rejected by the $run run"
  exit 1
elif [ -n "$expect" ] && ! grep -q "^$expect" "$log"; then
  echo "$name: rejected by the $run run, but without the error '$expect'"
  exit 1
fi
echo "$name: rejected by the $run run as it must be"
