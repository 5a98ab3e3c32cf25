.. ====================================================================
.. integration.rst : notes for chip integration
.. ====================================================================

########################
Integration notes
########################

1 Block
=======

``vrx_slice`` is delivered as a hard block. It holds six ``vrx_tile``
instances, four turned 2048x64 coefficient RAMs, three 256x48 error RAMs and
one 256x32 bit-loading RAM, and it is closed on IHP SG13G2 at 88.32 MHz with
a 1.2 V supply. The block has no analog content, no clock generation and no
power-on reset, so the chip supplies both clocks and both resets.

Figures that follow from a build (outline, pin heights, clock arrival,
timing, IR drop and power) are collected in section 11 with the run that
measured them. The rest of this chapter holds only what the RTL, the
constraints and the flow settings fix.

2 Placement in the chip
=======================

The block is about 5.3 times as long as it is tall and lies east to west
between the downstream precoder (west) and the pair front ends (east). It is
placed in R0. Every signal pin is on the west or the east edge, so the north
and south edges carry only the supply grid and slices can be stacked north
to south.

The block's cells and macros stay within the core, which is inset from the
outline by 4.80 um on the west and east edges and 4.62 um on the south and
north edges. That is more than the 1.8 um of p-well that rule NW.b1 asks
between unrelated n-wells, so the chip's cells can be placed up to the
outline.

3 Pins
======

Signal pins are Metal3 rectangles of 0.20 x 1.00 um on the outline, one
every third 0.42 um track (1.26 um). Each edge's pins form one column,
centred on the edge's height. The tables list the pins from south to north,
as flow/vrx_slice/floorplan.cfg orders them. Within a bus, bit 0 is the
southmost.

.. table:: West edge, south to north
   :widths: auto

   =====================  ====  =====  =====================================
   Pins                   Dir   Bits   Interface
   =====================  ====  =====  =====================================
   ``rx_valid``           in    1      Samples
   ``rx_data``            in    168    Samples
   ``frm_symbol``         in    1      Frame strobes
   ``frm_sync``           in    1      Frame strobes
   ``frm_idle``           in    1      Frame strobes
   ``core_rst_n``         in    1      Core reset
   ``core_clk``           in    1      Core clock
   ``ahb_hclk``           in    1      AHB-Lite clock
   ``ahb_hresetn``        in    1      AHB-Lite reset
   ``ahb_hsel``           in    1      AHB-Lite slave
   ``ahb_haddr``          in    20     AHB-Lite slave
   ``ahb_htrans``         in    2      AHB-Lite slave
   ``ahb_hwrite``         in    1      AHB-Lite slave
   ``ahb_hsize``          in    3      AHB-Lite slave
   ``ahb_hready``         in    1      AHB-Lite slave
   ``ahb_hwdata``         in    32     AHB-Lite slave
   ``ahb_hrdata``         out   32     AHB-Lite slave
   ``ahb_hreadyout``      out   1      AHB-Lite slave
   ``ahb_hresp``          out   1      AHB-Lite slave
   ``scan_en``            in    1      Test
   ``test_mode``          in    1      Test
   ``scan_in``            in    8      Test, core-clock chains
   ``scan_ahb_in``        in    1      Test, AHB-clock chain
   ``scan_ahb_out``       out   1      Test, AHB-clock chain
   =====================  ====  =====  =====================================

.. table:: East edge, south to north
   :widths: auto

   =====================  ====  =====  =====================================
   Pins                   Dir   Bits   Interface
   =====================  ====  =====  =====================================
   ``dec_valid``          out   1      Decisions
   ``dec_first``          out   1      Decisions
   ``dec_sync``           out   1      Decisions
   ``dec_tone``           out   8      Decisions
   ``dec_data``           out   72     Decisions
   ``scan_out``           out   8      Test, core-clock chains
   =====================  ====  =====  =====================================

The functions of the ports are given in the interface description, section
1. The supply pins are described in section 8.

4 Clocks
========

The block has two clock inputs, asynchronous to each other. Neither is
divided, multiplied or gated at the block's edge. Inside, integrated clock
gates have ``scan_en`` as their test enable. The table gives the clocks by
mode.

==============  =============  =============================================  ===========  =========  =========================
Clock           Port           Source                                         ``func``     ``shift``  Uncertainty setup / hold
==============  =============  =============================================  ===========  =========  =========================
``core_clk``    ``core_clk``   Chip clock at 1,840 times the symbol rate      11.322 ns    40 ns      0.34 / 0.05 ns
``ahb_clk``     ``ahb_hclk``   AHB-Lite fabric clock                          20 ns        40 ns      0.6 / 0.05 ns
==============  =============  =============================================  ===========  =========  =========================

``core_clk`` is distributed by a trunk from the west pin to a tap above each
tile and the top's register columns, and its insertion delay across the
block must stay within 4.6 ns with a skew of at most 0.8 ns. ``ahb_clk``
has a local tree from its pin. The two clocks meet only in the register
handshake, whose crossings are constrained inside the block.

5 Port timing
=============

Port budgets count from the mean clock arrival at the block's registers,
which is how sign-off times them against signoff/vrx_slice.limits.toml. The
chip's port paths must therefore be timed with the block's clock insertion,
which the Liberty views include. Inputs are driven by a cell no stronger
than ``sg13g2_buf_2`` and every output sees 20 fF. The table gives the
external delays of constraints/vrx_slice.func.sdc and
constraints/vrx_slice.shift.sdc.

=================================================================  ===========  ==================  ==================
Ports                                                              Clock        ``func`` max / min  ``shift`` max / min
=================================================================  ===========  ==================  ==================
``rx_valid``, ``rx_data``, ``frm_*``, ``scan_in``, ``scan_en``,    core_clk     in 4.5 / 0.0 ns     in 16.0 / 0.0 ns
``test_mode``
``core_rst_n``                                                     core_clk     in 4.5 / 0.0 ns     in 16.0 / 0.0 ns
``dec_*``, ``scan_out``                                            core_clk     out 5.1 / 0.0 ns    out 18.0 / 0.0 ns
``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,       ahb_clk      in 9.0 / 0.0 ns     in 16.0 / 0.0 ns
``ahb_hsize``, ``ahb_hready``, ``ahb_hwdata``, ``ahb_hresetn``
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``                   ahb_clk      out 9.0 / 0.0 ns    out 18.0 / 0.0 ns
``scan_ahb_in``                                                    ahb_clk      in 4.5 / 0.0 ns     in 16.0 / 0.0 ns
``scan_ahb_out``                                                   ahb_clk      out 5.1 / 0.0 ns    out 18.0 / 0.0 ns
=================================================================  ===========  ==================  ==================

An input budget is the delay outside the block after the clock edge, and an
output budget is the time that the chip's capture needs before the next
edge. ``core_rst_n`` is held to one period from its pin with no hold check.
In mode ``func`` its release passes synchronizers. In mode ``shift`` it
reaches every register that it clears directly, and the exception rests on
the test rule of section 6: the reset changes only while both clocks are
stopped. ``ahb_hresetn`` is timed like the other AHB inputs, with recovery
and removal at the registers it clears. Every output is driven from a
register, except ``ahb_hreadyout`` and ``ahb_hresp``, which pass through one
gate after their registers.

6 Resets
========

Both resets are active low and asserted asynchronously. Each must be
asserted for at least 100 ns with both clocks running, which covers more
than 8 ``core_clk`` cycles and 4 ``ahb_hclk`` cycles. At power-up both must
be asserted until both clocks run. The table gives what each reset clears
and what it keeps.

=================  =========================  ==================================================  ===========================================
Reset              Release                    Clears                                              Keeps
=================  =========================  ==================================================  ===========================================
``core_rst_n``     Any time. Two-stage        Every core register of the top and the tiles,       RAM contents, because no register that
                   synchronizers in the top   tones in flight, the update round, ``sync_count``,  drives a RAM pin or feeds one through gates
                   and in every tile          ``DROP_COUNT``, every register of the map, and      has an asynchronous reset, and the pin
                                              the handshake registers on both sides               registers' enables clear at a clock edge
``ahb_hresetn``    Synchronous to             The AHB slave's state and response, the wait        Core registers, RAM contents, tones in
                   ``ahb_hclk``, as the       window counter, and the handshake registers on      flight, and the held address, data and
                   fabric releases it         both sides                                          direction of the handshake
=================  =========================  ==================================================  ===========================================

While the core reset is asserted, and until the slave sees
``core_ready`` again, every AHB transfer receives ERROR. That includes an
access in the first cycle after the release and a transfer that was waiting
when the reset was asserted. The reset synchronizer and its edge-timed
copy, the core-side ready register and the slave's ready synchronizer bring
``core_ready`` to the slave within five ``core_clk`` and four ``ahb_hclk``
cycles of the release,
so a transfer whose address phase comes seven or more ``ahb_hclk`` cycles
after the release is taken at the rated clocks. After
an AHB reset alone, the slave takes an address phase in the first cycle
after the release and inserts wait states until the core-ready flag
returns. A transfer that the core had already taken completes intact, and
one that it had not taken is cancelled. The core side's request and
acknowledge registers clear at the second ``core_clk`` edge after the
assertion, all at that edge, so no transfer is repeated. The first ``frm_symbol`` after a
core reset starts operation.

A core reset that meets a register write in its last wait states ends it
with the two-cycle ERROR response within the 8 wait states of the interface
description's section 3. ``ahb_hreadyout`` and ``ahb_hresp`` pass through
one gate after their registers (the design review's section 4).

With ``test_mode`` at 1 the reset synchronizers are bypassed, so the tester
controls both resets directly. The tester must then change ``core_rst_n``
only while ``core_clk`` and ``ahb_hclk`` are stopped, because the shift
mode's constraints make no removal check on it.

7 Test
======

The block has full mux-D scan and no access to the RAMs' built-in self-test,
whose ports are tied inactive. The table gives the test controls.

=================  ====  ===========================================================================
Port               Dir   Function
=================  ====  ===========================================================================
``scan_en``        in    Shift enable of every scan flop and test enable of every clock gate
``test_mode``      in    Bypasses the reset synchronizers of the top, the tiles and the handshake
``scan_in``        in    Eight core-clock chains, west edge
``scan_out``       out   Eight core-clock chains, east edge
``scan_ahb_in``    in    One AHB-clock chain, west edge
``scan_ahb_out``   out   One AHB-clock chain, west edge
=================  ====  ===========================================================================

In mode ``func`` both ``scan_en`` and ``test_mode`` are 0. In mode ``shift``
both are 1 and both clocks run at 25 MHz. Each core-clock chain runs from
its ``scan_in`` bit through the top's west segment, through every tile from
west to east and through the east strip to its ``scan_out`` bit, with 1,569
to 1,576 flops. The AHB-clock chain holds 86 flops. A lockup latch ends
every segment, so a chain takes no extra cycle at a segment's end.

8 Power
=======

The supply pins are the block's TopMetal1 straps of ``VDD`` and ``VSS``.
They are 6.00 um wide, run north to south over the full height, and
alternate so that each net has one strap every 84 um and a ``VDD`` strap
lies over the supply band of every coefficient RAM. The chip's grid joins
them from TopMetal2 straps that cross them east to west.

The block's static IR-drop limit is 3% of the supply, shared as 1.5% in the
tile and 1.5% in the top. Both shares are judged with ideal supplies on the
TopMetal1 pins, so the drop of the chip's own grid up to those pins is not
part of the 3%. Power is judged at the typical corner from the activity of
the bench run ``test=workload``, averaged over the whole run. The run loads
the RAMs through the AHB slave for its first 2.36 ms of 3.20 ms, then
streams four bands, an update round in idle symbols and one more band, so
the average understates the top's power in a sustained band. Each tile
counts with the power of its own workload run, and glitch power is left
out.

9 Routing over the block
========================

The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip,
which may run signals and supply straps in TopMetal2 anywhere over the
block. Nothing of the chip may be drawn on Metal1 to TopMetal1 inside the
outline.

The chip's TopMetal2 over the block must keep the kit's rules, among them
rule TM2.bR. Two TopMetal2 lines must be at least 5.0 um apart where at
least one of them is wider than 5.0 um and they run side by side for more
than 50 um. Wide supply straps over the block are the usual case.

10 Keep-outs and halos
======================

The keep-outs of the block lie inside its outline. They are set by
flow/vrx_slice/floorplan.cfg, and the table lists them for reference.

======================================  =====================================================================
Keep-out                                Extent
======================================  =====================================================================
Macro halo of every RAM                 2.88 um on each side, rows begin 3.06 um from every macro
Tile channels                           Five placement blockages of 10.08 um between the tiles
Over each turned coefficient RAM        Only Metal5 east to west and TopMetal1 north to south
Over the south RAMs                     Metal5 macro grid over the RAMs' Metal4 supply stripes
======================================  =====================================================================

11 Figures of the current build
===============================

The table gives the figures that will change with the implementation. The
tile's figures come from run R54 (runs/r19_clean_build.rst), whose tile
files are unchanged since, and were met again by its sign-off at commit
c7c1a4e. The top's figures come from run R77 (runs/r23_link_reset_layout.rst),
the layout of revision 1.2 built in a fresh clone from the RTL of 7fdc81d,
whose fourth ECO stage and final stages ran at c7c1a4e. The views of
section 12 were written from that tile and R77's top. The tile is
signed off. The top's sign-off is open on its die-area goal alone, which is
listed in the README and in signoff/pending.

==========================================  ============================================  ==============================
Figure                                      R77 (top), R54 (tile)                         Source
==========================================  ============================================  ==============================
Outline                                     6,029.76 x 1,131.90 um (6.825 mm2)            Sign-off of the top
Core                                        6,020.16 x 1,122.66 um                        Sign-off of the top
West pins, first and last                   ``rx_valid`` at y = 388.92 um,                Pin view of the floorplan
                                            ``scan_ahb_out`` at y = 742.98 um
East pins, first and last                   ``dec_valid`` at y = 509.04 um,               Pin view of the floorplan
                                            ``scan_out[7]`` at y = 622.44 um
TopMetal1 supply straps                     75 of ``VDD``, 74 of ``VSS``                  Sign-off of the top (IR drop)
Mean clock arrival, slow / fast             ``core_clk`` 3.129 / 1.367 ns,                Sign-off of the top
                                            ``ahb_clk`` 1.093 / 0.604 ns
Core clock insertion, skew (flat)           At most 3.626 ns, skew 0.585 ns slow          scripts/flat_timing
                                            (limit 0.8 ns), 0.271 ns fast
Setup slack, ``func`` slow                  +0.533 ns (recovery), setup +0.926 ns         Sign-off of the top
Hold slack, fast                            +0.0211 ns (func), +0.0211 ns (shift)         Sign-off of the top
Setup slack, ``shift`` slow                 +18.22 ns                                     Sign-off of the top
Clock slew, typical                         67.0 ps (limit 150 ps)                        Sign-off of the top
Static IR drop, top                         0.259% (VDD), 0.122% (VSS)                    Sign-off of the top
Static IR drop, tile                        0.047% (VDD), 0.051% (VSS)                    Sign-off of the tile
Static IR drop, both levels                 0.306% (VDD), 0.173% (VSS), limit 3%          scripts/ir_total.py
Power, typical corner                       142.5 mW over the four bands of               Sign-off of the top
                                            ``workload``: 79.4 mW in the six tiles,
                                            31.8 mW in the eight RAMs
==========================================  ============================================  ==============================

12 Views and how to rebuild them
================================

12.1 Contents
-------------

``make handoff`` writes the views of both levels from the final database of
each level and from its sign-off run. Each level's folder holds the files
below, where LEVEL is ``vrx_slice`` or ``vrx_tile``.

================================  =================================================
File                              Contents and source
================================  =================================================
LEVEL.gds                         Layout, build/LEVEL/6_final.gds
LEVEL.lef                         Abstract with antenna areas on every signal pin
LEVEL_MODE_CORNER.lib             Timing model, MODE func or shift, CORNER slow or fast
LEVEL.v, LEVEL_pg.v               Final netlist without and with supply connections
LEVEL_slow.spef                   Sign-off extraction at the slow corner (max RC)
LEVEL_fast.spef                   Sign-off extraction at the fast corner (min RC)
LEVEL.func.sdc, LEVEL.shift.sdc   Constraints of each mode, as sign-off reads them
sdc.tcl                           Sign-off helper that the constraints source
LEVEL.pins                        Pin order, views/LEVEL.pins
sources.txt                       Source and SHA-256 of every copied file, sign-off verdict
================================  =================================================

The views are collected only from a sign-off run whose inputs are all
unchanged, which its report.json records by hash. A stale run stops the
collection with the files that changed, and the level must be signed off
again. The verdict of the run is written into sources.txt, so a hand-off of a
level that is not signed off says so. The GDS of the block is also compared
with the kit's RAM files by the RAM check of the own layout checks, and the
hand-off fails if any RAM differs.

12.2 Abstracts
--------------

The tile's abstract is the one the block was built with
(build/vrx_tile/views/vrx_tile.lef), in which the tile's Metal5 obstruction is
left out so that the block can route over the tile between its straps. The
block's abstract is written by ``write_abstract_lef -bloat_occupied_layers``
and obstructs Metal1 to TopMetal1 over the whole block. Its supply pins are
the TopMetal1 straps.

OpenROAD writes no antenna areas, so they are added from the level's final
database and the kit's cell LEFs. For each signal pin, ANTENNAGATEAREA is the
sum of the ANTENNAGATEAREA of every cell input on the pin's net inside the
level, and ANTENNADIFFAREA is the sum of the ANTENNADIFFAREA of the drivers
and antenna diodes on that net. A cell pin that gives an area for several
layers counts with its largest, which is the area seen from its highest
layer. In R25 every port of both levels reaches a buffer or a delay cell,
some with antenna diodes beside them. ``ahb_htrans[0]`` is not read, so both its areas
are 0.

12.3 Timing models
------------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with one mode and one corner loaded, from the final database and
sign-off's extraction of that corner. With several corners in one session the
fast model would get the slow corner's clock-to-output. The constraints are
the committed ones, read as sign-off reads them, with the clock tree
propagated. The clock ports are left without a driving cell, because
``write_timing_model`` would add its delay to every arc. The arcs include the
5% early and late derates of the constraints, so the chip should not derate
the models' arcs again. The cells are timed with their fast 1.32 V, -40 C
Liberty, and the RAMs with the kit's fast 1.32 V, -55 C views, since the kit
has no RAM view at -40 C.

The shift-mode models hold the scan ports' arcs, which the functional
constraints cut by false paths. The models list ``VDD`` and ``VSS`` as
inputs without arcs, since ``write_timing_model`` writes no power pins.

12.4 Parasitics and constraints
-------------------------------

The SPEF files are those that sign-off extracts at each corner, with its via
resistances and with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast corner. The SPEF that the flow's final stage writes is
nominal and is not handed off.

The constraints source the sign-off helper /opt/signoff/sdc.tcl, which
places each port budget against the mean clock arrival at the registers of
the loaded layout. A copy of the helper is in each folder as sdc.tcl. The
``source`` line must point to it when the constraints are read elsewhere.

12.5 View check
---------------

``make view-check`` builds the views and checks that they agree on every
pin. The checks are listed in the table below.

==============  ========================================================
Item            Rule
==============  ========================================================
Antenna areas   Every signal pin of each LEF has both areas and a shape
Liberty         Every LEF pin is in each model with the same direction
Netlists        Every signal pin is in LEVEL.v, every pin in LEVEL_pg.v
Pin order       Same pins, directions, layers and centres (0.5 nm)
Tracks          Each signal pin's centre lies on a track of its layer
Placed tile     Tile LEF pins equal to the abstract the block placed
Tile wiring     A wire of the block ends in every connected tile pin
==============  ========================================================

A pin that is missing, a file that cannot be read and a line that cannot be
parsed all fail the check. ``make view-check-selftest`` runs it on the small
views in tests/cases/view_check, which pass, and on fifteen bad inputs, each of
which must fail with its message.

