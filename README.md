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

![Top level after detailed routing](doc/img/vrx_slice.png)

The picture (`make pictures`, run R24) shows the routed top level: four
2048x64 coefficient RAMs turned R90 at the west end with 129.3 um channels,
the error and bit-loading RAMs along the south edge under a 160 um channel,
and the six tiles with their 10 um channels, under the supply grid.

## Status

The design is **not signed off**. The tile signs off (SIGNOFF PASS); the top
does not yet. Figures name their run; runs/README.rst lists every run and
runs/r11_closing_trials.rst holds the latest records.

R24 is the second full pass: `make -k -j2 NUM_CORES=8 signoff` in a fresh
clone that began empty at commit 4902cb2 and was brought forward to commit
2beda4b, each stage kept or redone by the content of its inputs. The tile
was built once at 4902cb2 (none of its inputs changed after), and the top
from its clock tree on at 4ed899c and from global route on at 2beda4b.
Commits after 2beda4b change only documents, pending rows, the picture and
one comment in flow/vrx_slice/floorplan.cfg.
The tile passed its sign-off in R24 with the figures of R20. The top's
sign-off in R24 ran every check, but two of its DRC decks had not ended
after 73 minutes when these figures were written down, so it has no verdict
or report.json; the own checks ran in a second invocation in the same clone,
and the IR sum, which needs that report.json, did not run. The figures below
come from R24 unless they name another run.

Closed:

- Specification, interface, design review, reference model with its vectors,
  RTL of both levels and both testbenches. Both benches pass against the
  model, with mutants and coverage in CI (lines 100% at both levels,
  branches 98.4% in the tile and 100% in the top).
- RTL freeze: the RTL, benches and model are frozen as of commit 8674c22,
  and none of them has changed since. Later RTL changes need a reason from a
  report, a review or a failing test.
- The tile signs off: SIGNOFF PASS with all 28 checks (R20 at commit 74c0fc5,
  and again in R24), setup +0.069 ns at the slow corner, hold +0.012 ns at the
  fast corner, DRC, LVS, antennas, IR drop, equivalence and the RTL
  comparison included. Useful skew on two gated clock nets and the
  hold-leftover round at global route closed its last setup and hold misses.
- At the top, the crossings of the AHB-to-core handshake, the unread
  `ahb_htrans[0]` and the tiles' scan inputs are listed in
  signoff/vrx_slice.toml with their reasons; crossings, structure, equiv and
  rtl pass at the top in R24.
- Scan stitching with lockup latches, the clock trunk of the top with one tree
  per RAM column, antenna repair on the top's global route, and the project's
  own checks, each seen to fail on a bad input.

Open:

- The top's sign-off (R24) fails on setup -1.210 ns on 85 endpoints, hold
  -0.026 ns on 2 scan endpoints, recovery -0.003 ns on 2 endpoints from
  `ahb_hresetn`, 110 slew and 64 load misses, clock slew 187.6 ps against
  150 ps on 27 pins, 102 antenna nets, 6 router violations with 2 Metal5
  shorts over the turned RAMs (so LVS fails on those shorts), and DRC. The
  setup, slew and load misses follow chains of `sg13g2_buf_1` that the
  placer's repair leaves on high-fanout nets, which the tile already bars at
  global placement and the top does not yet. Each miss is in signoff/pending
  with its figure and cause. Port-register skew, output hold, crossings,
  structure, equivalence, the RTL comparison, IR drop, power, grid, gate
  simulation, mutants and coverage pass.
- DRC at the top: the wells deck finds 1,448 NW.b1 markers inside the four
  2048x64 RAMs, in R17 and R24 alike. The kit's RAM passes that deck on its
  own (0 markers). In the top's GDS, six of that RAM's subcells
  (`RM_IHPSG13_1P_CTRL`, `RM_IHPSG13_1P_COLDEC2` and others) are the 256x32
  RAM's cells of the same name: the stream merges the RAMs' GDS files, which
  share cell names with different contents, and one version of each name
  survives. The GDS stage must give each RAM's cells names of their own.
- Flat timing of both levels (R24): setup -1.453 ns, hold -0.062 ns; core
  clock skew 0.810 ns at the slow corner against 0.8 ns (0.386 ns at the fast
  corner); insertion at most 4.013 ns passes.
- The tile's utilization at sign-off is 65.2% against the 58% target; it is
  58% at placement, and the tree, the hold cells and the repairs add the
  rest.
- The top's utilization is 27.7% at sign-off (R24) against 52%. The outline
  that routes has 129.3 um RAM channels and a 160 um south channel, and the
  52% outline overflowed the global route by 38,033
  (runs/r08_top_floorplan.rst).
- The hold-leftover round is off at the top: each cell there reroutes its nets
  through all 30 congestion rounds, about 2 minutes a cell (R23).
- The functional-mode isolation run of the scan simulation toggles only about
  40% of the top's flops and writes no RAM, so it is weak evidence at the top
  level.

## Targets and measured results

Each figure names its run. "Not measured" means the run did not reach the
stage that measures it.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow corner, tile | 11.322 ns, slack >= 0 | +0.069 ns | R20, R24 sign-off |
| Core clock, setup at slow corner, top | 11.322 ns, slack >= 0 | -1.210 ns (85 endpoints) | R24 sign-off |
| Hold at fast corner, tile | slack >= 0 | +0.012 ns | R20, R24 sign-off |
| Hold at fast corner, top | slack >= 0 | -0.026 ns (2 scan endpoints); output hold passes | R24 sign-off |
| Scan shift | 25 MHz | tile: setup +1.03 ns, hold +0.030 ns; top: hold -0.026 ns (2 endpoints); every chain of both levels shifts in simulation | R11, R24 sign-off and scan simulation |
| Outline | about 5:1 | 6,029.76 x 1,131.90 um, 5.3:1 | R24 |
| Utilization, tile | 58% | 58% placed, 65.2% at sign-off | R6, R24 |
| Utilization, top | 52% | 27.7% at sign-off | R24 |
| Channels between tiles | at most 20 um | 10.08 um, no cells | R24 layout checks |
| Tile links on one track | every link | every link straight on one Metal3 track | R24 layout checks |
| TopMetal2 | none in the block | none at either level | R24 layout checks |
| Core clock skew, insertion | 0.8 ns, 4.6 ns on the flat design | skew 0.810 ns at slow, 0.386 ns at fast; insertion at most 4.013 ns; flat setup -1.453 ns, hold -0.062 ns | R24 flat timing |
| Static IR drop | 3% for both levels | tile 0.05%, top 0.15% (VDD, 1.79 mV) and 0.18% (VSS, 2.15 mV), each from its own sign-off check; the own sum (scripts/ir_total.py) did not run, since the top's report.json was not written | R20, R24 |
| Decision hop | at most 7 cycles | 5 | tile bench |
| Samples in to all decisions out | at most 48 cycles | 47 | top bench |
| Band | 1,536 cycles | 1,536 | top bench |
| Cells (estimate) | 16,000 a tile, 15,000 in the top, 111,000 in all | 15,059 a tile, 13,926 in the top, 104,280 in all (synthesis) | R5, R11 |
| DRC and LVS | no violation | tile: 0 violations, LVS clean; top: 1,448 NW.b1 (wells deck, from the GDS merge of the RAMs), 3 M5.b and 1 TM1.b (back-end deck), two decks unfinished; LVS fails on 2 Metal5 shorts | R24 sign-off |

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | Specification (spec.rst), interface (interface.rst), design review (design_review.rst), integration notes (integration.rst) |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking testbenches of both levels |
| model/ | Bit-exact reference model, placement check and vector generator |
| tests/cases/ | Vectors and bad inputs written by the project (generated files name their generator) |
| constraints/ | SDC by level and mode |
| flow/ | Synthesis, floorplan, pins, macros, power grid, scan, placement, clock tree, routing and finishing stages |
| scripts/ | The project's own checks (floorplan, layout, flat timing, IR sum, scan shift, four-state reset) |
| signoff/ | Sign-off configurations, the locked limits and the pending list |
| views/ | Hand-off views written by the flow (tile pin order) |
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
either part failed. It takes several hours: in R24 the tile took about 25
minutes to GDS at 8 threads, the top's detailed route 94 minutes, and the
top's sign-off over an hour, most of it in DRC. Each stage is kept or
redone by the content of its inputs. `make tile-gds` and `make slice-gds`
stop at the GDS of one level.

## Test command

`make ci` runs what the landing checks run: the model's tests; sign-off's
lock, design, bench, mutant and coverage checks at both levels; the tile flow
through global placement and scan stitching with its constraint checks; the
early sign-off of both levels; the floorplan and scan check; the scan shift and
isolation simulation of the placed tile; the four-state reset check; and the
self-test of every check that the project writes. `.ci/run` installs the
Python packages and calls `make ci`.
