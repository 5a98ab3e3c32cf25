.. ====================================================================
.. design_review.rst : review findings and their coverage
.. ====================================================================

###############
Design review
###############

1 First review of the plan
==========================

The plan was reviewed against the requirements by readers who had no part
in it, each working concrete cases through it. The table lists every fault
that was shown, with its fix and the test or run that covers it. Runs of
the top bench are named ``vrx_slice_tb +test=NAME`` and runs of the tile
bench ``vrx_tile_tb +test=NAME +mode=M``.

=====  ==========================================================  ========  ==================================================  ======================================================
Case   Failing case                                                Severity  Fix                                                 Covered by
=====  ==========================================================  ========  ==================================================  ======================================================
DR-1   At the first outline the top's logic filled 28% of its      high      No separate top-logic column, tiles flush with the  scripts/check_floorplan.py on the placed top;
       free core against a 52% target                                        south edge, 20 um north margin, 35 um channels      outline set at RTL freeze
DR-2   A read started from ``rx_valid`` brings tone 0's first      high      ``frm_symbol`` leads tone 0 by 8 cycles, feeders    ``vrx_slice_tb +test=cadence`` (early, late and
       column to tile 1 three edges late, and vectors off the                start from it, vectors off the cadence are dropped  post-reset vectors, drop count and status, latency
       cadence were undefined                                                and counted                                         of first and last tone); ``+test=workload``
DR-3   At U = 2 tiles 3 to 6 need 112 bits of column-5 factors     high      Each element arrives within the six cycles before   model/tests/test_placement.py (both tables pass,
       in a cycle with 88 bits free                                          its use, possibly in an earlier frame, by the       tests/cases/placement_bad.json fails);
                                                                             placement table of the specification's section 7    ``vrx_slice_tb +test=workload`` bit-exact
DR-4   Slot skews of 5 and 7 cycles pair results of different      high      Every slot is captured on its strobe; aligner       ``vrx_slice_tb +test=workload`` with independent
       tones in an aligner built on whole tone periods                       depths 5 to 0, error tone index from the cadence    random data on every mode and tone
DR-5   12-bit errors summed into 12-bit sums saturate at the       medium    8-bit error slots (14-bit error rounded by 6),      ``vrx_slice_tb +test=saturate`` (16 sync symbols at
       second sync symbol                                                    12-bit sums, 16 sync symbols fit                    full scale unsaturated, the 17th saturates)
DR-6   A one-domain reset replays or half-completes an AHB         high      Handshake registers clear under either reset, the   ``vrx_slice_tb +test=ahb_reset``, ``+test=core_reset``
       transfer                                                              core side's together at one clock edge, and         and ``+test=reset_sweep``, ``make link-skew`` (V-10)
                                                                             transfers start only with core-ready
DR-7   The AHB reset synchronizer dropped a transfer in the        high      ``ahb_hresetn`` used directly, timed with           ``vrx_slice_tb +test=ahb_reset`` (access in the first
       first cycle after release                                             recovery and removal                                cycle after release); sign-off crossings and timing
DR-8   ``frm_idle`` falling mid-update let a band read a           medium    Whole-tone bursts that end before the next band's   ``vrx_slice_tb +test=update_split``
       half-written tone                                                     first read
DR-9   An AHB access to a coefficient RAM stalled the fabric for   medium    Indirect access with a done flag, bounded           Bench monitor assertion in every top run: at most
       17.7 us                                                               handshake round trip                                8 wait states while bands stream
DR-10  The power grid missed the RAM supply pins                   high      TopMetal1 ``VDD`` strap over each R90 RAM's band,   CI flow through global placement (unconnected
                                                                             Metal5 macro grid over the MX row                   supply fails); sign-off macros and grid
DR-11  RAM input hold was understated (1.05 ns slow, 0.41 ns       medium    One delay cell budgeted per driven RAM input,       Post-tree hold of the top at both corners in the
       fast)                                                                 ``A_BM`` included                                   first full pass (open)
DR-12  Cell ceiling of twice the estimate against the size bar     low       None: the ceiling is deliberate, the planned        Cell count of every synthesis in runs/; the
                                                                             sizes stand in the plan                             utilization script
=====  ==========================================================  ========  ==================================================  ======================================================

2 Second review of the plan
===========================

A second reading of the plan and requirements produced six more cases. Each
is listed with its outcome on the design as it stands.

=====  ==========================================================  ========  ===================================================  ====================================================
Case   Failing case                                                Severity  Fix                                                  Covered by
=====  ==========================================================  ========  ===================================================  ====================================================
R2-1   With ``A_BM`` tied, host and update-engine writes to one    high      ``A_BM`` driven by field: the engine writes only     ``vrx_slice_tb +test=host_update``
       word restore each other's old bits                                    factor bits, host writes carry a mask
R2-2   One error sum per mode cannot separate the factors of a     high      Errors are summed times one mode's Hadamard pilot    model/tests/test_vrx.py; ``vrx_slice_tb
       row, so updates need not converge                                     sign; update formula, gain, rounding and clearing    +test=workload`` and ``+test=update_split``
                                                                             specified (sections 9 and 10)
R2-3   Tile-to-tile hold rests on near-zero wire delay, and the    high      Minimum-delay port budgets at both corners           ``signoff run signoff/vrx_tile.toml`` hold at the
       tile's budgets covered setup only                                     (section 14.2), delay cells allowed inside the tile  fast corner with those budgets (run R13); flat
                                                                                                                                  timing across the abutments, hold +0.036 ns at
                                                                                                                                  the fast corner (R43, R45)
R2-4   Asserting the core reset mid-write can corrupt an SRAM      high      RAM pin registers have no asynchronous reset, and    ``vrx_slice_tb +test=core_reset`` (RAM read back);
       word                                                                  every register behind one is cleared at a clock      ``make ram-fanin`` on the top's synthesized
                                                                             edge by ``core_rst_edge_n``, with the pin            netlist (no asynchronous clear in a pin register
                                                                             registers' enables at that same edge                 or its fan-in)
R2-5   An AHB reset mid-transfer can hand the core a torn write    high      Held address, data and direction are not reset,      ``vrx_slice_tb +test=ahb_reset`` and
                                                                             and the handshake registers clear under either       ``+test=reset_sweep``
                                                                             reset, the core side's at one clock edge (RV-1)
R2-6   The first access after an AHB-only reset could be either    medium    Wait states for up to 8 cycles until core-ready,     ``vrx_slice_tb +test=ahb_reset``
       ERROR or a hang                                                       ERROR only if it is still low
=====  ==========================================================  ========  ===================================================  ====================================================

3 Changes since the review
==========================

Two changes to the plan were made while the design was built, and both were
worked through the same cases. Every cancellation product at U = 2 runs on
one cancellation unit, because the arrival times 6q - 5i of the products of
all tones in flight never coincide, so the reciprocal stage has no multiplier
of its own. At U = 1 the reciprocal stage keeps its own multiplier, and an
older product may use it when the single unit is busy, which the placement
check showed to be necessary for tile 3.

The fix of DR-1 did not survive routing. With 35 to 45 um RAM channels and a
60 um south channel the top's global route overflowed (38,033 gcells placed,
143,580 after the tree), so the RAM channels are now 129.3 um, the south
channel 160 um and the north margin 120 um. The top's utilization falls to
26.5% at sign-off against the 52% target, which stays open. The derivation is
in the specification's section 13.2.

4 Verification items
====================

The items below cover the resets, the sustained workload and the
implementation checks that close the review. Runs of the benches are named
as in section 1. The bench runs are listed in design.json and
designs/vrx_tile.json, where ``signoff run`` takes them for its checks
``bench``, ``mutants`` and ``coverage`` in ``make ci`` and also ``gatesim``
and ``power`` in ``make signoff``. The project's own checks run in the own
checks of ``make signoff``, and the four-state check, the RAM fan-in check,
the link reset skew check, the tile's scan runs and every self-test also
run in ``make ci``. The table gives each item with
its tests and where they run.

====  =======================================================  ====================================================  ========================================
Item  Verification item                                        Tests                                                 Where they run
====  =======================================================  ====================================================  ========================================
V-1   Core reset alone in mid-traffic, and an access in the    ``vrx_slice_tb +test=core_reset`` (band, reads and a  Bench runs
      first AHB cycle after it ends, which must receive ERROR  waiting transfer), ``+test=cadence`` (release
                                                               mid-symbol), ``+test=reset_alone`` (twice from a
                                                               random state); ``vrx_tile_tb +test=reset +mode=2``
V-2   AHB reset alone in mid-traffic, and an access in the     ``vrx_slice_tb +test=ahb_reset`` (in every cycle of   Bench runs
      first AHB cycle after it ends, which must be taken       a write, a read and a stream write while bands run),
                                                               ``+test=reset_alone`` (twice from a random state,
                                                               first access reads a kept core register)
V-3   Each reset alone at its minimum length of 100 ns from a  ``vrx_slice_tb +test=reset_alone +seed=1``            Bench runs
      random start state
V-4   Both resets together at their minimum length from a      ``vrx_slice_tb +test=both_resets +seed=1`` and        Bench runs
      random start state                                       ``+seed=2``
V-5   Each reset and both together in every cycle of a         ``vrx_slice_tb +test=reset_sweep`` (3.7 ns steps      Bench runs
      transfer across the AHB-to-core handshake                over a register write and a RAM command),
                                                               ``+test=reset_alone`` (core reset in 1 ns steps over
                                                               a register write)
V-6   Sustained workload that measures the band and gives the  ``vrx_slice_tb +test=workload`` prints                Bench runs, goal ``bench_band_cycles``
      activity for power                                       ``band_cycles`` and ``latency_cycles``, and its       at most 1,536, power in ``make signoff``
                                                               activity is the one that sign-off's power check
                                                               reads
V-7   Four-state reset of the netlists                         scripts/xcheck/xcheck.py on both levels' synthesis    ``make xcheck`` and
                                                               netlists, from all-unknown state                      ``make xcheck-selftest``
V-8   Scan shift of every chain, and isolation of the chains   scripts/scan_shift/scan_shift.py on the placed        ``make tile-scan-sim``,
      in functional mode                                       netlists, shift and isolation runs of both levels     ``make slice-scan-sim``,
                                                                                                                     ``make scan-sim-selftest``
V-9   No RAM pin moves between edges under a core reset        scripts/ram_fanin/ram_fanin.py on the top's           ``make ram-fanin`` and
                                                               synthesis netlist: no live asynchronous clear or set  ``make ram-fanin-selftest``
                                                               on a RAM pin register or on a register behind its
                                                               inputs through gates
V-10  No handshake register takes a request that the slave     scripts/link_skew/link_skew.py on the top's           ``make link-skew`` and
      did not make when the link reset reaches its             synthesis netlist: the core side's asynchronous       ``make link-skew-selftest``
      registers at different times                             link reset delayed by 30 ps more at each register
                                                               it clears, asserted 10 ps before a ``core_clk``
                                                               edge after a ``MEM_CMD`` write with increment
====  =======================================================  ====================================================  ========================================

All runs of V-1 to V-6 pass against the model. V-3 and V-5 share the run
``reset_alone``, which failed against the RTL up to commit 2366618: when a
core reset met a register write in its last wait states, ``ahb_hreadyout``
stayed low for 9 cycles, one more than the interface description's section
3 allows (6 to 8 of 140 points of 1 ns, R32; the 3.7 ns steps of
``reset_sweep`` found none). The AHB side learns of a core reset through its
ready synchronizer, which the link reset clears at once. The ready register
sampled the synchronizer on the deciding edge and stayed low, the decision
copy fell on the same edge, and the slave answered ERROR only on the edge
after, so the response ended three edges after the reset. A second register
sampling the synchronizer on the deciding edge would have let a reset at
that edge end the transfer OKAY with ``ahb_hresp`` high. The slave now
decides the completion in ACK on that edge in one register,
``decided_ok``, the only one that samples the synchronizer for it, and a
second register, ``decided``, marks the cycle after. In that cycle
``ahb_hreadyout`` and ``ahb_hresp`` are formed from the two registers: OKAY
if the synchronizer was high, otherwise the first cycle of the ERROR
response, whose second cycle follows. A reset in the last wait cycle
therefore costs the ERROR cycle and no further wait cycle, and no mixture
of the two answers can occur. The bench's ``reset_alone`` run then finds
no point over 8 wait states among its 140 (runs/r19_clean_build.rst), and
the other eleven runs pass unchanged. The two outputs now pass through one
gate after their registers, inside the 9 ns output delay of the interface.

The checks also leave these weaknesses.

- Sign-off's power check reads the top's activity over the four bands of
  the ``workload`` run (``[power]`` from ``traffic_start_ns`` to
  ``traffic_end_ns``), after the RAMs have been loaded through the slave.
  Each tile counts with its own workload run.
- The RAM fan-in check looks one register stage behind the pin registers.
  A stage further back, the front end's cadence registers and the error
  bus of tile 1 keep their asynchronous reset. A value that one of them
  takes when the reset asserts can reach a client at the next edge, and
  the pin registers' enables clear one edge later, before the client's
  request reaches a RAM. A request can pass only when the fall of the
  synchronizer's second stage reaches the edge-timed copy inside its setup
  window, so that the clear comes one edge late. RTL simulation applies the reset
  to every register at the same instant, so no bench run can show this
  class of fault.
- The link reset skew check delays only the core side's asynchronous link
  reset, under an AHB reset, at one alignment (10 ps before a rising
  ``core_clk`` edge, no request pending). Its two orders make only the
  first register of each order clear before the edge. On the mended
  netlist only ``core_ready`` is left on that reset. The slave's side
  under a core reset, where the AHB-side link reset clears the request
  toggle and both synchronizers, rests on the reasoning of RV-1 and on the
  bench runs, which clear every register at one instant.
- The four-state check releases both resets together, from synthesis
  netlists. A lone reset is checked for unknown values only by gate
  simulation, which starts from random and all-ones states.
- The top's isolation run toggles 7,314 of 12,670 flops in 4,000 cycles
  (R32). Both clocks share one 40 ns period and edge, ``bits_ram`` is not
  written, and the flops that never toggle are not shown to be isolated.
- The tile bench holds twelve runs, the most that sign-off takes, so the
  tile's reset has its one run (``+test=reset +mode=2``, 11 cycles) and no
  run at the minimum length.

Mutants that survive
--------------------

Sign-off's mutant check passes at both levels, with these survivors (top:
29 of 30 and 18 of 20 on commit e1455e3; tile: 30 of 30 and 18 of 20 in
R50). Each was applied by hand to a copy of the RTL and run through every
bench run of its level beside the unchanged design, with every output port
compared on every ``core_clk`` cycle. Each changes internal state and no
port, and the reasons below show why none can reach a port while
``tile_mode`` is tied, ``test_mode`` is 0 and each reset lasts its 100 ns.
No test was added for them. The top's draw after the RAM clients took the
edge-timed reset (commit 29fa24f) gives the same scores and the same three
survivors, numbered 13, 103 and 105, and the draws at bcee865 (run R74)
and at 7fdc81d, with the handshake's edge-timed link reset (sign-off of run
R77), number them 14, 103 and 105. They were not applied by hand again.

.. table:: Surviving mutants
   :widths: auto

   =====  ==========================================================  ====================================================================
   Level  Mutant                                                      Why no port can see it
   =====  ==========================================================  ====================================================================
   Top    14: ``u_feeder.cof_data[104]`` inverted on its hold path    The bit is wrong only while no frame is captured. It belongs to
                                                                      mode 4's column, which tile 3 loads only in the six cycles after a
                                                                      tone's samples, when the register holds that tone's frames
   Top    104 (control): ``u_tile5.u_detect.weighted_valid`` not      The tile's reset synchronizer holds the reset over two edges, and
          reset                                                       the flop takes the already cleared ``scaled_valid`` at the first.
                                                                      The one extra load of ``u_equalized`` is overwritten before use
   Top    106 (control): ``u_tile6`` schedule, steps below 3 always   Tile 6 uses no product of step 0. The extra loads of steps 1 and 2
          valid                                                       add into the entry of an absent tone, which ``sum_final`` writes
                                                                      whole before any read
   Tile   99 (control): the column-3 factor register loads in every   Column 3 is read only by cancellation step 4, which runs only for
          mode                                                        ``tile_mode`` of 2 or less, where the design loads it too
   Tile   104 (control): ``u_schedule.phase`` not reset               The first sample load sets the phase in both designs. Until then
                                                                      no register loads, and the rotated entry pointer only renames
                                                                      entries that each tone writes before it reads them
   =====  ==========================================================  ====================================================================

Two weaknesses follow from this. The proof in sign-off's mutant check
treats ``tile_mode`` as an input that may change in any cycle, so a mutant
that relies on the tie can only be set down as a survivor. No bench run
asserts the core reset while a tile's ``weighted_valid`` is high, so reset
timing against the tone pipeline is exercised thinly.

5 Review of the revision after the first full pass
===================================================

The plan's revision after the first full pass moves the top's supply, its
RAM-side logic and its outline. Its five cases are listed with their fix and
the run that covers each. Runs are named as in runs/README.rst.

=====  ==========================================================  ========  ===================================================  ====================================================
Case   Failing case                                                Severity  Fix                                                  Covered by
=====  ==========================================================  ========  ===================================================  ====================================================
DR-13  The top's die-area goal (5.885 mm2) is about the outline    high      Goals at the outline of the utilization targets      Trial global routes of R35 to R37
       that R15 could not route                                              with one point of tolerance; the supply and the      (runs/r13_floorplan.rst); the goal at sign-off in
                                                                             RAM-side logic move instead of the channels widen    R46 and R51 (open, 6,825,085 um2)
DR-14  Full-size Metal5 landing pads over a turned RAM leave       high      Pads one TopVia1 row tall, moved onto the Metal5     Straight-track count of R35 to R37 (1,460 of 1,868,
       fewer straight tracks than R25's stripes                              track grid                                           against 921); on the outline that routes, global
                                                                                                                                  route without overflow and detailed route clean
                                                                                                                                  in 46 minutes (R45, runs/r18_sixth_pass.rst)
DR-15  The RAM channels are short of north-south tracks            high      Port registers beside their RAM's pins, and a        Cut-line budget and overflow maps of R35 to R37;
                                                                             cut-line budget over every channel                   best overflow 920 at placement (R37), open
DR-16  The ``VDD!`` band strap ties the channel widths to the      low       A TopMetal1 ``VDD`` strap of its own over each       Grid of R35 to R37. The outline that routes keeps
       strap pitch                                                           band                                                 the 84 um pitch that puts a strap over each band;
                                                                                                                                  with the one-row pads its IR drop is 0.255%
                                                                                                                                  (R45 sign-off); the own strap is not built
DR-17  The small RAMs' early clock tap costs skew that it does     low       Lead per RAM type: 0.15 ns for the 2048x64 RAMs,     Tree trials R33 and R34 (runs/r15_hold_skew.rst);
       not buy                                                               none for the 256-word RAMs                           flat core-clock skew 0.608 ns at the slow corner
                                                                                                                                  and 0.344 ns at the fast (R43), 0.660 and 0.365
                                                                                                                                  ns (R45), against 0.8 ns
=====  ==========================================================  ========  ===================================================  ====================================================

The candidate floorplan R37 was then read against the requirements by a
reader who had no part in it, working cases through the placed and
clock-tree databases. The table lists the faults that were shown.

=====  ==========================================================  ========  ===================================================  ====================================================
Case   Failing case                                                Severity  Fix                                                  Covered by
=====  ==========================================================  ========  ===================================================  ====================================================
FR-1   The 69.3 um RAM channels are filled to 50, 63, 73 and 77%   high      Size each channel for its cells after the tree and   The cut-line budget's density by channel, with the
       at placement and to 65, 79, 88 and 92% after the tree;                repairs (about 116 um for channel 3), or move logic  tree and hold cells estimated (``make cutline``,
       two of the five cells that could not be legalised                     out of it                                            gate 70%): the strip candidates R56 to R63 reach
       (DPL-0036) lie in channel 3. The level's 51.3% averages                                                                    0.75 to 1.02 in their fullest channel; R57's tree
       a sparse south channel                                                                                                     stage failed to legalise 34 cells. Open
FR-2   The channel cuts are over capacity before the tree          high      Less traffic between the south channel and the RAM   Cut-line budget of R56 to R63: the worst channel
       (channel 1 at 1.58, 306 nets on 194 tracks)                           channels (specification, section 13.3): the bit-     cut is 1.42 to 2.52, low in channel 0 on the host's
                                                                             sliced strip of section 16                           path. The trial routes of R56 and R57 have 0 and 3
                                                                                                                                  congested gcells, but R62's global route after the
                                                                                                                                  tree has 1,211 there and in the south channel, and
                                                                                                                                  R67's none (cut 1.07). Open
FR-3   The north margin holds three whole rows, not four: the      low       Add one row (``NORTH_MARGIN`` of 19.78 um) or state  Floorplan of the next candidate
       fourth falls inside the 2.88 um halo above the tiles and              three rows
       RAMs
FR-4   A turned RAM's Metal2 pins stand as little as 0.51 um       medium    Place the RAMs where most pins meet a track          A pin-access count by RAM in the floorplan stage;
       apart; at R37's position 216 of ``cof_ram2``'s 350 signal             (0.25 um higher gives 231 of 352)                    the detailed route of a candidate
       pins have a Metal3 track through them
FR-5   The root buffer of ``clk_west0`` drives 16 loads against    medium    Split the column's root in the trunk                 Tree stage of the next candidate. On the outline
       the limit of 8 in R37's tree                                                                                               that routes the tree builder did the same to
                                                                                                                                  ``clk_west3`` and the AHB clock (R51); the fourth
                                                                                                                                  ECO stage clones such a root (R51, partial sign-off
                                                                                                                                  electrical)
FR-6   Section 15 states the 84 um strap pitch that the RAM pitch  low       The specification describes the built grid, and      Section 15 of the specification
       must divide, while R37 uses 168 um                                    section 13.3 the candidates' grid
=====  ==========================================================  ========  ===================================================  ====================================================

The reader found these cases sound: 1,460 straight Metal5 tracks over a
turned RAM (612 pads close 408 of 1,868 tracks), about 195 to 205
north-south tracks in a channel, and the 652 pins of the first tile's west
edge, whose channel cut is used to 0.28. The well spacing at the RAMs leaves
2.655 um against the 1.8 um of NW.b1 if the cells' n-well reaches less than
0.85 um past their rows. Not checked: detailed routing, DRC and LVS of a
candidate, pin access at the south RAMs, the cells' n-well overhang, and the
IR drop of the candidates' grid at sign-off.

Found by the runs
-----------------

=====  ==========================================================  ========  ===================================================  ====================================================
Case   Failing case                                                Severity  Fix                                                  Covered by
=====  ==========================================================  ========  ===================================================  ====================================================
RF-1   A link between neighbouring tiles is one net that neither   high      A diode beside each west and east input pin of the   The kit's antenna deck made strict as 'signoff
       tile's router sees whole; sign-off reads the tile as an               tile (flow/vrx_tile/port_diodes.tcl)                 help closing' gives it (section ihp-sg13g2), run by
       abstract without antenna areas. In R51's top GDS the                                                                       hand on R53's final top GDS (31 min): no link
       strict antenna deck flagged 140 gate polygons on the                                                                       flagged; three other gates remain (RF-4)
       links, 100 over the ratio of 220 (worst 368.1)
RF-2   The global router may detour a short net far from its       medium    The first ECO pass splits the net at its driver      scripts/route_detour.py before every detailed
       pins: one net with its loads within 400 um of the driver              on the extraction. Before the detailed route,        route (report route_detours.txt), and its bad
       was routed out to 3,022 um (R51), 11.5 ns of setup                    every net whose guides exceed three times its pins'  inputs (``make route-detour-selftest``). R54's
                                                                             half-perimeter and that by more than 500 um is       global routes give 37 such nets at the top and 12
                                                                             listed; the stage stops only when the check cannot   in the tile, listed and not stopped. R72 listed
                                                                             run                                                  159 (21 clock nets, the trunk's root among them);
                                                                                                                                  the detours of clock nets are not mended. Open
RF-3   The fourth ECO stage read ``report_check_types              high      Read the listings with ``-max_count`` from the       R53's second top sign-off: electrical 19 of 19,
       -violators``, which left out ``_24285_/Q`` at 300.9 fF                worst pin on, and buffer every net with a pin        worst load 284.9 fF of 300 (runs/r19_clean_build.rst)
       against 300 fF; sign-off failed it at 301.2 fF (R53)                  within 5% of its limit (commit 2c28679)
RF-4   A gate inside ``err_ram0`` behind ``A_ADDR[4]`` reads an    low       Not fixed in the flow. A diode beside the RAM pin    ``make slice-antenna`` on R54's final top GDS, and
       antenna ratio of 252.3 in the strict deck, against the 220            cleared it in a trial on R54's final database. Tied  the trials on its database
       that may stand. Its driver joins the net only over Metal5,            RAM inputs, which R53's reading had blamed, get a    (runs/r19_clean_build.rst); sign-off and the kit's
       and OpenROAD's check reads 189.7 there, without the RAM's             tie cell beside the pin in the strip plan            own deck pass it. Open
       own Metal2 behind the pin. Two top gates read 201.3 and               (flow/vrx_slice/ram_ties.tcl)
       200.2
=====  ==========================================================  ========  ===================================================  ====================================================

6 Review of the area recovery
=============================

The plan's section on area recovery after release 1.0 (the specification's
section 16) was read by one reader with no part in it, who had the
requirements, the whole plan, the specification as built, the record of R35
to R37 and the RAM's LEF. The table lists the cases that were shown, with
the fix and the run that covers each.

=====  ==========================================================  ========  ===================================================  ====================================================
Case   Failing case                                                Severity  Fix                                                  Covered by
=====  ==========================================================  ========  ===================================================  ====================================================
AR-1   At R37's RAM height ``A_DOUT[i]`` lies at 230.7 + 11.24i    high      The tile's pins by the RAMs' bit windows:            The top's floorplan fails when a first-tile
       um, while the first tile's ``cof_in_data[k]`` pins lie at             ``cof_in_data[64r + i]`` in ``A_DOUT[i]``'s window,  coefficient pin leaves its window (R56 to R61
       356.2 + 1.26k um, so all 256 coefficient nets jog north-              the samples and error slots below the RAMs and in    passed it); the tile with the new order signs off
       south (a cut in channel 3 at 0.94)                                    the gap, three tracks apart (section 16.2)           in R69 (SIGNOFF PASS 27, setup +0.053 ns, its
                                                                                                                                  record renewed), after R55 missed setup by 0.254
                                                                                                                                  ns behind a weak driver. Closed
AR-2   The host's bit-sliced data, mask and read-back registers    high      The coefficient RAMs' host registers apart from the  R60 and R62 with them in channel 0: its cut 1.42
       do not fit the 20 um west strip, and the small RAMs' 144              small RAMs', with a copy of the staging words        to 1.76, 1,211 congested gcells after the tree.
       host nets would climb it                                              (strip_rtl.patch); write data and mask bit-sliced    R64 and R66 with all in the west strip: the stage
                                                                             in a west strip widened to 34 um, read-back in       stopped on antenna cells there. R67: no overflow
                                                                             channel 0                                            after the tree, detailed route with 0 violations.
                                                                                                                                  Open: budget gate, ECO passes, sign-off
AR-3   A later clock branch for the pin registers keeps hold only  medium    The pin registers launch on the falling edge         Section 16.5 (margins at both corners); the tree
       with a delay cell on every RAM input, and uses the whole              (section 16.5); the falling-edge flops end each      stage of R62 (63 hold cells, one at a RAM input,
       skew limit                                                            core chain's west segment, before its lockup latch   against 1,894 at RAM inputs in R54); the top bench
                                                                                                                                  on the patch (16 of 16); the scan stitching of R59
                                                                                                                                  and R62. R67's extraction: 968 setup misses, all
                                                                                                                                  half-period paths into the pin registers (worst
                                                                                                                                  -4.84 ns from the update engine), fixed in the RTL
                                                                                                                                  at 6e5035e. Open: timing of that fix after
                                                                                                                                  routing, flat skew not measured
AR-4   The update engine's element is already 28 nets, each        medium    Its north-south runs are budgeted in channels 2 and  The budget's channel cuts of R56 to R61 (channel 2
       reaching three heights in ``cof_ram2`` and ``cof_ram3``               3; its coefficient requests leave through            at 1.01 to 1.34 in R60); the update runs of the
                                                                             registers, the read decided one step early, so an    top bench on the patch pass (16 of 16 at 6e5035e)
                                                                             element keeps four steps (section 16.4)
AR-5   A whole-height cut over a RAM reads 0.48 while one bit      medium    Every 11.24 um bit window over each RAM and across   The window rows of ``make cutline``: worst window
       window is crossed by 15 to 18 nets on about 18.7 tracks               each channel is a cut of its own                     0.69 to 0.95 in R56 to R61; bad inputs in
                                                                                                                                  tests/cases/cutline (``make cutline-selftest``)
=====  ==========================================================  ========  ===================================================  ====================================================

7 Faults found in the released design
=====================================

The table lists the faults found in release 1.1 by working cases through
the RTL edge by edge. Each is shown by a run of the design before its fix.

=====  ==========================================================  ========  ===================================================  ====================================================
Case   Failing case                                                Severity  Fix                                                  Covered by
=====  ==========================================================  ========  ===================================================  ====================================================
RV-1   An AHB reset asserted just before a ``core_clk`` edge       high      The core-side link reset synchronizer has an         ``make link-skew`` (V-10) on the top's synthesized
       clears the core side's request synchronizer and                       edge-timed copy, which clears the request            netlist, in both orders of the delays, and its
       ``ack_toggle`` some tens of picoseconds apart. ``access``,            synchronizer, ``ack_toggle`` and ``access``          self-test, which gives ``ack_toggle`` its
       which only the core reset cleared, takes the mismatch                 synchronously at one edge. The slave's side reads    asynchronous clear again. The bench runs of DR-6
       as a request and the last register write is performed                 its cleared registers only through decision copies   and V-5 for the outcomes and wait bounds
       again (a ``MEM_CMD`` write with increment writes the next             and answers OKAY only with ready still high, so it
       word too)                                                             is left as it was (specification, section 11.3)
=====  ==========================================================  ========  ===================================================  ====================================================
