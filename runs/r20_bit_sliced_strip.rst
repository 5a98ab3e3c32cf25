.. ====================================================================
.. r20_bit_sliced_strip.rst : the bit-sliced RAM strip (R55 to R72)
.. ====================================================================

###########################################################
R55 to R72: the bit-sliced RAM strip on the goal's outline
###########################################################

These runs build the second plan of the specification's section 16
(``make PLAN=strip``): the tile with its pins by the coefficient RAMs' bit
windows, and the top on the goal's outline of 5,733.60 x 1,026.06 um with
each RAM bit's registers in its window. Every top candidate was placed from
the placed tile's views (``TILE_VIEW_SOURCE=4_place``) in a clone of its
own, judged by the cut-line budget (``make cutline``) and, as a check of the
budget, by the trial global route (``make groute-trial``) that R35 to R37
had. The budget's gate is every cut at most 0.8 of its tracks and every
channel at most 70% full with the tree and hold cells estimated. No
candidate passed it. Seven went through the tree stage, and the last five
also through the flow's global route, to see how they miss, as R37 had.
The last of them, R67, is the first whose global route after the tree ends
without overflow, and it was also routed in detail without a violation.

R55: the tile with its pins by bit windows
==========================================

R55 is ``make PLAN=strip -k NUM_CORES=6 tile-signoff`` in a fresh clone,
made from the flow files of commit b3ed7db: the plan's second to fourth ECO
passes were added after the first pass had run, whose inputs they leave
unchanged. The first pin order put the error slots and
the samples two Metal3 tracks apart under the RAMs, and its global route
failed:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 5%
   [ERROR GRT-0116] Global routing finished with congestion.

Metal3 is the tile's only horizontal layer, and 305 bus nets ran from
256 um of edge to the bus registers in the middle half of the tile. At
three tracks (section 16.2) the global route passed, and sign-off gave,
after one ECO pass and then after the plan's second to fourth:

.. table:: R55 sign-off of the tile, against R54
   :widths: auto

   ==============================  ==============  ===================  ===================  ===================
   Figure                          R54             R55, one ECO pass    R55, four passes     R55, with hold pass
   ==============================  ==============  ===================  ===================  ===================
   Verdict                         PASS 28         FAIL 24              FAIL 26              FAIL 26
   Setup, slow corner              +0.092 ns       -0.285 ns (6)        -0.254 ns (6)        -0.254 ns (6)
   Output hold, fast corner        pass            -0.023 ns (4)        -0.021 ns (1)        pass
   Antenna nets                    0               3                    0                    0
   Clock fanout over 8             0               1 (16)               0                    0
   Wire length                     0.984 m         1.086 m              1.088 m              n/a
   Die area                        470,880 um2     470,880 um2          470,880 um2          470,880 um2
   ==============================  ==============  ===================  ===================  ===================

The last column is the same clone at commit 125d455, whose fourth pass ends
with the hold repair of R65 (below): it cleared the output hold, and the
setup endpoints stayed. The six setup endpoints share one path: an ``sg13g2_a22oi_1`` of the
feedforward's input select at y = 634 um drives 112 fF to a ``nand3_1`` at
y = 350 um (1.46 ns of slew). The kit has no larger a22oi, and the ECO's
buffering of the net failed (``RSZ-0075 makeBufferedNet failed``). The
select lies between the sample bits that now enter low, in the gap and in
the windows, and the coefficient bits in the windows. Sign-off's record
check also fails, because runs/signoff.csv holds the released tile. The
tile with the new pin order is therefore not signed off, and the top
candidates below read its placed views.

The candidates
==============

Every candidate has the goal's outline (5,883,018 um2), four rows above
the tiles of which three clear the 2.88 um row halo, the RAMs level with the
tiles, a 96.68 um south channel, one-row supply pads on Metal5 tracks over
the RAMs (1,460 of 1,868 tracks straight across each), a ``VDD`` strap over
each RAM's ``VDD!`` band, and the TopMetal1 and Metal5 pitches of R37. The
bit slices of section 16.3 are placed by the floorplan stage.

- R56, candidate A (commit eec5bed): the bit slices alone, with the
  released RTL, channels of 79.4, 62.1, 65.5 and 70.3 um, and the host's
  write data, mask and read-back registers in channel 0.
- R57, candidate B (commit 6eb27a0): A with the first tile's sample
  registers fixed at their pins' heights in channels 1 to 3, and a
  placement density of 0.60 against 0.72.
- R58, candidate C (commit 3d5e894): B with the host's staging and read
  registers also in channel 0, widened to 100 um.
- R59, candidate D: B with the falling-edge part of the RTL alone, the
  clock trunk's inverted column trees and the scan stitching that follows
  them (the flow of commit 47799e8). Its RTL, the pin registers and their
  clients without the feeder and host changes, was a working copy and is
  not in the repository, so R59 cannot be rebuilt from it. Its figures
  stand as a check of the falling-edge clocking.
- R60, candidate E (commit 905d2f0): the plan's whole patch (section 16.4)
  with the copy of the host's staging words bit-sliced in channel 0.
- R61, candidate E2: E with ``COF_RAM_CHANNELS = 95 62 65 54`` and
  ``BIT_SAMPLE_CHANNELS = 1 3``.
- R62, candidate E4: E with the copy of the staging words left to the
  placer, the plan of commit 98c1d80 (run from cc95eb5 with the
  ``BIT_HOST_NETS`` that 98c1d80 gives).
- R63, candidate F (commit 929f501, tree from 3df1666): E4 with rows in the
  west strip (``ROW_MIN_WIDTH`` of 8 um against 20), and each falling-edge
  column inverter fed ahead of its column's tap and padded on its own.
- R64, candidate G (commit e7c5bcc with ``WEST_STRIP = 30``,
  ``COF_RAM_CHANNELS = 79 62 65 60`` and ``BIT_HOST_CHANNEL = west``): F
  with the coefficient RAMs' host write data, mask and read-back registers
  in the west strip's bit windows instead of channel 0, the strip 10 um
  wider and channel 3 10 um narrower.
- R66, candidate G2: G with a 34 um west strip and a 56 um channel 3
  (commit e7c5bcc with ``WEST_STRIP = 34``, ``COF_RAM_CHANNELS = 79 62 65
  56`` and ``BIT_HOST_CHANNEL = west``).
- R67, candidate G3, the plan as now committed: G2 with the host's
  read-back registers back in channel 0 (commit 3851585 with the
  ``BIT_HOST_NETS`` that the plan now gives).

The table gives each candidate's budget (``make cutline``; hold cells
estimated at two a registered RAM input with rising-edge pin registers and
none with falling-edge ones) and its trial global route at placement. The
densities are placed and estimated, for channels 0 to 3 and the south
channel.

.. table:: The candidates' budgets and trial routes
   :widths: auto

   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
   Figure                  R56 A        R57 B        R58 C        R59 D        R60 E        R61 E2       R62 E4
   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
   Placed utilization      51.9%        51.9%        51.8%        54.4%        51.9%        53.1%        52.2%
   Worst bit window        0.95         0.69         0.74         0.69         0.69         0.73         0.69
   Strip cut               0.55         0.57         0.58         0.54         0.48         0.72         0.48
   Worst channel cut       1.63 (ch 0)  1.72 (ch 0)  1.64 (ch 1)  1.62 (ch 0)  1.76 (ch 0)  2.52 (ch 3)  1.42 (ch 0)
   Channel 0 density       0.82 / 0.99  0.81 / 0.98  0.81 / 0.96  0.83 / 0.92  0.86 / 0.96  0.74 / 0.82  0.80 / 0.90
   Channel 1 density       0.73 / 0.89  0.77 / 0.94  0.82 / 1.02  0.79 / 0.87  0.69 / 0.75  0.69 / 0.76  0.70 / 0.77
   Channel 2 density       0.75 / 0.92  0.78 / 0.94  0.79 / 0.97  0.79 / 0.87  0.74 / 0.81  0.59 / 0.64  0.76 / 0.83
   Channel 3 density       0.68 / 0.83  0.54 / 0.68  0.61 / 0.76  0.60 / 0.66  0.48 / 0.53  0.70 / 0.79  0.50 / 0.55
   South channel density   0.62 / 0.74  0.58 / 0.68  0.56 / 0.66  0.59 / 0.65  0.58 / 0.64  0.60 / 0.66  0.59 / 0.65
   Trial route, gcells     0            3            67           n/a          90           n/a          n/a
   Trial route, overflow   0            3            69           n/a          94           n/a          n/a
   Trial route, setup WNS  -0.32 ns     -3.86 ns     -2.15 ns     n/a          -2.59 ns     n/a          n/a
   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========

R35 to R37 gave 2,729, 2,418 and 810 congested gcells in the same trial,
and their worst channel cut was 1.49 to 1.61. The trial's setup figures are
taken on the routes before any repair: B's worst path is a long unbuffered
net of the update engine's address (``_10916_``, 0.52 pF).

.. figure:: img/r57_congestion.png
   :width: 100%

   R57 (candidate B): congested gcells of the trial route, horizontal in red.

.. figure:: img/r58_congestion.png
   :width: 100%

   R58 (candidate C): congested gcells of the trial route.

The bit windows and the strip cut stay within 0.8 in every candidate but
A, whose samples crossed the RAMs at bits 0 to 11 (0.95). The channel cuts
low in channels 0 and 1 do not, and the channels are too full.

Cause
=====

The channel cuts count every net with a pin in the channel and pins above
and below the cut. In A to E about 190 of them at y = 270 um in channel 0
belong to the host's path: the in-flight write data and mask of the
coefficient RAMs, which in the released RTL also feed the small RAMs at the
south (77 nets), the small RAMs' capture bits on their way to the read-back
select in channel 0 (51), and the staging registers at the register file
(65). The plan's patch gives the small RAMs their own host registers (R60),
but placing the copy of the staging words in the windows then made each
``reg_wdata`` bit climb from window i to window 32 + i, and R60's trial
route had 90 congested gcells, most of them vertical in channel 0. The trial
routes of A and B are nearly clean, so the budget's channel cuts overstate
the router's need, which can cross over a RAM on TopMetal1 or below the
RAMs in the south channel. The densities, however, decide the tree stage:

- R57 (B) through the tree (``make slice-cts``): the hold repair put in
  hold cells on the RAM inputs of the full channels, and the legalization
  failed on 34 cells, hold cells and leaf buffers of ``clk_west1`` among
  them (``[ERROR DPL-0036] Detailed placement failed``), as R37's global
  route stage had.
- R59 (D) through the tree: the trunk built one inverted tree in each of
  five west columns (26, 288, 282, 226 and 142 falling-edge registers), and
  the hold repair found 39 endpoints and put in 44 hold cells, where R54's
  tree stage put in 1,898, 1,894 of them on RAM inputs (31,073 um2). The
  stage then failed its placement check on one fixed ``sg13g2_a21oi_1`` that
  the repair had sized up over a fixed neighbour (DPL-0033). The plan now
  fixes the bit slices for the global placer only (commit cc95eb5).

- R62 (E4) through the tree and the flow's global route (``make
  slice-groute``): the tree stage legalised every cell and put in 63 hold
  cells. The global route after the tree ended with 1,211 congested gcells
  and an overflow of 1,582 (``GRT-0115``), against 0 to 3 in the trial
  routes at placement: vertical over ``cof_ram0``'s south edge and west of
  it, horizontal in the south channel under ``cof_ram1``. These are where
  the budget's worst cut lies (channel 0 at y = 270 um, 319 nets, 1.42),
  so the budget's channel cuts, not the trial at placement, predicted the
  route after the tree, which adds the trees, the repairs' buffers and the
  antenna diodes.

.. figure:: img/r62_congestion.png
   :width: 100%

   R62: congested gcells of the flow's global route after the tree.

The table gives the hold cells of the tree stage by the pin that each
serves (``make hold-cells``), R54 against R62.

.. table:: Hold cells of the tree stage by pin class
   :widths: auto

   =========================================  ===============  ===============
   Pin class                                  R54              R62
   =========================================  ===============  ===============
   2048x64 data, mask, address, strobes       1,027            0
   256x48 data, mask, address, strobes        682              1 (with scan)
   256x32 data, mask, address, strobes        185              0
   Register data                              0                10
   Scan data                                  4                52
   All (area)                                 1,898 (31,073)   63 (1,029)
   =========================================  ===============  ===============

The densities after R62's tree, read on its 5_1_cts.odb without estimates,
are 0.96, 0.84, 0.87 and 0.57 in channels 0 to 3 and 0.69 in the south
channel, against the budget's estimates of 0.90, 0.77, 0.83, 0.55 and 0.65
at placement: the tree stage's setup repair adds sizes and buffers beyond
the tree and hold cells. The estimate is therefore low by 0.02 to 0.07, and
channels 0 to 2 hold too many cells for the goal's outline, not merely
too many hold cells.

- R63 (F) through the tree and the flow's global route: its trial route at
  placement had no congested gcell (setup -2.71 ns), and the tree stage put
  in 27 hold cells, none at a RAM input. Every inverted column tree was
  padded to the registers' target (3.552 ns; mean leaf arrivals 3.506 to
  3.578 ns against 2.49 to 2.62 ns before padding). The global route after
  the tree ended with 1,478 congested gcells and an overflow of 1,705, in
  the same places as R62's, more of them horizontal in the south channel.
  Its densities after the tree are 0.94, 0.81, 0.87 and 0.55 in channels 0
  to 3 and 0.66 in the south channel. The rows in the west strip brought the
  rx_data port buffers to their pins but did not relieve the channels.

.. figure:: img/r63_congestion.png
   :width: 100%

   R63: congested gcells of the flow's global route after the tree.

- R64 (G): placed at 52.2%, its budget gave 0.54, 0.74, 0.73 and 0.55 in
  channels 0 to 3 as placed (0.60, 0.80, 0.79 and 0.61 estimated), 0.61 in
  the south channel, a worst channel cut of 1.10 (channel 0 at y = 270 um,
  against 1.38 in F), a worst window of 0.63 and a strip cut of 0.44. The
  tree stage put in 171 hold cells, none at a RAM input. The flow's global
  route after the tree ended with 32 congested gcells and an overflow of
  32, against 1,211 and 1,478 in R62 and R63. The stage then stopped in its
  antenna repair: 355 violations, whose diodes left 8 cells of the west
  strip without a legal site (``[ERROR DPL-0036] Detailed placement
  failed``). After the tree the west strip was about 90% full and channels
  0 to 3 0.69, 0.87, 0.87 and 0.63.

.. figure:: img/r64_congestion.png
   :width: 100%

   R64: congested gcells of the flow's global route after the tree.

- R66 (G2): placed at 52.6%, worst channel cut 1.16, worst window 0.72.
  The tree stage put in 182 hold cells, none at a RAM input. The global
  route after the tree had 79 congested gcells (overflow 84), and the
  antenna repair put in 638 diodes, after which 94 violations remained and
  one register, ``_23241_`` at (72.0, 1017.7) um in the north margin over
  the west strip, found no legal site (DPL-0036). After the tree the west
  strip was 0.87 full and channels 0 to 3 0.68, 0.85, 0.87 and 0.68.

.. figure:: img/r66_congestion.png
   :width: 100%

   R66: congested gcells of the flow's global route after the tree.

- R67 (G3): placed at 52.5%. Its budget gave 0.65, 0.67, 0.76 and 0.63
  in channels 0 to 3 as placed (0.71, 0.73, 0.82 and 0.70 estimated), 0.61
  in the south channel, a worst channel cut of 1.07 (channel 2 at y = 570
  um), a worst window of 0.72 and a strip cut of 0.40, so it misses the
  gate on channel 2 and on the channel cuts. The tree stage put in 161 hold
  cells, none at a RAM input. The flow's global route after the tree ended
  without a congested gcell, the antenna repair ended with 0 violations
  after three small rounds (8, 4 and 2 diodes), and the stage wrote its
  database, the first of any candidate on the goal's outline. After it the
  estimate gave setup -2.54 ns (TNS -320), hold -0.41 ns and two slew
  misses, before any ECO pass. After the tree the channels were 0.76, 0.76,
  0.85 and 0.71 full and the west strip about 0.80. The detour check listed
  54 nets (43 signal, 11 clock) before the detailed route, and the first
  start of the detailed-route stage stopped there: the recipe took the
  check's status after the command, which the stage's shell (``bash -e``)
  never reached on a listed net. The recipe now takes it with ``||``
  (commit cc0f960), and the stage ran on.
- R67's detailed route (``make slice-droute``, 12 threads, flow of commit
  cc0f960) ended after 17 passes and 43 minutes with 0 violations, the
  first detailed route of the top on the goal's outline. The violations
  fell from 14,330 after the first pass to 1,053 after the tenth, almost
  all Metal5 shorts of the bit buses, and to 0 after the sixteenth. The
  route has 3,466,382 um of wire and 168,014 vias, and 54 nets (61 pins)
  over the antenna ratio, which the ECO passes repair (R54 had 58 after its
  detailed route). The ECO passes, the final stage and sign-off were not
  run.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14330.
   [INFO DRT-0199]   Number of violations = 1053.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 54 net violations.

.. figure:: img/r67_routed.png
   :width: 100%

   R67 after its detailed route, with the bit buses on Metal5 over the RAMs.

.. figure:: img/r67_tree.png
   :width: 100%

   R67 after the tree, under the supply grid.

R62's tree has open faults of its own. The root buffer of one inverted
column tree (``clkbuf_0_clk_west4_inverse``) drives 32 loads against 8, and
the falling-edge registers' insertion reaches 4.43 ns at the slow corner
against about 3.2 ns for the RAM clock pins: each inverter hangs below its
column's padded tap, so the column's padding also delays its inverted tree.
R63's trunk pads each inverter on its own and matches the insertion, but
the root fanout of 32 remains, and the tree stage's setup estimate fell from
-0.30 to -1.24 ns, since the half-period paths into the pin registers lost
the lateness of R62's inverted trees.

The falling-edge pin registers raised the placed cell area by 17,000 um2 in
D (54.4%), the buffers and sizes that the half-period paths into the pin
registers took at placement. Removing the feeder's 256 output registers in
E brought it back to 51.9%.

R67's first ECO pass: the half-period paths into the pin registers
==================================================================

The first ECO pass (``make PLAN=strip TILE_VIEW_SOURCE=4_place
slice-final``, 8 threads, the flow of commit cf68a60) ran on R67's detailed
route and read on its extraction:

.. code-block:: text

   eco: extracted, setup: worst -4.8425 ns, 976 endpoints short
   eco: extracted, hold: worst -0.5694 ns, 252 endpoints short
   eco: after repair, setup: worst -4.3703 ns, 214 endpoints short
   eco: after repair, hold: worst 0.0806 ns, 0 endpoints short

The pass was stopped in its detailed route, since no pass could mend
4.37 ns. An own timing of the detailed route on that extraction (``make
PLAN=strip setup-classes``, scripts/setup_classes.tcl: functional
constraints with propagated clocks, one path an endpoint) found 968
endpoints short, against the pass's 976, every one on a half-period path
into a falling-edge pin register. The table groups them by the register's
output net and the startpoint's, the update engine's control registers and
the accumulator's stages each as one.

.. table:: R67's setup misses on the extraction, by class
   :widths: auto

   =================================================  =========  ==========
   Endpoint <- startpoint                             Endpoints  Worst (ns)
   =================================================  =========  ==========
   ``cof_pin_data`` <- the update engine              128        -4.842
   ``cof_address`` <- the update engine               22         -3.442
   ``cof_pin_mask`` <- the update engine              127        -3.114
   ``cof_ram2``, ``cof_ram3`` strobes <- the update   6          -2.600
   ``cof_pin_data`` <- ``host_ram``                   127        -2.013
   ``cof_pin_mask`` <- ``host_ram``                   126        -1.726
   ``err_ram*`` pins <- the accumulator               120        -1.619
   ``err_ram*`` pins <- ``host_ram``                  201        -1.353
   ``cof_address`` <- ``feed_request``                12         -1.291
   other classes (host registers, bit-loading RAM)    99         -1.496
   =================================================  =========  ==========

A first listing of this kind was made with ideal clocks (444 endpoints,
worst -4.595 ns); the script now propagates the clocks as the ECO stage
does, and every table below is from it.

The update engine stands in the south channel. Its factor write ran from
its control registers there, through the select of the factor's field in
the captured word, the saturating add, the arbiter's priority select and
the pin registers' load enable (``access``, about 140 loads a RAM), to the
pin registers of ``cof_ram2`` and ``cof_ram3`` 700 um to the north, in half
a period. The worst path has 22 cells, among them an ``sg13g2_o21ai_1``
driving 131 fF at 1.96 ns of slew. Section 16.5 of the specification had
named these paths as the falling edge's cost, without wire.

The fix is in the RTL of the plan (commit 6e5035e): the update engine
registers its coefficient requests, address, data and mask, deciding each
read one step earlier so that it reaches the arbiter at the same step, and
each write from the captured word a full cycle before it reaches the
arbiter (the RAMs take it one edge later, at B + 4e + 7); and the pin
registers' address, data and mask load at every falling edge without the
``access`` enable, taking the host's registers when no client asks. The
locked top bench passes on it (16 of 16, band 1,536, latency 47).

R68 and R69: the strip tile signed off but for its record
===========================================================

R68 is ``make PLAN=strip NUM_CORES=6 -k tile-signoff`` on a copy of R55's
build, with the flow of commit 6e5035e: the ECO stage buffers weak drivers
(flow/eco.tcl, "Weak drivers on long wires"). On every path short of the
setup margin on the extraction, a cell output that reads more slew than
``ECO_SLOW_NET_SLEW`` gets an ``sg13g2_buf_4`` beside it that takes all its
loads. The tile's second pass sets 1.0 ns, and it buffered R55's a22oi_1:

.. code-block:: text

   eco: slow net _07832_ of _15211_/Y (1.460 ns), buffered at its driver
   eco: extracted, setup: worst -0.0247 ns, 4 endpoints short

Sign-off then gave SIGNOFF FAIL with 26 passed, on slack (-0.0246 ns on
one endpoint) and record. The path has an a22oi_1 at 0.59 ns and an
o21ai_1 at 0.50 ns of slew. R69 ran the same build again from the second
pass (commit 88430fb): 0.45 ns in the second and third passes, and a setup
margin of 0.10 ns in the third, whose estimate after repair had read
+0.046 ns where its extraction gave -0.025 ns. The second pass buffered
four nets and the third six.

.. table:: The strip tile's sign-off, R55 against R68 and R69
   :widths: auto

   =======================  ===================  ===================  ===================
   Figure                   R55, with hold pass  R68                  R69
   =======================  ===================  ===================  ===================
   Verdict                  FAIL 26              FAIL 26              FAIL 27 (record)
   Setup, slow corner       -0.254 ns (6)        -0.0246 ns (1)       +0.0530 ns
   Hold, fast corner        pass                 +0.0180 ns           +0.0178 ns
   Cell area                n/a                  301,890 um2          302,120 um2
   Wire length              n/a                  1.0865 m             1.0865 m
   Power                    n/a                  13.681 mW            13.691 mW
   Die area                 470,880 um2          470,880 um2          470,880 um2
   =======================  ===================  ===================  ===================

R69 passes every check but ``record``, which compares its figures with the
released tile's in runs/signoff.csv: the wire length (1.0865 m against
0.9839 m), the power (13.691 mW against 13.233 mW) and the excepted
endpoints (531 against 530) moved by more than 2%. The longer wire is the
bus from the windows' pins to the middle of the tile. The tile's views
for the top candidates below are R69's.

R70 and R71: the registered update requests on the goal's outline
=================================================================

The RTL of commit 6e5035e (section 16.4 of the specification) synthesised
to 11,607 cells and 223,857 um2, against R67's 13,740 cells and 245,058 um2:
the pin registers' load enables (about 900 selects) are gone.

- R70 (candidate H): R67's floorplan and settings with the new RTL and the
  views of R68's tile. Placed at 48.0% (323,649 um2 in 674,222 um2 of free
  core), under the 52 +- 2% of the top's target. The tree stage put in 120
  hold cells and read setup -0.39 ns (TNS -7.38) against R67's -2.02 ns
  (TNS -146.7); the global route after it had no overflow, repaired its
  antennas to 0 violations and read setup -0.91 ns (TNS -33.2) and hold
  -0.15 ns, against R67's -2.54 ns (TNS -320) and -0.41 ns. The worst
  paths now run from the error RAMs' capture registers through the
  accumulator's add to the error RAMs' falling-edge pin registers
  (``err_capture[108]`` to ``err_pin_data[42]``, 22 cells).
- R71 (candidate I): H with the channels east of the coefficient RAMs at
  77, 52, 65 and 50 um and a 32 um east strip (``COF_RAM_CHANNELS``,
  ``EAST_STRIP``), 30.24 um narrower in all, so that the top comes back to its
  utilization target with the smaller logic: 5,703.36 x 1,026.06 um
  (5,851,990 um2), placed at 50.4% (324,433 um2 in 643,474 um2) with R69's
  tile views. The channels took the width where R70's were emptiest
  (channel 1 at 0.47 placed). R71 ran from commit 88430fb with the
  settings that commit 92ac2e3 gives. Its tree stage put in 116 hold cells
  and read setup -0.72 ns (TNS -2.15), and its global route had no
  overflow and read -1.28 ns (TNS -28.2) and hold -0.29 ns. By class
  (``make PLAN=strip CLASSES_STAGE=5_2_groute setup-classes``) it had 65
  misses: the host's RAM select into the small RAMs' strobes (-1.28 ns on
  ``err_ram0``, a path with an ``sg13g2_nor2_1`` driving 130 fF) and the
  accumulator's add into the error RAMs' pin registers (48, -0.57 ns).
  R70's global route had 61 misses, 59 of them on the accumulator's add
  (-0.91 ns). R71 was stopped after its global route for
  R72, which registers the accumulator's write back.

.. table:: Budgets of R70 and R71 (``make PLAN=strip cutline``)
   :widths: auto

   ======================  ============  ============
   Figure                  R70 (H)       R71 (I)
   ======================  ============  ============
   Placed utilization      48.0%         50.4%
   Worst channel cut       1.02 (ch 2)   1.10 (ch 2)
   Channel 0 density       0.63 / 0.70   0.63 / 0.70
   Channel 1 density       0.47 / 0.51   0.47 / 0.51
   Channel 2 density       0.76 / 0.84   0.72 / 0.80
   Channel 3 density       0.53 / 0.59   0.56 / 0.63
   South channel density   0.57 / 0.63   0.59 / 0.65
   ======================  ============  ============

Both miss the budget's gate on channel 2 and its cuts, as R67 did (0.82
and 1.07), and both went on to the tree stage and the global route to see
how they miss, as R62 to R67 had.

R72: the registered write backs, routed on the narrower outline
===============================================================

R72 (candidate J) is R71 with the accumulator's write back registered too
(commit 0b63924, specification section 16.4), built in a fresh clone from
its synthesis with R69's tile (``make PLAN=strip NUM_CORES=4 slice-groute``,
then ``NUM_CORES=12 slice-gds``), from the flow of commit 6ff8629. Its
budget:

.. table:: R72's budget (``make PLAN=strip cutline``), densities placed / estimated
   :widths: auto

   ======================  ==================================
   Figure                  R72 (J)
   ======================  ==================================
   Placed utilization      51.1% (328,960 um2 in 643,474 um2)
   Cuts over 0.8           channel 2 at 0.98 to 1.10, channel 0
                           at 0.97 and channel 1 at 0.86 (both
                           at y = 270 um), channel 3 at 0.82
                           and 0.84
   Channel 0 density       0.64 / 0.71
   Channel 1 density       0.48 / 0.52
   Channel 2 density       0.72 / 0.80
   Channel 3 density       0.56 / 0.63
   South channel density   0.60 / 0.66
   ======================  ==================================

It misses the gate on channel 2 and on the cuts, as R67, R70 and R71 did,
and went on to see how it misses. The tree stage put in 163 hold cells and
read setup 0.00 ns (no endpoint short) and hold +0.04 ns. The global route
after it had no overflow and read setup -0.48 ns (TNS -3.88) and hold
-0.77 ns. By class it had 18 setup misses (``make PLAN=strip
CLASSES_STAGE=5_2_groute setup-classes``): the core reset's budget to the
tiles' diodes (-0.49 ns), the host's write mask and data into the
coefficient RAMs' pin registers (12, -0.37 ns) and one RAM strobe from the
host's RAM select. The hold misses lie
at the coefficient RAMs' host write data and mask registers in the west
strip (``host_mask[51]``, ``host_data[51]``), which the register file's
gated clock ``access_clk`` loads from copy registers on ``core_clk``: the
gated tree's leaves there arrive late. The west strip was 0.88 full after
the tree. The detour listing before the detailed route found 159 nets (138
signal, 21 clock) against R67's 54, the worst ``net9737`` with 7,258 um of
guides on a half-perimeter of 2,104 um, and among the clock nets the
trunk's ``clk_trunk_root`` (2,650 um on 866 um) and ``clk_west1``.

.. code-block:: text

   FAIL  159 nets detour (138 signal, 21 clock), worst net9737: 7257.6 um of guides on a half-perimeter of 2103.5 um

.. figure:: img/r72_tree.png
   :width: 100%

   R72 after the tree, under the supply grid: the outline of 5,703.36 um.

R72's detailed route (``make PLAN=strip NUM_CORES=12 slice-gds``) ended
with 0 violations after 1 h 26 min at 12 threads, against R67's 44 minutes:
16,283 violations after the first pass, 708 after the thirteenth. It has
3,792,481 um of wire and 160,785 vias, and 71 antenna nets for the ECO
passes (R67: 3,466,382 um, 54 nets).

.. figure:: img/r72_routed.png
   :width: 100%

   R72 after its detailed route.

Its first ECO pass read on the extraction, with the test inputs free, and
then after its repair, with them held:

.. code-block:: text

   eco: extracted, setup: worst -4.3821 ns, 448 endpoints short
   eco: extracted, hold: worst -1.1530 ns, 494 endpoints short
   eco: after repair, setup: worst -0.1503 ns, 13 endpoints short
   eco: after repair, hold: worst 0.0804 ns, 0 endpoints short

By class on the same extraction (``make PLAN=strip setup-classes``), 440
endpoints were short:

.. table:: R72's setup misses on the extraction of its detailed route
   :widths: auto

   ===================================================  =========  ==========
   Endpoint <- startpoint                               Endpoints  Worst (ns)
   ===================================================  =========  ==========
   ``cof_pin_mask`` <- the host's mask register         108        -4.382
   ``err_pin_mask`` <- the host's mask register         42         -3.233
   ``bits_pin_mask`` <- the host's mask register        12         -3.103
   ``cof_pin_data`` <- the host's data register         67         -2.834
   reset budgets <- ``core_rst_n`` (tiles, links)       20         -2.220
   ``err_pin_data``, ``bits_pin_data`` <- host data     45         -1.898
   RAM strobes <- the host's RAM select and write       23         -1.807
   ``cof_address`` <- the host's address register       22         -1.745
   ``u_update.biased_q`` <- ``u_update.element``        4          -1.483
   other classes                                        97         -1.253
   ===================================================  =========  ==========

The worst misses are the half-period paths from the host's write data and
mask registers in the west strip, launched by ``access_clk``, to pin
registers up to 2,700 um east. At the global route they read -0.37 ns; the
first ECO pass moved 31 clock leaves, 17 of them of ``access_clk``, by 207
to 904 um to their registers, so the routed tree of that gated clock
launched them late. These registers load at the start of an
access, on the same edge as the register file's ``host_req``, and the
request reaches the arbiters a cycle later through ``host_requested`` in
vrx_slice.sv, so the pin registers take them one and a half cycles after
they load. No exception says so, since a multicycle path needs a proof or
a bench assertion and the locked bench has none.

The first ECO pass put in 1,075 hold cells for the 494 hold misses, 169
buffers at weak drivers of over 0.8 ns of slew (``ECO_SLOW_NET_SLEW``), 89
buffers of the limit repairs and 420 larger sizes, and moved 31 clock
leaves, 1,752 cells in all (8.2 um on average). Its detailed route of the
3,107 changed nets read 20,715, 17,122, 15,768 and 14,935 violations after
its first four passes, 15 to 20 minutes each at 12 threads, against 537
nets for R54's first pass. The run was stopped there, after 2 h 50 min of
``make slice-gds``, so R72 has no ECO pass, final stage or sign-off. The dense
channels and the hold cells' count, not the router's settings, are the
cause to look at first: most of the hold misses come from the late
``access_clk`` leaves, and the same leaves make the worst setup misses.

Next, in that order: the host's registers launched on the falling edge of
``access_clk``, which gives their paths to the pin registers a full cycle
and their load from the copy registers half a period of hold, or a proof
of the one-and-a-half-cycle path; the gated tree's leaves kept by their
registers at the tree stage; and the global router's clock detours
(``clk_trunk_root``, ``clk_west1``).

R65: the fourth ECO stage's hold repair on R54
==============================================

The fourth ECO stage (flow/eco_limits.tcl) clones drivers over the fanout
limit and buffers nets near a limit, and no stage after it repaired hold, so
R54's top rested on +0.0009 ns of hold. The stage now ends with a hold
repair on an extraction of its own result, bounded to 0.2% of the cells
(``ECO_FINAL_HOLD_CELLS``) and to a margin of 0.02 ns
(``ECO_FINAL_HOLD_MARGIN``), with the setup margin kept. Its cells are
legalised with every other cell locked and their nets routed again. R65 ran
the stage of commit c419353 on a copy of R54's 5_6_eco3.odb with the
released plan's settings, and an extraction and timing of its result:

.. code-block:: text

   eco_limits: hold before the repair 0.0009 ns
   [INFO RSZ-0046] Found 17 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco_limits: hold, round 1, 0 router violations
   func hold worst: 0.0190 ns
   func setup worst: 0.4003 ns

The stage took 939 s at eight threads. Its result was not taken through
the final stage, the GDS or sign-off.

Not run or not checked
======================

- R62 to R64, R66 and R67 went through the flow's global route, and R67
  alone through the detailed route. No candidate went through the ECO
  passes or sign-off. The global-route stage of R64 and R66 stopped
  in its antenna repair, so neither has a 5_2_groute.odb. The flat timing, skew and IR drop of none
  were measured.
- R61's and R62's trial routes and D's were not run, and no tree stage ran
  with the final tile's views.
- The tile's pin order is not signed off (R55), so every top figure rests
  on the placed tile's abstract.
- The budget's channel cuts were not compared with the trial routes cut by
  cut.
- The top floorplan's window check was seen to fail once: with the released
  tile's views, 252 of the first tile's 256 coefficient pins lie outside
  their windows, and the stage stops.
- The plan's RTL passed design, bench, coverage and mutants (47 caught, 3
  equivalent, 2 set aside, 3 survived, of them one new: the copy of
  ``MEM_WDATA1`` that never loads, survivor 109, which the locked bench
  cannot see because it writes that word of a coefficient RAM only in
  stream mode).
