.. ====================================================================
.. r22_revision_layout.rst : layout of revision 1.1 (R74, R75)
.. ====================================================================

#####################################################
R74: revision 1.1 laid out, with the AHB clock's root
#####################################################

Build
=====

R74 was built in a clean clone with an empty build folder. The tile's
files have not changed since 2ff6f54, so its stages were those of R73 and
kept by their stamps. The top was synthesized from the RTL of bcee865
(14,997 cells) and built through its global route at 092ee73. Its detailed
route was stopped once when its session ended and was restarted from the
saved global route at 50f1125. Commit 6a3e8a1 changed the fourth ECO stage
before that stage ran (below). The top ran at 10 threads, beside the
tile's sign-off, hand-off and a trial of the fourth stage at 4 threads.
The detailed routes of the first two passes took 68 and 66 minutes (R73:
24 and 32), and their routers reached 0 violations only after 53 and 64
iterations.

=============  =====  ================================================================
Stage          Ended  Result
=============  =====  ================================================================
clock tree     20:34  setup -0.16 ns (TNS -0.32), hold +0.04 ns, 1,937 hold buffers
global route   20:41  setup 0.00 ns, hold -0.16 ns, no overflow, 33 nets listed as detours
detail route   22:06  0 violations after 58 minutes
first ECO      23:15  extracted -0.538 ns on 2 endpoints, hold -0.053 ns; 329 nets routed again in 68 minutes
second ECO     00:21  extracted -0.540 ns on 2 endpoints, hold +0.0255 ns; 103 nets routed again in 66 minutes
third ECO      00:24  extracted -0.546 ns on 2 endpoints, hold +0.045 ns; 22 nets routed again in 2 minutes
fourth stage   00:37  one fanout clone, 6 buffers, the AHB clock root moved 1,075 um and the input
                      buffer of ``ahb_hresetn`` 675 um to their pins, hold +0.079 ns, no hold cell
=============  =====  ================================================================
=============  =====  ================================================================

Only two endpoints missed setup after the detailed route, the core side's
link reset synchronizer behind ``ahb_hresetn``, as in R73. No clock net
was cloned at the global route, so the branch of ``clk_west3`` that made
R73's flat skew (``clonenet_1_clk_west3``, a copy of the tap buffer made
by the global route's repair) is not in this layout.

The AHB clock's root
====================

The path had 0.62 ns between the 9 ns input delay and the one-period bound
into the core side, and R73's extraction read 1.7 ns of AHB clock latency
at the reference register. The tree builder had put the root buffer
``clkbuf_0_ahb_hclk`` at the centre of its tree, 1,075 um from the pin, so
the chip's ``sg13g2_buf_2`` drove 311 fF of wire at 0.99 ns of slew:

.. code-block:: text

   0.7790    0.7790 ^ ahb_hclk (in)
   0.4242    1.2032 ^ clkbuf_0_ahb_hclk/X (sg13g2_buf_16)
   0.2185    1.4217 ^ clkbuf_2_2_0_ahb_hclk/X (sg13g2_buf_16)
   0.2781    1.6998 ^ clkbuf_4_8__f_ahb_hclk/X (sg13g2_buf_16)

The fourth stage now moves a clock's root buffer that stands more than
ECO_CLOCK_ROOT_MOVE (100 um) from its input port beside the port. Every
AHB register moves by the same delay, and the AHB ports are timed against
the clock's mean arrival, so only the crossing bound sees it. A trial of
the stage on R73's third pass, timed on the stage's own extraction:

==========================================  ================  ===========
Figure                                      R73 (sign-off)    Trial
==========================================  ================  ===========
AHB latency at the reference register       1.704 ns          0.981 ns
``ahb_hresetn`` recovery into the core      -0.0011 ns        +0.72 ns
==========================================  ================  ===========

The trial's hold before its own repair was +0.072 ns.

Sign-off
========

``signoff run signoff/vrx_slice.toml --record`` on R74's final database:

.. code-block:: text

   figures: ... synth_cells=14983 die_area_um2=6.8251e+06 cell_area_um2=4.4734e+05
     wire_length_um=3.4096e+06 power_mw=142.45 setup_slack_ns=0.60556
     hold_slack_ns=0.059896 ...
   SIGNOFF FAIL vrx_slice (not signed off): 24 passed; failed: gatesim,
     crossings, slack, clocks; open: goals

Gatesim (24 of 24 items), crossings and slack passed, and failed only
because their rows still stood in signoff/pending. The recovery path from
``ahb_hresetn`` read +0.606 ns, and the AHB clock's mean arrival at the
slow corner fell from 1.653 ns in R73 to 0.956 ns. The new failure was the
clock slew:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 386.09 ps (at most 150), _26521_/CLK; 1 of 3291 pins over

``_26521_`` is an AHB register at (1438.56, 386.40) um on the leaf net
``clknet_4_10__leaf_ahb_hclk``, whose other five registers stand 170 to
220 um to the west. That net was the one clock net in the detour listing
before the detailed route, with 2,109.6 um of guides on a half-perimeter
of 367.7 um. On the fourth stage's extraction the register's clock pin
read 0.453 ns at the slow corner, and the next worst clock pin 0.140 ns.

The fourth stage now puts a buffer (ECO_CLOCK_SINK_BUFFER,
``sg13g2_buf_4``) beside each register whose clock pin reads more than
ECO_CLOCK_SINK_SLEW (0.16 ns) at the slow corner, and routes both nets
again. R75 ran the fourth stage again on R74's third pass at 2cf4f1a.

R75
===

R75 redid the fourth stage and the final stages in the same clone at
2cf4f1a, from R74's third pass. The stage found one register clock pin
over the limit and buffered it:

.. code-block:: text

   eco_limits: 1 register clock pins over 0.16 ns of slew
   eco_limits: _26521_/CLK buffered beside its register (0.035 ns before)

The slew in that line is read after the insertion, although the text
says "before". The register was chosen on the stage's first reading
(0.453 ns). The 21 changed nets routed to 0 violations in 19 iterations
(39 minutes), one antenna net took a second round, and the hold read
+0.079 ns before the stage's repair, which added no cell. The stage ended
at 02:04, an hour after it started.

``signoff run signoff/vrx_slice.toml --record`` on R75's final database,
after the rows of gatesim, crossings and slack were taken off the pending
list:

.. code-block:: text

   figures: ... synth_cells=14983 die_area_um2=6.8251e+06 cell_area_um2=4.4737e+05
     wire_length_um=3.4067e+06 power_mw=142.43 setup_slack_ns=0.61612
     hold_slack_ns=0.059913 ...
   SIGNOFF OPEN vrx_slice (not signed off): 28 passed; open: goals

=====================================  ==============  ==============  ==============
Figure                                 R73             R74             R75
=====================================  ==============  ==============  ==============
``ahb_hresetn`` recovery, slow         -0.0011 ns      +0.606 ns       +0.616 ns
Register setup, slow                   +0.903 ns       +0.806 ns       +0.786 ns
Hold, fast                             +0.0656 ns      +0.0599 ns      +0.0599 ns
Clock slew, typical                    70.2 ps         386.1 ps        84.4 ps
AHB mean clock arrival, slow           1.653 ns        0.956 ns        0.951 ns
IR drop, VDD                           0.309%          0.350%          0.317%
Flat core clock skew, slow             1.225 ns        0.592 ns        0.592 ns
Flat setup, slow                       -0.001 ns       +0.092 ns       +0.092 ns
=====================================  ==============  ==============  ==============

The own checks on R75: scan shift of both levels (8 and 9 chains), the
four-state check, the RAM fan-in check, the tile links and channels, the
TopMetal2 and macro-cell checks, flat timing and the IR sum (0.364% VDD,
0.151% VSS) pass. The top's utilization, 22.7% placed, stays on the
pending list with the die-area goal. The mutant draw of bcee865 leaves the
same three survivors, numbered 14, 103 and 105. The strict antenna deck
was not run on R75.

The tile's sign-off at the same commit in the same clone gave SIGNOFF PASS
with 27 checks passed and the lock comparison not applicable, with
release 1.0's figures (setup +0.09247 ns, hold +0.017938 ns), so
runs/signoff.csv is unchanged for ``vrx_tile``. The hand-off views of both
levels were written from these runs (``make handoff``), and ``make
view-check`` passed on them (23 checks, 0 failed). The top's sources.txt
records the verdict SIGNOFF OPEN.



