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

The picture (`make pictures PICTURE_STAGE=6_final`, run R46) shows the
top level's final layout: four 2048x64 coefficient RAMs turned R90 at the
west end with 129.3 um channels, the error and bit-loading RAMs along the
south edge under a 160 um channel, and the six tiles with their 10 um
channels, under the supply grid.

## Release 1.0

Release 1.0 is this revision (it was first marked at commit 355b005, before
the top had a finished run). The tile's figures come from run R53: `make
-k -j2 NUM_CORES=8 signoff` in a fresh clone that began with an empty build
folder at commit 445ae62. After the tile's first sign-off missed setup, the tile's
ECO pass was added (commit ecdefb3) and made in the same folder, and `make
-k -j2 NUM_CORES=8 signoff` was run there again; the content stamps kept
the stages whose inputs were unchanged (runs/r19_clean_build.rst). Commits
after ecdefb3 change only documents, records and the pending list.

- **`vrx_tile` is signed off**: SIGNOFF PASS with all 28 checks in R53.
  Setup +0.092 ns, hold +0.018 ns; 652 link diodes and one ECO pass since
  R43. `signoff run --release` has not been run on R53's tile; on R51's
  tile (commit b3da237, no diodes) it gave SIGNOFF PASS 28.
- **`vrx_slice`**: not yet signed off at this revision. R53's top passed its
  three ECO passes with no router violation and no antenna net, and was in
  the detailed route of its fourth ECO stage (25 violations after six
  passes) when this revision was cut. The top's latest sign-off figures come
  from R51 (commit b3da237, a clean build on another machine, lost with it):
  `SIGNOFF FAIL vrx_slice: 27 passed; failed: electrical, record; open:
  goals`, with bench, coverage, mutants, gatesim and clocks passing for the
  first time on a routed top. The fourth ECO stage (commit ba6deb2) was made
  on R51's third pass, and a second sign-off of that result passed
  electrical (19 of 19), slack, clocks, bench, coverage, gatesim, mutants,
  ir, routing, rtl and lvs before its machine was shut down, with drc,
  goals and record unfinished.

The top's open items (signoff/pending gives each with its run and commit):

| Item | Best figure | Run | Cause |
| --- | --- | --- | --- |
| Die area (goal) | 6,825,085 um2 against at most 5,885,000 um2 | R51 | The channels were widened until the top routed; three floorplans at 5,883,018 um2 (R35 to R37, runs/r13_floorplan.rst) overflowed the global route. At their demand the four RAM channels need about 65 um more width than the goal leaves, so the goal needs less traffic between the south channel and the RAM channels, not another division of the same width |
| Utilization | 22.1% placed, 27.3% at sign-off, against 52% | R51 | The same outline |
| Sign-off of the top at this revision | R51: electrical failed on 5 pins, mended by the fourth ECO stage in its partial second sign-off | R51, R53 | R53's top stopped in the fourth stage's detailed route (17 Metal5 shorts among 25 violations); drc, goals and record of the fourth stage's result were not reached in R51 |

Weaknesses that sign-off does not judge, found by the runs named:

- Antennas across the tile edges. sign-off reads the tile as an abstract
  with no antenna areas. The kit's antenna deck made strict as 'signoff
  help closing' (section ihp-sg13g2) gives it flagged 140 gate polygons in
  R51's top GDS, 100 of them over the ratio of 220 that may stand (worst
  368.1), all on the links between neighbouring tiles. Since commit
  445ae62 each tile puts a diode beside each of its 652 west and east input
  pins; R53's top GDS, with them, had not been written when this revision was cut. This deck is run by hand, not by `make signoff`.
- The global router may detour a short net far from its pins: in R51 and R52
  one net with its loads within 400 um of the driver was routed out to
  3,022 um, and only the first ECO pass's buffer mended it (11.5 ns of
  setup). No check looks for such a detour before the detailed route.

runs/README.rst lists every run; runs/r19_clean_build.rst holds R49 to R53.
doc/integration.rst gives chip integration the block's pins, clocks, resets,
supplies, keep-outs and views.

## Targets and measured results

Each row names its run: R53 for the tile (commits 445ae62 and ecdefb3), R51
for the top (commit b3da237).

| Target | Limit | Tile | Top | Run |
| --- | --- | --- | --- | --- |
| Setup at the slow corner, func | slack >= 0 at 11.322 ns | +0.092 ns | +0.496 ns | R53 tile, R51 top |
| Hold at the fast corner, both modes | slack >= 0 | +0.018 ns | +0.068 ns | R53 tile, R51 top |
| Scan shift at 25 MHz | slack >= 0 | setup +1.036 ns, hold +0.018 ns | not kept | R53 tile |
| Scan chains in simulation | every chain shifts | 8 of 8 | 9 of 9 | R51 |
| Slew, load and fanout | no pin over the Liberty limits | none | 5 pins in R51's first sign-off; none after the fourth ECO stage (partial sign-off) | R53 tile, R51 top |
| Utilization | tile 58%, top 52% | 57.6% placed, 66.0% at sign-off | 22.1% placed, 27.3% at sign-off | R53 tile (placed: R51), R51 top |
| Die area (goal) | tile <= 480,000 um2, top <= 5,885,000 um2 | 470,880 um2 | 6,825,085 um2 | R53 tile, R51 top |
| Outline | about 5:1 | 470.88 x 1,000 um | 6,029.76 x 1,131.90 um, 5.3:1 | R53, R51 |
| Channels between tiles | at most 20 um |  | 10.08 um, no cells | R51 layout checks |
| Core clock skew and insertion, flat | 0.8 ns, 4.6 ns | 0.416 ns in the tile | flat 0.619 ns at slow, 0.334 ns at fast; insertion at most 3.644 ns | R53 tile, R51 flat timing |
| Flat setup and hold, six tiles in place | slack >= 0 |  | setup +0.101 ns, hold +0.036 ns | R51 flat timing |
| Clock slew | 150 ps at the typical corner | 87.9 ps | 53.9 ps | R53 tile, R51 top |
| Static IR drop | 3% for both levels | 0.051% | 0.433%; 0.480% summed | R53 tile, R51 |
| Power, typical corner | (reported) | 13.23 mW | 142.05 mW over the four bands of `workload`, 111.2 mW in the RAMs | R53 tile, R51 top |
| Antennas | none over the ratio | none; none in the strict deck | none; 100 gate polygons over 220 in the strict deck (run by hand) | R53 tile, R51 top |
| DRC and LVS | no violation | clean, extra rules included | LVS clean; DRC of the fourth stage's result not reached (R51's first sign-off: clean) | R53 tile, R51 top |
| Decision hop | at most 7 cycles | 5 |  | R53 tile bench |
| Samples in to all decisions out | at most 48 cycles |  | 47 | R46 top bench; the bench passes in R51 |
| Band | 1,536 cycles |  | 1,536 | R46 top bench; the bench passes in R51 |
| Cells (estimate) | 16,000 a tile, 15,000 in the top, 111,000 in all | 15,059 at synthesis, 20,288 placed | 14,042 at synthesis, 24,013 placed | R53 tile, R51 top |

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
| scripts/ | The project's own checks (floorplan, layout, flat timing, IR sum, scan shift, four-state reset, hand-off views, cut lines) |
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
the fanout limit and buffers nets still over the slew or capacitance limit.
`make handoff` writes the views for chip integration from the final
databases and the sign-off runs, and `make view-check` checks them
(doc/integration.rst, section 12).

At 8 threads (R53, beside another run until 03:57) the tile took 33 minutes
to its detailed route and 29 more for its ECO pass; the top's detailed
route took 63 minutes, its ECO passes 34, 51 and 90 minutes; its sign-off had not been reached
when this revision was cut. R51, alone on the machine, gives shorter times: 42 minutes
for the top's detailed route and 36, 46 and 26 for its ECO passes.

## Test command

`make ci` runs what the landing checks run: the model's tests; sign-off's
lock, design, bench, mutant and coverage checks at both levels; the tile flow
through global placement and scan stitching with its constraint checks; the
early sign-off of both levels; the floorplan and scan check; the scan shift and
isolation simulation of the placed tile; the four-state reset check; and the
self-test of every check that the project writes. `.ci/run` installs the
Python packages and calls `make ci`.
