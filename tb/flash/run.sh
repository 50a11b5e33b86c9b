#!/usr/bin/env bash
# ===========================================================================
# run.sh  Flash controller lint, testbench and fault checks
# ===========================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/flash
rm -rf "$out/cases" "$out/sim" "$out/faults"
mkdir -p "$out/sim" "$out/faults"
failures=0

result() {
    if [ "$2" = 0 ]; then
        echo "PASS  $1"
    else
        echo "FAIL  $1"
        failures=$((failures + 1))
    fi
}

passed() {
    grep -q "^PASS" "$1" 2> /dev/null && ! grep -q -e "^FAIL" -e "^ERROR" "$1"
}

for tool in verilator iverilog vvp python3; do
    command -v "$tool" > /dev/null
    result "tool $tool" $?
done

rtl=(rtl/eth/flash_ctrl.v rtl/lib/crc32_update.v)
bench=(tb/flash/tb_flash.sv tb/flash/spi_flash_model.v rtl/io/flash_io.v sim/ecp5/USRMCLK.v)

# ---------------------------------------------------------------------------
# Lint and cases
# ---------------------------------------------------------------------------
verilator --lint-only -Wall --top-module flash_ctrl "${rtl[@]}" > "$out/lint.log" 2>&1
result "lint flash_ctrl" $?

python3 tb/flash/flash_cases.py "$out/cases" > "$out/cases.log" 2>&1
status=$?
result "case generation ($(cat "$out/cases.log"))" $status
cases=(+flash_image=$out/cases/image.hex +update=$out/cases/update.hex +mark=$out/cases/mark.hex)

# ---------------------------------------------------------------------------
# Icarus and Verilator side by side
# ---------------------------------------------------------------------------
icarus() {
    iverilog -g2012 -o "$out/sim/tb_flash.vvp" -s tb_flash "${bench[@]}" "${rtl[@]}" \
        > "$out/sim/icarus.build.log" 2>&1 &&
    timeout 900 vvp -n "$out/sim/tb_flash.vvp" "${cases[@]}" > "$out/sim/icarus.log" 2>&1
}

verilate() {
    verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module tb_flash \
        -Mdir "$out/verilator" -o tb_flash "${bench[@]}" "${rtl[@]}" \
        > "$out/sim/verilator.build.log" 2>&1 &&
    timeout 300 "$out/verilator/tb_flash" "${cases[@]}" > "$out/sim/verilator.log" 2>&1
}

icarus & first=$!
verilate & second=$!
wait "$first"
# the status is taken before the label, whose command substitution would
# otherwise overwrite it
passed "$out/sim/icarus.log"
status=$?
result "tb_flash in Icarus ($(grep -o '^PASS.*' "$out/sim/icarus.log" 2> /dev/null))" $status
wait "$second"
passed "$out/sim/verilator.log"
status=$?
result "tb_flash in Verilator ($(grep -o '^PASS.*' "$out/sim/verilator.log" 2> /dev/null))" $status

# A golden byte changed behind the controller must fail the run
timeout 300 "$out/verilator/tb_flash" "${cases[@]}" +fault > "$out/sim/fault.log" 2>&1
! passed "$out/sim/fault.log" && grep -q '^FAIL.*golden region' "$out/sim/fault.log"
result "tb_flash fails on +fault" $?

# ---------------------------------------------------------------------------
# Planted faults in copies of the controller
# ---------------------------------------------------------------------------
# name @@ text @@ replacement (\n is a line break)
faults=(
    "field_end@@FIELD_END   = 24'h2FFFFF;@@FIELD_END   = 24'h3FFFFF;"
    "guard_edge@@request_addr[23:16] > FIELD_END[23:16]@@request_addr[23:16] >= FIELD_END[23:16]"
    "mark_guard@@((request_op == OP_PROGRAM) && (request_addr == MARK_PAGE))@@1'b0"
    "crc_check@@if (!crc_good) begin@@if (1'b0) begin"
    "verify_skip@@flash_status <= mismatch ? ST_VERIFY : ST_OK;@@flash_status <= ST_OK;"
    "no_wait@@STEP_WAIT:\n                            if (chip_wip)@@STEP_WAIT:\n                            if (1'b0)"
    "reset_cs@@spi_cs_n         <= 1'b1;@@spi_cs_n         <= 1'b0;"
)

# Each fault runs in Icarus and stops at its first failing check. Its
# status file holds 0 when the fault is caught, 1 when the run passes and
# 2 when the copy does not build.
plant() {
    local entry=$1 name pattern replacement dir
    name=${entry%%@@*}
    pattern=${entry#*@@}
    replacement=${pattern#*@@}
    pattern=${pattern%%@@*}
    dir=$out/faults/$name
    mkdir -p "$dir"
    echo 2 > "$dir/status"
    python3 -c '
import sys
source, target, pattern, replacement = sys.argv[1:]
text = open(source).read()
pattern = pattern.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
count = text.count(pattern)
if count != 1:
    sys.exit("planted fault text found %d times in %s" % (count, source))
open(target, "w").write(text.replace(pattern, replacement))
' rtl/eth/flash_ctrl.v "$dir/flash_ctrl.v" "$pattern" "$replacement" > "$dir/build.log" 2>&1 || return
    iverilog -g2012 -o "$dir/tb_flash.vvp" -s tb_flash $bench_files "$dir/flash_ctrl.v" \
        rtl/lib/crc32_update.v >> "$dir/build.log" 2>&1 || return
    timeout 900 vvp -n "$dir/tb_flash.vvp" $case_args +stop > "$dir/run.log" 2>&1
    if grep -q '^PASS' "$dir/run.log" && ! grep -q -e '^FAIL' -e '^ERROR' "$dir/run.log"; then
        echo 1 > "$dir/status"
    else
        echo 0 > "$dir/status"
    fi
}

export -f plant
export out
export bench_files="${bench[*]}"
export case_args="${cases[*]}"
printf '%s\n' "${faults[@]}" | xargs -P 2 -d '\n' -I{} bash -c 'plant "$1"' _ {}

for entry in "${faults[@]}"; do
    name=${entry%%@@*}
    status=$(cat "$out/faults/$name/status" 2> /dev/null || echo 2)
    first=$(grep -m 1 '^FAIL' "$out/faults/$name/run.log" 2> /dev/null | sed 's/^FAIL at [0-9]*: //')
    case $status in
        0) result "planted fault $name caught: $first" 0 ;;
        1) result "planted fault $name caught" 1 ;;
        *) result "planted fault $name builds" 1 ;;
    esac
done

echo
if [ "$failures" = 0 ]; then
    echo "flash: all checks passed"
else
    echo "flash: $failures checks failed"
fi
[ "$failures" = 0 ]
