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
the top had a finished run). Its figures come from two runs:

- **`vrx_tile` is signed off**: SIGNOFF PASS with all 28 checks in R43
  (`make -k -j2 NUM_CORES=8 signoff` in a fresh clone that began empty at
  commit 2da7527), and `signoff run --release` also passes. No input of the
  tile has changed since.
- **`vrx_slice` is not signed off.** Its figures come from R46 at commit
  aff83d8: `make -k -j2 NUM_CORES=8 signoff`, whose build folder held R45's
  stages through the detailed route. R45 (commit 0fdd76f, the same flow files
  through the detailed route) ran the top from synthesis, with the tile's
  stages taken from R43's build by their content stamps, and its global and
  detailed route at 6 threads (runs/r18_sixth_pass.rst). Setup, hold, slew,
  load, antennas, routing, DRC, LVS, IR drop, flat timing and skew pass; the
  open items follow. `signoff run --release` on R46's top, with this
  revision's pending list, refuses as it must while items are open:
  `SIGNOFF FAIL vrx_slice (not signed off): 24 passed; failed: bench,
  coverage, mutants, gatesim, clocks, goals`. `make handoff` wrote both
  levels' views from R43's tile and R46's top, and `make view-check` passes.

Commits after aff83d8 change the ECO stage's clock-leaf rule (a7c3b6b,
tried on R46's routed top as R47; R48 ran it through the ECO passes on R45's
route but had not reached sign-off when this revision was cut) and
documents, records and the pending list.

The top's open items (signoff/pending gives each with its run and commit):

| Item | Best figure | Run | Cause |
| --- | --- | --- | --- |
| Clock slew, typical corner | 4 pins over 150 ps, worst 193.32 ps (R46); 53.2 ps in the trial R47 | R46, R47 | A leaf buffer of the AHB registers' gated clock stands 355 um from its registers. The ECO stage moves such leaves to their registers, but in R46 not those with a dummy load of the tree builder; a7c3b6b moves those too, and as a fourth ECO pass on R46 (R47) the clock check passed, but no full run of that commit has reached sign-off |
| Die area | 6,825,085 um2 against at most 5,885,000 um2 | R46 | The channels were widened until the top routed; three floorplans at 5,883,018 um2 (R35 to R37, runs/r13_floorplan.rst) overflowed the global route. The one-row pads, which routed on the wide outline in 46 minutes, have not yet been tried on a smaller one |
| Utilization | 22.1% placed, 27.1% at sign-off, against 52% | R46 | The same outline |
| Bench run `reset_alone` | `ahb_hreadyout` low for 9 cycles against 8 | R32, R46 | A core reset that meets a write's last wait states reaches the slave's ERROR answer through its ready synchronizer and its decision copy; answering one cycle sooner could end a transfer OKAY with HRESP high (doc/design_review.rst, section 4) |
| Coverage and mutants of the top | not measured while `reset_alone` fails | R32, R46 | As above; both passed before the run was added (R25: lines 100%, branches 100%) |

runs/README.rst lists every run; runs/r18_sixth_pass.rst holds R44 to R47,
runs/r17_fifth_pass.rst R43. doc/integration.rst gives chip integration the
block's pins, clocks, resets, supplies, keep-outs and views.

## Targets and measured results

Each figure names its run: R43 for the tile (commit 2da7527), R46 for the
top (commit aff83d8), R47 for the trial of the clock-leaf rule.

| Target | Limit | Tile | Top | Run |
| --- | --- | --- | --- | --- |
| Setup at the slow corner, func | slack >= 0 at 11.322 ns | +0.069 ns | +0.329 ns (recovery +0.233 ns) | R43 tile, R46 top |
| Hold at the fast corner, both modes | slack >= 0 | +0.012 ns | +0.064 ns | R43 tile, R46 top |
| Scan shift at 25 MHz | slack >= 0 | setup +1.031 ns, hold +0.012 ns | setup +17.529 ns, hold +0.064 ns | R43 tile, R46 top |
| Scan chains in simulation | every chain shifts | 8 of 8 | 9 of 9 | R43, R46 |
| Slew, load and fanout | no pin over the Liberty limits | none | none | R43 tile, R46 top |
| Utilization | tile 58%, top 52% | 57.6% placed, 65.2% at sign-off | 22.1% placed, 27.1% at sign-off | R43, R46 |
| Die area (goal) | tile <= 480,000 um2, top <= 5,885,000 um2 | 470,880 um2 | 6,825,085 um2 | R43 tile, R46 top |
| Outline | about 5:1 | 470.88 x 1,000 um | 6,029.76 x 1,131.90 um, 5.3:1 | R43, R46 |
| Channels between tiles | at most 20 um | | 10.08 um, no cells | R46 layout checks |
| Core clock skew and insertion, flat | 0.8 ns, 4.6 ns | 0.441 ns in the tile | flat 0.661 ns at slow, 0.365 ns at fast; insertion at most 3.650 ns | R43 tile, R46 flat timing |
| Flat setup and hold, six tiles in place | slack >= 0 | | setup +0.101 ns, hold +0.036 ns | R46 flat timing |
| Clock slew | 150 ps at the typical corner | 92.5 ps | 193.32 ps on 4 pins (open); 53.2 ps in the trial | R43 tile, R46 top, R47 |
| Static IR drop | 3% for both levels | 0.051% | 0.263%; 0.310% summed | R43 tile, R46 |
| Power, typical corner | (reported) | 13.23 mW | 141.8 mW over the four bands of `workload` | R43 tile, R46 top |
| Antennas | none over the ratio | none | none | R43 tile, R46 top |
| DRC and LVS | no violation | clean, extra rules included | clean (the kit's extra rules are not run above 10,000 cells) | R43 tile, R46 top |
| Decision hop | at most 7 cycles | 5 | | R43 tile bench |
| Samples in to all decisions out | at most 48 cycles | | 47 | R46 top bench |
| Band | 1,536 cycles | | 1,536 | R46 top bench |
| Cells (estimate) | 16,000 a tile, 15,000 in the top, 111,000 in all | 15,059 | 13,926 at synthesis; 96,840 placed in all levels | synthesis, R43 tile, R46 top |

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
either part failed. At 8 threads (R43) the tile reaches its sign-off verdict
in 42 minutes and the top its detailed route after 1 h 11 min. With the
one-row pads over the turned RAMs the router takes 46 minutes (R45, at 6
threads) and the three ECO passes about an hour (R46); the top's sign-off
took 16 minutes in R46 and 26 in R45.
Each stage is kept or redone by the content of its inputs. `make tile-gds` and `make slice-gds` stop at the GDS of one level.
At the top, three ECO passes (flow/eco.tcl, `make slice-eco`, `make
slice-eco2`, `make slice-eco3`) repair timing, slew and load on the
extracted routes, split long nets with a pin over a limit, move clock leaf
buffers that stand far from their registers, and route the changed nets
again; the second and third also add antenna diodes in bounded rounds. `make handoff`
writes the views for chip integration from the final databases and the
sign-off runs, and `make view-check` checks them (doc/integration.rst,
section 12).

## Test command

`make ci` runs what the landing checks run: the model's tests; sign-off's
lock, design, bench, mutant and coverage checks at both levels; the tile flow
through global placement and scan stitching with its constraint checks; the
early sign-off of both levels; the floorplan and scan check; the scan shift and
isolation simulation of the placed tile; the four-state reset check; and the
self-test of every check that the project writes. `.ci/run` installs the
Python packages and calls `make ci`.
