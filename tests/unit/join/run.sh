#!/bin/sh
# Builds the boundary merge testbench and runs it over a set of seeds
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${JOIN_BUILD:-$root/build/join/sim}
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module tb_clu_join --Mdir "$out/obj" -o tb_clu_join \
  "$root/rtl/clu_pkg.sv" \
  "$root/tb/sim_cells.sv" \
  "$root/rtl/clu_clock_gate.sv" \
  "$root/rtl/clu_join_capture.sv" \
  "$root/rtl/clu_join_link_queue.sv" \
  "$root/rtl/clu_join_engine.sv" \
  "$root/rtl/clu_join_groups.sv" \
  "$root/rtl/clu_join.sv" \
  "$root/tests/unit/join/tb_clu_join.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

sim="$out/obj/tb_clu_join"
status=0
run() {
  if "$sim" "$@" > "$out/run.log" 2>&1 && grep -q '^PASS' "$out/run.log"; then
    echo "pass: $* | $(grep '^seed' "$out/run.log")"
  else
    echo "FAIL: $*"
    tail -n 30 "$out/run.log"
    status=1
  fi
}

for seed in 1 2 3 4 5 6 7 8; do
  run +seed=$seed +rows=3000
done
run +seed=11 +rows=3000 +send_delay=1
run +seed=12 +rows=3000 +edge_pct=80 +close_pct=15 +merge_pct=60
run +seed=13 +rows=3000 +edge_pct=90 +close_pct=35 +merge_pct=80 +lane_pct=30
run +seed=14 +rows=3000 +lane_pct=100 +link_pct=100
run +seed=41 +rows=5000 +edge_pct=95 +close_pct=8 +merge_pct=95 +new_max=3
run +seed=42 +rows=5000 +edge_pct=95 +close_pct=5 +merge_pct=100 +new_max=4 +new_pct=100
run +seed=24 +rows=3000 +rate=1 +edge_pct=0 +close_pct=60 +new_max=1 +new_pct=25

exit $status
