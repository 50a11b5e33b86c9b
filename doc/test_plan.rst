.. ===========================================================================
.. test_plan.rst  Testbench tests, scripts and runs
.. ===========================================================================

===========================================
Level-1 Track Fitter Image: Test Plan
===========================================

1. Testbench
============

The top-level testbench ``tb_top`` runs in Verilator 5 with ``--timing``
and selects its test with ``+test=NAME``. It drives the LVDS bit streams of
both links with their forwarded clocks, the trigger-control pairs with the
reference clock, and RGMII through a PHY model. It compares the output link
frames and the DAQ records with the test vectors that the integer model
writes for the case (``python3 -m ltf.vectors --case NAME``, or
``python3 -m ltf.top_cases`` for the cases of the newer tests). Registers,
coefficients and DAQ read-out go through the Ethernet port by default. The
test backdoor remains for reads that must land in a given slot and, with
``+backdoor``, for a build without the port. Link clocks drift inside the
input window of the specification, section 14.3, unless a test says
otherwise.

A test passes only when every assertion held and every expected frame and
record was seen. A missing vector file, an unparsed line, a time-out or a
crash is a failure.

2. Tests
========

The tests are listed below. "Needs" names the units a test cannot run
without. The results of each test, its run time and the commit it last ran
on are kept with the testbench (``tb/top/README.rst``), and the README's
known issues list every test that fails or is not written.

.. list-table::
   :header-rows: 1
   :widths: 12 28 40 20

   * - Test
     - Drives
     - Asserts, pass criterion
     - Needs
   * - smoke
     - Both links with short candidate streams, idle gaps and a few CRC
       errors, one resync, drifting link clocks
     - Every output frame from the first checked frame equals the model,
       bit for bit, and no control output is unknown after reset
     - Core datapath, link receivers, output link, slot timer, clock and
       PHY models, model vectors
   * - latency
     - Candidates at every read slot with the link phase swept from -5 to
       +17 core cycles, at K = 2 and K = 3
     - The last bit of every track leaves exactly (K + 5) x 24 + 6 core
       cycles (174 and 198) after the nominal start of its input frame,
       within the output bit placement of +-5/3 ns
     - As smoke
   * - resync_offsets
     - A resync at each of the 8 BC offsets of the grid, with traffic
     - After every resync the first bit of frame N is 50 ns after core slot
       N within +-5/3 ns, with the same offset for all 8, the latency is
       174 cycles, frames 0 to 3 carry missing tracks, and all frames equal
       the model
     - As smoke
   * - resync_tie
     - Output clock phase set where the two launch cycles are equally
       clear, and at the boundaries theta = 0 and 5 ns. Resyncs with launch
       choice 0 and 1 (register 0x000504)
     - The first-bit time of every frame is the same for both choices and
       across all resyncs
     - Output link, slot timer, clock model with settable phase
   * - clkdivf_phase
     - Two power-ups, one on each CLKDIVF start edge of the output link,
       each with odd and even resync offsets
     - The first-bit time and the frame contents are the same for both
       power-ups
     - Output link, out_phy model with selectable CLKDIVF start
   * - link_loss
     - Link A clock stopped for 40 us in mid-traffic, then restored
     - Chain B frames equal the model throughout. Chain A slots are missing
       with ``trk_miss_a`` and ``dec_miss_a`` as modelled, J follows the
       rule, J comes within 5.9 us of the clock's return, and the loss,
       join and J registers match
     - As smoke
   * - stale_frames
     - A 40 us loss with 12 us of realignment, the clock present with dead
       lanes for 200 us, and a resync with old slot numbers 250 to 5
     - No stale frame reaches the output: every frame equals the model,
       which never uses one, or its derived expectation for the lost read
       slots
     - As smoke
   * - relock_mid_event
     - The link A clock returns so that J falls inside a five-slot event
       window
     - The candidates of windows opened before J are dropped and counted
       (0x000109), their slots are missing, the straddling event carries
       ``dec_miss_a``, and the next event is complete
     - As smoke
   * - relock_idle
     - The link A clock returns while only idle frames are sent
     - The link joins at J within 5.9 us, the joined bit is set, and the
       first candidate after J is used
     - As smoke
   * - event_window
     - Events spanning W = 1 to 8 slots with dec_delay = win_off + W + 3,
       and tracks that arrive after their decision
     - Decision bits and late flags equal the model, and ``late_tracks``
       equals the number of late tracks
     - As smoke
   * - dec_miss
     - Missing slots of each cause (invalid entry, wrong slot number, CRC,
       type, sector) inside and outside event windows
     - ``trk_miss`` and ``dec_miss`` bits of every frame and the DAQ header
       flags equal the model, the CRC, type and sector counters rise by the
       errors sent, and the decision frame of the event with the CRC error
       carries ``dec_miss_a`` beside its own chain A track
     - As smoke, DAQ builder for the record flags
   * - join_fresh
     - Ten microseconds before the first resync with slot numbers that do
       not fit the core's grid, the first resync, then a 2 us stop of link
       A's clock after which every frame is numbered n + 8, and its own
       numbers again
     - No join on reads that are not fresh. J = K + 7 after the first
       resync with every earlier read slot missing, no join, join count or
       J change on frames numbered n + 8, and J eight fresh reads after
       the numbers are right
     - As smoke
   * - sync_damage
     - The smoke case with one lane's sync word XOR 0x5A in every tenth
       frame of each link, payload and CRC intact
     - Those read slots are missing with ``trk_miss`` and ``dec_miss`` as
       derived, every other frame equals the model, the missing counters
       rise by the missing slots and both links stay joined
     - As smoke
   * - error_order
     - Six frames a link with a wrong slot number in the right entry,
       type 7 on link A and a chain A sector on link B, then the same with
       the right numbers
     - Only the missing counters rise for the wrong numbers. With the right
       numbers 0x000102 and 0x000203 rise by six
     - As smoke
   * - missing_idle
     - Power-up with run at 0 and no resync, then a run that is stopped by
       clearing run
     - 0x000104 and 0x000204 stay at 0 while the core is not running and
       count the missing read slots while it runs
     - Link receivers, core registers
   * - tc_phase
     - ``tc_phase`` 0, 1 and 2 with the trigger-control bits moved across
       the BC, repeated core resets and core PLL locks
     - The BC phase is the same after every reset and lock. With the data
       inside the budget window, tc_phase 1 and 2 decode every accept and
       command, and slot 0 starts 16 BCs after the parity bit on a BC start
     - Slot timer and trigger-control decoder, clock model with bc_clk
   * - daq_rate
     - Long run outside CI: 50 kHz random accepts for at least 10,000
       accepts, two candidates a slot, W = 8
     - Every record equals the model, accept numbers are continuous, the
       cut-record counts are reported (0 expected), and the maximum
       derandomiser and FIFO occupancies are reported
     - DAQ builder, Ethernet port, PHY model
   * - daq_burst
     - 17 accepts on consecutive BCs with ``acc_delay`` = 8, so that all of
       them wait for slot N_E, and full candidate occupancy
     - 16 full records equal the model, the 17th accept is counted in
       0x000605, and no record is cut (0x000603 and 0x000604 are 0)
     - DAQ builder, Ethernet port, PHY model
   * - flash_guard
     - A 64 Mbit SPI flash model holding a multiboot image. Erases and
       programs at the golden base, in the jump sector, of the mark page
       and from the golden base to the end of flash. An update interrupted by
       an eth_rx reset, mark good with a wrong CRC, then a good update
     - Every refused command gets its status, the golden region and jump
       sector are unchanged, the mark page stays erased after the failed
       and interrupted updates and is programmed after the good one
     - Ethernet port, flash controller, SPI flash model
   * - eth_no_ref
     - The reference clock stopped, so the core is in reset
     - ARP and ICMP echo are answered, region 0x000700 and flash status and
       read work, a core register read gets "domain in reset", and a core
       read works once the reference returns
     - Ethernet port, flash controller, PHY model
   * - phy_reset
     - A write of bit 4 of 0x000709, with a PHY model that stops RXC while
       in reset
     - ``eth_rst_n`` stays low for at least 32,768 osc cycles, the eth
       domains are held in reset, a request after the sequence is
       answered, an MDIO read returns the model's register, and the board
       addresses are kept
     - Ethernet port, osc domain, PHY model
   * - ci
     - Settings and the coefficients its candidates use over Ethernet,
       register reads every 2 us, one CRC error per link, a 3 us loss of
       link A's clock, a 3 us out reset, drifting link clocks
     - Every frame equals the model or its derived expectation for the
       lost slots, the link rejoins within the specification's time, no
       out clock edge during the out reset
     - Every unit, PHY and flash models
   * - reset_core
     - Bit 0 of 0x000709 in mid-traffic
     - Core accesses answered "domain in reset" during the reset, no out
       clock edge during it and idle frames after it, a backdoor access in
       the first cycle after it served, both links rejoin
     - Ethernet port, core units
   * - reset_out
     - Bit 3 of 0x000709 in mid-traffic
     - No out clock edge during the reset, frames written meanwhile counted
       in 0x000502, the strobe re-armed afterwards at the same position, a
       backdoor access in the first cycle after it served
     - Ethernet port, output link
   * - reset_link_a, reset_link_b
     - Bit 1 or 2 of 0x000709 held for at least 3 us in mid-traffic
     - No slot-buffer write and no sclk edge during the reset, the link's
       registers readable and the other link joined, a backdoor access in
       the first cycle after it served, J within 5.9 us of the release,
       every frame equal to the model with the reset chain's slots missing
       by sections 8.4 and 16.3
     - Ethernet port, link receivers
   * - reset_eth_tx
     - The eth_tx reset input forced for 2.5 us from inside a DAQ
       datagram, an echo and a register write across it
     - The datagram cut on the wire, no echo reply and 0x00070C up by one,
       the write neither answered nor executed, records dropped counted in
       0x000606, a request starting in the first cycle after the reset
       answered, frames equal to the model
     - Ethernet port, DAQ FIFO
   * - reset_eth_rx
     - The eth_rx reset input forced for 3 us while a 1,024-byte echo reply
       leaves and a register write arrives
     - The reply sent whole, the write neither answered nor executed, the
       flash chip select high, addresses kept, a request starting in the
       first cycle after the reset answered, idle frames meanwhile
     - Ethernet port
   * - reset_osc
     - The osc reset input forced for 2 us in mid-traffic with an MDIO read
       running, full PHY reset
     - ``eth_rst_n`` low at once for at least 32,768 osc cycles, MDIO not
       left busy, the next MDIO read returns the model's register, frames
       equal to the model
     - Ethernet port, osc domain, PHY model
   * - reset_jtag
     - Register accesses over the JTAG ER1 chain, a TAP reset in the middle
       of a scan and in the middle of an access, a core reset after an odd
       number of scans
     - Accesses answered, no bus request from a cut scan, from the bridge in
       reset or after the core reset, an access in the first TCK cycle after
       Test-Logic-Reset answered
     - JTAG bridge, JTAGG model
   * - counter_clear
     - Smoke case, then a write of 1 to 0x000003
     - Every counter of regions 0x000100 to 0x000600 reads zero
     - Ethernet port, every counter
   * - run_start
     - Run set ten slots after a resync made with run clear, no further
       resync, then a second resync
     - Every frame of the first grid is an idle frame and running reads 0.
       After the second resync every frame equals the model and running
       reads 1
     - As smoke, Ethernet port
   * - run_clear
     - A candidate on both links in every slot, all eight cuts at their
       widest limits with ``mult`` 1. Run cleared through the backdoor at
       48 points spread evenly over core slot 20, and at one point a slot
       later, each on its own grid after a resync with run set
     - Every frame from frame 0 equals the model's data frame or the idle
       frame of its number, data frames up to a frame k and idle frames
       after it. With s1 the slot of the backdoor request and s2 the slot
       one core cycle after its answer, k lies in s1 to s2 + 1. k never falls
       as the write moves later and steps by one exactly once over one slot
       of write positions. Running reads 0 after each clear
     - As smoke, test backdoor
   * - settings_mid_run
     - Five-layer candidates in every slot of both links with the cuts off.
       Forty writes of the dof-4 score, alternating the offset between 0
       and 3000, each in another core cycle of its slot
     - Every track equals the model under one offset, the one in force
       from the next slot boundary, and both chains change at the same read
       slot
     - As smoke, test backdoor
   * - cuts_mid_run
     - Link A sends every candidate twice, link B one in every slot, W 1.
       Forty writes each of cut 7 ``invpt_max`` and ``dup_shared``
       (6 and 2), each at a pseudo-random core cycle of its slot
     - The decision bits equal the model under one limit, the one in force
       from the next slot boundary, and every chain A track the model under
       one ``dup_shared`` value, likewise
     - As smoke, test backdoor
   * - dup_count
     - One candidate sent in three consecutive slots of link A with
       ``dup_shared`` 1, a counter clear, the case again and a core reset
     - Frames equal the model, 0x000407 reads 2 after each case and 0 after
       the clear and after the reset
     - As smoke, Ethernet port
   * - range_writes
     - Writes outside the range of C, K, W, ``tc_phase`` and ``dup_shared``,
       then the smoke case
     - Every write is answered and changes nothing, and the case equals the
       model
     - As smoke, Ethernet port
   * - cuts
     - Two cases. Each limit equal to a track's value and one below it,
       the largest values and the all-ones maximum with ``mult`` 2 and 3,
       then each limit at 0 and ``mult`` 0. A coefficient read and write
       while run is 1
     - The decision bits equal the model's, and the model shows that every
       edge decides a bit. The read gets "domain in reset", the write
       "engine running", and the word is unchanged
     - Decision unit, Ethernet port
   * - spy
     - Input and output spy memories armed in a case, a read during the
       capture
     - Entry 0 holds the first read slot after the arm and the status gives
       its frame number, every entry read back equals the frame of its
       slot, a read during the capture returns the old or the new entry
     - Spy memories, Ethernet port
   * - playback
     - Input A and then input B replayed from their memories
     - The output equals the model for the replayed payloads
     - Spy memories, link receivers
   * - cover_core, cover_eth, cover_out_tx, cover_spy_memory
     - Register and port cases that no other test reaches: kphi and
       row-role tables read back and refused while running, DAQ records
       with host address 0, frames with a receive error, bad FCS or broken
       preamble, busy answers, both launch choices at the built output PLL
       phase, and the output spy memory
     - Every answer, counter and captured entry equals the specification's
       outcome or the model (``tb/top/README.rst``, section 17)
     - Ethernet port, core registers, output link, spy memories

3. Scripts and runs
===================

The checks below run outside the testbench. They are listed with their pass
criteria.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Pass criterion
     - Needs
   * - Multiboot layout check (script)
     - In the built multiboot image the field bitstream starts at 0x100 with
       its preamble in the mark page and ends below 0x300000, the golden
       bitstream lies in its region, the last 256 bytes hold a jump to
       0x300000, and the registers of specification, section 22.1 match.
       It fails on a missing or unparsable image and is shown to fail on a
       corrupted one
     - The bitstream of the committed seed (``make full``)
   * - Trial placement of the pin plan (run)
     - The real top-level I/O and clock structure places with every port on
       its ball and standard, the link clocks on PCLK pins, tc_clk on the
       PLL UL input, and the output PLL driving the bank 2 edge clock
     - Pin and bank plan, I/O wrappers, LPF
   * - Out-of-context fit engine run
     - One fit engine alone uses 40 MULT18 and 40 EBR and reaches at least
       160 MHz, a third above 120 MHz
     - Fit engine
   * - Full-device placement
     - Every clock is met, hold included, and the bitstream packs, on the
       committed seed and on one of three others, all four reported, and
       each engine's multipliers lie in its own half of DSP rows 34 and 58.
       A seed that crashes, is killed or reaches the time limit fails, and
       so does a missing or unreadable report, clock or section.
       ``make full`` checks every criterion but the multiplier halves
     - Whole design, floorplan constraints
   * - Four-state run (``scripts/four_state.sh``)
     - In Icarus, no output of the top level is unknown at a reference
       edge and no output-link sample is unknown, from the end of the PHY
       reset through ARP, the identification read and 20 us more. It is
       shown to fail on a copy with ``flash_hold_n`` forced unknown
     - Whole design, Icarus
   * - Line coverage (``make coverage``)
     - Every test of the dispatch runs with its own case in an instrumented
       build, and at least 90 % of the RTL lines are hit. A test that ends
       without coverage data or a source change during the run fails it
     - Whole design, Verilator
   * - Smoke test on the synthesized netlist (``make netlist``)
     - The smoke test passes on the Yosys netlist of the whole design with
       the Yosys cell models
     - Whole design, Verilator
   * - Crossing check (``make crossings``)
     - Every cross-domain endpoint of the routed design belongs to a row of
       the clock and reset plan, section 5, and its routed delay is within
       that row's bound
     - Routed design with the detailed timing report
   * - Hold check (``make hold``)
     - Every same-clock path of the routed SDF has a hold slack of at
       least 0 with the common clock path credited
     - Routed design with its SDF

4. Not yet covered
==================

No named test covers the cases of the interface document, section 9,
other than those of the reset tests, the coefficient read and write while
run is 1 (``cuts``), the score, cut and ``dup_shared`` writes in mid-run
(``settings_mid_run`` and ``cuts_mid_run``) and the spy read during a
capture (``spy``).
