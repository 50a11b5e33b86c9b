#!/usr/bin/env bash
# ===========================================================================
# run_checks.sh  CI checks with one pass/fail line
# ===========================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/checks
mkdir -p "$logs"
rm -f "$logs"/*.status

# Checks named here are known misses from the README's known-issues list.
# They still run; a failure is reported as a listed miss, and a pass is
# reported too so that the list can be shortened.
known_misses=" ${LTF_KNOWN_MISSES:-$(grep -v '^#' scripts/known_misses.txt 2>/dev/null | tr '\n' ' ')} "

# run one check into its log and status file
check() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    echo "$status $(( $(date +%s) - start ))" > "$logs/$name.status"
}

report() {
    local name=$1 status seconds
    if [ ! -f "$logs/$name.status" ]; then
        echo "FAIL  $name  (no status, the check did not run)"
        failed=$((failed + 1)); failures+=("$name")
        return
    fi
    read -r status seconds < "$logs/$name.status"
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        case "$known_misses" in
            *" $name "*) echo "PASS  $name  (${seconds} s, listed as a known miss: remove it from the list)" ;;
            *)           echo "PASS  $name  (${seconds} s)" ;;
        esac
    else
        case "$known_misses" in
            *" $name "*)
                missed=$((missed + 1))
                echo "MISS  $name  (${seconds} s, status $status, listed known miss)"
                tail -n 8 "$logs/$name.log" | sed 's/^/      /'
                ;;
            *)
                failed=$((failed + 1)); failures+=("$name")
                echo "FAIL  $name  (${seconds} s, status $status)"
                tail -n 25 "$logs/$name.log" | sed 's/^/      /'
                ;;
        esac
    fi
}

# implementation runs beside the simulations
( check synth flow/synth.sh && check pack env PACK_ONLY=1 flow/pnr.sh ) &
implementation=$!

# tools
for tool in yosys nextpnr-ecp5 verilator iverilog python3; do
    check "tool-$tool" command -v "$tool"
done

# static checks and model
check pins      python3 scripts/check_pins.py
check crossings python3 scripts/check_crossings.py --self-test
check hold      python3 scripts/check_hold.py --self-test
check setup-paths python3 scripts/setup_paths.py --self-test
check release   python3 scripts/check_release.py --self-test
check lint      scripts/lint.sh
check model     python3 -m pytest -q tests/model
check vectors   env PYTHONPATH=model python3 -m ltf.vectors --case smoke --out build/vectors/smoke

# planted faults beside the testbenches, in copies of the tree
check planted-faults python3 scripts/mutants.py run & faults=$!

# Testbenches run from a pool of JOBS slots, each taking up to two cores.
# The top-level smoke test goes first because its build is the longest.
jobs_limit=${LTF_CHECK_JOBS:-5}
pool() {
    while [ "$(jobs -rp | wc -l)" -ge $((jobs_limit + 2)) ]; do
        sleep 2
    done
    check "$@" &
}
top_level() {
    check tb-smoke env TBTOP_JOBS=4 tb/top/run.sh smoke build/vectors/smoke real
    check tb-ci    env TBTOP_JOBS=4 tb/top/run.sh ci build/vectors/smoke real
}
top_level &
pool fit-unit        tb/fit/run.sh
pool link-unit       tb/link/run.sh
pool core-unit       tb/core/run.sh
pool prim            tests/prim/run.sh
pool flash-unit      tb/flash/run.sh
pool arbiter-unit    tb/arbiter/run.sh
pool spy-unit        tb/spy/run.sh
pool eth-frame-unit  tb/eth_frame/run.sh
pool eth-unit        tb/eth_request/run.sh
pool daq-unit        tb/daq/run.sh
pool dp16kd-model    tb/netlist/dp16kd.sh
pool four-state      scripts/four_state.sh --selftest
wait

passed=0; failed=0; missed=0; failures=()
for name in tool-yosys tool-nextpnr-ecp5 tool-verilator tool-iverilog tool-python3 \
            pins crossings hold setup-paths release lint model vectors prim fit-unit link-unit core-unit flash-unit arbiter-unit spy-unit \
            eth-frame-unit eth-unit daq-unit dp16kd-model four-state tb-smoke tb-ci planted-faults \
            synth pack; do
    report "$name"
done

echo
[ "$failed" = 0 ] || echo "failed: ${failures[*]}"
[ "$missed" = 0 ] || echo "listed known misses that failed: $missed"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
