#!/usr/bin/env bash
# Four-state simulation of the synthesized top and strip netlists with Icarus.
# Usage: tests/fourstate/run.sh [OUT_DIR] [extra iverilog options]
# TOP_NETLIST and STRIP_NETLIST pick other netlists, FOURSTATE_PLUSARGS
# passes plusargs to the simulation.
set -eu -o pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/fourstate}
shift || true
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
netlists=("${TOP_NETLIST:-build/clu_top/1_synth.v}" "${STRIP_NETLIST:-build/clu_strip/1_synth.v}")

for file in "${netlists[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || { echo "missing $file"; echo "FOURSTATE FAIL"; exit 1; }
done
mkdir -p "$out"

# Icarus reads the SRAM models as SystemVerilog. The kit's flops get a unit
# delay, so that flops behind the latch clock gates still see the old data
# of flops on the ungated clock.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "$@" -s clu_fourstate_tb -o "$out/sim.vvp" \
  tests/fourstate/clu_fourstate_tb.v "${netlists[@]}" model/sram/*.sv \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1 || {
  tail -n 20 "$out/compile.log"
  echo "FOURSTATE FAIL"
  exit 1
}

timeout 300 vvp -n "$out/sim.vvp" ${FOURSTATE_PLUSARGS:-} > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"
grep -qx 'FOURSTATE PASS' "$out/sim.log" && ! grep -q '^FOURSTATE FAIL' "$out/sim.log"
