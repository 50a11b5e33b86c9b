.. ===========================================================================
.. specification.rst  Track fitter image specification
.. ===========================================================================

===============================================
Level-1 Track Fitter Image: Specification
===============================================

1. Design
=========

The image fits track candidates from two pattern-recognition links on an
LFE5U-85F-8BG381. Link A feeds chain A (sectors 0 to 15) and link B feeds
chain B (sectors 16 to 31). Each chain has its own link receiver, residual
unit, fit engine, best-fit selector and duplicate filter, so a lost link
leaves the other chain untouched. The chains meet in the decision unit, the
output frame builder and the DAQ builder.

Every unit works on one time base, the slot. A slot is 200 ns and contains
8 bunch crossings (BC), 24 core cycles at 120 MHz, 20 link fabric cycles at
100 MHz and 40 edge clock cycles at 200 MHz. The core keeps a slot counter
(``core_slot``, 9 bits), a cycle counter within the slot (``core_cycle``,
0 to 23) and a BC counter (``core_bc`` = 8 x ``core_slot`` + ``core_cycle``
div 3, 12 bits). All three restart at 0 at the start of slot 0 after a
resync.

All integers in this document are two's complement where signed. Bit 0 is
the least significant bit. ``sat_w(x)`` clamps x to the signed range
[-2^(w-1), 2^(w-1)-1]. ``x >>> s`` is an arithmetic shift right (rounding
towards minus infinity). No other rounding is used anywhere in the datapath.

2. Candidate record
===================

A candidate is a 256-bit record. Its fields are listed below.

============  ================  ========  =============================================
Field         Bits              Type      Meaning
============  ================  ========  =============================================
tag           [255:244]         u12       Event tag, the BC of the event mod 4096
sector        [243:239]         u5        Sector 0 to 31
hitmap        [238:233]         u6        Bit L set when layer L has a stub
seed          [232:225]         s8        Coarse curvature seed
reserved      [224:192]         33 bits   Zero when sent, ignored when received
stub L        [32L+31:32L]      32 bits   Stub of layer L (L = 0 to 5)
stub L phi    [32L+31:32L+16]   s16       Phi relative to the sector centre
stub L z      [32L+15:32L]      s16       Z
============  ================  ========  =============================================

A stub whose hit map bit is clear is ignored. The physical units of phi, z
and the fit outputs are set by the model's geometry (section 12).

A candidate on link A must carry a sector from 0 to 15 and one on link B a
sector from 16 to 31. A candidate with the wrong half is counted in the
receiver's ``sector_error`` counter and its read slot is missing (section
8.4).

3. Input link frame
===================

Each input link carries one 320-bit frame per slot, 80 bits on each of its
four lanes. The frame payload is 288 bits, given below from its first bit.

=========  =======  ==============================================
Field      Bits     Meaning
=========  =======  ==============================================
slot       8        Sender's slot number since resync, mod 256
type       8        0x00 idle, 0x01 candidate, others invalid
record     256      Candidate record (all zeros in an idle frame)
crc        16       CRC-16 over slot, type and record
=========  =======  ==============================================

The payload is written as one 288-bit word P[287:0] with the slot number
in P[287:280] and the CRC in P[15:0]. Lane l (0 to 3) sends its 8-bit sync
word and then P[287-72l : 216-72l], most significant bit first. The input
sync words are 0xF1, 0xF2, 0xF4 and 0xF8 for lanes 0 to 3.

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR, computed most significant bit first over the
272 bits P[287:16]. An idle frame carries a valid CRC.

The sender starts frame n (slot number n mod 256) at the start of its slot
n, which is nominally the start of core slot n. The phase between the two
is unknown and drifts within the drift window of section 9.

A frame of any type other than 0x00 and 0x01 is counted in ``type_error``
and its read slot is missing (section 8.4).

4. Fit patterns and lanes
=========================

Layers are numbered 0 to 5. A pattern is a set of at least four layers. The
22 patterns and their identifiers are listed below.

==========  =================================  ==================
Pattern id  Layers                              Size n
==========  =================================  ==================
0           all six                             6
1 to 6      all but layer p-1                   5
7 to 21     all but layers a and b, a < b       4
==========  =================================  ==================

The four-layer patterns are numbered in lexicographic order of (a, b):
(0,1) is 7, (0,2) is 8, (0,5) is 11, (1,2) is 12 and (4,5) is 21.
Identifier 31 marks the default result.

Each engine has seven lanes. Pattern 0 runs in lane 0 and pattern p from
1 to 6 runs in lane p. The four-layer pattern without layers a and b runs
in lane (4 x (a + b + 2)) mod 7. This is the near-one-factorisation of the
complete graph on lanes 0 to 6 with layer L on vertex L + 1, so lane 0
holds patterns (0,5), (1,4) and (2,3), each other lane holds two four-layer
patterns, and no lane holds a pattern without the layer of its own number
minus one.

A candidate with hit map h and n = popcount(h) layers is fitted as follows.

* n = 6: pattern 0 and patterns 1 to 6, in lanes 0 to 6.
* n = 5, layer m missing: pattern m + 1 in lane m + 1, and the five
  four-layer patterns without m and one other layer, each in its own lane.
  One lane is idle.
* n = 4: its single pattern, in its lane. Six lanes are idle.
* n < 4: no fit. The candidate gets the default result (section 7).

5. Fixed-point fit
==================

5.1 Residuals
-------------

The residual unit forms twelve residuals from the record, two per layer.

    r_phi[L] = sat18(phi[L] - ((seed x kphi[s][L]) >>> 8))

    r_z[L]   = z[L] (sign-extended to 18 bits)

Here s is the sector within the chain (sector mod 16) and kphi[s][L] is a
programmable signed 18-bit curvature correction per sector and layer.

The residual vector of a pattern with n layers holds 2n entries. For the
k-th layer of the pattern in ascending order (k = 0 to n-1), entry 2k is
r_phi and entry 2k + 1 is r_z.

5.2 Coefficients
----------------

The coefficient set of a pattern is a 2n by 2n matrix of signed 17-bit
integers c[q][j]. Row q multiplies the residual vector and gives the row
sum

    acc[q] = sum over j of c[q][j] x res[j]

which is exact (40 bits are enough). The role of each row is given by the
row-role table (section 5.4).

Each coefficient is stored as an 18-bit word. Bits [16:0] hold the
coefficient and bit 17 holds even parity, so the XOR of all 18 bits of a
good word is zero. A sector has 144 + 6 x 100 + 15 x 64 = 1,704
coefficients.

5.3 Row results
---------------

The row results depend on the role.

=========  ====  =============================================================
Role       Code  Result
=========  ====  =============================================================
invpt      0     invpt = sat13(seed x 32 + (acc >>> 16))
phi0       1     phi0 = sat13(acc >>> 16)
tanl       2     tanl = sat12(acc >>> 16)
z0         3     z0 = sat12(acc >>> 16)
d0         4     d0 = sat13(acc >>> 16), reserved, ignored in this image
chi        7     v = sat12(acc >>> 16), adds v x v to the chi-square sum
none       5, 6  Row is ignored
=========  ====  =============================================================

The chi-square of a fit is chi2 = min(sum >> 4, 4095), an unsigned 12-bit
value. With chi rows scaled to 1/8 of the hit resolution, one unit of
chi2 is 1/4 of a unit of chi-square. The degrees of freedom of a fit are
dof = 2n - 4.

A parameter role that no row carries gives zero.

5.4 Row-role table
------------------

The row-role table holds a 3-bit role for each row q (0 to 11) and each
pattern size n (4, 5, 6). Its reset and default contents give rows 0 to 3
the roles invpt, phi0, tanl and z0, and every other row the role chi. The
transverse impact parameter will later take row 4 of the five- and
six-layer patterns by a change of this table alone.

5.5 Coefficient storage
-----------------------

Each engine has eight row units of five multipliers. Units 0 and 1 serve
lane 0, and unit k + 1 serves lane k for k = 1 to 6. Each multiplier has
its own 1024 x 18 coefficient RAM, numbered ram = 5 x unit + mult (0 to 39).
The RAM address is sector mod 16 in bits [9:6] and a local index in bits
[5:0].

A row with 2n coefficients is computed in B beats, with B = 3 for n = 6 and
B = 2 otherwise. In beat t multiplier m takes coefficient j = 5t + m and
residual j. A slot with j >= 2n holds zero.

In lane 0, unit u (0 or 1) computes the rows q with q mod 2 = u, as local
row ql = q div 2. In lanes 1 to 6 the one unit computes every row, with
ql = q. The local index of coefficient (q, t) is base + ql x B + t, with the
bases below. Unused words hold zero.

===========  ======================================  ========  ==========
Units        Pattern                                 Base      Words
===========  ======================================  ========  ==========
0, 1         pattern 0                               0         18
0, 1         first four-layer pattern of lane 0      18        8
0, 1         second four-layer pattern of lane 0     26        8
0, 1         third four-layer pattern of lane 0      34        8
2 to 7       five-layer pattern of the lane          0         20
2 to 7       first four-layer pattern of the lane    20        16
2 to 7       second four-layer pattern of the lane   36        16
===========  ======================================  ========  ==========

The four-layer patterns of a lane are taken in ascending pattern id. The
deepest RAM uses 52 words per sector, so 16 sectors fit in 1,024 words.

5.6 Engine timing
-----------------

All seven lanes of an engine start together at cycle 0 of the slot after
the record is read. Lane 0 takes 18 beats for pattern 0 and 8 for a
four-layer pattern. Lanes 1 to 6 take 20 beats for a five-layer pattern and
16 for a four-layer pattern. Every fit of a candidate is therefore issued
within 20 of the 24 cycles of a slot, and one candidate is accepted per
slot and engine.

Parity is checked on every coefficient read of an issued beat. A fit that
read a word with bad parity is marked and cannot be selected. Each parity
error increments the engine's ``parity_errors`` counter.

6. Best-fit selection
=====================

Each fit that ran and has no parity error is eligible. Its score is

    X     = chi2 x 64

    score = (X >> a[dof]) + (b_en[dof] ? X >> b[dof] : 0) + offset[dof]

with the 4-bit shifts a and b, the enable b_en and the 16-bit unsigned
offset programmable for each of dof = 4, 6 and 8. The lowest score wins,
and a tie goes to the lowest lane. The selected fit gives the track's
pattern, invpt, phi0, tanl, z0 and chi2.

With the reset values a = 6, b_en = 0 and offset = 0 the score equals
chi2.

7. Default result
=================

A candidate with fewer than four layers, or whose fits all have parity
errors, gets the default result: invpt, phi0, tanl, z0 and d0 zero, chi2
4095, pattern 31 and the default flag set. A default result takes part in
neither duplicate removal nor the decision.

8. Duplicate removal and decisions
==================================

8.1 Duplicates
--------------

Each chain keeps the non-default, non-duplicate tracks of the last 7 read
slots. A new track T is a duplicate when an earlier kept track h has the
same tag and sector, and the number of layers L that are in both selected
patterns and have identical 32-bit stubs is at least ``dup_shared``
(1 to 6). A value of 0 disables the removal. A duplicate is not kept, is
left out of the output frame (its track word is all zeros) and is counted
in no decision. It is kept in the DAQ record with its duplicate flag and
counted in register 0x000407.

8.2 Cuts
--------

There are eight cuts, j = 0 to 7. A track passes cut j when it is neither
default, duplicate nor late, and

::

    |invpt| <= invpt_max[j], |tanl| <= tanl_max[j], |z0| <= z0_max[j]
    and chi2 <= chi2_max[j].

Decision bit j of BC E is set when at least ``mult[j]`` tracks with tag E,
from both chains, pass cut j. A ``mult`` of 0 disables the bit.

8.3 Decision timing and late tracks
-----------------------------------

The decision bits of the eight BCs 8e to 8e + 7 leave in output frame
e + ``dec_delay`` (in slots, programmable). A track read in slot r leaves
in output frame r + 4. It counts in the decision of its tag E when it
leaves in the same frame as that decision or an earlier one, that is when
d = (floor(E/8) + dec_delay - (r + 4)) mod 512 is at most 31. Otherwise
it is late, is sent with its late flag set and counts in no decision. Each
late track increments ``late_tracks``.

8.4 Missing links
-----------------

A read slot of a chain is missing when its entry was not valid, its slot
number did not match, its CRC failed, its type or sector was invalid, or
the link was lost. The tracks of a missing slot are all zeros, and output
status bit ``trk_miss_a`` (or ``_b``) is set in the frame that carries them.

The candidates of an event with slot e arrive in read slots e + ``win_off``
to e + ``win_off`` + W - 1, where ``win_off`` and W (1 to 8) are
programmable figures of the pattern-recognition side. The frame carrying
the decisions of slot e sets ``dec_miss_a`` (or ``_b``) when any of these
read slots of that chain was missing. All eight BCs of a frame share one
window, so the flag is exact for each decision. The DAQ record carries the
same flags.

9. Slot timing and fixed latency
================================

The core reads entry (core_slot - K) mod 8 of each slot buffer at cycle C
of the slot, with K (1 to 7, reset 2) and C (0 to 17, reset 12)
programmable. The read slot r is the current core_slot. The track of read
slot r leaves in output frame r + 4. Output frame N leaves the pins with
its first bit 50 ns (2 BC) after the start of core slot N.

The latency from the first bit of an input frame at its nominal position to
the last bit of its track at the output pins is therefore

    latency = (K + 5) x 24 + 6 core cycles,

which is 174 core cycles (1,450 ns) at K = 2. The decision delay in slots
must satisfy dec_delay >= win_off + W - 1 + 4.

A resync clears every slot-buffer valid bit, every pipeline stage, the
duplicate history and the decision counters. Read slots 0 to K - 1 of the new grid find no frame of
that grid and are missing, and read slots below 0 (the tracks of frames 0
to 3) count as missing as well. The first frame after a resync is frame 0.

10. Output link frame
=====================

The output link carries one 320-bit frame per slot with the same lane
layout, bit order and CRC as the input link. The output sync words are
0xE1, 0xE2, 0xE4 and 0xE8. The payload is given below from its first bit.

=============  ====  ==========================================================
Field          Bits  Meaning
=============  ====  ==========================================================
slot           8     Frame number N mod 256
status         8     See below
decisions      64    8 bits for each of BCs 8e to 8e+7, BC 8e first, bit j
                     of each byte is decision j, e = N - dec_delay
track A        96    Track word of chain A, read slot N - 4
track B        96    Track word of chain B, read slot N - 4
crc            16    CRC-16 over the first 272 bits
=============  ====  ==========================================================

The status byte is listed below.

======  ============  =======================================================
Bits    Name          Meaning
======  ============  =======================================================
[7:6]   frame_type    00 data, 01 idle (core not running), others reserved
[5]     trk_miss_a    Chain A read slot N - 4 was missing
[4]     trk_miss_b    Chain B read slot N - 4 was missing
[3]     dec_miss_a    A chain A slot of the decided event window was missing
[2]     dec_miss_b    A chain B slot of the decided event window was missing
[1:0]   reserved      Zero
======  ============  =======================================================

A track word is listed below. An empty, missing or duplicate slot sends an
all-zero word.

=========  =======  ===================================================
Field      Bits     Meaning
=========  =======  ===================================================
valid      [95]     Track present
default    [94]     Default result
late       [93]     Decision of its event already sent
pattern    [92:88]  Selected pattern id, 31 for default
tag        [87:80]  Event tag bits [7:0]
sector     [79:75]  Sector
invpt      [74:62]  s13
phi0       [61:49]  s13
tanl       [48:37]  s12
z0         [36:25]  s12
chi2       [24:13]  u12
d0         [12:0]   s13, reserved, zero in this image
=========  =======  ===================================================

11. Trigger control
===================

The trigger-control input carries the 40 MHz reference clock, an accept
pair and a command pair. Both pairs carry one bit per BC, launched on the
rising edge of the reference.

An accept bit set in BC b accepts event E = b - ``acc_delay`` (mod 4096),
with ``acc_delay`` programmable up to 255 BCs.

A command is an 8-bit frame sent most significant bit first: a start bit
of 1, a 4-bit code, two zero bits and a parity bit that makes the number of
ones in the frame even. The line is 0 between commands. Code 0x1 is a
resync. Other codes are counted in ``cmd_unknown`` and ignored, and frames
with bad parity or non-zero reserved bits are counted in ``cmd_errors`` and
ignored. When BC p carries the parity bit of a resync, slot 0 of the new
grid starts at the start of BC p + 16, that is 400 ns after the reference
edge that launched the parity bit.

12. Register bus
================

Registers and memories are reached through one core-domain bus with a
24-bit word address and 32-bit data. The regions are listed below.

=====================  =====================================================
Word address           Region
=====================  =====================================================
0x000000 to 0x0000FF   Global identification, control and status
0x000100 to 0x0001FF   Link A receiver
0x000200 to 0x0002FF   Link B receiver
0x000300 to 0x0003FF   Timing and trigger control (K, C, dec_delay, W, ...)
0x000400 to 0x0004FF   Selection, duplicate removal and cuts
0x000500 to 0x0005FF   Output link
0x000600 to 0x0006FF   DAQ builder
0x000700 to 0x0007FF   Ethernet port and flash
0x001000 to 0x00105F   kphi of chain A, address 6 x s + L
0x001100 to 0x00115F   kphi of chain B
0x001200 to 0x00122F   Row-role table, address 16 x (n - 4) + q
0x100000 to 0x10FFFF   Engine A coefficient RAMs, address 1024 x ram + word
0x200000 to 0x20FFFF   Engine B coefficient RAMs
0x400000 to 0x4FFFFF   Playback and spy memories
=====================  =====================================================

The register map within each region is given in the interface document.
Region 0x000700 is answered inside the Ethernet port (section 21) and never
reaches the core-domain bus.

12.1 Bus protocol
-----------------

A bus master raises its request for one core cycle with its write flag,
word address and write data, and holds no second request until it has its
answer. The unit that owns the region answers with one cycle of
``bus_ack``, and ``bus_rdata`` for a read, at most 16 cycles after the
request reaches it. The exception is a write to a selection register
(score, cut or ``dup_shared``), which is answered when it is stored at a
slot end, at most 27 cycles after the request reaches the register unit
(interface, section 4.6). A unit whose logic is in reset answers at once
with ``bus_err`` and changes nothing.

Three masters share the bus: the Ethernet port, the JTAG bridge and, in
simulation, the test backdoor. An arbiter in front of the bus keeps one
pending request for each master and issues one request at a time. When
several are pending it takes them in round-robin order (Ethernet, JTAG,
backdoor), starting after the master it served last. After a reset the
Ethernet port comes first. A request issued to an idle bus reaches the bus
register in the cycle after the master raised it, as without the arbiter.
The answer (``bus_ack``, ``bus_err`` and ``bus_rdata``) is returned to the
master whose request was issued and to no other, and the arbiter issues the
next request in the cycle after the answer. An issued request that no unit
answers within 64 cycles is given up by the arbiter without an answer. With
``bus_req`` in cycle i, an answer is taken up to cycle i + 64, and without
one the next request is issued in cycle i + 65. The arbiter keeps no tag,
so an answer later than that would be taken for the next request. No unit
of the core answers that late, because each answers within 27 cycles of the
request reaching it. A request therefore waits behind at most two others of
65 cycles each. It is issued within 130 cycles of being raised and is
answered or given up by cycle 195. Every master ends a request that has had
no answer after 256 cycles with a time-out of its own, so the arbiter never
holds a request that its master has ended.

A core reset clears the arbiter, and while the core is in reset the arbiter
takes no request. The backdoor waits for the end of a core reset before it
raises a request.

The Ethernet port and the JTAG bridge pass each request into the core as a
toggle with held write flag, address and data, and get the answer back as
a toggle with held status and read data. No toggle, synchroniser or held
field of these crossings is cleared by a core or Ethernet reset, because a
toggle cleared on one side looks like a new request or answer on the other.
The TAP reset clears both toggles of the JTAG bridge together (section
20.2), so neither side sees a new request. While the core is in reset, and
for three core cycles after it, the core side of each bridge takes every
request toggle as seen, executes nothing and sets its answer toggle equal
to the request toggle with the status "domain in reset" (the error bit of
the JTAG answer). A
request that is pending when a core reset starts, or raised during it,
therefore ends with "domain in reset" and is not executed after the
release. Each bridge counts its 256-cycle time-out in core cycles from its
own request. core_clk cannot be relied on while PLL UL is unlocked, so the
Ethernet port also ends a request at once with "domain in reset" when it
sees the core reset hold while it waits, whether or not the access was
done. A JTAG request stays unanswered until core_clk runs again.

12.2 Registers used by the datapath
-----------------------------------

The registers below are fixed here because the datapath and its tests
depend on them. Unlisted addresses in a region read as zero.

==========  ======  =====================================================
Address     Access  Content
==========  ======  =====================================================
0x000000    R       Identification 0x4C544631
0x000002    RW      Control: [0] run, [1] parity inject on coefficient writes
0x000100    R       Link A status: [0] clock present, [1] aligned, [2] joined
0x000101    R       Link A CRC errors
0x000102    R       Link A type errors
0x000103    R       Link A sector errors
0x000104    R       Link A missing read slots
0x000105    R       Link A minimum arrival margin, core cycles
0x000200    R       Link B registers, as 0x000100 to 0x000105
0x000300    RW      K, reset 2
0x000301    RW      C, reset 12
0x000302    RW      dec_delay, reset 10
0x000303    RW      W, reset 3
0x000304    RW      win_off, reset 4
0x000305    RW      acc_delay, reset 200
0x000306    R       cmd_unknown
0x000307    R       cmd_errors
0x000308    R       Resync count
0x000400    RW      Score for dof 4: [3:0] a, [7:4] b, [8] b_en, [31:16] offset
0x000401    RW      Score for dof 6, as above
0x000402    RW      Score for dof 8, as above
0x000403    RW      dup_shared, reset 0
0x000404    R       late_tracks
0x000405    R       Engine A parity errors
0x000406    R       Engine B parity errors
0x000407    R       Duplicate tracks removed
0x000410    RW      Cut 0 invpt_max (u13), reset 0
0x000411    RW      Cut 0 tanl_max (u12), reset 0
0x000412    RW      Cut 0 z0_max (u12), reset 0
0x000413    RW      Cut 0: [11:0] chi2_max, [17:16] mult, reset 0
0x000414    RW      Cut 1, as 0x000410 to 0x000413, and so on to cut 7
==========  ======  =====================================================

Coefficient RAM words are written as the 17-bit coefficient in [16:0]. The
parity bit is generated on write and inverted while parity inject is set.
A read returns the stored 18 bits. Coefficient RAMs can be written and
read only while run is 0. An access while run is 1 is answered with
``bus_err``.

13. Units and internal interfaces
=================================

The core-domain units hand data over at slot boundaries. A value "held in
slot s" is registered by cycle 0 of slot s and stays unchanged to its
cycle 23. The handovers of one candidate read in slot r are listed below.

==========================  ========================================  ============
From, to                    Content                                   Held in
==========================  ========================================  ============
Link receiver, residual     Record, slot state (present or missing)   r (from C+2)
Residual unit, engine       12 residuals, hit map, sector, seed       r + 1
Engine, selector            Per lane: ran, parity error, pattern,     r + 2 (from
                            invpt, phi0, tanl, z0, d0, chi2, dof      cycle 12)
Selector, decision unit     Track result and DAQ candidate entry      r + 3
Decision unit, frame        Frame N = r + 4 payload                   written
builder, output link                                                  in r + 3
==========================  ========================================  ============

13.1 Link receiver
------------------

The link receiver takes the four lanes from the input gearing (4 bits per
lane and link fabric cycle, first bit in bit 3), finds the sync words,
deskews the lanes, checks the CRC and writes the 288-bit payload into an
8-entry slot buffer at entry (slot number mod 8). Lanes may differ by up to
8 bits (two fabric cycles). Each entry has a valid bit in the core domain.
It is set when the synchronised write pointer passes the entry and cleared
when the entry is read, when the link is lost and at resync. At cycle C of
every slot the core reads entry (core_slot - K) mod 8. The slot is missing
when the entry is not valid, its slot number differs from (core_slot - K)
mod 256, its CRC failed, its type is invalid or its sector is in the wrong
half, or the link has not joined. A frame whose CRC fails is counted and
not written, because its slot number cannot be trusted and could name the
entry of another frame. Its read slot then finds an entry that is not
valid or holds another slot number, so it is missing all the same.

13.2 Fit engine
---------------

The engine takes the twelve residuals r_phi[0], r_z[0] to r_phi[5], r_z[5]
in layer order (not compacted), the hit map, the sector within the chain,
the seed, and ``start_next`` and ``hitmap_next`` in cycle 23 of slot r.
Every row unit registers its own start and hit map from them.
``hitmap_next`` is a register of the residual unit, decided in cycle 21 and
held from cycle 22 of slot r. The residuals are held from cycle 0 to cycle
19 of slot r + 1, the sector and seed from cycle 0. It compacts the
residuals of each lane's pattern itself. It presents the results of all
seven lanes with a one-cycle ``fit_done`` pulse at a fixed cycle no later
than cycle 12 of slot r + 2, held until the next ``fit_done``. For a
candidate with fewer than four layers every lane reports ``ran`` = 0.

13.3 Selector and duplicate filter
----------------------------------

The selector applies section 6 and section 7, the duplicate filter section
8.1. Its result, held in slot r + 3, contains the track word of section 10
without the late flag, the duplicate flag, the candidate record and the
chi2 and dof of every lane for the DAQ record.

The selector keeps its own registered copy of the score settings and of
every lane result, loaded in the cycle after ``fit_done``, and scores two
lanes a cycle from these copies. For a ``fit_done`` in cycle 12 of slot
r + 2 the selected pattern is final in cycle 21, which the duplicate filter
needs to count shared layers before the slot end, and the other fields of
the selected fit in cycle 23.

13.4 Decision unit and frame builder
------------------------------------

In slot r + 3 the decision unit applies the cuts to the tracks of both
chains, sets the late flags, updates the decision counters of their tags,
reads and clears the decision bits of slot e = N - dec_delay and writes the
272 bits of frame N = r + 4 before its CRC into the output buffer. The
output link adds the CRC and sync words and sends frame N with its first bit
50 ns after the start of core slot N.

13.5 Slot timing and reset distribution
---------------------------------------

The slot timer also drives ``next_slot``, ``next_cycle``, ``next_bc``,
``next_resync``, ``next_resync_soon`` and ``next_slot_start``, the values
that ``core_slot``, ``core_cycle``, ``core_bc``, ``resync``,
``resync_soon`` and ``slot_start`` take one cycle later. Each unit takes its
copy of the slot timing from a ``slot_tap``, which registers the next values
beside the unit, so every copy equals the original in every cycle and no
timing net crosses the die. A ``reset_tap`` beside each unit gives that
unit's copy of its domain reset. It is asserted asynchronously with the
domain reset and released one cycle after it, so every unit of a domain
leaves reset in the same cycle. Tap registers are kept apart in synthesis.
The engine takes the domain reset and makes one reset tap for its control
and one for each row unit.

13.6 DAQ candidate entry
------------------------

Each chain hands its DAQ candidate entry to the accept pipeline together
with the track of section 13.3. The entry of read slot r is held in slot
r + 3 on the ports below.

================  =====  ==================================================
Port              Bits   Content
================  =====  ==================================================
daq_present       1      A present candidate was read in slot r
daq_tag           12     Its event tag
daq_entry         480    Bytes 0 to 59 of the candidate entry of section
                         19.2, byte 0 in [479:472]. The late flag is zero
================  =====  ==================================================

Bytes 44 and 45 (d0) are zero. A lane that did not run, and every lane of
a candidate with fewer than four layers, has a zero lane word.

The decision bits and ``dec_miss`` flags reach the DAQ builder as the 272
frame bits that the decision unit writes into the output buffer
(``frame_we``, ``frame_bits``, first frame bit in bit 271).

13.7 DAQ FIFO
-------------

The DAQ builder writes records into the DAQ FIFO in the core domain and
the Ethernet port reads them in the eth_tx domain. The write pointer seen
by eth_tx moves only when a record is complete, so a record is never read
in part. The read side is listed below.

================  =====  ==================================================
Port              Bits   Content
================  =====  ==================================================
daq_empty         1      No complete record is waiting
daq_data          64     Word at the head, shown while daq_empty is 0
daq_pop           1      Takes the head word
================  =====  ==================================================

Each record starts with a length word holding the record length in bytes
in [15:0] and zero above, followed by the record in words of eight bytes,
byte 0 in [63:56]. The last word is padded with zeros.

13.8 Ethernet port
------------------

The Ethernet port is built from a frame layer (MAC, ARP, IPv4, ICMP and
UDP) and a request layer (request decoder, bus master, region 0x000700,
MDIO, PHY reset, reply builder and DAQ sender). The frame layer passes
control-port datagrams to the request layer in the eth_rx domain on the
ports below.

================  =====  ==================================================
Port              Bits   Content
================  =====  ==================================================
rx_start          1      First payload byte follows. rx_mac, rx_ip and
                         rx_port hold the source until the next rx_start
rx_mac            48     Source MAC address
rx_ip             32     Source IPv4 address
rx_port           16     Source UDP port
rx_valid          1      rx_data holds the next UDP payload byte
rx_data           8      Payload byte
rx_end            1      The datagram has ended. rx_good is valid with it
rx_good           1      FCS, IPv4 header and UDP checks passed
rx_drop           1      One pulse for every received frame that was
                         dropped (FCS, address, type or length)
================  =====  ==================================================

The request layer buffers a datagram and executes it only after
``rx_good``. In the eth_tx domain it offers two datagram sources, replies
and DAQ, to the frame layer, which sends replies first and interleaves the
two at frame boundaries. Each source uses the ports below, with the prefix
``reply_`` or ``daq_``.

================  =====  ==================================================
Port              Bits   Content
================  =====  ==================================================
_req              1      A datagram is ready. The fields below hold until
                         _done
_mac              48     Destination MAC address
_ip               32     Destination IPv4 address
_src_port         16     Source UDP port
_dst_port         16     Destination UDP port
_length           11     UDP payload length in bytes
_data             8      Next payload byte, valid whenever _req is 1
_next             1      The frame layer has taken _data, and the source shows
                         the following byte in the next cycle
_done             1      The frame has been sent
================  =====  ==================================================

The board MAC address, IPv4 address and control port come from region
0x000700 in the eth_rx domain. They change only by a register write and
are taken by the transmit side as static values.

13.9 Flash controller
---------------------

The flash controller runs in the eth_rx domain and drives the SPI pins
through USRMCLK at eth_rx / 4 (31.25 MHz). The request layer starts an
operation with a one-cycle ``flash_start`` and the ports below.

=================  =====  =================================================
Port               Bits   Content
=================  =====  =================================================
flash_start        1      Start the operation below
flash_op           8      Opcode 0x10 to 0x14 of section 21.2
flash_addr         24     Byte address of the request
flash_count        11     Count of the request
flash_wr_index     11     Byte of the request data that the controller
                          wants, from 0
flash_wr_data      8      That byte, one cycle after flash_wr_index
flash_rd_valid     1      flash_rd_data holds the next byte read
flash_rd_data      8      Byte read from the flash
flash_done         1      The request can be answered. flash_status is
                          valid with it
flash_status       8      Status code of section 21.2
flash_busy         1      An operation runs, in the controller or in the
                          flash chip
flash_reg          32     Content of register 0x00070F
=================  =====  =================================================

A read streams its bytes on ``flash_rd_valid`` before ``flash_done``. An
erase or page program is answered when its command has been sent, and
``flash_busy`` stays set until the flash status shows the end of the
operation.

13.10 Playback and spy memories
-------------------------------

Each link receiver shows the 288-bit payload of every read slot on
``rd_payload`` with ``rd_strobe``, missing or not. While its input memory
is in playback (``pb_active``, which changes only at slot 0 of a resync)
the link receiver takes the entry from ``pb_payload`` instead of the slot
buffer. ``pb_payload`` holds entry (r - K) mod 512 through slot r. The
output memory captures ``frame_bits`` at ``frame_we``.

14. Latency budget
==================

14.1 Stages
-----------

The track latency of section 9 follows from the slot handovers of section
13. Time is counted from the start of core slot n, where the first bit of
input frame n is nominally at the pins. The read slot is r = n + K and the
track leaves in output frame N = r + 4. The stages for K = 2 and C = 12 are
listed below.

=========================================  ================  ======  =====
Stage                                      Ends at           Cycles  ns
=========================================  ================  ======  =====
Input frame on the wire                    slot n + 1, 0     24      200
Gearing, alignment, deskew, CRC, write     slot n + 1, 12    12      100
Read margin (drift window)                 slot r, C         24      200
Record read and residual formation         slot r + 1, 0     12      100
Fit in seven lanes                         slot r + 2, 12    36      300
Best-fit select and duplicate removal      slot r + 3, 0     12      100
Cuts, decisions and frame assembly         slot N, 0         24      200
Crossing to out and output offset          slot N, 6         6       50
Output frame on the wire                   slot N + 1, 6     24      200
Total                                                        174     1,450
=========================================  ================  ======  =====

For other settings the second and third stages together take
24 x (K - 1) + C cycles and the fourth takes 24 - C, so C cancels and the
total is (K + 5) x 24 + 6 core cycles. At K = 2 every track leaves
1,450 ns after its frame, 550 ns inside the 2 us latency limit.
K = 4 (222 cycles, 1,850 ns) is the largest value that meets the limit.

C is limited to 17 by the fourth stage. The record of read slot r is held
from cycle C + 2, and the residual unit takes five more cycles to its
hand-over at the end of cycle 23 (input register, kphi read with the seed
pairs, two adder stages and the residual), so C + 7 must not exceed 24.
C = 22 and 23 cannot work in any design with this hand-over. No usable
setting is lost, because section 14.3 needs C >= 5 at K = 2 and allows any
C at K >= 3, and at K = 1 no C below 29 reaches the window. A write of 18
to 23 to C is acknowledged and changes nothing.

The frame of slot N is written into the output buffer during slot N - 1.
The 50 ns between the start of slot N and the first bit hold the crossing
into the out domain and the serialiser pipeline (section 17).

14.2 Receive path allowance
---------------------------

The link receiver must make frame n visible to the core read within
12 core cycles (100 ns) of the last bit of the frame at the pins. This
allowance is a design figure of the receiver. The expected path is listed
below.

==========================================  ==========  ==================
Step                                        Clock       Delay
==========================================  ==========  ==================
Input gearing and register                  link sclk   25 to 30 ns
Sync search and lane deskew (up to 8 bits)  link sclk   2 cycles, 20 ns
CRC check and slot-buffer write             link sclk   2 cycles, 20 ns
Write pointer (Gray code) into the core     core        3 cycles, 25 ns
Total                                                   90 to 95 ns
==========================================  ==========  ==================

14.3 Input phase window
-----------------------

The input phase phi is the time in core cycles from the start of core slot
n to the first bit of frame n at the pins. It is 0 at the nominal position
and drifts. Frame n is read correctly when phi meets three limits.

* Read limit. The frame is visible by cycle C of slot n + K, so
  24 + phi + 12 <= 24 x K + C, that is phi <= 24 x (K - 1) + C - 12.
* Resync filter, new grid. A resync clears the valid bits, but frames of
  the old grid can still be in flight. From one slot before slot 0 the
  receiver therefore discards every frame whose first bit reached the pins
  more than 6 core cycles (50 ns) before the start of core slot 0. Frame 0
  of the new grid must pass, so phi > -6.
* Resync filter, old grid. The last complete frame of the old grid starts
  at phi - 24 and must be discarded, so phi < 18.

For K = 2 and C = 12 the permitted range is -6 < phi < 18 core cycles. The
first bit of a frame may therefore arrive from 50 ns before to 150 ns after
the start of its core slot (both exclusive). The read limit alone would
allow 24 cycles. The filter fixes where the 200 ns wide window lies, and
K and C must put the read limit at or above its upper end. K sets the
latency and C moves only the read limit. The 8-entry buffer gives a much
looser early bound (frame n + 8 must not overwrite frame n before its read,
phi > -154 at K = 2).

The IDDRX2F presents a group 7.5 ns after its last bit with the CLKDIVF
start phase 0 and 12.5 ns with phase 1, so the gearing moves the old-grid
filter edge by 5 or 10 ns. For both start phases the window then runs from
-6.6 to 16.8 core cycles (55 ns before to 140 ns after the start of the
core slot, both exclusive). A sweep of the link receiver with the gearbox
models in 1 ns steps passed from -76 to 119.5 ns with start phase 0 and from
-81 to 118.5 ns with phase 1, except at 114 and 114.5 ns with phase 1, where
the first frame after a resync with dead lanes was reported neither present
nor missing.

The minimum arrival margin register of each link holds the smallest number
of core cycles between a frame becoming visible and its read. A margin of
m cycles means that the frames could have arrived m cycles later and still
been read.

15. Decision delay and event window
===================================

The decision bits of BCs 8e to 8e + 7 leave in frame N_e = e + dec_delay.
The candidates of slot e are read in slots e + win_off to
e + win_off + W - 1 and their tracks leave up to frame e + win_off + W + 3.
Each of them counts in the decision only if that frame is not later than
N_e, which gives the rule of section 9:

    dec_delay >= win_off + W - 1 + 4

The last bit of the decision frame leaves 200 x dec_delay + 250 -
25 x (E mod 8) ns after the start of BC E. The pattern-recognition boards
send the first candidates of slot e in frame e + win_off - K, so the share
of this board, from the first bit of the earliest frame of the window to
the last bit of the decision, is (dec_delay - win_off + K) x 200 + 250 ns.
At the smallest dec_delay this is (W - 1) x 200 + 1,450 ns. The values at
K = 2 are listed below.

====  ===================  ===============  =============
W     dec_delay - win_off  This board, ns   Within 2 us
====  ===================  ===============  =============
1     4                    1,450            yes
2     5                    1,650            yes
3     6                    1,850            yes
4     7                    2,050            no
8     11                   2,850            no
====  ===================  ===============  =============

Only W up to 3 keeps the decision inside 2 us. W is a figure of the
pattern-recognition side. A larger W is run with dec_delay from the rule,
and the decision then leaves later by the amount shown, while every track
keeps its 1,450 ns. dec_delay resets to 10. With the other reset values
(K = 2, W = 3, win_off = 4) the rule asks for at least 10, and 11 would
raise the share of this board to 2,050 ns, so 10 is the only value that
meets both. It gives 1,850 ns for this board, and the decision leaves
2,075 to 2,250 ns after the start of its BC, of which 400 ns are spent
before the first frame.

A track of tag E read in slot r counts in the decision of E when it is
read in slots N_E - 35 to N_E - 4 (d from 0 to 31 in section 8.3). With
dec_delay set by the rule every track read inside its window counts. A
track read later is late. It is sent with its late flag, counted in
``late_tracks`` (0x000404) and in no decision, and is not in the DAQ
record. Every track with d above 31 is late, whether it leaves after its
decision or more than 31 slots before it.

16. Link loss and rejoin
========================

16.1 Alignment
--------------

A lane is aligned when its sync word has been found at one bit position in
four consecutive frames, and the link is aligned when all four lanes are
aligned within 8 bits of each other. The receiver must align within five
frame times (1 us) of the release of its reset. While aligned it writes a
frame to the slot buffer only when its four sync words are in place. A lane
that misses its sync word in four consecutive frames is no longer aligned.

A resync moves the sender's frame boundary by 10 bits a lane for each BC of
grid shift, and the lane skews stay as they were. The receiver must follow
such a move without losing a frame of the new grid, because section 9
counts frame 0 as present in read slot K. It takes the new boundary from
the first frame that shows all four sync words at the known skews.

16.2 Loss
---------

The core watches each link clock through a toggle flop clocked by link
sclk and sampled in the core. The clock is lost when the sampled toggle has
not changed for 16 core cycles (133 ns). On a clock loss or a loss of
alignment the link leaves the joined state. The core then clears every
valid bit of that slot buffer and every read slot of that chain is missing
until the link rejoins (section 8.4). On a clock loss the core also holds
the link domain in reset. The other chain is not affected.

The loss takes effect at the first read after it is found. A read between
the last sclk edge and the finding, which takes 16 core cycles plus the
synchroniser, still uses its entry. A clock that stops just after the read
of slot s is therefore found before the read of slot s + 1, which is the
first missing slot. Frames still in the slot buffer when the loss is found
are never used, although they stay in the RAM. The valid bits are held
clear for as long as the link is not aligned, so an entry becomes valid
again only through a frame written after the link has realigned.

The 8-bit slot number comes round every 256 slots (51.2 us), so an old
entry can carry the number that a later read expects. A loss of 40 us with
12 us of realignment, or dead lanes with the clock present, puts such
entries under the reads of the same slot numbers one or more turns later.
They are kept out by the cleared valid bits and by the eight fresh reads
that the rejoin needs (section 16.3).

16.3 Rejoin and join slot
-------------------------

The reset stops sclk, so the core looks for the return of the clock by
probing. It holds the reset for 128 core cycles and then releases it for a
probe of 96 cycles. When the toggle has a 16-cycle gap after the first
32 cycles of the probe, the core asserts the reset again and repeats.
Otherwise the clock has returned and the link domain stays out of reset,
with its gearing restarted by the reset, and the receiver aligns
(section 16.1).

A read of slot r is fresh when the entry is valid, its CRC is good, its
type is 0x00 or 0x01 and its slot number equals (r - K) mod 256. A run of
fresh reads therefore also has consecutive slot numbers. While the link is
not joined the core counts consecutive fresh reads. Any other read, and a
resync, sets the count to zero. Idle frames count like candidate frames,
and no tag takes part, so the join does not depend on traffic. The read
slot at which the count reaches 8 is the join slot J, and the link is
joined from J on. Every read slot before J is missing.

In read slots J to J + 7 a candidate of tag E is used only if its event
window opened at or after J, that is when
(floor(E/8) + win_off - J) mod 512 is below 256. Otherwise the candidate is
dropped, counted in the link's dropped-candidate counter, and its read slot
is missing. With W up to 8 every window that opened before J has closed by
J + 6, so the test is not applied after J + 7. An event whose window
straddles the join has missing slots before J or dropped slots from J on,
and its decision carries ``dec_miss`` for that chain.

16.4 Time budget
----------------

The worst case from the return of the clock, at K = 2 and C = 12, is
listed below.

===============================================  ===========  ==========
Step                                             Time, us     Total, us
===============================================  ===========  ==========
Return found (a failed probe, hold and probe)    2.67         2.67
Alignment (five frame times)                     1.00         3.67
Next frame boundary and eight frames             1.80         5.47
Eighth fresh read (at most 42 cycles)            0.35         5.82
Last window opened before J closes (W = 8)       1.20         7.02
===============================================  ===========  ==========

The link rejoins at J within 5.9 us of the return of its clock and every
event after that is complete within 7.1 us, against the 100 us relock limit.

17. Output strobe
=================

17.1 Phase measurement
----------------------

The out domain inverts a toggle flop on every out_sclk edge, and the core
samples it on every core edge. Core cycles are taken in groups of six,
which start at cycles 0, 6, 12 and 18 of the slot and last 50 ns, exactly
five out_sclk periods. The quiet position g (0 to 5) is the cycle k of the
group for which no out_sclk rising edge lies between the core edges that
begin cycles k and k + 1. Exactly one such cycle exists in every group.
Positions are counted as if the samples had no delay, and the core takes
its synchroniser depth off. A group that does not show exactly one quiet
position is discarded and the next one is used.

With theta the time of an out_sclk edge after the start of the group,
modulo 10 ns, the quiet position gives theta = 25g/3 - delta (mod 10) with
0 <= delta < 5/3 ns.

17.2 Launch and preload
-----------------------

The core launches the slot marker, a toggle, on the edge that begins core
cycle c_L of slot L, where h = (c_L - g) mod 6 is 3 or 4. Both choices
place the launch edge at least 10/3 ns from every out_sclk edge, so the
marker is captured by the first out_sclk edge after the launch with no
synchroniser. The routed delay of the marker and of the word that it
qualifies must stay below 2 ns. Bit 0 of register 0x000504 selects h = 3
(0) or h = 4 (1).

The word, held from the cycle before the launch until the next re-arm,
carries the number N = L + 1 of the first frame of the new arm and the
preload

    Q = 80 x (N - L) + 20 - floor((10 x c_L + 2h) / 3)   bits.

The out domain starts frame N in the out_sclk cycle P = Q div 4 after the
capture edge, with its first bit in bit time b = Q mod 4 of that cycle's
word (the word's first bit on the wire is bit time 0). It then sends a
frame every 20 out_sclk cycles and counts the frame number up. Fixed delays
inside the out domain (capture register, buffer read, serialiser) are taken
off P in the RTL, so that the first bit at the pins is where this section
puts it. They add up to 26 bit times, of which the serialiser takes 10, five
ECLK cycles from the out_sclk edge that takes a word to its first bit at
the pins. Each ODDRX2F runs its own update divider from the first ECLK
rising edge after its reset ends, so the output PHY releases that reset on
an out_sclk edge, and the serialiser latency is the same for both CLKDIVF
start edges.

The first bit of frame N then leaves 50 ns + epsilon after the start of
core slot N, with epsilon = (g mod 3) x 5/6 ns - delta, between -5/3 and
+5/3 ns. Epsilon depends neither on h nor on the launch cycle. The two
CLKDIVF start edges, and a resync that moves the grid by an odd number of
BCs, move theta by 5 ns, which moves g by 3 and keeps g mod 3 and delta.
Every permitted launch cycle, either CLKDIVF start edge and every resync
offset therefore give the same frame start, and the frames stay on the BC
grid. The rule was checked numerically by sweeping theta over 10 ns in
2.5 ps steps with both values of h, every launch cycle of the slot and both
CLKDIVF edges. The RTL tests are listed in the test plan.

17.3 Output PLL phase
---------------------

When theta lies on one of the group boundaries 5/3, 10/3, 20/3 or 25/3 ns
(mod 10) the measured g can differ between re-arms, and the frame start
then moves by one bit time (2.5 ns). Boundaries at theta = 0 and 5 ns have
no effect. The output PLL phase is set, in steps of 1/8 of the VCO period
(0.21 ns), so that theta is at least 0.4 ns (assumed figure for jitter,
drift and metastability) from those four points. The frame start is then
exact to within the bit time that this phase sets.

17.4 Re-arm
-----------

The strobe is re-armed at every resync, core reset, out reset and lock of
the core or output PLL. For a resync the core measures g on the new grid
and launches in the slot before the new slot 0 (L = -1, N = 0), so that
frame 0 of the new grid is sent. The resync command is therefore decoded
within 8 BCs of its parity bit. Frame 0 is written into the output buffer
during that slot. For every other re-arm L is the first slot after a valid
measurement, so the first frame of the new arm starts at most three slots
and 50 ns after the release or lock. Until it starts, the out domain keeps
its previous arm or, after a reset, sends idle frames at the phase at which
out_sclk restarted, and the frame that it is sending at that moment is cut
off. Only idle frames are sent off position, so no track or decision moves.

In a slot for which the buffer holds no frame with the expected number the
out domain sends an idle frame. It has frame type 01, its own frame number,
a correct CRC and all other payload bits zero.

17.5 Margin
-----------

The out domain decides in a fixed cycle of each frame slot, the check
cycle, whether the entry of the expected frame is there. A frame is taken
only when its write was seen by the out domain before the check cycle. A
write first seen in the check cycle can meet the read of the first word of
its entry in the same EBR cycle, so that frame is not taken. Its slot
carries an idle frame (section 17.4), which is counted in 0x000506.

The out domain reports the margin of every frame it takes, in out_sclk
cycles from the write being seen to the check cycle, with a toggle. The
core keeps the smallest value in register 0x000501. A core reset and the
counter clear set it back to 255, and a re-arm leaves it unchanged.

18. Trigger-control BC phase
============================

18.1 BC phase
-------------

The core PLL has a 40 MHz output, bc_clk, whose rising edges come half a
core period (4.17 ns) after the core edges aligned with the reference
edges, so every bc_clk edge is at least 3 ns from every core edge. The core samples a toggle flop clocked by
bc_clk on every core edge. That sample is never metastable, and because
both clocks come from one PLL the result is the same after every core reset
and every lock. A BC starts on the core cycle before the first sample that
shows a change of the toggle. Core_cycle mod 3 is 0 on every BC start, and
slot 0 starts only on a BC start.

18.2 Sampling point
-------------------

The accept and command pairs are taken on every core edge by the input
register of their I/O cell, and one bit per BC is used, the one taken on
the core edge that begins cycle ``tc_phase`` of the BC (0 to 2, register
0x000309, reset 1). The bit of BC b is the one launched by the reference
edge that starts BC b. Core PLL UL feeds back from CLKOP, so a core edge
at the registers lags the reference edge at its pin only by the input
buffer and the route to the PLL. The input budget below, with its assumed
figures, gives the margins of each value, and the reset value is the
earliest that meets it. The setup margin must also hold the delay from
the pad to the input register, which the clock and reset plan bounds.

===============================================  ==============================
Item                                             Value, ns
===============================================  ==============================
Sender launch after the reference edge,          0.5 to 3.0
assumed
Core edge after the reference edge, assumed      0.5 to 1.5
(reference input buffer and route to the PLL)
Input register setup and hold (assumed)          0.5 each
Data stable at the pins                          3.0 to 25.5
tc_phase 0 samples at                            0.5 to 1.5, fails
tc_phase 1 samples at                            8.8 to 9.8, setup margin 5.3,
                                                 hold margin 15.1
tc_phase 2 samples at                            17.2 to 18.2, setup margin
                                                 13.6, hold margin 6.8
===============================================  ==============================

The value is set again from measured figures when they exist. A write to
``tc_phase`` takes effect at the next BC start, and no bit is lost or read
twice.

19. Accepts and DAQ records
===========================

19.1 Accept pipeline
--------------------

An accept bit sampled in BC b (counted since slot 0 of the resync) accepts
event E = b - ``acc_delay``. An accept with b below ``acc_delay`` refers to
the grid before the resync and is ignored. Every other accept takes the
next accept number, 0 for the first after a resync. While DAQ is enabled
(0x000600 bit 0) it is queued in the derandomiser, which holds 16 accepts
including the one being built. While DAQ is disabled an accept takes its
accept number and is neither queued nor counted.

The accept pipeline keeps, for each chain and each of the last 128 read
slots, the DAQ candidate entry handed over in slot r + 3 (section 13.3),
and the decision bits of the last 128 frames. The decision of E leaves in
frame N_E = floor(E/8) + ``dec_delay``. A record holds every present
candidate with tag E read in slots N_E - 35 to N_E - 4. These are the
read slots whose tracks count in that decision (section 15), so the late
flag is never set in a record. Candidates are ordered by read slot with
chain A first, and at most 16 are kept.

The builder takes accepts in order and starts a record at slot N_E or
later, because read slot N_E - 4 is handed over in slot N_E - 1. An accept
arrives after that whenever ``acc_delay`` >= 8 x ``dec_delay`` + 7
(87 BCs at the reset values). The builder examines at least two history
entries and writes at least 8 bytes into the DAQ FIFO per core cycle, so a
record with n candidates takes at most 34 + 8n core cycles (162 for
n = 16).

A record must start before its oldest read slot leaves the history, that
is by slot N_E + 92. One accept starts by slot e + 32, because
``acc_delay`` is at most 255. The longest queue is a burst of 16 accepts on
consecutive BCs. Their events lie in at most three slots, their ranges
cover at most 34 read slots and hold at most 68 candidates, so the 16
records take at most 16 x 34 + 68 x 8 = 1,088 core cycles (45.3 slots).
The last record starts by slot e + 78, against the limit
e + ``dec_delay`` + 92 (e + 102 at ``dec_delay`` = 10). A 64-slot history
(limit e + ``dec_delay`` + 28) would fail this case.

The history takes 7 EBR, the decision history 1 and the FIFO 8.

19.2 Record
-----------

A record is a 16-byte header followed by one 60-byte entry per candidate.
All fields are big-endian. The header is listed below.

=======  ====================================================================
Bytes    Content
=======  ====================================================================
0-1      0x4C54
2        Version, 0x01
3        Flags: [0] cut to its header because the FIFO was full,
         [1] ``dec_miss_a``, [2] ``dec_miss_b``, [3] more than 16
         candidates, [4] cut to its header because its read slots had
         left the history or a resync intervened, others 0
4-7      Accept number, counting every accept since the resync from 0
8-9      Event tag E in [11:0], [15:12] zero
10       Decision bits of BC E, bit j is decision j
11       Candidate count
12-13    Decision frame number N_E mod 65536
14-15    Zero
=======  ====================================================================

A candidate entry is listed below. Each fit value is sign-extended (or
zero-extended for chi2) to 16 bits.

=======  ====================================================================
Bytes    Content
=======  ====================================================================
0-31     The 256-bit candidate record, bit 255 first
32       Flags: [7] chain B, [6] default, [5] duplicate, [4] late,
         [3] parity error in any lane, others 0
33       Selected pattern id, 31 for the default result
34-35    invpt
36-37    phi0
38-39    tanl
40-41    z0
42-43    chi2
44-45    d0
46-59    Lanes 0 to 6, two bytes each: [15:12] dof (0 for an idle lane),
         [11:0] chi2
=======  ====================================================================

The flags ``dec_miss_a`` and ``dec_miss_b`` equal the status bits of frame
N_E. A record is 16 + 60n bytes long, at most 976 bytes.

19.3 Datagram
-------------

Each record is sent as the payload of one UDP datagram, after the 8-byte
header listed below.

=======  ==================================================================
Bytes    Content
=======  ==================================================================
0-1      0x4C44
2-3      Sequence number, one more for every datagram, 0 after an eth_tx
         reset
4-5      Record length in bytes
6-7      Zero
=======  ==================================================================

19.4 FIFO depth
---------------

On the wire a datagram with a record of L bytes occupies L + 8 + 66 bytes.
The 66 bytes are the UDP, IPv4 and Ethernet headers, the FCS, the preamble
and the inter-frame gap. The largest record takes 8.40 us at 1 Gb/s, so at
50 kHz the load is 0.42 when every record is the largest. Taking Poisson
accepts and a fixed service time (an M/D/1 queue), the probability that an
arriving record finds k records or more in the FIFO is listed below.

====  ========================  =========================
k     Every record 976 bytes    Every record 496 bytes
====  ========================  =========================
4     5.9e-3                    2.7e-4
8     1.3e-5                    1.4e-8
12    2.6e-8                    7.1e-13
16    5.5e-11                   below 1e-15
====  ========================  =========================

The FIFO holds 16 KiB, room for 16 of the largest records. At 50 kHz with
every record at its largest a record is cut about once in 4.2 days.

19.5 Cuts and losses
--------------------

A record is never sent in part. The outcomes below keep the accept numbers
continuous, so the host can account for every accept. Register 0x000602
counts every record written into the FIFO, cut records included. Register
0x000601 is cleared only by a resync and by a core reset, never by the
counter clear.

* FIFO full. A record is written in full only when 123 rows (984 bytes) of
  the FIFO are free as it starts, which is the largest record (976 bytes)
  and its length word. With 3 to 122 rows free the record is cut to its
  header with flag [0], and bytes 8 to 13 and flags [1] to [3] are as in
  the full record. With fewer than 3 rows free nothing is written. Both
  cases are counted in 0x000603.
* History overrun. A record that cannot start by slot N_E + 92, or that is
  being built at a resync, is cut to its header with flag [4] and counted
  in 0x000604. It keeps its accept number, tag and decision frame N_E. Its
  decision byte, candidate count and flags [1] to [3] are zero.
* Derandomiser full. The accept keeps its accept number but gets no record.
  It is counted in 0x000605.
* Resync. The derandomiser is emptied at slot 0. A record is being built
  from its start (slot N_E or later) to its commit. One being built at the
  resync is cut with flag [4] and counted in 0x000604 only, and the
  accepts waiting behind it are counted in 0x000605. Accept numbers
  restart at 0. An accept that
  reaches the accept pipeline in the resync cycle, or in the cycle before
  it, belongs to the old grid. It takes no accept number and is counted in
  0x000605.
* eth_tx in reset. The FIFO is empty and accepts nothing. Every record that
  would be written is dropped and counted in 0x000606.
* Core reset. The records already committed stay in the FIFO and are sent.
  The record being written is lost, because it never reaches its commit.
  Only an eth_tx reset empties the FIFO.

20. Clocks, resets and crossings
================================

20.1 Clocks
-----------

The clocks of the image are listed below.

==================  =========  ============================================
Clock               MHz        Source
==================  =========  ============================================
core                120        PLL UL CLKOP from tc_clk, VCO 600 MHz
bc_clk              40         PLL UL, shifted 4.17 ns from core
out_eclk, out_sclk  200, 100   Output PLL, ECLKSYNC and CLKDIVF /2, bank 2
linka_eclk, _sclk   200, 100   Link A forwarded clock, bank 6
linkb_eclk, _sclk   200, 100   Link B forwarded clock, bank 3
eth_rx              125        PHY RXC
eth_tx, eth_tx90    125        PLL UR from eth_rx, VCO 625 MHz
osc                 2.42       OSCG, DIV = 128 (310 MHz nominal / 128)
jtck                host       JTAGG JTCK, host TCK on the ER1 chain
==================  =========  ============================================

The OSCG tolerance is taken as +-15 % (assumed figure). jtck runs only while
the JTAG host shifts, at a rate that the host sets, and clocks the ER1 data
register and the request side of the JTAG bridge. The Ethernet port
runs at 1000 Mb/s only, because the eth_tx PLL does not lock to the
2.5 MHz and 25 MHz receive clocks of the slower modes.

Three clocks are divided by CLKDIVF from an edge clock: linka_sclk,
linkb_sclk and out_sclk. Each rises with a rising edge of its edge clock,
on every second one. After its reset CLKDIVF starts on the first or the
second edge that it can take, and which one is not known. This is the start
phase, and the design must work with both. A port in one of these domains
gets the divided clock itself at the unit boundary, and no port gets the
edge clock with an enable in its place. No core register is clocked by a
divided clock or by its edge clock. Where the core needs the timing of such
a domain it takes only the phase of the divided clock, from a toggle flop
clocked by it. Data from these domains crosses into the core by the methods
of section 20.5. The ports are listed below.

=======================  ==============  ====================================
Port                     Unit            Gets at the boundary
=======================  ==============  ====================================
``sclk``, ``data``       link_rx         linka_sclk (chain A) or linkb_sclk
                                         (chain B) itself
``out_sclk``, ``data``,  out_tx          out_sclk itself, with ``out_rst``
``clk_pattern``,                         released on it (section 20.2)
``out_rst``
Link clock toggle        link_rx, core   Phase of link sclk, sampled through
                         side            2 flops (section 16.2)
Out phase toggle         out_tx, core    Phase of out_sclk, sampled on every
                         side            core edge (section 17.1)
=======================  ==============  ====================================

A testbench that drives one of these ports must make the divided clock from
the edge clock of the same link by division, never as a clock of its own,
and must use both start phases. The link receiver and output transmitter
testbenches check at the boundary that every edge of the divided clock
falls on an edge clock rising edge and that it rises on every second one.
They also check that both start phases occurred, except in the link
receiver build with short counters, which runs start phase 0 only.

20.2 Resets
-----------

Every domain has its own reset, asserted asynchronously and released
synchronously through two flops of its own clock. The sources are listed
below. The reset-control bits are in register 0x000709 of the Ethernet
port.

=========  ================================================================
Domain     Asserted by
=========  ================================================================
core       Configuration, core PLL not locked, reset-control bit 0
link A     Configuration, core reset, link A clock lost (section 16), bit 1
link B     Configuration, core reset, link B clock lost, bit 2
out        Configuration, output PLL not locked, core reset, bit 3
eth_rx     Configuration, PHY reset sequence running, eth PLL not locked
eth_tx     Configuration, eth PLL not locked
osc        Configuration only, because its clock never stops
jtag       Configuration, TAP in Test-Logic-Reset (JRSTN low)
=========  ================================================================

Core. The reset clears every core register to its reset value, every
counter, the slot and BC counters, the slot-buffer valid bits and joined
states, the valid state of every pipeline stage, the decision counters, the accept history and
the derandomiser. Coefficient, kphi, row-role, playback and spy memories
keep their contents, and so do the records committed to the DAQ FIFO. A
record being written into the FIFO is discarded, because the FIFO commits a
record only when it is complete. The link and out domains are reset with
the core. After the release the core finds the BC phase, starts its slot
counter on a BC start, re-arms the output strobe and is not running until
run is set and a resync arrives. Both links realign and rejoin by section
16.3. The out domain is held with the core, so the output link carries no
clock until the out reset is released, and then it sends idle frames until
frames are written. The Ethernet port answers requests to core regions with
"domain in reset", and it still sees the core in reset for three core
cycles after the release.

Link A or B. Bit 1 (or 2) stops the ECLKSYNC and holds CLKDIVF at once, so
sclk stops and nothing more is written to the slot buffer. The core finds
the clock lost 16 core cycles later (section 16.2) and holds the link
domain itself, which clears the gearing, the aligner and the write side of
the slot buffer. The core side (registers, valid bits, joined state) is in
the core domain. It clears the valid bits and rejoins by section 16.3 once
both holds are released, within the time of section 16.4 counted from the
release of the bit. The first read after the bit is set (within 24 core
cycles) can still find a frame written before it, and every later read of
that chain is missing until J. The registers of the link stay readable. The other
chain is not affected.

Out. The reset stops the output ECLKSYNC and CLKDIVF, so the output link
carries no clock and no data. The core keeps writing frames. A frame
written while out is in reset is dropped and counted in 0x000502. After the
release the out domain sends idle frames at the phase at which out_sclk
restarted until the strobe is re-armed (section 17.4). The re-arm cuts off
the frame being sent, so the receiver sees one frame with a bad CRC after
an out or core reset.

eth_rx. The reset clears the receive MAC, the request decoder and the flash
controller, and drives the flash chip select high. Register 0x00070F is
controller state and reads 0 after the reset (section 22.3). The other
registers of region 0x000700 are set only at configuration, so a PHY reset
keeps the board addresses. A request in progress is abandoned without a
reply, but a reply already queued is still sent, because the reply queue
and the ARP and ICMP reply buffer belong to eth_tx. A bus access already
issued completes in the core. Words of a block write before the reset stay
written. A flash page program cut off by the reset can leave a partly
programmed page, which the mark-good check then refuses.

eth_tx. The reset clears the transmit MAC, the reply queue, the ARP and
ICMP reply buffer and the DAQ sender, and empties the DAQ FIFO. The records
in it are lost (section 19.5). A frame on the wire is cut short, so the
host sees a bad FCS. eth_rx takes the reset, extended by four eth_tx
cycles, through two flops. A request that ends while eth_rx sees the reset
is discarded without being executed, and a request already executing
completes without a reply. An ARP or echo request whose frame overlaps the
reset gets no answer and is counted as a dropped frame in 0x00070C.

osc. Its reset clears the PHY reset timer and the MDIO controller, and
starts the PHY reset sequence. The reset drives ``eth_rst_n`` low at once,
so the PHY stops RXC and no request reaches the osc domain until the
sequence has ended. An MDIO transaction cut by the reset is answered while
the reset lasts, so eth_rx never waits for it, and a cut read returns the
data of the last completed read.

JTAG. The JTCK side of the JTAG bridge is reset while the TAP is in
Test-Logic-Reset, from configuration until the first scan and after five
TCK cycles with TMS high. The reset clears the ER1 register and the request
fields. The path from Shift-DR to Test-Logic-Reset passes through
Update-DR, so a scan issues a request only when it shifted exactly 57 bits,
and a scan cut by a TAP reset issues nothing. The core side of the bridge
takes the TAP reset at once and leaves it two core cycles after JRSTN
rises. While it is in reset it issues no request, and a request already
issued completes on the bus with its answer dropped. The core side takes
the core reset through two flops instead and keeps its request and answer
toggles through it. A request cut off by a core reset, or made during one,
is answered with a bus error and is never issued again. A request issued in
the first two cycles of a core reset reaches a unit in reset and gets
``bus_err``.

A resync and a core reset both re-arm the output strobe. A unit serves a
request in the first cycle after its reset is released.

20.3 Ports during reset
-----------------------

No port accepts a transfer while the logic behind it is in reset. The
outcome at each port is listed below.

==============================  =========  ==================================
Port                            Behind it  Outcome while in reset
==============================  =========  ==================================
Register bus slave of a unit    core       ``bus_err`` at once, nothing
                                           changes
Ethernet request to core        core       Reply "domain in reset"
regions
Slot-buffer write               link       Nothing written, reads missing
Output buffer write             out        Frame dropped, counted (0x000502)
DAQ FIFO write                  eth_tx     Record dropped, counted (0x000606)
Ethernet request of any kind    eth_tx     Discarded, no reply, no effect
MDIO request                    osc        Refused with "domain in reset"
JTAG bridge bus request         jtag       No request, scan cut by the reset
                                           issues nothing
JTAG bridge bus request         core       Answered with a bus error, not
                                           issued
==============================  =========  ==================================

Note that no MDIO request can reach the port while the osc domain is in
reset, because the osc reset stops RXC, so this refusal is not seen at the
pins.

20.4 PHY reset and MDIO
-----------------------

The PHY stops RXC while it is in reset, which stops eth_rx and, through
its PLL, eth_tx. The PHY reset timer and MDIO therefore run in the osc
domain from the ECP5 internal oscillator (OSCG). At configuration the osc
domain drives ``eth_rst_n`` low for 32,768 osc cycles (13.5 ms nominal, at
least 11.7 ms at the fastest assumed oscillator), then waits 32,768 cycles
more before the first MDIO access. MDC is osc / 2 (1.21 MHz nominal, at
most 1.4 MHz).

A sequence is also started by writing 1 to bit 4 of register 0x000709. It
first keeps ``eth_rst_n`` high for 16 osc cycles (6.6 us nominal, 5.7 us at
the fastest oscillator), so the reply to the request can leave before RXC
stops, and then runs as at configuration. eth_rx is held in reset from the
start of the sequence until it has ended and the eth PLL has locked. eth_tx
is held in reset while the eth PLL is not locked.

The write is refused whole, with bits [3:0] unchanged, while a flash
operation runs ("busy"), because the flash controller is in the eth_rx
domain, and while the osc domain is in reset ("domain in reset"). A write
with bit 4 set that arrives after a sequence has been requested and before
it starts takes bits [3:0] and starts no second sequence. From the start of
a sequence eth_rx is in reset and receives no request.

Note that the 16-cycle lead covers the reply only when the transmitter is
free. A DAQ datagram already on the wire takes up to 8.4 us (section 19.4),
so with DAQ traffic the reply can still be lost when RXC stops.

20.5 Crossings
--------------

Every clock crossing is listed below with its method. The routed-delay
bound of each crossing, and the rule it comes from, is given in the clock
and reset plan, section 5.

=================  ==============================  ========================
From, to           Signal                          Method
=================  ==============================  ========================
link sclk, core    Slot-buffer write pointer       Gray code, 2 flops
link sclk, core    Slot-buffer payload             Dual-clock RAM, read
                                                   after the pointer
link sclk, core    Clock toggle, aligned flag,     2 flops, toggle for each
                   error events                    event
link sclk, core    Lane skews                      Held from before the
                                                   ready flag, 2 flops
core, link sclk    Link domain reset               Async assert, release
                                                   through STOP
core, link sclk    Resync marker                   Toggle, 2 flops
core, bc_clk       Core reset into the BC toggle   Async, released clear
                                                   of bc_clk edges
core, out          Out domain reset and output     Async assert, release
                   edge clock                      through STOP, 2 flops
core PLL, core     Lock into the core reset        Async assert, 2-flop
                                                   release
output PLL, out    Lock into the out reset         Async assert, 2-flop
                                                   release
core, out          Frame buffer with frame number  Dual-clock EBR, toggle
                                                   per entry, 2 flops
core, out          Slot marker and preload word    Clear launch, 2 flops,
                                                   word held
out, core          Phase toggle, armed and alive   2 flops
                   flags
out, core          Margin of each frame taken      Toggle, 2 flops, held
                                                   value
out, core          Frame sent idle for want of a   Toggle, 2 flops
                   frame
bc_clk, core       BC toggle                       Clear edges, 1 flop
several, core      Status bits of 0x000004         2 flops
eth_rx, core       Bus request                     Toggle, 2 flops, held
                                                   address and data
core, eth_rx       Bus answer                      Toggle, 2 flops, held
                                                   status and data
core, eth_rx       Core reset status               2 flops
core, eth_tx       DAQ FIFO write pointer          Held value, toggle
                                                   handshake
eth_tx, core       DAQ FIFO read pointer           Gray code, 2 flops
core, eth_tx       DAQ FIFO rows                   Dual-clock EBR, read
                                                   after the pointer
eth_tx, core       eth_tx reset into the FIFO      Async assert, 2-flop
                   write side                      release
eth_rx, eth_tx     Reply queue write index         Gray code, 2 flops
eth_tx, eth_rx     Reply queue read index and      Gray code, 2 flops
                   data pointer
eth_rx, eth_tx     Reply descriptors and data      Dual-clock RAM, read
                                                   after the index
eth_tx, eth_rx     Transmit hold (``tx_hold``)     2 flops
eth_tx, eth_rx     DAQ datagram sent               Toggle, 2 flops
eth_rx, eth_tx     ARP and ICMP reply buffer       Gray code, 2 flops
                   entry count
eth_tx, eth_rx     Reply buffer released bytes     Gray code, 2 flops
eth_rx, eth_tx     Reply buffer bytes              Dual-clock EBR, read
                                                   after the count
eth_tx, eth_rx     eth_tx reset into the reply     Async assert, 2-flop
                   buffer write side               release
eth_rx, eth_tx     Board and DAQ host addresses    Static, no synchroniser
                   and ports
eth_rx, others     Reset-control bits              Async assert, 2-flop
                                                   release
eth PLL, eth_rx    Lock                            2 flops
osc, eth_rx        PHY reset sequence running      2 flops, async assert
                                                   of the eth_rx reset
osc, eth_rx        osc in reset                    2 flops
eth_rx, osc        MDIO request and PHY reset      Toggle, 2 flops, held
                   request                         command
osc, eth_rx        MDIO answer and PHY request     Toggle, 2 flops, held
                   taken                           read data
eth PLL, eth_tx    Lock into the eth_tx reset      Async assert, 2-flop
                                                   release
JTAG TAP, jtck     TAP outputs and ER1 data out    1 flop, half a TCK
                                                   period
JTAG TAP, core     TAP reset into the core side    Async assert, 2-flop
                   of the JTAG bridge              release
jtck, core         JTAG request                    Toggle, 3 flops, held
                                                   address and data
core, jtck         JTAG answer                     Toggle, 3 flops, held
                                                   status and data
=================  ==============================  ========================

The DAQ FIFO write pointer moves by a whole record at each commit, which a
Gray code cannot carry. The core holds the new value and inverts a toggle,
eth_tx takes the value when it sees the toggle and sends the toggle back,
and the next value waits for that return. The reply queue has 16
descriptors and a 2,048-byte data ring. The transmit hold covers the eth_tx
reset and four eth_tx cycles after it, long enough for eth_rx to clear its
pointers.

The board MAC address, IPv4 address and control port and the DAQ host
address and port are registers of region 0x000700. They change only by a
register write and are used in eth_tx as static values. A frame that is
being built when such a write lands can leave with a mix of old and new
values, so they should be written while the port is otherwise idle. The
DAQ sender also reads the DAQ host IPv4 address directly, to drop a record
while it is zero, on the edge that takes its copy of the host fields.

The trigger-control pairs are registered in their I/O cells on core_clk,
and the link data lanes in their IDDRX2F cells on the link edge clock.
Both are covered by the input budgets of sections 14 and 18, not by this
list. The MDIO, PHY reset and flash pins are driven
and sampled by fabric registers of their own domains, and their routed
delays are bounded in the pin plan, not here. TCK of the JTAG bridge must
not exceed 30 MHz.

Each bus bridge captures the held write flag, address and data in its own
core-side request register, and the arbiter reads that register in the
core domain. A JTAG host must read done before it scans the next request.
A request that waits behind one that times out is captured only when that
one ends, so a host that keeps scanning can change the held fields as they
are captured (clock and reset plan, section 5).

21. Ethernet port
=================

21.1 Frames
-----------

The port contains an RGMII MAC at 1000 Mb/s, full duplex. It receives
frames addressed to the board MAC address or to broadcast, checks them and
drops everything else. It answers ARP requests for the board IPv4 address
and never sends ARP requests. It takes IPv4 datagrams for the board IPv4
address, answers ICMP echo requests, and passes UDP datagrams for the
control port (0x000703) to the request layer. The checks that a received
frame must pass are listed below. A frame that fails one of them is dropped
and counted in 0x00070C.

=================  ==========================================================
Item               Accepted
=================  ==========================================================
Frame              64 to 1,522 bytes from the destination address to the
                   FCS, good FCS, no receive error
Type               0x0806 (ARP) or 0x0800 (IPv4), so no VLAN tag
ARP                Request (opcode 1) for Ethernet and IPv4 addresses, with
                   the board IPv4 address as target
IPv4 header        0x45 (no options), no fragment offset and no
                   more-fragments flag, good header checksum
IPv4 destination   The board IPv4 address, never a broadcast address
IPv4 total length  28 to 1,500, and within the frame
UDP                Length equal to the IPv4 total length less 20, checksum
                   good or zero
ICMP               Echo request with up to 1,024 payload bytes (IPv4 total
                   length up to 1,052), checksum always checked
=================  ==========================================================

ARP and echo replies are built in eth_tx from a 2,048-byte reply buffer
(one EBR) that the receive side writes. An ARP reply takes 14 bytes of it
and an echo reply 18 bytes more than its payload, so a maximum echo takes
1,042 bytes. A request that finds too little room is dropped and counted as
above, so a second maximum echo request that arrives before the first reply
has left is dropped. The buffer is emptied only by an eth_tx reset (section
20.2).

Sent IPv4 datagrams carry the don't-fragment flag, TTL 64 and an
identification that counts the IPv4 frames sent since the last eth_tx
reset, from 0. Sent UDP datagrams carry a zero checksum, which IPv4
permits, so a record passes the port once.

21.2 Requests and replies
-------------------------

Every request is one UDP datagram to the control port and gets at most one
reply, sent to its source MAC, IPv4 address and port. The port keeps no
state between requests. The request header is listed below, big-endian.

=======  ================================================================
Bytes    Content
=======  ================================================================
0-1      0x4C52
2-3      Sequence number, chosen by the host
4        Opcode
5        Zero, not checked
6-7      Count, in words for bus opcodes and in bytes for flash opcodes
8-11     Address, a word address in [23:0] for bus opcodes and a byte
         address in [23:0] for flash opcodes. Bits [31:24] are not checked
12-      Data
=======  ================================================================

The reply header is listed below. Its data holds what was read.

=======  ================================================================
Bytes    Content
=======  ================================================================
0-1      0x4C41
2-3      Sequence number of the request
4        Opcode of the request
5        Status
6-7      Count done
8-11     Address of the request
12-      Data
=======  ================================================================

The opcodes are listed below.

======  ====================  =============================================
Code    Operation             Count and data
======  ====================  =============================================
0x01    Register read         Count 1. Reply carries 4 bytes
0x02    Register write        Count 1. Request carries 4 bytes
0x03    Block read            Count 1 to 256 words from consecutive
                              addresses
0x04    Block write           Count 1 to 256 words, 4 bytes each
0x10    Flash read            Count 1 to 1,024 bytes
0x11    Flash erase sector    Count 0, address 64 KiB aligned
0x12    Flash page program    Count 256, address 256-byte aligned
0x13    Flash status          Count 0. Reply carries 4 bytes, as 0x00070F
0x14    Flash mark good       Count 264: CRC-32 and length of the field
                              image (4 bytes each, big-endian), then the
                              256 bytes of the mark page
======  ====================  =============================================

The count done of a reply is the number of words done for bus opcodes and
the number of bytes read for a flash read. It is 0 for flash status, whose
reply carries the 4 bytes of 0x00070F, and for a "busy" reply. An erase,
page program or mark good gives its count when it ends with "OK" and 0
otherwise.

The status codes are listed below.

======  ====================  ===============================================
Code    Name                  Cause
======  ====================  ===============================================
0x00    OK
0x01    Domain in reset       The target domain is in reset, or the request
                              met ``bus_err`` outside the cases of 0x02
0x02    Engine running        Write to coefficients, kphi or row roles
                              while run is 1, or to an enabled playback
                              memory
0x03    Address not mapped    No answer within 256 core cycles of the
                              port's request (section 12.1)
0x04    Flash region refused  Erase or program outside the field region, or
                              a program of the mark page (section 22.2)
0x05    Busy                  Another request or a flash operation is in
                              progress
0x06    Bad request           Wrong magic, opcode, count, alignment or
                              datagram length, or a mark-good image length
                              outside 0x200 to 0x300000
0x07    Flash verify failed   CRC or read-back mismatch in mark good
======  ====================  ===============================================

A block transfer stops at its first failing word. Its reply gives the
status of that word and the number of words done before it.

21.3 Order and concurrency
--------------------------

The port executes one request at a time, in arrival order. A request whose
datagram starts while another one is executing, including a block
transfer, is answered at once with "busy" and is not executed. That busy
reply is dropped when fewer than two of the 16 reply-queue entries are
free, because the last entry is kept for the executing request. The replies
of executed requests leave in request order, but a "busy" reply can leave
before the reply of the request that was running.

A flash request other than flash status that arrives while a flash
operation runs, in the controller or in the chip, is answered with "busy"
before the guard of section 22.2 is consulted. Flash status is answered
while an erase or program runs in the chip. A write to 0x000709 that starts
a PHY reset follows section 20.4. A repeated sequence number has no meaning
to the port, so a repeated request is executed again. A register read has
no side effect, so a host can repeat reads safely.

The transmitter changes its source only at frame boundaries. When an ARP or
echo reply and a request reply both wait, they are sent alternately. A DAQ
datagram is sent only when no reply waits. A DAQ record of length 0 or
longer than 1,464 bytes is drained from the FIFO without a datagram, and so
is every record while the DAQ host IPv4 address is zero.

22. Flash map and field update
==============================

22.1 Map
--------

The flash holds a field image, a golden image and a jump sector in the
layout written by ecpmulti. An uncompressed LFE5U-85F bitstream written by
ecppack holds 1,927,725 bytes of frames and commands (13,294 frames of
1,136 bits), followed by the contents of every DP16KD that the design uses.
A bitstream of the present design, which uses 123 DP16KD, is 2,212,839
bytes, so each written block RAM adds 2,318 bytes, and with all 208 DP16KD
of the device written a bitstream is 1,927,725 + 208 x 2,318 = 2,409,869
bytes. With the 256 bytes of padding that ecpmulti puts in front of each
image, such an image needs 2,410,125 bytes and leaves 735,603 bytes (23 %)
of a 3 MiB region free. The regions are sized for the uncompressed
bitstream, because ecpmulti expands a compressed input when it writes the
image.

The map for a 64 Mbit flash (assumed size) is listed below. It is taken
from the multiboot image that the flow builds, and the layout check
compares the two.

=====================  ====================  ===============================
Region                 Bytes                 Content
=====================  ====================  ===============================
Field region           0x000000 to 0x2FFFFF  Field image, 48 sectors
Mark page              0x000100 to 0x0001FF  First bitstream page of the
                                             field image
Golden region          0x300000 to 0x5FFFFF  Golden image
Unused                 0x600000 to 0x7EFFFF  Refused
Jump sector            0x7F0000 to 0x7FFFFF  Jump to 0x300000 in its last
                                             256 bytes
=====================  ====================  ===============================

The installed ecpmulti stops with "map::at" when ``--golden`` is given
without ``--address``, and with ``--address`` it needs one more input
image. The flow therefore runs it twice. The first run places the field
and golden images, and only the jump sector of the second run is copied
into the image. The run record "Multiboot image layout" gives the details.

22.2 Guard
----------

The flash controller accepts an erase or a page program only when every
byte it touches lies in the field region. The check uses the full 24-bit
address, so it refuses the golden region, the unused space, the jump
sector and every address from 0x800000, which lies beyond the 64 Mbit
chip, with "flash region refused". It also refuses a page program of the
mark page, which only mark good writes. The region limits are fixed in the
image and are readable at 0x000710 to 0x000714. Reads are allowed
everywhere.

22.3 Update
-----------

An update erases the field region, which also erases the mark page,
programs every page except the mark page and then sends mark good. Mark
good takes the CRC-32 (IEEE 802.3) and the length of the field image from
its first 8 data bytes, both big-endian. A length outside 0x200 to
0x300000 is answered with "bad request" and nothing is read. Otherwise mark
good reads the flash from byte 0 for the given length, with the mark page
still erased, and compares the CRC-32 of the bytes as read with the given
value. Only when they match does it program the mark page from its other
256 data bytes and read the page back. A mismatch in either step is
answered with "flash verify failed". Mark good of the whole field region
takes about 0.8 s at the SPI clock of 31.25 MHz, and other requests are
answered with "busy" until it ends.

Every operation first reads the chip status register until WIP is clear.
Erase and program are answered when their command has been sent, and the
controller then reads the chip status until WIP clears again. The host
polls flash status until the operation has ended. A refused erase or
program and a flash status request are answered three eth_rx cycles after
they start. There is no time-out on WIP, so a chip that never clears WIP
keeps the controller busy until an eth_rx reset.

Register 0x00070F holds controller state. The bits are listed below.

=======  ====================================================================
Bits     Content
=======  ====================================================================
[7:0]    Chip status register as last read
[8]      Field image marked: set by a mark good that passed, cleared when an
         erase or program starts
[9]      Last mark good failed: set by a CRC or read-back mismatch, cleared
         by a mark good that passed
[10]     An operation runs, in the controller or in the chip
=======  ====================================================================

An eth_rx reset clears the register, so bit 8 then reads 0 even when the
flash holds a marked image.

22.4 Boot
---------

The mark page holds the bitstream preamble. An interrupted update leaves
the mark page erased, or the field image incomplete with mark good refused,
so the field image fails at boot and the device follows the jump to the
golden image. A flash command from another host during an update is
executed as usual. An erase or program that changes the field image makes
the CRC of the following mark good fail. The boot behaviour of the device
is not simulated.

23. Playback and spy memories
=============================

Each input link has a memory of 512 entries and the output link one of
256 entries. An entry holds a 288-bit payload and is reached on the bus
as nine 32-bit words, word 0 holding bits [287:256]. The memories are
listed below.

=========  =======  ==========  ================================  ========
Memory     Entries  Base        Captures                          EBR
=========  =======  ==========  ================================  ========
Input A    512      0x400000    Payload of every read slot as     8
                                read, missing or not (a frame
                                that failed its CRC was never
                                written, so its entry holds the
                                slot buffer's old contents)
Input B    512      0x410000    The same for link B               8
Output     256      0x420000    The 272 bits of every frame       4
                                written, CRC bits zero
=========  =======  ==========  ================================  ========

Entry i, word w is at base + 16 x i + w. A memory takes one 36-bit word per
core cycle over 8 cycles of a slot, so a memory of 64 entries fits one EBR.

Spy. Arming a memory (control bit 1) starts a capture at entry 0 at the
next slot boundary, so entry 0 holds the first read slot, or for the output
memory the first frame written, after that boundary. The capture fills
every entry, one per slot, then stops and sets done. The status register
gives the number of the frame in entry 0, 16 bits counted from the resync.
For an input memory this is the input frame number n = r - K of read slot
r, as in playback, and for the output memory the output frame number N.

Playback. When playback is enabled for an input (control bit 0), the core
takes the payload of read slot r from entry (r - K) mod 512 instead of the
slot buffer, starting at the next resync. The entry is treated as a valid
entry, and every check of section 13.1 applies to it. The link counts as
joined, and nothing else in the chain changes. A memory in playback
captures nothing. Writes to it are refused with "engine running" while
playback is enabled. Reads of a memory during a capture return either the
old or the new entry.

24. Register reset values
=========================

The reset values and meanings of the registers of section 12.2 that the
sections above do not give are listed below. Counters are 32 bits wide
and saturate. They are cleared by a core reset and by the counter-clear
register (0x000003). The engine parity counters are 16 bits wide and
read zero-extended.

==========  ==========  =================================================
Address     Reset       Meaning
==========  ==========  =================================================
0x000002    0           Run (bit 0) starts the engines and data frames
                        at the next resync and stops them at once when
                        cleared. Each coefficient written while parity
                        inject (bit 1) is set gets a wrong parity bit
0x000100    0           Clock present and aligned follow section 16,
                        joined is set from J to the next loss
0x000101    0           Frames written with a CRC error
0x000102    0           Reads with a type other than 0x00 and 0x01
0x000103    0           Candidates with a sector of the other chain,
                        counted from J on for live reads
0x000104    0           Missing read slots while running, for any cause
0x000105    255         Section 14.3, measured while joined
0x000200    as link A   Link B registers, as 0x000100 to 0x000105
0x000306    0           Commands with an unknown code
0x000307    0           Commands with bad parity or reserved bits
0x000308    0           Resync commands executed
0x000400    0x00000006  a = 6, b = 0, b_en = 0, offset = 0
0x000401    0x00000006  As 0x000400
0x000402    0x00000006  As 0x000400
0x000404    0           Late tracks (section 15)
0x000405    0           Bad coefficient words read by engine A
0x000406    0           Bad coefficient words read by engine B
0x000407    0           Duplicate tracks removed, both chains
==========  ==========  =================================================

Writes to 0x000300 to 0x000305 (K, C, ``dec_delay``, W, ``win_off`` and
``acc_delay``) read back at once but take effect at the next resync, so the
grid and the latency never change in mid-run. The score, duplicate and cut
registers take effect at the next core slot boundary, in every stage at
once. The kphi and row-role tables, like the coefficient RAMs, are written
only while run is 0, and a write while run is 1 is answered with
``bus_err``.

25. Fit performance of the integer model
========================================

The coefficient sets are built by the integer model from a six-layer barrel
geometry in a 2.0 T field, with layers at radii 0.25, 0.35, 0.50, 0.68,
0.88 and 1.08 m. The hit errors are 30 um in r-phi and 0.5 mm in z on
layers 0 to 2, and 50 um and 1.5 mm on layers 3 to 5. Tracks have pT from
3 to 100 GeV, an absolute tan lambda up to 0.9 and z0 within 150 mm. The LSBs of the
stubs and fit outputs follow from that geometry and are listed below.

=============  ===================
Field          LSB
=============  ===================
stub phi       7.5 urad
stub z         40 um
seed           3.2e-3 per GeV
invpt          1e-4 per GeV
phi0           25 urad
tanl           1/2048
z0             100 um
d0             10 um (reserved)
chi2           1/4 of chi-square
=============  ===================

The figures below come from the model resolution run recorded in the run
records (``make resolution``: 100,000 six-layer candidates without a stray
stub and 100,000 with one, seed 1), through the bit-exact integer fit with
the score rule chi2 for 8 degrees of freedom, chi2 + 40 for 6 and
1.5 x chi2 + 80 for 4. The width is half the central 68.3 % of the errors
of the selected track.

=============  ==============  ==============
Parameter      RMS             Core width
=============  ==============  ==============
1/pT           3.60e-4 /GeV    3.53e-4 /GeV
phi0           81.6 urad       80.5 urad
tan lambda     1.55e-3         1.51e-3
z0             694 um          680 um
=============  ==============  ==============

With exactly one stray stub, 94.1 % of the candidates select the
five-layer pattern without the stray layer (84.9 % when the stray stub is
in layer 5, 97.8 % in layer 0). Of the candidates without a stray stub,
96.4 % keep the six-layer fit. Five- and four-layer candidates, multiple
scattering and several stray stubs were not run.
