#!/usr/bin/env bash
# ===========================================================================
# run.sh  Lint and testbenches of the link and timing units
# ===========================================================================
# Every testbench runs on good input and must pass, then once with +fault
# and must fail. Exits non-zero on any deviation.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/link/run
mkdir -p "$work"
status=0

for tool in verilator make g++ timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL  $tool not found"
        exit 1
    fi
done

lib=(rtl/lib/sync_bit.v rtl/lib/gray_counter.v rtl/lib/gray_to_binary.v rtl/lib/event_sync.v
     rtl/lib/crc16_update.v rtl/lib/sat_counter.v)
receiver=(rtl/link/link_rx.v rtl/link/link_lane.v rtl/link/link_copy.v rtl/fit/fit_tap.v)
for path in "${lib[@]}" "${receiver[@]}" rtl/lib/slot_tap.v rtl/link/out_tx.v \
            rtl/timing/tc_decoder.v rtl/timing/slot_timer.v rtl/io/tc_phy.v sim/ecp5/IFS1P3DX.v; do
    if [ ! -f "$path" ]; then
        echo "FAIL  $path not found"
        exit 1
    fi
done

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
lint() {
    local top=$1
    shift
    if verilator --lint-only -Wall --top-module "$top" "$@" > "$work/lint-$top.log" 2>&1; then
        echo "PASS  lint $top"
    else
        echo "FAIL  lint $top"
        head -20 "$work/lint-$top.log"
        status=1
    fi
}

lint link_rx    "${receiver[@]}" "${lib[@]}"
lint out_tx     rtl/link/out_tx.v "${lib[@]}"
lint slot_timer rtl/timing/slot_timer.v rtl/timing/tc_decoder.v rtl/lib/sync_bit.v \
    rtl/lib/sat_counter.v

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------
# build NAME TOP EXTRA_FLAGS SOURCES...
build() {
    local name=$1 top=$2 flags=$3
    shift 3
    if timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-lint \
            -Wno-style $flags --top-module "$top" -Mdir "$work/$name" -o "$name" "$@" \
            > "$work/build-$name.log" 2>&1; then
        return 0
    fi
    echo "FAIL  build $name, see $work/build-$name.log"
    tail -10 "$work/build-$name.log"
    status=1
    return 1
}

# expect NAME BINARY pass|fail PLUSARGS...
expect() {
    local name=$1 binary=$2 outcome=$3
    shift 3
    local log="$work/$name.log"
    if [ ! -x "$binary" ]; then
        echo "FAIL  $name: $binary not built"
        status=1
        return
    fi
    timeout 900 "$binary" "$@" > "$log" 2>&1
    local code=$?
    local passed=0
    if [ $code -eq 0 ] && grep -q '^PASS ' "$log"; then
        passed=1
    fi
    if [ $code -eq 124 ]; then
        echo "FAIL  $name: time-out"
        status=1
    elif [ "$outcome" = pass ] && [ $passed = 1 ]; then
        echo "PASS  $name"
    elif [ "$outcome" = fail ] && [ $passed = 0 ] && grep -q '^FAIL ' "$log"; then
        echo "PASS  $name (fails as intended: $(grep -m1 '^FAIL ' "$log" | cut -c7-90))"
    else
        echo "FAIL  $name: expected $outcome"
        grep -E '^(FAIL|INFO)' "$log" | head -10
        status=1
    fi
}

tb=tb/link

build tb_crc tb_crc "" $tb/tb_crc.sv rtl/lib/crc16_update.v
build tb_timing tb_timing "" $tb/tb_timing.sv rtl/timing/slot_timer.v rtl/timing/tc_decoder.v \
    rtl/lib/sync_bit.v rtl/lib/sat_counter.v rtl/lib/slot_tap.v rtl/io/tc_phy.v sim/ecp5/IFS1P3DX.v
build tb_link_rx tb_link_rx "" $tb/tb_link_rx.sv $tb/phy_models.sv "${receiver[@]}" "${lib[@]}"
build tb_link_rx_b tb_link_rx "+define+CHAIN1" $tb/tb_link_rx.sv $tb/phy_models.sv \
    "${receiver[@]}" "${lib[@]}"
build tb_link_rx_short tb_link_rx "+define+SHORT_COUNTERS" $tb/tb_link_rx.sv $tb/phy_models.sv \
    "${receiver[@]}" "${lib[@]}"
build tb_out_tx tb_out_tx "" $tb/tb_out_tx.sv $tb/phy_models.sv rtl/io/out_phy.v sim/ecp5/ECLKSYNCB.v \
    sim/ecp5/CLKDIVF.v sim/ecp5/ODDRX2F.v rtl/link/out_tx.v "${lib[@]}"

# ---------------------------------------------------------------------------
# CRC cell
# ---------------------------------------------------------------------------
expect crc        $work/tb_crc/tb_crc pass
expect crc-fault  $work/tb_crc/tb_crc fail +fault

# ---------------------------------------------------------------------------
# Slot timer and trigger control
# ---------------------------------------------------------------------------
for offset in 3.0 4.1667 5.3; do
    expect "timing-bc$offset" $work/tb_timing/tb_timing pass +bc_offset=$offset
done
expect timing-fault $work/tb_timing/tb_timing fail +fault
expect timing-tap-fault $work/tb_timing/tb_timing fail +tap_fault
grep -s '^INFO  slot tap' $work/timing-bc4.1667.log | sed 's/^/      /'

# ---------------------------------------------------------------------------
# Link receiver
# ---------------------------------------------------------------------------
# Sender phases across the range the resync drop window is built for, with
# and without drift.
expect link-phase30   $work/tb_link_rx/tb_link_rx pass
expect link-chain-b   $work/tb_link_rx_b/tb_link_rx_b pass
expect link-phase-55  $work/tb_link_rx/tb_link_rx pass +phase=-55 +drift=0
expect link-phase115  $work/tb_link_rx/tb_link_rx pass +phase=115 +drift=0
expect link-phase90   $work/tb_link_rx/tb_link_rx pass +phase=90
expect link-fault     $work/tb_link_rx/tb_link_rx fail +fault
grep -s '^INFO' $work/link-phase30.log | sed 's/^/      /'

# Read cycles at both ends of the slot, each at the edge of the phase
# window that it narrows, and counters of 4 bits for saturation
expect link-c0        $work/tb_link_rx/tb_link_rx pass +c=0
expect link-c0-early  $work/tb_link_rx/tb_link_rx pass +c=0 +phase=-55 +drift=0
expect link-c22       $work/tb_link_rx/tb_link_rx pass +c=22 +phase=115 +drift=0
expect link-c23       $work/tb_link_rx/tb_link_rx pass +c=23
expect link-c23-late  $work/tb_link_rx/tb_link_rx pass +c=23 +phase=115 +drift=0
expect link-short     $work/tb_link_rx_short/tb_link_rx_short pass
expect link-fault-saturate $work/tb_link_rx_short/tb_link_rx_short fail +fault=saturate

# Each fault breaks one register or hook: the clear, the skew capture, the
# loss and join counters, J, the drop counter, the payload, the playback
# CRC check and error counts, the read cycle, the payload hold, the fresh
# read, the sync word test, the order of the read checks and the running
# state of the missing counter.
for fault in clear skew loss join join_slot drop payload playback errors cycle hold fresh sync order \
             running; do
    expect "link-fault-$fault" $work/tb_link_rx/tb_link_rx fail +fault=$fault
done

# ---------------------------------------------------------------------------
# Output link
# ---------------------------------------------------------------------------
# The eclk phases keep every out_sclk edge at least 0.4 ns from the phase
# boundaries of the output strobe (5/3, 10/3, 20/3 and 25/3 ns in a 10 ns
# period) for either divider phase. The frame start must not depend on the
# launch choice or the divider phase.
for phase in 0.8333 2.1 4.1; do
    starts=()
    for choice in h3 h4; do
        for divider in 0 1; do
            name="out-$phase-$choice-div$divider"
            args=(+eclk_phase=$phase)
            [ $choice = h4 ] && args+=(+launch4)
            [ $divider = 1 ] && args+=(+divider1)
            expect "$name" $work/tb_out_tx/tb_out_tx pass "${args[@]}"
            starts+=("$(grep -s -m1 'frame start' "$work/$name.log" | awk '{print $4}')")
        done
    done
    # A run that compared no frame reports a start of -1
    unique=$(printf '%s\n' "${starts[@]}" | sort -u)
    if [ -n "${starts[0]}" ] && [ "${starts[0]#-}" = "${starts[0]}" ] \
            && [ "$(printf '%s\n' "$unique" | wc -l)" = 1 ]; then
        echo "PASS  out-$phase frame start ${starts[0]} ns in all four runs"
    else
        echo "FAIL  out-$phase frame start differs or is missing: ${starts[*]}"
        status=1
    fi
done
expect out-fault $work/tb_out_tx/tb_out_tx fail +fault
expect out-fault-stall $work/tb_out_tx/tb_out_tx fail +eclk_stall
if ! grep -q 'discarded .* phase groups' "$work/out-fault-stall.log"; then
    echo "FAIL  out-fault-stall: the eclk stall left the discard count unchanged"
    status=1
fi
# A stall of one period moves the frames by 5 ns, and whether a group is
# discarded depends on the out_sclk phase, so only the frame failure is
# required here.
expect out-fault-stall1 $work/tb_out_tx/tb_out_tx fail +eclk_stall=1
grep -q 'discarded .* phase groups' "$work/out-fault-stall1.log" \
    && echo "      out-fault-stall1: discard count rose" \
    || echo "      out-fault-stall1: discard count unchanged"
grep -s '^INFO' $work/out-0.8333-h3-div0.log | sed 's/^/      /'

echo
if [ $status = 0 ]; then
    echo "tb/link: all checks passed"
else
    echo "tb/link: FAILED"
fi
exit $status
