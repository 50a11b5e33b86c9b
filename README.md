# Level-1 track fitter image

FPGA image of a Level-1 track fitter board on an LFE5U-85F-8BG381. Two
400 Mb/s LVDS links bring track candidates from the pattern-recognition
boards, one per slot of 200 ns. Each link feeds its own chain of link
receiver, residual unit, fit engine (seven lanes, 40 MULT18X18D, 40
coefficient RAMs), best-fit selector and duplicate filter. The chains meet
in the decision unit, which applies eight programmable cuts and builds the
320-bit output frame that goes to the global trigger at a fixed latency.

The design is described in `doc/`:

| Document | Content |
|---|---|
| `doc/specification.rst` | Formats, fit arithmetic, lane map, timing, latency budget, resets, link rejoin, output strobe, DAQ, Ethernet and flash |
| `doc/interface.rst` | Ports, register map, frames, commands and datagrams as seen from outside |
| `doc/pins.rst` | Pin and bank plan with the I/O timing budgets |
| `doc/clocks.rst` | Clocks, PLL settings, resets and clock crossings |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `doc/test_plan.rst` | Named tests and their pass criteria |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | Verilog of the image; `rtl/files.f` lists the synthesis files of `ltf_top` |
| `sim/ecp5/` | Behavioural models of the ECP5 primitives the RTL instantiates |
| `model/ltf/` | Python integer model, coefficient builder and test-vector writer |
| `tests/model/` | pytest suite of the model, written from the specification |
| `tests/prim/` | Tests of the primitive models and I/O cells |
| `tb/` | Unit testbenches (`fit`, `link`, `core`, `daq`, `spy`, `flash`, `eth_frame`, `eth_request`), the netlist checks (`netlist`) and the top-level testbench (`top`) |
| `constraints/` | LPF with every port's ball and I/O standard |
| `flow/` | Synthesis, place and route, out-of-context and trial runs |
| `scripts/` | Checks (pins, lint, utilisation, planted faults) and the CI runner |
| `runs/` | Records of the runs that decided something |

## Building and testing

The test command is

    make test

It runs every CI check and ends with a line `N passed, M failed`: tool
presence, the pin check, Verilator lint of the whole design, the model
tests, the smoke test vectors, the primitive tests, the unit testbenches
(the bus arbiter's among them), the DP16KD model test, the self-tests of
the crossing, hold and release checks, the Icarus four-state run, the top-level
smoke test and CI case in Verilator, the planted-fault table, synthesis of
the whole design with Yosys and `nextpnr-ecp5 --pack-only` for the device.
The testbenches run from a pool of five slots beside synthesis. `.ci/run`
installs the FPGA tools from Debian where the machine image lacks them and
the Python packages the checks import (pytest, numpy), and calls
`make test`.

Full-size runs are outside CI:

| Target | Run |
|---|---|
| `make full` | Release run: synthesis, then place and route, ecppack and the hold check on seeds 1 to 4 side by side, the release verdict and the multiboot image of the committed seed |
| `make pnr` | Place and route, ecppack and the hold check on the committed seed alone |
| `make ooc-fit` | One fit engine out of context at 160 MHz, with the files of `rtl/files.f` |
| `make trial-io` | Trial placement of the I/O and clock structure |
| `make multiboot` | Multiboot flash image of the committed seed's bitstream, built with ecpmulti and its layout checked |
| `make crossings` | Routed clock crossings of `make full` checked by signal against the clock and reset plan |
| `make hold` | Hold check of the routed SDF of `make full` |
| `make netlist` | Top-level smoke test on the synthesized netlist |
| `make coverage` | Line coverage of the RTL over the top-level tests |
| `make resolution` | Model resolution and correct-drop run of 100,000 candidates |

Place and route uses the static placer, the floorplan of
`flow/floorplan.py` and router2, with no allow-fail option. The committed
seed is 1, set in `flow/committed_seed`. Seed 1 finished on every netlist
run so far, while seeds 2 and 4 each stayed in the static placer on some of
them. Each seed writes `build/pnr/seedN/` with the report, the SDF, the
bitstream `ltf_top.bit`, the hold result and `status.txt`, which records the
exit status of every step. nextpnr is stopped after `PNR_TIME_LIMIT`
seconds (9,000 by default, `make full PNR_TIME_LIMIT=...`).

`scripts/check_release.py` then judges every seed. A seed passes when its
run finished, every clock of the clock and reset plan, section 8, meets the
target that nextpnr took from the constraints, hold is met on every clock
of its SDF and ecppack packed its configuration. A seed that crashed, was
killed or reached the time limit fails, and so does any missing or
unreadable report, clock or section. `make full` fails unless the committed
seed and at least one other seed pass, with four seeds run, and unless the
multiboot image of the committed seed passes its layout check. It ends by
printing `build/full-summary.txt`, one line per seed and clock.

`flow/ooc_unit.sh TOP FREQ SEED` times one unit alone with a register on
every port, so that paths from its inputs and to its outputs are timed.

Stages are keyed on the content of their inputs, so a fresh checkout with
an old `build/` redoes only what changed.

## Status

Every unit of the board is built and is in the netlist, and every
top-level test of the test plan exists and runs. The present RTL is that
of commit 9d702af, and each figure below names the commit it was made on;
`runs/` holds the records. The core and Ethernet transmit clocks still
miss their targets in the whole design (known issues 1 and 2), so no
bitstream of this state is a release.

A run of `.ci/run` on a clean clone of commit c576a4c (RTL of 9d702af)
with an empty HOME ended with 28 passed, 0 failed and no listed miss in
1,215 s, on a machine busy with place and route and netlist runs. Later
commits change documents and run records only.

| Item | State | Evidence |
|---|---|---|
| Specification, interface, pin, clock and review documents | written, updated for the bus arbiter, the domain resets, the JTAG domain and the crossing list | `doc/` |
| Pin and bank plan | frozen, proved by a trial placement; trigger-control pins captured in their I/O registers | `runs/pin-plan-placement.md`, `runs/tc-pins-iologic.md` |
| Integer model | fit, selection, duplicates, decisions, frames and DAQ records; pytest suite passes | `model/`, `tests/model/` |
| Resolution and correct drop | 1/pT 3.60e-4 /GeV, phi0 81.6 urad, tan lambda 1.55e-3, z0 694 um RMS; correct drop 94.1 % | `runs/model-resolution.md` (100,000 candidates, seed 1) |
| Whole-design place and route | every finished seed routes with no overused wire and meets every clock but core_clk and eth_tx_clk. Commit 9d702af (the present RTL): core_clk 111.3, 95.9 and 100.7 MHz against 120, eth_tx 116.8, 119.2 and 102.6 MHz against 125 (seeds 1, 3 and 4; seed 2 stopped in placement). Commit 31468c0: eth_tx 130.4 MHz on seed 4. Commit 1bb0a8e, seed 1 alone with `make full SEEDS=1`: core_clk 108.5 and eth_tx 103.0 MHz, hold met on all 10 clocks, bitstream packed (2,212,839 bytes), release check FAIL | `runs/full-pnr.md`, sections 10 to 13 |
| Utilisation | commit 9d702af: 40,103 LUT4, 4,965 CCU2C, 49,352 FF, 123 DP16KD, 80 MULT18X18D; packed 55,972 of 83,640 TRELLIS_COMB (66 %) | `runs/full-pnr.md`, section 12 |
| Hold | met on every clock of every seed checked (four of the netlist of 359e461, three each of d06d512, d2e1302 and 9d702af) with common clock path pessimism removed; JTCK fails by up to 128 ps without that credit | `runs/hold-check.md`, `make hold` |
| Clock crossings | checked by signal against the bounds of the clock and reset plan; on commit 9d702af one unlisted endpoint on every seed (a synthesis name) and one row over its bound on seed 1; on d2e1302 seeds 1 and 2 pass (known issue 3) | `runs/crossing-check.md`, `make crossings` |
| Units out of context | residual unit, selector, link receiver, output transmitter, slot timer, registers, decision unit, DAQ builder eth_tx, flash controller, arbiter, Ethernet eth_tx at or above a third over their clocks on seeds 1 to 3; spy memories, Ethernet eth_rx, DAQ builder core clock and the whole fit chain below (known issue 4) | `runs/fit-chain-ooc.md`, `runs/eth-timing-ooc.md`, `runs/core-timing-ooc.md`, `runs/link-timing-ooc.md` |
| Multiboot image and layout check | built with two ecpmulti runs from the real bitstream of seed 1 on the RTL of 1bb0a8e (2,212,839 bytes, 123 DP16KD written) in the 3 MiB regions of the present map; the layout check passes and refuses a golden image at 0x400000. The field image takes 2,213,095 of its 3,145,728 bytes, and one with all 208 DP16KD written would take 2,410,125 | `runs/multiboot-layout.md`, section 7 |
| Unit testbenches | fit, link, core, flash, spy, eth_frame, eth_request, daq, arbiter, primitives and DP16KD model pass | `make unit-test`, CI |
| Top-level tests | every test of the test plan exists and runs; 33 of 34 pass in one run on commit e9c38a7, and `eth_no_ref`, the 34th, passes on 6d85fe7; `resync_tie` passes at four output PLL phases on e3bb918 | `tb/top/README.rst`, sections 13 to 18 |
| Coefficient load over Ethernet | 3,261 words per ms written and 3,445 read back with block transfers (5,120 words per engine, smoke case, commit e9c38a7); a full set of 2 x 16 x 1,704 = 54,528 words takes about 16.7 ms and 15.8 ms at these rates, by extrapolation (known issue 6) | `tb/top/README.rst`, section 1 |
| Line coverage | 99.1 % of the RTL lines over 34 tests on commit e9c38a7 (95.9 % with the constant functions) against 90 % | `make coverage`, `tb/top/README.rst`, section 17 |
| Smoke test on the synthesized netlist | passes on commit 721c08e, the RTL of e9c38a7 (178 passed, 0 failed; 70-minute build) | `make netlist` |
| Four-state run in Icarus | no unknown control output after reset (5 passed, 0 failed), and the planted unknown is caught | `scripts/four_state.sh`, CI |

## Known issues

Each entry says what is missing, failing or unchecked, and why.

1. **core_clk misses 120 MHz in the whole design.** On commit 9d702af it
   reaches 111.3, 95.9 and 100.7 MHz on seeds 1, 3 and 4. Its worst paths
   are link B's read strobe through the spy memories' capture decode (seed
   1) and, on d2e1302, the trigger-control command bit from its I/O register
   at the left edge to the slot timer in the middle of the die (5.59 ns of
   route). Earlier attempts reached 99.5 MHz (commit 28e7d33), 95.8 MHz
   (703c424), 97.2 MHz (d06d512, hand-over registers in the selector and
   residual unit), 101.1 MHz (31468c0, units kept whole in synthesis) and
   105.0 MHz (d2e1302, registered `dup_shared` copies). Each attempt removed
   the worst path it was aimed at, and each left a route of 8 to 9 ns
   between units spread across the die (`runs/full-pnr.md`, sections 7, 8
   and 10 to 12). The target stays 120 MHz and is not met.
2. **eth_tx misses 125 MHz on most seeds.** Commit 31468c0 met it on seed 4
   (130.4 MHz) and reached 113.4 and 114.2 MHz on seeds 1 and 3. Commit
   d2e1302 fell to 79.2 to 86.5 MHz, because the DAQ sender's host address
   test put a 32-bit compare in front of the FIFO pop, and commit 9d702af
   folds that test into a local register. On 9d702af it reaches 116.8, 119.2
   and 102.6 MHz, limited by the reply queue's take logic with two routes of
   about 3.8 ns (`runs/full-pnr.md`, sections 11 and 12).
3. **Timing that no tool checks.** The hold check takes nextpnr's minimum
   delays as its only fast corner, and the SDF gives every primary clock
   network connection 0 ps, so skew on those networks is not seen. JTCK
   meets hold only with the common clock path credited. Nine crossing rows
   are not timed by nextpnr (the PLL lock outputs and the RAM-internal
   crossings of the slot buffer, DAQ FIFO, reply queue and reply buffer),
   and the trigger-control pad-to-register path inside the I/O cell has no
   timing arc. On commit 9d702af the crossing check by signal reports on
   every seed one capture of link A's status synchroniser whose launch
   register synthesis named after other logic, so no pattern matches it, and
   on seed 1 JRSTN into the JTAG bridge at 8.44 ns against 8.0 ns. Seed 3 of
   d2e1302 has the core reset into `bc_toggle` at 4.13 ns against 3.5 ns.
   Earlier netlists missed the slot marker toggle (1.45 and 1.57 ns against
   1.4 ns), the eth_tx reset into the DAQ FIFO write side (7.93 against 7.7
   ns) and JRSTN into the JTAG bridge (8.14 against 8.0 ns), each on one
   seed (`runs/crossing-check.md`). The bounds are not eased. JTCK has no
   FREQUENCY constraint, so nextpnr times it at its 12 MHz default (it
   reaches more than 150 MHz against the 30 MHz TCK limit of the
   specification). The output reset drives STOP and the CLKDIVF reset from
   one net across the die (design review R19, fix not made). The I/O budgets
   of `doc/pins.rst` rest on assumed figures, marked there.
4. **Units below a third of margin out of context.** The spy memories reach
   141.4, 149.0 and 144.5 MHz against 160 MHz, limited by the EBR output
   route (the EBR output register is not inferred by Yosys). The Ethernet
   port's eth_rx reaches 167.1, 148.6 and 162.5 MHz against 166 MHz, and the
   DAQ builder's core clock 157.9, 163.2 and 157.7 MHz against 160 MHz
   (`runs/eth-timing-ooc.md`). The whole fit chain reaches 129.5 MHz on seed
   1 of commit f11f687 and was not run on seeds 2 and 3
   (`runs/fit-chain-ooc.md`, section 5).
5. **Out-of-context figures before the port wrapper.** The fit engine's, the
   output transmitter's and the flash controller's figures were taken before
   `flow/ooc_unit.sh` registered every port.
6. **Top-level tests.** Every test of the test plan exists and runs. On
   commit e9c38a7, 33 of 34 tests passed in one run (`tb/top/README.rst`,
   section 18). `eth_no_ref` failed there on the frame that the output clock
   cuts when it stops with the reference, and passes on commit 6d85fe7,
   where the test lets that frame pass as the reset tests do. The later RTL
   changes (a registered `dup_shared` copy in each duplicate filter and the
   DAQ sender's host test) were followed by the unit testbenches, smoke,
   latency, `daq_rate` and the CI case, not by the whole list. A full
   coefficient set is not loaded in any test, so its load and read-back time
   is extrapolated from the 5,120 words per engine of the smoke case. Not
   built: a loss of link B, a loss at K = 3, an invalid-entry case in
   `dec_miss`, a flash command during an update, and mixed CLKDIVF start
   phases across the links and the output (one phase is set for all three
   dividers). `reset_osc` has no access in the first cycle after the reset,
   because the osc reset drops `eth_rst_n` at once. `reset_eth_rx` and
   `reset_eth_tx` force the domain's reset input, because no pin resets one
   alone. The link resets land early in a slot, so no frame is buffered at
   the reset.
7. **Release checks not made on one commit.** The release checks did not all
   run on one commit: the regression and line coverage on e9c38a7, the
   netlist smoke test on 721c08e (the RTL of e9c38a7), place and route on
   9d702af. The present RTL adds to e9c38a7 a registered `dup_shared` copy
   and the DAQ sender's registered host test, which were followed by the
   unit testbenches, smoke, latency, `daq_rate` and the CI case. No seed
   meets every clock, so no bitstream is a release, and the release runs
   from a clean checkout were not made.
8. **C limited to 17 and zero margins in the core pipeline.** C accepts 0 to
   17, not 0 to 23: with the residual hand-over at the end of the slot no
   design can use 22 or 23, and no usable setting is lost (specification,
   section 14.1). The selector has no spare cycle (the pattern is final in
   cycle 21 and the other fields in cycle 23), and the engine's `fit_done`
   comes exactly at its limit.
9. **ECP5 primitive conventions.** The IDDRX2F and ODDRX2F bit order matches
   the vendor's simulation library, but neither it nor the ECLKSYNCB stop
   and restart, the CLKDIVF alignment or the PLL lock behaviour could be
   confirmed in the ECP5 high-speed I/O documentation, whose stored copies
   lack those sections (`sim/ecp5/`). If ECLKSYNCB restarts on the first
   falling edge instead of the second, the link and output resets have 2.5
   ns of recovery before the first edge-clock edge, which is not budgeted. A
   sweep of the link receiver failed at 114 ns input phase with CLKDIVF
   start phase 1; the cause is not found.
10. **Coefficient read-back** goes through the fit-side RAM port, so reads
    are allowed only while run is 0, when no output depends on a fit.
11. **Decision delay for wide event windows.** `dec_delay` resets to 10, the
    smallest value the rule of the specification, section 15, allows with W
    = 3 and win_off = 4 (1,850 ns for this board). A window W above 3 needs
    a larger `dec_delay`, and the decision then leaves later than 2 us.
12. **Flash controller.** There is no time-out on the chip's busy flag, so a
    chip that never clears it keeps the controller busy until an eth_rx
    reset. Address bits [31:24] of a request are not checked. The marked bit
    of 0x00070F clears on an eth_rx reset and is not rebuilt from the flash.
    The device's boot from the golden image is not simulated.
13. **Ethernet port.** The reply to a PHY reset request can be lost while
    DAQ datagrams are sent, because the 16-cycle lead before the reset is
    shorter than one datagram. A busy reply is dropped when fewer than two
    reply queue entries are free. A DAQ record longer than 1,464 bytes or of
    length zero is drained without a datagram. The frame layer's local
    address copies have no reset and read unknown until the first eth_rx
    clock.
14. **DAQ builder.** A history overrun cannot be reached with legal traffic
    and is tested by forcing an old accept. A one-candidate record takes
    exactly its 42-cycle bound, and the sender has one cycle of margin on
    the FIFO's three-cycle pop latency.
15. **Spy memories.** The bus answer takes up to 16 cycles, the protocol's
    limit. In the resync cycle with C = 0 the spy captures a stale payload
    for a slot that is reported missing. A frame that failed its CRC is not
    written to the slot buffer, so a spy capture cannot show it
    (specification, sections 13.1 and 23). A read during a capture can
    return an entry whose words are partly old and partly new.
16. **Register bus.** The arbiter keeps no tag, so an answer later than 64
    cycles after issue would reach the next master; no unit answers that
    late. A backdoor read meant for a given slot can be delayed
    behind other masters (design review R18); the tests that time a loss
    read through the backdoor alone.
17. **Model scope.** Resolution and correct-drop figures cover six-layer
    candidates with at most one stray stub, no multiple scattering, one
    seed. The board model does not model clock drift, margin registers or
    the spy memories.
18. **Planted faults.** Row m02 of `tests/mutants.tsv` was shown equivalent
    (the reset value of `core_slot` is overwritten at slot 0 of every
    resync) and stays listed; m05 was drawn in its place. No planted fault
    aims at the arbiter, the crossing check, the hold check or the release
    check in `scripts/mutants.py`; each of these has its own self-test with
    bad inputs.
19. **Tools.** `.ci/run` installs Yosys, nextpnr-ecp5, Project Trellis,
    Verilator and Icarus from Debian only where the machine image lacks
    them. The Debian versions are older than the image's (Yosys 0.52,
    nextpnr 0.7) and the checks were not run with them; the pin check reads
    the Trellis database from the image's path.
20. **Unit sizes against the estimates.** The spy memories take about 3,100
    LUT4 against an estimate of 1,800, the DAQ builder about 3,200 against
    2,500. The estimates are not targets.
