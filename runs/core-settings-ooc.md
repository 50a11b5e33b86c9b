# Selection settings, armed run and register ranges out of context

## 1. Cause and fix

Score, cut and `dup_shared` writes reached the selector, duplicate filter
and decision unit in the cycle they were decoded. The selector scores two
lanes a cycle from cycle 13 to 21, so a write in that window scored some
lanes of a candidate under the old setting and the rest under the new one.
`core_regs` now holds a selection write and stores it, and answers it, at
the end of cycle 23 (or at a resync, or after 24 cycles while the slot
counter is stopped).

Data frames followed the raw run bit, so a run write between resyncs
started data frames at once. `core_regs` now arms run at the start of
slot -1 of a grid and sets running at its slot 0. The decision unit keeps
a registered copy of the armed state, which also covers frame 0, built in
slot -1. Register 0x000407 counts duplicates from the decision unit, and C,
`dup_shared` and the one-field registers refuse words out of range.

## 2. Result

The units were run with `flow/ooc_unit.sh TOP 160 SEED` on the logic of
commit 6f9e2b1 (later commits change comments only), as in the run record
of the slot timer, core registers and decision unit. Fmax of the core clock is listed below
in MHz, before from that record and from the fit-chain record.

| Unit | Before, seed 1 | Before, seed 2 | Before, seed 3 | After, seed 1 | After, seed 2 | After, seed 3 |
|---|---|---|---|---|---|---|
| core_regs | 161.3 | 172.6 | 188.3 | 155.5 | 172.4 | 168.0 |
| decision_unit | 178.1 | 173.9 | 179.3 | 171.4 | 133.1 | 154.5 |
| fit_select | 171.4 | 174.9 | 190.1 | 171.4 | not run | not run |

The cell counts of seed 1, wrapper registers included, are listed below.

| Unit | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|
| core_regs | 720 | 740 | 1079 | 1142 |
| decision_unit | 763 | 815 | 1744 | 1812 |

Every figure stays above the 120 MHz core clock. The decision unit on
seed 2 misses the 160 MHz target of these runs. Its worst path starts at
the wrapper register of the `resync` port, whose route alone takes
4.49 ns, and ends at the write address of the decision counters through
four LUTs. That logic is unchanged, and in the design `resync` comes from
the unit's own slot tap.

```
posedge clk -> posedge clk: 7.52 ns
    clk-to  0.40  held_resync_TRELLIS_FF_Q
    route   4.49  held_resync
    ...
    logic   0.18  unit.counter_waddr_LUT4_Z_5
```

The new duplicate counter gives the worst path of seed 1 (5.84 ns), from
`core_cycle` through the cycle decode into the counter's carry chain, the
same shape as the late counter beside it.

## 3. Checks

`scripts/lint.sh`, `tb/core/run.sh` (tb_regs with 791 checks, tb_core on
eleven cases in Icarus and Verilator, the new `settings` case with 1,628
checks, every planted fault caught), `tb/link/run.sh`, `tb/daq/run.sh`,
`tb/eth_request/run.sh` and `tb/spy/run.sh` pass. The top-level `smoke`
test passed 178 checks and `cuts` 189 checks on each of `cuts` and
`cuts_zero`, with 0 failures.

Not run: fit_select on seeds 2 and 3, the whole design's place and route
and the release checks.

## 4. Frame type, counters and the held cut writes

The whole design placed the new logic of the decision unit on its worst
core_clk paths (run record "Whole-design place and route", section 15).
The decision unit now samples the armed run state once per slot, in cycle
17, into nine registered copies, one beside each group of 34 frame bits
and one for the decision bits, so the frame bits no longer take a
synchronous reset from one flop across the unit. The late and duplicate
events are registered before their counters, the late distance takes its
delay part from a register loaded in the slot before, the history read
offset comes registered from the slot timer with the other cfg values,
and a load of the frame bits is no longer masked by resync and
resync_soon, whose frame_we stays low. In the register block the field of
a held cut write is decoded when it is held and the wait limit of a held
write is a flop.

The units were run with `flow/ooc_unit.sh TOP 160 SEED`. The core clock
Fmax in MHz is listed below: before the change set (from section 2), on
b858cf7, and after the mends (decision unit on commit 43e2fa3, register
block on 4c3ac1f). Sections 5 and 6 give the later figures.

| Unit | Seed | Before | b858cf7 | After |
|---|---|---|---|---|
| decision_unit | 1 | 178.1 | 171.4 | 180.1 |
| decision_unit | 2 | 173.9 | 133.1 | 174.8 |
| decision_unit | 3 | 179.3 | 154.5 | 170.4 |
| core_regs | 1 | 161.3 | 155.5 | 179.0 |
| core_regs | 2 | 172.6 | 172.4 | 155.1 |
| core_regs | 3 | 188.3 | 168.0 | 180.9 |

The decision unit is back above 160 MHz on every seed, and no worst path
starts in the frame-type copies or the counters. The register block's seed 2 misses the 160 MHz target of these runs;
its worst path is the bus read of the cut table, from the registered
request address through the LUT RAM read and the field select into
`cut_value`, logic that the change set did not alter. A version that
registered the four fields apart and picked the field in the answer mux
(commit 8ec9cb8) gave 160.4, 159.1 and 164.2 MHz, with the answer mux as
the worst path on every seed, and was taken back with the other changes of
runs 4 and 5 of the whole-design record.

`tb/core/run.sh` passed on commit 43e2fa3 (tb_regs, tb_core on
eleven cases in Icarus and Verilator, every planted fault caught; the
`idle_frame` fault now plants an idle status of 0x00 in the frame group
function).

## 5. Bus read of the cut table

On 2f6979b, which registers the cut limits beside the table, the register
block reached 173.46, 154.97 and 162.81 MHz on seeds 1 to 3. The worst
path of seed 2 starts at `read_cut` and ends at `cut_value` through four
LUTs and no RAM cell. These LUTs take the written flag of the field out
of the 32 `written` bits and then pick the field. The first net
carries the name `offset[2]`, because synthesis had merged the separate
bus read address `read_cut` back into `request_addr`, so the table address
shared the fan-out of the whole decode.

```
posedge clk -> posedge clk: 6.45 ns
    clk-to  0.40  unit.read_cut_TRELLIS_FF_Q
    route   2.71  unit.offset[2]
    ...
    setup   0.00  unit.cut_value_TRELLIS_FF_Q_6
```

The written flag is now decoded with the other read flags into
`cut_shown`, which replaces `cut_field` in the answer mux, and the table
read carries no mask. `read_cut` and `read_field` load only when `bus_req`
is asserted, which keeps them apart from `request_addr` after synthesis.
That change (8c6889b) took the table off the worst path but left seed 1
at 159.95 MHz, limited by the answer mux behind a read flag with a
3.35 ns route. Each read flag now also carries the request and its
direction and is reset, and a coefficient read answers with the data of
the engine that acks. The answer register then loads the OR of the read
terms every cycle, and the decode of error, coefficient start and held
selection write no longer sits in front of its 32 bits. Every read is
still answered in the same cycle as before.

The units were run with `flow/ooc_unit.sh core_regs 160 SEED`. The core
clock Fmax in MHz is listed below.

| Commit  | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF   |
|---------|--------|--------|--------|------|------|
| 2f6979b | 173.46 | 154.97 | 162.81 | 749  | 1196 |
| 8c6889b | 159.95 | 185.74 | 169.95 | 733  | 1204 |
| 6b13f71 | 177.59 | 169.98 | 169.66 | 699  | 1204 |

The cell counts include the wrapper registers, and every version uses
26 TRELLIS_DPR16X4. The worst paths of 6b13f71 are listed below.

| Seed | Delay   | Worst path                                                              |
|------|---------|-------------------------------------------------------------------------|
| 1    | 5.63 ns | `request_addr[0]` through the cut write range check to `write_cut`      |
| 2    | 5.88 ns | wrapper register of `rst` through the row-role write enable to `roles`  |
| 3    | 5.89 ns | a 32-bit read flag through the answer mux to `answer_data[2]`           |

```
posedge clk -> posedge clk: 5.88 ns
    clk-to  0.40  held_rst_TRELLIS_FF_Q
    route   2.09  held_rst
    logic   0.18  unit.decoded_we_LUT4_C
    route   2.74  unit.decoded_we_LUT4_C_Z[1]
    logic   0.18  unit.roles_TRELLIS_FF_Q_63_CE_LUT4_Z
    route   0.29  unit.roles_TRELLIS_FF_Q_63_CE
    setup   0.00  unit.roles_TRELLIS_FF_Q_65
```

In the design `rst` comes from the unit's own reset tap (`tap_rst`).
tb_regs now also reads the unwritten fields of cuts 0 and 7 after a reset
while the table still holds the old limits (799 checks). A written flag
taken from the wrong field or with bit 5 of the offset dropped fails
those checks, as two edited copies of the RTL showed. `tb/core/run.sh`
(tb_regs, tb_core on eleven cases in Icarus and Verilator, every planted
fault caught) and `scripts/lint.sh` pass on 6b13f71.

Not run: the whole design's place and route with this register block,
the top-level tests and the release checks. The figures above are out of
context only.

## 6. Cut select registered beside the table

In the whole design the cut select of the decision unit (`core_cycle[2:0]`
of its slot tap) ran across the die into the LUT RAM read of the cut
table and on into `limits_read`, the worst core_clk endpoint of seed 4 of
commit 0afcd8b at -1.14 ns (run record "Whole-design place and route",
section 18). Commit 07586c3 registers the select beside the table as well
(`select_read`), so the select and the limits both cross the die from flop
to flop. The limits now reach the compare two cycles after the select,
and the decision unit compares in cycles 3 to 10 instead of 2 to 9, still
before the counter write of cycle 11. `tb_regs` takes the limits two
cycles after it sets the select, and `tb/core/run.sh` passes.

The block was run again with `flow/ooc_unit.sh core_regs 160 SEED` on the
tree of commit bfa2b6a. The core clock Fmax in MHz is listed below.

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 6b13f71 (section 5) | 177.59 | 169.98 | 169.66 |
| bfa2b6a | 151.15 | 166.22 | 156.84 |

Seeds 1 and 3 miss the 160 MHz of these runs. Neither worst path passes
the new register. Seed 1 ends at `answer_data` from a read flag through
four LUTs of the answer mux behind a 3.46 ns first route, the path family
of seed 3 in section 5. Seed 3 ends at the clock enable of `roles` from the
wrapper's register of `rst` (2.80 and 2.33 ns of route), and seed 2 at
`role_values` from `request_addr`. In the whole design `rst` comes from
the unit's own reset tap. The three added flops moved the placement of the
block, and no further change to the answer mux was made.
