# pbd: parameter-buffer decompressor and vertex fetch

pbd decodes compressed vertex blocks from a tile-based GPU's parameter buffer into a store of
decoded vertices, and returns single vertices to rasterizer setup on request. The tiler sends
decode commands and fetch requests, compressed lines come back from L2 on a 256-bit stream, and a
32-bit AHB-Lite port on a separate 400 MHz fabric clock holds control, status and counters. The
block runs at 1.06 GHz in ASAP7, flat, with ten SRAM macros: eight `fakeram_256x128` as four
bank pairs of the decoded-block store (in place of the withdrawn 256x256 shape) and two
`fakeram7_64x256` for the staging buffer. The GPU has four copies.

![pbd layout](doc/images/pbd_layout.png)

The picture is the final routed layout of run r07 (commit 609040e), drawn by
`make picture-final`: the staging macros on the north edge, the four store pairs on the south
edge, the vertex pins between pairs 1 and 2, and the 25 reserved M7 bands, which no wire of
the block enters, as the dark vertical stripes.

## Targets and results

Measured on the final layout of run r07 at commit 609040e, by sign-off run s02
(`make signoff`) and the project's own checks that the same target runs after it. Slack is
the worst over both modes; setup is judged at SS 0.63 V 100 C and hold at SS, TT and FF, with
extracted parasitics, 5% OCV and the specification's uncertainties. Paths into the SRAM
macros, and the macros' share of power and IR drop, rest on typical-only views and are
estimates.

| Target | Specification | Measured |
|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) at SS | setup slack +49.8 ps |
| Hold, every corner | slack at least 0 | +10.2 ps (worst, FF; +23.3 at SS) |
| Fabric clock `hclk` | 400 MHz, asynchronous | met (slack check, 36 of 36 items) |
| Scan shift | 100 MHz on both clocks | setup slack +0.72 ns |
| Port budgets | L2 425 ps, tiler 375 ps, vertex 470 ps, AHB 1.0 ns | met (constrained, sdc and slack checks) |
| Pin edges | L2 north, tiler west, vertex south, AHB east | as specified (floorplan check) |
| Outline | 3:2 at 46% starting utilization | die 301.32 x 200.88 um (60,529 um2), 45.72% at the floorplan (46.24% when the outline was frozen) |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 (routing check) |
| M7 reservation | a third of the tracks | 25 bands, 1,575 of 4,708 tracks (33.5%), open in the abstract |
| Static IR drop | 3% each rail | 1.92% |
| Vt mix | SLVT at most 25% of cells | 0.0% |
| Fetch hit latency | at most 6 cycles | 5 cycles (bench, every run) |
| Decode rate | 1.0 vertex per cycle | 1.000 (bench workload) |
| Fetch rate | 1.0 vertex per cycle | 1.000 (bench workload) |
| Withdrawn macro | none in any netlist | none (own check) |
| Size | about 50,000 cells (estimate), 100,000 ceiling | 73,699 after synthesis, 100,059 placed |
| DRC, LVS | no class of error beyond a stock block's | 0 judged violations, LVS passed |
| Coverage | 90% line and branch | 100% line, 99.2% branch |

Other figures of s02: power 111.7 mW in the bench's workload at TT (macros
72.1 mW), clk insertion delay 311 ps at SS with 29.1 ps of
skew, 15,981 um2 of standard cells and 14,348 um2 of macros.

## What is closed and what is open

Signed off: sign-off run s02 (`make signoff` on the content of commit 7992365, layout of
run r07) ended `SIGNOFF PASS pbd: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record`, and every own check that the target runs after it passed. The run
stood in a second work tree outside the project's usual place, so its lock check found no
locked limits to compare and was not applicable; the continuous-integration run of the same
content compared them and passed (`lock 2 of 2`). See `runs/signoff_s02.rst`.

Closed:
- The whole block at full size: every unit, `LANES` = 8, the ten macros, 36 scan chains.
- The flow from synthesis through scan, clock trees, routing, an ECO stage and GDS, rebuilt
  by `make` in about 10 minutes with 8 threads, and the hand-off views (`make handoff`).
- RTL freeze at commit 609040e, with the outline frozen since commit adeb861
  (core 294.84 x 196.56 um, die 301.32 x 200.88 um, 60,529 um2). See `runs/runs.rst`.
- The cases of the plan's two reviews, R1 to R17 in `doc/design_review.rst`.

Open:
- Global routing ends 4 gcell edges one track over the derated capacity, in the halo at the
  pin edge of macro b1_hi (run r07). The route stage allows at most two tracks over, and
  detailed routing closes them with no violation.
- The cell count is about 1.5 times the plan's estimate of 50,000 (recorded in run r02); the
  specification carries the measured figure, and nothing was padded or cut.
- The SRAM macros have typical views only, so the slack on their paths, their power and their
  share of the IR drop are estimates.
- The DRC deck judges windows drawn at random (131 of 651 in s01), not the whole die.

## Building

The repository builds from its own checkout and the installed tools. `make` rebuilds every
result from committed files into `build/` (best made a link to a folder under `/var/cache`).

| target | result |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform under `build/kit`, without the withdrawn 256x256 views |
| `make synth` | synthesized netlist, `build/pbd/synth/pbd.v` |
| `make floorplan place` | floorplan, power grid, M7 reservation, scan swap and stitching, placement |
| `make cts route eco finish` | clock trees, routing, the ECO stage and the final database |
| `make picture picture-final` | the placed and the final layout pictures under `build/pbd/picture` |
| `make handoff` | GDS, LEF abstract, Liberty by corner, netlist, SPEF, and SDC by mode and corner under `build/pbd/final` |
| `make check-handoff-sdc` | the hand-off netlist, SPEF and SDC in a fresh timing session against the sign-off slacks |
| `make equiv-synth equiv-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make checks` | the project's own checks: Vt mix, macro shapes, hit latency, scan shift, four-state reset |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make signoff` | the whole sign-off of the final layout |

The test command, which continuous integration runs, is `bash .ci/run`. It runs the sign-off
function checks (lock, design, bench, mutants and coverage), the flow through placement, the equivalence
of the placed netlist, the early sign-off checks on the placed DEF and the floorplan check, and
ends with a line `N passed, N failed`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS`
is signed off. Synthesis, place and route, simulation and equivalence run on the tools named in
`tools/README.rst`, which also holds every command line that names them. Verilator builds the
bench for sign-off, and OpenROAD draws the layout picture.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: format, units, pipeline, memories, clocking, floorplan and budgets |
| `doc/interface.rst` | ports, registers, handshakes, resets and the outcome where requests meet |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | the reference model, the bench runs, the own checks and the mutant results |
| `runs/runs.rst` | the table of runs and a record of each run that decided something |
| `doc/rebank.rst`, `doc/integration.rst` | the rebank note and the integration notes |
| `runs/signoff.csv` | the figures of the last recorded sign-off run (s02), written by `make signoff SIGNOFF_FLAGS=--record` |
