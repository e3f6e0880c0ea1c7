#!/bin/sh
# Builds and runs the strip testbench with Verilator.
# Usage: run.sh [open_depth] [random_rows]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
depth=${1:-}
rows=${2:-20000}
out=$root/build/strip_rtl/sim${depth:+_d$depth}
mkdir -p "$out"

pkg=$root/rtl/clu_pkg.sv
if [ -n "$depth" ]; then
  sed "s/localparam int OPEN_DEPTH = [0-9]*;/localparam int OPEN_DEPTH = $depth;/" "$pkg" > "$out/clu_pkg.sv"
  pkg=$out/clu_pkg.sv
fi

verilator --binary --timing -j "${JOBS:-4}" -CFLAGS -O0 --assert +define+STRIP_RING_PROBE -Wno-fatal -Wno-MULTIDRIVEN \
  --top-module strip_tb --Mdir "$out/obj" -o strip_tb \
  "$pkg" "$root/tb/sim_cells.sv" "$root/rtl/clu_clock_gate.sv" \
  "$root"/rtl/clu_strip*.sv "$root/tests/unit/strip/strip_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/strip_tb" +rows="$rows"
