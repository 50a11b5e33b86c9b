#!/usr/bin/env bash
# ===========================================================================
# full.sh  Release place and route on every seed
# ===========================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
seeds=${SEEDS:-1 2 3 4}
committed=$(grep -v "^#" flow/committed_seed)

flow/synth.sh || { echo "full: synthesis failed" >&2; exit 1; }

# place and route, one core per seed
pids=()
for seed in $seeds; do
    flow/pnr.sh "$seed" > "build/pnr-seed$seed.out" 2>&1 &
    pids+=($!)
done
index=0
for seed in $seeds; do
    status=0
    wait "${pids[$index]}" || status=$?
    echo "full: flow/pnr.sh $seed exit $status, log build/pnr-seed$seed.out"
    index=$((index + 1))
done

# release verdict
directories=()
for seed in $seeds; do
    directories+=("build/pnr/seed$seed")
done
verdict=0
rm -f build/full-summary.txt
python3 scripts/check_release.py --committed "$committed" --summary build/full-summary.txt \
    "${directories[@]}" > build/full-release.log 2>&1 || verdict=1
[ -s build/full-summary.txt ] || { cat build/full-release.log; exit 1; }

# multiboot image of the committed seed
image=0
flow/multiboot.sh "build/pnr/seed$committed/ltf_top.bit" > build/full-multiboot.log 2>&1 || image=$?
if [ "$image" = 0 ]; then
    echo "multiboot: PASS, image of seed $committed built and its layout checked" >> build/full-summary.txt
else
    echo "multiboot: FAIL, exit $image, see build/full-multiboot.log" >> build/full-summary.txt
    verdict=1
fi

cat build/full-summary.txt
exit "$verdict"
