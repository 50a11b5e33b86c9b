#!/usr/bin/env bash
# ===========================================================================
# pnr.sh  Place and route of the whole design
# ===========================================================================
# Usage: flow/pnr.sh [SEED]        full place and route and ecppack, no allow-fail option
#        PACK_ONLY=1 flow/pnr.sh   pack for the device only (CI)
# The seed defaults to the committed seed of flow/committed_seed.
# PNR_TIME_LIMIT (seconds, default 9000) stops nextpnr, because the static
# placer has stalled for hours on some seeds.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/flow/stage.sh"
seed=${1:-$(grep -v "^#" "$root/flow/committed_seed")}
netlist=${NETLIST:-$root/build/synth/ltf_top.json}
lpf=$root/constraints/ltf.lpf

device="--85k --package CABGA381 --speed 8"

# pack only
if [ "${PACK_ONLY:-0}" = 1 ]; then
    out=$root/build/pack
    mkdir -p "$out"
    [ -f "$netlist" ] || { echo "pnr: no netlist, run flow/synth.sh first" >&2; exit 1; }
    nextpnr-ecp5 $device --json "$netlist" --lpf "$lpf" --pack-only \
        --log "$out/nextpnr.log" > /dev/null 2>&1 || { tail -20 "$out/nextpnr.log" >&2; exit 1; }
    grep -A 40 "Device utilisation" "$out/nextpnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO" || {
        echo "pnr: no utilisation section in the pack log" >&2; exit 1; }
    echo "pack: done"
    exit 0
fi

# full place and route
out=${OUT:-$root/build/pnr}/seed$seed
mkdir -p "$out"
if [ ! -f "$netlist" ] || [ ! -f "$lpf" ]; then
    rm -f "$out/status.txt"
    echo "pnr: no netlist or no constraints file, run flow/synth.sh first" >&2
    exit 1
fi
stage_key "$out" "$netlist" "$lpf" "$0" "$root/flow/floorplan.py" "$root/flow/hard_sites.txt" "$root/scripts/check_hold.py" \
    <(echo "floorplan ${FLOORPLAN:-3} placer ${PLACER:-static} router ${ROUTER:-router2} ${PNR_EXTRA:-}")
if stage_fresh "$out"; then
    echo "pnr: seed $seed up to date ($out)"
    exit 0
fi
stage_begin "$out"
rm -f "$out"/{status.txt,summary.txt,report.json,routed.json,routed.sdf,ltf.config,ltf_top.bit,hold.txt,placement.png}

limit=${PNR_TIME_LIMIT:-9000}
echo "seed $seed" > "$out/status.txt"
echo "limit $limit" >> "$out/status.txt"

start=$(date +%s)
status=0
floorplan=()
[ "${FLOORPLAN:-3}" != 0 ] && floorplan=(--pre-place "$root/flow/floorplan.py")
timeout --kill-after=60 "$limit" nextpnr-ecp5 $device --json "$netlist" --lpf "$lpf" "${floorplan[@]}" \
    --placer ${PLACER:-static} --router ${ROUTER:-router2} --seed "$seed" ${PNR_EXTRA:-} \
    --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" --textcfg "$out/ltf.config" --sdf "$out/routed.sdf" \
    --log "$out/nextpnr.log" > "$out/stdout.txt" 2>&1 || status=$?
echo "nextpnr $status" >> "$out/status.txt"
echo "seconds $(( $(date +%s) - start ))" >> "$out/status.txt"
echo "pnr: seed $seed exit $status after $(( $(date +%s) - start )) s" | tee "$out/summary.txt"

# A missed clock is a non-fatal error: nextpnr still writes every output and
# then exits 1. The run counts as routed when such misses are its only errors.
routed=no
other_errors=$(grep "^ERROR:" "$out/nextpnr.log" 2>/dev/null | grep -vc "^ERROR: Max frequency for clock" || true)
if [ -f "$out/ltf.config" ] && { [ "$status" = 0 ] || { [ "$status" = 1 ] && [ "$other_errors" = 0 ]; }; }; then
    routed=yes
fi
echo "routed $routed" >> "$out/status.txt"

# bitstream
if [ "$routed" = yes ]; then
    pack=0
    ecppack --input "$out/ltf.config" --bit "$out/ltf_top.bit" > "$out/ecppack.log" 2>&1 || pack=$?
    echo "ecppack $pack" >> "$out/status.txt"
    if [ "$pack" = 0 ]; then
        echo "bitstream $(stat -c %s "$out/ltf_top.bit")" >> "$out/status.txt"
    else
        rm -f "$out/ltf_top.bit"
        cat "$out/ecppack.log" >&2
        status=$pack
    fi
fi

# hold
if [ "$routed" = yes ]; then
    hold=0
    python3 "$root/scripts/check_hold.py" "$out/routed.sdf" > "$out/hold.txt" 2>&1 || hold=$?
    echo "hold $hold" >> "$out/status.txt"
    tail -n 3 "$out/hold.txt" >> "$out/summary.txt"
fi

# figures
grep -E "Max frequency for clock|Max delay" "$out/nextpnr.log" | tail -40 >> "$out/summary.txt" || true
grep -A 40 "Device utilisation" "$out/nextpnr.log" | grep -E ":" | head -40 >> "$out/summary.txt" || true
if [ -f "$out/routed.json" ]; then
    python3 "$root/scripts/placement_png.py" "$out/routed.json" "$out/placement.png" >> "$out/summary.txt"
fi
echo "finished" >> "$out/status.txt"
cat "$out/summary.txt"
[ "$status" = 0 ] || exit "$status"
stage_done "$out"
