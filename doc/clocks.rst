.. ===========================================================================
.. clocks.rst  Clock and reset plan
.. ===========================================================================

=============================================
Track Fitter Image: Clock and Reset Plan
=============================================

1. Design
=========

Two PLLs make every internal clock. PLL UL takes the 40 MHz reference from
its dedicated input (A4) and gives the core clock, the bunch-crossing clock
and the output link edge clock. PLL UR takes the PHY receive clock and gives
the two Ethernet transmit clocks, so the Ethernet port keeps running when
the reference is absent. The input links bring their own forwarded clocks.
The internal oscillator runs the PHY reset timer and the management
interface. PLLs LL and LR are unused.

The clocks of the design are listed below.

============  =========  ===================================================  =========
Clock         Frequency  Source                                               Network
============  =========  ===================================================  =========
ref           40 MHz     tc_clk, ball A4, ULC GPLL input                      PLL input
core_clk      120 MHz    PLL UL CLKOP                                         primary
bc_clk        40 MHz     PLL UL CLKOS2 through a DCCA                         primary
out_eclk      200 MHz    PLL UL CLKOS, ECLKBRIDGECS, bank 2 ECLK1             edge
out_sclk      100 MHz    CLKDIVF of right-side ECLK1                          primary
linka_eclk    200 MHz    linka_clk, ball G2 (PCLKT6_1), bank 6 ECLK0          edge
linka_sclk    100 MHz    CLKDIVF of left-side ECLK0                           primary
linkb_eclk    200 MHz    linkb_clk, ball L20 (PCLKT3_1), bank 3 ECLK0         edge
linkb_sclk    100 MHz    CLKDIVF of right-side ECLK0                          primary
eth_rx_clk    125 MHz    eth_rxc, ball B11 (PCLKT0_0)                         primary
eth_tx_clk    125 MHz    PLL UR CLKOP                                         primary
eth_tx90_clk  125 MHz    PLL UR CLKOS, 2.0 ns after eth_tx_clk                primary
osc_clk       2.42 MHz   OSCG, DIV 128, nominal                               primary
============  =========  ===================================================  =========

2. PLL Settings
===============

The settings below are those of ``rtl/io/ltf_clocks.v``. The VCO runs at
the input frequency divided by CLKI_DIV and multiplied by CLKFB_DIV and by
the divider of the feedback output. A phase is counted in VCO cycles from
DIV - 1 (the vendor's zero phase) plus FPHASE eighths of a VCO cycle.

============  =====  ========  ==========  =====  ======  ======  ===========  ========
PLL, output   CLKI   CLKI_DIV  CLKFB_DIV   DIV    CPHASE  FPHASE  Phase        Output
============  =====  ========  ==========  =====  ======  ======  ===========  ========
UL CLKOP      40     1         3           5      4       0       0            120 MHz
UL CLKOS      40     1         3           3      2       0       0            200 MHz
UL CLKOS2     40     1         3           15     16      4       2.5 cycles   40 MHz
UR CLKOP      125    1         1           5      4       0       0            125 MHz
UR CLKOS      125    1         1           5      5       2       1.25 cycles  125 MHz
============  =====  ========  ==========  =====  ======  ======  ===========  ========

Both PLLs feed back from CLKOP over the primary network (FEEDBK_PATH
"CLKOP"), which aligns CLKOP at the registers with the input. The VCO of
PLL UL runs at 40 x 3 x 5 = 600 MHz (1.667 ns a cycle) and that of PLL UR
at 125 x 1 x 5 = 625 MHz (1.6 ns a cycle).

The bc_clk rising edge is 2.5 VCO cycles (4.17 ns) after a core rising
edge and therefore 4.17 ns before the next one, against the 3 ns that a
deterministic sample of a bc_clk toggle needs. A whole number of cycles
would give at most 2 cycles (3.33 ns), so the fine phase is used. The
vendor convention takes DIV - 1 of each output as its zero, while the
Trellis PLL calculator takes the CLKOP phase as the zero of every output.
The two differ by 10 VCO cycles for DIV 15 against DIV 5, which is two
whole core periods, so both give the same 4.17 ns. The phase of bc_clk
against the reference edge assumes that the output dividers and the
feedback divider start together. In the simulation model bc_clk rises
4.17 ns after the reference edge.

eth_tx90_clk is 1.25 VCO cycles (2.0 ns, 90 degrees) after eth_tx_clk.

bc_clk has a single load, so nextpnr would route it in fabric. A DCCA puts
it on a primary clock, where its insertion delay matches that of core_clk.

3. Edge Clocks
==============

Each of the banks 2, 3, 6 and 7 has two edge clocks (ECLK0, ECLK1), each
driven by an ECLKSYNC. The sources that an ECLKSYNC input can select are
listed below, as the Trellis database gives them (tiles ECLK_L and ECLK_R).

=====  ======  ==================================================================
Side   Banks   ECLKSYNC input sources
=====  ======  ==================================================================
Left   6, 7    PLL UL and LL (CLKOP, CLKOS), PCLKT6_0, PCLKT6_1, PCLKT7_0,
               PCLKT7_1, fabric
Right  2, 3    PLL UR and LR (CLKOP, CLKOS), PCLKT2_0, PCLKT2_1, PCLKT3_0,
               PCLKT3_1, fabric
=====  ======  ==================================================================

An edge clock of index n can also take the ECLKSYNC output of the other
bank on its side, or the output of a bridge. The right-side ECLKBRIDGECS
drives index 0 and the left-side one drives index 1, in all four banks.

Each side of the device has two CLKDIVF cells. The right-side CLKDIVF of
ECLK index n divides either bank 2 ECLKn or bank 3 ECLKn, so the output link
(bank 2) and link B (bank 3) must use different indices. nextpnr 0.11.1
gives each bank its first free ECLK index, and only an edge clock that
arrives from the left-side ECLKBRIDGECS is put on index 1. PLL LR and PLL
UR can drive bank 2 ECLKSYNC directly, but both were refused for this
reason, as the run record shows. The output link edge clock therefore
comes from PLL UL CLKOS through the left-side bridge.

The edge clock cells of the placement are listed below.

==========  ===================================  ======================  ======================
Link        Source                               ECLKSYNC                CLKDIVF
==========  ===================================  ======================  ======================
Link A      G2, PCLKT6_1                         X0/Y47/ECLKSYNC0_BK6    X0/Y46/CLKDIV0
Link B      L20, PCLKT3_1                        X126/Y47/ECLKSYNC0_BK3  X126/Y46/CLKDIV0
Output      PLL UL CLKOS, X0/Y46/ECLKBRIDGECS1   X0/Y46/BRGECLKSYNC1     X126/Y46/CLKDIV1
==========  ===================================  ======================  ======================

The reset of a link or of the output link drives both STOP of its
ECLKSYNCB and RST of its CLKDIVF. The edge clock is assumed to restart on
the second falling edge after STOP falls, as the simulation model does, so
the divider leaves reset while the edge clock is still stopped, and SCLK
starts in a fixed relation to ECLK. Which ECLK cycle SCLK starts on is not known, and the simulation
model powers up with either start phase (``+CLKDIVF_PHASE=0`` or ``1``).
The ODDRX2F cells of the output link are released by a register on
out_sclk, so their update divider starts one ECLK cycle after an out_sclk
edge with either start phase. IDDRX2F presents a group starting with the
bit taken three ECLK cycles before the SCLK edge, or four with start phase
1. These gearbox conventions follow the vendor's ECP5 simulation library.

4. Resets
=========

Every domain has its own reset, asserted asynchronously and released on
its own clock through two registers. The resets are listed below.

==========  ============  ==========================================================
Domain      Clock         Asserted by
==========  ============  ==========================================================
core        core_clk      PLL UL not locked
link A, B   linkx_sclk    phy_rst of the link receiver (core reset, clock lost, probe
                          window off), which also stops the edge clock
out         out_sclk      PLL UL not locked, or core reset. PLL UL not locked also
                          stops the output edge clock
eth_rx      eth_rx_clk    PLL UR not locked or PHY in reset
eth_tx      eth_tx_clk    PLL UR not locked
osc         osc_clk       none, the registers start from their configuration values
==========  ============  ==========================================================

The link domain reset is asserted while its clock is stopped and released
on the second sclk edge after phy_rst falls. The out reset also holds the
ODDRX2F cells, which leave reset on the first out_sclk edge after it falls.
That release must reach the cells within one ECLK cycle less the out_sclk
insertion delay and their recovery time, about 3 ns, and no tool checks it.

5. Clock Crossings
==================

Every crossing of the design is listed below with its synchroniser and the
bound on its routed delay. A delay is measured from the clock pin of the
launching register to the data pin of the first register in the other
domain. The bounds of the output marker and the phase tick (1.4 ns) and of
the bc_clk toggle (3.5 ns) are derived in section 6. A single bit into two
registers is bounded by one period of the faster clock less 0.3 ns, so at
most one edge of a toggle or one bit of a Gray code is in flight when it is
sampled. A held field, or a RAM entry read after its pointer, is first used
two destination periods after the first register takes the toggle or
pointer, so it is bounded by two destination periods less 0.7 ns (16.0 ns
into the core, 15.3 ns into eth_rx and eth_tx). The output frame buffer
and marker fields are held for a slot, and 20.0 ns is taken for them. The
MDIO command is bounded at 100 ns, well inside the two osc periods (at
least 0.72 us) before it is used. A static field is bounded like a single
bit, so a new board address has settled long before the reply to its write
is built.

=======================  ============================================  =============================================  ========
From, to                 Signals                                       Synchroniser                                   Bound
=======================  ============================================  =============================================  ========
link sclk, core          Slot buffer write pointer (3 bits)            Gray code, two registers (sync_bit)            8.0 ns
link sclk, core          Slot buffer entries (distributed RAM)         Read only after the pointer has passed         16.0 ns
link sclk, core          Link clock toggle (loss watch)                Two registers, loss after no change            8.0 ns
link sclk, core          Aligned and skew-ready flags                  Two registers                                  8.0 ns
link sclk, core          Lane skews (16 bits)                          Held from four sclk cycles before skew_ready   16.0 ns
link sclk, core          CRC error events                              Toggle and two registers (event_sync)          8.0 ns
core, link sclk          phy_rst to ECLKSYNCB, CLKDIVF, IDDRX2F        Asynchronous assert, release through STOP      5.0 ns
core, link sclk          phy_rst into the link domain reset            Asynchronous assert, release through STOP      5.0 ns
core, link sclk          Resync marker                                 Toggle and two registers (event_sync)          8.0 ns
core, bc_clk             Core reset into bc_toggle                     Release clear of bc_clk edges                  3.5 ns
core, out_sclk           Core reset into the out domain reset          Asynchronous assert, two-register release      8.0 ns
several, out_sclk        Out reset to ECLKSYNCB, CLKDIVF and gearbox   Asynchronous assert, release through STOP      5.0 ns
PLL UL, core             core_locked into the core reset               Asynchronous assert, two-register release      8.0 ns
PLL UL, out_sclk         out_locked into the out domain reset          Asynchronous assert, two-register release      9.7 ns
core, out_sclk           Frame buffer entries and their toggles        Toggle per entry, two registers                20.0 ns
core, out_sclk           Slot marker toggle                            Two registers, launch clear of out edges       1.4 ns
core, out_sclk           Marker frame, delay and offset                Held a slot around the toggle                  20.0 ns
out_sclk, core           Phase tick (out_tick)                         Two registers, measured beat                   1.4 ns
out_sclk, core           Armed and alive flags                         Two registers                                  8.0 ns
out_sclk, core           Frame margin toggle                           Two registers                                  8.0 ns
out_sclk, core           Frame margin (6 bits)                         Held from the toggle to the next frame         16.0 ns
out_sclk, core           Frame sent idle (0x000506)                    Toggle and two registers (event_sync)          8.0 ns
bc_clk, core             BC phase toggle                               One register, edge 4.17 ns from core edges     3.5 ns
tc pins, core            tc_accept, tc_command                         I/O cell register, bit of a selected cycle     4.5 ns
several, core            Lock and domain resets of 0x000004            Two registers (sync_bit)                       7.7 ns
eth_rx, core             Register bus request toggle                   Two registers                                  7.7 ns
eth_rx, core             Register bus address, data, write flag        Held from the toggle until the answer          16.0 ns
core, eth_rx             Register bus answer toggle                    Two registers                                  7.7 ns
core, eth_rx             Register bus answer code and read data        Held from the toggle until the next request    15.3 ns
core, eth_rx             Core reset hold                               Two registers                                  7.7 ns
core, eth_tx             DAQ FIFO write pointer toggle                 Two registers                                  7.7 ns
core, eth_tx             DAQ FIFO write pointer (12 bits)              Held until the toggle returns                  15.3 ns
core, eth_tx             DAQ FIFO rows (four lane RAMs)                Read only after the pointer has passed         15.3 ns
eth_tx, core             DAQ FIFO toggle return                        Two registers                                  7.7 ns
eth_tx, core             DAQ FIFO read pointer (12 bits)               Gray code, two registers                       7.7 ns
eth_tx, core             eth_tx reset into the FIFO write side         Asynchronous assert, two-register release      7.7 ns
eth_rx, eth_tx           Reply queue write index (5 bits)              Gray code, two registers                       7.7 ns
eth_rx, eth_tx           Reply descriptors and data ring               Read only after the index has passed           15.3 ns
eth_tx, eth_rx           Reply queue read index, data pointer          Gray code (5 and 12 bits), two registers       7.7 ns
eth_tx, eth_rx           tx_hold                                       Two registers                                  7.7 ns
eth_tx, eth_rx           DAQ datagram sent toggle                      Two registers                                  7.7 ns
eth_rx, eth_tx           Reply buffer entry count (8 bits)             Gray code, two registers                       7.7 ns
eth_rx, eth_tx           Reply buffer bytes                            Read only after the count has passed           15.3 ns
eth_tx, eth_rx           Reply buffer released bytes (12 bits)         Gray code, two registers                       7.7 ns
eth_tx, eth_rx           eth_tx reset into the buffer write side       Asynchronous assert, two-register release      7.7 ns
eth_rx, eth_tx           Board and DAQ host addresses and ports        None, static between register writes           7.7 ns
eth_rx, several          Reset-control bits of 0x000709                Asynchronous assert, two-register release      7.7 ns
PLL UR, eth_rx           eth_locked                                    Two registers, asynchronous eth_rx reset       7.7 ns
osc_clk, eth_rx          PHY reset sequence running                    Two registers, asynchronous eth_rx reset       7.7 ns
osc_clk, eth_rx          osc in reset, MDIO answer, PHY request taken  Two registers, toggles for the last two        7.7 ns
osc_clk, eth_rx          MDIO read data (16 bits)                      Held from the answer toggle                    15.3 ns
eth_rx, osc_clk          MDIO request and PHY reset request toggles    Two registers                                  7.7 ns
eth_rx, osc_clk          MDIO command (27 bits)                        Held from the toggle until the answer          100 ns
PLL UR, eth_tx           eth_locked into the eth_tx reset              Asynchronous assert, two-register release      7.7 ns
JTAG TAP, jtck           JCE1, JSHIFT, JUPDATE, JTDI, JRSTN            One register, half a TCK period                12.0 ns
jtck, JTAG TAP           ER1 shift register output (JTDO1)             Taken by the TAP on the falling TCK edge       12.0 ns
JTAG TAP, core           JRSTN into the core side of the JTAG bridge   Asynchronous assert, two-register release      8.0 ns
jtck, core               JTAG request toggle                           Three registers                                8.0 ns
jtck, core               JTAG request address, data, write flag        Held from the toggle until the next update     16.0 ns
core, jtck               JTAG answer toggle                            Three registers                                8.0 ns
core, jtck               JTAG answer error and read data               Held from the toggle until the next request    66.0 ns
=======================  ============================================  =============================================  ========

The phy_rst bound is the skew between its arrival at STOP and at RST.
ECLKSYNCB waits two falling edges (at least one edge clock cycle, 5 ns)
before it restarts the clock, and RST must be released within that time.
The link domain reset is released on the second sclk edge after phy_rst
falls only if phy_rst reaches it within the same time, so it is bounded
the same way. The out reset (``out_arst``) is built like phy_rst. It
stops the output edge clock and holds CLKDIVF and the gearbox register of
``out_phy``, which is released while the clock is stopped only within the
same 5 ns. These skews are measured from the arrival at STOP of the same
edge clock.

The core reset reaches ``bc_toggle`` in the bc_clk domain without a
synchroniser. It is released on a core edge, so like the BC toggle it must
arrive clear of the bc_clk edge 4.17 ns later and takes the 3.5 ns bound
of section 6. A PLL lock has no clock, and a lock into a two-register
release is bounded by one period of its destination clock less 0.3 ns.

TCK is taken to run at 30 MHz at most (assumed, the rate the JTAG bridge
is written for). The TAP changes its outputs on TCK and takes JTDO1 on the
falling edge, so every path between the JTAGG cell and the jtck registers
has half a TCK period (16.7 ns). A bound of 12.0 ns leaves 4.7 ns for the
delays inside the TAP and the skew between TCK at the TAP and jtck at the
registers, which no tool reports. The request and answer toggles pass
three registers and take the single-bit bound. The held fields follow the
held-field rule, which gives 66.0 ns into jtck at 30 MHz.

The write flag, address and data of both bus bridges are captured by the
core-side request register of each bridge (``bus_we``, ``bus_addr`` and
``bus_wdata``). The arbiter reads those registers a cycle later, so its
pending copies are core registers and not part of the crossing. The
Ethernet bridge loads its request register on the edge after the second
synchroniser register shows the new toggle, which is the case of the
held-field rule. Its engine-running refusal (``refusal_running``) is taken
from the held address on the same edge. The JTAG bridge loads one edge
later, after its third register, so its 16.0 ns bound keeps one more core
period in reserve. Both request registers are cleared outside the request
cycle, so each data input is a gate of a held field and a core signal and
is reached from two clocks.

A held Ethernet field changes only at the next launch, which waits for the
answer. A held JTAG field changes only at the next 57-bit scan, at least
60 TCK cycles (2.0 us at 30 MHz) after the last update. A JTAG request that
waits behind another is captured when that one ends, up to 256 core cycles
(2.13 us) after it was issued. A host that scans without reading done can
therefore fall behind by 0.13 us for each request that times out, and
after about 15 of them a capture could meet the next update. The host must
read done before it scans the next request.

The accept and command pins are taken on every core edge by the input
register of their own I/O cell (IFS1P3DX in ``tc_phy``), and the decoder
uses the bit of the cycle that ``tc_phase`` selects. The pad-to-register
path has no routed segment, so its delay does not depend on placement. At
the reset value of ``tc_phase`` the input budget of the specification,
section 18.2, leaves a setup margin of 5.3 ns, which this delay must fit
in. The bound of 4.5 ns keeps 0.8 ns of it in reserve. A later
``tc_phase`` only adds setup margin. The path from the I/O cell register
into the decoder is a core_clk path that nextpnr times at 120 MHz.

The DAQ FIFO write pointer moves by a whole record at a commit, so it is
passed as a held value with a toggle handshake and not as a Gray code.
tx_hold covers the eth_tx reset and four eth_tx cycles after it, and the
core reset hold covers the core reset and three core cycles after it. The
status bits of register 0x000004 come from PLL UL (lock), the core and
eth_rx (link domain resets), out_sclk and eth_tx, and the eth_tx bit sets
their common bound.

nextpnr does not time paths between clocks, so every bound must be checked
on the routed design. The trial placement (run record "Pin plan
placement") reports the largest cross-domain delays of its own dummy logic
only. The routed delays of the full design are compared with the table
above as section 8 describes.

6. Core and Output Phase
========================

core_clk and out_sclk both come from PLL UL, but out_sclk starts on either
edge of out_eclk and crosses the device on the edge clock network, so their
phase is measured at run time. out_tick toggles on every out_sclk edge and
is sampled in the core through two registers. Six core cycles (50 ns) hold
five out_sclk edges, so exactly one core cycle in six sees no change, and
its place in the six-cycle beat gives the out phase to one sixth of the out
period (1.67 ns).

The slot marker is launched on the core edge two cycles after the one that
closes the quiet cycle. That edge is at least 3.33 ns from every out_sclk
edge as the measurement sees it. The measurement sees each out edge late by
the tick delay, and the marker reaches the out registers late by its own
delay, so the sum of the two delays, the register setup time (0.2 ns,
assumed) and the skew between the primary clocks at the four registers
(0.3 ns, assumed) must stay within 3.33 ns. A bound of 1.4 ns for each
delay meets this with 0.03 ns to spare. The bc_clk toggle is launched
4.17 ns before the next core edge, so with the same setup and skew its
delay may reach 3.67 ns, bounded at 3.5 ns.

The output strobe is re-armed from a new marker at every resync, at every
lock of PLL UL and at every core or out reset. A resync is armed one slot
ahead, so frame 0 of the new grid is already placed. A 2-bit start offset
in the serialiser keeps the frame on the BC grid when a resync moves it
by an odd number of BCs, because 25 ns is 10 bit times.

7. Verification
===============

``tests/prim/run.sh`` runs the simulation models of the ECP5 primitives and
``rtl/io`` under Icarus and Verilator. ``tb_io_clocks`` checks the
frequencies and phases of this plan on ``ltf_clocks``, including the
4.17 ns bc_clk offset, and the loss of lock when the reference stops.
``tb_io_loopback`` sends random words from ``out_phy`` into ``link_phy``
with both CLKDIVF start phases and checks the bit order and the
edge-aligned forwarded clock. The PLL models are ideal: they lock after a
set number of input cycles and have no jitter, so the phase figures above
are design values and were not measured on a device.

8. Crossing Check
=================

``scripts/check_crossings.py`` compares the routed design with the bounds of
section 5 and with the fabric I/O paths of the pin plan (section 8). It
reads the JSON report that ``flow/pnr.sh`` writes with the nextpnr options
``--report`` and ``--detailed-timing-report``. Its detailed part gives the
latest arrival at every register input and primitive pin that ends a timed
path, for each launching clock. Every such pin whose launching and
capturing clocks differ is a crossing pin. It must match the capture pins
of a listed signal below, in a row whose domains match its clocks, and its
arrival must be within the bound of that row. A crossing pin that matches
no row fails, and so does a listed signal that matches no pin.

A pattern below is matched against the pin (cell and port) and against
the name of the net that drives it, and only ``*`` is a wildcard. For the
rows with a pin in the "Skew from" column, the arrival at STOP of the same
edge clock is taken off, so the skew of section 5 is checked.

Arrivals are counted from the clock pin of the launching register, because
nextpnr adds no clock route to an arrival on the primary clock network. The
check confirms this on every reported worst path whose end has a single
arrival, and fails otherwise. An arrival is the latest over every path from
its launching clock, so logic before the first register is included.
nextpnr names the launching clock of a net only once, from its first
endpoint, so a pin reached from several clocks has arrivals whose launch is
not given. The reported worst path of each pair of clocks gives the arrival
from its launching clock at its last pin, and where that and the clock
named for the net account for every arrival of a pin, each arrival is
checked as its own. Any other such pin is held to every row that lists it,
with its latest arrival, and is marked "launch not told apart". It fails if
it is reached from more clocks than its own and the sources of those rows.

The clock names of nextpnr are mapped to the domains of section 5 and of
the pin plan as listed below. nextpnr names every pin and every unclocked
primitive port ``<async>``.

=================================  ==================  ==================
nextpnr clock                      Launch domains      Capture domains
=================================  ==================  ==================
``$glbnet$core_clk``               core                core
``bc_clk``                         bc_clk              bc_clk
``$glbnet$linka_sclk``             link sclk           link sclk
``$glbnet$linkb_sclk``             link sclk           link sclk
``$glbnet$out_sclk``               out_sclk            out_sclk
``$glbnet$eth_rxc$TRELLIS_IO_IN``  eth_rx              eth_rx
``$glbnet$eth_tx_clk``             eth_tx              eth_tx
``$glbnet$osc_clk``                osc_clk             osc_clk
``$glbnet$jtag.jtck``              jtck                jtck
``<async>``                        tc pins, pins,      link sclk,
                                   PLL UL, PLL UR,     out_sclk, pins,
                                   JTAG TAP            JTAG TAP
=================================  ==================  ==================

The crossings of section 5 with "several" at one end stand for the
domains below.

============================================  ==================================
Crossing                                      Domains
============================================  ==================================
Lock and domain resets of 0x000004            PLL UL, eth_rx, out_sclk, eth_tx
Reset-control bits of 0x000709                core, link sclk, out_sclk
Out reset to ECLKSYNCB, CLKDIVF and gearbox   core, PLL UL, eth_rx
============================================  ==================================

nextpnr reports no arrival from the sources below, because the path out
of them or into their only loads has no timing arc. A listed signal from
such a source that no pin matches is reported as not timed. Any fabric
register that reads a trigger-control pin is still matched by its capture
pins and held to the bound.

==============  ===============================================================
Untimed source  Reason
==============  ===============================================================
PLL UL          The LOCK output of EHXPLLL has no timing arc
PLL UR          The LOCK output of EHXPLLL has no timing arc
tc pins         Read only by I/O cell registers, whose pad input has no arc
==============  ===============================================================

The capture pins of each signal are listed below. A signal marked
``untimed`` crosses inside a RAM, where the write is timed in its own clock
and the read in the other, and no routed path spans the two.

Synthesis names most registers after the logic that they drive rather
than after their RTL names, so several patterns follow those names and
must be checked again when the netlist changes. The request registers of
both bus bridges are named after the arbiter multiplexer
(``arbiter.offer_addr`` and ``arbiter.offer_wdata``). Their data inputs
are reached from two clocks, so such a pin is held to both request rows,
whose bounds are equal, and each row also names the write flag register
of its own bridge. The drop decision of the DAQ sender (``discard``)
reads the DAQ host IPv4 address beside the eth_tx record-length compare.
It is a capture of the static host fields, but its register carries the
name of unrelated logic, so no pattern names it and the check reports it
as unlisted.

============================================  ==========================================================  ==========================
Signals                                       Capture pins                                                Skew from
============================================  ==========================================================  ==========================
Slot buffer write pointer (3 bits)            link*_rx.published_gray*
Slot buffer entries (distributed RAM)         untimed
Link clock toggle (loss watch)                link*_rx.clock_toggle
Aligned and skew-ready flags                  link*_rx.all_locked link*_rx.skew_ready
Lane skews (16 bits)                          link*_rx.lane_skew_bits*
CRC error events                              link*_rx.crc_crossing.toggle
phy_rst to ECLKSYNCB, CLKDIVF, IDDRX2F        linka_phy.fabric_divider.RST linka_data[*]$tr_io$IOL.LSR    linka_phy.edge_sync.STOP
phy_rst to ECLKSYNCB, CLKDIVF, IDDRX2F        linkb_phy.fabric_divider.RST linkb_data[*]$tr_io$IOL.LSR    linkb_phy.edge_sync.STOP
phy_rst into the link domain reset            linka_rx.link_reset.*                                       linka_phy.edge_sync.STOP
phy_rst into the link domain reset            linkb_rx.link_reset.*                                       linkb_phy.edge_sync.STOP
Resync marker                                 link*_rx.resync_crossing.toggle
Core reset into bc_toggle                     timer.decoder.bc_toggle_*.LSR
Core reset into the out domain reset          out_reset.*.LSR
Out reset to ECLKSYNCB, CLKDIVF and gearbox   output_phy.fabric_divider.RST output_phy.gearbox_rst*.LSR   output_phy.edge_sync.STOP
core_locked into the core reset               untimed
out_locked into the out domain reset          untimed
Frame buffer entries and their toggles        transmitter.entry_toggle*
Slot marker toggle                            transmitter.marker
Marker frame, delay and offset                transmitter.marker_frame* transmitter.marker_delay*
                                              transmitter.marker_offset* transmitter.restart_*
Phase tick (out_tick)                         transmitter.out_tick
Armed and alive flags                         transmitter.out_armed transmitter.out_alive
Frame margin toggle                           transmitter.margin_toggle
Frame margin (6 bits)                         transmitter.margin_report* transmitter.g_plus_h_*
                                              transmitter.launch_choice_* transmitter.margin_synced_*
Frame sent idle (0x000506)                    transmitter.late_crossing.toggle
BC phase toggle                               timer.decoder.bc_toggle
tc_accept, tc_command                         tc_accept$TRELLIS_IO_IN tc_command$TRELLIS_IO_IN
Lock and domain resets of 0x000004            regs.status_sync.*
Register bus request toggle                   ethernet.request.bridge.request_sync*
Register bus address, data, write flag        ethernet.request.bridge.bus_we_*
                                              ethernet.request.bridge.running_write*
                                              arbiter.offer_addr_* arbiter.offer_wdata_*
Register bus answer toggle                    ethernet.request.bridge.answer_toggle
Register bus answer code and read data        ethernet.request.bridge.answer_data*
                                              ethernet.request.bridge.answer_code*
Core reset hold                               ethernet.request.bridge.hold_sync*
DAQ FIFO write pointer toggle                 daq.fifo.publish_toggle
DAQ FIFO write pointer (12 bits)              daq.fifo.published*
DAQ FIFO rows (four lane RAMs)                untimed
DAQ FIFO toggle return                        daq.fifo.toggle_taken
DAQ FIFO read pointer (12 bits)               daq.fifo.read_gray*
eth_tx reset into the FIFO write side         daq.fifo.tx_reset_sync.* daq.tx_reset_sync.*
Reply queue write index (5 bits)              ethernet.request.replies.write_gray*
Reply descriptors and data ring               untimed
Reply queue read index, data pointer          ethernet.request.replies.read_gray_capture*
                                              ethernet.request.replies.data_gray_capture*
tx_hold                                       ethernet.request.tx_hold
DAQ datagram sent toggle                      ethernet.request.daq_sent_toggle
Reply buffer entry count (8 bits)             ethernet.frame.entry_gray*
Reply buffer bytes                            untimed
Reply buffer released bytes (12 bits)         ethernet.frame.released_gray*
eth_tx reset into the buffer write side       ethernet.frame.tx_reset_sync.*
Board and DAQ host addresses and ports        ethernet.request.daq_sender.daq_*
                                              ethernet.frame.transmit.payload_length_*
                                              ethernet.frame.transmit.entry_done_*
                                              ethernet.frame.transmit.fetch_start_*
Reset-control bits of 0x000709                core_reset.*.LSR out_reset.*.LSR linka_phy.* linkb_phy.*
                                              linka_data* linkb_data*
eth_locked                                    untimed
PHY reset sequence running                    ethernet.phy_running ethernet.rx_reset.*
                                              ethernet.eth_rx_rst_*
osc in reset, MDIO answer, PHY request taken  ethernet.osc_in_reset ethernet.mdio_answer
                                              ethernet.phy_request_seen
MDIO read data (16 bits)                      ethernet.mdio_read_data*
MDIO request and PHY reset request toggles    ethernet.mdio_request ethernet.phy_request
MDIO command (27 bits)                        ethernet.mdio.*
                                              eth_mdc_*
eth_locked into the eth_tx reset              untimed
JCE1, JSHIFT, JUPDATE, JTDI, JRSTN            jtag.*
ER1 shift register output (JTDO1)             jtag.tap.JTDO1
JRSTN into the core side of the JTAG bridge   jtag.tap_hold_*.LSR jtag.tap_rst_*.LSR
JTAG request toggle                           jtag.request_sync*
JTAG request address, data, write flag        jtag.bus_we_* jtag.request_we* jtag.request_addr*
                                              jtag.request_data* arbiter.offer_addr_*
                                              arbiter.offer_wdata_*
JTAG answer toggle                            jtag.done_sync*
JTAG answer error and read data               jtag.shift_* jtag.jtdo1_*
MDC, MDIO data and enable, eth_rst_n          eth_mdc$tr_io.I eth_mdio$tr_io.I eth_mdio$tr_io.T
                                              eth_rst_n$tr_io.I
MDIO read data                                eth_mdio$TRELLIS_IO_IN
Flash SCK (USRMCLK), CS, MOSI, WP, HOLD       flash.user_clock.PADDO flash_cs_n$tr_io.I
                                              flash_mosi$tr_io.I flash_wp_n$tr_io.I flash_hold_n$tr_io.I
Flash MISO                                    flash_miso$TRELLIS_IO_IN
============================================  ==========================================================  ==========================

``make crossings`` runs the check by signal on the report of every seed of
``make full`` (``build/pnr/seedN/report.json``) and fails on a report
without its detailed part. Given a nextpnr log, or a report without the
detailed part, the check falls back to the worst path of each pair of
clocks and says so. That path is compared with the smallest bound listed
for the pair, so a pair that fails may still have every signal within its
own bound. A skew row is used there only for a pair that has no other row,
and then as an absolute delay. In a log only
the sections after "Routing complete" are read, and the total of each must
agree with its "Max delay" line.

The check fails on a clock that has no row here, on a missing file, table
or report section, and on any entry that it cannot read.
``scripts/check_crossings.py --self-test`` runs the small plan and the
doctored reports of ``tests/cases/crossings`` and reads this plan, and CI
runs it.
