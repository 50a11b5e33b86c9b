#!/usr/bin/env bash
# ===========================================================================
# run_checks.sh  CI checks with one pass/fail line
# ===========================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/checks
passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    local log=build/checks/$name.log
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($(( $(date +%s) - start )) s)"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# tools
for tool in yosys nextpnr-ecp5 verilator iverilog python3; do
    check "tool-$tool" command -v "$tool"
done

# static checks
check pins       python3 scripts/check_pins.py
check lint       scripts/lint.sh

# model
check model      python3 -m pytest -q tests/model
check vectors    env PYTHONPATH=model python3 -m ltf.vectors --case smoke --out build/vectors/smoke

# unit testbenches
check prim       tests/prim/run.sh
check fit-unit   tb/fit/run.sh
check link-unit  tb/link/run.sh
check core-unit  tb/core/run.sh

# top level
check tb-smoke   tb/top/run.sh smoke build/vectors/smoke real

# implementation
check synth      flow/synth.sh
check pack       env PACK_ONLY=1 flow/pnr.sh

echo
[ "$failed" = 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
