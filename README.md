# tantalite-vrx

tantalite-vrx is one upstream vectoring receiver slice of a multi-pair DSL
access chip, hardened on IHP SG13G2 at 88.32 MHz. For every tone it applies a
6 x 6 complex MMSE feedforward matrix to the six received modes (four pairs
and their two phantom circuits), back-substitutes through the upper-triangular
factor from mode 6 down to mode 1, and slices each mode against its bit
loading. Six identical detection tiles (`vrx_tile`) form a chain, one tile per
mode. The top level (`vrx_slice`) holds eight SRAMs, the coefficient feeders,
the pilot-error accumulator, the update engine, an AHB-Lite slave and the
decision aligner. A tone vector is accepted every 6 cycles, so a band of 256
tones takes 1,536 of the 1,840 cycles of a 48 kHz symbol.

<img src="doc/img/vrx_slice.png" alt="Routed top level" width="720">

The picture (`make pictures PICTURE_STAGE=6_final`, run R77, top from the
RTL of commit 7fdc81d) shows the top level's final layout: four 2048x64
coefficient RAMs turned R90 at the west end with 129.3 um channels, the
error and bit-loading RAMs along the south edge under a 160 um channel, and
the six tiles with their 10 um channels, under the supply grid.

## Releases

| Release | Commit | Run | Verdicts |
| --- | --- | --- | --- |
| 1.0 | 577edd0 (first marked at 355b005) | R54 | `vrx_tile` SIGNOFF PASS 28; `vrx_slice` SIGNOFF OPEN on its die-area goal alone; own checks pass but the top's utilization |
| 1.1 | 2cf4f1a | R74, R75 | the core reset's clear of the RAM clients at a clock edge (specification, section 11.2): `vrx_tile` SIGNOFF PASS; `vrx_slice` SIGNOFF OPEN on its die-area goal alone (28 passed); own checks pass but the top's utilization |
| 1.2 | c7c1a4e (built and signed off there; the records follow it) | R76, R77 | the handshake's core side cleared at a clock edge by the link reset (specification, section 11.3): `vrx_tile` SIGNOFF PASS; `vrx_slice` SIGNOFF OPEN on its die-area goal alone (28 passed); own checks pass but the top's utilization |

The head builds the released floorplan by default (`make signoff` without a
`PLAN`). The bit-sliced strip (`PLAN=strip`, specification, section 16) is a
second plan whose top was never signed off; it is described under "The
strip plan" below.

## Revision 1.2: the AHB reset at the register handshake

An AHB reset asserted just before a `core_clk` edge cleared the core side's
request synchronizer and `ack_toggle` asynchronously, and the two clears
could fall on either side of the edge. `access`, which only the core reset
cleared, then took the mismatch as a request, and the last register write
was performed again (a `MEM_CMD` write with increment also wrote the next
word). In revision 1.2 the core-side link reset synchronizer is a
`vrx_reset_sync_edge` whose edge-timed output clears the request
synchronizer (`vrx_bit_sync_clear`), `ack_toggle` and `access` at one
clock edge, and `core_ready` alone keeps the asynchronous clear, so the
slave answers ERROR at once (specification, section 11.3; integration
notes, section 6). `make link-skew` (scripts/link_skew/link_skew.py)
simulates the top's synthesized netlist with the link reset reaching those
registers 30 ps apart, in both orders, 10 ps before a `core_clk` edge
after a `MEM_CMD` write with increment. On the netlist of b73e7e7 (release
1.1) it failed: `MEM_ADDR` read 0x7007 and the next word 0xAAAA5555. It
passes on the mended RTL, and its self-test rejects the two registers with
their asynchronous clears put back. The strip plan's patch does not touch
these registers.

Every figure below comes from runs R76 and R77 (runs/r23_link_reset_layout.rst),
built in a fresh clone. The tile's files are unchanged since 2ff6f54, so
its stages were kept and its sign-off was run again. The top was laid out
once from the RTL of 7fdc81d (R76); its fourth ECO stage and final stages
were run again at c7c1a4e (R77), and the figures of the top are R77's.

- **`vrx_tile` is signed off**: SIGNOFF PASS at c7c1a4e with every check
  passed (the lock comparison does not apply in a stand-alone clone),
  setup +0.092 ns, hold +0.018 ns, the same figures as release 1.0.
- **`vrx_slice`**: `SIGNOFF OPEN vrx_slice (not signed off): 28 passed;
  open: goals`. Setup +0.533 ns at the slow corner (recovery from
  `ahb_hresetn`; register setup +0.926 ns), hold +0.0211 ns at the fast
  corner, 0 router violations, DRC and LVS clean, no antenna net, IR drop
  0.259%, clock slew 67.0 ps.
- **Own checks**: scan shift of both levels, the four-state check, the link
  reset skew check, the RAM fan-in check, the tile links and channels, the
  IR sum (0.306% VDD) and the macro cells pass, and so does flat timing
  (core clock skew 0.585 ns at the slow corner, setup +0.092 ns,
  hold +0.021 ns). The top's utilization (22.8% placed) stays on the
  pending list.

The fourth ECO stage reads the SDC after its extraction (since 2ddc6d7),
so the AHB and core ports' budgets there are timed from the register that
sign-off chooses as nearest each clock's mean arrival, and its hold repair
sees the port hold that sign-off sees (runs/r23_link_reset_layout.rst). The
first three ECO passes and the final report still read the SDC before their
parasitics (both files are inputs of the tile's stages too), so their port
figures are not sign-off's. Every ECO stage in flow/ ran in this layout, so
no ECO script or patch of an earlier layout stands unused.

## Revision 1.1: the core reset at the RAMs

A core reset asserted just before an edge could clear the registers behind
a RAM pin register before the edge and the pin register's enable only after
it, so a RAM could take a whole write of a wrong word. In revision 1.1 the
RAM clients, the arbiters, the register file, the handshake's core side and
the host request are cleared synchronously by `core_rst_edge_n`, a copy of
the reset synchronizer's second stage that moves only at clock edges, and
the capture registers have no reset. `make ram-fanin`
(scripts/ram_fanin/ram_fanin.py) checks the top's synthesized netlist: no
register with a live asynchronous clear or set drives a RAM pin register or
feeds one through gates. It failed on the netlist of 2ff6f54 (420 sources)
and passes since. Shift mode's hold exception on the core reset now rests
on a stated test rule (integration notes, sections 5 and 6). Its layout
(R74, R75, runs/r22_revision_layout.rst) gave the top setup +0.616 ns
(recovery), hold +0.0599 ns and flat skew 0.592 ns.

Three changes of the fourth ECO stage (flow/eco_limits.tcl) came with that
layout and stand:

- The AHB clock's root buffer, which the tree builder put at the centre of
  its tree 1,075 um from the pin, is moved beside the pin. The AHB latency
  at the slow corner fell from 1.65 ns to about 0.96 ns, and `ahb_hresetn`,
  held to one core period into the core side's link reset synchronizer,
  went from -0.0011 ns (R73) to +0.616 ns (R75).
- The input buffer of a setup miss from a port is moved to its port
  (since dd54edc).
- A register clock pin over 0.16 ns of slew at the slow corner gets a buffer
  beside it. R74's global route detoured one AHB leaf net to 2,110 um for a
  half-perimeter of 368 um, and its far register read 386 ps at the typical
  corner against 150 ps.

R73's flat skew of 1.225 ns came from one aligner register on a copy of a
`clk_west3` tap buffer that R73's global-route repair had cloned. The
repair's sequence still allows cloning, so flat timing is what guards
against it.

Release 1.0 (R54, runs/r19_clean_build.rst) signed off the tile with the
same figures, and its top passed every check but the die-area goal:
setup +0.353 ns (recovery), hold +0.0009 ns, flat skew 0.727 ns.

## The strip plan

The second plan puts the top on an outline within the die-area goal and
slices the RAM strip by bit (specification, section 16, `make PLAN=strip`).
It builds from the committed files: its settings in
flow/vrx_tile/strip.cfg and flow/vrx_slice/strip.cfg, its RTL changes in
flow/vrx_slice/strip_rtl.patch, which make applies to copies of rtl/.
Its figures come from runs R55 to R72 (runs/r20_bit_sliced_strip.rst,
commits in runs/README.rst).

Done and measured:

- **The strip tile is signed off** (AR-1): SIGNOFF PASS with 27 checks in
  R69 (flow of commit 88430fb, `signoff run --record`), setup +0.053 ns,
  hold +0.018 ns, die area 470,880 um2, its pins in the coefficient RAMs'
  bit windows three tracks apart (views/vrx_tile_strip.pins). The ECO
  stage now buffers weak drivers on the setup misses (R55's `a22oi_1` on
  112 fF at 1.46 ns of slew). runs/signoff.csv holds the released
  tile's figures, so the strip tile's record check fails against it.
- Each RAM bit's capture and pin registers, with their selects, stand in
  the bit's window, fixed by the floorplan stage for the global placer.
- The plan's RTL launches every RAM pin register on the falling edge, lets
  the capture registers drive the first tile, gives the coefficient RAMs
  host registers of their own, and (since commits 6e5035e and 0b63924)
  sends the update engine's coefficient requests and the accumulator's
  write backs through registers, with the pin registers loading every
  falling edge without a hold on the request. R67's extraction had 968
  setup misses, all on half-period paths into the pin registers (worst
  -4.84 ns, from the update engine); after the change the tree stage of
  R72 had none. The locked top bench passes on the patch (16 of 16, band
  1,536 cycles, latency 47), as do design, coverage and mutants.
- Without the pin registers' load enables the top's logic lost about
  21,000 um2 (223,857 um2 at synthesis in R70 against 245,058 in R67), so
  the outline is 30.24 um narrower: 5,703.36 x 1,026.06 um (5,851,990
  um2), placed at 51.1% in R72 (own utilization check passes at 52 +- 2).
- The cut-line budget counts every bit window and each channel's density
  with the tree and hold cells estimated (`make cutline`, gate 0.8 of
  every cut and 70% of every channel).

Open:

- No candidate passes the budget's gate. R72 misses it on channel 2: 0.80
  of its rows with the tree estimated, and its cuts at 1.04 to 1.10, as
  R67 (0.82 and 1.07) did, whose global and detailed routes were clean.
- R72 (the plan at commit 6ff8629) is routed in detail but not signed
  off. Its tree stage read setup 0.00 ns and hold +0.04 ns with 163 hold
  cells; its global route had no overflow and read setup -0.48 ns (18
  endpoints: the core reset's budgets to the tiles and the host's write
  mask into the pin registers) and hold -0.77 ns, at the coefficient RAMs'
  host write data and mask registers in the west strip, which the register
  file's gated clock (`access_clk`) loads from copy registers on
  `core_clk`. The detour listing found 159 nets (21 of them clock nets)
  before its detailed route, which ended with 0 violations after 1 h 26
  min at 12 threads. On its extraction 440 endpoints missed setup (worst
  -4.38 ns) and 494 hold (worst -1.15 ns). The setup misses are mostly
  the half-period paths from the host's write data and mask registers to
  pin registers up to 2,700 um east, launched late by `access_clk`, whose
  routed leaves stood 207 to 904 um from their registers. Those registers
  load one and a half cycles before the pin registers take them, but no
  multicycle exception is taken without a proof. The first ECO pass's
  repair estimate was -0.150 ns of setup and +0.080 ns of hold, with 1,075
  hold cells, 169 buffers at weak drivers and 31 clock leaves moved; its
  detailed route of the 3,107 changed nets still had 14,935 violations
  after four passes, where the run was stopped. Next: launch the host's
  registers on the falling edge of `access_clk` (a full cycle to the pin
  registers and half a period of hold from the copy registers), or prove
  the multicycle path; keep the gated tree's leaves by their registers;
  find the global router's clock detours.
- The falling-edge trees' root fanout over 8 is left to the fourth ECO
  stage; their skew and the flat timing of a strip top were not measured.
- The floorplan check of the strip tile's scan database (`make PLAN=strip
  check-floorplan`) fails on one item: global placement left three flops
  0.84 um past the core's east edge. The place stage legalises them, and
  sign-off's placement check passes.
- One mutant of the patch's RTL survives the locked bench: the copy of
  `MEM_WDATA1` that never loads (survivor 109). The bench writes that word
  of a coefficient RAM only in stream mode, which takes the register write
  data directly. The bench is locked, so the miss stands.

## Open items

The top's open items (signoff/pending gives each with its run and commit):

| Item | Best figure | Run | Cause |
| --- | --- | --- | --- |
| Die area (goal) | 6,825,085 um2 against at most 5,885,000 um2 | R54, R73, R75, R77 | The channels were widened until the top routed. Three floorplans at 5,883,018 um2 (R35 to R37, runs/r13_floorplan.rst) overflowed the global route. At their demand the four RAM channels need about 65 um more width than the goal leaves, so the goal needs less traffic between the south channel and the RAM channels, not another division of the same width |
| Utilization | 22.8% placed against 52% (R75: 22.7%, R54: 22.1%) | R76, R77 | The same outline |

Weaknesses that sign-off does not judge, found by the runs named:

- Antennas where the top's router or signoff's check reads an abstract. The
  kit's antenna deck, made strict as 'signoff help closing' (section
  ihp-sg13g2) gives it, flagged 140 gate polygons in R51's top GDS, 100 of
  them over the ratio of 220 that may stand (worst 368.1), all on the links
  between neighbouring tiles. Since commit 445ae62 each tile puts a diode
  beside each of its 652 west and east input pins. On R53's final top GDS
  (whose DEF R54 repeated) the deck flagged no link (31 minutes, four
  threads), and the same on R54's. It flagged three
  gates (six polygons). Two are top cells at ratios of 201.3 and 200.2,
  under 220. One is a gate inside `err_ram0` at 252.3, behind `A_ADDR[4]`,
  whose driver joins the net only over Metal5. OpenROAD's check reads 189.7
  there, because it does not count the RAM's own Metal2 behind the pin. It
  is not fixed in the flow. A diode beside the RAM pin cleared it in a trial
  on R54's final database (doc/design_review.rst, RF-4). `make
  slice-antenna` runs this deck, and `make signoff` does not. On R77's final
  GDS it flagged 8 gate polygons (40 markers), all in top cells at ratios of
  200.7 to 202.6, none over 220 and none inside a RAM (about 20 minutes,
  four threads).
- The global router may detour a short net far from its pins. In R51 and
  R52, one net with its loads within 400 um of the driver was routed out to
  3,022 um, and only the first ECO pass's buffer mended it (11.5 ns of
  setup). Before every detailed route, scripts/route_detour.py now lists
  each net whose guides exceed three times its pins' half-perimeter and that
  by more than 500 um (limits in each level's route.cfg), in the stage's
  report route_detours.txt. A listed net does not stop the flow, since
  R54's signed-off global routes have 37 such nets at the top (25 of them
  out to the channel between `cof_ram3` and the first tile) and 12 in the
  tile; the stage stops only when the check cannot run.

runs/README.rst lists every run; runs/r19_clean_build.rst holds R49 to R54, runs/r21_reset_edge_clear.rst R73, runs/r22_revision_layout.rst R74 and R75, and runs/r23_link_reset_layout.rst R76 and R77.
doc/integration.rst gives chip integration the block's pins, clocks, resets,
supplies, keep-outs and views.

## Targets and measured results

Every row comes from R76 and R77 (tile from the files of 2ff6f54, signed
off at c7c1a4e; top from the RTL of 7fdc81d with the flow of c7c1a4e), unless
it names another run.

| Target | Limit | Tile | Top | Source |
| --- | --- | --- | --- | --- |
| Setup at the slow corner, func | slack >= 0 at 11.322 ns | +0.092 ns | +0.533 ns (recovery; register setup +0.926 ns) | sign-off |
| Hold at the fast corner, both modes | slack >= 0 | +0.018 ns | +0.0211 ns | sign-off |
| Scan shift at 25 MHz | slack >= 0 | setup +1.036 ns (R54), hold +0.018 ns | setup +18.22 ns, hold +0.0211 ns | sign-off |
| Scan chains in simulation | every chain shifts | 8 of 8 | 9 of 9 | own scan-shift check |
| Slew, load and fanout | no pin over the Liberty limits | none | none (worst load 283 fF of 300) | sign-off |
| Utilization | tile 58%, top 52% | 57.6% placed | 22.8% placed | own utilization check |
| Die area (goal) | tile <= 480,000 um2, top <= 5,885,000 um2 | 470,880 um2 | 6,825,085 um2 | sign-off |
| Outline | about 5:1 | 470.88 x 1,000 um | 6,029.76 x 1,131.90 um, 5.3:1 | sign-off |
| Channels between tiles | at most 20 um |  | 10.08 um, no cells | own layout checks |
| Core clock skew and insertion, flat | 0.8 ns, 4.6 ns | 0.416 ns in the tile (R54) | flat 0.585 ns at slow, 0.271 ns at fast; insertion at most 3.626 ns | sign-off (tile), own flat timing |
| Flat setup and hold, six tiles in place | slack >= 0 |  | setup +0.092 ns, hold +0.021 ns | own flat timing |
| Clock slew | 150 ps at the typical corner | 87.9 ps (R54) | 67.0 ps | sign-off |
| Static IR drop | 3% for both levels | 0.051% | 0.259%; 0.306% summed over both levels | sign-off, own IR sum |
| Power, typical corner | (reported) | 13.23 mW | 142.55 mW over the four bands of `workload` | sign-off |
| Antennas | none over the ratio | none | none; the strict deck flagged 8 gate polygons on R77's GDS, all at ratios of 200.7 to 202.6, none over the 220 that may stand | sign-off, `make slice-antenna` |
| DRC and LVS | no violation | clean, extra rules included | clean (the kit's extra rules are not run at this size) | sign-off |
| Decision hop | at most 7 cycles | 5 |  | tile bench |
| Samples in to all decisions out | at most 48 cycles |  | 47 | top bench |
| Band | 1,536 cycles |  | 1,536 | top bench |
| Cells (estimate) | 16,000 a tile, 15,000 in the top, 111,000 in all | 15,059 at synthesis | 15,086 at synthesis, 21,373 placed | sign-off, own utilization check |

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | Specification (spec.rst), interface (interface.rst), design review (design_review.rst), integration notes (integration.rst) |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking testbenches of both levels |
| model/ | Bit-exact reference model, placement check and vector generator |
| tests/cases/ | Vectors and bad inputs written by the project (generated files name their generator) |
| constraints/ | SDC by level and mode |
| flow/ | Synthesis, floorplan, pins, macros, power grid, scan, placement, clock tree, routing, ECO, finishing and hand-off stages |
| scripts/ | The project's own checks (floorplan, layout, flat timing, IR sum, scan shift, four-state reset, link reset skew, RAM pin fan-in, hand-off views, cut lines, route detours) |
| signoff/ | Sign-off configurations, the locked limits and the pending list |
| views/ | Pin orders of both levels, written by their generators |
| runs/ | Table and records of implementation runs |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which judges every level. Only its SIGNOFF PASS counts as signed off. It also
needs OpenROAD with OpenROAD-flow-scripts' IHP SG13G2 platform files, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Build

`make signoff` builds both levels from the RTL to GDS, runs `signoff` on each
and then the project's own checks, whatever the sign-off verdicts; it fails if
either part failed. Each stage is kept or redone by the content of its
inputs. `make tile-gds` and `make slice-gds` stop at the GDS of one level.

The tile puts an antenna diode beside each of its west and east input pins
before its global route (flow/vrx_tile/port_diodes.tcl), and makes one ECO
pass on its routed database (flow/eco.tcl with flow/vrx_tile/eco.cfg,
`make tile-eco`). At the top, three ECO passes (`make slice-eco`, `make
slice-eco2`, `make slice-eco3`) repair timing, slew and load on the
extracted routes, split long nets with a pin over a limit, move clock leaf
buffers that stand far from their registers, and route the changed nets
again; the second and third also add antenna diodes in bounded rounds. A
fourth stage (flow/eco_limits.tcl, `make slice-eco4`) clones drivers over
the fanout limit, buffers each net with a pin within 5% of its slew or
capacitance limit, puts a buffer beside each register whose clock pin reads
over 0.16 ns of slew at the slow corner, moves a clock's root buffer that
stands over 100 um from its input port and the input buffer of a setup miss
from an input port beside their ports, and ends with a hold repair of at most 0.2% of the cells on
its own extraction.
`PLAN=strip` builds the second plan (specification, section 16) in the
same build folder: each stage reads the plan's strip.cfg after its own
settings, the top is synthesized from copies of rtl/ with
flow/vrx_slice/strip_rtl.patch applied (build/strip_rtl), the tile's pin
view is views/vrx_tile_strip.pins, and the tile takes the plan's second to
fourth ECO passes. `make PLAN=strip cutline` gives the top's cut-line
budget and `make PLAN=strip groute-trial` a trial global route of the
placed top. Without a finished tile, `TILE_VIEW_SOURCE=4_place` lets the top
read the placed tile's views.
`make tile-antenna` and `make slice-antenna` run the strict antenna deck on
a level's final GDS with four threads and fail on any marker over the ratio
of 220 (build/<level>/reports/antenna_strict.txt).
`make handoff` writes the views for chip integration from the final
databases and the sign-off runs, and `make view-check` checks them
(doc/integration.rst, section 12).

At 8 threads (R53, beside R52 until 03:57) the tile took 33 minutes to its
detailed route and 29 more for its ECO pass. The top's detailed route took
63 minutes. Its ECO passes took 34, 51 and 90 minutes and its fourth stage
27. The top's sign-off took about 25 minutes, most of it in DRC. R51, alone on
the machine, gives shorter times: 42 minutes for the top's detailed route
and 36, 46 and 26 for its ECO passes.
At 12 threads (R76, R77) the top took 19 minutes from synthesis to the
end of its global route, 36 for its detailed route, 46, 14 and 11 for its
ECO passes and 8.5 for the fourth stage; its sign-off took about 20
minutes.

## Test command

`make ci` runs what the landing checks run: the model's tests; sign-off's
lock, design, bench, mutant and coverage checks at both levels; sign-off's
design and bench checks on the strip plan's patched RTL (`make
strip-bench`); the tile flow
through global placement and scan stitching with its constraint checks; the
early sign-off of both levels; the floorplan and scan check; the scan shift and
isolation simulation of the placed tile; the four-state reset check; the
link reset skew check and the RAM pin fan-in check on the top's synthesis
netlist; and the self-test of every check that the project writes.
`.ci/run` installs the Python packages, and Icarus Verilog where it is
missing, and calls `make ci`.
