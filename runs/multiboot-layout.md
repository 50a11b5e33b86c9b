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
