#!/usr/bin/env python3
# ===========================================================================
# check_multiboot.py  Multiboot flash image against the flash map
# ===========================================================================
"""Check a multiboot flash image against the flash map of the specification."""

import argparse
import re
import sys
import zlib

# ---------------------------------------------------------------------------
# Flash map, specification section 22.1
# ---------------------------------------------------------------------------
FLASH_SIZE  = 0x800000
SECTOR      = 0x10000
PAGE        = 0x100
FIELD_BASE  = 0x000000
FIELD_END   = 0x2FFFFF
MARK_PAGE   = 0x000100
GOLDEN_BASE = 0x300000
GOLDEN_END  = 0x5FFFFF
JUMP_BASE   = 0x7F0000
JUMP_PAGE   = FLASH_SIZE - PAGE

# ---------------------------------------------------------------------------
# ECP5 bitstream
# ---------------------------------------------------------------------------
PREAMBLE       = b"\xFF\xFF\xBD\xB3"
IDCODE_85F     = 0x41113043
FRAMES_85F     = 13294
FRAME_BYTES    = 142
DP16KD_85F     = 208
EBR_BYTES      = 2318
SPI_READ       = 0x03

RESET_CRC      = 0x3B
VERIFY_ID      = 0xE2
PROG_CNTRL0    = 0x22
INIT_ADDRESS   = 0x46
PROG_INCR_RTI  = 0x82
PROG_USERCODE  = 0xC2
PROG_SECURITY  = 0xCE
PROG_DONE      = 0x5E
EBR_ADDRESS    = 0xF6
EBR_WRITE      = 0xB2
EBR_FRAME      = 9
JUMP           = 0x7E
DUMMY          = 0xFF


class LayoutError(Exception):
    pass


def crc16_table():
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x8005) if value & 0x8000 else (value << 1)
        table.append(value & 0xFFFF)
    return table


CRC16 = crc16_table()


class Reader:
    """Walks the command stream and keeps the running CRC-16 of the device."""

    def __init__(self, data, start, limit):
        self.data = data
        self.position = start
        self.limit = limit
        self.crc = 0

    def byte(self):
        if self.position >= self.limit:
            raise LayoutError("bitstream runs past 0x%06X" % self.limit)
        value = self.data[self.position]
        self.position += 1
        self.crc = ((self.crc << 8) & 0xFFFF) ^ CRC16[((self.crc >> 8) ^ value) & 0xFF]
        return value

    def take(self, count):
        return bytes(self.byte() for _ in range(count))

    def word(self):
        return int.from_bytes(self.take(4), "big")

    def check_crc(self, what):
        expected = self.crc
        found = int.from_bytes(self.data[self.position:self.position + 2], "big")
        self.position += 2
        if found != expected:
            raise LayoutError("CRC-16 of %s is 0x%04X, the bitstream holds 0x%04X"
                              % (what, expected, found))
        self.crc = 0

    # An 0xFF in a possible dummy field is skipped without the CRC
    def possible_dummy(self, count):
        if self.data[self.position] == DUMMY:
            self.position += count
        else:
            self.take(count)


def parse_bitstream(data, start, limit, name):
    """Return the facts of the bitstream that starts at start."""
    if data[start:start + 2] != b"\xFF\x00":
        raise LayoutError("%s: no bitstream header (FF 00) at 0x%06X" % (name, start))
    found = data.find(PREAMBLE, start, min(limit, start + PAGE))
    if found < 0:
        raise LayoutError("%s: no preamble in the page at 0x%06X" % (name, start))

    reader = Reader(data, found + len(PREAMBLE), limit)
    facts = {"start": start, "preamble": found, "idcode": None, "frames": 0, "ebr_blocks": 0}
    while True:
        command = reader.byte()
        if command == DUMMY:
            continue
        if command == RESET_CRC:
            reader.take(3)
            reader.crc = 0
        elif command == VERIFY_ID:
            reader.take(3)
            facts["idcode"] = reader.word()
        elif command == PROG_CNTRL0:
            reader.take(3)
            facts["control0"] = reader.word()
        elif command in (INIT_ADDRESS, PROG_SECURITY):
            reader.take(3)
        elif command == PROG_INCR_RTI:
            if facts["idcode"] != IDCODE_85F:
                raise LayoutError("%s: frames before the LFE5U-85F IDCODE" % name)
            settings = reader.take(3)
            dummies = settings[0] & 0x0F
            frames = (settings[1] << 8) | settings[2]
            for frame in range(frames):
                reader.take(FRAME_BYTES)
                reader.check_crc("%s frame %d" % (name, frame))
                reader.take(dummies)
            reader.possible_dummy(4)
            reader.possible_dummy(8)
            facts["frames"] = frames
        elif command == EBR_ADDRESS:
            reader.take(3)
            reader.word()
        elif command == EBR_WRITE:
            settings = reader.take(3)
            reader.take(((settings[1] << 8) | settings[2]) * EBR_FRAME)
            reader.check_crc("%s block RAM write %d" % (name, facts["ebr_blocks"]))
            facts["ebr_blocks"] += 1
        elif command == PROG_USERCODE:
            flags = reader.byte()
            reader.take(2)
            facts["usercode"] = reader.word()
            if flags & 0x80:
                reader.check_crc("%s usercode" % name)
        elif command == PROG_DONE:
            reader.take(3)
            facts["end"] = reader.position
            return facts
        else:
            raise LayoutError("%s: unknown command 0x%02X at 0x%06X"
                              % (name, command, reader.position - 1))


def erased(data, first, last):
    """First non-erased address in [first, last], or None."""
    stripped = data[first:last + 1].lstrip(b"\xFF")
    if not stripped:
        return None
    return last + 1 - len(stripped)


def rtl_map(path):
    text = open(path).read()
    values = {}
    for name in ("FIELD_END", "MARK_PAGE"):
        match = re.search(r"localparam\s+\[23:0\]\s+%s\s*=\s*24'h([0-9A-Fa-f_]+)" % name, text)
        if not match:
            raise LayoutError("%s: no localparam %s" % (path, name))
        values[name] = int(match.group(1).replace("_", ""), 16)
    return values


def register_table(path):
    text = open(path).read()
    values = {}
    for address, value in re.findall(r"^0x(00071[0-4])\s+R\s+0x([0-9A-Fa-f]+)\s", text, re.MULTILINE):
        values[int(address, 16)] = int(value, 16)
    missing = [address for address in range(0x710, 0x715) if address not in values]
    if missing:
        raise LayoutError("%s: no row for register 0x%06X" % (path, missing[0]))
    return values


def write_hex(path, data):
    with open(path, "w") as handle:
        for address in range(0, len(data), 16):
            line = data[address:address + 16]
            if line.count(0xFF) != len(line):
                handle.write("@%06X %s\n" % (address, " ".join("%02X" % value for value in line)))


def check(arguments):
    raw = open(arguments.image, "rb").read()
    results = []

    def result(name, passed, detail):
        results.append((name, passed, detail))

    if len(raw) > FLASH_SIZE:
        raise LayoutError("image is %d bytes, larger than the %d-byte flash" % (len(raw), FLASH_SIZE))
    if len(raw) <= JUMP_PAGE:
        raise LayoutError("image ends at 0x%06X, before the jump page" % len(raw))
    data = raw + b"\xFF" * (FLASH_SIZE - len(raw))

    # Field image
    field = parse_bitstream(data, FIELD_BASE + PAGE, FIELD_END + 1, "field image")
    result("Field padding erased", erased(data, FIELD_BASE, FIELD_BASE + PAGE - 1) is None,
           "0x000000 to 0x0000FF")
    result("Field bitstream at 0x000100", field["start"] == MARK_PAGE,
           "starts at 0x%06X" % field["start"])
    result("Preamble in the mark page", MARK_PAGE <= field["preamble"] < MARK_PAGE + PAGE,
           "preamble at 0x%06X" % field["preamble"])
    result("Field frames", field["frames"] == FRAMES_85F,
           "%d frames, %d block RAM writes" % (field["frames"], field["ebr_blocks"]))
    result("Field image in its region", field["end"] - 1 <= FIELD_END,
           "ends at 0x%06X" % (field["end"] - 1))
    # Each used DP16KD adds one block RAM write to the bitstream
    full = field["end"] - FIELD_BASE + (DP16KD_85F - field["ebr_blocks"]) * EBR_BYTES
    result("Field region holds every DP16KD written", full - 1 <= FIELD_END,
           "%d bytes with %d block RAM writes" % (full, DP16KD_85F))
    stray = erased(data, field["end"], GOLDEN_BASE - 1)
    result("Field region erased above the image", stray is None,
           "clean" if stray is None else "data at 0x%06X" % stray)

    # Golden image
    golden = None
    try:
        golden = parse_bitstream(data, GOLDEN_BASE + PAGE, GOLDEN_END + 1, "golden image")
    except LayoutError as error:
        result("Golden bitstream at 0x%06X" % (GOLDEN_BASE + PAGE), False, str(error))
    if golden:
        result("Golden padding erased", erased(data, GOLDEN_BASE, GOLDEN_BASE + PAGE - 1) is None,
               "0x%06X to 0x%06X" % (GOLDEN_BASE, GOLDEN_BASE + PAGE - 1))
        result("Golden bitstream at 0x%06X" % (GOLDEN_BASE + PAGE), True,
               "preamble at 0x%06X" % golden["preamble"])
        result("Golden frames", golden["frames"] == FRAMES_85F,
               "%d frames, %d block RAM writes" % (golden["frames"], golden["ebr_blocks"]))
        result("Golden image in its region", golden["end"] - 1 <= GOLDEN_END,
               "ends at 0x%06X" % (golden["end"] - 1))
        stray = erased(data, golden["end"], GOLDEN_END)
        result("Golden region erased above the image", stray is None,
               "clean" if stray is None else "data at 0x%06X" % stray)

    # Unused space and jump sector
    stray = erased(data, GOLDEN_END + 1, JUMP_BASE - 1)
    result("Unused space erased", stray is None,
           "clean" if stray is None else "data at 0x%06X" % stray)
    stray = erased(data, JUMP_BASE, JUMP_PAGE - 1)
    result("Jump sector erased below the jump page", stray is None,
           "clean" if stray is None else "data at 0x%06X" % stray)
    jump = None
    preamble = data.find(PREAMBLE, JUMP_PAGE, FLASH_SIZE)
    if preamble < 0:
        result("Jump in the last 256 bytes", False, "no preamble")
    else:
        try:
            jump = parse_jump(data, preamble)
        except LayoutError as error:
            result("Jump in the last 256 bytes", False, str(error))
    if jump is not None:
        opcode, target = jump >> 24, jump & 0xFFFFFF
        result("Jump in the last 256 bytes", opcode == SPI_READ and target == GOLDEN_BASE,
               "SPI command 0x%02X at 0x%06X" % (opcode, target))

    # Guard of the controller
    if arguments.rtl:
        values = rtl_map(arguments.rtl)
        result("Controller field end", values["FIELD_END"] == FIELD_END,
               "0x%06X in the RTL" % values["FIELD_END"])
        result("Controller mark page", values["MARK_PAGE"] == MARK_PAGE,
               "0x%06X in the RTL" % values["MARK_PAGE"])

    # Region registers 0x000710 to 0x000714 in the register table
    if arguments.registers:
        values = register_table(arguments.registers)
        for address, expected in ((0x710, FIELD_BASE), (0x711, FIELD_END), (0x712, GOLDEN_BASE),
                                  (0x713, JUMP_BASE), (0x714, MARK_PAGE)):
            result("Register 0x%06X" % address, values[address] == expected,
                   "0x%06X in the register table" % values[address])

    # Sizes against the packed bitstreams
    for name, facts, path in (("Field", field, arguments.field_bit),
                              ("Golden", golden, arguments.golden_bit)):
        if path and facts:
            size = len(open(path, "rb").read())
            placed = facts["end"] - facts["start"]
            result("%s image size" % name, placed <= size and
                   erased(data, facts["end"], facts["start"] + size - 1) is None,
                   "%d bytes placed, %d bytes packed" % (placed, size))

    width = max(len(name) for name, _, _ in results)
    for name, passed, detail in results:
        print("%-4s  %-*s  %s" % ("PASS" if passed else "FAIL", width, name, detail))

    length = field["start"] + (len(open(arguments.field_bit, "rb").read())
                               if arguments.field_bit else field["end"] - field["start"])
    unmarked = bytearray(data[:length])
    unmarked[MARK_PAGE:MARK_PAGE + PAGE] = b"\xFF" * PAGE
    print("mark good: length %d bytes (0x%06X), CRC-32 0x%08X"
          % (length, length, zlib.crc32(bytes(unmarked)) & 0xFFFFFFFF))

    if arguments.hex:
        write_hex(arguments.hex, data)
    return all(passed for _, passed, _ in results)


def parse_jump(data, preamble):
    reader = Reader(data, preamble + len(PREAMBLE), FLASH_SIZE)
    while True:
        command = reader.byte()
        if command == DUMMY:
            continue
        if command == PROG_CNTRL0:
            reader.take(3)
            reader.word()
        elif command == JUMP:
            reader.take(3)
            return reader.word()
        else:
            raise LayoutError("jump: unexpected command 0x%02X at 0x%06X"
                              % (command, reader.position - 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", help="multiboot image written by ecpmulti")
    parser.add_argument("--rtl", help="flash controller source holding the guard limits")
    parser.add_argument("--registers", help="interface document holding the region registers")
    parser.add_argument("--field-bit", help="packed field bitstream, for its size")
    parser.add_argument("--golden-bit", help="packed golden bitstream, for its size")
    parser.add_argument("--hex", help="also write the image as a sparse $readmemh file")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except (OSError, LayoutError) as error:
        print("FAIL  multiboot image: %s" % error)
        return 1
    print("multiboot layout: %s" % ("pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
