# Link receiver and output transmitter out-of-context timing

## 1. Setup

The link receiver (`link_rx` with its four `link_lane` instances) and the
output transmitter (`out_tx`) were each synthesized and routed alone with
`flow/ooc_unit.sh TOP 133 SEED`. That is Yosys 0.69
`synth_ecp5 -nowidelut -nodsp` and nextpnr-ecp5 0.11.1 with
`--out-of-context --placer static --router router2` on the
LFE5U-85F-8BG381. The targets are a third above the clocks in the device,
133 MHz for the 100 MHz link sclk and out_sclk and 160 MHz for the 120 MHz
core clock (Architecture, section 8). The figures below are the routed
Fmax lines of the nextpnr log.

## 2. Result

Fmax per clock before and after the changes is listed below, in MHz.

| Unit, clock | Target | Before, seed 1 | After, seed 1 | After, seed 2 | After, seed 3 |
|---|---|---|---|---|---|
| link_rx, sclk | 133 | 45.0 | 139.4 | 131.3 | 135.6 |
| link_rx, core clk | 160 | 169.3 | 174.5 | 178.9 | 181.6 |
| out_tx, out_sclk | 133 | 100.1 | 143.0 | 152.8 | not run |
| out_tx, core clk | 160 | 133.8 | 158.7 | 148.5 | not run |

Two figures miss their targets. The link sclk is 1.7 MHz short of
133 MHz on seed 2, and the out_tx core clock is 1.3 MHz short of 160 MHz on
seed 1 and 11.5 MHz short on seed 2 (section 4).

## 3. Causes and fixes

### 3.1 Link receiver

The sclk path of 22.2 ns ran from the sync search of one lane through the
boundary move arithmetic, across the comparison of all four lanes and back
into the lane's late payload and CRC assembly, all in one cycle.

```
lanes[0].aligner.found_offset   clk-to  0.40
lanes[0].aligner.raw_shift      carry   0.68
lane_shift[0][2]                route   2.07
lanes[1].aligner.done ...       eleven LUT levels
posedge sclk -> posedge sclk: 22.22 ns
```

Four changes took it apart.

- The per-lane CRC terms are computed in the receiver from each lane's
  72-bit payload at the hand-over (one `crc16_update` of width 72, or 56
  for lane 3) into the same `crc_terms` register as before, so the lanes
  no longer step a CRC and no CRC logic sits behind the adopt decision.
- The boundary move is selected from four candidates that are computed
  from the lock registers alone (`{position, offset}` minus 0 to 3, mod 80),
  so the search result only drives a 4-to-1 select before the report
  register.
- The cross-lane agreement now works on registered reports (ages 1 to 3
  instead of 0 to 2), and its decision and the entry taken by each lane are
  registered. The lanes move one cycle later and rebuild up to four late
  payload nibbles from a 19-bit window instead of up to two. The adopt
  cycle clears the reports and the hunt window, and a frame of the old
  boundary that completes in the decision or the adopt cycle is discarded
  at `frame_end`, so the lanes reach the same position, offset and payload
  on the cycle after the move as before.
- The lane's frame end is decoded a cycle ahead (`ending`, position 18),
  and the slot buffer write is registered once more (`store`,
  `store_entry`) together with the published Gray pointer. The write
  sequence starts from the frame checks directly instead of from the
  `checked` stage, which gives back that cycle, so a frame becomes visible
  to the core on the same sclk edge as before.

The remaining worst path on seed 1 is the agreement itself.

```
lanes[2].aligner.shift_one      clk-to  0.40
entry_taken[1] ...              route   2.41, then five LUT levels
posedge sclk -> posedge sclk: 7.18 ns
```

### 3.2 Output transmitter

The out_sclk path of 10.0 ns started at the DP16KD output, which is not
registered (4.10 ns clock to output), and went through the frame number
compare, `written` and `use_entry` into the stream word. The buffer is now
addressed with the next position and frame number, and its output is
registered in the fabric, so the data reaches the stream logic in the same
out_sclk cycle as before. Nothing after the buffer moved, so the preload
(`PIPELINE_BITS`) is unchanged. The frame start measured by
`tb/link/run.sh` is identical before and after (50.000 ns, 48.767 ns and
50.767 ns for the three eclk phases, in all four launch and divider runs).
After that fix the worst path was the margin update (`now - stamp`, then a
compare with `margin_minimum`), which is now registered for one cycle
before the compare.

The core path of 7.5 ns ran from the write step through the word select of
`held` and four CRC steps into `crc`. The CRC is now stepped from a
registered copy of each written word, so word 9 is written one cycle after
word 8. The buffer write port (enable, address, data) is also registered,
and the entry toggle is flipped with the registered write of word 0, so the
mark never leads the data. The word select was then the worst path
(7.2 ns), so `held` became a shift register that moves every lane up by
one byte per word, and the frame number for word 9 is kept apart
(`held_number`).

## 4. Open points

The write-side register of out_tx delays each frame's mark by one core
cycle, and `tb/link/run.sh` now reports a minimum write-to-read margin of
3 out cycles instead of 4. Word 0 is read one out_sclk cycle earlier than
before, so a frame whose mark is first seen in its check cycle could meet
its own write in the same EBR cycle. The top-level tests write every frame
a slot ahead, and no such case was run.

The out_tx core clock still misses 160 MHz. On both seeds the worst path
now starts at the launch plan (`g_plus_h`, from the quiet position and the
launch choice) and ends in the arm registers and the status synchroniser
(6.30 ns on seed 1, 6.74 ns on seed 2). That logic was not changed. It
acts once per re-arm, so it can be registered in stages without changing
the launch cycle, but this was not done.

## 5. Tests

The tests below were run on the final RTL. The vectors were made with
`PYTHONPATH=model python3 -m ltf.vectors --case smoke --out build/timing/smoke`
and the same with `--case latency`.

| Test | Result |
|---|---|
| `tb/link/run.sh` | all checks passed, INFO lines identical to the original RTL except the write-to-read margin (3 out cycles, was 4) |
| `tb/top/run.sh smoke build/timing/smoke real` | 170 passed, 0 failed, latency 174 core cycles (1,450 ns), frame start offset 0 |
| `tb/top/run.sh resync_offsets build/timing/smoke real` | 1,452 passed, 0 failed, all 9 iterations at 1,450 ns |
| `tb/top/run.sh latency build/timing/latency real` | 1,108 passed, 0 failed, 1,450 ns in every iteration |
| `scripts/lint.sh` | clean (32 files) |

The smoke test was also run on the original link RTL. Both runs print the
same link registers after the case (one CRC error per link from the frame
cut off by the resync, margins 24 and 20 core cycles).

Not checked: out_tx seed 3, the full-device placement with both units in
context, the other top-level tests (`clkdivf_phase`, `relock_idle`,
`stale_frames`, `event_window`), and a formal equivalence of the old and new
lane. The receiver changes were argued cycle by cycle and compared only
through the testbenches above. A lane that reaches its fourth missed sync
word in the two cycles between the decision and the move now drops out of
lock, where it used to be held locked by the move.

## 6. Registered ports

The runs above timed no path from a unit's inputs or to its outputs,
because nextpnr does not time a path that starts or ends at an
out-of-context port. In the first routed run of the whole design the link
sclk path from the IDDRX2F outputs through the aligner ran at 43 MHz
(run record "Whole-design place and route", section 5).
`flow/ooc_unit.sh` now registers every port of the unit on its own clock
(`scripts/ooc_wrapper.py`, `OOC_CLOCKS="data=sclk"` for the link receiver),
and both units were timed again that way after further pipelining. The
wrapper applies one `--freq` to every clock, so the sclk figures are read
against 133 MHz from the same log.

| Unit, clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| link_rx, sclk | 133 | 144.5 | 133.4 | 137.0 |
| link_rx, core clk | 160 | 163.6 | 170.9 | 163.2 |
| out_tx, out_sclk | 133 | 178.3 | 183.8 | 188.5 |
| out_tx, core clk | 160 | 188.7 | 205.6 | 196.7 |

The out_tx figures were taken without the port wrapper, before it existed;
its paths from the decision unit's frame write into about 340 loads are
therefore timed only in the whole design. The link receiver now answers a
register read two cycles after the request, and the capture of the slot
buffer entry moved one cycle later inside the read (rd_payload loads in
cycle C + 1 and is held from C + 2, as before). In the resync cycle with
C = 0 the payload shown is that of a stale entry: the slot is reported
missing either way, but the spy memory captures that payload.

## 7. Fresh reads counted in the core

The rejoin count moved from the link domain into the core, where every
read is judged fresh or not and the link joins at the eighth fresh read in
a row. The receiver was timed with
`OOC_CLOCKS="data=sclk" flow/ooc_unit.sh link_rx 160 SEED` before the
change (1bb0a8e), on the first version (43d8d57), on a second try
(f7cb361) and on the result (206f32e). The routed Fmax in MHz is listed
below. The sclk target is 133 MHz and the core target 160 MHz.

| Receiver | sclk, seed 1 | sclk, seed 2 | sclk, seed 3 | core, seed 1 | core, seed 2 | core, seed 3 |
|---|---|---|---|---|---|---|
| 1bb0a8e | 147.5 | 155.6 | 130.1 | 127.0 | 177.2 | 179.2 |
| 43d8d57 | 133.7 | 151.9 | not run | 151.9 | 150.8 | not run |
| f7cb361 | 135.8 | 136.9 | 134.8 | 162.9 | 147.2 | 150.7 |
| 206f32e | 146.9 | 146.9 | 143.1 | 153.7 | 165.0 | 156.7 |

In 43d8d57 the slot number compare of the judgement cycle decided both
the use of the read at J and the join registers, so seed 2 ran seven LUTs
from the expected number into their enables.

    posedge clk -> posedge clk: 6.63 ns
        clk-to  0.40  unit.read_expected_TRELLIS_FF_Q_4
        ...
        logic   0.18  unit.join_now_LUT4_Z
        route   0.94  unit.join_now

f7cb361 compared at the read instead, against an expected number
registered a cycle ahead. That put the compare behind the slot buffer
read (seed 3, 6.64 ns from `read_entry` through the RAM to the fresh
flop).

206f32e registers the compare from the judgement cycle. A live read that
fits is fresh, so the use of the read at J needs only the count, and the
count, `joined`, J and the read guard are updated with the strobe from
flops. No worst core path of the three seeds runs through the join. Seeds
1 and 3 end at `rd_missing` from the playback CRC syndrome, and seed 2 at
the register decode.

    posedge clk -> posedge clk: 6.51 ns
        clk-to  0.40  unit.read_crc_terms_TRELLIS_FF_Q_46
        ...
        setup   0.00  unit.rd_missing_TRELLIS_FF_Q

Seed 1 of 206f32e has 4,570 LUT4, 3,077 FF, 230 CCU2C and 75 DPR16X4,
against 4,575, 3,079, 234 and 75 for 1bb0a8e. The core clock misses
160 MHz on seeds 1 and 3 (153.7 and 156.7 MHz), as 1bb0a8e did on seed 1
(127.0 MHz, the `judging` fan-out to `rd_payload`). The whole design was
not placed and routed for this change.

## 8. Core clock at 160 MHz

The receiver of 2f6979b was timed again with
`OOC_CLOCKS="data=sclk" flow/ooc_unit.sh link_rx 160 SEED` on seeds 1 to 3
and gave the figures of section 7. Seeds 1 and 3 ended at `rd_missing`,
six LUT levels from the registered CRC terms, and seed 2 ran seven LUT
levels from the bus address through the region compare into the register
select.

    posedge clk -> posedge clk: 6.06 ns
        clk-to  0.40  held_bus_addr_TRELLIS_FF_Q_23
        logic   0.18  unit.bus_hit_LUT4_Z
        ...
        setup   0.00  held_bus_we_LUT4_B_Z_LUT4_D_1_Z_LUT4_D_Z_TRELLIS_FF_DI_3

The read decode of f95c1be and the judgement fields of e4f5446 were taken
first (23dff0d). They moved the worst path into the read cycle, where the
valid bit of the entry, an 8-to-1 select behind `read_entry`, met the
written and type flags in one cone (7.12 ns on seed 3). Every later run
ended at a path that the previous change had exposed, and each was mended
without a change at the ports.

- The valid bits use a one-hot copy of the entry (`entry_select`), and the
  entry is worked out in gates, because two 3-bit carry chains with their
  routing had reached 6.85 ns.
- The slot buffer is kept in four column groups, each read with its own
  copy of the entry (`fit_tap`). One `read_entry` had needed 5.73 ns of
  routing to its 73 RAMs.
- The playback CRC is one 288-bit XOR row per syndrome bit, received CRC
  included, into a 16-bit register. Summed from four lane terms in the read
  cycle it took six or seven LUT levels, as one row four or five. Three
  96-bit terms summed in the judgement were tried in c9c7812 and taken back
  in ef42c19, because they still took four or five levels and seed 2 fell
  to 155.0 MHz.
- `rd_payload` is loaded in quarters from four reset copies of `judging`
  (`link_copy`), after a 6.01 ns route from `judging` to the 288 enables.
- The live and the played-back payload are registered apart, and each
  quarter picks its source at the load from a copy of `pb_active`, after a
  5.20 ns route from `pb_active` to the 288 selects of the read cycle.
- The register select is decoded from the address alone, and the hit
  gates the answer.

The sclk logic did not change at first, but its figures moved with the
placement (104.7 MHz on seed 3 of 23dff0d, `adopt` placed 7.4 ns from a
lane). Each lane now takes `adopt` from a reset copy of its own and the
report entry decoded (`adopt_take`), registers `in_payload` from the next
position, and the latest lane phase comes from six pairwise compares side
by side.

The routed Fmax per clock is listed below in MHz. The sclk target is
133 MHz and the core target 160 MHz.

| Receiver | sclk, seed 1 | sclk, seed 2 | sclk, seed 3 | core, seed 1 | core, seed 2 | core, seed 3 |
|---|---|---|---|---|---|---|
| 2f6979b | 146.9 | 146.9 | 143.1 | 153.7 | 165.0 | 156.7 |
| 23dff0d | 148.6 | 143.4 | 104.7 | 151.4 | 168.0 | 140.4 |
| f175e42 | 154.8 | 148.4 | 153.5 | 160.8 | 170.2 | 122.9 |
| ef42c19 | 153.5 | 165.9 | 145.4 | 168.4 | 169.3 | 157.7 |

The core clock of ef42c19 misses 160 MHz on seed 3 by 2.3 MHz. Its worst
core path on every seed is the playback CRC row from a `pb_payload` input
to `read_syndrome`, four or five LUT levels with one long input route.

    posedge clk -> posedge clk: 6.34 ns
        clk-to  0.40  held_pb_payload_TRELLIS_FF_Q
        route   3.16  held_pb_payload[128]
        ...
        setup   0.00  unit.read_syndrome_TRELLIS_FF_Q_9

The worst sclk paths of ef42c19 are a lane's sync search into its offset
(seed 1, 6.52 ns), the phase maximum (seed 2, 6.03 ns) and a lane CRC term
(seed 3, 6.88 ns). Seed 1 has 4,725 LUT4, 3,348 FF, 242 CCU2C and 75
DPR16X4, against 4,570, 3,077, 230 and 75 for 2f6979b.

`tb/link/run.sh` passed on every commit, with all planted faults caught
and its output identical to that of 2f6979b. The receivers of 23dff0d,
f175e42, 1b9a057 and c9c7812 were also run in lockstep with that of
2f6979b, every output compared in every core cycle, in a copy of
`tb_link_rx` (the eleven passing settings of `tb/link/run.sh` and C = 5).
Those of f175e42, 1b9a057 and c9c7812 were run the same way in a random
testbench of four seeds of 2,000,000 core cycles (playback entries with
good and bad CRC, bus requests, resyncs with random K and C, core resets).
No output differed. Neither testbench is kept. The random one drives the slot timer's
sequence, on which the read decode of f95c1be relies: the cycle steps by
one and wraps after 23 except at a resync, stays at 0 with C = 12 from a
reset to the first grid, and K and C change only in the resync cycle. It
never locks the lanes, so the live path was compared only in `tb_link_rx`,
with K = 2.

Not checked: the whole design was not placed and routed for these
changes, and no top-level test, hold check or four-state run was made.
`scripts/lint.sh` is clean (56 files).
