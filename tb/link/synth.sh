#!/usr/bin/env bash
# ===========================================================================
# synth.sh  Out-of-context synthesis of the link and timing units
# ===========================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/link/synth
mkdir -p "$out"

lib="rtl/lib/sync_bit.v rtl/lib/gray_counter.v rtl/lib/gray_to_binary.v rtl/lib/event_sync.v"
lib="$lib rtl/lib/crc16_update.v"

yosys -q -l "$out/link_rx.log" -p "
    read_verilog $lib rtl/fit/fit_tap.v rtl/link/link_copy.v rtl/link/link_lane.v rtl/link/link_rx.v
    synth_ecp5 -top link_rx -nowidelut
    tee -o $out/link_rx_stat.txt stat"

yosys -q -l "$out/out_tx.log" -p "
    read_verilog $lib rtl/link/out_tx.v
    synth_ecp5 -top out_tx -nowidelut
    tee -o $out/out_tx_stat.txt stat"

yosys -q -l "$out/slot_timer.log" -p "
    read_verilog rtl/lib/sync_bit.v rtl/timing/tc_decoder.v rtl/timing/slot_timer.v
    synth_ecp5 -top slot_timer -nowidelut
    tee -o $out/slot_timer_stat.txt stat"

# An aborted ABC run still leaves a netlist, so the log is checked as well.
if grep -l 'failed: return code' "$out"/*.log; then
    echo "synth.sh: ABC failed, see the logs above"
    exit 1
fi

for unit in link_rx out_tx slot_timer; do
    echo "$unit"
    python3 scripts/utilisation.py "$out/${unit}_stat.txt"
    grep -E 'TRELLIS_DPR16X4|PDPW16KD|DP16KD' "$out/${unit}_stat.txt" | tail -2 || true
done
