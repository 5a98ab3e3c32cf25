.. ====================================================================
.. r11_closing_trials.rst : trials towards the second full pass
.. ====================================================================

###########################################
R19 to R23: trials towards the second pass
###########################################

Each trial below ran in a scratch clone of its commit, apart from the
release run, with the tile's R17 views unless it says otherwise. Trials at
the top stopped at global route.

R19: hold leftovers and antennas on the R18 database
=====================================================

Two scripts ran on the global-routed top of R18 (commit 1e8e912) with
routed parasitics:

- The hold-leftover round (``hold_leftovers`` in flow/common.tcl): one
  ``sg13g2_dlygate4sd3_1`` at the load pin of each endpoint still short of
  the 0.03 ns margin whose setup has 1 ns to spare, then an incremental
  route. Six rounds found 45, 20, 17, 1, 1 and 1 endpoints short and put in
  85 cells in 41 s; the worst hold went from -1.24 ns to +0.03 ns, and the
  setup estimate (scan enable free) was -0.21 ns after.
- ``repair_antennas -allow_congestion``: 458 nets over the ratio on the
  guides went to 0 in two rounds, with 300 jumpers and 384 diodes, in 21 s.
  Without ``-allow_congestion`` the repair stops on a congested gcell
  (GRT-0232), which is why R17 left its antennas to sign-off.

Both went into the flow (commits 74c0fc5 and 39561b5).

R20: tile with useful skew and the hold-leftover round
======================================================

A clean clone at commit 74c0fc5, 8 threads, ``make tile-signoff``: the R16
changes (buffers on two early gated clock nets, ``sg13g2_buf_1`` barred at
global placement, CAP_MARGIN 40, HOLD_MARGIN 0.05) and the hold-leftover
round, which at global route found one scan endpoint short and mended it.
Sign-off: every timing check passes, setup +0.069 ns and hold +0.012 ns at
their corners; the only failures were the stale pending row and the
recorded figures. With the row removed and the figures recorded
(``--record``), the same run gave SIGNOFF PASS. The release clones of R24
rebuilt the tile at later commits with the same figures.

R21: first column trees, repairs on routed parasitics
======================================================

The top at commit 39561b5 (every supply line of the turned RAMs joined,
antenna repair and a second slew pass at global route) with a first
version of the column taps, columns starting at the core's west edge. After the global route, the repair with routed parasitics found
2,060 setup endpoints short (the worst a reset recovery path,
``_22001_/RESET_B``, at -1.354 ns, with scan_en and test_mode free as the
repair leaves them) and had made one move after about 40 minutes: every
change reroutes its nets at once. The run was stopped. R17's global route
stage had taken about two hours by its files' times. The top now repairs on placement
parasitics with the router in incremental mode (REPAIR_PARASITICS, commits
3410cac and 4902cb2); a version that told the router of the new nets only
afterwards crashed in ``GlobalRouter::addDirtyNet``.

R22 and R23: one west tree against one tree per RAM column
==========================================================

R17's routed top had 0.9 ns between early and late leaves of the single
west tree. The tree builder had put the level-6 buffer
``clkbuf_6_42_0_clk_west_regs`` in the channel at (2,296, 792) um and its
six leaf buffers at (3,000 to 3,055, 123 to 169) um, beyond the next RAM:
309 fF estimated at the tree, 699 fF routed, and 1.1 ns to the leaf
buffers. Two trials from the same placement (commit 3410cac plus the fix of
4902cb2) compared the single tree (R22) with one tap per column of 756 um
whose edges run through the RAMs' middles (R23):

.. table:: Top at global route, R22 and R23
   :widths: auto

   ==============================================  ==========  ==========
   Figure                                          R22         R23
   ==============================================  ==========  ==========
   Largest west-tree net at the tree (estimate)    315 fF      390 fF
   Level-6 clock nets over 300 fF at the tree      4           0
   Setup endpoints short, placement parasitics     1,711       1,686
   Worst setup after repair, placement parasitics  -1.340 ns   -1.392 ns
   Hold cells, placement parasitics                691         1,241
   Hold endpoints short on routed parasitics       982         13
   ==============================================  ==========  ==========

On placement parasitics the two look alike; on routed ones the single tree
leaves 982 endpoints short of hold, the columns 13. The flow takes the
columns (commit 4ed899c). In both, the worst setup endpoint on placement
parasitics is the reset recovery path of R21 (-1.34 and -1.39 ns), seen
with the test inputs free; the repair could not mend it (RSZ-0062).

R24: second full pass
=====================

R24 had reached the top's detailed route when this record was written; its
figures follow in the README and here once its sign-off has run.
