#!/bin/sh
# ============================================================================
# ooc_fit.sh   Out-of-context synthesis and timing of one fit engine
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/fit/ooc"
mkdir -p "$work"
rm -f "$work/fit_engine.json"
cd "$root"

# ============================================================================
# Synthesis
# ============================================================================

files=$(grep -v -e '^#' -e '^[[:space:]]*$' rtl/files.f | tr '\n' ' ')
yosys -q -l "$work/yosys.log" -p "
  read_verilog -DSYNTHESIS -Irtl/fit $files
  synth_ecp5 -top fit_engine -nodsp -nowidelut -json $work/fit_engine.json
  tee -o $work/utilisation.txt stat
"

# ============================================================================
# Placement and routing, one seed per core
# ============================================================================

# Three seeds run side by side. Every one must meet 160 MHz, a third above
# the 120 MHz core clock.
seeds=${SEEDS:-"1 2 3"}
pids=""
for seed in $seeds; do
  rm -f "$work/report_$seed.json" "$work/nextpnr_$seed.log"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 160 --seed "$seed" --threads 1 \
    --json "$work/fit_engine.json" \
    --report "$work/report_$seed.json" \
    --log "$work/nextpnr_$seed.log" > /dev/null 2>&1 &
  pids="$pids $!"
done

failed=0
for pid in $pids; do
  wait "$pid" || failed=1
done

# ============================================================================
# Summary
# ============================================================================

status=0
python3 - "$work" $seeds <<'PYTHON' || status=1
import json, sys

work, seeds = sys.argv[1], sys.argv[2:]
status = 0
for seed in seeds:
    try:
        report = json.load(open(f"{work}/report_{seed}.json"))
    except (OSError, ValueError) as error:
        print(f"seed {seed}: FAIL, no report ({error})")
        status = 1
        continue
    clocks = report.get("fmax", {})
    if not clocks:
        print(f"seed {seed}: FAIL, no clock in the report")
        status = 1
        continue
    used = {name: value["used"] for name, value in report["utilization"].items()
            if name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")}
    for clock, value in clocks.items():
        verdict = "PASS" if value["achieved"] >= 160.0 else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"seed {seed}: {verdict} {clock} {value['achieved']:.1f} MHz "
              f"(constraint {value['constraint']:.1f}), {used}")
sys.exit(status)
PYTHON

if [ "$failed" -ne 0 ]; then
  echo "nextpnr failed on at least one seed, see $work/nextpnr_<seed>.log"
  exit 1
fi
exit "$status"
