# Whole-design place and route

## 1. Runs

The whole design (`ltf_top`, `rtl/files.f`) was synthesized by
`flow/synth.sh` (Yosys 0.69, `synth_ecp5 -nowidelut -nodsp`) and placed
and routed by `flow/pnr.sh` with nextpnr-ecp5 0.11.1 on the
LFE5U-85F-8BG381 with `constraints/ltf.lpf`, router2 and no allow-fail
option. Each netlist was made from a clean export of the commit named in
the table. Runs went side by side, one core each. No run finished routing.

| Commit  | Placer, options               | Seed | Overused wires by router2 iteration        | Stopped |
|---------|-------------------------------|------|--------------------------------------------|---------|
| 0c7bcf2 | static, router1               | 1, 2 | router1: 120,000 arcs left after 1,300 s   | by hand |
| 0c7bcf2 | static                        | 1    | 60,676 (1), 17,054 (5), 16,820 (10)        | by hand |
| 0c7bcf2 | static, every chain cell in its half | 1 | legaliser unfinished after 15 min      | by hand |
| 0c7bcf2 | heap, every chain cell in its half   | 1 | error: no legal place for a carry cell | nextpnr |
| f822b79 | static                        | 1    | 63,711 (1), 17,265 (5), 16,335 (6)         | by hand |
| f822b79 | heap                          | 1    | 59,426 (1), 9,777 (5), 4,602 (10), 4,578 (20), 8,329 (30) | by hand |
| f822b79 | heap                          | 2    | 5,542 (21), 6,544 (23)                     | by hand |
| f822b79 | heap, MULT18 and EBR in halves | 3   | 7,589 (11)                                 | by hand |
| f822b79 | heap, beta 0.6                | 1    | 3,716 (13), 3,780 (15), 6,176 (25)         | by hand |
| f822b79 | heap, beta 0.6, MULT18 and EBR in halves | 1 | 7,867 (19)                       | by hand |
| d4f612f | heap, beta 0.6                | 1    | 39,592 (2), 20,904 (4), 15,618 (6)         | by hand |
| 5f70c11 | heap, beta 0.6                | 1    | 71,173 (1), 24,933 (3), 14,356 (5), 11,832 (14) | at the end of the work |
| 5f70c11 | heap                          | 2    | 73,741 (1), 28,726 (3), 19,336 (5), 18,591 (10) | at the end of the work |
| 5f70c11 | heap, each engine split over both DSP rows (`FLOORPLAN=2`) | 1 | 71,092 (1), 23,993 (3), 16,961 (4) | at the end of the work |

The utilisation of the last netlist, from Yosys, is listed below.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 38,072 | 83,640 | 45 % |
| TRELLIS_FF | 30,982 | 83,640 | 37 % |
| TRELLIS_RAMW (LUT RAM) | 312 | 10,455 | 2 % |
| DP16KD | 84 | 208 | 40 % |
| MULT18X18D | 80 | 156 | 51 % |
| EHXPLLL | 2 | 4 | 50 % |
| TRELLIS_IO | 38 | 365 | 10 % |

Yosys counted 25,732 LUT4 and 4,241 CCU2C before packing. The Ethernet
port, DAQ builder, flash controller and spy memories are not in it.

The picture `full-pnr-placement.png` shows a placement-only run of the
netlist of 5f70c11 (heap placer, seed 1, `--no-route`): logic in blue,
registers in green, RAMs in orange, multipliers in red and other cells in
purple, one dot per tile with row 0 at the top. The lowest quarter of the
die is empty.

## 2. Cause

A congestion map of router2 (`--router2-heatmap`, heap placement, seed 1,
iteration 5, netlist of f822b79) put 8,261 of the 19,872 overuse counts on
nets of engine A and 4,336 on engine B. The worst single nets were the
engine's start pulse, the core reset, the residual register that fed all
40 multiplier selects of an engine (`residuals_held`, up to 23 each) and
the per-unit select registers. Every overused tile lay in the upper 56
rows of the die: all input and output pins are in the upper half, so the
placer packed the design there and left the lower 40 rows empty.

One chain alone out of context (`flow/ooc_unit.sh fit_chain`) did not
converge either (5,463 overused wires at iteration 8, 6,186 at 18), while
the engine alone routes in under three minutes (`runs/fit-engine-ooc.md`).
The difference is the residual fan-out once the engine's inputs come from a
real residual unit.

## 3. Fixes so far

Commit ea7af18 gives each row unit its own copy of the residuals, and
d4f612f keeps the row-unit hierarchy so that Yosys cannot merge the copies
(the register count rose from 26,633 to 30,785). That did not lower the
overuse: the fixed netlists start from about 71,000 overused wires against
59,000 and were still above 11,000 after 14 iterations. A lower placement
density (`--placer-heap-beta 0.6`) and pinning each engine's multipliers
and RAMs to its own half did not help either. Splitting each engine over
the upper and the lower DSP row (`FLOORPLAN=2`) gave the lowest overuse at
iterations 3 and 4 of all runs on the same netlist, but it had not routed
when the work stopped.

## 4. Estimated frequencies

The placer's estimates for the netlist of 5f70c11 before routing are
listed below. They are not routed figures.

| Clock | Target (MHz) | Seed 1, beta 0.6 | Seed 2 |
|---|---|---|---|
| core_clk | 120 | 59.8 | 60.7 |
| linka_sclk | 100 | 135.1 | 129.8 |
| linkb_sclk | 100 | 138.0 | 138.2 |
| out_sclk | 100 | 127.0 | 144.5 |
| jtag.jtck | 12 | 220.1 | 247.1 |
| osc_clk | 2.42 | 350.8 | 342.6 |
| bc_clk | 40 | 1,739 | 1,739 |

Every unit reaches 160 MHz (core) or 133 MHz (fabric clocks) out of
context within a few MHz (`runs/fit-engine-ooc.md`, `runs/link-timing-ooc.md`),
so the 60 MHz core estimate comes from paths between units or from cells
that the congested placement pulled apart. Its path could not be named:
nextpnr reports critical paths only after routing.

## 5. First routed run

The span of every net of the placement-only run was computed from the
placed netlist with the placer's own delay estimate
(`scripts/net_spans.py`, 76 ps a tile beyond the first five). The logic of
the two chains was intermixed across the whole width of the die: the
multipliers of chain B's row unit 3 sat at X 53 to 63 while their operand
registers sat at X 120, and chain B's duplicate filter at X 27. The worst
nets crossed the die corner to corner and explain the 60 MHz estimate on
their own. Some of them are listed below.

| Net | Fan-out | Estimate (ns) |
|---|---|---|
| resync_soon | 20 | 10.2 |
| core_rst | 6,201 | 9.2 |
| chain_b duplicate filter entry enables | 12 | 8.2 |
| linka_strobe | 677 | 6.6 |
| chain_a.start | 4,341 | 6.1 |

Region constraints on logic cells do not work with the heap placer of
nextpnr 0.11.1. Its legaliser searches for a place in a window around the
cell's solved location that is at most half its region wide, so a cell
solved outside its region is never placed: the runs stopped with "Unable
to find legal placement" after 10,001 attempts, or ran for over 15 minutes
without finishing the first iteration when the limit was lifted. The SA
refinement that follows the heap placer stalled for over 15 minutes with
every logic cell in a region. `flow/floorplan.py` therefore holds only the
multipliers and coefficient RAMs, in one band per DSP row (row units 0 to
2 at Y 10, 3 to 5 at Y 34, 6 and 7 at Y 58, each with the EBR row below),
chain A in the left half and chain B in the right half.

With this floorplan and the static placer the whole design routed for the
first time, with no overused wire. The run used the netlist in
`build/synth` at the time, an earlier netlist of the same design without
the per-unit residual copies (26,633 flip-flops, 34,843 LUT and carry
cells), nextpnr 0.11.1, router2, seed 1, and took 933 s.

| Router2 iteration | 1 | 5 | 10 | 20 | 30 | 40 | 54 |
|---|---|---|---|---|---|---|---|
| Overused wires | 46,501 | 5,441 | 898 | 82 | 23 | 4 | 0 |

The routed frequencies are listed below.

| Clock | Target (MHz) | Routed (MHz) | Worst path |
|---|---|---|---|
| core_clk | 120 | 75.5 | chain B residual hit map through the engine's issue decode and row-unit select into a row-unit address register, 10 logic levels, 13.25 ns |
| linka_sclk | 100 | 42.7 | lane word from the IDDRX2F through the aligner's offset search, lane shift and all-locked decode into the CRC register, 25 logic levels, 23.4 ns |
| linkb_sclk | 100 | 43.4 | the same path in link B, 23.1 ns |
| out_sclk | 100 | 77.5 | frame store EBR read (4.10 ns clock to output) through the entry compare into the stream word, 12.9 ns |
| jtag.jtck | 12 | 287.8 | |
| osc_clk | 2.42 | 285.9 | |
| bc_clk | 40 | 1,154.7 | |

The link and output paths were never seen out of context because an
out-of-context port is not timed: the link aligner starts at the lane
input, and the engine path starts at the residual unit's outputs.
`flow/ooc_unit.sh` now puts a register on every port of the unit it times.
The paths above go to their units' RTL, with the die-crossing nets of the
first table (slot timing, reset, start, bus) replaced by local copies.

## 6. The whole design with every unit

The Ethernet port, DAQ builder, spy memories and flash controller were
then added, with the slot timing, resets and bus request copied beside
each unit (specification, section 13.5). A netlist made from the working
tree at commit 84a068b, with the unit work then in progress (39,652 LUT4,
5,430 CCU2C, 43,561 flip-flops, 123 DP16KD), did not route with the
floorplan of section 5: seed 1 fell to 1,696 overused wires at iteration
16 and rose to 4,071 at iteration 33, when it was stopped. The new units
were unconstrained, and their wide buses to both chains (two 480-bit DAQ
entries, two 288-bit payloads and the 272-bit frame) run through the
middle of the die between the engine bands. Their block RAMs were then held in regions too: the DAQ
builder and spy memories in the empty EBR row at Y 82, the Ethernet port in
the middle of the top band beside its pins, the decision unit and output
transmitter in the EBR row at Y 46 on the right, below the output pins.
With that, the netlist of the working tree at commit 0a8ae94 (39,223 LUT4,
5,445 CCU2C, 45,110 flip-flops, 123 DP16KD) routed on seed 2 with no
overused wire after 78 iterations, in 1,627 s. Seed 1 of the same run,
started with a congestion map, stayed in the SA refinement after placement
for over two hours and was stopped. The two netlists differ, so the effect of the regions is not
isolated from that of the RTL changes between them.

| Router2 iteration | 1 | 5 | 10 | 20 | 40 | 60 | 78 |
|---|---|---|---|---|---|---|---|
| Overused wires | 78,244 | 8,966 | 1,582 | 139 | 27 | 11 | 0 |

Packed, the design took 55,508 of 83,640 TRELLIS_COMB (66 %), 45,110
TRELLIS_FF (53 %), 466 TRELLIS_RAMW, 123 DP16KD (59 %), 80 MULT18X18D
(51 %) and 11 DCCA. The routed frequencies are listed below.

| Clock | Target (MHz) | Routed (MHz) | Worst path |
|---|---|---|---|
| core_clk | 120 | 77.1 | registered bus address through an address decode that Yosys shared between the spy memories, the slot timer and link B (routes of 4.78 and 3.12 ns) into a link B register, 12.96 ns |
| eth_tx_clk | 125 | 107.0 | frame-layer reset tap to a transmit register, one route of 8.66 ns |
| eth_rxc | 125 | 130.7 | |
| linka_sclk | 100 | 125.6 | |
| linkb_sclk | 100 | 112.7 | |
| out_sclk | 100 | 148.2 | |
| jtag.jtck | 12 | 191.9 | |
| osc_clk | 2.42 | 136.2 | |

Commit 36c6278 answers both worst paths: every bus slave gets its own
registered copy of the request (`rtl/lib/bus_tap.v`, kept apart in
synthesis so no decode is shared across the die), and the transmit frame
layer's reset goes on a primary clock network as the core reset does.

## 7. Four seeds on commit 28e7d33

Commit 28e7d33 adds the per-slave bus copies, the primary network for the
transmit frame layer's reset and the pipelined slot timer, core registers
and decision unit. Its netlist (39,503 LUT4, 5,433 CCU2C, 45,132
flip-flops, 123 DP16KD, 80 MULT18X18D) was made by `flow/synth.sh` in a
clean worktree of that commit and placed and routed by `flow/pnr.sh` with
its defaults (static placer, floorplan of `flow/floorplan.py`, router2, no
allow-fail option) on seeds 1 to 4 side by side. Every seed routed with no
overused wire. The routed frequencies in MHz are listed below.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 120 | 82.4 | 88.3 | 99.5 | 95.0 |
| eth_tx_clk | 125 | 119.2 | 95.3 | 104.6 | 109.1 |
| eth_rxc | 125 | 125.3 | 131.4 | 129.4 | 149.5 |
| linka_sclk | 100 | 114.7 | 113.6 | 118.5 | 121.3 |
| linkb_sclk | 100 | 117.8 | 123.2 | 111.8 | 114.3 |
| out_sclk | 100 | 147.5 | 145.6 | 147.0 | 161.7 |
| jtag.jtck | 12 | 197.1 | 366.7 | 214.9 | 190.0 |
| osc_clk | 2.42 | 131.9 | 137.2 | 146.7 | 138.3 |
| bc_clk | 40 | 1,154.7 | 1,154.7 | 1,154.7 | 1,154.7 |
| Router2 iterations | | 139 | 71 | 53 | 86 |
| Run time (s) | | 1,962 | 1,549 | 1,657 | 1,692 |

core_clk misses 120 MHz on every seed and eth_tx_clk misses 125 MHz on
every seed; every other clock is met. nextpnr-ecp5 reports no hold
analysis, so no hold slack is given. The worst core paths cross units
combinationally, as below, and none is inside a unit that was timed alone.

| Seed | Delay (ns) | Worst path |
|---|---|---|
| 2 | 11.32 | link B's slot tap (route 3.26 ns) through the read-entry adder into the slot-buffer LUT RAM and the window compare |
| 3 | 10.05 | link A read strobe (route 3.17 ns) into the residual unit's kphi address multiplexer, the kphi LUT RAM and the bus read data |
| 4 | 10.52 | slot timer pending K through the residual unit's resync gate, link A's present and missing decode and the engine's hit-map decode into a row unit (routes 2.35, 1.89 and 2.74 ns) |

The eth_tx path is the same on seeds 2 to 4 (9.2 to 10.5 ns): the frame
layer's transmit state through the reply queue's take logic and a LUT
shared with the DAQ FIFO read side into the reply queue enables, four
levels with routes of 1.2 to 3.0 ns each. The DAQ FIFO sits in the EBR row
at Y 82 and the Ethernet port in the top band, so the read side of the
FIFO is 60 rows from the frame layer it feeds.

The link receiver's read entry is computed from the next slot value in a
register since commit 3168775, which removes the seed 2 path. The other
paths need a register at the hand-over between units: the residual unit
takes the link receiver's present and missing decode and the strobe
combinationally, and the DAQ FIFO read side should sit beside the
Ethernet port or be registered once more before the sender. The picture
`full-pnr-placement.png` shows seed 3.

## 8. Commit 703c424

The netlist of commit 703c424 (39,323 LUT4, 5,461 CCU2C, 46,051
flip-flops), which adds the link receiver's registered read address and the
pipelined spy memories, was run the same way on seeds 1 and 2, side by side
with other work on the machine. Both seeds routed with no overused wire
(90 and 73 iterations, 1,204 and 1,365 s).

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 120 | 95.8 | 91.2 |
| eth_tx_clk | 125 | 98.1 | 99.6 |
| eth_rxc | 125 | 136.2 | 134.4 |
| linka_sclk | 100 | 113.9 | 118.8 |
| linkb_sclk | 100 | 133.3 | 134.8 |
| out_sclk | 100 | 121.5 | 138.8 |

The link receiver's path of commit 28e7d33 is gone. The worst core paths
now lie in the selector. On seed 1 (10.43 ns) the engine's `fit_done`
(route 2.21 ns) runs through score-setting logic that Yosys shared between
the selectors of both chains, because both take the same score registers,
so the path crosses the die (routes of 2.15 and 1.46 ns). On seed 2
(10.97 ns) the selector's chosen lane (routes of 2.63 and 3.70 ns) picks
the pattern straight from the lane results of row units spread over three
bands. The fixes that follow are a registered copy of the score settings in
each chain and a register on each lane's result beside the selector; the
fixed latency leaves room for the second only if the selector's own stages
are rebalanced (specification, section 13.3). Neither is made. This is the
third routed attempt on core_clk (77.1, 99.5 and 95.8 MHz at best), so
the miss stays listed with these causes.

## 9. Before and after

The runs that decided the flow are compared below. Overuse is router2's
count of overused wires at the last iteration, utilisation is the packed
TRELLIS_COMB and TRELLIS_FF count, and Fmax is the best seed.

| Run | Placer, floorplan | Overused wires at the end | TRELLIS_COMB | TRELLIS_FF | core_clk (MHz) | eth_tx (MHz) |
|---|---|---|---|---|---|---|
| Commit 5f70c11, seed 1 | heap, none | 11,832 at iteration 14, stopped | 38,072 | 30,982 | 59.8 (placement estimate) | |
| Earlier netlist, seed 1 (section 5) | static, multipliers and RAMs in bands | 0 at iteration 54 | 34,843 | 26,633 | 75.5 | |
| Working tree at 84a068b, seed 1 (section 6) | static, bands | 4,071 at iteration 33, stopped | 56,083 | 43,561 | | |
| Working tree at 0a8ae94, seed 2 (section 6) | static, bands and unit RAM regions | 0 at iteration 78 | 55,508 | 45,110 | 77.1 | 107.0 |
| Commit 28e7d33, seeds 1 to 4 (section 7) | static, bands and unit RAM regions | 0 on every seed | 55,760 | 45,132 | 99.5 | 119.2 |
| Commit 703c424, seeds 1 and 2 (section 8) | static, bands and unit RAM regions | 0 on both seeds | 55,660 | 46,051 | 95.8 | 99.6 |

## 10. Hand-over registers and units kept whole

Commit d06d512 adds the hand-over registers of the selector and residual
unit (a registered copy of the score settings per chain, lane results
copied beside the selector, residual input registers), the engine's
registered coefficient port, the registered DAQ FIFO read side with its
RAMs held below the Ethernet port, the bus arbiter and the trigger-control
pins in their I/O registers. Commit 31468c0 is the same RTL with the
synthesis script keeping the core registers, decision unit, duplicate
filters, selectors, spy memories, DAQ builder and slot timer whole. Both
were run with `make full` side by side, eight routes on a machine shared
with simulations. Seed 2 of both stayed in placement for over 50 minutes
and was stopped, so it has no figure. Every finished route has no overused
wire. The routed frequencies in MHz are listed below.

| Clock | Target | d06d512 seed 1 | seed 3 | seed 4 | 31468c0 seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| core_clk | 120 | 96.8 | 97.2 | 96.1 | 101.1 | 90.7 | 95.1 |
| eth_tx_clk | 125 | 102.4 | 111.6 | 95.9 | 113.4 | 114.2 | 130.4 |
| eth_rxc | 125 | 120.8 | 141.7 | 138.2 | 136.2 | 143.3 | 154.1 |
| linka_sclk | 100 | 123.5 | 120.3 | 120.2 | 135.3 | 134.9 | 133.1 |
| linkb_sclk | 100 | 126.3 | 137.0 | 138.1 | 131.2 | 111.6 | 127.8 |
| out_sclk | 100 | 134.7 | 123.4 | 121.7 | 130.9 | 130.8 | 132.5 |
| Router2 iterations | | 83 | 70 | 109 | 53 | 57 | 76 |
| Run time (s) | | 2,155 | 2,148 | 2,290 | 2,171 | 2,129 | 2,224 |

Packed, d06d512 takes 55,141 TRELLIS_COMB (65 %) and 49,148 TRELLIS_FF,
and 31468c0 55,953 and 49,342. eth_tx meets 125 MHz for the first time, on
seed 4 of 31468c0, and eth_rxc is met on every seed of 31468c0. core_clk
is no better. On every seed of 31468c0 its worst path is the same one:
the core registers' `dup_shared` field reaches the duplicate filters of
both chains through the register unit's read decode, so the register sits
about 45 rows from the chains (1.84 ns of logic, 8.06 to 9.19 ns of
route).

```
routing 2.96 6.95 Net regs.dup_shared_LUT4_Z_D[1] (59,26) ->
routing 0.50 7.63 Net dup_shared[1] (60,73) ->
routing 1.24 9.06 Net chain_b.duplicates.shared_enough_LUT4_C_Z[1] (60,73) ->
1.84 ns logic, 9.19 ns routing
```

The fix is a registered copy of `dup_shared` in each duplicate filter, as
the selector already has for its score settings.

## 11. Commit d2e1302

Commit d2e1302 gives each duplicate filter its own registered copy of
`dup_shared` and keeps the units whole in synthesis as 31468c0 does
(40,093 LUT4, 4,971 CCU2C, 49,352 flip-flops, 123 DP16KD, 80 MULT18X18D;
packed 55,982 TRELLIS_COMB, 66 %, and 49,350 TRELLIS_FF). It also holds
the DAQ sender change of commit c998b26, which tests the host address in
the LOAD state. Seeds 1 to 3 routed with no overused wire. Seed 4 stayed in
placement for over 50 minutes, as seed 2 of section 10 did, and was
stopped. The routed frequencies in MHz are listed below.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 120 | 102.7 | 88.2 | 105.0 |
| eth_tx_clk | 125 | 86.5 | 82.5 | 79.2 |
| eth_rxc | 125 | 128.7 | 141.0 | 149.2 |
| linka_sclk | 100 | 145.4 | 139.1 | 128.4 |
| linkb_sclk | 100 | 140.2 | 143.2 | 136.9 |
| out_sclk | 100 | 142.2 | 132.6 | 135.2 |
| Router2 iterations | | 47 | 102 | 65 |
| Run time (s) | | 2,295 | 2,424 | 2,295 |

The `dup_shared` path of section 10 is gone, and core_clk reaches
105.0 MHz, the best figure so far, still 15 MHz short. Its worst paths are
now the trigger-control command bit from its I/O register on the left edge
to the slot timer in the middle of the die (5.59 ns of route, seed 1) and
link B's read strobe through the spy memories' capture decode (seed 3).
eth_tx fell to 79.2 to 86.5 MHz, and on every seed its path starts at the
DAQ sender's host address copy: the LOAD-state test of commit c998b26 put
a 32-bit compare in front of the FIFO pop, which runs to the DAQ FIFO in
the lower EBR row.

```
clk-to-q 0.40 0.40 ethernet.request.daq_sender.daq_ip_TRELLIS_FF_Q_8.Q
routing 2.22 2.62 ethernet.daq_ip[8] (89,8) ->
routing 3.26 9.74 ethernet.frame.transmit.entry_done_..._LUT4
routing 2.71 12.63 ethernet.request.daq_sender.fifo_pop_..._LUT4_C_Z (87,69) ->
```

Commit 9d702af loads the host fields one cycle earlier and folds the
address test into the registered discard flag of the last settle cycle, so
the compare ends at a local register. The crossing check by signal passes
on seeds 1 and 2 of d2e1302 (991 cross-domain endpoints each) and fails
one row on seed 3: the core reset reaches `bc_toggle` in 4.13 ns against
its 3.5 ns bound.

## 12. Commit 9d702af

Commit 9d702af folds the DAQ sender's host address test into the
registered discard flag (40,103 LUT4, 4,965 CCU2C, 49,352 flip-flops,
123 DP16KD, 80 MULT18X18D; packed 55,972 TRELLIS_COMB, 66 %). Seeds 1, 3
and 4 routed with no overused wire. Seed 2 stayed in placement for over
30 minutes and was stopped. The routed frequencies in MHz are listed
below, and `full-pnr-9d702af-placement.png` shows seed 1.

| Clock | Target | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 120 | 111.3 | 95.9 | 100.7 |
| eth_tx_clk | 125 | 116.8 | 119.2 | 102.6 |
| eth_rxc | 125 | 142.3 | 147.4 | 151.8 |
| linka_sclk | 100 | 132.3 | 136.2 | 145.2 |
| linkb_sclk | 100 | 143.2 | 119.1 | 136.4 |
| out_sclk | 100 | 143.3 | 137.1 | 131.1 |
| Router2 iterations | | 54 | 65 | 72 |
| Run time (s) | | 2,295 | 1,835 | 1,787 |

core_clk reaches 111.3 MHz, the best figure so far, and eth_tx 116.8 to
119.2 MHz on two seeds; both still miss. The DAQ sender path of section 11
is gone. The worst core path of seed 1 is link B's read strobe through the
spy memories' capture decode into the capture state (1.29 ns of logic and
7.7 ns of route), and the worst eth_tx path of seed 4 is the reply queue's
take logic, with two routes of 3.9 and 3.7 ns. Hold is met on all 10
clocks of every seed with the common path credited. The crossing check by
signal reports on every seed one capture of link A's status synchroniser
whose launch register synthesis named `adopt_now`, which no pattern
matches, and on seed 1 JRSTN into the JTAG bridge at 8.44 ns against
8.0 ns.

## 13. Commit 1bb0a8e, packed

`make full` now packs every routed seed with ecppack, runs the hold check
on its SDF and judges the seeds with `scripts/check_release.py`. Before
this, the recipe ignored the exit status of every seed and returned 0 even
when `flow/pnr.sh` failed on all four, no step ran ecppack on `ltf_top`,
and no multiboot image was built from a real bitstream.

The netlist of commit 1bb0a8e (the core running-state change) was placed
and routed on seed 1 alone with `make full SEEDS=1`. nextpnr exited 1
after 845 s, and its only errors were the two missed clocks, so the run
counts as routed. ecppack packed the configuration, and the hold check
ran. An earlier run of the same netlist and seed, before the flow packed,
took 769 s and gave the same figures. The routed frequencies in MHz are
listed below.

| Clock | Target | Seed 1 |
|---|---|---|
| core_clk | 120 | 108.48 |
| eth_tx_clk | 125 | 102.99 |
| eth_rxc | 125 | 143.93 |
| linka_sclk | 100 | 136.26 |
| linkb_sclk | 100 | 127.60 |
| out_sclk | 100 | 127.98 |
| jtag.jtck | 12 | 156.91 |
| osc_clk | 2.42 | 114.80 |
| bc_clk | 40 | 1,154.73 |

Packed, the design takes 55,969 TRELLIS_COMB (66 %), 49,350 TRELLIS_FF,
586 TRELLIS_RAMW, 123 DP16KD and 80 MULT18X18D. Hold is met on all 10
clocks with the common path credited (worst 0.359 ns), and JTCK has
-0.131 ns without that credit. The bitstream is 2,212,839 bytes: 13,294
configuration frames and the contents of the 123 DP16KD. The release
check fails, as it must with one seed and two missed clocks:

```
1     $glbnet$core_clk                      120.00 MHz    108.48 MHz  FAIL
1     $glbnet$eth_tx_clk                    125.00 MHz    102.99 MHz  FAIL
1     hold, 10 clocks                         0.000 ns      0.359 ns  PASS
1     bitstream                                            2212839 B  PASS
release: FAIL, 1 seeds given, a release needs the committed seed and 3 others; the committed seed 1 fails; no other seed passes
multiboot: FAIL, exit 1, see build/full-multiboot.log
```

The recipe before and after the change is compared below. The stub case
ran in a copy of the tree whose `flow/synth.sh` exits 0 and whose
`flow/pnr.sh` exits 1 for every seed.

| Case | Before | After |
|---|---|---|
| `flow/pnr.sh` exits 1 on seeds 1 to 4 | `make full` exits 0 | release FAIL on every seed ("no status.txt"), multiboot FAIL, `make full` exits 2 |
| Seed 1 of 1bb0a8e, two clocks missed | exit status ignored, no bitstream | clocks, hold and bitstream judged, release FAIL, `make full` exits 2 |
| nextpnr stopped by a 20 s `PNR_TIME_LIMIT` (seed 5) | no limit | "stopped at the time limit of 20 s" |

The multiboot step fails because the bitstream does not fit the field
region (`runs/multiboot-layout.md`, section 6). Seeds 2 to 4 were not run
on this commit, and the crossing check was not run on it.

## 14. Commit 56d356a, the placer loop and fixed hard sites

Commit 56d356a carries the fixes of the running state, the held selection
writes, the join on fresh reads, the sync-word and error-order rules, the
duplicate counter, the register ranges and the 3 MiB flash map. Its
netlist was first placed with `FLOORPLAN=1` (multipliers and block RAMs
held in regions) on seeds 1 to 4. Seed 3 finished in 937 s. Seeds 1, 2 and
4 stopped logging in the annealing pass that follows the static placer, at
iteration 10, 5 and 5, and used a core each for 40 minutes more without a
line, so they were killed. A rerun of those seeds with
`--parallel-refine` stopped at the same iterations with the same
wirelength.

The annealing pass draws a random site for a cell held in a region from a
window around its position clamped into the region, and it retries until
it finds one, with no limit. A cell that no window can serve keeps it
there for ever. A cell on a fixed site is never drawn. `flow/floorplan.py`
therefore gained `FLOORPLAN=3`, now the default, which puts every
multiplier and block RAM on the site listed for it in
`flow/hard_sites.txt`. The list was generated by `scripts/hard_sites.py`
from the routed JSON of seed 3 above. A first try that filled each region's
sites in column order, with no list, also finished on every seed but
routed worse (core_clk 100.8, 88.3 and 87.1 MHz on seeds 1, 3 and 4, and
linka_sclk 85.8 and 82.0 MHz on seeds 3 and 4).

| Run on 56d356a | Seeds finished | core_clk, MHz | eth_tx_clk, MHz |
|---|---|---|---|
| `FLOORPLAN=1` | 3 only | 102.4 | 107.0 |
| `FLOORPLAN=3`, sites in column order | 1, 3, 4 (2 not kept) | 100.8, 88.3, 87.1 | 124.3, met, 118.8 |
| `FLOORPLAN=3`, sites of `flow/hard_sites.txt` | 1 to 4 | 91.4, 99.9, 104.0, 100.5 | 125.6, 131.5, 128.5, 126.9 |

## 15. Release run of commit ff486d5

`make full` ran on a fresh checkout of commit ff486d5 (RTL of 56d356a,
`FLOORPLAN=3`) with an empty `build/`. Synthesis took 238 s and each seed
11 to 12 minutes side by side, and every seed was packed. The routed
frequencies in MHz are listed below. They equal those of the third row
above, because the netlist and options are the same.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 120 | 91.35 | 99.87 | 103.95 | 100.48 |
| eth_tx_clk | 125 | 125.64 | 131.51 | 128.47 | 126.86 |
| eth_rxc | 125 | 133.17 | 130.75 | 143.70 | 146.76 |
| linka_sclk | 100 | 115.59 | 124.13 | 115.57 | 115.38 |
| linkb_sclk | 100 | 118.72 | 117.51 | 126.18 | 104.17 |
| out_sclk | 100 | 142.33 | 120.47 | 146.13 | 123.02 |

osc_clk, jtag.jtck and bc_clk pass on every seed by a wide margin. Hold is
met on all 10 clocks of every seed with the common clock path credited
(worst 0.317 ns, eth_tx on seed 4), and JTCK has -0.058 to -0.132 ns
without that credit. Packed, seed 1 takes 56,142 TRELLIS_COMB (67 %),
49,408 TRELLIS_FF, 586 TRELLIS_RAMW, 123 DP16KD and 80 MULT18X18D. The
bitstream is 2,212,839 bytes on every seed, and the multiboot image of
seed 1 was built and passed its layout check.

```
seed 1: FAIL  $glbnet$core_clk: 91.35 MHz against 120.00 MHz
seed 2: FAIL  $glbnet$core_clk: 99.87 MHz against 120.00 MHz
seed 3: FAIL  $glbnet$core_clk: 103.95 MHz against 120.00 MHz
seed 4: FAIL  $glbnet$core_clk: 100.48 MHz against 120.00 MHz
release: FAIL, the committed seed 1 fails; no other seed passes
multiboot: PASS, image of seed 1 built and its layout checked
```

The worst core_clk paths are listed below. Two of them start in logic
that this commit added to the decision unit: the armed-run flop, which
drives the synchronous reset of the frame bits across 5.8 ns of route,
and the duplicate counter, placed 3 ns away from its slot tap.

| Seed | Worst path | Route |
|---|---|---|
| 1 | `decision.run_armed` into the frame bits' reset | 9.90 of 10.95 ns |
| 2 | slot tap 3 cycle count into the duplicate counter | 8.90 of 10.01 ns |
| 3 | slot tap 2 resync through link B's read strobe into the spy capture | 8.32 of 9.62 ns |
| 4 | chain B selector record into the duplicate filter's stub compare | 8.84 of 9.95 ns |

## 16. Core clock paths of the running state and after

The release run of section 15 put two paths of the running-state change
set among the worst: the decision unit's armed-run flop into the
synchronous reset of the frame bits, and the duplicate counter's enable
decoded from a distant slot tap. `scripts/setup_paths.py` lists the worst
endpoints of one clock from the routed SDF (its worst path equals
nextpnr's critical path on all four seeds of section 15), so every
recurring path of a run was visible at once, not one a run. Over the four
seeds of section 15 the recurring stems were the frame bits, the
decision unit's counters, the spy capture word select, the duplicate
filter's stub compare, the row units' role list, the bus error OR, the
decision history address, the engine's coefficient strobes and the
trigger-control command into the slot timer.

The mends were laid out in three full runs on this netlist family, with
the hard sites of `flow/hard_sites.txt` unchanged (every multiplier and
block RAM name of the new netlists is in the list). The core_clk Fmax in
MHz is listed below.

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| Section 15 | 56d356a | 91.35 | 99.87 | 103.95 | 100.48 | | |
| 1 | 69fbafc | 95.55 | 105.69 | 103.39 | 99.84 | 102.97 | 101.95 |
| 2 | eeca9b6 | 105.00 | 103.20 | 105.76 | 104.71 | 102.47 | 105.81 |
| 3 | 6a5e78e | 100.32 | 112.65 | 115.22 | 108.41 | | |
| 4 | 8ec9cb8 | 107.42 | 113.56 | 104.74 | 104.77 | | |
| 5 | 76f6d94 | 99.74 | 105.32 | 97.56 | 105.37 | 98.50 | 107.77 |
| 6 | 172dc84 | 108.50 | 100.45 | 105.35 | 99.56 | 90.65 | 99.12 |

Run 1 carries the decision unit's frame-type copies and registered
counter events, the registered late base and history offset, the held
cut-field decode, the duplicate filter's local record copy, the row
units' reset kept off their issue registers, the engine's registered RAM
strobe flags and the registered unit bus errors. Run 2 adds the slot
timer's registered resync command and the residual unit's read answer
without the request decode; its row units picked each role through a
48-to-1 select (eight LUT levels on seeds 1, 5 and 6), and that netlist
failed the fit engine testbench, so run 2 gives timing only. Run 3 has
the row units decode the hit map with `start_next` and load the role list
from a copy of the role table taken with it, and the invpt start value
registered a cycle ahead of the accumulator. Its seed 3 reaches 115.22
MHz, above the 111.3 MHz of commit 9d702af.

The worst endpoints of run 3 were the spy capture word select (all four
seeds, -0.35 to -1.64 ns against 8.33 ns), the playback payload into the
link receivers' CRC terms (seed 1, -1.22 ns), the registered resync
command into the slot taps through the grid decode (seed 2, -0.54 ns), the
cut limits into the decision unit's compare (seed 4, -0.76 ns) and the
chi-square square of a row unit (seed 3, -0.32 ns). eth_tx_clk missed
125 MHz on seeds 2 and 4 of run 3 (122.74 and 119.20 MHz) and on four of
six seeds of run 1. Its worst path on those seeds runs through three
LUTs of the Ethernet transmit side with 7.1 to 7.5 ns of route, so the
eth_tx logic is spread over the die on those placements; on 56d356a all
four seeds met 125 MHz.

Run 4 adds the slot timer's armed flags cleared by the resync command
itself, the cut limits registered twice and compared in cycles 2 to 9, and
the register block's cut fields picked in the answer mux. Its worst
endpoints were again the spy capture word select (seeds 1 and 4, -0.98 and
-1.21 ns), the playback payload into link A's CRC terms (seed 3, -1.21 ns),
the duplicate filter's track word enable from its slot tap (seed 3,
-0.74 ns), the cut multiplier write (seed 3, -0.65 ns) and the cut select
round trip between the decision unit and the register block (seed 2,
-0.44 ns). Seed 2 reached 113.56 MHz, but eth_rxc missed 125 MHz on it
(123.29 MHz).

Run 5 adds the spy memory with every input registered beside it (run
record "Spy memories: registered inputs out of context"), the link
receiver's read cycle decoded a cycle ahead and its judgement regrouped,
and the mends of the run 4 paths (the duplicate filter's track word from
registered slot-end copies, the cut multiplier and written flags from a
one-hot decoded when the write is held, the engine's RAM strobes without
the engine reset, the row step from a registered last-beat flag and the
cut select registered beside the cut table). It fell to 97.6 to
107.8 MHz. The worst endpoints of four of its six seeds were inside the
new spy memory, its capture word loaded from the burst state through three
or four LUTs across the EBR row (-0.95 to -1.92 ns), and the residual
unit's kphi address copies into the table read (seeds 1, 4 and 5, -0.96 to
-1.69 ns). The spy memory therefore went back to its earlier form
(commit 172dc84).

Run 6, with the spy memory of run 4 and everything else of run 5, reached
90.7 to 108.5 MHz. Runs 4 to 6 thus gave no seed above the 115.22 MHz of
run 3 while each removed the worst paths of the run before, so the
placement moved more than the mends gained. The tree went back to the RTL
of run 3 (commit 1e7f1b4), and seed 3, its best seed, became the committed
seed.

## 17. Release run of commit 43e2fa3

`make full` ran on commit 43e2fa3, which carries the RTL of run 3
(6a5e78e) and sets the committed seed to 3. Synthesis gives 40,194 LUT4,
5,002 CCU2C, 50,719 flip-flops, 123 DP16KD and 80 MULT18X18D, and every
multiplier and block RAM sits on its site of `flow/hard_sites.txt`. The
seeds took 11 to 13 minutes side by side and gave exactly the figures of
run 3, because the netlist and options are the same. The routed
frequencies in MHz are listed below.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 120 | 100.32 | 112.65 | 115.22 | 108.41 |
| eth_tx_clk | 125 | 148.43 | 122.74 | 131.30 | 119.20 |
| eth_rxc | 125 | 130.34 | 137.14 | 141.68 | 135.34 |
| linka_sclk | 100 | 113.53 | 116.36 | 117.32 | 117.10 |
| linkb_sclk | 100 | 112.63 | 122.71 | 111.50 | 116.37 |
| out_sclk | 100 | 139.00 | 133.56 | 132.07 | 125.98 |

Against section 15 (commit ff486d5, 91.35, 99.87, 103.95 and 100.48 MHz)
core_clk gains 9.0, 12.8, 11.3 and 7.9 MHz on seeds 1 to 4, and seed 3
passes the 111.3 MHz of commit 9d702af. eth_tx_clk misses 125 MHz on seeds
2 and 4, where section 15 met it on all four. On the committed seed 3
every clock but core_clk meets its target. Hold is met on all 10 clocks of
every seed with the common clock path credited (worst 0.317 ns). Packed,
seed 3 takes 56,153 TRELLIS_COMB (67 %), 50,717 TRELLIS_FF, 586
TRELLIS_RAMW, 123 DP16KD and 80 MULT18X18D. The bitstream is 2,212,839
bytes, and the multiboot image of seed 3 was built and passed its layout
check. `full-pnr-6a5e78e-placement.png` shows seed 3.

```
seed 3: FAIL  $glbnet$core_clk: 115.22 MHz against 120.00 MHz
release: FAIL, the committed seed 3 fails; no other seed passes
multiboot: PASS, image of seed 3 built and its layout checked
```

The worst core_clk endpoints of each seed, from `scripts/setup_paths.py`,
are listed below with their slack against 8.33 ns.

| Seed | Worst endpoints | Slack, ns |
|---|---|---|
| 1 | spy capture word select from the spy's bus tap; playback payload into link B's CRC terms | -1.64, -1.22 |
| 2 | registered resync command of the slot timer into the slot taps through the grid decode; row unit role list from its beat | -0.54, -0.32 |
| 3 | spy capture word select from the spy bus state; chi-square square of a chain B row unit | -0.35, -0.32 |
| 4 | spy capture word select from a slot tap's resync; cut limits into the decision unit's compare | -0.89, -0.76 |

No worst endpoint starts in the decision unit's frame-type copies or
counters. The worst endpoint of seed 2 starts in the slot timer's
registered resync command, added here, whose flag also masks the armed
flags in the grid decode; run 4 moved it off that decode, but that RTL was
taken back with the rest of runs 4 to 6.

## 18. Slot timer command, cut select, role copies and link receiver

The change set laid out in this section was aimed at the worst core_clk
paths of section 17 that start in logic of the running-state mends, and
at the two units that fell below 160 MHz out of context. The slot timer
clears its armed flags with the registered resync command at their D
input, so the command no longer masks the grid decode (seed 2 of section
17). The register block registers the cut select and the cut limits
beside its table, and the decision unit compares in cycles 3 to 10 (seed
4). Its bus read keeps the cut table off the decode
(`runs/core-settings-ooc.md`, sections 5 and 6). Each row unit takes the
role table through its own register, so its role list is loaded beside
the unit (seed 4 of run A below had the role list of a chain B unit at X
18 to 102 for a unit at X 115, with 9.79 ns of route). The link receiver
computes the playback
CRC syndrome in one XOR row per bit, reads the slot buffer in column
groups with their own entry copies and loads `rd_payload` from copies of
its controls (`runs/link-timing-ooc.md`, section 8). A capture pick of
the spy memory from the burst state was laid out in run B and taken back
(`runs/spy-timing-ooc.md`, section 8).

Every netlist kept every multiplier and block RAM on its site of
`flow/hard_sites.txt` (203 cells, none held in a region). The core_clk
Fmax in MHz is listed below. Run A is commit 2f6979b (slot timer and cut
limits), run B commit 0afcd8b (run A with the register block, the spy
capture pick and the role copies), and run C commit bfa2b6a (run B with
the link receiver and the cut select register, and without the spy
capture pick). Seed 6 of run B was stopped at router iteration 312 with
its overuse rising.

| Run | Commit | Seeds | core_clk by seed | eth_tx_clk misses 125 MHz on |
|---|---|---|---|---|
| Section 17 | 43e2fa3 | 1 to 4 | 100.32, 112.65, 115.22, 108.41 | seeds 2 and 4 |
| A | 2f6979b | 1 to 4 | 102.17, 111.01, 106.41, 90.83 | seed 2 (112.38) |
| B | 0afcd8b | 1 to 5 | 103.17, 96.02, 93.37, 105.56, 90.57 | seeds 1, 2 and 4 |
| C | bfa2b6a | 1 to 8 | 97.24, 107.70, 103.75, 94.46, 93.77, 108.67, 105.82, 95.96 | seeds 1, 2, 3, 5 and 6 |
| C | bfa2b6a | 9 to 16 | 98.93, 79.69, 90.32, 93.35, 101.27, 107.41, 94.14, 88.32 | every seed but 10 |

No seed of runs A to C reaches the 111.3 MHz of commit 9d702af, let alone
the 115.22 MHz of section 17. Over its 16 seeds run C averages 97.6 MHz
against 109.2 MHz for the four seeds of section 17. Run C has 40,271
LUT4, 5,027 CCU2C and 53,049 flip-flops, against 40,194, 5,002 and 50,719
in section 17; the role copies account for 1,728 of the new flip-flops.
Seed 2 of run B also missed eth_rxc (94.36 MHz), and seeds 6, 9 and 12 of
run C are below 125 MHz on eth_rxc as well. Hold is met on all 10 clocks
of every routed seed (worst 0.317 ns).

The worst core_clk endpoints, from `scripts/setup_paths.py`, moved as
follows.

| Stem | Section 17 | Run A | Run B | Run C |
|---|---|---|---|---|
| Slot timer command into the grid decode | seed 2 | none | none | none |
| Cut select into the limits | seed 4 | none | seed 4 (`limits_read`) | none |
| Role list of a row unit | none | seeds 2, 3, 4 (-0.31 to -2.68 ns) | seed 5 (-0.09 ns) | seeds 2 and 6 (-0.95 and -0.44 ns) |
| Spy capture word select | seeds 1, 3, 4 | seeds 1, 2, 4 | seeds 1, 2, 5 (the new pick) | seeds 3, 4, 5, 6, 9, 11, 13, 16 |
| Playback payload into a link receiver's CRC | seed 1 | none in the worst five | every seed | among the three worst of 14 of 16 seeds, the worst of seeds 4, 8, 10, 11, 12, 14, 15 and 16 (-0.98 to -4.22 ns) |
| Start copy of a chain, into it or into its row units | none | none | seed 5 | seeds 1, 7, 9, 12 |

The mends took their own paths off the list: no worst endpoint of runs A
to C starts in the slot timer's command register or the frame-type
copies, and the cut select left it once registered beside the table. The
role copies moved the role list from the worst endpoint of seed 4 (-2.68
ns) to at most -0.95 ns. The link receiver of section 8 of its out-of-context
record computes the whole playback syndrome in the read cycle, one XOR
row of about 144 inputs per bit in four to eight LUT levels, straight from
`pb_payload` of the spy memory in the middle of the die. Out of context
its port register sits beside it, but in the whole design that row is the
worst core_clk path of half the seeds of run C, 10.4 ns on seed 8 and
12.5 ns on seed 10. The syndrome cannot start from a local copy of the
payload, because with C = 0 the read falls in cycle 0, the cycle after the
payload is loaded. eth_tx_clk fails on most seeds of run C at the DAQ
FIFO's head register, whose enable comes from the Ethernet transmitter's
pop through three LUTs with 5.7 ns of route (seed 5, -0.68 ns).

To see what the fixed sites cost, the netlist of run B was placed on
seeds 1 to 3 with no floorplan at all (`FLOORPLAN=0`) beside run B. The
placer's core_clk estimate was 71.7, 70.1 and 80.6 MHz, against 88.6,
84.9 and 85.8 MHz with the fixed sites on the same seeds, and the placed
wirelength 607,943, 632,980 and 554,062 against 500,269, 502,813 and
497,605. None of the three finished routing in the 4,800 s allowed: router2
still had 35,001, 19,434 and 11,102 overused wires at iterations 21, 12
and 29, where every run with the fixed sites routed. The fixed sites
therefore do not cost the core clock on these netlists; the free placement
is worse in every figure.

## 19. Release run of commit 2d94aab

Because no seed of runs A to C came near section 17, the tree keeps the
RTL of 6a5e78e with the slot timer change alone (commit 2d94aab), the one
mend whose path was on a worst list of section 17, and `make full
SEEDS="1 2 3 4 5 6 7 8"` ran on it (run D). Synthesis gives 40,192 LUT4,
5,002 CCU2C, 50,719 flip-flops, 123 DP16KD and 80 MULT18X18D, and every
multiplier and block RAM sits on its listed site. The routed frequencies
in MHz are listed below.

| Clock | Target | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 120 | 108.96 | 101.61 | 102.97 | 94.23 | 82.73 | 111.96 | 99.63 | 115.77 |
| eth_tx_clk | 125 | 134.48 | 108.87 | 128.95 | 130.43 | 123.50 | 126.06 | 128.35 | 127.55 |
| eth_rxc | 125 | 133.07 | 142.09 | 140.10 | 134.79 | 125.79 | 142.69 | 137.89 | 137.21 |
| linka_sclk | 100 | 126.58 | 120.37 | 101.00 | 116.29 | 106.16 | 109.64 | 108.93 | 119.93 |
| linkb_sclk | 100 | 120.50 | 125.39 | 118.16 | 119.89 | 115.97 | 118.34 | 115.61 | 120.34 |
| out_sclk | 100 | 127.98 | 118.32 | 127.42 | 140.06 | 112.36 | 125.03 | 134.23 | 123.55 |

Seed 8 reaches 115.77 MHz, the best core_clk figure of any run, and meets
every other clock, so it became the committed seed (`flow/committed_seed`).
Seed 6 also passes 111.3 MHz. eth_tx_clk misses on seeds 2 and 5. Hold is
met on all 10 clocks of every seed (worst 0.263 ns). Packed, seed 8 takes
56,151 TRELLIS_COMB (67 %) and 50,717 TRELLIS_FF, and the multiboot image
of seed 8 was built and passed its layout check.
`full-pnr-2d94aab-placement.png` shows seed 8.

```
seed 8: FAIL  $glbnet$core_clk: 115.77 MHz against 120.00 MHz
release: FAIL, the committed seed 8 fails; no other seed passes
multiboot: PASS, image of seed 8 built and its layout checked
```

The worst core_clk endpoints of seed 8, with their slack against
8.33 ns, are the cut limits of the decision unit from the cut select of
its slot tap through the register block's table (-0.31 ns), a row unit's
role list from its beat (-0.27 ns) and the slot timer's next cycle and
`resync_soon` from the trigger-control pin register (-0.04 ns). None starts
in the slot timer's command register or in the frame-type copies and
counters of the decision unit. The first two are the paths that the cut
select register and the role copies of runs B and C took off the list. The
crossing check by signal on seed 8 fails only at the unlisted capture of
link B's status synchroniser (2.46 ns), as on 43e2fa3.

## 20. Not done

core_clk misses 120 MHz on every seed of every run (best 115.77 MHz, seed 8
of commit 2d94aab). eth_tx_clk misses 125 MHz on seeds 2 and 5 of that run
and on most seeds of run C. The placement varies by more than any one mend
gains: the five netlists of sections 17 to 19 spread over 79.7 to 115.8 MHz,
and the worst stems move between the spy capture pick, the link receivers'
playback CRC, the row units' role lists and the start copies. The fixed
hard sites come from one placement of one netlist, so a netlist whose
multiplier and block RAM names change falls back to regions for those
cells, with the loop of section 14 possible again. Hold is checked from
the routed SDF (`runs/hold-check.md`) and the crossings by signal
(`runs/crossing-check.md`), and both checks rest on nextpnr's own delays.
