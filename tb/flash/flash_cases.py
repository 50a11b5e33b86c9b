#!/usr/bin/env python3
# ===========================================================================
# flash_cases.py  Flash images and update files for tb_flash
# ===========================================================================
"""Flash image, field update and mark-good words for tb_flash."""

import argparse
import pathlib
import random
import zlib

FLASH_SIZE = 0x800000
GOLDEN_BASE = 0x300000
JUMP_BASE = 0x7F0000
MARK_PAGE = 0x100
PAGE = 256

# Jump command as ecpmulti writes it in the last 256 bytes of the flash
JUMP = bytes([0xFF] * 16 + [0xFF, 0xFF, 0xBD, 0xB3, 0xFF, 0xFF, 0xFF, 0xFF,
                            0x22, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
                            0x7E, 0x00, 0x00, 0x00, 0x03, 0x30, 0x00, 0x00])


def random_bytes(generator, count):
    return bytes(generator.getrandbits(8) for _ in range(count))


def write_sparse(path, blocks):
    with open(path, "w") as handle:
        for address, data in sorted(blocks.items()):
            handle.write("@%06X\n" % address)
            for start in range(0, len(data), 16):
                handle.write(" ".join("%02X" % value for value in data[start:start + 16]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=pathlib.Path,
                        help="folder for image.hex, update.hex and mark.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length", type=lambda text: int(text, 0), default=0x900,
                        help="field image length in bytes for mark good")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # flash before the update: an old marked field image, the golden image,
    # a stray page in the unused space and the jump
    blocks = {
        0x000000: random_bytes(generator, 0x3000),
        GOLDEN_BASE: random_bytes(generator, 0x2000),
        0x5FFF00: random_bytes(generator, PAGE),
        0x6A5A00: random_bytes(generator, PAGE),
        FLASH_SIZE - PAGE: JUMP + bytes([0xFF] * (PAGE - len(JUMP))),
    }
    write_sparse(arguments.out / "image.hex", blocks)

    # new field image, whose CRC is taken with the mark page erased
    update = bytearray(random_bytes(generator, arguments.length))
    erased = bytearray(update)
    erased[MARK_PAGE:MARK_PAGE + PAGE] = bytes([0xFF] * PAGE)
    crc = zlib.crc32(bytes(erased)) & 0xFFFFFFFF
    write_sparse(arguments.out / "update.hex", {0: bytes(update)})
    with open(arguments.out / "mark.hex", "w") as handle:
        handle.write("%08X\n%08X\n" % (crc, arguments.length))
    print("flash cases: field image %d bytes, CRC-32 %08X" % (arguments.length, crc))


if __name__ == "__main__":
    main()
