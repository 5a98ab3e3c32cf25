.. ====================================================================
.. spec.rst : tantalite-vrx specification
.. ====================================================================

#############################
tantalite-vrx specification
#############################

1 Design
========

tantalite-vrx is one upstream vectoring receiver slice of a multi-pair DSL
access chip. The chip vectors four twisted pairs and their two phantom
circuits as six modes. For every tone the slice multiplies the received
six-mode sample vector by a 6 x 6 complex MMSE feedforward matrix and then
back-substitutes through the upper-triangular factor, from mode 6 down to
mode 1. Each mode is sliced against its bit loading, and its decision is
cancelled from the modes that follow.

The block is hardened on IHP SG13G2 at 88.32 MHz, which is 1,840 times the
48 kHz symbol rate. It has two levels. ``vrx_tile`` is one detection tile,
hardened once and placed six times in a chain from west to east.
``vrx_slice`` is the top level. It holds the eight SRAMs, the sample front
end, the coefficient feeders, the pilot-error accumulator, the update engine,
the AHB-Lite slave and the decision aligner. The tile at position p (1 at the
west end) owns mode m = 7 - p, so the westmost tile decides mode 6 first.

Each tile has two complex multiply-accumulate units (U = 2). The feedforward
unit runs the six feedforward products of a tone, one per cycle. The
cancellation unit runs every cancellation product of the tones in flight.
A tone therefore takes T = 12/U = 6 cycles, and a band of 128U = 256 tones
uses 1,536 of the 1,840 cycles of a symbol. Section 13 records why U = 2 was
kept.

2 Number formats and rounding
=============================

All data are two's complement unless stated. The following table gives the
formats, with the value of one least significant bit.

================================  =====  ==========  ==================================
Quantity                          Bits   LSB         Range or note
================================  =====  ==========  ==================================
Sample y, I and Q                 14     1           -8,192 to 8,191
Feedforward coefficient W, I, Q   14     2^-12       -2 to 2 - 2^-12
Triangular factor R, I and Q      14     2^-12       -2 to 2 - 2^-12
Reciprocal r (one per mode)       16     2^-12       unsigned, 0 to 16 - 2^-12
Accumulator a, I and Q            32     2^-12       exact, never saturates
Scaled sum s, I and Q             14     1           saturated
Equalized value x, I and Q        14     1           saturated
Decision point D, I and Q         7      128         odd d, or 0 if unloaded
Slicer error e, I and Q           14     1           saturated
Error slot value, I and Q         8      64          saturated to -127 to 127
Pilot-error sum, I and Q          12     64          saturated to -2,048 to 2,047
================================  =====  ==========  ==================================

Two operators are used throughout. ``rnd(v, k)`` divides the integer v by
2^k and rounds to the nearest integer, with ties away from zero. For v >= 0
it is (v + 2^(k-1)) >> k, and for v < 0 it is -((-v + 2^(k-1)) >> k). For
k = 0 it returns v. ``sat(v, n)`` clamps v to the n-bit range -2^(n-1) to
2^(n-1) - 1. The error slot uses the symmetric clamp ``ssat8`` to -127 to
127, so that its negation also fits.

A complex product (a + jb)(c + jd) is formed exactly as ac - bd for I and
ad + bc for Q. No intermediate rounding is applied to any product or sum
before the rounding points named in section 3.

3 Detection of one tone
=======================

For tone t with samples y1 to y6, feedforward coefficients W[m][j], factors
R[m][k] for k > m, reciprocals r_m and bit loadings b_m, the slice computes
the following for m = 6, 5, ..., 1.

1. a_m = sum over j = 1..6 of W[m][j] y_j, less the sum over k = m+1..6 of
   R[m][k] D_k. Each product is exact at an LSB of 2^-12 (D_k is an integer
   multiple of 128), and a_m is held exactly in 32 bits.
2. s_m = sat(rnd(a_m, 12), 14), for I and Q separately.
3. x_m = sat(rnd(s_m r_m, 12), 14), for I and Q separately. The product is a
   signed 14-bit by unsigned 16-bit multiplication.
4. The slicer gives the decision point D_m and the index code of section 4.
5. e_m = sat(x_m - D_m, 14), and the error slot value is
   ssat8(rnd(e_m, 6)), for I and Q separately.

The decision point of a mode is what later modes cancel, so a wrong decision
propagates exactly as the hardware does. The reference model (model/vrx.py)
implements these steps and is the golden reference for the testbenches.

4 Decision code and slicer
==========================

The bit loading b of a mode is 4 bits. Values 13 to 15 are treated as 12.
With b' = min(b, 12), the I dimension carries nI = (b' + 1) >> 1 bits and the
Q dimension nQ = b' >> 1 bits, so b = 1 is BPSK on I and b = 0 leaves the
mode unloaded.

Each dimension with n bits is sliced on the odd-integer grid of step 128. For
n = 0 the decision is d = 0 and the index is 0. For n >= 1 the slicer forms
c = floor(x / 256) (an arithmetic shift right by 8), d = 2c + 1, and clamps d
to -(2^n - 1) to 2^n - 1. The index is (d + 2^n - 1) / 2, from 0 to 2^n - 1.
A receiver of the index recovers d = 2 index - (2^n - 1), which needs the
tone's bit loading.

The decision of one mode is 12 bits: the I index in bits 5:0 and the Q index
in bits 11:6. The 72-bit decision vector holds mode k in bits
12(k-1)+11 to 12(k-1).

5 Buses between tiles
=====================

Four buses cross every tile with exactly one register per tile, the bus
register. Every bus register lies in the middle half of the tile's width. The
table lists the buses as they appear on each edge.

===========  =========  =====  ======================================================  ====
Bus          Prefix     Flows  Fields                                                  Bits
===========  =========  =====  ======================================================  ====
Sample       ``smp_``   east   valid, first, sync, tone[7:0], bits[23:0], data[167:0]   203
Coefficient  ``cof_``   east   valid, slot[3:0], data[255:0]                            261
Decision     ``dcn_``   east   strobe[5:0], data[71:0]                                   78
Error        ``err_``   west   strobe[5:0], data[95:0]                                  102
Scan         ``scan_``  east   scan_in[7:0] to scan_out[7:0]                              8
===========  =========  =====  ======================================================  ====

Sample bus
  ``smp_valid`` is asserted for one cycle per accepted tone. The other fields
  are loaded into the bus register only when ``smp_valid`` is asserted and
  hold their value otherwise. ``smp_data`` holds mode k's I sample in bits
  28(k-1)+13 to 28(k-1) and its Q sample in the next 14 bits. ``smp_bits``
  holds mode k's bit loading in bits 4(k-1)+3 to 4(k-1). ``smp_first`` marks
  tone 0 of a symbol and ``smp_sync`` every tone of a sync symbol.

Coefficient bus
  ``cof_valid`` is asserted in every cycle of a frame. ``cof_slot`` is the
  cycle within the frame, 0 to 5, and is 0 outside a frame. Bits 167:0 are
  the column field and bits 255:168 the factor field (section 7). The bus
  register loads every cycle, and a tile loads factors only while
  ``cof_valid`` is asserted.

Decision and error buses
  These are slot buses. Slot k (strobe bit k-1) holds the newest result of
  mode k. Only the tile that owns mode k writes slot k, together with a
  one-cycle strobe. Every other tile copies the slot through its bus
  register, which loads only on the slot's strobe, so a slot holds its value
  for a whole tone period. A tile ignores a strobe that arrives on its own
  slot. The decision slot holds the 12-bit decision of
  section 4 in bits 12(k-1)+11 to 12(k-1). The error slot holds the I error in
  bits 16(k-1)+7 to 16(k-1) and the Q error in the next 8 bits.

The top ties the decision bus into tile 1 and the error bus into tile 6
inactive, ties each tile's ``tile_mode`` to its mode 7 - p, and leaves tile
6's coefficient outputs open.

6 Tile schedule
===============

6.1 Timing reference
--------------------

All times below count rising edges of ``core_clk``. Edge 0 of tone n is the
edge at which the tone's ``rx_valid`` is launched at the ports. The top's
input register captures the tone at edge 1 and drives the sample bus into
tile 1. The tile at position p then holds the tone in its sample register
from edge a_p = p + 1, because every tile adds one register.

6.2 Feedforward
---------------

Frame n carries tone n's feedforward column j (the coefficients that
multiply y_j) in slot j - 1. Tile p holds frame n slot s in its coefficient
bus register from edge p + 1 + s, so each column stands beside the sample
register that holds the same tone. The feedforward unit multiplies in the
cycle after each of these edges and completes the sum of six products at edge
a_p + 7.

6.3 Decisions, hop and cancellation
-----------------------------------

Tile p places its decision and error in its slot at edge D_p = 6p + 9, so
tile 1 decides at edge 15 and tile 6 at edge 45. The newest upstream
decision (mode m + 1 from tile p - 1) stands in tile p's decision bus
register from edge E_p = D_(p-1) + 1 = 6p + 4, and the hop D_p - E_p is 5
cycles. The stages of the hop are fixed as follows.

=========  =====================================================================
Edge       Register loaded
=========  =====================================================================
E_p        Decision bus register with the newest upstream index (from tile p-1)
E_p + 1    Cancellation product R[m][m+1] D_(m+1)
E_p + 2    s_m, rounded from the tone's accumulator and the newest product
E_p + 3    Products s_m r_m
E_p + 4    x_m
E_p + 5    Decision and error slot registers, with their strobes
=========  =====================================================================

Tile 1 has no upstream decision. It runs the same stages at the same edges
with a cancellation product of zero.

An older decision D_k (k >= m + 2) of the same tone comes from tile
p_k = 7 - k and stands in tile p's decision bus register from edge
u = D_(p_k) + (p - p_k) = 5 p_k + p + 9. The cancellation unit multiplies in
the cycle after u, and the product is added to the tone's accumulator at edge
u + 2, which is at least 4 edges before the accumulator is read. The times
6q - 5i of the cancellation products of all tones in flight are distinct for
i = 0 to 4, because 6 and 5 are coprime and i < 6, so one cancellation unit
serves every term in the cycle after its decision arrives.

The tile keeps one accumulator entry and one copy of the 24 bit-loading bits
for every tone in flight. A tone is in flight from its sample register load
to its s stage, which spans 5p + 4 cycles, so tile 6 holds six tones. The
bit loading is needed to decode every index that is cancelled and to slice
the tile's own mode.

6.4 Factor capture
------------------

The reciprocal r_m is used in the cycle after edge E_p + 2, and the factor
R[m][k] in the cycle after its decision edge u. Each factor register loads
its element from the coefficient bus register at the edge after that
register holds the element's slot, which for frame f slot s is edge
p + 2 + 6f' + s with f' counted from the tone's own frame. The element of a
tone must be loaded at an edge c with u - 5 <= c <= u, so that it stands in
its register when used and the next tone's element has not yet replaced it.

7 Coefficient frame and factor placement
========================================

7.1 Frames
----------

A frame is T = 6 bus cycles. Frame n (0 to 255) carries the feedforward
matrix of tone n in its column fields. In slot s the column field holds
W[k][s+1] of mode k in bits 28(k-1)+27 to 28(k-1), with I in the low 14 bits.
Four flush frames (256 to 259) follow the band, with zero column fields, to
deliver the factors of the last tones. A band therefore streams 260 frames in
1,560 consecutive cycles.

7.2 Placement table
-------------------

The factor field of 88 bits carries the 15 factors of 28 bits (I in the low
14 bits) and the six reciprocals of 16 bits, 516 bits in the 528 that a frame
offers. Factor element X of tone t is carried in frame t + q, in slot s, at
bit offset o of the factor field (bus bit 168 + o). The frame offset q
follows from section 6.4 and is the unique value that puts the load edge in
the element's window. The table gives the placement for U = 2.

=========  ====  ====  ======  ===  ===========  ==========
Element    Tile  Slot  Offset  q    Use edge u   Load edge c
=========  ====  ====  ======  ===  ===========  ==========
r6         1     3     56      1    12           12
R[5][6]    2     0     0       2    16           16
r5         2     3     72      1    18           13
R[4][6]    3     0     56      2    17           17
R[4][5]    3     0     28      2    22           17
r4         3     4     56      2    24           21
R[3][6]    4     1     56      1    18           13
R[3][5]    4     1     28      2    23           19
R[3][4]    4     1     0       3    28           25
r3         4     4     72      3    30           28
R[2][6]    5     3     0       1    19           16
R[2][5]    5     2     56      2    24           21
R[2][4]    5     2     28      3    29           27
R[2][3]    5     2     0       4    34           33
r2         5     5     56      4    36           36
R[1][6]    6     5     28      1    20           19
R[1][5]    6     5     0       2    25           25
R[1][4]    6     4     28      3    30           30
R[1][3]    6     4     0       3    35           30
R[1][2]    6     3     28      4    40           35
r1         6     5     72      4    42           37
=========  ====  ====  ======  ===  ===========  ==========

Slots 0, 1 and 2 carry three factors (84 bits), and slots 3, 4 and 5 carry
two factors and two reciprocals (88 bits). Frames 0 to 3 carry the elements
of tones before tone 0, which are written as zero. A tile selects its
elements by ``tile_mode`` and ignores the others.

7.3 Placement for U = 1
-----------------------

With one unit per tile a frame has 12 slots, the columns stay in slots 0 to 5
and the reciprocal stage needs its own complex multiplier for the newest
cancellation product. Each older product then runs in the first cycle at or
after its decision arrives in which the single unit, or else that
multiplier, is free. Without the second choice tile 3 would multiply
R[4][6] D_6 one cycle too late, because its decision arrives while the unit
runs the next tone's feedforward. The same slot and offset table applies
with q recomputed for T = 12. The model builds both tables and fails if a
slot carries more than 88 factor bits, two elements overlap, an element is
loaded outside its window, a multiplier is used twice in one cycle of the
period, or an older product misses its accumulator deadline.

7.4 RAM image
-------------

The 256-bit bus word of frame f, slot s, is stored at word address 6f + s of
all four coefficient RAMs. ``cof_ram`` r holds bus bits 64r+63 to 64r. The
factors in lane offset 0 straddle ``cof_ram2`` and ``cof_ram3``, and all
other elements lie in ``cof_ram3``.

8 Top level
===========

8.1 Cadence and sample front end
--------------------------------

``frm_symbol`` is asserted for one cycle at edge F, 8 cycles before the first
tone vector of a symbol. ``frm_sync`` and ``frm_idle`` are sampled with it
and describe the symbol that follows. A symbol with ``frm_idle`` = 1 is idle
whatever the value of ``frm_sync``. It has no band, and its cycles belong to
the update engine and the host.

In a symbol that is not idle, tone n (0 to 255) is accepted when
``rx_valid`` is launched exactly at edge F + 8 + 6n. Every other
``rx_valid`` is dropped. This covers vectors off the cadence, past tone 255,
in an idle symbol, and before the first ``frm_symbol`` after a core reset.
A drop increments ``DROP_COUNT`` (saturating at 65,535) and sets the sticky
``STATUS.drop``. A missing tone produces no decision.

``frm_symbol`` is expected every 1,840 cycles. One that comes fewer than
1,840 cycles after the last accepted one is ignored and sets the sticky
``STATUS.sym_early``.

8.2 Coefficient feeders
-----------------------

The feeders start from ``frm_symbol`` of a symbol that is not idle. They read
word 6f + s of all four coefficient RAMs so that frame f slot s stands in the
top's coefficient output register at edge F + 9 + 6f + s, and in tile 1's bus
register one edge later. The read path has four registers: address, the
RAM's own output, the capture register at every ``A_DOUT`` pin, and the
feeder output register. Words are read in address order from 0 to 1,559.

8.3 Bit loading
---------------

``bits_ram`` holds, at address n, the bit loading of tone n: mode k in bits
4(k-1)+3 to 4(k-1). Bits 31:24 are stored but unused. The top reads it so
that the tone's bit loading joins its samples on the sample bus.

8.4 Decision aligner and latency
--------------------------------

The decision of mode m leaves tile 6's east edge from edge 5p + 15. The
aligner captures each slot on its strobe into a buffer of depth 5, 4, 3, 2,
1 and 0 for modes 6 to 1, and assembles one 72-bit vector when mode 1's
strobe arrives at edge 46. The buffers advance once per tone period at a
phase set by tile 6's sample valid, so a missing tone leaves a gap instead
of shifting the decisions of later tones. The output register drives ``dec_valid`` with the
vector at edge 47, together with ``dec_first``, ``dec_sync`` and
``dec_tone`` taken from tile 6's sample outputs. The budget is as follows.

==============================================================  ======
Step                                                            Cycles
==============================================================  ======
``rx_`` ports to top input register                             1
Top input register to tile 1 sample register                    1
Tile 1: feedforward, cancellation stage, reciprocal, slicer     13
Tiles 2 to 6: one transfer cycle and a hop of 5 each            30
Decision aligner and output register                            2
Samples in to all six decisions out (limit 48)                  47
==============================================================  ======

The testbench reports ``latency_cycles`` as the number of cycles from the
cycle in which a tone's ``rx_valid`` is high to the cycle in which its
``dec_valid`` is high, and ``band_cycles`` as the cycles from the first
decision of a band to the last, plus one tone period.

9 Pilot-error accumulation
==========================

During a sync symbol the pilots are known. Mode k carries the pilot
w_k[s] (1 + j) 128 in sync symbol s, where w_k[s] = (-1)^popcount(k AND s)
is row k of the 8 x 8 Hadamard matrix. The rows are orthogonal, so summing
errors multiplied by one mode's pilot sign separates that mode's column of
factors from the others.

The accumulator runs when ``ACC_CTRL.enable`` is set and no update round is
pending or running. At each ``frm_symbol`` of a sync symbol at which it
runs, it latches s = ``ACC_CTRL.sync_count`` modulo 8 and increments
``sync_count`` (saturating at 255). For every accepted tone t of that
symbol and every mode m it then forms, for I and Q separately,

  A[t][m] = sat(A[t][m] + w_c[s] v, 12)

where v is the mode's error slot value and c is ``ACC_CTRL.column``. The enable, the column, the
pilot index and the update state are sampled at the sync symbol's
``frm_symbol`` and hold for the whole symbol. Each error slot is captured on
its strobe, its tone is found from the cadence, and it is added by a
read-modify-write of the error RAM that the mode shares. The two modes of
one RAM report one cycle apart, so one pipeline per RAM serves both. ``err_ram`` i holds
modes 2i + 1 and 2i + 2 at address t: I and Q of mode 2i + 1 in bits 11:0
and 23:12, and I and Q of mode 2i + 2 in bits 35:24 and 47:36. Each mode's
write uses ``A_BM`` to touch only its own 24 bits.

Sixteen sync symbols of full-scale errors sum to at most 16 x 127 = 2,032,
so no sum saturates within 16 sync symbols. The host clears the sums before
it enables accumulation, and each update round clears them tone by tone.

10 Update engine
================

An update round corrects column c of the triangular factors, c from 2 to 6,
for every tone. The host starts it with ``UPD_CTRL.start`` and sets the
column c and the gain g (0 to 15). For tone t and each mode m < c, with
A = A[t][m], the engine writes

  R[m][c].I = sat(R[m][c].I + rnd(A.I + A.Q, g), 14)
  R[m][c].Q = sat(R[m][c].Q + rnd(A.Q - A.I, g), 14)

which is the correlation multiplied by the conjugate of the pilot base point
1 + j. It then writes zero to all six sums of tone t. The element's word is
6(t + q) + s with q, s and the offset taken from the placement table, and
only the element's bits are written (``A_BM``), so feedforward bits and other
factors in the same word keep their value.

The engine works in idle symbols only. It runs one tone per burst of 32
cycles, and bursts start at F + 16 + 32j for j = 0 to 55, so every burst ends
before the next ``frm_symbol`` and a band reads each tone's factors either
wholly old or wholly new. An idle symbol updates up to 56 tones. A round
started during an idle symbol begins at the next burst start.
``UPD_STATUS`` shows the next tone and the busy flag, and ``STATUS.upd_done``
is set when tone 255 is written. ``ACC_CTRL.sync_count`` is cleared then. A column outside 2 to 6 writes no
factor, and the round still clears every sum.

11 Clocks, resets and modes
===========================

11.1 Clocks and modes
---------------------

The design has two clocks, asynchronous to each other. The table gives their
periods.

==============  =============  ==================  =========  =========================
Clock           Port           ``func``            ``shift``  Uncertainty setup / hold
==============  =============  ==================  =========  =========================
``core_clk``    ``core_clk``   11.322 ns           40 ns      0.34 / 0.05 ns
``ahb_clk``     ``ahb_hclk``   20 ns               40 ns      0.6 / 0.05 ns
==============  =============  ==================  =========  =========================

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both
are 1 and both clocks run at 25 MHz.

11.2 Core reset
---------------

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the top and in every tile, bypassed in ``test_mode``. A tile
ignores its inputs at the first two edges after the release and loads at
the third, and so does the top's front end. The RAM clients of the top
start one edge later, at the fourth. While the reset
is asserted and until the release reaches each part, the core logic of the
top and of every tile is held idle. Every register returns to its reset
value, in-flight tones are lost, the update round is abandoned and
``sync_count`` and ``DROP_COUNT`` are cleared. RAM contents are kept.

To keep them, no RAM pin changes between clock edges, and no register that
a RAM pin register samples does either. The pin registers have no
asynchronous reset. The registers behind them, in the feeders, the
accumulator, the update engine, the arbiters, the register file and the
core side of the handshake, are cleared synchronously by
``core_rst_edge_n``. That signal is the synchronizer's second stage taken
once more through a register without an asynchronous clear, so it asserts
at the first edge after the second stage clears and releases one edge after
it. At the next edge these registers clear and the pin registers' enables
with them. An access loaded into the pin registers before that edge reaches
its RAM whole. The capture registers at the RAM outputs have no reset. The
front end, the aligner and the tiles keep their asynchronous reset, so that
the tiles' inputs are idle from the moment the reset is asserted.

While the core domain is in reset, ``STATUS.core_ready`` is 0 and every AHB
transfer to the slave receives an ERROR response, including a transfer that
was waiting for the core when the reset was asserted, unless its OKAY was
already driven. An access in the first cycle after the release therefore
also receives ERROR. The reset synchronizer and its edge-timed copy,
the core-side ready register and the slave's ready synchronizer bring
``core_ready`` to the slave within five ``core_clk`` and four ``ahb_hclk``
cycles of the release, so a transfer whose address phase comes seven or
more ``ahb_hclk`` cycles after the release is taken at the rated clocks.

11.3 AHB reset
--------------

``ahb_hresetn`` is asserted asynchronously and released synchronously to
``ahb_hclk`` by the fabric. It is used directly in the AHB domain, so the
slave takes the address phase of a transfer in the first cycle after release.
An AHB reset alone leaves the core registers and RAMs unchanged.

Either reset asserts the handshake's link reset, which clears the request,
acknowledge and ready registers of both sides. On the AHB side the request
toggle and the acknowledge and ready synchronizers are cleared
asynchronously. The slave reads them only through decision copies that
``ahb_hresetn`` clears, and it answers OKAY only if the ready synchronizer
is still high on the deciding edge. A skew between these clears can
therefore turn a waiting transfer into an ERROR response and nothing else.

On the core side the ready register is cleared asynchronously. The request
synchronizer, the acknowledge toggle and the access register are cleared
synchronously by an edge-timed copy of the core-side link reset
synchronizer, built like ``core_rst_edge_n``. They clear together at the
second ``core_clk`` edge after the assertion and change only at edges, so
their comparison never shows a request that the slave did not make. A
request already pending at the first edge can be taken there, and it then
completes in the next cycle. No request is taken at a later edge while the
reset lasts. After the release these registers leave reset one edge after
the ready register, before the slave can see ready and issue a request.

The held address, data and direction are not reset, so a transfer that the
core has already taken completes with intact data, and one that it has not
taken is cancelled. No transfer is repeated or half performed.

After an AHB reset the core-ready flag takes a few cycles to return. The
slave therefore inserts wait states for a transfer that starts within 8
``ahb_hclk`` cycles of the release, until the flag returns, and answers ERROR
only if the flag is still low at the end of that window.

11.4 Reset lengths
------------------

Each reset must be asserted for at least 100 ns with both clocks running.
That is more than 8 ``core_clk`` cycles and 4 ``ahb_hclk`` cycles, which the
synchronizers, the handshake and the synchronous clear of the RAM clients
and pin registers, three ``core_clk`` edges after the assertion, need.

12 Memories and arbitration
===========================

The eight SRAMs are IHP single-port macros behind wrappers. The table gives
their use.

=====================  ===================================  ===============================================
Instances              Macro                                Contents
=====================  ===================================  ===============================================
``cof_ram0`` to ``3``  RM_IHPSG13_1P_2048x64_c2_bm_bist     Frames of section 7, 1,560 words used
``err_ram0`` to ``2``  RM_IHPSG13_1P_256x48_c2_bm_bist      Pilot-error sums, two modes per RAM
``bits_ram``           RM_IHPSG13_1P_256x32_c2_bm_bist      Bit loading, 4 bits per mode
=====================  ===================================  ===============================================

Each RAM has one port. The feeders and the accumulator have priority, then
the update engine, then the host. The host reaches every RAM indirectly
through the access registers of the interface description, so no AHB
transfer waits on a RAM. ``A_BM`` is driven by every writer, ``A_DLY`` is
tied to 1 and the BIST ports are tied inactive.

13 Sizes and floorplan
======================

13.1 Tile size and U
--------------------

U = 2 is the planned value, and the size estimate of 16,000 cells per tile
assumes it. U = 1 would not bring the tile nearer the estimate. Its single
unit still needs the four 14 x 14 multipliers of the feedforward products,
and its reciprocal stage needs a multiplier of its own for the newest
cancellation product (section 7.3), so it keeps every multiplier of the
U = 2 tile and halves the band. U = 1 was therefore not built.

The table gives the synthesized tile for the two mappings that were run.
Booth multipliers with area-oriented mapping are used, because they come
nearest the estimate and bring the tile near its planned width.

.. table:: Synthesized tile, U = 2
   :widths: auto

   =====================================  ==========  ================  ============
   Mapping                                Cells       Without buffers   Area (um2)
   =====================================  ==========  ================  ============
   Array multipliers, delay mapping       21,934      20,653            267,019
   Booth multipliers, area mapping        15,059      13,994            212,444
   =====================================  ==========  ================  ============

13.2 Outline
------------

The outline follows the data flow from west to east. The tile's width gives
58% to its 265,648 um2 of cells after scan replacement, port buffers and
electrical repair, so the tile is 470.88 x 1,000 um. The table derives the
block width.

.. table:: Block width
   :widths: auto

   ==================================================  ============
   Region                                              Width (um)
   ==================================================  ============
   Core margin, west and east                          9.6
   West strip (input registers, AHB, synchronizers)    40.3
   Four 2048x64 RAMs in R90 (626.7 um each)            2,506.8
   Four capture channels of 129.3 um                   517.2
   Six tiles of 470.88 um                              2,825.3
   Five channels of 10.1 um                            50.4
   East strip (aligner, output registers)              80.2
   Block                                               6,029.8
   ==================================================  ============

The height is the tile's 1,000 um plus a 120 um north margin, 1,131.90 um
with the core margin, so the outline is 5.3 to 1. The three 256x48 RAMs and
``bits_ram`` (118.8 um tall) stand in MX along the south edge. Above them a
160 um channel holds the accumulator, front end, update engine and arbiter,
and the R90 RAMs (784.5 um tall) stand above that channel, 59 um below the
core's north edge, where the clock trunk runs.

The RAM strip sets these sizes. Over an R90 RAM only Metal5 runs east to
west and only TopMetal1 north to south, so the top's logic and its wires
must find room in the channels. With 45.3 um RAM channels and a 60 um south
channel the placed top overflowed the global route by 38,033 (143,580 after
the clock tree), and with 129.3 um channels alone by 4,543. The wider RAM
channels and the taller south channel together left 308. The RAM pitch must
stay a whole number of the 84 um TopMetal1 pitch (section 15), so 129.3 um is
the next channel width after 45.3 um.

Each tile edge carries 652 signal pins on Metal3, whose 0.42 um pitch gives
2,380 tracks on 1,000 um, so one track in three is used.

13.3 Die-area goal and cut-line budget
--------------------------------------

The utilization targets give an outline of at most 5.885 mm2 for the top:
six tiles (2.825 mm2), the eight RAMs (2.229 mm2), the top's placed cells
(0.344 mm2) at 52%, the tile channels, halos and margins. Three floorplans
of 5,733.60 x 1,026.06 um (5.883 mm2) were built from the same netlist and
tile (runs R35 to R37, runs/r13_floorplan.rst). In each, the north margin is
four rows, which the clock trunk needs, the coefficient RAMs stand level
with the tiles, the south channel takes the 96.7 um left under them, and
the RAM channels are 69.3 um wide. Over each turned RAM the Metal5 stripe
pairs give way to stacked vias from the TopMetal1 straps to the RAM's Metal4
supply lines, with Metal5 pads one TopVia1 row tall centred on Metal5
tracks, which leaves 1,460 of the RAM's 1,868 Metal5 tracks straight across
it against 921. Each RAM's ``VDD!`` band gets a TopMetal1 ``VDD`` strap of
its own. R36 adds the RAMs' port registers beside their pins, and R37 moves
the west pins low on the edge and doubles the strap pitch.

A cut-line budget of the placed top (scripts/cutline/cutline.py) sizes the
strip. A net crosses a north-south cut when it has pins on both sides, and
an east-west cut in a channel when it has a pin in the channel and pins
above and below the cut. Capacity is the number of tracks that run straight
across the cut's span past the power grid and the RAMs' pins and pads, each
layer counted at one less its router adjustment (0.50 on Metal2, 0.30 on
Metal3, 0.15 on Metal4, 0.10 on Metal5 and TopMetal1). The table gives the
budget of R37 (commit 98a91f1), with the busiest cut of each channel.

.. table:: Cut-line budget of the RAM strip, R37
   :widths: auto

   ============================================  ========  ==========  ======
   Cut                                           Nets      Capacity    Use
   ============================================  ========  ==========  ======
   North-south, over ``cof_ram2``                911       1,902       0.48
   North-south, channel 2                        1,307     3,332       0.39
   East-west, whole strip, 10 um above the RAMs  1,063     1,684       0.63
   East-west, channel 0 at y = 270 um            225       199         1.13
   East-west, channel 1 at y = 270 um            306       194         1.58
   East-west, channel 2 at y = 270 um            239       195         1.23
   East-west, channel 3 at y = 670 um            204       204         1.00
   ============================================  ========  ==========  ======

Metal5 over the RAMs carries the east-west buses with room to spare. The
binding cuts run east-west just above the coefficient RAMs' south edge,
where every net between the south channel and the rest of the strip passes
through a channel or over a RAM on TopMetal1. A 69.3 um channel offers about
3.05 tracks for each micron of its width less its two halos. At R37's
demand the channels would need about 80, 106, 84 and 73 um, 65 um more in
all than the goal leaves. R37 overflowed the global route by 920 at
placement and by 3,766 after the clock tree, where the outline of section
13.2 used at most 0.94 of a channel cut and 0.40 of the strip cut. The
goal therefore needs less traffic between the south channel and the RAM
channels, not a different division of the same width, and the block is
built on the outline of section 13.2 until a floorplan meets it.

13.4 Utilization
----------------

Utilization is a level's standard-cell area over its core area less macro
and tile footprints and their halos. The targets are 58% in the tile and 52%
in the top. The tile's outline is set for 58% at placement. The top's free
core is set by the RAM strip and the tile row rather than by its own logic,
so its utilization follows from the cells that it holds. The routable
outline of section 13.2 leaves the top at 22.1% after placement (356,384 um2
of cells in 1.61 mm2 of free core, runs R53 and R54) and 27.6% at sign-off. The
outlines of section 13.3 place it at 51.3 to 51.8% but do not route.

14 Timing budgets
=================

14.1 Top ports
--------------

Samples and frame strobes have 4.5 ns of input delay, AHB-Lite 9 ns in each
direction, and decisions 5.1 ns of output delay, in mode ``func``. In mode
``shift`` every port has 16 ns of input and 18 ns of output delay.

14.2 Tile ports
---------------

A tile-to-tile path runs from one tile's bus register through its east pin,
the 10 um channel and the neighbour's west pin to the neighbour's bus
register. Each side gets half the period less 0.15 ns of pin-to-pin clock
skew, 11.322 / 2 - 0.15 = 5.511 ns, so the tile's ports carry 5.811 ns of
input and output delay. The same split applies to the error bus in the other
direction.

The scan ports of the tile carry the same budgets, and are timed in mode
``shift``. In mode ``func`` the chains carry no data, because ``scan_en`` is
held low and every scan flop takes its functional input, so paths from
``scan_in`` and to ``scan_out`` are false in that mode. A lockup latch
ends each chain segment and launches on the falling edge.

Hold is budgeted at both corners. Every bus output of a tile must change no
earlier than 0.30 ns after the tile's mean clock arrival (output delay -min
of -0.30 ns). The neighbour's inputs then see 0.30 ns less 0.15 ns of skew,
an input delay -min of 0.15 ns, and the input path inside the tile must cover
the register's hold time, the 0.05 ns uncertainty and the on-chip variation
of its own tree. Delay cells on bus bits inside the tile are allowed and
count in its area.

14.3 RAMs
---------

The 2048x64 read is the binding path of the top. Its clock-to-output is 8.99
to 9.29 ns at the slow corner, which leaves about 1.2 ns for the wire and the
capture register after the 5% late derate and 0.34 ns of uncertainty. The
capture register stands at each ``A_DOUT`` pin with no logic between, and
the clock pins of the 2048x64 RAMs are fed 0.15 ns ahead of the capture
registers. The 256x48 and 256x32 RAMs read in about 5.3 ns and are clocked
on time, because any lead adds to the skew across the block. The RAM inputs
need up to 1.05 ns of hold at the slow corner and 0.41 ns at the fast one,
so one delay cell is budgeted on every RAM input that a nearby register
drives, ``A_BM`` included.

15 Clock tree, power grid and test
==================================

``core_clk`` enters at the middle of the west edge. A root buffer there
drives a chain of repeaters up the west strip and east along the north
margin, one every 1,000 um, to the middle of the tile row, where the trunk
splits into two branches of equal length. Each branch ends above the middle
tile of its half and feeds three taps, one above each tile's clock pin on the
north edge. The top's own registers west of the tile row hang on one tap
for each column of 756 um, the RAM pitch, whose edges run through the
middles of the coefficient RAMs; each such tap stands at the register
nearest its column's centre and is fed from a spine in the north margin.
The registers of the east strip and each RAM clock pin hang on taps of their
own. The tree builder makes each tree from its tap down. After the trees are built, each tap is
padded with delay cells: the six tile pins to the latest of them, the top's
registers to a tile's mean internal insertion later, and the RAM clock pins
to their lead of section 14.3 before the top's registers. The tile's
insertion is read from its routed views. Skew across the block must stay within 0.8 ns, and
insertion delay within 4.6 ns. ``ahb_clk`` has a local tree from its port.
Its registers spread over about 1.4 mm, so each leaf buffer is placed at the
centre of its registers, and a register further than 60 um from its leaf's
cluster is moved to the nearest leaf with room. The tree builder puts the
root buffer at the centre of the tree, over 1 mm from the pin, so the last
ECO stage moves it beside the pin. Otherwise the chip's driver carries that
wire, and the AHB latency that ``ahb_hresetn`` is timed against grows by
about 0.7 ns. After routing, a register whose clock pin reads more than
0.16 ns of slew at the slow corner, as behind a detoured leaf net, gets a
buffer of its own beside it. No clock net drives more
than 8 loads.

The tile uses Metal1 rails, Metal4 vertical straps and Metal5 horizontal
straps, and its supply pins are the Metal5 straps. The top adds Metal5 straps
in its own regions and TopMetal1 vertical straps over the whole block. One
TopMetal1 ``VDD`` strap covers the 38.8 um ``VDD!`` band of each R90 RAM,
which needs the RAM pitch to be a whole number of the 84 um strap pitch.
Over each R90 RAM, every TopMetal1 strap joins each Metal4 supply line of
its net where it crosses it (``VDD!`` and ``VDDARRAY!`` share a line,
``VSS!`` has the next), so that every array well is tied, through a via
stack whose Metal5 pad is one cut row tall and stands on a Metal5 track.
Metal5, the only east-west layer over the RAM, so keeps its tracks for
signals but for the pads (about 1,460 of 1,868 run straight over each RAM,
against about 921 with Metal5 stripes along the supply lines). A Metal5
macro grid crosses the Metal4 supply stripes of the MX row.
TopMetal2 is left to the chip. The 3% static IR-drop limit is shared as 1.5%
in the tile and 1.5% in the top.

Rows begin 3.06 um from every macro. The n-well of each turned coefficient
RAM reaches 0.225 um past its east edge, and NW.b1 needs 1.8 um of p-well
between it and a cell's n-well when the checker cannot see that both are
tied to ``VDD``. The stream of the top reads copies of the kit's RAM files in
which every subcell carries its RAM's name. The files share subcell names,
and a merge by name would lay every RAM's version of such a cell over the
others.

Scan is full, with mux-D scan flops. Eight core-clock chains run from
``scan_in[7:0]`` through the top's west segments, through every tile from its
west to its east edge, and through the east strip to ``scan_out[7:0]``. A
lockup latch ends each tile's segment. The AHB-domain flops form one chain
from ``scan_ahb_in`` to ``scan_ahb_out``. Clock gates are integrated gates
whose test enable is ``scan_en``.

16 Bit-sliced RAM strip
=======================

16.1 Plan
---------

The outline that routes (section 13.2) misses the die-area goal, and the
three floorplans on the goal's outline (section 13.3) overflowed the global
route, because every bus that writes or reads a coefficient RAM started or
ended in the south channel. A second plan, built with ``make PLAN=strip``,
puts the top on an outline within the goal, 5,703.36 x 1,026.06 um
(5,851,990 um2; the goal's 5,733.60 um until run R70), and arranges the RAM
strip by bit. Its settings are flow/vrx_tile/strip.cfg and
flow/vrx_slice/strip.cfg, which every stage reads after its own, and its
RTL changes are flow/vrx_slice/strip_rtl.patch, which make applies to copies
of the design's files. The released plan stays the default.

The channels east of the four RAMs are 77.5, 52.0, 65.5 and 50.1 um wide,
the west strip 34.1 um and the east strip 32.2 um (79.4, 62.1, 65.5, 56.3
and 44.2 um until run R70, which placed at 48.0% once the pin registers'
load enables were gone). The coefficient RAMs
stand level with the tiles, and the south channel takes the 96.7 um left
under them. The north margin is 16.82 um, four row heights above the tile
row, of which three whole rows lie clear of the 2.88 um row halo over the
tiles and the RAMs. The clock trunk runs in the second row from the core's
north edge.

The four turned coefficient RAMs are identical and face east, so bit i of
every RAM has its ``A_DIN``, ``A_DOUT`` and ``A_BM`` pins within one window
of 11.24 um at the same height: from 1.72 um along the pin edge for bits 0
to 31, and from 423.08 um for bits 32 to 63, with the address and strobe
pins between the halves. Each bit of a shared bus then runs east-west on
Metal5 in its window, and only addresses, enables and selects climb a
channel.

16.2 Tile pins
--------------

The tile's west and east pins follow the RAMs' windows, with the RAMs at
y = 220.08 um at the top, level with the tiles' north edges. The table gives
the groups from south to north. Pins stay three Metal3 tracks apart, since
Metal3 is the tile's only horizontal layer; at two tracks the tile's global
route overflowed.

.. table:: Tile pin groups (tile coordinates)
   :widths: auto

   =============================================  ===================  =====================================
   Group                                          Tile y (um)          Reason
   =============================================  ===================  =====================================
   ``err_out``, then ``smp_in`` controls and      7.1 to 215.5         The accumulator and the front end
   ``smp_in_data[29:0]``                                               sit in the south channel
   ``cof_in_data[64r + i]``, r = 0 to 3           in bit i's window    Straight from ``A_DOUT[i]``
   ``smp_in_data[77:30]``                         577.6 to 636.7       Between the RAMs' bit halves
   ``smp_in_data[167:78]``, ``cof_in`` controls,  spare tracks of the  At most three a window
   ``dcn_in``, ``scan_in``                        windows
   =============================================  ===================  =====================================

The top's floorplan fails if a coefficient pin of the first tile leaves its
window, and each ``rx_data`` bit enters the west edge at the height of its
``smp_in_data`` pin, so that the sample bus also runs straight. The pin
order is the hand-off view views/vrx_tile_strip.pins.

16.3 Bit slices
---------------

The floorplan stage places these cells of bit i in its window of the RAM's
channel before global placement (flow/vrx_slice/capture.py): the capture
register at ``A_DOUT[i]``, the pin registers of ``A_DIN[i]`` and
``A_BM[i]`` with the two levels of select logic in front of them, and the
first tile's sample registers at their pins' heights, spread over channels
1 to 3. The west strip holds the host's write data and mask registers of
the coefficient RAMs in the same windows, west of ``cof_ram0``, and
channel 0 their read-back registers, so that each of their bits also runs
east-west on Metal5 in its window. Address and strobe registers stand beside their pins between the
halves. The cells are fixed for the global
placer, which ignores region members, and movable again after it.

16.4 RTL of the plan
--------------------

The patch changes the top's RTL behind unchanged ports, registers, request
outcomes and port cycle counts. The locked top bench passes on it, with the
same band of 1,536 cycles and latency of 47 cycles.

- Every RAM pin register launches on the falling edge of ``core_clk``
  (section 16.5), and the clients issue one cycle later where their reads
  must reach the RAM at the same edges as before.
- The capture registers at the coefficient RAMs drive the first tile's
  coefficient pins, and the feeder requests each word one cycle after its
  bit loading, so the 256 feeder output registers are removed.
- The coefficient RAMs take the host's write data and mask from registers
  of their own, loaded at the start of an access from a copy of the
  ``MEM_WDATA`` and ``MEM_MASK`` words, and their read-back is registered
  apart from the small RAMs'. The small RAMs' host path keeps the original
  registers at the south-west.
- The update engine's coefficient requests, address, data and mask leave
  through registers. It decides each factor read one step early, so that
  the read reaches the arbiter at the same step as before, and each factor
  write from the captured word a full cycle before it reaches the arbiter.
  Without them the paths from the engine's control registers in the south
  channel to the pin registers of ``cof_ram2`` and ``cof_ram3`` had half a
  period for 22 cells and 700 um of wire (run R67, -4.84 ns).
- The accumulator's write back leaves through a register too, so that its
  saturating add has a full cycle from the capture register (run R70: -0.91
  ns after global route on the half period). Its two modes of a RAM report
  one cycle apart in pairs six cycles apart, so their reads and write backs
  still take four different cycles of the six.
- The pin registers' address, data and mask load at every falling edge,
  without a hold on the request. With no request they take the host's
  registers, which stand still between host accesses, and the disabled
  RAM ignores them. This takes one select and a load enable of about 140
  loads a RAM off the half-period paths.

The table gives the RAM schedule of the plan. F is the edge at which the
symbol's first ``frm_symbol`` is taken, C the edge at which the accumulator
captures an error slot, and B = F + 16 + 32j the start of update burst j.

.. table:: RAM accesses of the plan
   :widths: auto

   ======================================  =====================  ===============  ==================
   Access                                  Request after edge     RAM edge         Capture register
   ======================================  =====================  ===============  ==================
   Feeder read of word w                   F + 7 + w              F + 8 + w        F + 9 + w
   ``bits_ram`` read for tone n            F + 6 + 6n             F + 7 + 6n       F + 8 + 6n
   Accumulator read                        C + 1                  C + 2            C + 3
   Accumulator write back                  C + 4                  C + 5
   Update sum read, element e              B + 4e + 1             B + 4e + 2       B + 4e + 3
   Update factor read, element e           B + 4e + 3             B + 4e + 4       B + 4e + 5
   Update factor write, element e          B + 4e + 6             B + 4e + 7
   Update sum clear                        B + 21                 B + 22
   ======================================  =====================  ===============  ==================

The first tile takes word w from the capture registers from edge F + 9 + w,
as it took it from the feeder output register before. The write backs of
the accumulator and the factor writes of the update engine reach their
RAMs at the same edges as in the released RTL, each from a register of its
client. A host write is committed at a
falling edge. The edge-timed reset clears the pin registers at the falling
edge after the rising edge at which it asserts, so a core reset seen at the
rising edge before the commit cuts the write, which the interface
description allows.

16.5 Hold at the RAM inputs
---------------------------

The RAM inputs need up to 1.084 ns of hold at the slow corner and 0.421 ns
at the fast one, and a pin register launched at the RAM's own edge misses by
up to 0.77 ns and 0.30 ns. About 1,900 hold cells stood at RAM inputs in
R54. Two clockings were compared for the 964 RAM inputs, with the top's
derates and uncertainty and the 0.15 ns lead of the 2048x64 clock pins,
without wire delay. The table gives the smallest margin over every input.

.. table:: RAM input margins (ns)
   :widths: auto

   ==================================================  ==========  =========  ==========  =========
   Pin register clock                                  Setup slow  Hold slow  Setup fast  Hold fast
   ==================================================  ==========  =========  ==========  =========
   Falling edge, no delay cell                         4.400       4.895      4.855       5.361
   Branch 0.8 ns late, one delay cell on each input    8.532       0.661      9.376       0.794
   ==================================================  ==========  =========  ==========  =========

The falling edge is used. It leaves more than 4.4 ns of setup and hold at
both corners without a delay cell. A later branch keeps 0.66 ns of hold only
with 964 delay cells (``sg13g2_dlygate4sd3_1``, 0.661 to 0.694 ns at the slow
corner), takes the whole skew limit between two branches of one tree, and
takes 0.8 ns of hold from every path into the pin registers. The falling
edge costs half a period less the 0.34 ns uncertainty on the paths into the
pin registers, whose longest run from the capture registers through the
accumulator's and the update engine's saturation and the arbiter's select.

The kit has no falling-edge flop, so synthesis puts one inverter on
``core_clk`` in front of the pin registers. The clock trunk replaces it by
one inverter in each west column, fed by the column's tap, so that each
inverted tree stays in its column and shares the column's padding. Scan
stitching follows the inverter and ends each core chain's west segment with
the chain's share of the falling-edge flops, just before the lockup latch
at the first tile; a falling-edge flop between two rising-edge ones has
half a period of hold in mode ``shift`` either way.

16.6 Candidates
---------------

A candidate goes on to global route only when every cut of the budget of
section 13.3 uses at most 0.8 of its tracks and every channel's cell
density, with the tree and hold cells estimated, is at most 70%. The budget
also counts each 11.24 um bit window over each RAM and across each channel
as a cut of its own, on the Metal5 and Metal3 tracks that run straight
through it, and it estimates one ``sg13g2_buf_16`` for every four clock
pins and two ``sg13g2_dlygate4sd3_1`` for every registered RAM input (none
with falling-edge pin registers). runs/r20_bit_sliced_strip.rst records
every candidate with its budget, trial global route and, where one was run,
its tree stage.

No candidate has passed the gate yet. The densities after the tree exceed
the estimates at placement by 0.02 to 0.07 (runs R62 and R63), because the
tree stage's setup repair also sizes and buffers. R67 missed the gate on
channel 2 and on the channel cuts, while its global route after the tree
ended without overflow and its detailed route without a violation. The
plan as committed (run R72, 5,703.36 x 1,026.06 um) misses it the same
way (channel 2 at 0.80 with the tree estimated, its cuts at up to 1.10);
its global and detailed routes ended clean, and its first ECO pass had
not routed clean when this was written (runs/r20_bit_sliced_strip.rst).
