#!/usr/bin/env bash
# ===========================================================================
# run.sh  Build and run the top-level testbench in Verilator
# ===========================================================================
# Usage: tb/top/run.sh TEST VECTOR_DIR stub|real [+plusarg ...]
set -u

if [ $# -lt 3 ]; then
    echo "usage: $0 TEST VECTOR_DIR stub|real [+plusarg ...]" >&2
    exit 2
fi
test_name=$1
vectors=$2
dut=$3
shift 3

if [ ! -d "$vectors" ]; then
    echo "FAIL  vector directory $vectors not found" >&2
    exit 1
fi
vectors=$(cd "$vectors" && pwd)

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

for tool in verilator make g++ timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL  $tool not found" >&2
        exit 1
    fi
done

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
case "$dut" in
stub)
    sources=(tb/top/stub_top.v rtl/test_backdoor.v)
    ;;
real)
    if [ ! -f rtl/files.f ]; then
        echo "FAIL  rtl/files.f not found, the real DUT cannot be built" >&2
        exit 1
    fi
    sources=()
    while read -r path _; do
        case "$path" in ""|"#"*|"//"*) continue ;; esac
        sources+=("$path")
    done < rtl/files.f
    for model in sim/ecp5/*.v rtl/test_backdoor.v; do
        [ -f "$model" ] || continue
        case " ${sources[*]} " in *" $model "*) ;; *) sources+=("$model") ;; esac
    done
    ;;
*)
    echo "usage: DUT must be stub or real" >&2
    exit 2
    ;;
esac
for path in "${sources[@]}"; do
    if [ ! -f "$path" ]; then
        echo "FAIL  source $path not found" >&2
        exit 1
    fi
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
work=build/tbtop/$dut
mkdir -p "$work" build/tbtop/logs
log=build/tbtop/logs/$test_name-$dut.log

# Every source directory is searched for included headers
includes=()
for dir in $(printf '%s\n' "${sources[@]}" | xargs -n1 dirname | sort -u); do
    includes+=("-I$dir")
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale 1ns/1ps --top-module tb_top +define+LTF_TEST_BACKDOOR "${includes[@]}" \
    -Mdir "$work/obj" -o tb_top \
    tb/top/tb_top.sv "${sources[@]}" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -30 "$work/build.log" >&2
    echo "FAIL  Verilator build failed, see $work/build.log" >&2
    exit 1
fi

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
# run_once LOG PLUSARG...: runs the model and checks its summary line
run_once() {
    local run_log=$1
    shift
    timeout "${TBTOP_WALL_SECONDS:-1800}" "$work/obj/tb_top" +test="$test_name" +vectors="$vectors" \
        "$@" > "$run_log" 2>&1
    local status=$?
    grep -v '^INFO ' "$run_log" | tail -60
    if [ $status -eq 124 ]; then
        echo "FAIL  wall-clock time-out" | tee -a "$run_log"
        return 1
    fi
    if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$run_log"; then
        [ $status -ne 0 ] || echo "FAIL  no passing summary line" | tee -a "$run_log"
        return 1
    fi
    return $status
}

if [ "$test_name" = clkdivf_phase ]; then
    # Two power-ups, one per divider start phase; the latency must not change
    status=0
    for start in 0 1; do
        echo "INFO  CLKDIVF start phase $start"
        run_once "${log%.log}-$start.log" +CLKDIVF_PHASE="$start" "$@" || status=1
    done
    first=$(grep -E '^INFO  iteration [0-9]+: [0-9]+ frames' "${log%.log}-0.log" | sed 's/.*candidates, //')
    second=$(grep -E '^INFO  iteration [0-9]+: [0-9]+ frames' "${log%.log}-1.log" | sed 's/.*candidates, //')
    if [ -z "$first" ] || [ "$first" != "$second" ]; then
        echo "FAIL  latency or frame position differs between CLKDIVF start phases"
        echo "$first"
        echo "$second"
        status=1
    fi
    exit $status
fi

run_once "$log" "$@"
