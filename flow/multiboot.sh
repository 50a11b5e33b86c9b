#!/usr/bin/env bash
# ===========================================================================
# multiboot.sh  Multiboot flash image and its layout check
# ===========================================================================
# Usage: flow/multiboot.sh [BITSTREAM]
# The bitstream defaults to that of the committed seed, packed by make full.
# It serves as both the field and the golden image.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
committed=$(grep -v "^#" "$root/flow/committed_seed")
bitstream=$(realpath -m "${1:-$root/build/pnr/seed$committed/ltf_top.bit}")
[ -s "$bitstream" ] || { echo "multiboot: no bitstream $bitstream, run make full first" >&2; exit 1; }
out=$root/build/flash/multiboot
rm -rf "$out"
mkdir -p "$out"
cd "$out"
cp "$bitstream" field.bit
cp "$bitstream" golden.bit

# ---------------------------------------------------------------------------
# Multiboot image
# ---------------------------------------------------------------------------
# ecpmulti 1.4-12 stops with "map::at" when --golden is given without
# --address, and with --address it needs one more input. The images
# therefore come from a run without --golden, and the jump sector from a
# second run whose extra golden copy at 0x580000 is thrown away.
ecpmulti --flashsize 64 --input field.bit --input golden.bit --address 0x300000 \
    --output images.bin > ecpmulti-images.log 2>&1 || {
    tail -n 1 ecpmulti-images.log >&2
    echo "multiboot: ecpmulti failed, see $out/ecpmulti-images.log" >&2
    exit 1
}
# The extra copy must start above the golden image and end below the jump
# sector, which 0x580000 does for a bitstream with every DP16KD written.
# ecpmulti does not check the second limit and then writes several GB.
ecpmulti --flashsize 64 --input field.bit --input golden.bit --address 0x580000 \
    --golden golden.bit --goldenaddr 0x300000 --output jump.bin > ecpmulti-jump.log 2>&1 || {
    tail -n 1 ecpmulti-jump.log >&2
    echo "multiboot: ecpmulti failed, see $out/ecpmulti-jump.log" >&2
    exit 1
}

head -c 8388608 /dev/zero | tr '\000' '\377' > multiboot.bin
dd if=images.bin of=multiboot.bin conv=notrunc status=none
dd if=jump.bin of=multiboot.bin bs=64K skip=127 seek=127 conv=notrunc status=none

ls -l field.bit golden.bit images.bin jump.bin multiboot.bin

# ---------------------------------------------------------------------------
# Layout check
# ---------------------------------------------------------------------------
python3 "$root/scripts/check_multiboot.py" multiboot.bin --rtl "$root/rtl/eth/flash_ctrl.v" \
    --registers "$root/doc/interface.rst" --field-bit field.bit --golden-bit golden.bit \
    --hex multiboot.hex

# The check must refuse a golden image at a wrong base
ecpmulti --flashsize 64 --input field.bit --input golden.bit --address 0x400000 \
    --output wrong-images.bin > ecpmulti-wrong.log 2>&1
head -c 8388608 /dev/zero | tr '\000' '\377' > wrong.bin
dd if=wrong-images.bin of=wrong.bin conv=notrunc status=none
dd if=jump.bin of=wrong.bin bs=64K skip=127 seek=127 conv=notrunc status=none
if python3 "$root/scripts/check_multiboot.py" wrong.bin > wrong.log 2>&1; then
    echo "multiboot: the check passed a golden image at 0x400000" >&2
    exit 1
fi
grep FAIL wrong.log
echo "multiboot: a golden image at 0x400000 is refused"
