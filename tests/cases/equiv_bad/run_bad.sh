#!/bin/sh
# Each diff here damages one module; tests/equiv/prove.sh must fail on the
# damaged copy against REF. The module is named on the diff's first line.
# Usage: run_bad.sh REF
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
ref=${1:?usage: run_bad.sh REF}
status=0
for case in "$root"/tests/cases/equiv_bad/*.diff; do
  module=$(sed -n '1s|^--- a/rtl/\([a-z_]*\)\.sv.*|\1|p' "$case")
  [ -n "$module" ] || { echo "FAIL $(basename "$case"): no module on its first line"; status=1; continue; }
  copy=$root/build/equiv/bad_$(basename "$case" .diff)
  rm -rf "$copy"; mkdir -p "$copy"
  cp "$root"/rtl/*.sv "$copy"/
  patch -s -d "$copy" -p2 < "$case" || { echo "FAIL $(basename "$case"): does not apply"; status=1; continue; }
  if RTL_DIR=$copy "$root/tests/equiv/prove.sh" "$ref" "$module" > "$copy.log" 2>&1; then
    echo "FAIL $(basename "$case"): the proof passed the damaged $module"; status=1
  elif grep -q "^FAIL $module: Found [0-9]* unproven" "$copy.log"; then
    echo "rejected $(basename "$case"): $(grep "^FAIL" "$copy.log" | cut -c1-80)"
  else
    echo "FAIL $(basename "$case"): the proof stopped without a verdict"; cat "$copy.log"; status=1
  fi
done
exit $status
