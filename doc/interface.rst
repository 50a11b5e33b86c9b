.. ===========================================================================
.. interface.rst  Track fitter image ports, registers and protocols
.. ===========================================================================

===========================================
Level-1 Track Fitter Image: Interface
===========================================

1. Design
=========

The image connects to two candidate links, a trigger-control input, an
output link to the global trigger, a Gigabit Ethernet PHY and the
configuration flash. This document gives everything that can be seen at
those ports and in the registers. Formats, arithmetic and timing rules are
those of the Level-1 Track Fitter Image: Specification, cited below as
"specification, section n". Balls, banks and I/O settings are given in the
pin and bank plan.

2. Ports
========

The ports of the top level (``ltf_top``) are listed below. LVDS ports are
named by their P side.

================  ===  =========  ======  ===================================
Port              Dir  Standard   Bank    Function
================  ===  =========  ======  ===================================
tc_clk            in   LVDS       7       40 MHz reference, PLL UL input
tc_accept         in   LVDS       7       Accept bit, one per BC
tc_command        in   LVDS       7       Command bit, one per BC
linka_clk         in   LVDS       6       Link A forwarded clock, 200 MHz
linka_data[3:0]   in   LVDS       6       Link A lanes, 400 Mb/s
linkb_clk         in   LVDS       3       Link B forwarded clock, 200 MHz
linkb_data[3:0]   in   LVDS       3       Link B lanes, 400 Mb/s
out_clk           out  LVDS       2       Output forwarded clock, 200 MHz
out_data[3:0]     out  LVDS       2       Output lanes, 400 Mb/s
eth_rxc           in   LVCMOS25   0, 1    RGMII receive clock, 125 MHz
eth_rx_ctl        in   LVCMOS25   0, 1    RGMII receive control
eth_rxd[3:0]      in   LVCMOS25   0, 1    RGMII receive data
eth_txc           out  LVCMOS25   0, 1    RGMII transmit clock, 125 MHz
eth_tx_ctl        out  LVCMOS25   0, 1    RGMII transmit control
eth_txd[3:0]      out  LVCMOS25   0, 1    RGMII transmit data
eth_mdc           out  LVCMOS25   0, 1    MDIO clock, 1.21 MHz nominal
eth_mdio          io   LVCMOS25   0, 1    MDIO data
eth_rst_n         out  LVCMOS25   0, 1    PHY reset, asserted low
flash_cs_n        out  LVCMOS33   8       Flash chip select
flash_mosi        out  LVCMOS33   8       Flash data out
flash_miso        in   LVCMOS33   8       Flash data in
flash_wp_n        out  LVCMOS33   8       Flash write protect, held high
flash_hold_n      out  LVCMOS33   8       Flash hold, held high
================  ===  =========  ======  ===================================

The flash clock leaves through USRMCLK on the dedicated configuration pin.
Bank 8 at 3.3 V is an assumed figure of the board. Link and trigger-control
inputs use the on-die 100 ohm termination.

3. Interface timing
===================

The timing at each interface is listed below with the section that budgets
it.

==================  ==================================  =====================
Interface           Timing                              Specification
==================  ==================================  =====================
Candidate links     Frame n starts from 55 ns before    Sections 3, 14.3
                    to 140 ns after core slot n, both
                    exclusive (K = 2, C = 12)
Trigger control     One bit per BC from the reference   Sections 11, 18.2
                    edge, sampled at ``tc_phase``
Output link         First bit of frame N 50 ns after    Sections 10, 17
                    core slot N, within 5/3 ns
RGMII               125 MHz DDR, 1000 Mb/s only         Section 21.1
MDIO                MDC 1.21 MHz nominal                Section 20.4
PHY reset           Low for at least 11.7 ms            Section 20.4
Flash SPI           31.25 MHz                           Section 22.3
==================  ==================================  =====================

4. Register map
===============

4.1 Access
----------

Registers are 32-bit words at 24-bit word addresses. They are reached by
the Ethernet port (section 8), the JTAG bridge and, in simulation only,
the test backdoor, all masters of the core-domain bus of specification,
section 12.1. Accesses from different masters may overlap in time. The bus
serves them one at a time, so each access is done whole and its answer
reaches only its own master, and the order between masters is free.
Region 0x000700 is answered inside the Ethernet port and is not on the
core bus, so a backdoor or JTAG access to it ends with a time-out after
256 cycles. An unlisted address inside a region reads as zero and ignores
writes. Writes to read-only registers are acknowledged and ignored. A write
with a value outside the range given for a field is acknowledged and
changes nothing, and the register reads back its old value. A register
of sections 4.3 to 4.9 that holds one field takes the whole word as the
value of that field, so a word with a bit set above the field is out of
range. Bits outside the fields of a register must be written as zero. In a
register of several fields they are not used.

Counters are 32 bits wide and saturate, except the engine parity counters
(16 bits, read zero-extended). Counters of regions 0x000100 to 0x000600 are
cleared by a core reset and by register 0x000003. When a clear and an
increment meet in one cycle the counter reads zero afterwards.

4.2 Regions
-----------

The regions are listed below with the domain behind them. A request to a
region whose domain is in reset is answered with ``bus_err`` and reported
by the Ethernet port as "domain in reset".

=====================  =====================================  ==========
Word address           Region                                 Domain
=====================  =====================================  ==========
0x000000 to 0x0000FF   Identification, control and status     core
0x000100 to 0x0001FF   Link A receiver                        core
0x000200 to 0x0002FF   Link B receiver                        core
0x000300 to 0x0003FF   Timing and trigger control             core
0x000400 to 0x0004FF   Selection, duplicate removal and cuts  core
0x000500 to 0x0005FF   Output link                            core
0x000600 to 0x0006FF   DAQ builder                            core
0x000700 to 0x0007FF   Ethernet port and flash                eth_rx
0x001000 to 0x00105F   kphi of chain A                        core
0x001100 to 0x00115F   kphi of chain B                        core
0x001200 to 0x00122F   Row-role table                         core
0x100000 to 0x10FFFF   Engine A coefficient RAMs              core
0x200000 to 0x20FFFF   Engine B coefficient RAMs              core
0x400000 to 0x4FFFFF   Playback and spy memories              core
=====================  =====================================  ==========

The link registers are in the core domain, so they stay readable while a
link domain is in reset.

4.3 Identification, control and status
--------------------------------------

The global registers are listed below.

==========  ======  ==========  ==============================================
Address     Access  Reset       Content
==========  ======  ==========  ==============================================
0x000000    R       0x4C544631  Identification
0x000002    RW      0           [0] run, [1] parity inject on coefficient
                                writes
0x000003    W       0           Counter clear: writing 1 to [0] clears the
                                counters of regions 0x000100 to 0x000600
0x000004    R       0           Status: [0] running, [1] output PLL locked,
                                [2] link A domain in reset, [3] link B domain
                                in reset, [4] out domain in reset, [5] eth_tx
                                in reset
==========  ======  ==========  ==============================================

Running (bit 0) is set at slot 0 of the first resync after run is set and
clears with run (specification, section 24). The type of each output frame
is taken once, in cycle 17 of the slot that builds it, so a frame is
wholly a data frame or wholly idle. A clear of run that the register unit
takes in cycle 0 to 15 of slot s makes frame s + 1 the first idle frame,
and a clear taken in cycle 16 to 23 makes it frame s + 2. Because frame 0 of a grid is
built in slot -1, run must already be set when slot -1 begins, one slot
before slot 0. A write of run later than that waits for the following
resync. Data frames, their decision bits and track words, and the
missing-slot counters follow running. The refusals of coefficient, kphi
and row-role accesses follow run (section 4.10). Bits 1 to 5 are levels of
other domains, taken through two flops in the core, so they follow their
source within three core cycles. Bit 1 follows PLL UL, which also clocks
the core.

4.4 Link receivers
------------------

The link A registers are listed below. Link B has the same registers at
0x000200 to 0x00020A.

==========  ======  ==========  ==============================================
Address     Access  Reset       Content
==========  ======  ==========  ==============================================
0x000100    R       0           Status: [0] clock present, [1] aligned,
                                [2] joined
0x000101    R       0           Frames with a CRC error
0x000102    R       0           Type errors
0x000103    R       0           Sector errors, live reads from J on
0x000104    R       0           Missing read slots while running
0x000105    R       255         Minimum arrival margin, core cycles
0x000106    R       0           Link losses, clock or alignment
0x000107    R       0           Joins
0x000108    R       0           Join slot J of the last join, [8:0]
0x000109    R       0           Candidates dropped after joins
0x00010A    R       0           Lane skews at alignment in bits from the
                                earliest lane, lane l in [4l+3:4l]
==========  ======  ==========  ==============================================

4.5 Timing and trigger control
------------------------------

The timing registers are listed below. K, C, ``dec_delay``, W, ``win_off``
and ``acc_delay`` read back at once and take effect at the next resync.

==========  ======  ==========  ==============================================
Address     Access  Reset       Content
==========  ======  ==========  ==============================================
0x000300    RW      2           K, [2:0], 1 to 7
0x000301    RW      12          C, [4:0], 0 to 17
0x000302    RW      10          ``dec_delay``, [8:0], slots
0x000303    RW      3           W, [3:0], 1 to 8
0x000304    RW      4           ``win_off``, [8:0], slots
0x000305    RW      200         ``acc_delay``, [7:0], BCs
0x000306    R       0           ``cmd_unknown``
0x000307    R       0           ``cmd_errors``
0x000308    R       0           Resync count
0x000309    RW      1           ``tc_phase``, [1:0], 0 to 2, from the next BC
0x00030A    R       0           Frame count since the resync, [15:0]
==========  ======  ==========  ==============================================

4.6 Selection, duplicate removal and cuts
-----------------------------------------

The selection registers are listed below. A write whose request reaches
the register unit in cycle 0 to 19 of core slot s is stored at the end of
slot s, and one that reaches it in cycle 20 to 23 at the end of slot s + 1.
It is answered when it is stored, at most 27 core cycles after its
request. In core slot s every stage
uses the values stored before s began: the selector and the duplicate
filter on the candidates of read slot s - 2, and the decision unit on the
track words of read slot s - 3 and the decision bits of frame s + 1.

==========  ======  ==========  ==============================================
Address     Access  Reset       Content
==========  ======  ==========  ==============================================
0x000400    RW      0x00000006  Score for dof 4: [3:0] a, [7:4] b, [8] b_en,
                                [31:16] offset
0x000401    RW      0x00000006  Score for dof 6, as above
0x000402    RW      0x00000006  Score for dof 8, as above
0x000403    RW      0           ``dup_shared``, [2:0], 0 to 6
0x000404    R       0           ``late_tracks``
0x000405    R       0           Engine A parity errors, 16 bits
0x000406    R       0           Engine B parity errors, 16 bits
0x000407    R       0           Duplicate tracks removed, both chains
0x000410    RW      0           Cut 0: invpt_max, [12:0]
0x000411    RW      0           Cut 0: tanl_max, [11:0]
0x000412    RW      0           Cut 0: z0_max, [11:0]
0x000413    RW      0           Cut 0: [11:0] chi2_max, [17:16] mult
0x000414    RW      0           Cut 1 to cut 7 follow at 4 words each, to
                                0x00042F
==========  ======  ==========  ==============================================

4.7 Output link
---------------

The output registers are listed below.

==========  ======  ==========  ==============================================
Address     Access  Reset       Content
==========  ======  ==========  ==============================================
0x000500    R       0           Last arm: [0] armed, [3:1] g, [4] launch
                                choice, [9:5] c_L, [11:10] b, [18:12] Q
0x000501    R       255         Minimum write margin, out_sclk cycles
0x000502    R       0           Frames dropped while out was in reset
0x000503    R       0           Re-arms
0x000504    RW      0           [0] launch choice, 0 for h = 3, 1 for h = 4
0x000505    R       0           Phase groups discarded
0x000506    R       0           Idle frames sent for want of a frame,
                                including one cut by a re-arm
==========  ======  ==========  ==============================================

4.8 DAQ builder
---------------

The DAQ registers are listed below. Register 0x000601 is cleared by a
resync and by a core reset only, never by the counter clear, so accept
numbers stay continuous (specification, section 19.5).

==========  ======  ==========  ==============================================
Address     Access  Reset       Content
==========  ======  ==========  ==============================================
0x000600    RW      0           [0] DAQ enable
0x000601    R       0           Accepts since the resync (next accept number)
0x000602    R       0           Records written, cut records included
0x000603    R       0           Records cut or not written, FIFO full
0x000604    R       0           Records cut, history overrun or resync
0x000605    R       0           Accepts lost: derandomiser full, or at a
                                resync
0x000606    R       0           Records dropped while eth_tx was in reset
0x000607    R       0           Derandomiser maximum occupancy
0x000608    R       0           DAQ FIFO maximum occupancy, bytes
==========  ======  ==========  ==============================================

4.9 Ethernet port and flash
---------------------------

The port's registers are listed below. They work without the reference
clock. Register 0x00070F is flash controller state and reads 0 after an
eth_rx reset. Every other register of the region is set only at
configuration and keeps its value through every reset.

==========  ======  ==========  ==============================================
Address     Access  Reset       Content
==========  ======  ==========  ==============================================
0x000700    RW      0x0002      Board MAC address [47:32] in [15:0]
0x000701    RW      0x00000001  Board MAC address [31:0]
0x000702    RW      0xC0A8010A  Board IPv4 address (192.168.1.10)
0x000703    RW      0x4C54      Control UDP port
0x000704    RW      0           DAQ host MAC address [47:32] in [15:0]
0x000705    RW      0           DAQ host MAC address [31:0]
0x000706    RW      0           DAQ host IPv4 address
0x000707    RW      0x4C44      DAQ UDP port, source and destination
0x000708    R       0           Status: [0] eth PLL locked, [1] PHY reset
                                sequence running, [2] core domain in reset,
                                [3] eth_tx in reset, [4] flash operation
                                running
0x000709    RW      0           Reset control: [0] core, [1] link A, [2] link
                                B, [3] out, each held in reset while set.
                                [4] PHY reset, write 1 to start, reads 1
                                while the sequence runs (specification,
                                section 20.4)
0x00070A    R       0           Requests received
0x00070B    R       0           Requests answered with a status other than
                                0, "busy" included
0x00070C    R       0           Frames dropped (specification, section 21.1)
0x00070D    R       0           DAQ datagrams sent
0x00070E    RW      0           MDIO. Write: [26] write, [25:21] PHY address,
                                [20:16] register, [15:0] data. Read: [31]
                                busy, [15:0] data of the last read
0x00070F    R       0           Flash: [7:0] chip status register as last
                                read, [8] field image marked, [9] last mark
                                good failed, [10] operation running
                                (specification, section 22.3)
0x000710    R       0x000000    Field region base, bytes
0x000711    R       0x2FFFFF    Field region end, bytes
0x000712    R       0x300000    Golden region base, bytes
0x000713    R       0x7F0000    Jump sector base, bytes
0x000714    R       0x000100    Mark page, bytes
==========  ======  ==========  ==============================================

A DAQ record is discarded without a datagram while the DAQ host IPv4
address is zero (specification, section 21.3). An MDIO write is refused
with "busy" while a transaction runs and with "domain in reset" while the
osc domain is in reset.

4.10 Tables and memories
------------------------

The table and memory regions are listed below. Their contents are zero at
configuration, except the row-role table, and no reset changes them.

========================  ======  ===============================================
Word address              Access  Content
========================  ======  ===============================================
0x001000 + 6s + L         RW      kphi[s][L] of chain A, s18 in [17:0], read
                                  sign-extended
0x001100 + 6s + L         RW      kphi[s][L] of chain B
0x001200 + 16(n-4) + q    RW      Row role [2:0] of row q for size n, set at
                                  configuration as specification, section 5.4
0x100000 + 1024r + w      RW      Engine A RAM r (0 to 39), word w. Write
                                  [16:0], read [17:0] with parity
0x200000 + 1024r + w      RW      Engine B RAM r, word w
0x400000 + 16i + w        RW      Input A memory, entry i (0 to 511), word w
                                  (0 to 8)
0x410000 + 16i + w        RW      Input B memory
0x420000 + 16i + w        RW      Output memory, entry i (0 to 255)
0x4F0000                  RW      Input A: [0] playback enable from the next
                                  resync, [1] spy arm, reads 1 while capturing
0x4F0001                  R       Input A spy: [0] done, [31:16] frame number
                                  of entry 0 (read slot - K)
0x4F0010, 0x4F0011        RW, R   Input B, as input A
0x4F0020, 0x4F0021        RW, R   Output, as input A without playback
========================  ======  ===============================================

Coefficient RAMs are read and written only while run is 0 (specification,
section 12.2). kphi and row roles are written only while run is 0, and an
input memory only while its playback is disabled and no longer active.
An access outside these rules is answered with ``bus_err``. kphi,
row-role, playback and spy memory reads are allowed at any time.

5. Candidate links
==================

Each link carries one 320-bit frame per slot on four lanes, with the sync
words, payload, CRC and record of specification, sections 2 and 3. A frame
is used when it arrives inside the window of specification, section 14.3.
Loss, alignment and rejoin follow specification, section 16. A link can be
replaced by its playback memory (specification, section 23).

6. Trigger control
==================

The accept and command pairs carry one bit per BC. Accepts select event
E = b - ``acc_delay`` and commands are 8-bit frames, with the resync as
code 0x1 (specification, section 11). Both pairs are sampled at
``tc_phase`` of each BC (specification, section 18). Slot 0 of a new grid
starts at the start of BC p + 16, where BC p carries the parity bit of the
resync.

7. Output link
==============

The output link carries one 320-bit frame per slot with the format of
specification, section 10. Frame N starts 50 ns after core slot N within
5/3 ns (specification, section 17), and frame 0 of a resync keeps that
position. After an out reset, a core reset or a lock of the core or output
PLL the out domain sends idle frames at the phase at which out_sclk
restarted, until the re-arm of specification, section 17.4, cuts off the
frame then being sent. The first frame of the new arm starts on its position
at most three slots and 50 ns after the release or lock, and every later
frame keeps it. A slot without a frame from the core carries an idle frame.
The output link stops while the out domain is in reset.

8. Ethernet
===========

The port answers ARP, ICMP echo and UDP requests on the control port with
the request and reply protocol of specification, section 21. It sends one
DAQ datagram per record to the DAQ host (specification, sections 19.2 and
19.3). The flash is read, erased and programmed by the flash opcodes under
the map and guard of specification, section 22.

9. Requests that meet
=====================

The outcomes where two requests meet on one address or resource are listed
below. Where the order is free, the outcome holds for either order.

========================================  =====================================
Case                                      Outcome
========================================  =====================================
Coefficient, kphi or row-role write       ``bus_err``, status "engine running",
while run is 1                            nothing written
Coefficient read while run is 1           ``bus_err``, status "domain in reset"
                                          (0x01), because 0x02 covers writes
                                          only
Register access to a domain in reset      ``bus_err`` at once, status "domain
                                          in reset", nothing changes
Access in the first cycle after a reset   Served normally. The Ethernet port
ends                                      still answers "domain in reset" for
                                          three core cycles after a core reset
                                          ends
Two accepts on consecutive BCs            Both queued, two records in accept
                                          order, each with its own tag
Accept while the derandomiser is full     Accept number used, no record,
                                          counted in 0x000605
Accept before ``acc_delay`` BCs of a new  Ignored, not counted
grid
Accept in the resync cycle or the cycle   Old grid, no accept number, counted
before it                                 in 0x000605
New Ethernet request during a block       Answered "busy" at once, not
transfer or any other request             executed. The busy reply is dropped
                                          when fewer than two reply-queue
                                          entries are free
Register accesses from two bus masters    Served one at a time in round-robin
at once (Ethernet, JTAG, backdoor)        order, each answer to its own master,
                                          order free
Requests from two hosts                   Executed in arrival order, one at a
                                          time, the other answered "busy"
Repeated sequence number                  Executed again
Resync during a coefficient load          Order free. The load runs with run at
                                          0 and the resync does not touch the
                                          RAMs
Resync while an accept waits              Derandomiser emptied at slot 0,
                                          accept counted in 0x000605, accept
                                          numbers restart at 0
Resync during a DAQ build                 Record cut to its header with flag
                                          [4], counted in 0x000604
Core reset with records in the DAQ FIFO   Committed records sent, the record
                                          being written lost
Counter clear during a run                Counters cleared, 0x000501 back to
                                          255, 0x000601 unchanged
Write to K, C, ``dec_delay``, W,          Read back at once, active from the
``win_off`` or ``acc_delay`` mid-run      next resync
Write to score, cut or ``dup_shared``     Stored and answered at the end of the
mid-run                                   core slot, used from the next slot in
                                          every stage (section 4.6)
Write to ``tc_phase``                     Active from the next BC, no bit lost
                                          or read twice
Link loss during a DAQ build              Record built from the history, with
                                          the lost slots missing and
                                          ``dec_miss`` set for that chain
Resync during a rejoin                    Fresh-read count restarts at zero
Frame write first seen by the out domain  Idle frame sent, counted in 0x000506
in its check cycle
Flash command during a field update       Executed in arrival order. A change
                                          to the field image makes the next
                                          mark good fail
Flash command other than flash status     "Busy" (0x05) before the guard, so an
while a flash operation runs              erase of the golden base gets "busy",
                                          not "flash region refused" (0x04)
Flash status while an erase or program    Answered "OK", bit 10 of 0x00070F set
runs in the chip
Write to 0x000709 with bit 4 set during   "Busy", bits [3:0] unchanged
a flash operation
Write to 0x000709 with bit 4 set after a  Bits [3:0] taken, no second sequence.
sequence is requested and before it       From the start of a sequence no
starts                                    request is received
eth_rx reset during a flash operation     Operation abandoned, 0x00070F reads 0
eth_rx reset with replies queued          Queued replies still sent
ARP or echo request across an eth_tx      No reply, counted in 0x00070C
reset
Second maximum echo request before the    Dropped, counted in 0x00070C
first reply has left
ARP or echo reply and a request reply     Sent alternately, DAQ datagrams wait
waiting together
Counter clear and increment in one cycle  Counter reads zero
Spy read during a capture                 Old or new entry, order free
Spy arm of an input in playback           Ignored, nothing captured
Frame written while out is in reset       Dropped, counted in 0x000502
Record written while eth_tx is in reset   Dropped, counted in 0x000606
========================================  =====================================

The tests of every reset alone, in mid-traffic, and of an access in the
first cycle after each reset ends, and the tests of the cases above, are
listed in the test plan, with those not yet written.
