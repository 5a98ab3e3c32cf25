.. ====================================================================
.. r12_third_pass.rst : third full pass and the trials beside it
.. ====================================================================

######################################################
R25 to R28: third full pass and the trials beside it
######################################################

R25 is the third full pass. The trials R26 to R28 ran beside it in scratch
clones on the databases of R24 (commit 2beda4b), so that their changes
could be judged before the next pass.

R25: the third full pass
========================

``make -k -j2 NUM_CORES=8 signoff`` ran in a fresh clone that began empty
at commit b7b2387 (18:28). Commit 4c57862 was taken in at 18:52, before the
top's clock-tree stage began; it changes only that stage's inputs
(flow/vrx_slice/trunk.tcl and cts.cfg) and the own-check list, so every
stage ran on the inputs of 4c57862. The run ended at 21:41, after 3 h 14
min, with a full sign-off report at both levels and the output of every own
check.

The changes since R24 were the RAM copies in the stream (R26),
``sg13g2_buf_1`` barred at the top's global placement, the AHB clock's
leaves placed at their registers (R27), and the kit's extra DRC rules left
out at the top.

.. table:: Stage times of R25
   :widths: auto

   ==========================  ===========  =========
   Stage                       Ended        Minutes
   ==========================  ===========  =========
   Tile to GDS                 18:45        18
   Tile sign-off (PASS)        18:50        4
   Top placement               18:48        20
   Top clock tree              18:56        8
   Top global route            19:18        22
   Top detailed route          21:06        108
   Top final stage and GDS     21:06        1
   Top sign-off                21:28        22
   Own checks                  21:41        13
   ==========================  ===========  =========

The tile signed off again with the figures of R20. The top's sign-off ended
with this verdict:

.. code-block:: text

   SIGNOFF FAIL vrx_slice (not signed off): 22 passed; failed: clocks, record;
   open: routing, antenna, drc, lvs, slack, electrical; not applicable: lock,
   frozen, rebuilt, faults

``clocks`` failed only on its pending row, since clock slew now passes
(73.3 ps). With the row removed, ``signoff run --only clocks`` passed 16 of
16 items on the R25 build. ``record`` failed because runs/signoff.csv had no
row for the top. ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the R25 build wrote its 17 figures.

.. table:: The top's sign-off in R24 and R25
   :widths: auto

   ================================  ============================  ============================
   Figure                            R24                           R25
   ================================  ============================  ============================
   Setup, func, slow                 -1.210 ns, 85 endpoints       -1.457 ns, 25 endpoints
   Hold, fast                        -0.026 ns, 2 scan endpoints   -0.045 ns, 3 scan endpoints
   Recovery, slow                    -0.003 ns, 2 endpoints        pass
   Clock slew, typical               187.6 ps on 27 pins           73.3 ps, pass
   Slew and load pins, slow          110 and 64                    60 and 36
   Antennas                          102 nets                      90 nets
   Router violations                 6 (2 Metal5 shorts)           5 (1 Metal5 short)
   LVS                               the 2 shorts                  the 1 short
   DRC, wells deck                   1,448 NW.b1 (deck total)      416 NW.b1 counted
   DRC, back-end deck                3 M5.b, 1 TM1.b               3 M5.b, 1 TM1.b
   DRC, extra rules                  2 of 6 parts unfinished       not run at the top
   Verdict                           none (no report)              FAIL, full report
   ================================  ============================  ============================

Crossings, structure, equivalence, the RTL comparison, port-register skew,
IR drop (0.22%), power (104.8 mW), grid, gate simulation, mutants, coverage,
corners, parasitics, constraints and exceptions pass.

The 17 setup misses that start at ``_22886_`` pass ``_19627_``, an
``sg13g2_nor2_2`` that drives 549.7 fF at the slow corner:

.. code-block:: text

     4  549.7059    3.5608    2.2742    6.4005 ^ _19627_/Y (sg13g2_nor2_2)
     8   39.7513    0.2326    1.5022    7.9027 ^ place9357/X (sg13g2_buf_2)

The top's repairs at global route run on placement parasitics, which took
that stage from about two hours to 22 minutes (R22, R23), and they
underestimate such long nets. The slew and load misses are of the same
kind, and the worst slew pin (``_16530_/A1``, 4.313 ns) shares its net
with the antenna diode ``ANTENNA_33``. Eight further setup misses, by at
most 0.097 ns, start at ``rx_valid``. The ECO stage of R28 repairs all of
them on the routed database. The router left 4 violations after its 64
passes and sign-off counted 5, all over the coefficient RAMs. The one short
joins VSS to ``net2599`` (``input2600/X``) on Metal5 at (67.58, 417.22) um,
over ``cof_ram0``.

Own checks
----------

The own checks ran at the end of the same ``make signoff``.

.. table:: Own checks of R25
   :widths: auto

   =============================  ==============================================================  ======
   Check                          Result                                                          Pass
   =============================  ==============================================================  ======
   Utilization, tile              65.2% against 58 +- 1.5%                                        no
   Utilization, top               28.1% against 52 +- 2%                                          no
   Channels                       10.08 um, no cells                                              yes
   Tile links                     652 links a channel, each one straight Metal3 segment           yes
   TopMetal2                      none at either level                                            yes
   RAMs in the top's GDS          all three equal to the kit's files                              yes
   Flat timing                    setup -1.702 ns, hold -0.082 ns                                 no
   Flat core_clk skew             0.919 ns at slow, 0.452 ns at fast, against 0.8 ns              no
   Flat insertion                 at most 4.059 ns against 4.6 ns                                 yes
   IR sum of both levels          0.177% (VDD), 0.267% (VSS) against 3%                           yes
   Clock-path slew                no SDC limit, nothing judged                                    n/a
   Scan shift                     8 tile chains and 9 top chains                                  yes
   Scan isolation                 no flop, output or RAM input differs at either level            yes
   Four-state reset               no control output unknown after reset                           yes
   =============================  ==============================================================  ======

The worst flat skew runs from ``err_ram0``'s clock pin to a register in
``u_tile2``, as in R24. The RAM taps are padded to 0.3 ns before the top's
registers on purpose, so the skew measure across the block counts that
offset.

R26: the R24 layout streamed with RAM copies
============================================

flow/macro_gds.py writes copies of the three kit RAM files in which every
subcell carries its RAM's name (commit b7b2387). R24's 6_final.def was
streamed again with those copies, and three things were run on the result.

- scripts/layout_checks/macro_cells.py compares each RAM cell of a GDS with
  its kit file, by XOR and by shape count on every layer. On R24's own GDS
  it fails on all three RAMs: the XOR is empty on all 27 layers, but every
  layer holds about three times the kit's shapes (Activ 1,984,978 in the
  kit, 5,944,666 in the 2048x64 RAM of the top). The kit files share
  subcell names such as ``RM_IHPSG13_1P_CTRL``, which each RAM builds from
  other via cells with the same geometry, and the merge had laid all three
  versions over each other. On the new stream all three RAMs pass.
- The kit's wells deck, run alone on either full GDS, gives no marker.
- ``signoff run signoff/vrx_slice.toml --only drc`` on R24's database with
  the new stream (956 s): the wells deck still writes 1,448 NW.b1 markers.
  Sign-off counts 416 of them, the ones that lie outside the RAM outlines.
  The 1,032 inside are not counted because the RAMs are black boxes. R24's
  sign-off wrote no report, and its pending row gave the deck's total of
  1,448, so it is not known whether it counted the same 416.

The 416 counted markers lie 0.225 to 1.86 um east of each turned
coefficient RAM, 104 to a RAM, each 5.57 um tall:

.. code-block:: text

   fail rule/NW.b1: 416 of '5.1.NW.b1 : Min. PWell width between NWell
   regions (different net) is 1.8 um' at (2184.86, 870.24) in vrx_slice,
   (2940.86, 870.24) in vrx_slice, (2940.86, 1029.00) in vrx_slice and 413 more

The RAM's n-well reaches 0.225 um past its edge (the GDS cell spans
y = -0.225 to 626.7 um, which the R90 turn puts on the east side), and the
first row began 2.1 um from the edge, so the p-well between the two n-wells
was 1.64 um. A black box's wells reach the deck without their ties, so the
deck takes them for another net, and the rule for different nets applies.
MACRO_HALO and ROW_HALO of 2.88 um (commit a8f4f5f) put the first row
3.06 um from each RAM at the floorplan stage. That change has not been run
past the floorplan.

R27: the AHB clock's leaves
===========================

R24's clock-slew miss (187.6 ps on 27 pins at the typical corner, against
150 ps) is on ``ahb_hclk``, whose 90 registers spread over about 1.4 mm. The
tree builder had left its sixteen leaf buffers on the H-tree's branch
points, 600 um and more from their registers:

.. code-block:: text

   clkbuf_4_6__f_ahb_hclk   sg13g2_buf_16  at  673.9 1025.2  sinks 5 centre   22.9  604.6
   clkbuf_4_0__f_ahb_hclk   sg13g2_buf_16  at  673.9  575.4  sinks 6 centre   23.0  556.5

One cluster also held a register from the far side of the block
(``_23779_`` at x = 1,440 um on ``clknet_4_12__leaf_ahb_hclk``, whose other
five registers sit near x = 35 um). ``pull_local_leaves`` in
flow/vrx_slice/trunk.tcl now moves each such register to the nearest leaf
with room and places each leaf buffer at the centre of its registers
(commit 4c57862). The clock-tree stage was run again on R24's placement and
measured with estimated wires at the typical corner.

.. table:: Clock pins of R24's placement after the tree
   :widths: auto

   ===============================  ==================  ==================
   Figure                           R24 tree            R27 tree
   ===============================  ==================  ==================
   Clock pins over 150 ps           54                  0
   Worst clock-pin slew             300.6 ps            70.9 ps
   Hold buffers after the tree      1,502               1,502
   ===============================  ==================  ==================

A first version that only moved the leaf buffers left the stray register on
a 1.4 mm leaf net, 482.7 ps at its pin, which is why the registers are
regrouped first.

R28: an ECO stage on the routed top
===================================

flow/eco.tcl (settings in flow/vrx_slice/eco.cfg) was tried on R24's
5_3_droute.odb with 6 threads. It reads sign-off's extraction for each
corner, repairs slew, load, setup (by sizing and pin swaps only) and hold
inside an incremental global route, legalises only the changed cells,
repairs antennas with diodes, destroys the wires of every changed net and
of the router's leftover nets, and routes again. It is not part of the
make flow yet.

.. table:: R24's routed top before and after the ECO stage
   :widths: auto

   ================================  ========================  ========================
   Figure                            Before (sign-off SPEF)    After (own extraction)
   ================================  ========================  ========================
   Setup, slow                       -1.210 ns, 86 endpoints   +0.124 ns
   Hold, fast                        -0.026 ns, 2 endpoints    +0.074 ns
   Antenna nets                      102                       14
   Slew, fanout and load pins        110, 0 and 64             9, 3 and 1
   Router violations                 5                         441
   ================================  ========================  ========================

The repair resized 84 cells and added 45 buffers, 5 hold buffers and 146
diodes, and 349 nets were rerouted. The router, capped at 10 passes for the
trial, went 9599, 2006, 1765, 748, 652, 617, 583, 564, 541 and 441 in 19
minutes, 438 of the 441 on Metal5 over the coefficient RAMs. A first run
with all 64 passes allowed was stopped after 6 passes (617 violations, 18
minutes). The timing after the stage comes from a layout with those shorts
and was not signed off. The long antenna nets that the stage reroutes
cross the crowded Metal5 over the RAMs, so the next try keeps their wires
and adds only the diodes, and gives the router all its passes.

R29: rows 3.06 um from the macros
=================================

The top was built again from the floorplan to global route at commit
ac32790 (7 threads), with MACRO_HALO and ROW_HALO of 2.88 um and R25's tile.
The first row now begins 3.06 um east of each coefficient RAM, where R25's
began 2.1 um from it. After placement, 79 to 116 cells lie within 5 um of
each RAM's east edge, none nearer than 3.06 um. The timing after global route stayed close to R25's.

.. table:: The top after global route in R25 and R29
   :widths: auto

   ================================  ==============  ==============
   Figure                            R25             R29
   ================================  ==============  ==============
   Setup WNS, slow (estimate)        -0.25 ns        -0.26 ns
   Setup TNS, slow (estimate)        -2.23 ns        -8.61 ns
   Hold WNS, fast (estimate)         -0.10 ns        -0.00 ns
   Hold cells after the tree         1,641           1,636
   Hold cells at global route        1,265           1,216
   ================================  ==============  ==============

The run stopped at global route, so whether the NW.b1 markers are gone is
not yet measured. That needs the next full pass.

R30: the ECO stage on R25's routed top
======================================

flow/eco.tcl ran on R25's 5_3_droute.odb with sign-off's extraction of R25,
6 threads and all 64 router passes, in two variants. Variant A repairs
timing, slew and load only and leaves the router's leftover nets as they
are (``ECO_ANTENNA_REPAIR = 0``, ``REROUTE_LEFTOVERS = 0``, now the defaults
in flow/vrx_slice/eco.cfg). It resized 43 cells and added 45 buffers and 4
hold buffers, and the incremental global route dropped the wires of the 212
nets it redrew. The router converged:

.. code-block:: text

   3433, 724, 670, 163, 148, 133, 123, 110, 105, 103, 88, 61, 53, 53, 28, 27,
   ... 11, 24, 24, 14, 14, 14, 14, 6, 6, then 5, 4 and 3 from pass 41 on

.. table:: R25's routed top before and after variant A
   :widths: auto

   ================================  ========================  ========================
   Figure                            Before (sign-off)         After (own extraction)
   ================================  ========================  ========================
   Setup, slow                       -1.457 ns, 25 endpoints   +0.246 ns
   Hold, fast                        -0.045 ns, 3 endpoints    +0.034 ns
   Slew and load pins                60 and 36                 10 and 2
   Antenna nets (check_antennas)     90                        100
   Router violations                 5                         3 (1 Metal5 short)
   Run time                          n/a                       55 min, 5.2 GB
   ================================  ========================  ========================

The worst slew pins of R25 remain (``_16530_/A1`` at 3.84 ns, ``_19627_/Y``
at 0.49 pF). The repair judges the nets that it changes on wire-load models
(EST-0027), which may be why. The three router violations left are a Metal5
short of VSS to ``net8980`` at (1576.8, 574.6) um and two Metal5 spacing
misses at (1355.5, 448.2) um, all new; the four of the input are gone. The
run printed ``Error: eco.tcl, 290 wrong # args: should be
"legalise_changes masters"`` after its last step, with the database and
SPEF already written; the script has been edited since and was not run
again. A second session that measured the result per corner crashed on
start-up, so the figures come from the stage's own report over both
corners, with one extraction read for both. Nothing here is signed off.

Variant B adds antenna diodes (138 on 81 nets). ``repair_antennas`` runs its
own incremental global route, which drops the wires of every net that it
touches, so those nets are routed again from the start as well. Its router
stood at 289 violations after 11 passes, where A had 88, and it was stopped
after 27 minutes. The antennas therefore need another way at the top: diodes
placed before detailed routing on the nets that come out long, or a
detailed route that keeps the wires of nets that only gain a diode.
