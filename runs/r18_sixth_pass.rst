.. ====================================================================
.. r18_sixth_pass.rst : third ECO pass (R44) and the one-row-pad grid (R45)
.. ====================================================================

######################################################################
R44 and R45: a third ECO pass, and the one-row-pad grid over the RAMs
######################################################################

R43's top reached sign-off with routing, DRC, LVS, setup and hold passing
(runs/r17_fifth_pass.rst). Three classes stayed open at the layout: four
antenna nets that its second ECO pass had routed again, 26 pins over the
slew limit and 8 over the capacitance limit on long routes over the RAM
strip, and the die-area goal. R44 continues R43 with a third ECO pass. R45
changes the grid over the turned coefficient RAMs and the ECO stage, and
runs the top again from synthesis.

R44: a third ECO pass
=====================

Commit 0ba4539 adds the stage ``5_6_eco3`` (flow/vrx_slice/eco3.cfg): the
ECO stage once more on the second pass's database, with up to two bounded
diode rounds, the second pass's router report naming the leftovers. R44 is
``make NUM_CORES=8 slice-eco3`` and then ``make -k -j2 NUM_CORES=6 signoff``
in a clone at 0ba4539 whose build folder was a copy of R43's; the content
stamps kept every stage of R43 up to the second ECO pass, so R44 ran the
third pass, the final stage, both sign-offs and the own checks.

.. code-block:: text

   eco: extracted, setup: worst 0.2168 ns, 0 endpoints short
   eco: extracted, hold: worst 0.0810 ns, 0 endpoints short
   [INFO ANT-0002] Found 4 net violations.
   [INFO RSZ-0034] Found 53 slew violations.
   [INFO RSZ-0036] Found 78 capacitance violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO GRT-0015] Inserted 11 diodes.
   eco: 9 nets to route again
   eco: round 1, 0 router violations
   [INFO ANT-0002] Found 0 net violations.
   eco: saved at 619 s

The router began with 236 violations on the nine nets and ended clean
after 32 passes. Sign-off of the result:

.. code-block:: text

   SIGNOFF FAIL vrx_slice (not signed off): 18 passed; failed: routing,
   antenna, drc, lvs, slack, record; open: bench, coverage, mutants,
   gatesim, electrical, goals

routing, antenna, DRC, LVS and slack fail only because their pending rows
no longer fail: 0 router violations, 0 nets over the antenna ratio, 0 DRC
markers, LVS clean, setup +0.426 ns at the slow corner (recovery +0.216
ns), hold +0.081 ns at the fast corner in both modes. electrical is
unchanged from R43: 26 slew pins (worst 5.436 ns at ``_18693_/A0``) and 7
capacitance pins (worst 618.6 fF at ``place8346/X``). The own checks gave
R43's flat timing (setup +0.101 ns, hold +0.036 ns, skew 0.608 ns) and
fail only on the top's utilization (22.1% placed).

Why the slew misses stay
------------------------

The ECO stage's ``repair_design`` runs after ``global_route
-start_incremental`` with the extraction read as SPEF, and warns
``EST-0027 no estimated parasitics. Using wire load models``: it finds the
violations on the extracted nets but models the nets that it would buffer
with wire loads, so it sees nothing to fix and leaves the long routes as
they are. The worst, ``net10416``, runs 1,700 um from a ``sg13g2_buf_8``
in the south channel at x = 1,280 um to ``_18693_/A0`` east of
``cof_ram3``. A trial that gave ``repair_design`` the global route's
parasitics instead stopped on a net whose diode the antenna repair had
added after the guides were made (RSZ-0074, "found route to 7 pins,
expected 8").

The fix (commit b28ac48, flow/eco.tcl): after the usual repair, the nets
with a pin over the slew or capacitance limit on the extraction are read
from ``report_check_types -violators``, every other net is held with
``dont_touch``, and ``repair_design -max_wire_length 700`` splits those
nets alone (``ECO_MAX_WIRE_LENGTH`` in flow/vrx_slice/eco.cfg). A trial of
this pass on R44's final database found 15 such nets and inserted 19
buffers in 14 of them; its detailed route of the 32 changed nets was
stopped unfinished (52 violations after 6 passes) to free the cores for
R45, so the trial gives no sign-off figure.

R45: the one-row-pad grid on the outline that routes
=====================================================

Over a turned coefficient RAM Metal5 is the only east-west layer. R25 to
R44 laid a pair of 2.2 um Metal5 stripes along the RAM's supply lines every
11.24 um, which leaves about 921 of 1,868 straight tracks, and every router
violation of R43 lay there. Commit 0fdd76f joins the RAM's Metal4 supply
lines to the TopMetal1 straps directly, through via stacks whose Metal5 pad
is one cut row tall and moved onto a Metal5 track (flow/vrx_slice/pdn.tcl,
flow/vrx_slice/capture.py: 4,080 stacks moved, 1,020 a RAM), the scheme of
the floorplan candidates R35 to R37 (DR-14), now on R43's outline. The
outline, channels, pins and every other setting are R43's.

R45 ran from synthesis in a clone of its own: first to the global route at
6 threads, at an intermediate commit whose flow files equal 0fdd76f's (the
stages' stamps compare content), then the detailed route at 6 threads, and
from the first ECO pass on ``make -k -j2 NUM_CORES=8 signoff`` at
0fdd76f. The tile's stages were not run again: the clone began with a copy
of R43's tile build, whose stamps matched.

Global route
------------

No overflow: the stage wrote no congestion report (R43: congested, with
``ALLOW_CONGESTION``). The estimate after its repairs: setup 0.00 ns (R43:
-0.85 ns), hold -0.21 ns, worst slew 2.78 ns (R43: 7.31 ns). The antenna
repair added 407, 64 and 12 diodes in its three rounds (R43: 898, 166 and
15) and left no net over the ratio on the guides.

Detailed route
--------------

.. code-block:: text

   R45:  iterations 0 to 22, violations after the 3rd 1,650, after the 22nd 0
         46 min 16 s of routing at 6 threads; 53 antenna nets after it
   R43:  64 iterations, 10 violations left, 2 h 33 min at 8 threads

ECO passes
----------

The first pass's extraction of the detailed route:

.. code-block:: text

   eco: extracted, setup: worst 0.2698 ns, 0 endpoints short
   eco: extracted, hold: worst -0.0396 ns, 3 endpoints short
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0038] Inserted 35 buffers in 84 nets.
   eco: 3 nets with a pin over the slew or capacitance limit
   [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 64 hold buffers.
   eco: 252 nets to route again

(R43's first pass began at setup -0.539 ns on 161 endpoints.)

The first pass's route of its 252 nets ended clean after 18 passes; the
pass took 1,091 s. The antenna check then found 61 nets over the ratio
(the first pass adds no diodes). The second pass found the extraction at
setup +0.270 ns and hold +0.080 ns with no endpoint short, split one more
long net, added 78 diodes and routed 65 nets clean in 19 passes (1,250 s),
leaving 19 antenna nets. The third pass added 31 diodes in its first round
(9 nets left) and 9 in its second, and ended with one net over the ratio:
``net10641``, cumulative Metal5 ratio 212.78 against 200 at
``place10641/A`` (910 s).

Sign-off
--------

``signoff run signoff/vrx_slice.toml`` on R45's final top, 26 minutes:

.. code-block:: text

   SIGNOFF FAIL vrx_slice (not signed off): 17 passed; failed: routing,
   drc, lvs, slack, clocks, electrical, record; open: bench, coverage,
   mutants, gatesim, antenna, goals

routing, DRC, LVS, slack and electrical fail only because their pending
rows no longer fail: 0 router violations, 0 DRC markers, LVS clean, setup
+0.269 ns (recovery +0.233 ns) at the slow corner, hold +0.068 ns at the
fast corner, and no pin over the slew, capacitance or fanout limits at any
corner. Two classes fail:

- clocks: 9 clock pins over the 150 ps slew limit at the typical corner,
  worst 205.11 ps at ``_23365_/CLK``. The leaf net
  ``clknet_5_2__leaf_u_host.u_regs.access_clk`` runs from its buffer at
  (1,430.9, 310.8) um, in the channel east of ``cof_ram1``, to five
  registers in the south channel 355 um away. The tree builder placed the
  buffer there in R43 too (its clock stage is the same), where the net
  routed in 490 um and read 90 ps; in R45 it routed in 1,283 um, 680 of
  them on Metal5. Two leaves of ``access_clk`` stand over 200 um from their
  registers (355 and 280 um), the next 148 um.
- antenna: ``net10641`` as above.

Other figures: wire 3,325,353 um (R43: 4,045,129), 176,209 vias, cell area
436,697 um2, power 141.8 mW at the typical corner over the workload's
bands, static IR drop 0.255% on VDD and 0.124% on VSS with the one-row
pads (R43: 0.252% and 0.129%), core-clock port skew 0.228 ns.

Flat timing of R45 (``make flat-timing`` in its own checks):

.. code-block:: text

   Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS     Min     Max    Skew   Sinks
   func   slow        0.101      0.000      0.198      0.000   2.675   3.650   0.660   12088
   func   fast        1.513      0.000      0.036      0.000   1.158   1.663   0.365   12088
   shift  slow       15.701      0.000      0.198      0.000   2.675   3.650   0.660   12648
   shift  fast       18.955      0.000      0.036      0.000   1.158   1.663   0.365   12648
   Result: PASS

R46: R45's route with the clock-leaf rule
=========================================

Commit aff83d8 adds two things to the ECO stage: a leaf clock buffer that
drives only standard-cell registers and stands over 200 um (along x plus y)
from their centre is moved there and routed again as a changed cell
(``ECO_CLOCK_LEAF_DISTANCE``); and the third pass may take four bounded
diode rounds. R46 is ``make -k -j2 NUM_CORES=8 signoff`` at aff83d8 in a
clone whose build folder was a copy of R45's through the detailed route (the
content stamps kept it), so R46 shares R45's synthesis, placement, clock
tree, global and detailed route, and ran the three ECO passes, the final
stage, both sign-offs, the own checks, the record run and ``make handoff``.

.. table:: Stages of R46 (clock times of the stage's end; the run began at 12:09)
   :widths: auto

   ======================  ========  ================================================================
   Stage                   Ended     Result
   ======================  ========  ================================================================
   ECO, first pass         12:29     Leaves ``clkbuf_5_0`` and ``clkbuf_5_2`` of ``access_clk`` moved
                                     280 and 355 um; 255 nets routed clean; 63 antenna nets
   ECO, second pass        12:44     81 diodes, 65 nets routed clean; 19 antenna nets
   ECO, third pass         13:10     38, 5 and 6 diodes in three rounds; 0 antenna nets
   Final and GDS           13:11
   Top sign-off            13:27     SIGNOFF FAIL, see below
   Own checks              13:37     All pass but the top's utilization (pending)
   ======================  ========  ================================================================

Sign-off, with the pending list of aff83d8:

.. code-block:: text

   SIGNOFF FAIL vrx_slice (not signed off): 17 passed; failed: routing,
   antenna, drc, lvs, slack, clocks, electrical, record; open: bench,
   coverage, mutants, gatesim, goals

routing, antenna, DRC, LVS, slack and electrical fail only because their
pending rows no longer fail, and record because runs/signoff.csv held R25's
figures; both were updated from this run. The figures: setup +0.329 ns at
the slow corner (recovery +0.233 ns), hold +0.064 ns at the fast corner in
both modes, 0 router violations, 0 antenna nets, 0 DRC markers, LVS clean,
no pin over the slew, capacitance or fanout limits, static IR drop 0.263%
on VDD and 0.124% on VSS, power 141.8 mW at the typical corner over the
workload's bands (111.2 mW of it in the RAMs), 3,322,867 um of wire,
176,359 vias, 23,657 cells and 436,811 um2 of cells at the top.

The clock class fails: 4 pins over the 150 ps slew limit at the typical
corner, worst 193.32 ps at ``_23686_/CLK``, on the leaf
``clknet_5_3__leaf_u_host.u_regs.access_clk``. Its buffer stands 355 um
from its four registers, and the tree builder hung a dummy load (an
``sg13g2_inv_1`` with no output net) on the same leaf, so the new rule, which
asked for registers alone, left it where it was (R45's worst leaf,
``clkbuf_5_2``, had no dummy load and was moved).

Own checks: flat timing passes (setup +0.101 ns, hold +0.036 ns, core-clock
skew 0.661 ns at the slow corner and 0.365 ns at the fast, insertion at most
3.650 ns); IR sum 0.310% on VDD and 0.175% on VSS against 3%; scan shift
of all nine chains and the isolation runs pass; the four-state reset check
passes; the top's utilization is 22.1% placed and 27.1% at sign-off against
52 +- 2 (pending). ``make handoff`` and ``make view-check`` on R46: both
levels' views written, the view check passes (the top: 373 signal pins with
both antenna areas, and the tile's LEF pins met by the top's wires on 7,408
pins of six tiles).

``signoff run signoff/vrx_slice.toml --release`` on R46, with the pending
list updated from R46, refuses:

.. code-block:: text

   SIGNOFF FAIL vrx_slice (not signed off): 24 passed; failed: bench,
   coverage, mutants, gatesim, clocks, goals

A first release run, started with aff83d8's pending list, also failed the
checks whose pending rows no longer fail (routing, antenna, DRC, LVS, slack,
electrical).

R47: a fourth ECO pass on R46 (trial)
=====================================

Commit a7c3b6b lets the clock-leaf rule move a leaf with dummy loads as
well, moving the dummies with it. As a trial it ran as a fourth ECO pass on
R46's ``5_6_eco3.odb`` (flow/eco.tcl by hand, 4 threads, with an own
settings file that named the pass ``eco4``), then the final stage, and
``signoff run --only clocks,electrical,slack,antenna,routing``:

.. code-block:: text

   eco: extracted, setup: worst 0.2724 ns, 0 endpoints short
   eco: extracted, hold: worst 0.0644 ns, 0 endpoints short
   eco: clock leaf clkbuf_5_1__f_u_host.u_regs.access_clk moved 269.7 um to its 4 registers, with 1 dummy loads
   eco: clock leaf clkbuf_5_3__f_u_host.u_regs.access_clk moved 355.2 um to its 4 registers, with 1 dummy loads
   eco: 11 nets to route again
   eco: round 1, 0 router violations
   [INFO ANT-0002] Found 0 net violations.

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row vrx_slice:clocks: remove the row

Clock slew is then at most 53.2 ps at the typical corner (R46: 193.32 ps),
the AHB clock's port skew 0.125 ns, setup +0.328 ns and hold +0.064 ns.
DRC, LVS and the other checks were not run on the trial, and no run of
commit a7c3b6b has gone through ``make signoff``, so the clock row stays
in signoff/pending with R46's figure.

R48: the head's ECO stage on R45's route
========================================

R48 is ``make -k -j2 NUM_CORES=8 signoff`` at commit 9d222b1 (whose flow
equals a7c3b6b's) in a clone whose build folder held R45's stages through
the detailed route, begun at 13:44. Its first ECO pass moved all four far
leaves of ``access_clk``:

.. code-block:: text

   eco: clock leaf clkbuf_5_0__f_u_host.u_regs.access_clk moved 280.4 um to its 5 registers, with 0 dummy loads
   eco: clock leaf clkbuf_5_1__f_u_host.u_regs.access_clk moved 269.7 um to its 4 registers, with 1 dummy loads
   eco: clock leaf clkbuf_5_2__f_u_host.u_regs.access_clk moved 355.3 um to its 5 registers, with 0 dummy loads
   eco: clock leaf clkbuf_5_3__f_u_host.u_regs.access_clk moved 355.2 um to its 4 registers, with 1 dummy loads

and routed 257 nets clean (1,321 s, 63 antenna nets). The second pass added
79 diodes and routed clean (1,040 s, 11 antenna nets left); the third added
25 diodes in its first round (3 nets left) and 3 in its second, after
whose reroute 5 nets were over the ratio; it began its third round at
14:49. The session ended before the pass, the final stage and the sign-off
finished, which stops the run: R48 has no sign-off figure, and the top's
figures stay R46's.

What the records point to next
==============================

- A ``make signoff`` from an empty build folder at the head, which runs the
  clock-leaf rule with dummy loads in the first ECO pass: it should close
  the clock class, and it gives the top's figures from one clean build.
- With the one-row pads the detailed route takes 46 minutes and the ECO
  passes about an hour, so a smaller outline toward the die-area goal can
  be judged at the detailed route in one session.
- The bench run ``reset_alone`` (9 wait states against 8) is unchanged; the
  checks that it holds (bench, gatesim, coverage, mutants) stay open.
