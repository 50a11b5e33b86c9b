# Fit engine out-of-context run

## 1. Setup

One fit engine (`fit_engine`, RTL in `rtl/fit/`) was synthesized and
routed alone by `flow/ooc_fit.sh`. Yosys 0.69 ran
`synth_ecp5 -top fit_engine -nodsp -nowidelut`, and nextpnr-ecp5 0.11.1
ran once per seed with the command below, seeds 1, 2 and 3 side by side on
one core each.

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq 160 --seed N --threads 1 --json fit_engine.json --report report_N.json
```

The 160 MHz target is a third above the 120 MHz core clock, as the
architecture asks of every unit timed alone (Architecture, section 8). No
allow-fail option was used. `-nodsp` keeps Yosys from mapping the LUT
squarers to multipliers, so the 40 MULT18X18D are the ones instantiated in
`rtl/fit/mult18.v`.

## 2. Result

The final run gave the utilisation below, identical on all three seeds.
The customer estimate is about 12,500 LUT4 per engine.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 8,995 | 83,640 | 11 % |
| TRELLIS_FF | 7,924 | 83,640 | 9 % |
| DP16KD | 40 | 208 | 19 % |
| MULT18X18D | 40 | 156 | 26 % |

Yosys reported 5,987 LUT4 and 1,257 CCU2C before packing.

Every seed met 160 MHz, as listed below. The times are wall-clock times of
nextpnr while the three seeds shared the machine.

| Seed | Fmax (MHz) | Worst path (ns) | Placement (s) | Routing (s) | nextpnr wall time |
|---|---|---|---|---|---|
| 1 | 180.7 | 5.53 | 78 | 157 | 5 min 30 s |
| 2 | 180.1 | 5.55 | 74 | 97 | 4 min 26 s |
| 3 | 171.6 | 5.83 | 59 | 89 | 4 min 3 s |

Yosys took 1 min 20 s, and the whole script 6 min 50 s.

The worst paths of the final run are given below, one per seed.

```
seed 1  clk-to-q  4.26  4.26 Source row[0].row_unit.multiply[3].coefficients.memory.0.0.DOB10
        routing   1.27  5.53 Sink   row[0].row_unit.multiply[3].word_held_TRELLIS_FF_Q_10.M
seed 2  clk-to-q  0.40  0.40 Source row[4].row_unit.bad_words_TRELLIS_FF_Q_1.Q
        1.82 ns logic, 3.73 ns routing, Sink bad_total_TRELLIS_FF_Q_5.DI
seed 3  clk-to-q  0.40  0.40 Source row[2].row_unit.bad_words_TRELLIS_FF_Q_1.Q
        1.88 ns logic, 3.95 ns routing, Sink bad_total_TRELLIS_FF_Q_5.DI
```

The first is the unregistered EBR output (4.26 ns) into its fabric copy.
Only the EBR output register could shorten it, and Yosys does not use that
register for an inferred RAM. The other two are the sum of the eight
per-unit parity counts, with about 0.4 ns of slack at 160 MHz.

## 3. Closure

The first routing of the engine failed on every seed:

```
Warning: Failed to find a route for arc 569 of net $PACKER_GND_NET.
ERROR: Routing design failed.
```

The MULT18X18D wrapper tied the cascade inputs (SRIA, SRIB) and the unused
CLK, CE and RST pins to constants, and the cascade pins have no route from
the fabric. These pins are now left open. A single registered multiplier
routed after the change.

The second run (seed 1 only) reached 139.5 MHz. Every failing path went
from a coefficient RAM straight into the A register of its multiplier. The
EBR output without its own register takes 4.26 ns, and the EBR and DSP rows
are about 12 rows apart:

```
clk-to-q  4.26  4.26 Source row[1]...coefficients.memory.0.0.DOB5
routing   2.87  7.13 Net row[1]...word[5] (73,22) -> (105,34)
setup     0.04  7.17 Sink row[1]...product_unit.multiplier.A5
```

The RAM word and the residual are now registered in the fabric before the
multiplier. To keep `fit_done` in cycle 36 the units are configured from the
candidate inputs in the start cycle, which removed one cycle in front.

The third run reached 156.1, 162.4 and 151.5 MHz. The worst paths now ran
from the second RAM port, used for read-back, into its own fabric copy,
placed up to 33 tiles away (4.10 ns clock to output, 2.31 to 2.50 ns
routing). Read-back now goes through the fit port and its fabric copy,
with the EBR output reset clearing every RAM but the one addressed, so the
second port only writes. In the same step the squarer took a third stage
(its 6 x 6 cross product had reached 6.16 ns) and the separate lane merge
stage was dropped to pay for it.

The fourth run reached 146.5, 144.6 and 143.5 MHz. The lane-map decode
had moved into the output stage and fanned out to all 600 output registers
(1.48 ns logic, 5.35 ns routing). The map is now decoded and registered in
cycle 12, and an idle lane is cleared through the synchronous reset of its
output registers. The fifth run reached 157.3, 166.1 and 166.0 MHz. Seed 1
failed on the single `stage[35]` control net to those reset pins (0.86 ns
logic, 5.49 ns routing). Each lane now has its own load and clear register.

The sixth and seventh runs met 160 MHz on every seed. The seventh (162.0,
173.9 and 176.5 MHz) showed the row saturation as the worst path on seed 1
(6.17 ns, seven LUT levels). The saturation width is now decoded from the
role a cycle earlier, and the 12-bit range test reuses the 13-bit one. The
final run includes this change.

The closure steps are summarised below.

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 | COMB | FF |
|---|---|---|---|---|---|---|
| 1 | First RTL | route failed | route failed | route failed | 9,440 | 8,214 |
| 2 | Cascade pins open | 139.5 | | | 9,440 | 8,214 |
| 3 | RAM output registered in fabric | 156.1 | 162.4 | 151.5 | 9,450 | 8,912 |
| 4 | Read-back through the fit port, three-stage squarer | 146.5 | 144.6 | 143.5 | 9,390 | 7,862 |
| 5 | Lane map registered, idle lanes cleared by reset | 157.3 | 166.1 | 166.0 | 8,997 | 7,905 |
| 6 | Load and clear per lane | 176.3 | 179.2 | 176.5 | 9,031 | 7,913 |
| 7 | Refused coefficient reads answer zero | 162.0 | 173.9 | 176.5 | 9,028 | 7,916 |
| 8 | Saturation width decoded early | 180.7 | 180.1 | 171.6 | 8,995 | 7,924 | |

Fmax is in MHz, COMB and FF are nextpnr's TRELLIS_COMB and TRELLIS_FF.

## 4. File list

`make ooc-fit` stopped in synthesis once the engine instantiated
`fit_tap` and `reset_tap`, because `flow/ooc_fit.sh` read a fixed list of
six files.

```
ERROR: Module `\fit_tap' referenced in module `\fit_engine' in cell `\result[6].lane_control' is not part of the design.
```

The script now reads every file of `rtl/files.f`, as the whole-design
synthesis does, and Yosys keeps the modules under `fit_engine`. On the RTL
of commit 1bb0a8e, `SEEDS=1 make ooc-fit` builds and routes in 164 s and
reaches 185.8 MHz against 160 MHz with 9,055 TRELLIS_COMB, 10,708
TRELLIS_FF, 40 DP16KD and 40 MULT18X18D. Seeds 2 and 3 were not run.

## 5. Not checked

The engine was timed alone, with no I/O, no placement constraints and no
neighbouring logic. The floorplan of the architecture (engine A in the left
half of DSP rows 34 and 58) and the full-device placement were not run.
Only setup paths were read from the reports. `-nowidelut` was used in every
run, and synthesis without it was not compared. The seed 2 router of run 6
needed 1,210 s to clear congestion, against 135 s and 351 s for the other
seeds, and the cause was not studied.
