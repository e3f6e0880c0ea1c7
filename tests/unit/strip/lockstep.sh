#!/bin/sh
# Runs the strip RTL of the working tree in lockstep with the strip RTL of a
# reference commit and fails on the first cycle in which any output differs.
# Usage: lockstep.sh REF [open_depth] [cycles] [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
ref=${1:?usage: lockstep.sh REF [open_depth] [cycles] [seed]}
depth=${2:-}
cycles=${3:-200000}
seed=${4:-1}
out=$root/build/strip_lockstep/sim${depth:+_d$depth}
rm -rf "$out"
mkdir -p "$out/ref"

pkg=$root/rtl/clu_pkg.sv
if [ -n "$depth" ]; then
  sed "s/localparam int OPEN_DEPTH = [0-9]*;/localparam int OPEN_DEPTH = $depth;/" "$pkg" > "$out/clu_pkg.sv"
  pkg=$out/clu_pkg.sv
fi

# Reference modules renamed, so that both strips can be elaborated together
files=$(git -C "$root" ls-tree --name-only "$ref" rtl/ | grep '^rtl/clu_strip.*\.sv$')
[ -n "$files" ] || { echo "no strip RTL at $ref"; exit 1; }
for file in $files; do
  git -C "$root" show "$ref:$file" | sed 's/\bclu_strip/ref_strip/g' > "$out/ref/$(basename "$file")"
done

verilator --binary --timing -j "${JOBS:-4}" -CFLAGS -O0 --assert -Wno-fatal -Wno-MULTIDRIVEN \
  --top-module lockstep_tb --Mdir "$out/obj" -o lockstep_tb \
  "$pkg" "$root/tb/sim_cells.sv" "$root/rtl/clu_clock_gate.sv" \
  "$root"/rtl/clu_strip*.sv "$out"/ref/*.sv "$root/tests/unit/strip/lockstep_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/lockstep_tb" +cycles="$cycles" +seed="$seed" | tee "$out/run.log"
grep -qx 'LOCKSTEP PASS' "$out/run.log"
