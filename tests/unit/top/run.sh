#!/bin/bash
# Builds and runs the clu_top smoke testbench with Verilator.
# STUB_DIR names a folder with stand-ins for clu_strip and clu_join when those are not ready.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT_DIR:-$root/build/top_rtl/sim}
mkdir -p "$out"

rtl=(
  clu_pkg.sv clu_clock_gate.sv clu_sync.sv clu_reset_sync.sv clu_clock_mux.sv clu_clock_buf.sv
  clu_clock_reset.sv clu_north_band.sv clu_carry_save.sv clu_lane_multiplier.sv clu_lane.sv clu_arbiter.sv clu_buffer_write.sv
  clu_buffer_read.sv clu_shape_ram.sv clu_buf_ram.sv clu_table_port.sv clu_axi_slave.sv
  clu_registers.sv clu_counters.sv clu_top.sv
)
files=()
for name in "${rtl[@]}"; do
  files+=("$root/rtl/$name")
done

if [ -n "${STUB_DIR:-}" ]; then
  files+=("$STUB_DIR"/*.sv)
else
  for name in "$root"/rtl/clu_strip*.sv "$root"/rtl/clu_join*.sv; do
    files+=("$name")
  done
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module clu_top_tb -Mdir "$out" -o clu_top_tb \
  "${files[@]}" "$root/tb/sim_cells.sv" "$root"/model/sram/*.sv \
  "$root/tests/unit/top/clu_top_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

plusargs=()
if [ -n "${STUB_DIR:-}" ]; then
  plusargs+=(+stub_model)
fi

"$out/clu_top_tb" "${plusargs[@]}" | tee "$out/run.log"
grep -q " 0 failed" "$out/run.log"
