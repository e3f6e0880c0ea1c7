#!/bin/sh
# Proves that each named RTL module of the working tree has the same
# registers and the same next-state and output functions as the module of a
# reference commit, registers matched by name (Yosys equiv_make,
# equiv_simple and equiv_induct). Clock gates are left as black boxes with
# the same connections on both sides, so a change to a gate's enable fails.
# RTL_DIR names another folder of RTL to prove in place of rtl/, as
# tests/cases/equiv_bad/run_bad.sh does with a damaged copy.
# Usage: prove.sh REF MODULE...
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
ref=${1:?usage: prove.sh REF MODULE...}
shift
[ $# -gt 0 ] || { echo "usage: prove.sh REF MODULE..."; exit 1; }
out=$root/build/equiv
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"
printf 'module clu_clock_gate(input logic clk, input logic enable, input logic scan_en, output logic gated_clk);\nendmodule\n' > "$out/gate_bb.sv"

status=0
for module in "$@"; do
  file=rtl/$module.sv
  [ -f "$rtl/$module.sv" ] || { echo "FAIL $module: no $module.sv in $rtl"; status=1; continue; }
  git -C "$root" show "$ref:$file" > "$out/ref_$module.sv" 2>/dev/null \
    || { echo "FAIL $module: no $file at $ref"; status=1; continue; }
  sed -i "s/\bmodule $module\b/module ref_$module/" "$out/ref_$module.sv"
  cat > "$out/$module.tcl" <<SCRIPT
yosys read_slang --top $module --top ref_$module --ignore-assertions --no-implicit-memories --blackboxed-module clu_clock_gate $rtl/clu_pkg.sv $out/gate_bb.sv $rtl/$module.sv $out/ref_$module.sv
yosys proc
yosys opt_clean
yosys async2sync
yosys equiv_make ref_$module $module equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
SCRIPT
  if timeout "${EQUIV_TIMEOUT:-1800}" yosys -c "$out/$module.tcl" > "$out/$module.log" 2>&1; then
    echo "PASS $module: $(grep -E '^ *Of those cells' "$out/$module.log" | tail -1 | sed 's/^ *//')"
  else
    echo "FAIL $module: $(grep -E 'ERROR|unproven' "$out/$module.log" | head -2 | tr '\n' ' ')"
    status=1
  fi
done
exit $status
