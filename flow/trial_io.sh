#!/usr/bin/env bash
# ===========================================================================
# trial_io.sh  Trial placement of the pins, I/O cells and clocks
# ===========================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/pins/trial
mkdir -p "$out"
rm -f "$out"/*.json "$out"/*.log "$out"/*.config "$out"/*.bit "$out"/sites.txt

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/lib/domain_reset.v $root/rtl/io/ltf_clocks.v
    read_verilog $root/rtl/io/link_phy.v $root/rtl/io/out_phy.v
    read_verilog $root/rtl/io/rgmii_phy.v $root/rtl/io/flash_io.v
    read_verilog $root/rtl/io/io_trial_top.v
    synth_ecp5 -top io_trial_top -json $out/io_trial_top.json"

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --threads 2 \
    --json "$out/io_trial_top.json" --lpf "$root/constraints/ltf.lpf" \
    --write "$out/routed.json" --report "$out/report.json" \
    --textcfg "$out/io_trial_top.config" --log "$out/nextpnr.log" > /dev/null 2>&1 || {
    grep -E "ERROR|Warning" "$out/nextpnr.log" >&2 || tail -20 "$out/nextpnr.log" >&2
    echo "trial_io: nextpnr failed" >&2
    exit 1
}
echo "trial_io: nextpnr finished in $(( $(date +%s) - start )) s"

ecppack --input "$out/io_trial_top.config" --bit "$out/io_trial_top.bit"

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
python3 - "$out/report.json" <<'PY'
import json
import sys

fmax = json.load(open(sys.argv[1])).get("fmax")
if not fmax:
    sys.exit("trial_io: no fmax section in the report")
failed = False
for clock, figures in sorted(fmax.items()):
    verdict = "PASS" if figures["achieved"] >= figures["constraint"] else "FAIL"
    failed |= verdict == "FAIL"
    print("%-34s %8.2f MHz against %7.2f MHz  %s" % (clock, figures["achieved"], figures["constraint"], verdict))
if failed:
    sys.exit("trial_io: a clock fails")
PY
grep -E "Promoted|Warning" "$out/nextpnr.log" || true

python3 - "$out/routed.json" > "$out/sites.txt" <<'PY'
import json
import sys

kinds = ("EHXPLLL", "ECLKBRIDGECS", "ECLKSYNCB", "CLKDIVF", "DCCA", "OSCG", "USRMCLK")
design = json.load(open(sys.argv[1]))
for module in design["modules"].values():
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] in kinds:
            print("%-14s %-32s %s" % (cell["type"], name, cell["attributes"].get("NEXTPNR_BEL", "unplaced")))
PY
cat "$out/sites.txt"
echo "trial_io: pass"
