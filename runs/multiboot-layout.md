# Multiboot image layout

## 1. Setup

`flow/multiboot.sh` builds two small test bitstreams, assembles them into
a 64 Mbit multiboot image with ecpmulti and checks the image with
`scripts/check_multiboot.py` against the map of the specification, section
22.1. The test designs count the internal oscillator and drive the PHY
reset ball (D14, LVCMOS25). They differ only in the counter bit that is
driven, so the field and golden bitstreams differ. Each is placed with
nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8 --seed 1`) and
packed uncompressed by ecppack 1.4-12-ge821bcb. The designs are written
under `build/flash/multiboot/` by the script and are not committed. The run
takes about 40 s.

## 2. Result

The image sizes are listed below.

| File | Bytes | Content |
|---|---|---|
| `field.bit`, `golden.bit` | 1,927,725 each | 13,294 frames, as the specification gives |
| `images.bin` | 4,025,133 | ecpmulti output: field at 0x000100, golden at 0x200100 |
| `jump.bin` | 8,388,410 | ecpmulti output with `--golden`, used for its jump sector only |
| `multiboot.bin` | 8,388,608 | The assembled flash image |
| `multiboot.hex` | 13,494,208 | Sparse `$readmemh` copy for the flash model |

The check passes every line on the assembled image. Some lines of its
report are shown below.

```
PASS  Preamble in the mark page               preamble at 0x00011D
PASS  Field image in its region               ends at 0x1D6B28
PASS  Golden image in its region              ends at 0x3D6B28
PASS  Jump in the last 256 bytes              SPI command 0x03 at 0x200000
PASS  Controller field end                    0x1FFFFF in the RTL
PASS  Register 0x000713                       0x7F0000 in the register table
mark good: length 1927981 bytes (0x1D6B2D), CRC-32 0x3B96DBB2
```

Each bitstream is walked command by command, and the CRC-16 of each of
its 13,294 frames is recomputed. The field image fills 1,927,981 bytes of
its 2 MiB region (92 %), so 169,171 bytes are left for growth. The same
holds for the golden image in its region.

## 3. Cause and fix

The first attempt ran ecpmulti once with `--input field.bit --golden
golden.bit --goldenaddr 0x200000`. It stopped with `std::out_of_range`
(`map::at`) and wrote nothing. That version reads the `--address` list
unconditionally, and with `--address` given it needs one input more than
the golden and field images. The flow therefore runs ecpmulti twice. The
first run (`--input field.bit --input golden.bit --address 0x200000`)
places both images. The second run adds `--golden` and a third input at
0x400000 to get the jump, and only its jump sector (0x7F0000 to 0x7FFFFF)
is copied into the image. The image is built on an erased 8 MiB file, so
the unused space stays 0xFF.

| ecpmulti call | Outcome | Check |
|---|---|---|
| `--input field --golden golden --goldenaddr 0x200000` | map::at, no output | not run |
| Second run alone, golden copy at 0x400000 | written | FAIL, unused space holds data at 0x400101 |
| Both runs, jump sector of the second | written | PASS |

## 4. The check fails on bad input

The flow also assembles an image with the golden bitstream at 0x300000 and
stops unless the check refuses it. By hand, the check was also run on a
changed controller and on damaged images. Every case below fails.

| Input | First failing line |
|---|---|
| Golden bitstream at 0x300000 | Golden bitstream at 0x200100: no bitstream header (FF 00) at 0x200100 |
| `FIELD_END` of `flash_ctrl.v` set to 0x3FFFFF | Controller field end: 0x3FFFFF in the RTL |
| Register table with 0x7E0000 for 0x000713 | Register 0x000713: 0x7E0000 in the register table |
| Image cut at 4,000,000 bytes | image ends at 0x3D0900, before the jump page |
| One byte changed at 0x100000 | CRC-16 of field image frame 7229 is 0xEDAF, the bitstream holds 0x5E01 |
| Missing file | No such file or directory |

## 5. Not checked

The BOOTADDR fields that ecpmulti writes into each bitstream (0x20 in the
field image, 0 in the golden image) are not decoded. The boot of the
device from this image is not simulated, and no board was programmed. The
controller testbench (`tb/flash`) also passes with this image loaded into
the flash model (`+flash_image=build/flash/multiboot/multiboot.hex`, 2,685
checks), but that run is not part of the flow.

## 6. Real bitstream

`flow/multiboot.sh` now takes the bitstream of the committed seed, packed
by `make full`, as both the field and the golden image. The stand-in
designs of section 1 are built by the script of commit 1bb0a8e. The
bitstream of seed 1 on commit 1bb0a8e is 2,212,839 bytes, because ecppack
writes the contents of each of the 123 DP16KD after the 13,294 frames
(2,318 bytes each). The layout check stopped on the first of these writes
with "unknown command 0xF6" and now walks them and checks the CRC-16 of
each.

The image does not fit the map. With 256 bytes of padding the field image
needs 2,213,095 bytes against the 2,097,152 of its region, and ecpmulti
refuses it:

```
Addresses must be ordered and smaller than flash size
multiboot: ecpmulti failed, see build/flash/multiboot/ecpmulti-images.log
```

The check was also run by hand on an erased 8 MiB file holding the first
ecpmulti output, and it fails with "bitstream runs past 0x200000". The same
configuration packed with `ecppack --compress` is 1,551,645 bytes and would
fit, but the map, the check and the specification assume an uncompressed
bitstream, and no compressed image was built or checked.

## 7. Regions of 3 MiB

The map now gives each image region 3 MiB. The field region is 0x000000
to 0x2FFFFF (48 sectors), the golden region 0x300000 to 0x5FFFFF, the
unused space 0x600000 to 0x7EFFFF, and the jump sector at 0x7F0000 still
jumps to the golden base, now 0x300000. The mark page and the 64 Mbit
flash are unchanged. `FIELD_END` of `flash_ctrl.v`, registers 0x000711 and
0x000712, the mark-good length limit (0x200 to 0x300000), the layout check
and the flow's ecpmulti addresses follow the map.

The size of a block RAM write was measured on the bitstream of seed 1 on
commit 1bb0a8e, which holds 123 of them. The figures are listed below.

| Quantity | Bytes |
|---|---|
| Bitstream without block RAM contents (13,294 frames and commands) | 1,927,725 |
| Bitstream of seed 1 on 1bb0a8e, 123 DP16KD written | 2,212,839 |
| Per DP16KD written, (2,212,839 - 1,927,725) / 123 | 2,318 |
| All 208 DP16KD written, 1,927,725 + 208 x 2,318 | 2,409,869 |
| The same with the 256 bytes of ecpmulti padding | 2,410,125 |
| Region | 3,145,728 |
| Margin with all 208 DP16KD written | 735,603 (23 %) |

The second ecpmulti run needs a third input, whose copy is thrown away. It
must start above the golden image and end below the jump sector. At
0x400000 ecpmulti refused it ("Addresses must be ordered and smaller than
flash size"), because the golden image then reaches 0x51C4E6. At 0x600000
it overlapped the jump sector, and ecpmulti wrote an output of
4,303,355,706 bytes without an error, which was deleted. The flow uses
0x580000, which holds a bitstream with all 208 DP16KD written below
0x7F0000. The layout check gained a line that adds the missing block RAM
writes to the field image and compares the sum with the region.

`flow/multiboot.sh build/real-1bb0a8e-seed1.bit` now builds the image and
passes, in 8 s. Some lines of its report are shown below.

```
-rw-r--r-- 1 root root 5358823 Dec 22 17:08 images.bin
-rw-r--r-- 1 root root 8388410 Dec 22 17:08 jump.bin
PASS  Field frames                             13294 frames, 123 block RAM writes
PASS  Field image in its region                ends at 0x21C4E2
PASS  Field region holds every DP16KD written  2410121 bytes with 208 block RAM writes
PASS  Golden bitstream at 0x300100             preamble at 0x30011D
PASS  Golden image in its region               ends at 0x51C4E2
PASS  Jump in the last 256 bytes               SPI command 0x03 at 0x300000
PASS  Controller field end                     0x2FFFFF in the RTL
PASS  Register 0x000711                        0x2FFFFF in the register table
PASS  Field image size                         2212835 bytes placed, 2212839 bytes packed
mark good: length 2213095 bytes (0x21C4E7), CRC-32 0xBDF9B5C8
multiboot layout: pass
FAIL  Golden bitstream at 0x300100             golden image: no bitstream header (FF 00) at 0x300100
multiboot: a golden image at 0x400000 is refused
```

The check counts 4 bytes fewer than the file, because it stops at the
end of the DONE command. The before-and-after figures are listed below.

| Item | 2 MiB regions | 3 MiB regions |
|---|---|---|
| ecpmulti with the real bitstream | refused | image written |
| Field image with padding / region | 2,213,095 / 2,097,152 | 2,213,095 / 3,145,728 |
| Layout check | not reached | pass, wrong base refused |
| Mark good of a whole field region at 31.25 MHz | 0.54 s | 0.81 s |

By hand, the check also failed on a controller copy with `FIELD_END` at
0x1FFFFF ("Controller field end: 0x1FFFFF in the RTL"), on a register table
with 0x200000 for 0x000712, and on an image that holds the field image
alone ("no bitstream header (FF 00) at 0x300100").

With the guard limit at 0x2FFFFF the page guard of `flash_ctrl.v` became
a 16-bit magnitude comparison, and the controller alone (`tb/flash/ooc.sh`)
reached 155.9 MHz on seed 1 against its 166 MHz target (168.4 and 198.8
on seeds 2 and 3). The guard now compares the sector number for both erase
and program. A misaligned request is refused first and the region ends on
a sector, so the result is the same. The figures are listed below.

| Guard | LUT4 | CCU2C | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| Limit 0x1FFFFF, page and sector compare | 483 | 22 | 185.9 MHz | 185.1 MHz | 177.8 MHz |
| Limit 0x2FFFFF, page and sector compare | 478 | 34 | 155.9 MHz | 168.4 MHz | 198.8 MHz |
| Limit 0x2FFFFF, sector compare | 488 | 38 | 183.5 MHz | 180.8 MHz | 200.8 MHz |

On the present RTL `tb/flash/run.sh` passes (3,517 checks in Icarus and in
Verilator, the `+fault` run and the seven planted faults caught, 1 min 46 s),
`tb/eth_request/run.sh` passes (78 PASS lines, 0 FAIL), `scripts/lint.sh` is
clean, and the top-level `flash_guard` test on the real DUT with the smoke
vectors ends with 41 passed and 0 failed, 80 erases from 0x300000 to the
end of flash refused.

The bitstream was packed from the RTL of 1bb0a8e, which still holds the
2 MiB guard and register values. The check compares the map with the
present sources, not with the configuration in the bitstream. No
bitstream of the present RTL was packed, and no image was built with all
208 DP16KD written, so that row of the table is an extrapolation. The
boot of the device from the image is not simulated.
