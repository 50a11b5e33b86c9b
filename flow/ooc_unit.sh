#!/usr/bin/env bash
# ===========================================================================
# ooc_unit.sh  One unit out of context: synthesis and timing
# ===========================================================================
# Usage: flow/ooc_unit.sh TOP [FREQ_MHZ] [SEED]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
top=$1
freq=${2:-160}
seed=${3:-1}
out=$root/build/ooc/$top
mkdir -p "$out"

mapfile -t files < <(grep -v -e '^#' -e '^\s*$' "$root/rtl/files.f" | sed "s|^|$root/|")

# synthesis
yosys -q -l "$out/yosys.log" -p "
    read_verilog -DSYNTHESIS -I$root/rtl/fit ${files[*]}
    synth_ecp5 -top $top -nowidelut -nodsp -json $out/$top.json
    tee -o $out/stat.txt stat
"

# placement and routing
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --router router2 \
    --seed "$seed" --freq "$freq" --json "$out/$top.json" --report "$out/report.json" \
    --log "$out/nextpnr.log" > /dev/null 2>&1 || true

grep -E "Max frequency" "$out/nextpnr.log" | tail -6 || { echo "ooc_unit: no timing in the log" >&2; exit 1; }
python3 "$root/scripts/critical_paths.py" "$out/report.json"
