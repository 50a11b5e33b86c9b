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

============  ===========  =======  =============================================
Field         Bits         Type     Meaning
============  ===========  =======  =============================================
tag           [255:244]    u12      Event tag, the BC of the event mod 4096
sector        [243:239]    u5       Sector 0 to 31
hitmap        [238:233]    u6       Bit L set when layer L has a stub
seed          [232:225]    s8       Coarse curvature seed
reserved      [224:192]    33 bits  Zero when sent, ignored when received
stub L        [32L+31:32L] 32 bits  Stub of layer L (L = 0 to 5)
stub L phi    [32L+31:32L+16] s16   Phi relative to the sector centre
stub L z      [32L+15:32L] s16      Z
============  ===========  =======  =============================================

A stub whose hit map bit is clear is ignored. The physical units of phi, z
and the fit outputs are set by the model's geometry (section 12).

A candidate on link A must carry a sector from 0 to 15 and one on link B a
sector from 16 to 31. A candidate with the wrong half is counted in the
receiver's ``sector_error`` counter and its slot is treated as empty.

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
and its slot is treated as empty.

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
in no decision. It is kept in the DAQ record with its duplicate flag.

8.2 Cuts
--------

There are eight cuts, j = 0 to 7. A track passes cut j when it is neither
default, duplicate nor late, and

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
of the slot, with K (1 to 7, reset 2) and C (0 to 23, reset 12)
programmable. The read slot r is the current core_slot. The track of read
slot r leaves in output frame r + 4. Output frame N leaves the pins with
its first bit 50 ns (2 BC) after the start of core slot N.

The latency from the first bit of an input frame at its nominal position to
the last bit of its track at the output pins is therefore

    latency = (K + 5) x 24 + 6 core cycles,

which is 174 core cycles (1,450 ns) at K = 2. The decision delay in slots
must satisfy dec_delay >= win_off + W - 1 + 4.

A resync clears every slot-buffer valid bit, every pipeline stage and the
decision counters. Read slots 0 to K - 1 of the new grid find no frame of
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
ignored. Slot 0 of the new grid starts 16 BCs after the BC that carried the
parity bit of the resync.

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

12.1 Bus protocol
-----------------

The bus master raises ``bus_req`` for one core cycle with ``bus_we``,
``bus_addr`` and ``bus_wdata``. The unit that owns the region answers with
one cycle of ``bus_ack``, and ``bus_rdata`` for a read, at most 16 cycles
later. The master holds no second request until the answer. A request
that no unit answers within 64 cycles ends with a bus error. A unit whose
logic is in reset answers at once with ``bus_err`` and changes nothing.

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
0x000302    RW      dec_delay, reset 12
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

==========================  ======================================  ==========
From, to                    Content                                 Held in
==========================  ======================================  ==========
Link receiver, residual     Record, slot state (present or missing) r (from C+2)
Residual unit, engine       12 residuals, hit map, sector, seed     r + 1
Engine, selector            Per lane: ran, parity error, pattern,   r + 2 (from
                            invpt, phi0, tanl, z0, d0, chi2, dof    cycle 12)
Selector, decision unit     Track result and DAQ candidate entry    r + 3
Decision unit, frame        Frame N = r + 4 payload                 written
builder, output link                                                in r + 3
==========================  ======================================  ==========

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
half, or the link has not joined.

13.2 Fit engine
---------------

The engine takes the twelve residuals r_phi[0], r_z[0] to r_phi[5], r_z[5]
in layer order (not compacted), the hit map, the sector within the chain,
the seed and a start pulse at cycle 0 of slot r + 1. It compacts the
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

13.4 Decision unit and frame builder
------------------------------------

In slot r + 3 the decision unit applies the cuts to the tracks of both
chains, sets the late flags, updates the decision counters of their tags,
reads and clears the decision bits of slot e = N - dec_delay and writes the
272 bits of frame N = r + 4 before its CRC into the output buffer. The
output link adds the CRC and sync words and sends frame N with its first bit
50 ns after the start of core slot N.
