#!/bin/sh
# ============================================================================
# run.sh   Build and run the MULT18X18D model test
# ============================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/fit/prim/mult18x18d"
mkdir -p "$work"

sources="$root/sim/ecp5/MULT18X18D.v $here/tb_mult18x18d.sv"

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_mult18x18d --Mdir "$work/verilator" $sources > "$work/verilator_build.log" 2>&1
iverilog -g2012 -o "$work/icarus.vvp" -s tb_mult18x18d $sources

# Clean runs
"$work/verilator/Vtb_mult18x18d" > "$work/verilator.log" 2>&1
grep "^PASS" "$work/verilator.log"
vvp -n "$work/icarus.vvp" > "$work/icarus.log" 2>&1
grep "^PASS" "$work/icarus.log"

# A planted error must fail both runs, and on the planted check
status=0
"$work/verilator/Vtb_mult18x18d" +break > "$work/verilator_break.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] || ! grep -q "^FAIL bypass" "$work/verilator_break.log"; then
  echo "FAIL: Verilator run did not catch the planted error"
  exit 1
fi
status=0
vvp -n "$work/icarus.vvp" +break > "$work/icarus_break.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] || ! grep -q "^FAIL bypass" "$work/icarus_break.log"; then
  echo "FAIL: Icarus run did not catch the planted error"
  exit 1
fi
echo "PASS: planted error caught by both simulators"
