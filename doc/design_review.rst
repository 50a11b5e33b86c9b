.. ===========================================================================
.. design_review.rst  Review findings, fixes and covering tests
.. ===========================================================================

===============================================
Level-1 Track Fitter Image: Design Review
===============================================

1. Findings
===========

The architecture was reviewed before design work by reviews that saw only
the requirements and the plan, and that reported only faults shown with a
worked case. Findings R1 to R8 come from that review, and the architecture
contains their fixes. Findings R9 to R13 come from a later reading of the
plan against the specification, and their fixes are in the specification.
Findings R14 to R20 come from the review of the register-bus arbiter
(specification, section 12.1) and of the rule for ports on divided clocks
(specification, section 20.1), made from the requirements and the
specification alone. Their status also gives what the RTL was then found
to do. Findings R21 to R23 come from the review of the running state, the
held selection writes, the join on fresh reads and the sync-word and
error-order rules of the link receiver, made on the RTL of commit 56d356a
with two unit simulations.
Tests run in the top-level Verilator testbench ``tb_top`` with
``+test=NAME`` and are defined in the test plan. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 16 8

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - high
     - The output slot strobe was set once. A resync that moved the grid by
       1 to 7 BCs left the output read 25 to 175 ns off its slot, so frames
       were torn or sent a slot late and the depth seen by the global
       trigger changed. Either CLKDIVF start phase could put a fixed launch
       cycle on an out edge, which is metastable on half the power-ups.
     - The strobe is re-armed at every resync, reset and PLL lock from a
       measured core and out phase, launched on a cycle clear of the out
       edges, with a 2-bit start offset, the frame number carried through
       the buffer and an output margin register (specification, section
       17).
     - resync_offsets, clkdivf_phase
     - resync_offsets and clkdivf_phase (both start phases) pass on commit e9c38a7
   * - R2
     - high
     - PLL UL has no route to the right-side edge clocks, which take only
       PLL UR or LR, the right PCLK pins and fabric. The fallback moved the
       output link into the bank of link B after the pins were frozen.
       Ethernet transmit came from the reference, so with the trigger clock
       absent no status could be read and no flash update made.
     - The output link stays in bank 2 on a PLL chosen by the trial
       placement before the freeze (LR, UR, or UL through ECLKBRIDGECS),
       with no pin moved. Ethernet transmit comes from PLL UR on the PHY
       receive clock, and the port's registers and the flash controller do
       not need the reference.
     - Trial placement of the pin plan (run), eth_no_ref
     - trial placement done; eth_no_ref passes on commit 6d85fe7 (198 passed), after it failed on commit e9c38a7 on the frame cut when the output clock stops with the reference
   * - R3
     - high
     - Slot-buffer entries were never invalidated, and the 8-bit slot
       number wraps every 51.2 us. After a 40 us loss with 12 us of
       realignment, eight frames 51.2 us old matched their numbers and were
       fitted as current. With the clock present and the lanes dead the
       same frames passed every 51.2 us. After a resync up to two old frames
       passed about once in 32 resyncs.
     - A core-domain valid bit per entry, set by the synchronised write
       pointer and cleared on read, on loss and at resync. A link rejoins
       only after alignment and eight consecutive fresh reads
       (specification, sections 13.1 and 16).
     - stale_frames, link_loss
     - stale_frames (resync and loss parts) and link_loss pass on commit e9c38a7
   * - R4
     - high
     - The relock rejoined at the first passing slot. An event with link A
       candidates in five slots, where the link returned after the second,
       was decided on three of its five candidates with its sectors not
       flagged.
     - Keep the sectors flagged and drop candidates until the event tag
       changes. This fix was itself found to fail and is replaced by the
       join slot of R9.
     - relock_mid_event
     - superseded by R9
   * - R5
     - high
     - The flash guard refused writes below the field region only. In the
       ecpmulti layout the field image is at 0 and the golden image and
       jump sector are above it, so an update at a wrong base or an erase
       running to the end of flash destroyed the golden image.
     - The flash map is taken from the built image. Erases and writes are
       accepted only inside the field region, the golden region and the
       jump sector are refused, and the update is read back before it is
       marked good (specification, section 22).
     - flash_guard, multiboot layout check
     - flash unit testbench (interrupted update, golden-base and end-of-flash erases refused) and the multiboot layout check pass; top-level flash_guard passes on commit e9c38a7
   * - R6
     - high
     - The latency table left out the wait for the output slot, up to
       200 ns, so a track took up to 1,430 ns and not 1,230 ns. For an
       event spanning more than three slots the decision could not leave
       within 2 us.
     - The budget is derived from the slot handovers and is exactly
       174 core cycles (1,450 ns) for every track at K = 2. The decision
       delay obeys dec_delay >= win_off + W + 3, W is recorded as an
       external figure with its arithmetic, and late tracks are counted
       (specification, sections 14 and 15).
     - latency, event_window
     - latency and event_window pass on commit e9c38a7
   * - R7
     - medium
     - The DAQ record was sized at 1 kB for 16 candidates with seven full
       lane results, which needs about 1.9 kB. That is two datagrams a
       record and 805 Mb/s at 50 kHz, and about 0.4 % of records were cut
       with a 10-record FIFO.
     - A record keeps each candidate, its selected fit and the chi-square
       and dof of every lane in 60 bytes, for at most 16 candidates, so it
       fits one datagram of at most 984 bytes. The FIFO holds 16 of the
       largest records from an M/D/1 calculation (specification, section
       19).
     - daq_rate, daq_burst
     - daq_rate (every record equal to the model) and daq_burst pass on commit e9c38a7
   * - R8
     - medium
     - The chi-square squarers and selection weights were missing from the
       budget. In DSP the half of engine B (48 multipliers in rows 34 and
       58) overflowed with 40 + 8 + 4 multipliers. In LUT logic at full
       width they cost about 4,500 LUT4.
     - Chi-square rows are saturated to 12 bits and squared in LUT logic
       (about 1,600 LUT4 in all), and the selector uses shift-and-add
       weights. Each half holds 44 multipliers, and the floorplan follows
       the MULT18 column map.
     - Out-of-context fit engine run, full-device placement
     - engine run passes; the floorplan holds each engine's multipliers in its own half and the whole design routes (run record, sections 7, 10 and 11), with core_clk below 120 MHz
   * - R9
     - high
     - A link that returns while traffic is idle sees no change of event
       tag, so the rejoin of R4 can keep it out past 100 us. When events
       interleave (tags A, B, A in consecutive slots) the tag changes
       inside an event, and the link rejoins with part of that event.
     - The join slot J is counted from the core's own slot count, after
       eight consecutive fresh reads with idle frames counting. For eight
       read slots from J a candidate is used only if its event window
       opened at or after J, otherwise it is dropped and its slot is
       missing. J comes at most 5.9 us after the clock returns
       (specification, section 16).
     - relock_idle, relock_mid_event, link_loss
     - relock_idle, relock_mid_event and link_loss pass on commit e9c38a7
   * - R10
     - high
     - At some core and out phases two launch cycles are equally clear of
       the out_sclk edges. If the out domain starts its frame a fixed number
       of its cycles after the marker, the choice between them moves the
       output frame by one out_sclk cycle (10 ns) from one resync to the
       next.
     - The out domain preloads its frame counter and start offset from the
       chosen launch cycle and the measured phase, so every permitted
       launch gives the same frame start. The launch choice is a register,
       so a test can force each (specification, section 17.2).
     - resync_tie
     - resync_tie passes at four output PLL phases on commit e3bb918, and resync_offsets on commit e9c38a7
   * - R11
     - high
     - The status of output frame N describes the tracks of read slot
       N - 4, while its decision bits belong to the event of slot
       N - dec_delay. A decision taken with a slot of its window missing
       (a CRC error in read slot e + win_off, for example) left in a frame
       with both missing bits clear.
     - ``dec_miss_a`` and ``dec_miss_b`` are set when any read slot of the
       decided event window is missing, in the output status and in the
       DAQ record header (specification, sections 8.4 and 19.2).
     - dec_miss
     - dec_miss, with its own case of CRC, type, sector and slot-number errors and the DAQ header flags compared, passes on commit e9c38a7
   * - R12
     - high
     - The PHY reset timer and MDIO ran on the receive clock. Asserting the
       PHY reset stops RXC, which stops the timer, so the reset was never
       released and the board stayed unreachable until it was configured
       again.
     - The PHY reset timer and MDIO run in the osc domain from the ECP5
       internal oscillator (specification, section 20.4).
     - phy_reset
     - phy_reset and reset_osc pass on commit e9c38a7
   * - R13
     - high
     - Nothing fixed which of the three core cycles of a BC starts it. A
       core reset or PLL lock could take another phase, which moves slot 0
       and every latency by one or two core cycles and moves the sampling
       point of the accept and command pairs.
     - The BC phase comes from bc_clk, a core PLL output placed half a core
       period from the core edges and sampled without metastability. The
       pairs are sampled at ``tc_phase`` (register 0x000309, reset 1) set
       from the input budget, and slot 0 starts only on a BC start
       (specification, section 18).
     - tc_phase
     - tc_phase passes on commit e9c38a7, with the pins captured in their I/O registers
   * - R14
     - high
     - The Ethernet port and the JTAG bridge pass each bus request into the
       core as a toggle with held fields and take the answer back the same
       way, and a core reset clears every core register. After an odd
       number of Ethernet core accesses, the last a write of 1 to
       0x000002, a core reset by bit 0 of 0x000709 clears the core-side
       edge register while the port's toggle stays at 1. After the release
       the core sees a new request and sets run again, and the cleared
       answer toggle gives the port an answer it did not ask for. The JTAG
       toggle, which only a TAP reset clears, repeats its last access in
       the same way. An eth_rx reset with the toggle at 1 makes one more
       request while the port's access may still wait in the arbiter.
     - No toggle, synchroniser or held field of these crossings is
       cleared by a reset. During a core reset and the three-cycle hold
       after it, the core side of each bridge takes every request toggle
       as seen and answers it with "domain in reset" by setting its answer
       toggle equal to it (specification, section 12.1, changed).
     - reset_jtag (a core reset after JTAG accesses, no request repeated)
     - specification changed. The Ethernet bridge already works this way.
       The JTAG bridge now keeps its toggles through a core reset and
       clears both only with the TAP reset; reset_jtag passes
   * - R15
     - medium
     - The reference stops while a word of a coefficient block write waits
       in the arbiter. PLL UL loses lock, the core reset clears the
       arbiter and the word gets no answer, so the port replies "address
       not mapped" for a mapped address. If the port counts its 256-cycle
       time-out on core_clk, which stays low while PLL UL is unlocked, the
       request never ends. Every later request, the flash opcodes
       included, then gets "busy" until the reference returns, against the
       fix of R2.
     - When the port sees the core reset hold while it waits, it ends the
       request at once with "domain in reset", whether or not the access
       was done. The hold is set asynchronously by the core reset, so it
       does not need core_clk (specification, section 12.1, changed).
     - eth_no_ref with the reference stopped during a block write (not
       written)
     - specification changed. The Ethernet bridge already does this
   * - R16
     - medium
     - A JTAG read of 0x000300 while bit 0 of 0x000709 is set meets the
       arbiter in reset, which takes no request, so the bridge ends it
       with its own time-out after 256 cycles. The interface document,
       section 9, and the specification, section 20.3, give ``bus_err`` at
       once. That ``bus_err`` of a unit in reset is never seen by a master,
       because the arbiter and every unit leave the core reset in the same
       cycle.
     - With the fix of R14 the JTAG bridge answers a request met by the
       core reset with "domain in reset" from its own core side, as the
       Ethernet port does. The backdoor waits for the end of the reset.
       Section 12.1 now says so. The interface document, section 9, should
       name the bridges as the source of that answer.
     - reset_jtag
     - specification changed. The JTAG bridge answers a request met by a
       core reset with its error bit and never issues it after the
       release; reset_jtag passes. The interface row is not changed
   * - R17
     - medium
     - The JTAG bridge holds its request on JTCK, a clock that is missing
       from the clock table (section 20.1), the reset table (section 20.2)
       and both crossing lists (section 20.5 and the clock and reset plan,
       section 5). A JTAG write therefore crosses from JTCK into the core
       with no listed synchroniser or routed-delay bound, and what a TAP
       reset does to a request in flight is not given. The constraints
       set no frequency for it, so nextpnr times ``jtag.jtck`` at its
       12 MHz default (full place and route record, section 4).
     - jtck is added to the clock table of section 20.1. The request and
       answer toggles with their held fields must be added to both
       crossing lists and to the crossing check, the TAP reset to section
       20.2, and a frequency for jtck to the constraints.
     - Crossing check of ``make crossings``, reset_jtag
     - clock table, both crossing lists, the crossing check and the reset
       table (TAP reset, section 20.2) changed. The constraints still give
       jtck no frequency
   * - R18
     - low
     - A backdoor read that must land in a given slot is placed only on an
       idle bus. Behind one Ethernet and one JTAG access, each up to
       17 cycles from issue to the next issue, it lands up to 34 cycles
       late, more than a 24-cycle slot. The relock tests read link A
       status in cycle 1 of every slot. A read meant for cycle 1 of J that
       waits 12 cycles or more behind an Ethernet access lands after the
       read in cycle C of J, shows the join and puts J one slot early.
     - The backdoor records ``core_slot`` and ``core_cycle`` of its own
       ``bus_req``, and the checks use that slot, or the testbench holds
       other masters while a slot read is due.
     - relock_idle, relock_mid_event, link_loss
     - not made, testbench timing not checked
   * - R19
     - medium
     - The output link reset drives STOP of BRGECLKSYNC1 at X0/Y46 and RST
       of CLKDIV1 at X126/Y46, at opposite edges of the die. The clock and
       reset plan needs RST released within the 5 ns restart of the edge
       clock and bounds that skew for the link resets only, and section
       20.5 lists no crossing into out_sclk for the core reset or the PLL
       UL lock. The ODDRX2F release from an out_sclk register must also
       arrive within about 3 ns, and no tool checks it. A release one ECLK
       cycle late moves the serial stream by 5 ns, so frame N leaves 45 or
       55 ns after core slot N, outside its 5/3 ns window, and the phase
       measurement of section 17.1 does not see it.
     - Release CLKDIVF RST while STOP is still asserted, from a
       core-domain sequence that lowers STOP at least two core cycles
       later, so the skew may reach 16 ns. Place the ODDRX2F release
       register beside the bank 2 cells and bound its routed delay in the
       crossing check. Add the out reset to both crossing lists.
     - reset_out, crossing check
     - design fix not made. ``out_phy`` drives STOP and RST from one net.
       The out reset into ECLKSYNCB, CLKDIVF and the serialiser reset is
       now a 5.0 ns skew row of the crossing check, and reset_out passes
   * - R20
     - low
     - Section 20.1 said that where the core looks at a divided-clock
       domain it gets only the phase of the divided clock. Section 20.5
       lists the slot-buffer pointer and payload, the aligned flag, error
       events and the frame margin from those domains into the core, so a
       check written from the rule fails on every one of them.
     - The rule now says that no core register is clocked by a divided or
       edge clock, and that the core takes the timing of such a domain
       only from a toggle flop clocked by the divided clock (specification,
       section 20.1, changed).
     - Text only
     - specification changed
   * - R21
     - medium
     - A run clear decoded in cycle 16 of slot s leaves ``run_armed`` low
       from cycle 18, when the decision bits of frame s + 1 are formed
       while the decision is still enabled, and the frame bits are loaded
       in cycle 19 with the idle status and zero track words. Frame s + 1
       then leaves as an idle frame that carries decision bits, which no
       model frame does. A unit simulation of the decision unit showed
       this for a clear in that one cycle of the 24.
     - Take the frame type once per slot and use it for the status, the
       track words and the decision bits. The decision unit now samples the
       armed run state once, in cycle 17 of the slot that builds the frame,
       into a copy beside each frame group and one for the decision bits,
       and the interface document, section 4.3, states which frame is the
       last data frame after a clear.
     - run_clear, which fails on b858cf7 at 2 of 49 write positions
     - fixed, run_clear passes
   * - R22
     - low
     - A selection write whose request reaches the register unit in cycle
       20 to 23 of a slot is stored at the end of the next slot and
       answered 24 to 27 cycles after the request, beyond the 16 cycles
       that section 12.1 gave every unit, and one slot later than "the
       slot in which it arrives". The arbiter still takes the answer,
       because its give-up comes after 64 cycles.
     - Section 12.1 gives selection writes their own bound of 27 cycles,
       and the interface document, section 4.6, gives the store slot by
       the cycle in which the request arrives.
     - settings_mid_run, cuts_mid_run (either value accepted where the
       answer crosses a slot boundary)
     - specification changed
   * - R23
     - low
     - Before the join, a live read whose slot number fits and whose type
       is bad counts in 0x000102, while a read of a good type with a
       sector of the other chain counts nothing in 0x000103. Playback
       counts sector errors without a join. Neither document stated this.
     - The counter is that of the integer model, which counts sector
       errors from J on, so the specification, section 24, and the
       interface document, section 4.4, now say so.
     - error_order, dec_miss
     - specification changed

The review also worked the following parts through and found no fault in
them:

* the lane assignment of all 22 patterns, with no two fits in one lane
* the row-unit cycle counts (18, 20 and 16 of 24)
* the coefficient depth of 52 words per sector and multiplier
* the 320-bit frame layouts
* the EBR and multiplier totals
* the trigger-control clock pins
* the Ethernet PLL setting
* the arbiter wait, with each unanswered request holding the bus for
  65 cycles, so a request is issued within 130 cycles of being raised,
  answered or given up by cycle 195 and ends 61 cycles before the 256-cycle
  time-out of its master
* an Ethernet access behind two unanswered ones, answered within about
  152 core cycles with both toggle crossings, inside 256 core cycles and
  inside 256 eth_rx cycles (246 core cycles)
* an answer near the 64-cycle give-up, which no unit can produce because
  each answers within 16 cycles
* a coefficient load of 2 x 16 x 1,704 words by 213 full block writes while
  JTAG polls and the backdoor reads, which only slows the load
* a JTAG access to region 0x000700, which is given up after 64 cycles and
  ends with the bridge time-out as the interface document states
* two masters writing one register, and a run change or a resync between a
  request and its answer, since each access is judged when it is issued
* the three-cycle "domain in reset" window after a core reset, which only
  lengthens as the hold crosses into eth_rx
* the start-phase rule for the three CLKDIVF outputs and the testbench
  rule that derives each divided clock from its own edge clock
