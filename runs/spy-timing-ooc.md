# Spy memories: registered inputs out of context

## 1. Setup

The playback and spy memories (`spy_memory`) were synthesized and routed
alone with `flow/ooc_unit.sh spy_memory 160 SEED` on seeds 1 to 3, at
commit b858cf7 (before) and with the changes of this record (after). That
is Yosys 0.69 `synth_ecp5 -nowidelut -nodsp` and nextpnr-ecp5 0.11.1 with
`--out-of-context --placer static --router router2` on the
LFE5U-85F-8BG381, against 160 MHz. The same runs were repeated with
`--sdf` outside the repository, which gives the same Fmax, to list the
worst endpoints with an ideal clock and to count the LUT levels behind the
wrapper's port registers in the synthesized netlist.

## 2. Cause

In the four routed seeds of the release run of the whole design
(`runs/full-pnr.md`), a setup analysis of every core_clk endpoint found the
capture word select of memories 1 and 2 (`capture_pick`, its clock enable)
among the worst on three seeds, at -0.85, -1.64, -1.29 and -0.59 ns against
8.33 ns, and the bus read select of memory 1 into the answer at -0.11 and
-0.51 ns. The enable was `running_next`, decoded in the cycle of its inputs
from the bus request (`request_here`, the region and memory compares) and
from the capture decision, which took link B's read strobe (gated by the
resync of its own slot tap), `frame_we` (594 loads) and `core_cycle`. Five
LUT levels followed routes of 2.5 to 3.6 ns from units across the die.

Out of context the port registers sit beside the unit, so these paths stay
shorter and the EBR output into its fabric flop limits every seed. The
structure still shows as LUT levels behind the port registers, as in this
path of seed 2 before the change.

```
clk-to-q  0.395  held_core_cycle_TRELLIS_FF_Q_2/Q
route     0.726  unit.arm_LUT4_D_C_LUT4_Z/C
logic     0.180  ...
route     1.136  unit.memories[1].running_next_LUT4_Z/C
logic     0.180  unit.memories[1].running_next_LUT4_Z/F
route     1.703  unit.memories[1].capture_pick_TRELLIS_FF_Q_3/CE
6.67 ns, 5 LUT levels
```

## 3. Fix

Every input of the unit is registered once beside it before any decode:
the three strobes, `core_slot`, `resync`, `cfg_k`, the bus request flag
and fields, and `core_cycle` as its bit 4 and five 4-bit compares. Each
address compare takes at most four address bits. The word bits are kept
raw and decoded from the held field, because Yosys shared a term between
compares of the word bits and put a second LUT behind the port.

Captures, fetches, the frame count and the slot boundary of an arm are
decided a cycle late from these copies, so entry 0, the entry 0 count and
the arm boundary are those of the strobe cycle as before. A burst may
start in the cycle of its decision, which is the cycle in which the
waiting burst could first start before, so bursts keep their timing and a
fetch seen in cycle 9 still ends by cycle 23. The playback load keeps
cycle 23, decoded two cycles ahead and cut by `resync` and its registered
copy, and `pb_active` keeps its resync cycle.

The bus engine decodes a request in the cycle after it arrives. A request
that finds its memory free then holds back the bursts of that memory in
that cycle, and it takes its memory from a capture burst in the first
cycle of the burst, before the burst writes. That burst started in the
arrival cycle, where the engine held it back before, and a write that
waited for it would be answered after 17 cycles. The longest answer stays
at 16 cycles. The bursts see the engine through one flop per memory for
holding and for waiting, and a resync takes an enable written in its own
cycle, so a control write that arrives the cycle before still takes effect
there.

Three internal paths were shortened on the way: the capture word is picked
from a decode of the burst flops instead of a rotating enable, in kept word
pairs (two LUT levels from `rd_payload`), the bus read word has its own flop
after the memory select, and the read answer and the control answer have
their own flops, which meet in the output OR. The write merge is an OR of
the one-hot slices, the fetched word loads from registered taps, and the
entry 0 and last-entry compares are kept in flops beside `next_entry`.

## 4. Result

Fmax of the core clock before and after is listed below, in MHz against
160 MHz.

| Seed | Before | After | Worst path after |
|---|---|---|---|
| 1 | 141.4 | 155.0 | EBR output into its fabric flop, 2.35 ns route |
| 2 | 149.0 | 151.1 | burst flops through the capture word select, 3 LUT levels, routes of 1.90 and 2.87 ns |
| 3 | 144.5 | 155.9 | burst flops through the capture word select, 3 LUT levels, routes of 1.39 and 3.26 ns |

Before, the EBR output limits every seed (routes of 2.97, 2.45 and 2.82 ns).
The EBR output routes after are 2.35, 2.30 and 2.31 ns on the three seeds,
so part of the gain is placement. The worst path that starts at a port
register of the wrapper is listed below, with its slack against 6.25 ns.

| Seed | Before | After |
|---|---|---|
| 1 | -0.34 ns, `core_cycle` into a clock enable, 4 levels | +0.59 ns, `resync` into the playback load, 1 level |
| 2 | -0.42 ns, `core_cycle` into `capture_pick`, 5 levels | +1.22 ns, `resync` into the playback load, 1 level |
| 3 | +0.26 ns, `bus_addr` into the answer, 4 levels | +0.88 ns, `resync` into the playback load, 1 level |

The most LUT levels between each input port's register and a register of
the unit, counted in the synthesized netlist of seed 1 with a carry chain
as one level, are listed below.

| Input | Before | After |
|---|---|---|
| `rd_strobe_a`, `rd_strobe_b`, `frame_we` | 3 | 0 |
| `core_cycle` | 5 | 1 |
| `core_slot`, `cfg_k` | 3 | 0 |
| `resync` | 3 | 1 |
| `bus_req`, `bus_we` | 4, 5 | 0 |
| `bus_addr` | 5 | 1 |
| `bus_wdata` | 2 | 0 |
| `rd_payload_a`, `rd_payload_b` | 5 | 2 |
| `frame_bits` | 0 | 0 |

`rd_payload` changes only at its read, two cycles before the strobe, and
is held at least 22 cycles. The refusal in reset still decodes `bus_req`
and `bus_addr[23:20]` into `bus_err` in the request cycle, as the
specification, section 12.1, requires. The unit takes 2,044 LUT4 and 4,594
flops with the wrapper, against 2,302 and 4,535 before.

## 5. Checks

`tb/spy/run.sh` passes with every planted fault caught (31,561 bus
accesses, longest answer 16 cycles), and `scripts/lint.sh` is clean. The
top-level tests on the smoke vectors pass: `spy` with 526 checks (entry 0
holds frame 4, read in slot 6, for an arm sent in slot 2 and answered in
slot 9, as recorded before), `playback` with 351 and `cover_spy_memory` with
181, the counts of their last recorded runs. `flow/synth.sh` synthesizes the whole design (234 s, 39,878
LUT4), and in its netlist the unit, which keeps its hierarchy, has the
same LUT levels behind its ports as in the table of section 4.

A lockstep run against the unit before the changes, outside the
repository, drove both with the same slot timing, strobes, frames and bus
requests: random resyncs that change K and C, core resets, arms, enables,
reads and writes near the capture front, and link reads that keep
`rd_payload` for 22 cycles after each strobe. It compared `pb_active` and
`pb_payload` in every cycle (slot 0 of a playback grid, which the link
receiver reports missing, excepted), every answer's data and error, and the
RAM contents whenever both units were idle. Twelve runs of 1.5 million
cycles each (six seeds, half of them with a resync every 150 cycles and a
core reset every 8,000 on average) made 558,593 requests. The results are
listed below.

| Compared | Result |
|---|---|
| Answers, data and error | all equal |
| `pb_active`, `pb_payload` | equal in every cycle |
| RAM contents | equal, but for 14 words of captures that a core reset cut off |
| Answer latency | one cycle later for most, other shifts where a request meets a burst, at most 16 cycles outside the case of section 6 |

A burst can start a cycle later than before when the engine's access ends
a cycle later, so a core reset in mid-burst can leave one word more or
fewer of that capture written.

## 6. Found, not changed

Both units exceed the 16-cycle answer limit of the specification, section
12.1, in one case. A read of a memory in playback that arrives when a
fetch is due, with a resync right after it, waits for that fetch and for
the first fetch of the new grid nine cycles later, and is answered after
up to 25 cycles. The lockstep runs saw 42 such reads, all of memories in
playback around a resync: 36 late in both units, 2 only before and 4 only
after the change, at most 25 cycles in each. The arbiter's limit of 64
cycles is not reached.

The link receivers hold `rd_payload` for 22 cycles only within a grid. A
resync that moves the read cycle C earlier lets the next read replace the
payload as early as three cycles after a strobe, while the capture of that
strobe still runs. In lockstep runs with such reads both units then wrote
some words of the capture from the next payload or into the next entry,
and not the same words, so their RAM contents differed. No test covers it.

## 7. Whole design

The change was laid out once in the whole design, in run 5 of the run
record "Whole-design place and route", section 16 (commit 76f6d94, six
seeds). core_clk fell to 97.6 to 107.8 MHz, and the worst endpoint of
seeds 3 and 5 was the new capture word register, loaded from the burst
state through three or four LUTs over routes across the EBR row (-1.92
and -1.82 ns against 8.33 ns). The unit spreads over the whole EBR row of
its memories, so a path that is short out of context is long there. The
RTL of the tree went back to the spy memory before this change (commit
172dc84). The changed unit stays on the branch at commit 87d23f3, where
`tb/spy/run.sh` and the runs above can be repeated. The four-state run and
the smoke test on the synthesized netlist were not run with it.

## 8. Capture pick from the burst state

On commit 2f6979b the capture word select (`capture_pick`) was again the
worst core_clk endpoint of seeds 1, 2 and 4 of the whole design (-0.96,
-0.68 and -0.78 ns against 8.33 ns), its clock enable decoded from the
resync of a slot tap or from `pb_active_b` through four or five LUTs. The
pick is exactly the word that the next burst cycle writes, which is
`burst_word + running`, so commit 5f138dc took it from the burst state
alone and dropped the one-hot ring. A copy of `tb/spy/tb_spy_memory.sv`
built against an edited unit that picked `burst_word` failed at the
first capture (`input A entry 0 word 1`), and `tb/spy/run.sh` passed on
the change.

The unit was run with `flow/ooc_unit.sh spy_memory 160 SEED`. The core
clock Fmax in MHz is listed below. The one-hot variant kept a one-hot
copy of the burst word and an AND-OR select, and was not committed.

| Version | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| b858cf7 (section 4), the spy memory of the tree | 141.4 | 149.0 | 144.5 |
| 5f138dc, pick from `burst_word + running` | 148.3 | 150.4 | 149.4 |
| One-hot copy of the burst word | 139.9 | 144.8 | 131.9 |

Out of context the worst path of seeds 2 and 3 of 5f138dc ran from the
burst word through five LUTs into `capture_word`. In the whole design
(six seeds of commit 0afcd8b, run record "Whole-design place and route",
section 18) that path was among the two worst core_clk endpoints of seeds
1, 2 and 5 (-1.05, -2.08 and -2.45 ns), because the capture word flops
spread over the EBR row of the memory, as in section 7. The tree went back
to the one-hot pick (commit 6679f2d). The spy memories stay below 160 MHz
out of context.
