# Clock crossings checked by signal on the routed design

## 1. Setup

The whole design was synthesized from the RTL of commit 581da22 with
`flow/synth.sh` and placed and routed with `flow/pnr.sh` on seeds 1 and 2,
which now passes `--detailed-timing-report` to nextpnr-ecp5 0.11.1. The
crossing check read `build/pnr/seedN/report.json` through
`make crossings SEEDS="1 2"`. An earlier netlist (the RTL of commit 703c424,
routed once on seed 1 with the same options) was used to write the capture
pins of the clock and reset plan, section 8.

Both routes miss the core and Ethernet transmit clocks, as every full run
has so far (core_clk 91.8 and 88.6 MHz, eth_tx_clk 96.1 and 99.3 MHz). The
crossing figures below are routed delays and do not depend on those misses.

## 2. Result

The check by pair of clocks compared the worst path of each pair with the
smallest bound of the pair. Most of its failures were tight bounds applied
to other signals, and it could not see the phase tick behind the frame
margin. The check by signal holds every crossing pin to its own row.

| Run | Check | Crossing list | Failed |
|---|---|---|---|
| Earlier netlist, seed 2 (pnr-a2) | by pair | before | 10 of 29 pairs |
| Earlier netlist, seed 2 (pnr-a2) | by pair | after | 3 of 29 pairs |
| Commit 581da22, seed 1 | by pair | before | 12 of 29 pairs |
| Commit 581da22, seed 1 | by signal | after | 1 of 65 checked rows, 974 pins |
| Commit 581da22, seed 2 | by pair | before | 11 of 29 pairs |
| Commit 581da22, seed 2 | by signal | after | 0 of 65 checked rows, 974 pins |

The only failure is the accept pin on seed 1.

```
FAIL  tc pins, core  tc_accept, tc_command                           delay   6.12 ns  bound   6.0 ns    2 pins
PASS  core, bc_clk  Core reset into bc_toggle                        delay   1.09 ns  bound   3.5 ns    1 pins
PASS  core, out_sclk  Slot marker toggle                             delay   1.00 ns  bound   1.4 ns    1 pins
PASS  out_sclk, core  Phase tick (out_tick)                          delay   1.15 ns  bound   1.4 ns    1 pins
PASS  JTAG TAP, jtck  JCE1, JSHIFT, JUPDATE, JTDI, JRSTN             delay   9.23 ns  bound  12.0 ns  293 pins
```

## 3. Causes and fixes

The accept and command pins reach their core registers through fabric
routing from bank 7. The pin-to-register delay was 6.12 ns on seed 1,
5.84 ns on seed 2 and 6.29 ns on the earlier netlist, against 6.0 ns. The
bound is not eased. Registering the pins in their I/O cells would make
the delay independent of placement, and this is not done yet.

The routed design showed three crossings that the list did not have: the
resync marker from the core into each link domain, the lane skews held for
the core, and the release of phy_rst into the link domain reset. They were
added with bounds from the rules of section 5, and all three pass.

## 4. Not checked

Eight listed signals are not timed by nextpnr and were not checked: the
PLL lock outputs into their resets and status bits, and the crossings
inside the slot buffer, DAQ FIFO, reply queue and reply buffer RAMs. About
twenty signals reach some pins from several clocks whose arrivals nextpnr
does not tell apart, and those pins were held to their latest arrival. No
hold analysis exists, and seeds 3 and 4 were not routed.

## 5. Bus arbiter and trigger-control I/O registers

Two reports were checked with `scripts/check_crossings.py --signals`. The
first is seed 1 of the RTL of commit 58e2a97, routed for the I/O-registered
trigger-control pins. The second is seed 1 of commit ef57eaf, synthesized
with `flow/synth.sh` and routed with `flow/pnr.sh 1` (1,635 s of
nextpnr-ecp5 0.11.1). It misses core_clk (87.24 MHz) and eth_tx_clk
(94.59 MHz), as every full run has so far.

On 58e2a97, 114 of the 116 failures were the write flag, address and data
of the two bus bridges, and one was the JTAG request row, which no pin
matched. The routed netlist shows that every such pin belongs to the
core-side request register of its own bridge (`bus_we`, `bus_addr`,
`bus_wdata` in `jtag_bridge` and `eth_bus_bridge`), which synthesis names
after the arbiter multiplexer that it drives.

```
FAIL  unlisted  $glbnet$jtag.jtck  $glbnet$core_clk  1.12 ns  arbiter.offer_addr_LUT4_Z_10_B_TRELLIS_FF_Q.M  (net jtag.request_addr[7])
FAIL  unlisted  several            $glbnet$core_clk  3.26 ns  arbiter.offer_wdata_LUT4_Z_11_B_TRELLIS_FF_Q.DI  (net ethernet.request.bridge.data_held_LUT4_C_Z[7], 2 launching clocks)
```

The arbiter reads only those registers, so it adds no crossing. Both rows
stay real held-field crossings at 16.0 ns. The Ethernet bridge loads its
register on the edge after its second synchroniser register, and the JTAG
bridge one edge later. The capture pins of both rows now name the arbiter
multiplexer and the write flag register of each bridge. On ef57eaf the
same check also found the MDIO command register under a new name and the
TAP reset of the JTAG bridge, which reaches `tap_hold` asynchronously and
had no row. The MDIO pattern was added, and the TAP reset got a row with
the 8.0 ns bound of a two-register release.

The results before and after the change are listed below.

| Report | Plan | Failures | Crossing pins |
|---|---|---|---|
| 58e2a97, seed 1 | before | 116 | 973 |
| 58e2a97, seed 1 | after | 2 | 973 |
| ef57eaf, seed 1 | before | 148 | 993 |
| ef57eaf, seed 1 | after | 2 | 993 |

```
PASS  eth_rx, core  Register bus address, data, write flag   delay 4.17 ns  bound 16.0 ns  114 pins  (launch not told apart)
PASS  jtck, core    JTAG request address, data, write flag   delay 3.87 ns  bound 16.0 ns  113 pins  (launch not told apart)
PASS  JTAG TAP, core  JRSTN into the core side of the JTAG bridge  delay 6.64 ns  bound 8.0 ns  2 pins
```

The remaining failures are listed below.

| Report | Failure | Cause |
|---|---|---|
| 58e2a97 | JRSTN row, no pin | That RTL has no TAP reset into the core side |
| 58e2a97 | `discard` unlisted, 8.33 ns from two clocks | See below |
| ef57eaf | `discard` unlisted, 4.85 ns from eth_rx | See below |
| ef57eaf | Slot marker toggle, 1.45 ns against 1.4 ns | Routed delay over its bound |

The transmit register reached from two clocks is `discard` of
`eth_daq_sender`, named after unrelated frame-layer logic. Its data input
is the zero test of the DAQ host IPv4 address (`daq_ip_reg`, eth_rx)
combined with the record-length compare (eth_tx), with no synchroniser.
The address is a static field of the specification, section 20.5, so
this is not a new crossing, but the register cannot be named by a pattern
and on 58e2a97 its eth_rx arrival cannot be told apart from the eth_tx
compare. Taking the drop decision from the copied `daq_ip` in the LOAD
state would leave only the copy registers as static-field captures. The
RTL was not changed.

## 6. Commits d06d512 and d2e1302

The check by signal was run with the list of commit c998b26 on seeds 1, 3
and 4 of commit d06d512 and seeds 1 to 3 of commit d2e1302. On d06d512
every seed had three unlisted endpoints whose names follow synthesis (the
eth_rx host address test of the DAQ sender, since moved to its eth_tx
copy, an osc-to-eth_rx synchroniser and a link A status synchroniser) and
single rows over their bounds: the eth_tx reset into the DAQ FIFO write
side (7.93 ns against 7.7 ns) and JRSTN into the JTAG bridge (8.14 ns
against 8.0 ns) on seed 1, and the slot marker toggle (1.57 ns against
1.4 ns) on seed 4. On d2e1302 seeds 1 and 2 pass with all 991
cross-domain endpoints within their bounds, and seed 3 fails one row: the
core reset reaches `bc_toggle` in 4.13 ns against 3.5 ns.

## 7. Commit 56d356a

`make crossings` ran on the four seeds of the release run of commit
ff486d5 (RTL of 56d356a, `runs/full-pnr.md`, section 15). With the list
of that commit every seed failed 29 or 30 endpoints. All but one were
captures inside the MDIO master in the osc domain, whose registers
synthesis named after `mdio_oe` instead of `frame_bits`, so no pattern of
the MDIO command row matched them (2.7 to 4.8 ns against its 100 ns
bound). The only eth_rx signal that the MDIO master takes is the held
command, because its request toggle is synchronised outside it, so the
row now takes every capture pin inside `ethernet.mdio`. With that list
the four reports give the results below.

| Seed | Endpoints | Result |
|---|---|---|
| 1 | 985 | one row over its bound: reset-control bits of 0x000709 into the link B I/O cells, 8.01 ns against 7.7 ns |
| 2 | 986 | pass |
| 3 | 986 | pass |
| 4 | 986 | one row over its bound: the same row, 7.78 ns against 7.7 ns |

The row covers the reset-control bits into the reset pins of the link
input cells at the right edge of the die. Its bound is not eased, and the
RTL was not changed.

## 8. Commit 43e2fa3

`make crossings` ran on the four seeds of the release run of commit
43e2fa3 (RTL of 6a5e78e, `runs/full-pnr.md`, section 17), with the list
unchanged. The results are listed below.

| Seed | Endpoints | Result |
|---|---|---|
| 1 | 986 | two failures: JRSTN into the JTAG bridge, 8.37 ns against 8.0 ns, and the unlisted capture of link B's status synchroniser |
| 2 | 985 | one failure: the unlisted capture of link B's status synchroniser |
| 3 | 986 | two failures: JRSTN into the JTAG bridge, 8.27 ns against 8.0 ns, and the unlisted capture |
| 4 | 986 | one failure: the unlisted capture |

The unlisted capture is `linkb_rx.status_sync.capture` bit 3, whose launch
synthesis named after `adopt_now` of the linkb_sclk domain (2.03 to
2.34 ns), so no row of the list matches it. Earlier runs saw the same
naming on link A. The reset-control row of section 7 passes on every
seed. The bounds are not eased, and the RTL was not changed.

## 9. Checked and not checked

A scratch copy of the 58e2a97 report with one JTAG request pin at 17.2 ns
failed the JTAG request row. `scripts/check_crossings.py --self-test`
passes (19 of 19). The two rows that share their patterns cannot show a
missing capture of one bridge while the other still matches. Seeds 2 to 4
of ef57eaf were not routed, and no hold analysis was run on it.
