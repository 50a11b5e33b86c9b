#!/usr/bin/env bash
# ===========================================================================
# selftest.sh  Planted faults that the top-level testbench must catch
# ===========================================================================
# Runs the smoke test on the stand-in DUT, once clean and once per fault.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

vectors=build/tbtop/cases/smoke
mkdir -p build/tbtop/cases
if ! PYTHONPATH=model python3 -m ltf.vectors --case smoke --out "$vectors" >/dev/null; then
    echo "FAIL  model could not write the smoke vectors"
    exit 1
fi

# First checked frame that carries a chain A track
frame=$(python3 - "$vectors" <<'PY'
import sys
lines = open(sys.argv[1] + "/meta.txt").read().split("\n")
meta = dict(line.split() for line in lines if line.strip())
for line in open(sys.argv[1] + "/expected_out.txt"):
    fields = line.split()
    lane1 = int(fields[2], 16)
    if int(meta["first_checked_frame"]) <= int(fields[0]) <= int(meta["last_checked_frame"]) \
            and (lane1 >> 63) & 1:
        print(fields[0])
        break
PY
)
if [ -z "$frame" ]; then
    echo "FAIL  no checked frame with a chain A track"
    exit 1
fi

status=0

# expect NAME PATTERN DIR PLUSARG...: the run must fail and print PATTERN
expect() {
    local name=$1 pattern=$2 dir=$3
    shift 3
    tb/top/run.sh smoke "$dir" stub "$@" > "build/tbtop/logs/selftest-$name.out" 2>&1
    local result=$?
    if [ $result -ne 0 ] && grep -q -- "$pattern" "build/tbtop/logs/selftest-$name.out"; then
        echo "caught   $name: $(grep -m1 -- "$pattern" "build/tbtop/logs/selftest-$name.out")"
    else
        echo "MISSED   $name (exit $result)"
        status=1
    fi
}

mkdir -p build/tbtop/logs
if tb/top/run.sh smoke "$vectors" stub > build/tbtop/logs/selftest-clean.out 2>&1; then
    echo "passed   clean run: $(grep -E '^[0-9]+ passed' build/tbtop/logs/selftest-clean.out)"
else
    echo "FAILED   clean run"
    status=1
fi

expect flip     "differs from the model"  "$vectors" +stub_flip="$frame"
expect delay    "latency 1452.500 ns"     "$vectors" +stub_delay="$frame"
expect crc      "CRC error"               "$vectors" +stub_crc="$frame"
expect parity   "read-back"               "$vectors" +stub_parity=1
expect link     "link A sent"             "$vectors" +link_flip=10

broken=build/tbtop/cases/smoke-no-accepts
rm -rf "$broken"
cp -r "$vectors" "$broken"
rm "$broken/accepts.txt"
expect missing  "cannot open vector file" "$broken"

expect timeout  "time-out"                "$vectors" +timeout_us=200

exit $status
