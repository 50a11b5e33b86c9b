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

## 5. Not done

No run finished routing, so there is no routed Fmax, hold report, clock
crossing delay or bitstream of the whole design. The next steps are to
spread the two engines over both DSP rows (pinning row units 0 to 3 and 4
to 7 to different rows), to replicate the start pulse and reset per row
unit, and to route the fixed netlist on four seeds.
