.. ====================================================================
.. r17_fifth_pass.rst : fifth full pass, release 1.0
.. ====================================================================

##########################################
R43: the fifth full pass, release 1.0
##########################################

R43 is ``make -k -j2 NUM_CORES=8 signoff`` in a fresh clone that began
empty at commit 2da7527, with nothing taken in while it ran. Against R31 it
changes two things at the top, both from trials on R31's route:

- the global route estimates the clock nets on Metal4, the layer of the
  clock-tree stage, where it used the platform's default clock RC (R40);
- the ECO stage runs twice: the second pass (flow/vrx_slice/eco2.cfg)
  extracts the first pass's result, repairs again, routes the first pass's
  router leftovers again and adds antenna diodes in one round.

The tile's inputs differ from R31's only in flow/groute.tcl, whose new line
applies to levels that repair on placement parasitics, which the tile does
not. Its results equal R31's to the last digit.

Timeline
========

.. table:: Stages of R43 (clock times of the stage's end; the run began at 03:46)
   :widths: auto

   ======================  ========  ================================================================
   Stage                   Ended     Result
   ======================  ========  ================================================================
   Tile to GDS             04:17     As R31
   Tile sign-off           04:28     SIGNOFF PASS, 28 checks
   Top placement           04:21     Timing-driven on the tile's views
   Top clock tree          04:31     1,871 hold cells
   Top global route        04:57     1 hold cell; estimated setup -0.85 ns, hold -0.16 ns
   Top detailed route      07:33     10 violations after 64 passes in 2 h 33 min
   Top ECO, first pass     09:05     2 router violations after 64 passes in 1 h 32 min; extracted
                                     result: setup +0.221 ns, hold +0.074 ns
   Top ECO, second pass    10:09     0 router violations; 4 antenna nets (restarted at 09:29, after
                                     the session that began the run ended: 40 minutes)
   Top final and GDS       10:10
   Top sign-off            10:34     SIGNOFF FAIL; see "The top's sign-off" below
   Own checks              10:48     All pass but the top's utilization (pending)
   ======================  ========  ================================================================


The tile
========

SIGNOFF PASS with all 28 checks: setup +0.069 ns at the slow corner, hold
+0.012 ns at the fast corner, die 470,880 um2 against the goal of at most
480,000 um2, utilization 65.2% at sign-off (58% at placement), DRC with the
kit's extra rules, LVS, antennas, IR drop 0.051%. ``signoff run --release``
on the tile: SIGNOFF PASS, 28 checks, in 7 minutes at 4 threads.

Hold cells of the top
=====================

The clock-tree stage inserted 1,871 hold cells, the global route one more
(R31: 1,871 and 1,346). ``make hold-cells`` sorts them by endpoint:

.. code-block:: text

   Hold cells of build/vrx_slice/5_1_cts.odb

   Endpoint                                         Source        Cells   Area um2
   2048x64 address + scan data                      register          2       32.7
   2048x64 address                                  register         49      800.2
   2048x64 bit mask                                 register        475     7756.6
   2048x64 read and memory enable                   register          8      130.6
   2048x64 write data + scan data                   register          2       32.7
   2048x64 write data                               register        460     7511.6
   2048x64 write enable                             register          4       65.3
   256x32 address                                   register         16      261.3
   256x32 bit mask                                  register         65     1061.4
   256x32 read and memory enable                    register          4       65.3
   256x32 write data                                register         65     1061.4
   256x32 write enable                              register          2       32.7
   256x48 address                                   register         54      914.5
   256x48 bit mask                                  register        339     5532.1
   256x48 read and memory enable                    register         11      179.6
   256x48 write data                                register        303     5040.4
   256x48 write enable                              register          5       81.6
   register data + scan data                        register          1       16.3
   register reset                                   input port        1       16.3
   scan data                                        input port        5       81.6
   Total                                                           1871    30674.2

   Master                                                         Cells
   sg13g2_buf_4                                                       9
   sg13g2_buf_8                                                      19
   sg13g2_dlygate4sd3_1                                            1843

1,843 of them are ``sg13g2_dlygate4sd3_1``. All but seven sit at RAM inputs,
where the RAM's hold time at the fast corner is longer than the hop from its
pin register, and 1,707 of those at the bit masks and write data, which are
most of the RAMs' pins.

Global route
============

With the clock nets on Metal4 the global route's repair inserted one hold
cell. Its estimate: setup -0.85 ns on paths from ``rx_valid`` through its
long input wire (the same paths as R31's -0.96 ns), hold -0.16 ns, and
pins over the slew limit, the worst 7.31 ns at ``_18693_/A0``, many on nets
that also carry a diode beside a tile input. The diodes were 885 beside the
tile inputs and 898, 166 and 15 in the three rounds of the repair, after
which ``check_antennas`` found no net over the ratio on the guides.

Detailed route
==============

The router began with 18,811 violations, was under 100 after 21 passes and
then spent 43 passes between 10 and 28. It ended at 10 after its 64 passes
and 2 h 33 min, against 11 and 76 minutes in R31. All ten lie on Metal5
over the turned coefficient RAMs ``cof_ram2`` and ``cof_ram3`` (x from
1,792 to 2,837 um): four spacing violations between signal nets and six
shorts, one each of ``VDD`` and ``VSS`` with a signal net. Over a turned RAM
Metal5 is the only east-west layer, and it carries the grid's stripes, so
the nets that the repairs lengthened there have the fewest tracks to move
to. After the route ``check_antennas`` found 61 nets over the ratio.

ECO, first pass
===============

The extraction of the detailed route read setup -0.539 ns on 161 endpoints
and hold -0.084 ns on 13 endpoints. ``repair_design`` found 95 slew, 20
fanout and 92 capacitance violations. After the repair the estimate was
setup +0.091 ns and hold +0.080 ns with no endpoint short, so no delay cell
was added at a leftover. The incremental global route rerouted the changed
nets, and the router's 13 leftover nets (``VDD`` and ``VSS`` aside, whose
special wiring stays) were drawn again with them: 521 nets to route. Its detailed route began with 4,716 violations, was
under 100 after 10 passes and ended at 2 after all 64, in 1 h 32 min (R31's
whole first pass took 50 minutes): a Metal5 short of ``VSS`` with a signal
net at (1658.9, 472.3) um and a Metal5 spacing violation at (1626.8, 521.1)
um, both over ``cof_ram2``.

ECO, second pass
================

The second pass extracted the first pass's routed result in a session of its
own, with the cut resistances and corner scaling that matched sign-off's
slack on R25 exactly:

.. code-block:: text

   eco: extracted, setup: worst 0.2213 ns, 0 endpoints short
   eco: extracted, hold: worst 0.0736 ns, 0 endpoints short

So after the first pass no endpoint misses setup at the slow corner or hold
at the fast corner on the extracted routes; R31's first pass had left
-0.337 ns on one endpoint. ``repair_design`` still found 58 slew and 78
load violations against the flow's margins (20%), resized 3 cells and
inserted 2 buffers; the hold repair added 6 cells to reach its 0.08 ns
margin. ``check_antennas`` found 71 nets over the ratio, and the bounded
repair added 89 diodes. The changed nets and the first pass's four leftover
signal nets made 102 nets to route again.

State at release
================

The release (commit 355b005) was cut while R43's second ECO pass routed.
The session that ran R43 then ended, which stopped the run; the next began
``make -k -j2 NUM_CORES=8 signoff`` again in the same clone at 09:29, and
the content stamps kept every stage up to the first ECO pass, so the second
pass started again from its input. Of the own checks, the scan shift of
every chain of both levels and the isolation runs (the top: 7,314 of 12,670
flops active, none differs; the tile: 1,564 of 1,565) and the four-state
reset check had passed on R43's placed and synthesized netlists, run by
hand while the top routed. ``make tile-handoff`` built the tile's views
from R43's sign-off run.

ECO, second pass, end
=====================

The second pass's detailed route of its 102 nets began with 3,388
violations, had 30 after 12 passes and ended without a violation:

.. code-block:: text

   eco: round 1, detailed route at 2408 s
   eco: round 1, 0 router violations
   [INFO ANT-0002] Found 4 net violations.

The four nets over the antenna ratio are nets that it routed again: the
cumulative Metal5 ratio on ``net9286``, ``net8965``, ``net9223`` and
``net9596`` is 254 to 589 against 200.

The top's sign-off
==================

``signoff run signoff/vrx_slice.toml`` on R43's final top (from
``5_5_eco2.odb``), 24 minutes:

.. code-block:: text

   SIGNOFF FAIL vrx_slice (not signed off): 18 passed; failed: routing, drc,
   lvs, slack, record; open: bench, coverage, mutants, gatesim, antenna,
   electrical, goals

routing, drc, lvs and slack fail only because their rows in signoff/pending
no longer fail ("nothing fails under the pending row ... remove the row"):

- setup at the slow corner +0.405 ns (``rx_valid`` to ``_23104_/D``),
  recovery +0.216 ns, hold at the fast corner +0.081 ns in both modes
  (``_21729_/Q`` to ``err_ram2.u_macro/A_DIN[40]``);
- routing: 0 violations, 0 shorts, 0 opens of 26,592 signal nets;
- DRC: 0 markers of 590 rules, so the 3.06 um row margin at the macros
  (a8f4f5f) clears the 416 NW.b1 markers of R25;
- LVS: 337,631 instances, 27,022 nets and 375 ports compared, 0 faults.

record fails because runs/signoff.csv still holds R25's figures. The open
items: antenna (the four nets above), electrical (26 pins over the slew
limit at the slow corner, worst 5.436 ns at ``_18693_/A0`` on a 1,700 um
net over two RAMs; 8 over the capacitance limit, worst 618.6 fF at
``place8346/X`` against 600), die area (6,825,090 um2) and the four checks
that the bench run ``reset_alone`` holds (bench, gatesim, coverage,
mutants). Other figures: power 143.44 mW over the workload's bands at the
typical corner, static IR drop 0.252% on VDD and 0.129% on VSS, clock
slew 90.1 ps at the typical corner, port skew 0.307 ns at the slow corner.

Own checks on the final layout
==============================

Flat timing (``make flat-timing``) of the top with its six tile instances,
each with the tile's sign-off parasitics:

.. code-block:: text

   Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS     Min     Max    Skew   Sinks
   func   slow        0.101      0.000      0.212      0.000   2.915   3.860   0.608   12088
   func   fast        1.487      0.000      0.036      0.000   1.286   1.783   0.344   12088
   shift  slow       15.274      0.000      0.212      0.000   2.915   3.860   0.608   12648
   shift  fast       18.941      0.000      0.036      0.000   1.286   1.783   0.344   12648
   Result: PASS

So the flat hold miss of R25 (-0.082 ns) is gone and the core clock skew is
0.608 ns at the slow corner against 0.8 ns (R25: 0.919 ns), with the RAM
clock leads per RAM type. The IR sum of tile and top is 0.298% on VDD and
0.179% on VSS against 3%. The layout checks pass but the top's utilization
(22.1% placed, 27.8% at sign-off, against 52 +- 2), the scan shift of all
nine chains and the isolation runs pass, and so does the four-state reset
check.

What the records point to next
==============================

- The four antenna nets: a third ECO pass with the bounded diode repair
  (R44, runs/r18_sixth_pass.rst).
- The slew and load misses: the ECO stage's ``repair_design`` has no
  parasitics of its own for routed nets (EST-0027) and leaves the long
  routes as they are; the nets with a pin over a limit must be split.
- The detailed router set the top's run time, and all of its last
  violations lay on Metal5 over the turned coefficient RAMs, where the
  grid's Metal5 stripe pairs leave about 921 of 1,868 straight tracks. The
  one-row-pad grid of the floorplan candidates gives about 540 more
  east-west tracks over each turned RAM (R45, runs/r18_sixth_pass.rst).
