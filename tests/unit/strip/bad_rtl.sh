#!/bin/sh
# Runs the strip testbench on a damaged copy of the strip RTL, which it must reject.
# Usage: bad_rtl.sh CASE.diff [build_dir]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
case_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
name=$(basename "$1" .diff)
out=${2:-$root/build/strip_bad}/$name
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/clu_pkg.sv "$root"/rtl/clu_clock_gate.sv "$root"/rtl/clu_strip*.sv "$out/rtl/"
patch -s -p1 -d "$out" < "$case_file"

# The RTL's own assertions would stop the run first, so they are left out
verilator --binary --timing -j "${JOBS:-4}" --no-assert +define+STRIP_RING_PROBE -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module strip_tb --Mdir "$out/obj" -o strip_tb \
  "$out/rtl/clu_pkg.sv" "$root/tb/sim_cells.sv" "$out/rtl/clu_clock_gate.sv" \
  "$out"/rtl/clu_strip*.sv "$root/tests/unit/strip/strip_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/strip_tb" +rows=2000 +seed=1 > "$out/run.log" 2>&1 || true
grep -m 3 '^ERROR' "$out/run.log" || true

# A case may name the error it must raise on a line "Expect: PATTERN"
expect=$(sed -n 's/^Expect: //p' "$case_file")
if ! grep -qx 'BENCH FAIL' "$out/run.log"; then
  echo "$name: not rejected"
  exit 1
elif [ -n "$expect" ] && ! grep -q "^$expect" "$out/run.log"; then
  echo "$name: rejected, but without the error '$expect'"
  exit 1
fi
echo "$name: rejected as it must be"
