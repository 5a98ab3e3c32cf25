.. ====================================================================
.. r23_link_reset_layout.rst : the handshake's link reset at a clock edge (R76, R77)
.. ====================================================================

##########################################################################
R76, R77: the handshake's core side cleared at a clock edge, laid out once
##########################################################################

Cause
=====

The core side of the register handshake compared two registers that the
link reset cleared asynchronously, the request synchronizer's output
``request_seen`` and ``ack_toggle``, and ``access`` took the comparison at
every ``core_clk`` edge, although only the core reset cleared it. When
``ahb_hresetn`` fell just before an edge, the two clears could arrive on
either side of the edge, ``access`` took the mismatch as a request, and
``reg_write`` performed the last register write again from the held
request address, direction and data. RTL simulation clears every register
at one instant, so no bench run showed it.

The check
=========

``make link-skew`` (scripts/link_skew/link_skew.py with
tb/vrx_slice_link_skew_tb.v) simulates the top's synthesis netlist with
Icarus Verilog. It gives each register whose reset pin is driven by the
core-side link reset a delay 30 ps apart, in both orders, writes
``MEM_ADDR`` = 0x7005, ``MEM_WDATA0`` = 0xAAAA5555 and ``MEM_CMD`` = 3
after an odd number of transfers, drops ``ahb_hresetn`` 10 ps before a
``core_clk`` edge, and reads back ``MEM_ADDR`` and words 5 and 6 of
``bits_ram`` after the release. On the netlist of b73e7e7 (release 1.1's
RTL) it fails in the forward order:

.. code-block:: text

   order forward
     _26568_    \u_host.ack_toggle                                            0
     _26571_    \u_host.core_ready                                           30
     _26567_    \u_host.u_target.request_seen                                60
     _25341_    \u_host.u_target.u_request_sync.stage1                       90
     MEM_ADDR   00007007   00007006   OKAY
     word 6     aaaa5555   22222222   OKAY
     FAIL  forward: the last register write was repeated (MEM_CMD = 3 again, on word 6)
   link_skew: FAIL (forward 3 problems, 50 s)

Its self-test (``make link-skew-selftest``) gives the mended netlist's
``ack_toggle`` and ``request_seen`` their asynchronous clears again
(tests/cases/link_skew/) and is rejected in both cases.

The mend
========

At 7fdc81d the core-side link reset synchronizer is a vrx_reset_sync_edge,
whose second output ``core_link_edge_n`` asserts at the first
``core_clk`` edge after the link reset is seen. The request synchronizer
(vrx_bit_sync_clear), ``ack_toggle`` and ``access`` clear synchronously
from it, so the pair changes only at edges and together, and no request is
taken at or after that edge. ``core_ready`` keeps its asynchronous clear,
so the slave answers ERROR at once. The slave side reads its cleared
registers only through decision copies and is unchanged (specification,
section 11.3). The strip plan's patch does not touch these registers and
was written again over the mended file at 571353f.

On the mended netlist only ``core_ready`` takes the asynchronous link
reset, and both orders pass with ``MEM_ADDR`` = 0x7006 and word 6 =
0x22222222. The locked top bench passes (16 of 16), the mutant draw leaves
the survivors 14, 103 and 105 as before, and crossings and structure pass
on the new synthesis (7 of 7 each).

R76: the layout
===============

R76 was built in a clean clone at 5d85764 (RTL and flow of 7fdc81d for the
top) at 12 threads, with the tile's stages kept by their stamps. The top
was synthesized from the mended RTL (15,086 cells, 3,284 flops).

=============  =====  ================================================================
Stage          Ended  Result
=============  =====  ================================================================
clock tree     06:39  setup -0.23 ns (TNS -0.46), hold +0.04 ns, 1,885 hold buffers
global route   06:46  setup 0.00 ns, hold -0.26 ns, no overflow, 37 nets listed as detours
detail route   07:22  0 violations after 36 minutes
first ECO      08:08  extracted -0.771 ns on 2 endpoints (``ahb_hresetn`` into the core-side
                      link reset synchronizer), hold -0.128 ns; 191 hold buffers; 46 minutes
second ECO     08:22  extracted -0.622 ns on 2 endpoints, hold +0.063 ns; 68 nets routed again
third ECO      08:33  extracted -0.622 ns, hold +0.079 ns; 0 violations in 11 minutes
fourth stage   08:39  4 buffers, the AHB clock root and the input buffer of ``ahb_hresetn``
                      moved to their pins, hold +0.0547 ns before its repair, no hold cell
=============  =====  ================================================================

``signoff run signoff/vrx_slice.toml`` on R76's final database:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 108 s
         fail hold/func/fast_1p32V_m40C: -0.01893 ns (at least 0), ahb_hwdata[30] to _26568_/D; 1 of 11220 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.01893 ns (at least 0), ahb_hwdata[30] to _26568_/D; 1 of 11220 endpoints miss
   FAIL  record       18 of 19 items passed, 0 s
   SIGNOFF FAIL vrx_slice (not signed off): 27 passed; failed: slack, record; open: goals

Setup read +0.520 ns. The record check failed on the new count of excepted
endpoints (2,388 against 2,400 for release 1.1).

The hold miss
=============

The AHB ports' budgets are timed from the register nearest the AHB clock's
mean arrival (``at_mean_arrival``). Sign-off chose ``_26550_``, whose clock
arrives at 0.531 ns at the fast corner; ``_26568_`` (the AHB side's write
data register ``u_host.reg_wdata[30]``) is clocked at 0.821 ns through the leaf buffer
``clkbuf_4_15__f_ahb_hclk``. The fourth stage had read the SDC before its
extraction, so its ``at_mean_arrival`` chose on latencies without wires
and took ``_25542_``, clocked 0.22 ns later than ``_26550_``. A session on
the stage's own database and extraction gave the same path -0.0189 ns with
the SDC read after the parasitics and +0.1265 ns with it read before them.
From 2ddc6d7 the fourth stage reads the SDC after its extraction and logs
whether the nearest register moved before its hold repair.

The first three ECO passes (flow/eco.tcl) and the final report
(flow/final.tcl) still read the SDC before their parasitics, so their port
budgets are judged against a register chosen without wires. Both files are
inputs of the tile's stages, so a change would rebuild the tile and then the
top; it was not made. The fourth stage is the last repair and now reads as
sign-off does.

R77: the fourth stage again
===========================

R77 ran the fourth stage and the final stages again in the same clone at
c7c1a4e, from R76's third pass. The stage read ``ahb_hresetn`` at -0.391
ns before moving its input buffer (R76: -0.622 ns), and after the limit
edits:

.. code-block:: text

   eco_limits: port budgets of core_clk still from _24015_/CLK
   eco_limits: port budgets of ahb_clk still from _26550_/CLK
   eco_limits: hold before the repair -0.0189 ns
   eco_limits: hold repair added 4 nets of new cells
   eco_limits: hold, round 1, 0 router violations

The stage took 506 s, and the final database and GDS were written at
15:26.

``signoff run signoff/vrx_slice.toml --record`` on R77's final database:

.. code-block:: text

   figures: ... synth_cells=15086 die_area_um2=6.8251e+06 cell_area_um2=4.4976e+05
     wire_length_um=3.3865e+06 power_mw=142.55 setup_slack_ns=0.53335
     hold_slack_ns=0.021068 timed_endpoints=23982 exceptions=16 excepted_endpoints=2388 ...
   SIGNOFF OPEN vrx_slice (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

=====================================  ==============  ==============  ==============
Figure                                 R75             R76             R77
=====================================  ==============  ==============  ==============
``ahb_hresetn`` recovery, slow         +0.616 ns       +0.520 ns       +0.533 ns
Register setup, slow                   +0.786 ns       n/a             +0.926 ns
Hold, fast                             +0.0599 ns      -0.0189 ns      +0.0211 ns
Clock slew, typical                    84.4 ps         n/a             67.0 ps
AHB mean clock arrival, slow           0.951 ns        n/a             1.093 ns
IR drop, VDD                           0.317%          n/a             0.259%
Flat core clock skew, slow             0.592 ns        n/a             0.585 ns
Flat setup, slow                       +0.092 ns       n/a             +0.092 ns
Flat hold, fast                        +0.028 ns       n/a             +0.021 ns
=====================================  ==============  ==============  ==============

R76's figures marked n/a were not read from its sign-off report; only its
failures and its figures line were. The worst hold of R77 is
``ahb_hwdata[22]`` into ``_26560_``, on the same late AHB branch
(``clkbuf_2_3_0_ahb_hclk``) as R76's miss.

The tile's sign-off at c7c1a4e in the same clone gave SIGNOFF PASS with 28
checks passed and the lock comparison not applicable, with release 1.0's
figures (setup +0.09247 ns, hold +0.017938 ns). The own checks on R77: the
scan shift of both levels (8 and 9 chains), the scan isolation runs, the
four-state check, the link reset skew check (both orders), the RAM fan-in
check, the tile links and channels, the TopMetal2 and macro-cell checks,
flat timing (core clock skew 0.585 ns slow and 0.271 ns fast, insertion at
most 3.626 ns, setup +0.092 ns, hold +0.021 ns) and the IR sum (0.306%
VDD, 0.173% VSS) pass. The top's utilization, 22.8% placed, stays on the
pending list with the die-area goal.

``make slice-antenna`` ran the strict antenna deck on R77's GDS with four
threads in about 20 minutes: 40 markers on 8 gate polygons, all in top
cells at ratios of 200.7 to 202.6, none over the 220 that may stand. On
R76's GDS it gave the same count.

Power: runs/r18_sixth_pass.rst and runs/r19_clean_build.rst name 111.2 mW
of the top's power as the RAMs'. Sign-off's instance table of R77 gives
31.8 mW to the eight RAMs, and the six tiles count 79.4 mW (13.23 mW each),
which together make 111.2 mW; the earlier runs' tables were not read again.
The integration notes (section 11) give the two parts.

The hand-off views of both levels were written from these runs (``make
handoff``) at c7c1a4e, and ``make view-check`` passed on them (20 checks
passed, 0 failed). The top's sources.txt records the verdict SIGNOFF OPEN.
