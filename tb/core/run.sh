#!/usr/bin/env bash
# ===========================================================================
# run.sh  Core datapath lint, testbenches and fault checks
# ===========================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/core}
rm -rf "$out/cases"
mkdir -p "$out/sim" "$out/mutants"
failures=0
units=(residual_unit fit_select dup_filter decision_unit core_regs)
sources=(rtl/core/residual_unit.v rtl/core/fit_select.v rtl/core/dup_filter.v
         rtl/core/decision_unit.v rtl/core/core_regs.v rtl/fit/fit_tap.v)

result() {
    if [ "$2" = 0 ]; then
        echo "PASS  $1"
    else
        echo "FAIL  $1"
        failures=$((failures + 1))
    fi
}

for tool in verilator iverilog vvp python3; do
    command -v "$tool" > /dev/null
    result "tool $tool" $?
done

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
for unit in "${units[@]}"; do
    verilator --lint-only -Wall -y rtl/lib -y rtl/fit "rtl/core/$unit.v" > "$out/lint-$unit.log" 2>&1
    result "lint $unit" $?
done

# ---------------------------------------------------------------------------
# Cases, with the model's board as a second reference
# ---------------------------------------------------------------------------
python3 tb/core/core_cases.py "$out/cases" | tee "$out/cases.log"
result "case generation and model cross-check" "${PIPESTATUS[0]}"
cases=$(ls "$out/cases" | sed -n 's/\.txt$//p')
[ "$(echo $cases | wc -w)" = 11 ]
result "eleven case files" $?

simulate() {
    local name=$1 vvp=$2 case_file=$3 log=$4
    timeout 600 vvp -n "$vvp" +case="$case_file" > "$log" 2>&1
    grep -q '^PASS' "$log" && ! grep -q -e '^FAIL' -e '^ERROR' "$log"
}

iverilog -g2012 -y rtl/lib -o "$out/sim/tb_core.vvp" -s tb_core tb/core/tb_core.sv "${sources[@]}" \
    > "$out/sim/tb_core.build.log" 2>&1
result "build tb_core" $?
for name in $cases; do
    simulate "$name" "$out/sim/tb_core.vvp" "$out/cases/$name.txt" "$out/sim/$name.log"
    status=$?
    result "tb_core $name ($(grep -o '[0-9]* checks' "$out/sim/$name.log"))" $status
done

# the same cases in Verilator
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-DECLFILENAME \
    -Wno-INITIALDLY -y rtl/lib --top-module tb_core -Mdir "$out/verilator" -o tb_core \
    tb/core/tb_core.sv "${sources[@]}" > "$out/verilator.build.log" 2>&1
result "build tb_core in Verilator" $?
for name in $cases; do
    log="$out/sim/$name.verilator.log"
    timeout 600 "$out/verilator/tb_core" +case="$out/cases/$name.txt" > "$log" 2>&1
    grep -q '^PASS' "$log" && ! grep -q -e '^FAIL' -e '^ERROR' "$log"
    result "tb_core $name in Verilator" $?
done

iverilog -g2012 -y rtl/lib -o "$out/sim/tb_regs.vvp" -s tb_regs tb/core/tb_regs.sv "${sources[@]}" \
    > "$out/sim/tb_regs.build.log" 2>&1 && timeout 300 vvp -n "$out/sim/tb_regs.vvp" \
    > "$out/sim/tb_regs.log" 2>&1
# the status is taken before the label, whose command substitution would
# otherwise overwrite it
grep -q '^PASS' "$out/sim/tb_regs.log" && ! grep -q -e '^FAIL' -e '^ERROR' "$out/sim/tb_regs.log"
status=$?
result "tb_regs ($(grep -o '[0-9]* checks' "$out/sim/tb_regs.log"))" $status

# ---------------------------------------------------------------------------
# Every case must fail on a wrong expectation
# ---------------------------------------------------------------------------
for kind in frame daq engine readback; do
    python3 tb/core/core_cases.py "$out/corrupt-$kind" --corrupt "$kind" --no-model \
        > /dev/null 2>&1
done
for name in $cases; do
    for kind in frame daq engine readback; do
        [ "$kind" = readback ] && ! grep -q '^RB ' "$out/cases/$name.txt" && continue
        [ "$kind" = engine ] && ! grep -q '^EX ' "$out/cases/$name.txt" && continue
        simulate "$name" "$out/sim/tb_core.vvp" "$out/corrupt-$kind/$name.txt" \
            "$out/sim/$name-corrupt-$kind.log"
        [ $? != 0 ]
        result "tb_core $name fails on a wrong $kind" $?
    done
done

# ---------------------------------------------------------------------------
# Planted faults in copies of the RTL
# ---------------------------------------------------------------------------
# name, file, text, replacement, case that must catch it (\n is a line break)
mutants=(
    "tie_rule|fit_select|(key[0] <= key[1])|(key[0] < key[1])|select"
    "late_boundary|decision_unit|(distance_a > 9'd31)|(distance_a > 9'd32)|late"
    "shared_count|dup_filter|(count >= shared_setting)|(count > shared_setting)|duplicates"
    "window_age|decision_unit|age_data} >= history_count|age_data} > history_count|window"
    "early_slots|residual_unit|(core_slot[2:0] < cfg_k)|(core_slot[2:0] <= cfg_k)|resync"
    "history_clear|dup_filter|(resync) begin\n            hist_kept      <= 8'd0;|(resync) begin\n            hist_kept      <= hist_kept;|resync"
    "counter_sweep|decision_unit|(resync) begin\n            sweep_active <= 1'b1;|(resync) begin\n            sweep_active <= 1'b0;|resync"
    "invpt_cut|decision_unit|(abs_invpt_a <= limits[12:0])|(abs_invpt_a < limits[12:0])|cuts"
    "idle_frame|decision_unit|status = 8'h40;|status = 8'h00;|idle"
    "seed_sign|residual_unit|seed_multiple(seed_in[7:6], single, negated_double, negated)|seed_multiple(seed_in[7:6], single, double, triple)|select"
    "entry_chain|dup_filter|CHAIN_B = (CHAIN != 0)|CHAIN_B = (CHAIN == 0)|select"
    "entry_lanes|dup_filter|daq_lanes[16*(6-lane) +: 16]|daq_lanes[16*lane +: 16]|select"
    "entry_reset|dup_filter|track_missing   <= 1'b1;\n            daq_present     <= 1'b0;\n        end else if (resync)|track_missing   <= 1'b1;\n            daq_present     <= 1'b1;\n        end else if (resync)|resync"
    "select_hold|core_regs|select_commit = select_held && (slot_last|select_commit = select_held && (1'b1|settings"
    "run_arming|core_regs|run_armed     <= run && (run_armed|run_armed     <= run && (1'b1|settings"
)
for entry in "${mutants[@]}"; do
    IFS='|' read -r name unit pattern replacement catcher <<< "$entry"
    dir="$out/mutants/$name"
    mkdir -p "$dir"
    python3 - "$root/rtl/core/$unit.v" "$dir/$unit.v" "$pattern" "$replacement" <<'EOF'
import sys
source, target, pattern, replacement = sys.argv[1:]
text = open(source).read()
pattern = pattern.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
count = text.count(pattern)
if count != 1:
    sys.exit("planted fault text found %d times in %s" % (count, source))
open(target, "w").write(text.replace(pattern, replacement))
EOF
    if [ $? != 0 ]; then
        result "planted fault $name builds" 1
        continue
    fi
    files=()
    for file in "${sources[@]}"; do
        if [ "$file" = "rtl/core/$unit.v" ]; then files+=("$dir/$unit.v"); else files+=("$file"); fi
    done
    iverilog -g2012 -y rtl/lib -o "$dir/tb_core.vvp" -s tb_core tb/core/tb_core.sv "${files[@]}" \
        > "$dir/build.log" 2>&1
    result "planted fault $name builds" $?
    simulate "$catcher" "$dir/tb_core.vvp" "$out/cases/$catcher.txt" "$dir/$catcher.log"
    [ $? != 0 ]
    result "planted fault $name caught by $catcher" $?
done

echo
if [ "$failures" = 0 ]; then
    echo "core: all checks passed"
else
    echo "core: $failures checks failed"
fi
[ "$failures" = 0 ]
