.. ====================================================================
.. r21_reset_edge_clear.rst : the edge-timed clear of the RAM clients (R73)
.. ====================================================================

#########################################################################
R73: the RAM clients cleared at a clock edge, laid out from a clean build
#########################################################################

Cause
=====

The pin registers of the eight RAMs had no asynchronous reset, but every
register behind them did: the arbiters' capture registers, the update
engine's deltas and controls, the accumulator's stages, the feeders'
requests, ``host_req`` and ``host_pending``. A core reset asserted a few
hundred picoseconds before an edge could clear some of them before the edge
and the pin registers' synchronous clear only after it, so a RAM could take
a whole write of a wrong word (the engine's saturate(0, 0), or word 0).
RTL simulation applies the reset to every register at the same instant, so
no bench run showed it.

The check
=========

``make ram-fanin`` (scripts/ram_fanin/ram_fanin.py) reads the top's
synthesis netlist, finds the register behind each address, data, mask and
enable pin of every RAM, and lists every register with a live asynchronous
clear or set in their fan-in through gates. On the netlist of 2ff6f54 it
failed:

.. code-block:: text

   ram_fanin: build/vrx_slice/1_synth.v: 8 RAM macros, 964 pin registers
     source acc_mask[120] (_24446_)
     source bits_address[0] (_23272_)
     source cof_capture[168] (_22457_)
     ...
   ram_fanin: FAIL, 18094 faults from 420 sources

The 420 sources were 228 capture register bits, 105 accumulator registers
(three of them named after the arbiters' ``first_write``), 60 update
engine registers (19 named after the arbiters' ``update_address``), 24
feeder registers, ``host_req``, ``host_pending`` and the reset
synchronizer's second stage, which fed the enables' synchronous clear.

The mend
========

At 29fa24f the top's synchronizer (vrx_reset_sync_edge) added
``core_rst_edge_n``, a register on its first stage without an asynchronous
clear, which released with the second stage and asserted at the first edge
after the reset. The front end, the feeders, the accumulator, the update
engine, the arbiters, the register file, the core side of the handshake and
the host access registers cleared synchronously from it, and the capture
registers lost their reset. The strip plan's patch was written again over
the mended RTL with the same change. R73 was laid out from this RTL, and
its sign-off found two faults of it (below), mended at bcee865.

=========================================  ====================  ====================
Figure                                     2ff6f54               29fa24f
=========================================  ====================  ====================
``make ram-fanin``                         FAIL, 420 sources     PASS
Top bench (16 runs)                        16 of 16              16 of 16
Band, latency                              1,536, 47             1,536, 47
Mutants, all and control                   96.7%, 90%            96.7%, 90%
Four-state check                           PASS                  PASS
Strip plan bench, ``ram-fanin``            16 of 16, not run     16 of 16, PASS (825)
Top cells at synthesis                     14,042                15,336
=========================================  ====================  ====================

The shift-mode constraints keep their hold exception on ``core_rst_n`` and
the tile's ``rst_n``, now with the rule that it rests on: with
``test_mode`` at 1 the tester changes the reset only while both clocks are
stopped (integration notes, section 6).

The layout
==========

R73 was built in a clean clone with an empty build folder. The tile was
built at 2ff6f54, whose tile files are those of the later commits, and the
top from 29fa24f on: the commits pulled into the clone before each stage
changed documents, checks, the record and, before the fourth ECO stage, that
stage (dd54edc). The tile ran at 8 threads, the top at 10.

The tile
--------

The tile's stages gave release 1.0's figures, so runs/signoff.csv equals
the file at 577edd0 for ``vrx_tile``. ``signoff run
signoff/vrx_tile.toml --record`` and then ``make tile-signoff`` gave:

.. code-block:: text

   figures: bench_hop_cycles=5 synth_cells=15059 die_area_um2=4.7088e+05
     cell_area_um2=3.0056e+05 wire_length_um=9.8387e+05 power_mw=13.233
     setup_slack_ns=0.09247 hold_slack_ns=0.017938 ...
   SIGNOFF PASS vrx_tile: 28 passed; not applicable: lock, frozen, macros,
     rebuilt, levels, faults

The top
-------

The table gives each stage with the time it ended.

=============  =====  ================================================================
Stage          Ended  Result
=============  =====  ================================================================
synthesis      16:33  15,336 cells (14,042 in R54)
clock tree     16:55  setup -0.21 ns (TNS -0.42), hold +0.04 ns, 1,897 hold buffers
global route   17:00  setup -1.81 ns (TNS -3.55), hold -0.23 ns, no overflow
detail route   17:44  0 violations, 37 nets listed as detours
first ECO      18:08  extracted -5.84 ns on 55 endpoints; 5 weak drivers buffered
second ECO     18:40  extracted -0.188 ns on 2 endpoints, hold +0.063 ns
third ECO      19:35  extracted -0.188 ns on 2 endpoints, hold +0.054 ns
fourth stage   19:52  one fanout clone, 5 buffers, the input buffer of ``ahb_hresetn``
                      moved 683 um to its pin, no hold cell
=============  =====  ================================================================

The global route's worst path ended in one ``sg13g2_nand4_1`` driving
162 fF over three wire buffers (slew 2.88 ns), which the first pass's
weak-driver step buffered. The two endpoints left after it are the core
side's link reset synchronizer, reached from ``ahb_hresetn``:

.. code-block:: text

   9.000   10.625 ^ input external delay
   0.255   10.880 ^ ahb_hresetn (in)
   0.225   11.105 ^ input4098/X (sg13g2_buf_16)
   0.102   11.207 v _23972_/Y (sg13g2_nand2_2)
   0.084   11.292 ^ _23973_/Y (sg13g2_inv_4)
           11.294   data arrival time
  11.322   11.322   max_delay
  -0.216   11.106   library recovery time
           -0.188   slack (VIOLATED)

The input buffer stood at (683.04, 609.42) um beside its loads, so the
chip's ``sg13g2_buf_2`` drove the whole 683 um of wire. The fourth stage
now moves such a buffer to its pin (ECO_PORT_BUFFER_MOVE); with estimated
wires the path went from -0.234 ns to +0.088 ns, and on the extraction
it ended at -0.0011 ns.

Sign-off
--------

``signoff run signoff/vrx_slice.toml --record`` on the final database:

.. code-block:: text

   figures: ... synth_cells=15322 die_area_um2=6.8251e+06 cell_area_um2=4.5443e+05
     wire_length_um=3.4037e+06 power_mw=142.76 setup_slack_ns=-0.001117
     hold_slack_ns=0.0656 ...
   SIGNOFF FAIL vrx_slice (not signed off): 25 passed; failed: gatesim,
     crossings, slack; open: goals; not applicable: lock, frozen, rebuilt,
     faults, record

The three failures:

- slack: recovery -0.001117 ns at the slow corner on the path above. Setup
  is +0.903 ns, hold +0.0656 ns at the fast corner, shift setup +18.25 ns.
- crossings: ``u_reset_sync.stage1`` fed both ``stage2`` and the new
  edge-timed copy, and a reset synchronizer's first stage must feed its
  second stage alone.
- gatesim: every item failed from its first random start (seed 1), never
  from seeds 2 and 3 or all ones. Tile 1's schedule assertion fired at
  6 ns, the first edge. The front end, cleared only at the second edge,
  put a random sample valid on the tile's input, and the simulated tile,
  whose reset acts at its first edge, had not yet disabled the assertion.
  Before the mend the front end's asynchronous clear held the sample valid
  at 0 from the start.

Bench, coverage, mutants (96.7% and 90%, survivors 13, 103 and 105),
equivalence, DRC, LVS, antennas, electrical (worst load 283 fF of 300),
clocks (slew 70.2 ps), IR drop (0.309% VDD, 0.105% VSS) and power passed.

The own checks: scan shift of both levels, the four-state check, the RAM
fan-in check, the tile links and channels, the IR sum (0.356% VDD) and the
macro cells passed. The top's utilization (23.0% placed) is on the pending
list. Flat timing failed:

.. code-block:: text

   Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS     Min     Max    Skew   Sinks
   func   slow       -0.001     -0.002      0.142      0.000   2.120   3.629   1.225   12089
   func   fast        1.354      0.000      0.028      0.000   0.984   1.617   0.505   12089

The skew runs from ``u_aligner.mode6[51]`` at the east end, on a cloned
branch of ``clk_west3``, to a register of ``u_tile2``. R54 had 0.727 ns.
The cause was not traced further in this run.

After R73
=========

Commit bcee865 mends the two RTL faults. The edge-timed copy samples the
second stage, so it asserts at the first edge after the second stage
clears and releases one edge later, and the RAM clients start at the
fourth edge after the release. The front end goes back to the
asynchronous reset, two stages from the pin registers. Probes in a scratch
build, with the floorplanned top standing in for the final database, gave
crossings 7 of 7 and gatesim 24 of 24. The top bench (16 of 16, band 1,536,
latency 47), coverage, ``make ram-fanin`` and the strip plan's bench pass
on it. It is not laid out, and R73's slack and skew misses were not worked
on with it.

R74, the top at bcee865, was started in R73's clone at 20:23, with the
tile's stages kept by their stamps (R73's top databases were copied aside
first). Synthesis gave 14,997 cells, 339 fewer than R73, since the front
end's synchronous clear is gone. The tree stage read setup -0.16 ns (TNS
-0.32 ns) and hold +0.04 ns with 1,937 hold cells, and the global route
setup 0.00 ns and hold -0.16 ns, with no congestion report and 33 nets
listed as detours. The rest of R74 is in r22_revision_layout.rst.

