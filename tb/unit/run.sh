#!/bin/bash
# Builds and runs the unit testbenches; any build error or failed check fails the script
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_OUT:-$root/build/unit}
mkdir -p "$out"

# RTL of each bench besides the package
declare -A rtl=(
  [fcls_label_wait_tb]="fcls_remap.sv fcls_labeler.sv"
  [fcls_label_release_tb]="fcls_remap.sv fcls_labeler.sv"
  [fcls_timebase_tb]="fcls_sync.sv fcls_timebase.sv"
)

for bench in fcls_label_wait_tb fcls_label_release_tb fcls_timebase_tb; do
  sources=("$root/rtl/fcls_pkg.sv")
  for file in ${rtl[$bench]}; do sources+=("$root/rtl/$file"); done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING --top-module "$bench" \
    --Mdir "$out/$bench" -o "$bench" \
    "${sources[@]}" \
    "$root/tb/unit/$bench.sv" > "$out/$bench.build.log" 2>&1 || { tail -30 "$out/$bench.build.log"; exit 1; }
  "$out/$bench/$bench" > "$out/$bench.log" 2>&1 || { cat "$out/$bench.log"; exit 1; }
  cat "$out/$bench.log"
  grep -q "^UNIT PASS" "$out/$bench.log" || { echo "$bench: no UNIT PASS"; exit 1; }
  if grep -q "UNIT FAIL\|%Error" "$out/$bench.log"; then exit 1; fi
done
