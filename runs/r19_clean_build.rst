.. ====================================================================
.. r19_clean_build.rst : clean builds of both levels (R49 to R53)
.. ====================================================================

######################################################################
R49 to R53: clean builds, a stage for limit misses, and link diodes
######################################################################

R48 ran the clock-leaf rule through the ECO passes on R45's route and
stopped before its sign-off (runs/r18_sixth_pass.rst). The runs below build
both levels from an empty build folder, with ``make -k -j2 NUM_CORES=8
signoff`` in a fresh clone, so that the figures come from one clean build.

R49 and R50
===========

R49 was stopped before its sign-off. R50 was a clean build at commit
e1455e3 (the AHB slave's completion register); the tile's mutant check in
it gave 30 of 30 and 18 of 20 (doc/design_review.rst, section 5), and then
its build folder was lost with its machine, before the top had a figure.

R51: a clean build at b3da237
=============================

R51 began at 18:48 in an empty build folder at commit b3da237, whose flow
files equal e1455e3's.

The tile
--------

The tile's GDS was written at 19:07 and its sign-off gave SIGNOFF PASS with
all 28 checks, with R43's figures: setup +0.0686 ns at the slow corner,
hold +0.0123 ns at the fast corner, 15,059 synthesised cells, 296,610 um2
of placed cells in a die of 470,880 um2, 13.23 mW. ``signoff run
--release -j4`` on it also gave SIGNOFF PASS 28.

The top to its third ECO pass
-----------------------------

=============  =====  ============================================================
Stage          Ended  Result
=============  =====  ============================================================
synthesis      18:48  14,042 cells
floorplan      19:07  after the tile's views
placement      19:09
clock tree     19:18
global route   19:22  no overflow; estimate: setup -4.35 ns (TNS -48.83), hold -0.18 ns
detail route   20:04  22 passes, 42 minutes, 0 violations, 58 antenna nets
first ECO      20:40  537 nets routed again, 0 violations, 76 antenna nets
second ECO     21:26  126 diodes, 88 nets, 0 violations, 13 antenna nets
third ECO      21:52  29 and then 2 diodes, 0 antenna nets
=============  =====  ============================================================

The global route's setup estimate of -4.35 ns came from one net.
``_03524_``, driven by an ``sg13g2_o21ai_1`` at (1,943, 258) um whose loads
lie between x = 1,552 and 1,944 um, was detoured by the global router, and
its detailed wire reached x = 3,021.6 um. The first ECO pass read it on the
extraction (setup -11.547 ns on 38 endpoints, hold -0.156 ns on 12):

.. code-block:: text

   eco: extracted, setup: worst -11.5471 ns, 38 endpoints short
   eco: extracted, hold: worst -0.1558 ns, 12 endpoints short

That pass moved the six ``rdata_clk`` leaves 504.7 to 954.3 um to their
registers, resized 30 cells and swapped 10 (to -4.840 ns), added 109 hold
buffers, and split the long net with an ``sg13g2_buf_8`` beside its driver
(the driver's net is then 40 um long). The second pass read setup
+0.2968 ns and hold +0.0469 ns on the extraction, the third +0.4900 ns and
+0.0779 ns.

First sign-off of the top
-------------------------

.. code-block:: text

   SIGNOFF FAIL vrx_slice: 27 passed; failed: electrical, record; open: goals

bench, coverage (lines and branches 100%), mutants (96.7% and 90%), gatesim
and clocks (clock slew at most 53.9 ps at the typical corner) passed, the
first time for all five on a routed top. Setup +0.49616 ns, hold
+0.06798 ns, 24,013 cells with 439,996 um2, 3,456,415 um of wire,
142.05 mW (111.2 mW in the RAMs), IR drop 0.433% of VDD, clock skew
0.619 ns, port skew 0.245 ns. ``record`` failed because runs/signoff.csv
was older than the run. ``electrical`` failed on five pins:

- ``_14486_/B``, slew 3.501 ns, and ``_14485_/Y`` (an ``sg13g2_nor2_2`` at
  (2,173, 273) um), 524.2 fF, on one net whose load lies 310 um north and
  whose wire reaches x = 2,997 um;
- ``_22926_/Q``, 316.9 fF;
- fanout 16 at ``clkbuf_0_clk_west3/X`` and at
  ``clkbuf_0_u_host.u_regs.access_clk/X``: the tree builder hung all 16
  leaf-level buffers of each tree on its root, already in 5_1_cts.odb.

The project's own checks all passed except the top's utilization (22.1%
placed, 27.3% at sign-off): flat timing setup +0.101 ns and hold +0.212 ns
at the slow corner, +1.613 ns and +0.036 ns at the fast corner, skew
0.619 ns slow and 0.334 ns fast, insertion at most 3.644 ns; the IR sum
0.480% of VDD and 0.161% of VSS; 8 and 9 scan chains shift; the four-state
reset check; 652 links a tile pair, on straight Metal3.

A stage for the limit misses
----------------------------

The three ECO passes left these five pins: their repair sizes gates and
splits long nets with a pin over a limit, and none of them splits a clock
root. Commit ba6deb2 adds the stage ``5_7_eco4`` (``make slice-eco4``,
flow/eco_limits.tcl, flow/vrx_slice/eco4.cfg). On the extraction of the
third pass it reads the pins over the fanout, slew and capacitance limits,
clones each driver over the fanout limit and gives each clone half of the
loads sorted by height, puts one ``sg13g2_buf_8`` at the driver of each net
over the slew or capacitance limit, legalises only the new cells, and routes the touched
nets again with bounded antenna rounds. R51's log of the stage was lost with
its machine; R53's log of the same stage is quoted below. On R51's third pass
it split the two clock roots into 8 and 8 leaf buffers each; ``place8971``
(12 loads: 9 antenna diodes and 3 cells) and ``fanout14013`` (9 loads) were
split as well; ``_10388_`` and ``cof_pin_data[26]`` got their buffer. The
stage took 286 s. A second ``make -k -j2 NUM_CORES=8 signoff`` in the same
clone kept every stage by its content stamps, ran the stage's successors,
and passed at the tile again; at the top, electrical (19 of 19), slack,
clocks, bench, coverage, gatesim, mutants, ir, routing, rtl and lvs had
passed when the machine was shut down, with drc, goals, record and the
own checks still running. R51's build folder was lost with the machine.

The strict antenna deck
-----------------------

signoff's antenna check reads the routed nets with the hardened tile as an
abstract, and the kit's antenna deck counts a driver that only a higher
metal joins (``signoff help closing``, section ihp-sg13g2). The stricter
copy of the deck that the section gives was run on both GDS of R51 with
four threads:

- the tile (2 min 40 s): 4 nets, 8 gate polygons, at ratios of 200.2 to
  203.0, under the 220 that may stand;
- the top before the fourth ECO stage (15 minutes): 140 gate polygons, 100
  of them over 220 and the worst at 368.1, all at the five tile-to-tile
  boundaries, on gates at tile k's east edge (x = 459 to 463 um in the
  tile) and at tile k+1's west edge (x = 15 to 61 um in the tile).

These are the links between neighbouring tiles: one net in the flat layout,
from a driver in one tile over its pin and the 10 um Metal3 crossing to
gates in the next, which neither tile's router sees whole. The top's hook
(flow/vrx_slice/tile_diodes.tcl) puts diodes only where top wires meet a
tile, since the 10 um channels hold no cells.

R52: the clean build at ba6deb2
===============================

R52 is ``make -k -j2 NUM_CORES=8 signoff`` in a fresh clone at commit
ba6deb2 (R51's flow with the fourth ECO stage), begun at 23:04 in an empty
build folder. Its stages repeat R51's at every figure read so far: the
tile's sign-off (SIGNOFF PASS 28, setup +0.068618 ns, hold +0.012317 ns,
296,610 um2 of cells), the top's 535 diodes in five rounds at global route
with its estimate of -4.35 ns, and the first ECO pass's extraction
(-11.5471 ns on 38 endpoints, hold -0.1558 ns on 12) and moves of the six
``rdata_clk`` leaves. It ran beside R53, which slowed both: the top's
detailed route took 78 minutes against R51's 42, and its first ECO pass
77 minutes against 36.

Its second ECO pass read R51's figures too (setup +0.2968 ns, hold
+0.0469 ns on the extraction, 88 nets to route again). R52 was stopped at
03:57 in that pass's detailed route, so that R53 had the machine to itself:
R52 has no sign-off of the top, and its stages show that the build repeats
R51 at eight threads.

R53: diodes at the tile's link inputs
=====================================

The fix for the links belongs to the tile, whose router sees the gates
behind its input pins. Commit 445ae62 adds the tile's global-route hook
flow/vrx_tile/port_diodes.tcl: before the global route it puts one
``sg13g2_antennanp`` at each of the 652 west and east input pins, at the
core's edge beside the pin, and legalises (largest move 19.5 um, mean
0.4 um). The north inputs come from the top, whose hook already puts a
diode beside each of them. R53 began at 23:08 in an empty build folder at
445ae62, with ``make -k -j2 NUM_CORES=8 signoff``, beside R52.

The tile's detailed route was clean after eight passes, against seven in
R52, and its sign-off failed on setup alone:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 51 s
           fail setup/func/slow_1p08V_125C: -0.012797 ns (at least 0), _26017_/Q to _27230_/D; 2 of 3167 endpoints miss, by 0.02098 ns in all

The launching ``sg13g2_sdfrbpq_1`` drove 180.7 fF of routed wire with
1.138 ns of slew, 1.107 ns of clock-to-output. The tile had no ECO stage:
its repair runs on the global route's parasitics. Commit ecdefb3 adds one
(flow/vrx_tile/eco.cfg, the top's flow/eco.tcl): on the extraction it
repairs setup with a 0.05 ns margin and hold with 0.01 ns, splits nets over
a limit and moves far clock leaves, as at the top. The run was stopped, the
ECO stage was made in the same folder (``make NUM_CORES=8 tile-eco``), and
``make -k -j2 NUM_CORES=8 signoff`` was started again there; the content
stamps kept every stage whose inputs had not changed (the tile through its
detailed route and the top's synthesis and floorplan).

.. code-block:: text

   eco: extracted, setup: worst -0.0128 ns, 2 endpoints short
   eco: extracted, hold: worst 0.0068 ns, 0 endpoints short
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: clock leaf clkbuf_3_7_0_u_detect.u_scaled.gated_clk moved 214.8 um to its 4 registers, with 0 dummy loads
   eco: after repair, setup: worst 0.0748 ns, 0 endpoints short
   eco: after repair, hold: worst 0.0143 ns, 0 endpoints short
   eco: 58 nets to route again
   eco: round 1, 0 router violations
   eco: round 2, 0 router violations
   eco: saved at 1763 s

The tile's sign-off then passed:

.. code-block:: text

   SIGNOFF PASS vrx_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

with setup +0.09247 ns (R43: +0.068618), hold +0.017938 ns (+0.012317),
300,560 um2 of placed cells (+3,950 um2: 652 diodes of 5.44 um2 and the
ECO's cells), 13.233 mW. The strict antenna deck on its GDS (4 min 40 s,
four threads) flagged nothing in any of its 31 rules.

The top
-------

=============  =====  ============================================================
Stage          Ended  Result
=============  =====  ============================================================
placement      00:33  on the tile's new views
clock tree     00:45
global route   00:54  no overflow; estimate: setup 0.00 ns, hold -0.28 ns; 454 diodes in four rounds
detail route   01:57  0 violations
first ECO      02:31  713 nets routed again, 0 violations, 80 antenna nets
second ECO     03:22  126 diodes, 105 nets, 0 violations, 10 antenna nets
third ECO      04:52  34 diodes and 34 nets, then 1 and 1; 0 violations, 0 antenna nets
=============  =====  ============================================================

The long net of R51 and R52 was not detoured here: the first ECO pass read
setup -0.6953 ns on 2 endpoints and hold -0.0780 ns on 15 on the
extraction, and +0.3974 ns and +0.0800 ns after its repair, which moved the
six ``rdata_clk`` leaves 556.2 to 953.7 um.

The third pass read setup +0.4003 ns and hold +0.0793 ns on the
extraction of the second pass's result; its first detailed route took
86 minutes and 25 passes to end clean, the second, for one net, 3 minutes.
The fourth stage began at 04:52:

.. code-block:: text

   eco_limits: 4 drivers over the fanout limit
   eco_limits: clkbuf_0_u_host.u_regs.access_clk/X drove 16 loads (limit 8), now 2 drivers of at most 8
   eco_limits: place9195/X drove 12 loads (limit 8), now 2 drivers of at most 6
   eco_limits: place9203/X drove 12 loads (limit 8), now 2 drivers of at most 6
   eco_limits: fanout13988/X drove 9 loads (limit 8), now 2 drivers of at most 5
   eco_limits: 7 nets with a pin over the slew or capacitance limit
   eco_limits: round 1, 26 nets to route again

Legalising the eleven new cells moved one of them 94.3 um (343.7 um in
all). The detailed route of the 26 nets stood at 25 violations (17 shorts
on Metal5, 5 shorts and 3 spacing misses on Metal2) after its fifth pass;
its sixth pass, on the stubborn tiles, ended with none, and the stage saved
its database at 05:10 (1,073 s), with no antenna net:

.. code-block:: text

   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 100% with 0 violations.
   eco_limits: round 1, 0 router violations
   [INFO ANT-0002] Found 0 net violations.
   eco_limits: saved at 1073 s

R53's make was stopped just after the stage saved its database, before
its content stamp was written. The stamp was then written by hand from the
stage's command and inputs, with every earlier stamp checked to match, and
``make -k -j2 NUM_CORES=8 signoff`` was run again in the same folder at
commit 361f371, whose flow files equal ecdefb3's.

First sign-off of R53's top
---------------------------

The run went on through ``6_final`` and the GDS (05:27) to the sign-off of
both levels. The tile passed again, with the same figures. The top:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 84 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _24285_/Q 301.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _24285_/Q 301.2 fF (at most 300)
   SIGNOFF FAIL vrx_slice (not signed off): 28 passed; failed: electrical; open: goals; not applicable: lock, frozen, rebuilt, faults

drc (1,476 s), lvs, routing, antenna, slack, clocks, ir, bench, coverage,
gatesim, mutants and record passed. The record run (``--only
bench,size,placement,routing,power,slack,constrained,exceptions --record``)
gave recovery +0.35292 ns at the slow corner, hold +0.005815 ns at the fast
corner (``_22605_/Q`` to ``_24318_/SCD``), 444,947 um2 of cells,
3,474,030 um of wire and 142.03 mW. The own checks passed except the top's
utilization (22.1% placed, 27.6% at sign-off): flat timing setup
+0.092 ns at the slow corner and hold +0.006 ns at the fast, core clock
skew 0.716 ns slow and 0.319 ns fast, insertion at most 3.746 ns; IR
0.353% of VDD and 0.150% of VSS summed over both levels; 8 and 9 chains
shift; the four-state reset check and the scan isolation run pass.

``_24285_`` is an ``sg13g2_sdfrbpq_1`` whose Q net
(``gen_cof_port[0].u_arbiter.host_data[15]``) runs 410 um west to an
``sg13g2_buf_8``. The fourth stage had not buffered it, although the
extraction that it read put the pin over its limit too:

.. code-block:: text

   report_check_types -max_capacitance -net {gen_cof_port[0].u_arbiter.host_data[15]} -verbose
   Pin _24285_/Q ^ (corner slow)
   max capacitance    0.30000
   capacitance        0.30091
   Slack             -0.00091 (VIOLATED)

``report_check_types -max_capacitance -violators``, which the stage read,
listed six pins and left this one out; ``-max_count 40`` listed it as
violated, in seventh place. Commit 2c28679 reads the listings with
``-max_count`` from the worst pin on, lengthened until the last pin clears
the margin, and buffers each net with a pin within 5% of its slew or
capacitance limit (``ECO_LIMIT_MARGIN`` in flow/vrx_slice/eco4.cfg). On the
same extraction it reads 16 slew and 9 capacitance pins within the margin
and the same four fanout misses; a bad listing line and a listing that never
clears the margin each stop the stage (seen once each on a stub).

Second sign-off of R53's top
----------------------------

The fourth stage was made again in the same folder at 2c28679 (``make
NUM_CORES=8 slice-eco4``, 1,627 s). The content stamps kept every earlier
stage:

.. code-block:: text

   eco_limits: 4 drivers over the fanout limit
   eco_limits: 11 nets with a pin over the slew or capacitance limit
   eco_limits: gen_cof_port\[0\].u_arbiter.host_data\[15\] buffered at its driver (3 loads)
   eco_limits: round 1, 34 nets to route again
   eco_limits: round 1, 0 router violations
   [INFO ANT-0002] Found 0 net violations.
   eco_limits: saved at 1627 s

``make -k -j2 NUM_CORES=8 signoff`` then wrote ``6_final`` and the GDS
again, signed off both levels and ran the own checks:

.. code-block:: text

   SIGNOFF PASS vrx_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN vrx_slice (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

At the top every check passed except the die-area goal, which is on the
pending list: drc (1,375 s, 590 rules), lvs (338,087 instances,
27,226 nets, 375 ports), routing (0 violations, 0 of 26,793 nets open),
antenna (0 nets), electrical (19 of 19; worst load 284.9 fF of 300, worst
slew 0.537 ns of 0.595 at ``err_ram1``'s ``A_DIN[1]``), clocks (clock slew
92.2 ps at the typical corner, core clock port skew 0.310 ns), ir (0.306%
of VDD, 0.099% of VSS), bench, coverage (100% of lines and branches),
mutants (96.7%, control 90%), gatesim, rtl, equiv, crossings and record.
Figures: recovery +0.35292 ns and setup +0.88798 ns at the slow corner,
hold +0.000921 ns at the fast corner in both modes (``_21631_/Q`` to
``_23949_/SCD``), 24,134 placed cells with 445,052 um2, 3,471,139 um of
wire, 142.02 mW (111.22 mW in the RAMs). The record run
(``--only bench,size,placement,routing,power,slack,constrained,exceptions
--record -j 4``) wrote these figures to runs/signoff.csv.

The hold slack at the fast corner fell from +0.005815 ns in the first
sign-off to +0.000921 ns, on another scan data input. The stage repairs no
hold. The path launches at ``_21631_`` on the ``clk_west0`` tree (clock at
1.288 ns) and is captured at ``_23949_`` behind the AHB register clock gate
(clock at 1.661 ns). The capturing tree is the one whose 16-load root the
stage cloned, and its next level now takes 0.172 ns:

.. code-block:: text

        8  228.1522    0.0304    0.1028    1.4332 ^ clkbuf_0_u_host.u_regs.access_clk/X (sg13g2_buf_16)
        2   45.0666    0.0233    0.1724    1.6056 ^ clkbuf_4_0_0_u_host.u_regs.access_clk/X (sg13g2_buf_16)
        5   32.7886    0.0154    0.0527    1.6583 ^ clkbuf_5_0__f_u_host.u_regs.access_clk/X (sg13g2_buf_16)
                       0.0157    0.0029    1.6612 ^ _23949_/CLK (sg13g2_sdfrbpq_1)

A hold repair on the stage's own result, or a delay cell on this scan
input, would restore the margin. Neither was made, since the path passes.

The own checks passed, except the top's utilization, which is on the
pending list (22.1% placed, 27.6% at sign-off, 445,052 um2 of 24,134 cells
in 1,612,537 um2 of free core):

.. code-block:: text

   Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS     Min     Max    Skew   Sinks
   func   slow        0.092      0.000      0.119      0.000   2.708   3.757   0.727   12088
   func   fast        1.518      0.000      0.001      0.000   1.191   1.662   0.329   12088
   shift  slow       14.969      0.000      0.119      0.000   2.708   3.757   0.727   12648
   shift  fast       18.932      0.000      0.001      0.000   1.191   1.662   0.329   12648

The IR sum over both levels was 0.353% of VDD and 0.150% of VSS. 8 and 9
chains shifted, the scan isolation run compared 12,672 flops with none
differing, and the four-state reset check, the channel check (five 10.08 um
channels, no cell) and the link check (652 links a tile pair on straight
Metal3) passed. ``make pictures PICTURE_STAGE=6_final`` wrote
doc/img/vrx_slice.png, and ``make view-check`` passed on the hand-off
views (sources.txt: SIGNOFF PASS for the tile and SIGNOFF OPEN for the top).
``signoff run signoff/vrx_tile.toml --release -j 4`` on the tile of this
build gave ``SIGNOFF PASS vrx_tile: 28 passed``.

The strict antenna deck on R53's top
------------------------------------

The strict copy of the kit's antenna deck (``signoff help closing``,
section ihp-sg13g2) was run by hand with four threads on both top GDS files
of R53: the first (33 minutes) and the final one (31 minutes). Both gave the
same 24 markers, all in the cumulative rules Ant.b, on six gate polygons
of three gates:

=========================  ============================================  =======================
Gate (top coordinates)     Net                                           Largest ratio
=========================  ============================================  =======================
(348.4, 82.4) um           ``err_ram0``'s ``A_BIST_ADDR[5]``, held low   252.3 (Metal2 72.7,
                           by ``err_ram0.u_macro_1922``, a tie cell at   Metal3 178.1)
                           (361.9, 133.1) um
(2961.5, 592) um           ``_19950_/A2`` and its neighbours             201.3
(2975.4, 369.5) um         ``_18934_``                                   200.2
=========================  ============================================  =======================

No gate at a tile-to-tile link was flagged, against 140 polygons in R51's
top GDS: the tile's link diodes (commit 445ae62) cleared the links. The two
top cells lie under the ratio of 220 that may stand. The first gate lies
inside the RAM, 41 um from its pin on the RAM's north edge (the RAM is
mirrored). Metal3 gives most of its ratio; how much of that Metal3 is the
RAM's own wiring and how much the top's was not read. The deck found no
diode on the net (``has_diode`` 0), so the tie cell's diffusion was not
counted as one. A diode
beside the RAM pin on that net would clear it. This was not made, since it
would mean routing the top again from its global route. The gate's net was
misread here: it is ``A_ADDR[4]``, not the tie net (section "The strict
antenna deck on R54, and the RAM ties" below).

R54: a clean build to confirm R53
=================================

R54 is ``make -k -j2 NUM_CORES=8 signoff`` in a fresh clone at commit
361f371, begun at 05:35 in an empty build folder. Commit 2c28679 was pulled
into the clone at about 06:25, while the tile was being routed. It changes
only flow/eco_limits.tcl, flow/vrx_slice/eco4.cfg and documents, which no
stage before the top's fourth ECO stage reads. The tile's sign-off gave
R53's figures to the last digit:

.. code-block:: text

   SIGNOFF PASS vrx_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

Its top then repeated R53 at every figure read:

=============  =====  =====================================================================
Stage          Ended  Result, equal to R53's
=============  =====  =====================================================================
global route   07:20
detail route   08:31  22 passes, 3,486,844 um of wire
first ECO      09:08  extracted -0.6953 ns and -0.0780 ns; after repair +0.3974 and +0.0800
second ECO     09:52  extracted +0.4004 ns and +0.0568 ns; 126 diodes, 0 violations
third ECO      11:09  extracted +0.4003 ns and +0.0793 ns; 34 diodes, then 1; 0 violations
=============  =====  =====================================================================

R54 was stopped at 11:10, as its fourth stage began. Its stages through
the third ECO pass were kept by their content stamps, and at 11:24 the same
``make -k -j2 NUM_CORES=8 signoff`` was started again in the clone, with
only documents pulled since 2c28679. Make kept every finished stage
(``inputs unchanged, kept``) and went on from the fourth stage:

=============  =====  =====================================================================
Stage          Ended  Result, equal to R53's
=============  =====  =====================================================================
fourth stage   11:50  4 drivers cloned, 11 nets buffered, 34 nets routed again, 0 violations
final, GDS     11:51
tile sign-off  11:30  PASS, 28 checks
top sign-off   12:13  OPEN, goals alone (the die area)
own checks     12:31  all pass except the top's utilization (22.1% placed)
=============  =====  =====================================================================

.. code-block:: text

   SIGNOFF OPEN vrx_slice (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
   FAIL  placed utilization 22.1% (356,384 um2 of 19346 standard cells in 1,612,537 um2 of free core), target 52 +- 2

   Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS     Min     Max    Skew   Sinks
   func   slow        0.092      0.000      0.119      0.000   2.708   3.757   0.727   12088
   func   fast        1.518      0.000      0.001      0.000   1.191   1.662   0.329   12088

All 96 figures in the top's sign-off report equal R53's except the
simulation's run time. The final DEF files and netlists of both levels are
byte for byte the same as R53's. The top's GDS files differ only in the
dates of their library and cell headers (one BGNLIB and 490 BGNSTR
records, compared record by record). The record run
(``signoff run ... --record``) on R54 wrote the same runs/signoff.csv as
R53's, ``make handoff view-check`` passed (``view check: 0 failed``), and
the picture doc/img/vrx_slice.png was made again from R54's 6_final.

The strict antenna deck on R54, and the RAM ties
================================================

``make slice-antenna`` and ``make tile-antenna`` run the strict copy of the
kit's antenna deck on a level's final GDS with four threads. The copy is
written to build/antenna from the kit's antenna.drc with the edits that
``signoff help closing`` gives (section ihp-sg13g2), and the target fails on
any marker over the ratio of 220 that may stand. The markers are listed in
build/<level>/reports/antenna_strict.txt. On R54's GDS files it gave the
following results.

=====  ===========  =============================================================
Level  Time         Markers
=====  ===========  =============================================================
tile   2 min 43 s   none
top    17 min 28 s  24 on 6 gate polygons of 3 gates, 10 over 220, as in R53
=====  ===========  =============================================================

Cause
-----

The gate inside ``err_ram0`` at (348.46, 82.42) um is not behind
``A_BIST_ADDR[5]``, as R53's reading had it, but behind the next pin,
``A_ADDR[4]``, 1.56 um to the east. Traced layer by layer from the gate in
R54's GDS, the gate joins 14.6 um2 of Metal2 that leaves the RAM at that
pin, and then 32.5 um2 of Metal3 that runs east to x = 512 um. That is the
route of ``net13661`` from the buffer ``wire13662``, whose drain joins the
net only over a Metal5 hop. Every lower layer is therefore counted without
a diode: 72.7 on Metal2 and 178.1 on Metal3. The tie net of
``A_BIST_ADDR[5]`` (10.8 um of Metal2, 14.9 um of Metal3) is not part of it,
and none of the 988 tied RAM inputs was flagged.

OpenROAD's check reads a cumulative ratio of 189.65 at Metal3 for the pin,
against 200, because it counts only the top's Metal2 (11.6). Most of the
deck's 72.7 on Metal2 is the RAM's own Metal2 behind the pin, which the LEF
gives as ANTENNAPARTIALMETALAREA 13.66 um2 on a gate area of 0.20085 um2.

RAM ties
--------

A tie cell's output diffusion (0.30 um2 for ``sg13g2_tielo``, 0.39 um2 for
``sg13g2_tiehi``) is larger than the 0.16 um2 that the deck takes for a
diode, so a tied input is protected from the layer at which the tie's route
reaches the pin. Every tied RAM input has a tie of its own, but the placer
left them up to 195 um from their pins. In the strip plan (specification,
section 16) the top moves each of them to the nearest free site beside its
pin before its global route (flow/vrx_slice/ram_ties.tcl), and gives a pin
its own copy where a tie is shared. The released plan keeps its ties where
the placer put them. A diode beside each tied pin was tried first and left out, because
it adds 988 cells and lengthens the nets, where the move shortens them.

Trials on R54's final database
------------------------------

Both were tried as ECOs on a copy of R54's 6_final.odb. The new cells were
legalised with every other cell locked, the changed nets were routed again
by ``detailed_route`` on the database's own routes, and the GDS was written
as the 6_final.gds recipe writes it. The tie trial also put a diode beside
``err_ram0``'s ``A_ADDR[4]`` pin, and the last trial ran ``repair_antennas``
on its result. The table gives the results.

==================================  ===========  =======================  ===============================
Trial                               Route        Tie wire of RAM inputs   Strict deck
==================================  ===========  =======================  ===============================
R54 as built                                     107,788 um, longest 195  24 markers, 10 over 220 (252.3)
Diodes at the 988 tied pins         16 min 27 s  116,302 um, longest 284  the same 24 markers
Ties moved, diode on ``A_ADDR[4]``  10 min 15 s  25,288 um, longest 123   42 markers, 8 over 220 (223.8)
Then 4 repair diodes                3 min 39 s   25,288 um                14 markers, none over 220
==================================  ===========  =======================  ===============================

Every reroute ended with 0 router violations. In the tie trial 120 of the
988 ties came back to their own sites, so 868 tie nets and ``net13661`` were
routed again. That reroute left three top nets (``cof_capture[161]``,
``net9148``, ``net10806``) at OpenROAD antenna ratios of 204.3 to 223.1,
which the last trial repaired. With the other cells locked, the ties beside
the south RAMs came to rest 19 to 40 um from their pins on average, since
the rows beside the pins are full, and those beside the coefficient RAMs 3
to 8 um. The strict deck took 14 to 16 minutes on each GDS.

.. code-block:: text

   R54 as built:  24 markers on 6 gate polygons, 10 over the ratio of 220 that may stand
   last trial:    14 markers on 4 gate polygons, 0 over the ratio of 220 that may stand

The trials' databases were not signed off. The diode on ``A_ADDR[4]`` is
not in the flow, and any RAM input whose driver joins only over a higher
metal can read the same, since OpenROAD's check does not count the RAM's
Metal2 behind the pin. The tie hook has run only in these trials, and not in
a global-route stage of a full build.
