#!/bin/sh
# Builds the boundary merge testbench and runs it over a set of seeds
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${JOIN_BUILD:-$root/build/join/sim}
mkdir -p "$out"

# One build per open-table depth, from a copy of the package
build() {
  depth=$1
  dir="$out/d$depth"
  mkdir -p "$dir"
  sed "s/localparam int OPEN_DEPTH = [0-9]*;/localparam int OPEN_DEPTH = $depth;/" "$root/rtl/clu_pkg.sv" > "$dir/clu_pkg.sv"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module tb_clu_join --Mdir "$dir/obj" -o tb_clu_join \
    "$dir/clu_pkg.sv" \
    "$root/tb/sim_cells.sv" \
    "$root/rtl/clu_clock_gate.sv" \
    "$root/rtl/clu_join_capture.sv" \
    "$root/rtl/clu_join_link_queue.sv" \
    "$root/rtl/clu_join_engine.sv" \
    "$root/rtl/clu_join_groups.sv" \
    "$root/rtl/clu_join.sv" \
    "$root/tests/unit/join/tb_clu_join.sv" > "$dir/build.log" 2>&1 || { cat "$dir/build.log"; exit 1; }
}

build 10
build 16

status=0
run() {
  depth=$1
  shift
  if "$out/d$depth/obj/tb_clu_join" "$@" > "$out/run.log" 2>&1 && grep -q '^PASS' "$out/run.log"; then
    echo "pass: depth $depth $* | $(grep '^seed' "$out/run.log") | $(grep '^row rate' "$out/run.log")"
  else
    echo "FAIL: depth $depth $*"
    tail -n 30 "$out/run.log"
    status=1
  fi
}

for seed in 1 2 3 4 5 6 7 8; do
  run 10 +seed=$seed +rows=3000
done
run 10 +seed=11 +rows=3000 +send_delay=1
run 10 +seed=12 +rows=3000 +edge_pct=80 +close_pct=15 +merge_pct=60
run 10 +seed=13 +rows=3000 +edge_pct=90 +close_pct=35 +merge_pct=80 +lane_pct=30
run 10 +seed=14 +rows=3000 +lane_pct=100 +link_pct=100
run 10 +seed=41 +rows=5000 +edge_pct=95 +close_pct=8 +merge_pct=95 +new_max=3
run 10 +seed=42 +rows=5000 +edge_pct=95 +close_pct=5 +merge_pct=100 +new_max=4 +new_pct=100
run 10 +seed=24 +rows=3000 +rate=1 +edge_pct=0 +close_pct=60 +new_max=1 +new_pct=25
run 16 +seed=5 +rows=3000
run 16 +seed=42 +rows=5000 +edge_pct=95 +close_pct=5 +merge_pct=100 +new_max=4 +new_pct=100

# Row rate of the directed patterns, which must take every row as it comes
for depth in 10 16; do
  for boundary in 1 2 3; do
    run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=pair +boundary=$boundary +period=2
  done
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=pair +boundary=1 +period=3
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=line +period=4
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=all +period=4
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=all +period=3
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=rotate +period=3
  for boundary in 1 2; do
    run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=union +boundary=$boundary +period=6
  done
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=union +boundary=1 +period=4
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=union +boundary=1 +period=3
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=chain +period=4
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=grouped +period=6
  run $depth +rate=1 +rows=600 +min_row_rate=100 +pattern=grouped_free +period=5
done

# Unions that follow each other while slow lanes hold the joined queue, so
# that a second union job waits behind the first
for depth in 10 16; do
  run $depth +seed=51 +rows=600 +pattern=chain +period=4 +lane_pct=15
  run $depth +seed=52 +rows=600 +pattern=union +boundary=1 +period=3 +lane_pct=15
done

exit $status
