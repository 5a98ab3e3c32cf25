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

``make -k -j2 NUM_CORES=8 signoff`` in a fresh clone that began empty at
commit 4902cb2 and was brought forward to commit 2beda4b; each stage was
kept or redone by the content of its inputs. The tile was built once, at
4902cb2, since none of its inputs changed after; its sign-off ran again in
each make invocation with the same figures (SIGNOFF PASS, 28 checks, the
recorded figures of R20 matched). The top was built from synthesis to
placement at 4902cb2, its clock tree at 4ed899c (column trees) and from
global route on at 2beda4b (no hold-leftover rounds at the top).

Top flow
--------

- Clock tree: four west columns, eight RAM taps and the east tap, each padded
  to its target (3.325 ns for the registers, 3.025 ns for the RAM pins, at
  the slow corner with placement parasitics); 1,502 hold cells.
- Global route: repairs on placement parasitics took minutes (setup: worst
  -0.957 ns on 491 endpoints after repair, a reset recovery path with the
  test inputs free; hold: 1,220 cells to +0.030 ns). The second slew pass on
  routed parasitics found 164 slew and 128 load misses and added 251
  buffers. The antenna repair put in 339 jumpers and 580 diodes and left no
  violation on the guides. The stage took about 26 minutes by its files'
  times, against about two hours in R17.
- Detailed route: 64 passes in 94 minutes, ending with 5 violations
  (19,653 after the first pass).

Top sign-off
------------

The tile passed (SIGNOFF PASS). The top's checks, against R17:

.. table:: Top sign-off, R17 and R24
   :widths: auto

   ================================  ============================  ============================
   Figure                            R17                           R24
   ================================  ============================  ============================
   Setup, func, slow                 -1.382 ns, 249 endpoints      -1.210 ns, 85 endpoints
   Hold, fast                        -0.242 ns, 4 scan endpoints   -0.026 ns, 2 scan endpoints
   Recovery, slow                    pass                          -0.003 ns, 2 endpoints
   Output hold, fast                 -0.037 ns, 52 of 126          pass
   Port-register skew                0.957 ns against 0.5 ns       pass
   Clock slew, typical               188 ps on 11 pins             187.6 ps on 27 pins
   Slew and load pins, slow          69 and 48                     110 and 64
   Antennas                          379 nets                      102 nets
   Router violations                 0                             6 (2 Metal5 shorts)
   LVS                               pass                          the 2 shorts
   Crossings, structure              fail (unlisted)               pass
   Equiv, rtl                        fail (tile scan_in)           pass
   DRC, wells deck                   1,448 NW.b1                   1,448 NW.b1
   DRC, back-end deck                not finished                  3 M5.b, 1 TM1.b
   ================================  ============================  ============================

IR drop, power, grid, gate simulation, mutants, coverage, bench, corners,
parasitics, constraints and exceptions pass in both.

Two of the top's DRC decks (extra0 and extra4, which the sign-off runs flat
on one thread) had not ended after 73 minutes, when these figures were
written down, as in R17. The top's sign-off therefore has no verdict and no
report.json from R24; every other check of it had ended with the results
above.

The 1,448 NW.b1 markers lie inside the four 2048x64 RAMs and did not change
when every RAM supply line was joined. The kit's 2048x64 GDS passes the same
deck on its own with no marker. In the top's GDS, six of its subcells
(``RM_IHPSG13_1P_CTRL``, ``RM_IHPSG13_1P_COLDEC2``, ``RM_IHPSG13_1P_COLCTRL2``,
``RM_IHPSG13_1P_DLY_MUX`` and two column-driver fills) have children that
the kit's 2048x64 GDS does not have; one of them,
``viagen12_CDNS_7558032930737``, is found in the 256x32 RAM's GDS and in
none of the other files read (the standard cells, the tile, the 256x16,
256x48 and 256x64 RAMs). The stream stage merges the RAMs' GDS files,
which use the same cell names, and one version of each name survives. The GDS stage has to give each RAM's cells
names of their own; that is not done yet.

Own checks
----------

The make's own-check step waits for the top's sign-off, so the own checks
were run in a second invocation in the R24 clone at commit 2beda4b
(``make -k own-layout-checks flat-timing clock-slew tile-scan-sim
slice-scan-sim xcheck``) while the DRC decks ran: utilization fails at both levels
(tile 65.2%, top 27.7%); channels (10.08 um, no cells), the straight tile
links and the absence of TopMetal2 pass; the scan shift passes on all 8
chains of the tile and all 9 of the top, and the tile's isolation run shows
no difference; the flat timing of both levels gives setup -1.453 ns (func,
slow), hold -0.062 ns (fast), core_clk skew 0.810 ns at the slow corner
(from ``err_ram0``'s clock pin to a register in ``u_tile2``) and 0.386 ns at
the fast corner against 0.8 ns, and insertion at most 4.013 ns.

The sum of both levels' IR drop (scripts/ir_total.py) did not run: it reads
the top's report.json. The top's IR check itself passed, with 1.79 mV (VDD)
and 2.15 mV (VSS) of worst drop in its logs, 0.15% and 0.18% of 1.2 V; the
tile's sign-off gave 0.05%.

Next steps
----------

- The GDS stage gives each RAM's cells names of their own before merging,
  and a check compares every macro in the final GDS with its kit GDS.
- Bar ``sg13g2_buf_1`` at the top's global placement, as in the tile.
- The router's misses over the R90 RAMs: fewer or narrower Metal5 supply
  stripes there, or an ECO round on the routed database.
- Incremental routing at the top runs every congestion round again for each
  change; with fewer rounds there, the hold-leftover round could come back.

The setup miss follows chains of ``sg13g2_buf_1`` that the placer's repair
left on high-fanout nets (about 1.0 to 1.6 ns a stage at 170 to 250 fF),
the same cause as the tile's last setup miss before R20; the tile bars that
cell at global placement, the top does not yet. The worst slew and load
misses are on nets that such buffers drive (``place9730``, an
``sg13g2_buf_1``, drives 775 fF at the slow corner). The worst clock-slew
pin, ``_23734_/CLK``, is on the AHB clock's local tree. All six routing
misses lie over the R90 RAMs, where Metal5 now also holds a supply stripe
on every RAM supply line.
