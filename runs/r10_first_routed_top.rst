.. ====================================================================
.. r10_first_routed_top.rst : first routed top and its sign-off
.. ====================================================================

###########################################
R17 and R18: first routed top
###########################################

``make -k signoff`` ran in a fresh clone with 8 threads. The clone began
empty at commit 0f77411 and was brought forward to commit 76d8d93. Each
stage was kept or redone by the content of its inputs. The tile's views came
out byte for byte the same every time its routed stages were redone, so the
top was built on one set of views.

Top route
=========

With the floorplan of R15, the flow's global route ended with 382 congested
gcells after 100 rounds (GRT-0116), and with 78 after 30 rounds at the smaller
layer adjustments. Those gcells lie in one column along the Metal3 blockage
of each R90 RAM near its pin edge, where one or two tracks are missing. The
top's global route now stops after 30 rounds and leaves them to the detailed
router, which reached zero violations in 25 passes and 16 minutes:

::

   [INFO DRT-0199]   Number of violations = 14198.
   [INFO DRT-0199]   Number of violations = 646.
   [INFO DRT-0199]   Number of violations = 172.
   [INFO DRT-0199]   Number of violations = 0.

The antenna repair at global route stops on a congested gcell (GRT-0232),
and the repair after detailed routing re-routed the whole top: its first
round, which added 575 diodes, still had 923 violations after five passes and
25 minutes. That round was stopped, and the top is now routed once with no
antenna round, which leaves 379 nets over the antenna ratio to sign-off. The
tile-edge diodes (885) go in before routing.

Sign-off
========

The tile's sign-off is unchanged from R13: OPEN with setup at -0.294 ns as
its only miss. The top's first sign-off ended FAIL, because none of its
misses were on the pending list yet. They are listed now, each with its
cause. The table gives the main figures.

.. table:: Top sign-off, R17
   :widths: auto

   ================================  ==============================================
   Figure                            R17
   ================================  ==============================================
   Setup, func, slow                 -1.382 ns, 249 of 11,227 endpoints
   Hold, func, fast                  -0.242 ns, 4 scan endpoints
   Output hold, fast                 -0.037 ns, 52 of 126 outputs
   Port-register skew, slow          0.957 ns against 0.5 ns
   Slew and capacitance, slow        69 and 48 pins over
   Antennas                          379 nets over the ratio
   Routing, IR drop, power, grid     pass (IR 0.14% VDD, 0.18% VSS)
   DRC and LVS                       LVS pass; 1,448 NW.b1 (wells), rest open
   Cell area                         430,523 um2, 26.5% of the free core
   ================================  ==============================================

Two causes carry most of the timing misses. The top's own registers are
clocked 3.3 ns after the clock port, to match a tile's insertion, so an
input path needs more than 3.3 ns of delay at the fast corner and may take
only about 6 ns at the slow one, and the hold cells on the sample inputs
broke setup. The port registers need a tap of their own, early on the trunk.
The RAM clock taps stand in the north margin, and each south RAM's tap drove
up to 1 mm of wire, which gave its clock pin up to 2.7 ns of slew at global
route and the RAM's hold time with it.

R18 moved every RAM tap to its clock pin and fed it from the spine by a
buffer every 300 um (commit after 76d8d93). At global route the RAM clock
pins left the slew report, setup met, and the worst hold became -1.24 ns on
a scan path, against -1.96 ns at ``bits_ram``. R18 did not go past global
route.

Own checks
==========

The own layout checks ran on the final layouts: the channels, the straight
tile links and the absence of TopMetal2 pass, and utilization fails at both
levels (tile 64.5%, top 26.5%). The scan shift passes through all 8 tile
chains and all 9 top chains, and the tile's isolation run shows no
difference. The flat timing of both levels (the tile
in all six places, both modes, both corners) gives setup -1.480 ns at the
slow corner, hold -0.272 ns at the fast corner, and a core_clk skew of
1.659 ns (slow) and 1.047 ns (fast) against 0.8 ns, from the RAMs' early
clock pins to the late port registers. The largest insertion delay is
4.526 ns, within 4.6 ns.
