# pbd: parameter-buffer decompressor and vertex fetch

pbd decodes compressed vertex blocks from a tile-based GPU's parameter buffer into a store of
decoded vertices, and returns single vertices to rasterizer setup on request. The tiler sends
decode commands and fetch requests, compressed lines come back from L2 on a 256-bit stream, and a
32-bit AHB-Lite port on a separate 400 MHz fabric clock holds control, status and counters. The
block is specified at 1.06 GHz and signed off as a 1.20 GHz speed grade in ASAP7, flat, with ten
SRAM macros: eight `fakeram_256x128` as four bank pairs of the decoded-block store (in place of the
withdrawn 256x256 shape) and two `fakeram7_64x256` for the staging buffer. The GPU has four copies.
Since release 1.4 the layout holds 1,649 spare cells, so that a late fix can be made in the metal
layers alone (`doc/eco.rst`). Release 1.5 rebuilt the clock tree around the 322 clock gates and
took the hold buffers from 5,130 to 1,810. Release 1.5.1 cleared a global-route hot spot at store
macro `b1_hi` by keeping the write-pin band of its pair channel out of global placement (run r20),
and lets the clock tree take smaller buffers on its light nets. Release 1.6 adds the derivative
`pbd_compact`: the same RTL, macros, pins by edge, clocks and limits on a smaller 3:2 die of
275.40 x 183.60 um (16.5% less area), with a floorplan of its own (run r22), built by the same flow
with `make CONFIG=pbd_compact` and signed off as `pbd_compact` (run s11); pbd's layout is release
1.5.1's, bit for bit.

![pbd floorplan](doc/images/pbd_floorplan.png)

The floorplan of the final layout of release 1.5.1 (sign-off run s10, final DEF sha256
d7f89c57...), drawn from it by `make picture-floorplan` (a larger copy,
`doc/images/pbd_floorplan_large.png`, by `make picture-floorplan-large`): the staging macros on
the north edge, the four store pairs b0 to b3 on the south edge with the vertex pins between
pairs 1 and 2, the pin edges by port group, the 25 reserved M7 bands as blue stripes, and the 97
spare-cell clusters as red squares. Routing is left out. Pair 1's channel is empty above the
lowest write pin. `doc/images/pbd_gates_s10.png` (`make picture-gates`) marks the 322 clock gates
of that layout, one beside each macro's clock pin. pbd_compact's floorplan picture is
`doc/images/pbd_compact_floorplan.png`: store pairs 1 and 2 in the south corners, pairs 0 and 3 on
the north edge beside the staging macros.

## Targets and results

Measured by the release run of 1.6 (`runs/release_1.6.rst`): a fresh clone of commit b8eb9c0
(fast-forwarded to 0c01f70, which adds only s11's and r23's recorded figures and pictures, before
the sign-offs), `make`, `make handoff` and `make signoff SIGNOFF_FLAGS=--release` for both
configurations with 8 threads, which compared every recorded figure with sign-off runs s10 (pbd,
on the same final DEF, sha256 d7f89c57...) and s11 (pbd_compact, final DEF sha256 577934db...),
and the project's own checks that the same target runs after it. The commits after 0c01f70 add the
release's records, change documents, add the decode-rate check at other `LANES` values (run r24),
and add to the four-state reset check a run with the L2 stalled through the first reset, with a
sixth planted fault, `skid_reset`, that only it catches (run r25); none changes an RTL, `tb/`,
constraint or flow file or a figure of this table, and the sign-off configurations gain only that
fault. The pbd_compact column gives
s11's figures, which its release run equalled on the same final DEF. The bench, gate simulation, coverage, mutants and power workload run
at the grade's 0.833 ns. Slack is the worst over both modes; setup is judged at SS 0.63 V 100 C and
hold at SS, TT and FF, with extracted parasitics, 5% OCV and the specification's uncertainties. The
committed constraints are the 1.20 GHz grade's; a check at the specification's 0.943 ns has at
least the grade's slack (`doc/integration.rst`, section Speed grade). Paths into the SRAM macros,
and the macros' share of power and IR drop, rest on typical-only views and are estimates.

| Target | Specification | pbd (release 1.6 run; s10's layout) | pbd_compact (s11) |
|---|---|---|---|
| Power in the bench's workload (since 1.3) | at most 100 mW at TT and 0.833 ns (`power_mw`, a goal) | 93.50 mW (macros 55.68, of it 42.0 specified); 1.5: 93.99 mW; 1.4: 94.01 mW | 93.65 mW (macros 55.82) |
| Core clock `clk` | 1.06 GHz (0.943 ns) at SS; grade 1.20 GHz (0.833 ns) | setup slack +39.7 ps at 0.833 ns (1.5: +42.2; 1.4: +24.9); worst path `vx_ready` to `u_store.u_queue.count[1]`, the vertex port's input class | setup slack +53.0 ps at 0.833 ns; worst path `vx_ready` to `u_store.u_queue.count[1]`, as in pbd |
| Hold, every corner | slack at least 0 | +8.4 ps (worst, FF; +16.5 at TT, +26.3 at SS) | +7.8 ps (FF; +16.2 at TT, +21.1 at SS) |
| Fabric clock `hclk` | 400 MHz, asynchronous | setup slack +821.3 ps at SS | setup slack +822.0 ps at SS |
| Scan shift | 100 MHz on both clocks | setup slack +557.0 ps; all 36 chains shift (own shift simulation) | setup slack +521.6 ps; all 36 chains shift |
| Port budgets | L2 425 ps, tiler 375 ps, vertex 470 ps, AHB 1.0 ns | met (constrained, sdc and slack checks) | met |
| Pin edges | L2 north, tiler west, vertex south, AHB east | as specified (floorplan check) | as specified |
| Outline | fixed at RTL freeze: die 60,525 to 60,535 um2 | die 301.32 x 200.88 um (60,529 um2, 3:2), 45.48% of the core at the floorplan (floorplan check) | die 275.40 x 183.60 um (50,563 um2, 3:2; goal 50,558 to 50,568 um2), 54.66% of the core at the floorplan |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 (routing check) | M2 to M7 |
| M7 reservation | a third of the tracks | 25 bands, 1,575 of 4,708 tracks (33.5%), open in the abstract | 22 bands, 1,452 of 4,303 tracks (33.7%), open in the abstract |
| Static IR drop | 3% each rail, at the grade's power | 1.78% (worst rail) | 1.65% (worst rail) |
| Vt mix | SLVT at most 25% of cells | 0.0% | 0.0% |
| Fetch hit latency | at most 6 cycles | 5 cycles (bench, every run, at 0.833 ns; every run at 17 periods from 0.80 to 0.943 ns, `make bench-periods`, in CI) | 5 cycles |
| Decode rate | `LANES`/8 vertex per cycle at each accepted `LANES` (6 to 10), 1.0 at the built 8 | 1.000 at 8 lanes (bench workload at 0.833 ns); **misses at 6, 7, 9 and 10 lanes: 0.727, 0.800, 1.000 and 1.000 against 0.750, 0.875, 1.125 and 1.250** (run r24) | 1.000 at 8 lanes (same RTL) |
| Fetch rate | 1.0 vertex per cycle | 1.000 (bench workload at 0.833 ns) | 1.000 |
| Withdrawn macro | none in any netlist | none (own check, and a planted fault that it catches) | none |
| Size | about 50,000 cells (estimate), 100,000 ceiling | 69,789 after synthesis, 80,303 placed | 69,789 after synthesis, 80,622 placed |
| Scan-path hold buffers (since 1.1) | at most 1,600 feeding only scan inputs | 151 | 146 |
| Placed cells (since 1.1) | at most 88,000, spares included; 1.5.1: at most 80,500 | 80,303, of them 1,649 spares | **80,622, 122 over the bar of 80,500** (1,292 spares) |
| Global routing (since 1.2) | at most 9 edges one track over; detailed routing clean | 3 edges one track over (1.5: 12), none at `b1_hi`'s east edge; 0 router violations | 4 edges one track over; 0 router violations |
| DRC, LVS | no class of error beyond a stock block's | 0 judged violations, LVS passed | 0 judged violations, LVS passed |
| Coverage | 90% line and branch | 100% line, 99.2% branch | 100% line, 99.2% branch |
| Mutants | sign-off's bars (85%, control 70%) | 96.7%, control 85% (as 1.3; the survivors are 1.3's, mutant 98 listed in `tb/pending`) | 96.7%, control 85% |
| Hand-off constraints | equal to sign-off | 55 of 55 slacks within 2 ps (largest 0.048 ps) | every slack within 2 ps (largest 0.047 ps) |
| Spare cells (since 1.4) | a metal-only path for a late fix | 97 clusters of 17 cells, every cell within 31 um of one (run r15); a rehearsal change made in metal alone passed `[frozen]` (runs r16, r19 and r21) | 76 clusters of 17 cells, every cell within 28.7 um of one (r15's method on s11's layout); the rehearsal passed `[frozen]` (run r23) |
| Hold buffers (1.5.1) | at most 2,000 | 1,572 (1.5: 1,810; 1.4: 5,130) | 1,951 |
| `clk` insertion at SS (1.5) | at most 1.4's 318 ps, skew and port skew given | 292.9 ps, skew 48.1 ps, port skew 18.2 ps (limit 41.6) | **328.0 ps, 10.0 ps over the bar**, skew 51.2 ps, port skew 17.0 ps |
| Power in the workload (1.5.1) | at most 1.4's 94.01 mW | 93.50 mW | 93.65 mW |

Other figures of s10: 307.6 nJ for the workload's 3,290 ns, leakage 1.376 mW at TT, clock power
8.31 mW, 14,664 um2 of standard cells and 14,348 um2 of macros, 1,509 clock-tree cells, 796 mm of
routed wire. `runs/signoff_s10.rst` sets each against release 1.5 (s09).

## What is closed and what is open

Signed off: the release run of 1.6 ended `SIGNOFF PASS pbd: 30 passed` and `SIGNOFF PASS pbd_compact:
30 passed` (not applicable: frozen, antenna, rebuilt, levels), with the lock (the limits of both
configurations, and `tb/` equal to release 1.2.1's; its pending rows are mutant 98 and five rows
each of the rehearsal's own configurations `pbd-l2_bubble` and `pbd_compact-l2_bubble`, none of them
for `pbd` or `pbd_compact`), the records of s10 and s11, the goals (among them `power_mw` at most
100) and each configuration's five planted faults compared, and the own checks that `make signoff`
runs after each (147 PASS lines each, no FAIL; hand-off constraints within 0.048 ps). No sign-off item of either configuration is pending. Two of
pbd_compact's release bars that are not sign-off items are missed, after three attempts (below,
Open): `tb/pending` takes only rows that name a sign-off check, so they stand here and in
`runs/signoff_s11.rst`, not in a pending list. The decode rate that the requirements set at
`LANES`/8 is met at the built 8 lanes only, and missed at the other accepted values 6, 7, 9 and 10
(run r24, below, Open); those values are not built, and no sign-off item measures them.

Closed:
- The L2 request skid at power-up (run r25, `runs/r25_skid_reset.rst`). A `skid_valid` that powers
  up at 1 and is not reset would send an L2 read after the first reset that no command asked for.
  The RTL bench cannot show that: its simulator starts every flop at 0, and a core reset is allowed
  only while L2_IDLE reads 1, when the skid is empty. `make check-xreset` now also runs with
  `l2_req_ready` low through the first reset, and with the reset of `skid_valid` removed
  (`tests/faults/skid_reset.patch`) `l2_req_valid` is unknown at 196 of its 600 samples; the run
  with the L2 ready from time 0 passes that fault. CI runs the check and its bad cases, and
  sign-off's fault check plants the patch (5 of 6 faults passed in r25's faults-only runs;
  `withdrawn_macro` needs the built netlists, which r25 did not build). CI on a fresh clone of
  8f889d4 passed 18 of 18 steps in 765 s.
- The derivative pbd_compact (release 1.6). One flow builds both outlines: what depends on the
  outline (core steps, macro places and orientations, back-gap blockages, pin spans, write bands,
  spare plan, placement density and the ECO round's slew limit) is read from
  `flow/config/CONFIG.txt`, and `make` with no variable rebuilds s10's final DEF bit for bit. Run
  r22 (`runs/r22_compact_floorplan.rst`) judged pbd's south row fitted to the outline (188 edges
  over at global route, up to 3 tracks, placed setup -14.0 ps) against split pairs (store pairs 1
  and 2 in the south corners, pairs 0 and 3 on the north edge beside the staging macros: 7 edges,
  +9.6 ps) at placement and global route, with the M6 demand over `b1_hi` and `b2_lo`, and took the
  split pairs; review R42 to R51 read it against the map and the paths. Its first layout passed
  sign-off but missed four release bars (hold buffers, placed cells, insertion, power); three
  attempts followed (write bands, inner pairs, placement density), and density 0.72 brought the
  hold buffers to 1,951 and the power to 93.65 mW. s11 (`runs/signoff_s11.rst`): `SIGNOFF PASS
  pbd_compact: 29 passed`, setup +53.0 ps at SS, hold +7.8 ps at FF, 4 edges one track over, IR
  drop 1.65%, every cell within 28.7 um of a spare cluster by r15's method (pbd: 30.2 um). The hand-off set is built by `make
  CONFIG=pbd_compact handoff`, and `doc/integration.rst` gives its outline, pins, macro places,
  insertion delays, power and drop.
- The metal-only path on pbd_compact (run r23, `runs/r23_eco_rehearsal_compact.rst`): the
  rehearsal's edit derived on s11's layout (15 spares in 6 clusters, 8.3 to 57.2 um from the logic
  they join), `make eco-metal` with 0 violations, its directed test passing on the routed netlist,
  and its own sign-off `[frozen]` with no cell added, removed, resized or moved, open only on the
  items that its idle L2 cycle moves; the change stage equals sign-off on all 25 items.
- The global-route hot spot of release 1.5 (release 1.5.1). Run r20 (`runs/r20_b1_hi_congestion.rst`,
  `make congestion-region`, with bad cases in CI) measured s08's and s09's layouts on s09's 12 edges
  before any flow change: the write data of banks 0 and 1 crosses `b1_hi` on M6, its only horizontal
  layer, at the height of the macro's write pins, and about 1,400 cells of transpose logic that
  placement spilled into pair 1's channel there added their own wires, 407 M6 nets in the 40 um band
  against 243 over `b2_lo`. The band was full in 1.4, and 1.5's later stages pushed it over. The
  placement stage now keeps that band out of global placement with a soft blockage
  (`flow/write_band.tcl`), with the spare plan unchanged, and the clock tree may take `BUFx4f` to
  `BUFx8` on its light nets (`flow/cts.tcl`), which held the power bar. s10: 3 edges over (none at
  `b1_hi`'s east edge), 280 nets in the band, 1,572 hold buffers, 80,303 placed cells, 93.50 mW,
  setup +39.7 ps and hold +8.4 ps. Review R34 to R41 read r20 and the fix against the map and the
  paths.
- The clock tree of release 1.5. Run r17 (`runs/r17_hold_cause.rst`, `make hold-tree`, with a bad
  case) placed every hold path of 1.4's layout in the tree before any flow change: the gated
  registers arrived 5.8 ps before the free ones near them at FF (up to 30.7 ps), and the derates
  below the parting cost the median buffered path 10.7 ps. The clock-tree step now sizes every gate
  to `ICGx4`, and after the tree hangs each gate again on the net within 30 um whose arrival lands
  its registers at the mean at FF, macro gates 20 ps ahead (`flow/clock_balance.tcl`,
  `doc/spec.rst`, Clock tree); the repairs pad only ends under their margin, and the ECO round
  keeps 10 ps. Run r18 gives the trees tried on the way. s09 had 1,810 hold buffers (1.4: 5,130),
  3 of them into macros and 192 on scan paths, 80,111 placed cells, 93.99 mW, insertion 299.5 ps
  at SS, and setup +42.2 ps. Review R28 to R33 worked the plan through concrete paths.
- The change stage times its paths as sign-off does (`make eco-change-paths`, checked by `make
  eco-paths-check`, with a bad case): r16's 11 ps between the stage and sign-off came from the
  router's timer (6.5 ps), its extraction (2.2 ps) and the port budgets' reference register
  (2.6 ps), `doc/eco.rst`. On 1.5's layout the rehearsal ran again (run r19): `[frozen]` with no
  cell added, removed, resized or moved, setup +19.5 ps at SS through the change, and the stage
  and sign-off equal to 0.000 ps on all 25 items. On 1.5.1's layout (run r21,
  `runs/r21_eco_rehearsal_1_5_1.rst`) the same holds with +56.8 ps at SS through the change.
- Spare cells and a metal-only ECO path (release 1.4). Run r15 (`runs/r15_spare_plan.rst`,
  `make spare-plan-figures`, with a bad case) priced the plan on release 1.3's layout before any
  layout change: the logic classes that 1.3 uses, a cluster of 17 cells (ties, inverters, a
  buffer, NAND, NOR, AND, OR, AO21, OA21, AO22, AOI21, OAI21, XOR and two flops), 97 clusters on a
  21.6 um grid, 1,649 spares (1.95% of the placed cells), 188 um2 and 1.8 uW at TT, and every cell
  within 31 um of a cluster, where a spare costs about 83 ps at SS. The placement stage puts them
  in after the first global placement, fixed, with gates and ties dont-touch and the spare flops
  on the free clock; `make check-spares` compares the final layout with the list, the hand-off set
  gains `pbd_spares.csv`, and the floorplan picture marks the clusters.
- `make eco-metal CHANGE=tests/eco/NAME` rewires spares of the final layout as a change's edit
  says, derived from the change's own synthesis on the spare types, and reroutes only the touched
  nets (`doc/eco.rst`). The rehearsal `tests/eco/l2_bubble` (one idle L2 request cycle after eight
  transfers, 4 flops and 11 gates on 15 spares in 6 clusters, 8.7 to 39.5 um from the logic it
  joins) ran through it and its own sign-off configuration (`runs/r16_eco_rehearsal.rst`): `[frozen]` passed with no cell added,
  removed, resized or moved and 23 nets rerouted, and equivalence with the patched RTL, timing at
  every corner (setup +1.0 ps at SS on `l2_req_ready` through the new gate, hold +29.6 ps at FF),
  electrical, routing, DRC and LVS passed (run r16); its recorded run ended `SIGNOFF OPEN
  pbd-l2_bubble`, open only on the bench items that the change must move. On 1.5's layout (run
  r19) it takes 15 spares in 6 clusters, 14.5 to 45.6 um away, and keeps +19.5 ps at SS; on
  1.5.1's (run r21) 15 spares in 6 clusters, 14.6 to 62.3 um away, and +56.8 ps at SS through the
  change. The rehearsal is not released.
- Power at the grade (release 1.3): 94.01 mW in the bench's workload at TT and 0.833 ns, from
  1.2.1's 120.49 mW, with the macro clocks gated in their wrappers and 25 wide registers gated on
  their loads (review R24 to R26; run r14 took 1.2.1's figure apart first).
- The grade verified at its own clock (release 1.2.1): sign-off's bench, gate simulation,
  coverage, mutants and power workload run at 0.833 ns, and every bench run passes at each core
  period from 0.80 to 0.943 ns (`make bench-periods`, 204 of 204, in CI).
- The claim window (review finding R22): `doc/interface.rst` gives the outcome of a fetch that
  meets a later claim of its slot or address 33 edges or fewer before that block's decode-done (a
  miss), and the bench checks it exactly.
- The 1.20 GHz speed grade (release 1.2), held in 1.5.1 with +39.7 ps at SS.
- The flow from synthesis through scan, spares, clock trees, routing, an ECO stage and GDS,
  rebuilt by `make` in a few minutes with 8 threads, and the hand-off set (`make handoff`), with
  one self-contained SDC for each mode and corner and a check of it against sign-off.
- The outline, frozen since commit adeb861 (core 294.84 x 196.56 um, die 301.32 x 200.88 um,
  60,529 um2). The RTL, frozen at commit 609040e, changed once since, at 31d5453, for the clock
  gates that r14 justified; releases 1.4 and 1.5 keep 1.3's RTL. See `runs/runs.rst`.
- The cases of the plan's two reviews, R1 to R18, the findings on 1.1, R19 to R21, on 1.2's
  bench, R22 and R23, on 1.2.1's power, R24 to R27 (R27 settled by s09), and on 1.5's clock tree,
  R28 to R33, and on the congestion fix of 1.5.1, R34 to R41, in `doc/design_review.rst`, each with
  the run in which it last passed or was settled (R28 to R30, R32 and R37 to R40 stay open, below).
- The size against `LANES` (run r08): 66,005, 73,699 and 85,496 cells at 6, 8 and 10 lanes. No
  legal value comes within 10% of the estimate.
- Release 1.1's area recovery (runs r10 and r11), held in 1.5.1: 151 hold buffers on scan paths and
  80,303 placed cells with the spares, both under their targets.

Open:
- The decode rate misses the required `LANES`/8 at every accepted value but the built 8 lanes
  (run r24, the workload run at each value; `make bench-lanes` fails on all four):
  - 6 lanes: 0.727 against 0.750, and 7 lanes: 0.800 against 0.875. A beat never spans two groups
    or two blocks, so the last beat of each group of 64 residuals is partly empty (11 and 10 beats
    where 10.7 and 9.1 would do). Spanning groups alone would reach 0.744 and 0.865; the rate needs
    beats that also span blocks, which the unpacker, prediction and transpose do not support.
  - 9 lanes: 1.000 against 1.125, and 10 lanes: 1.000 against 1.250. The store write port writes one
    vertex a cycle into the bank of the block's slot, a macro pair 256 bits wide, and the L2 stream
    of one line a cycle caps blocks of 29 lines or more below 1.125 and of 26 or more below 1.250.
  - The locked decode-rate goal and the bench measure 8 lanes only. No change was made to the
    design for these values (specification, section Decode rate and LANES).
- pbd_compact's `clk` insertion at SS is 328.0 ps, 10.0 ps over the release's bar of 318 ps (review
  R44). The registers' mean arrival follows the tree that the builder makes on each placement: the
  builds of run r22 that differ only in placement density ranged from about 290 to 327 ps by the
  flow's estimate, and none that met the hold-buffer bar met this one. The first layout read
  318.9 ps. Where the tree spends its delay to the late registers (the transpose buffer, 354.1 ps at
  most) was not traced, and no change to the tree builder was tried for the derivative.
- pbd_compact has 80,622 placed cells, spares included, 122 over the bar of 80,500 (review R43):
  482 more timing-repair buffers and 379 more hold buffers than pbd's s10, 357 fewer spares. The
  first layout had 81,672.
- No check holds pbd_compact's bars that are not sign-off items (hold buffers, placed cells,
  insertion, power at 94.01 mW, global-route edges): they are read from each run's figures (review
  R46). A goal in `signoff/pbd_compact.toml` would turn the missed ones into an open verdict.
- The scan-enable tree is hidden from the layout stages' timer by the functional constraints. On
  pbd_compact the repair after the clock tree left an `INVx2` driving 388 scan-enable pins, which
  sign-off read at 332 ps of slew against 320; the ECO round now frees `scan_en` and drives every
  pin over 288 ps again, by a line of pbd_compact's layout configuration only (`eco_slew_limit`).
  pbd's worst such pin is 250.1 ps in s10, and its round is unchanged.
- pbd_compact's open findings of pbd measured again (`runs/signoff_s11.rst`): 1,113 of 1,454
  buffered paths at FF part five or more levels up (R29; pbd 793 of 959), the gated registers land
  a median 4.1 ps before the free ones near them at SS (R30), hold at FF is +7.8 ps (R32), `b2_lo`'s
  write band has 359 M6 nets and 6 full rows (R37; pbd 277 and 2), no edge over in the bank
  registers' band (R38), and the clock-pin slew at SS is 32.8 ps median, 98.9 ps worst (R40). 258
  hold buffers pad macro inputs (pbd: 13), 256 of them from gated registers.
- `make spare-plan-figures` counts the spares twice in its placed-cell line when the layout already
  holds them (81,914 for s11's 80,622 with the spares): it was written for release 1.3's layout,
  which had none. Its bar of 88,000 and the other figures are not affected.
- On pbd_compact, the write data of all four banks and the read data of banks 1 and 2 cross
  `b1_hi` and `b2_lo` on M6; the write band over `b2_lo` is the fullest place, and any added logic in
  the east is to be read there first (`make congestion-region` on `b2_lo`).
- Global routing ends 3 edges one track over, within the bar of 9, all in the lowest 10 um of the
  store row, where the bank registers' output bus crosses `b1_hi` and `b2_lo` to the vertex queue
  (run r09's band, review R38). That band is full and a little fuller than in 1.5. Detailed routing
  closes every one.
- Part of the logic that left pair 1's channel went into pair 2's (615 cells above 42 um, 1.5: 334),
  and `b2_lo`'s write band rose from 243 to 277 M6 nets with 2 rows full, no edge over (R37). The
  band blockage covers pair 1 alone.
- The margins of 1.5.1 to 1.5's bars (0.51 mW of power, 428 hold buffers, 197 placed cells) rest
  on one layout each and lie within the spread that r20 saw between layouts that differ only by the
  blockage's stage or extent (clock power 1.2 mW, hold buffers 670), so a later placement change can
  take any of them back over (R39).
- The clock tree's smaller buffers also stand on trunk nets; the median clock-pin slew at SS rose
  from 28.6 to 32.5 ps, and local variation, to which small drivers are more sensitive, and
  electromigration are not modelled (R40).
- The tree of 1.5 lands gated and free registers on one mean, but does not lower where their
  clock paths part: in s10, 793 of the 959 buffered paths at FF still part five or more levels up
  (s09: 1,068 of 1,172; review R29). At SS the gated registers landed a median 8.7 ps after the
  free ones near them in s09, since the balancing aims at FF, and its rounds end after six with
  gates 2 ps or more off on the placement's wires (R30; not measured again on s10).
- Hold at FF is +8.4 ps, 1.9 ps under 1.4's: the ECO round reads its 10 ps with both corners
  loaded, better than sign-off's session of one corner (R32); the same session reads setup at SS
  +35.3 ps where sign-off reads +39.7 (R41). A top's flat timing can take a few ps more.
- A change that feeds a spare flop straight from a register misses hold at FF (-20.0 ps in the
  worst pair, -3.0 from a free register beside it, review R28): such a change needs a spare buffer
  in the path, which the change stage's report shows; the spare flops were not hung again.
- The rehearsal's sign-off configuration is not signed off, by design: the idle L2 cycle lowers
  the decode rate of 33-line blocks to 0.871 and the workload's to 0.895 vertices a cycle, so the
  locked bench's run `wide`, the gate runs of it and the decode-rate goal fail, and with them
  coverage and mutants cannot run on the patched RTL; these are its rows in `tb/pending`. Its
  setup margin at SS through the change is 56.8 ps on 1.5.1's layout (run r21; 19.5 ps on 1.5's,
  1.0 ps on 1.4's); a change on a tighter input path would not close in metal alone (r16 says what
  a plan for port fixes would add). Its used spare flops are on no scan chain.
- The spare plan's coverage distance is 31 um, not the grid's 21.6 um: the outer grid points
  stand more than half a pitch inside the core's edges, so port buffers along the west and east
  edges lie up to 30.2 um from a cluster (r15). A cluster holds one cell of most types, so a change
  that needs several of one type reaches farther: the rehearsal's six `AND2` cells on 1.5.1's
  layout come from six clusters, the last two 62.3 um from the logic they join (run r21). Spare
  flops exist on `clk` only, and there are no spare clock gates or adders (`doc/eco.rst`).
- The grade's margin is the vertex port: `vx_ready` into the vertex queue keeps +39.7 ps (1.5:
  +42.2, 1.4: +24.9 ps); its worst end, `u_store.u_queue.count[1]`, carries a 28.6 ps hold buffer
  for the port's hold. A registered
  ready with a skid entry would take the fan-out off the input; it was not built (run r12).
- The control mutants stay at 85%: mutant 98 of the gated prediction stage survives the locked
  bench, since with eight lanes the bit is 1 in every beat that is read (`tb/pending`).
- The specified macro power, 42 mW of the 93.50, is added by sign-off whatever the macros do, so
  it stays; the workload figure's margin to 100 mW is 6.5 mW.
- The cell count after synthesis is about 1.4 times the plan's estimate of 50,000 (runs r02 and
  r08); the specification carries the measured figure, and nothing was padded or cut.
- The SRAM macros have typical views only, so the slack on their paths, their power and their
  share of the IR drop are estimates.
- The DRC deck judges windows drawn at random, not the whole die.
- Before the 33 edges ahead of a later block's decode-done, a fetch of the old block may hit or
  miss, as the claim falls, and the bench accepts either (the interface leaves it free there).
  `hclk` in the bench runs 0.2% slower than 2.5 ns on average, so that its edges drift against
  `clk`; no run uses exactly 2.5 ns.
- Flat timing of four copies with a chip has not been run.

## Release 1.6

Release 1.6 adds the derivative `pbd_compact` beside the released pbd, whose layout stays release
1.5.1's bit for bit:

- One flow, two outlines (commits f44dda8, 571f6a9, 5ad3350, cf5f99e, b8eb9c0): `make
  CONFIG=pbd_compact` builds into `build/pbd_compact` from `flow/config/pbd_compact.txt`; every own
  check and picture takes the configuration; CI builds pbd_compact through placement and runs its
  floorplan and scan check. The locked `signoff/pbd_compact.limits.toml` is copied in unchanged and
  read by `signoff/pbd_compact.toml`; `doc/spec.rst` has a section on the derivative.
- Run r22 (`runs/r22_compact_floorplan.rst`) chose the split-pair floorplan at placement and global
  route, and then placement density 0.72 after three attempts on the bars that its first layout
  missed; review R42 to R51 read it (`doc/design_review.rst`).
- s11 (`runs/signoff_s11.rst`): `SIGNOFF PASS pbd_compact: 29 passed`; run r23
  (`runs/r23_eco_rehearsal_compact.rst`): the metal-only rehearsal on its layout.
- `make congestion-region` now fails when its script fails (a pipe had dropped the exit status),
  and measures each layout at its own macro place; the change derivation cuts a port whose one load
  is a gate, as the metal-only stage does.

pbd_compact against pbd:

| Figure | pbd (s10) | pbd_compact (s11) |
|---|---|---|
| Die; utilization at the floorplan, after routing | 60,529 um2; 45.48%, 50.4% | 50,563 um2; 54.66%, 60.6% |
| Wire | 795.8 mm | 805.6 mm |
| Global route, edges one track over; where | 3; lowest 10 um at `b1_hi` and `b2_lo` | 4; `b2_lo`'s west edge, the staging channel (2), pair 0's channel mouth |
| M6 over `b1_hi`, `b2_lo`: full rows in the lowest 10 um; write band nets, full rows | 15, 17; 280, 2 and 277, 2 | 0, 0; 261, 0 and 359, 6 |
| Hold buffers: D pins, scan only, logic, macro inputs | 1,572: 1,404, 151, 4, 13 | 1,951: 1,525, 146, 22, 258 |
| `clk` insertion at SS, skew, port skew | 292.9, 48.1, 18.2 ps | 328.0, 51.2, 17.0 ps |
| Skew pair (registers) | transpose registers at 271.4 and 319.6 ps | transpose registers at 303.0 and 354.1 ps |
| Clock-tree cells | 1,509 | 1,252 |
| Power in the workload at TT, of it clock | 93.50 mW, 8.31 mW | 93.65 mW, 8.02 mW |
| Setup at SS; hold at FF, TT, SS | +39.7; +8.4, +16.5, +26.3 ps | +53.0; +7.8, +16.2, +21.1 ps |
| Placed cells; spares | 80,303; 1,649 in 97 clusters | 80,622; 1,292 in 76 clusters |
| Static IR drop | 1.78% | 1.65% |

In both, the macros' clock pins stand ahead of the registers' mean, as the clock balancing plans
(pbd 17 to 32 ps at SS; pbd_compact 18 to 39 ps at SS, 16 to 30 ps at FF); sign-off's skew figure counts registers only.

From a fresh clone of b8eb9c0 with an empty build folder (fast-forwarded to 0c01f70, which adds
only s11's and r23's recorded figures and pictures, before the sign-offs), `make`, `make handoff`
and `make signoff SIGNOFF_FLAGS=--release` for both configurations ran in about 80 minutes with 8
threads, the two configurations side by side, and ended `SIGNOFF PASS pbd: 30 passed` and `SIGNOFF
PASS pbd_compact: 30 passed` (`runs/release_1.6.rst`). pbd's final DEF is s10's and pbd_compact's
s11's, bit for bit; every own check passed, and each hand-off bad input failed as it must.
Continuous integration on a clean clone of b8eb9c0 passed 15 of 15 steps in 11 min 42 s. Commits
after it add records and documents that name the release; they change no RTL, constraint or layout
step. pbd_compact misses two of its release bars (insertion 328.0 ps, 80,622 placed cells; above,
Open).

## Release 1.5.1

Release 1.5.1 clears the global-route hot spot of release 1.5 at the east edge of store macro
`b1_hi` at its cause, with 1.5's RTL, constraints, outline, pins, M7 bands, spare plan and locked
bench:

- Run r20 (`runs/r20_b1_hi_congestion.rst`, commits 863eb94 and d545860 for `make
  congestion-region` and its bad cases) measured the hot spot on 1.4's and 1.5's layouts before any
  flow change, and gives every try judged at global route.
- The placement stage keeps the write-pin band of pair 1's channel out of global placement
  (`flow/write_band.tcl`), and the clock tree builder may size buffers from `BUFx4f` up
  (`flow/cts.tcl`), commits cc7f60c and f2b748f.
- Review R34 to R41 read r20 and the fix against the map and the paths.
- The metal-only rehearsal ran again on s10's layout (run r21, `runs/r21_eco_rehearsal_1_5_1.rst`):
  15 spares in 6 clusters, 23 nets rerouted, `[frozen]` with no cell added, removed, resized or
  moved, equivalence, timing, routing, DRC and LVS passed, and its sign-off open only on the items
  that its idle L2 cycle must move; setup +56.8 ps at SS through the change, and the change stage
  equal to sign-off on all 25 items.

Against 1.5:

| Figure | 1.5 (s09) | 1.5.1 (s10) |
|---|---|---|
| Global route, edges one track over before and after repair; where | 14, 12; `b1_hi`'s east edge | 2, 3; lowest 10 um at `b1_hi`'s west edge and `b2_lo` |
| M6 nets across `b1_hi`'s write band (40 um), rows full | 407, 41 | 280, 2 |
| Wire | 803.5 mm | 795.8 mm |
| Hold buffers: D pins, scan only, logic, macro inputs | 1,810: 1,613, 192, 2, 3 | 1,572: 1,404, 151, 4, 13 |
| `clk` insertion at SS, skew, port skew | 299.5, 49.5, 19.8 ps | 292.9, 48.1, 18.2 ps |
| Clock-tree cells | 1,533 | 1,509 |
| Power in the workload at TT, of it clock | 93.99 mW, 8.84 mW | 93.50 mW, 8.31 mW |
| Setup at SS; hold at FF, TT, SS | +42.2; +8.0, +15.6, +25.3 ps | +39.7; +8.4, +16.5, +26.3 ps |
| Placed cells (spares), cell area | 80,111 (1,649), 14,772 um2 | 80,303 (1,649), 14,664 um2 |
| Static IR drop; mutants, control | 1.76%; 96.7%, 85% | 1.78%; 96.7%, 85% |

s10 (`runs/signoff_s10.rst`), the recorded run on the layout of commit f2b748f, ended `SIGNOFF
PASS pbd: 29 passed`, and every own check after it passed. Sign-off's skew figure is set by two
transpose-buffer registers, 271.4 and 319.6 ps at SS; the macros' clock pins, which it leaves out,
stand 17.2 to 32.3 ps ahead of the registers' mean. From a fresh clone of 74c96d5 with an empty
build folder, `make`, `make handoff` and `make signoff SIGNOFF_FLAGS=--release` ran in 65 minutes
with 8 threads and ended `SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt,
levels`, with the lock, the record of s10, the goals and the five planted faults compared and
passed. Its final DEF is bit for bit that of s10, every own check passed, and the hand-off
constraint check matched all 55 sign-off slacks within 2 ps (largest 0.048 ps); its bad input failed
as it must (`runs/release_1.5.1.rst`). Commits after 74c96d5 add records and documents that name the
release, and the rehearsal's record and edit on its layout (run r21); they change no RTL,
constraint or layout step. The rehearsal is not part of the release.

## Release 1.5

Release 1.5 is commit 6ca876f. It rebuilds the clock tree of `clk` around the 322 clock gates and
recovers the hold buffers that release 1.3's gates brought, with 1.4's RTL, constraints, floorplan,
spare plan and locked bench:

- Run r17 (commit 76db238) placed 1.4's hold paths in the tree before any flow change.
- The clock-tree step sizes every gate to `ICGx4` and hangs each gate again by timing after the
  tree is built (`flow/clock_balance.tcl`, commit f18d956); the hold repairs pad only ends under
  their margin (`tools/hold_repair.tcl`), and the ECO round keeps 10 ps (commit 3b17d5f). Run r18
  gives every tree tried on 1.4's placement, with its hold buffers.
- The change stage's path report agrees with sign-off (commit 030d57b), and the rehearsal ran
  again on 1.5's layout (run r19).

Against 1.4:

| Figure | 1.4 (s08, release run) | 1.5 (s09, release run) |
|---|---|---|
| Hold buffers: D pins, scan only, logic, macro inputs | 5,130: 3,892, 284, 626 (3 more with scan), 325 | 1,810: 1,613, 192, 2, 3 |
| Buffered paths at FF, parting five or more levels up | 3,053, 2,493 | 1,172, 1,068 |
| `clk` insertion at SS, skew, port skew | 318.0, 33.6, 23.0 ps | 299.5, 49.5, 19.8 ps |
| Clock-tree cells; gates | 1,591; `ICGx1`, macro gates `ICGx4` | 1,533; all `ICGx4` |
| Power in the workload at TT, of it clock | 94.01 mW, 8.38 mW | 93.99 mW, 8.84 mW |
| Setup at SS; hold at FF, TT, SS | +24.9; +10.3, +17.8, +31.6 ps | +42.2; +8.0, +15.6, +25.3 ps |
| Placed cells (spares), cell area | 84,322 (1,649), 15,016 um2 | 80,111 (1,649), 14,772 um2 |
| Wire; global route, edges one track over | 806.6 mm; 8 | 803.5 mm; 12 (bar 9, missed) |
| Static IR drop; mutants, control | 1.84%; 96.7%, 85% | 1.76%; 96.7%, 85% |

s09 (`runs/signoff_s09.rst`), the recorded run at commit 3b17d5f, ended `SIGNOFF PASS pbd: 28
passed` (the lock not applicable in the folder of that run), and every own check after it passed.
From a fresh clone of 6ca876f with an empty build folder, `make`, `make handoff` and `make signoff
SIGNOFF_FLAGS=--release` ran in 68 minutes with 8 threads and ended `SIGNOFF PASS pbd: 30 passed;
not applicable: frozen, antenna, rebuilt, levels`, with the lock, the record of s09, the goals and
the five planted faults compared and passed. Its final DEF is bit for bit that of s09 (sha256
2b007b81...), and every recorded figure equal. Every own check passed, among them the spare check,
and the hand-off constraint check matched all 54 sign-off slacks within 2 ps (largest 0.049 ps);
its bad input failed as it must. The commands, times and every check line are in
`runs/release_1.5.rst`. One bar of 1.4 is not held: global routing ends 12 edges one track over
against 9. Commits after 6ca876f add the records and documents that name the release, and two CI
steps for the new bad cases (CI then passed 12 of 12 steps); they change no RTL, constraint or
layout step. The rehearsal (run r19) is not part of the release.

## Release 1.4

Release 1.4 is commit b530554. It adds spare cells to the layout of release 1.3 and a metal-only
ECO path, with 1.3's RTL, constraints and locked bench, and every bar of 1.3 held:

- Run r15 planned the spares on 1.3's layout before any layout change (commit 1a9f8f2); the
  placement stage places them (commit 789b654), `make check-spares` and the floorplan check judge
  the final layout, and the hand-off set lists them.
- `make eco-metal` and `doc/eco.rst` give the metal-only path, and run r16 rehearsed it on a change
  that is kept out of the released RTL (`tests/eco/l2_bubble`, `signoff/eco_l2_bubble.toml`).

Against 1.3:

| Figure | 1.3 (s07, release run) | 1.4 (s08, release run) |
|---|---|---|
| Power in the workload at TT, 0.833 ns | 94.07 mW | 94.01 mW |
| Setup at SS, hold at FF | +24.3 ps, +9.9 ps | +24.9 ps, +10.3 ps |
| `clk` insertion at SS, skew | 295 ps, 30.8 ps | 318 ps, 33.6 ps |
| Cells after synthesis, placed (spares) | 69,789, 82,894 | 69,789, 84,322 (1,649) |
| Hold buffers, of them on scan paths | 5,074, 290 | 5,130, 288 |
| Global route, edges one track over | 6 | 8 |
| Static IR drop, worst rail | 2.12% | 1.84% |
| Mutants, control | 96.7%, 85% | 96.7%, 85% |

s08 (`runs/signoff_s08.rst`), the recorded run at commit 789b654, ended `SIGNOFF PASS pbd: 29
passed`; of the own checks after it, the floorplan check counted the 194 unused spare flops as
registers without scan, and commit 10ecfe4 keeps them apart. From a fresh clone of b530554 with an
empty build folder, `make`, `make handoff` and `make signoff SIGNOFF_FLAGS=--release` ran in 72
minutes with 8 threads and ended `SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna,
rebuilt, levels`, with the lock, the record of s08, the goals and the five planted faults compared
and passed. Its final DEF is bit for bit that of s08 (sha256 b9714ed7...), and every recorded
figure equal. Every own check passed, among them the spare check, and the hand-off constraint
check matched all 54 sign-off slacks within 2 ps (largest 0.05 ps); its bad input failed as it
must. The commands, times and every check line are in `runs/release_1.4.rst`. Commits after
b530554 add the rehearsal's path report and pending rows, the records and documents that name the
release, and a mend of the equivalence wrapper's count of droppable cells, which had counted the
spares' unconnected high ties and so failed CI's placed-netlist equivalence (commit 26504bb; CI
then passed 10 of 10 steps in 619 s); they change no RTL, constraint or layout step. The rehearsal (run r16) is not part of
the release: the released RTL is 1.3's.

## Release 1.3

Release 1.3 is commit a734bec. It recovers the workload's power at the 1.20 GHz grade, cause
first, with every bar of 1.2.1 held and the bench of 1.2.1 locked:

- Run r14 (`runs/r14_power_cause.rst`, `make power-cause`, which fails as it must on a report
  without a clock figure) took s06's 120.5 mW apart by unit, macro and register: the macros drew
  75.9 mW, 42 of it the specified power, and 32.3 mW of the rest at their clock pins at every
  edge, while the store's pairs were enabled in 25 to 60% of the cycles and each staging macro in
  51%. The project's own idle run on the same layout (`make power-idle`, seen to fail on a bad
  report) gave 100.5 mW with both clocks running and no work.
- The RTL (commit 31d5453) gates each macro's clock in its wrapper on `ce_in` through
  `pbd_clock_gate`, opened by `scan_en`; a macro holds `rd_out` while not enabled, so no port
  sees a change. 25 more gates sit on registers that load only with a valid beat or a claim
  (vertex queue entries, tag addresses, bank output registers, the unpacker's window and lanes,
  the prediction's tags and early stages); registers fed from a port budget, `vx_ready` or the
  running-base loop stay on the free clock (review R24 to R26, `doc/spec.rst`, Clock gates).
- The clock-tree step sizes each macro gate to `ICGx4` and places it at the macro's clock pin
  (commit 0344e52); the store's read paths keep 360 ps or more at SS (`doc/rebank.rst`).
- `signoff/pbd.toml` holds the goal `power_mw` at most 100.

Against 1.2.1:

| Figure | 1.2.1 (s06, release run) | 1.3 (s07, release run) |
|---|---|---|
| Power in the workload at TT, 0.833 ns | 120.49 mW | 94.07 mW |
| of it macros (specified 42 mW), their clock pins | 75.91 mW, 32.29 mW | 55.68 mW, 12.06 mW |
| Idle power, own run | 100.5 mW | 55.5 mW |
| Setup at SS, hold at FF | +38.9 ps, +10.2 ps | +24.3 ps, +9.9 ps |
| `clk` insertion at SS, skew | 268 ps, 28.1 ps | 295 ps, 30.8 ps |
| Cells after synthesis, placed | 72,770, 82,897 | 69,789, 82,894 |
| Hold buffers, of them on scan paths | 2,501, 277 | 5,074, 290 |
| Flops behind a clock gate | 11,875 of 23,069 | 18,304 of 23,069 |
| Global route, edges one track over | 8 | 6 |
| Static IR drop, worst rail | 2.07% | 2.12% |
| Mutants, control | 96.7%, 90% | 96.7%, 85% |

s07 (`runs/signoff_s07.rst`), the recorded run at commit b1922e2, ended `SIGNOFF FAIL` on the
faults check alone, since the withdrawn-macro fault's patch no longer applied to the gated store;
commit 9f38ecc redrew it and a faults-only run passed 5 of 5. From a fresh clone of a734bec with an
empty build folder, `make`, `make handoff` and `make signoff SIGNOFF_FLAGS=--release` ran in 73
minutes with 8 threads and ended `SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna,
rebuilt, levels`, with the lock, the record of s07, the goals and the five planted faults compared
and passed. Its final DEF is bit for bit that of s07 (sha256 3d926f93...), and every recorded
figure equal. Every own check passed, the hand-off constraint check matched all 54 sign-off slacks
within 2 ps (largest 0.047 ps), and its bad input failed as it must. The commands, times and every
check line are in `runs/release_1.3.rst`. Commits after a734bec add the idle power tool, the gate
pictures and the records and documents that name the release; they change no RTL, constraint or
layout step.
Release 1.2.1 still builds from its own commit: a fresh clone of e8b3120 rebuilt by `make
THREADS=8` during this work gave s06's final DEF bit for bit (sha256 592c01c3...).

## Release 1.2.1

Release 1.2.1 is commit e8b3120. It verifies the 1.20 GHz grade at its own clock, with the layout of
1.2 unchanged (final DEF bit for bit that of s05, sha256 592c01c3...): no change to the RTL,
constraints, floorplan or flow. What changed against 1.2:

- `design.json` gives `clk` 0.833 ns, so sign-off's bench, gate simulation (three random starts and
  all ones, on the synthesized and final netlists), coverage, mutants and power workload run at
  the grade; the `[power]` override of 1.2 is gone.
- The bench (no longer locked) reaches its stalled re-decode case by construction at every core
  period, and its `hclk` starts at a drawn offset and drifts against `clk`, so the register
  crossings meet every phase. Every check, run and bound of 1.2's bench stays; the change list,
  each with its reason, is in `doc/verification.rst` (Changes to the bench against release 1.2).
  Run r13 traced the cause first: with five fetches outstanding `tl_fet_ready` alternates, and
  1.2's plan for the last fetch could land it two edges after the claim.
- `doc/interface.rst` states the outcome of a fetch that meets a later claim 33 edges or fewer
  before that block's decode-done (a miss), and the bench checks it exactly (R22).
- `make bench-periods` runs all twelve runs at 17 periods from 0.80 to 0.943 ns and fails on any
  failing run (204 of 204 pass); CI runs it. `make bench-periods-1.2` fails on 1.2's bench (8 of
  204 runs, at 0.82 to 0.84, 0.88 and 0.92 to 0.94 ns), as it must.

From a fresh clone of e8b3120 with an empty build folder, `make`, `make handoff` and
`make signoff SIGNOFF_FLAGS=--release` ran in 58 minutes with 8 threads and ended
`SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the lock
(the limits), the record of s06, the goals and the five planted faults compared and passed, and
`design.json` giving `clk` 0.833 ns. Its final DEF is bit for bit that of s05 and s06 (sha256
592c01c3...), and every recorded figure equal. Every own check passed, the hand-off constraint
check matched all 54 sign-off slacks within 2 ps (largest 0.047 ps), and its bad input failed as
it must. The commands, times and every check line are in `runs/release_1.2.1.rst`; s06's record
is `runs/signoff_s06.rst`. Commits after e8b3120 change only the records and documents that name
it.

## Release 1.2

Release 1.2 is commit 422596e. It adds a 1.20 GHz speed grade: the same RTL, testbench, outline,
macros and floorplan, signed off with `clk` at 0.833 ns at SS, the specification's uncertainties,
derates and corners, and the port budgets in ps as before (`hclk` 2.5 ns, shift 10 ns). The
constraints hold the core period in one variable; the crossing and `rst_n` bounds follow it. Run
r12 timed 1.1's layout at 0.833 ns first: it missed by 24.5 ps on 9 ends (the counters built for
0.943 ns, `vx_ready` through its port budget, a hold buffer in series on one end), and no failing
path crossed the die, started at a long scan step or sat on the running-base loop. Synthesis built
for 0.833 ns closed every class; no RTL, floorplan or flow setting changed. The bench keeps the
specification's 0.943 ns, since the locked bench fails one run's own scenario check at 0.833 ns
(closed in release 1.2.1); the workload for power runs at 0.833 ns. Against 1.1:

| Figure | 1.1 (s04, release run), 0.943 ns | 1.2 (s05, release run), 0.833 ns |
|---|---|---|
| Setup slack at SS, worst class | +85.5 ps, the hit counter | +38.9 ps, `vx_ready` into the vertex queue |
| Hold slack at FF / TT / SS | +10.0 / +17.0 / +31.1 ps | +10.2 / +18.2 / +30.9 ps |
| `hclk` and shift setup slack | +833.1 ps, +723.0 ps | +829.0 ps, +439.0 ps |
| Standard-cell area, placed cells | 15,088 um2, 83,885 | 14,940 um2, 82,897 |
| Cells after synthesis | 73,699 | 72,770 |
| Hold buffers, of them feeding only scan inputs | 2,528, 269 | 2,501, 277 (target at most 1,600) |
| SLVT share | 0.0% | 0.0% |
| Leakage at TT, of it standard cells | 1.374 mW, 0.085 mW | 1.374 mW, 0.085 mW |
| Power in the workload at TT, outside the macros | 111.6 mW, 39.5 mW | 120.5 mW, 44.6 mW |
| `clk` insertion at SS, skew | 315 ps, 31.5 ps | 268 ps, 28.1 ps |
| Static IR drop, worst rail | 1.89% | 2.07% |
| Global route, edges one track over | 9 | 8 |
| Scan chains, Manhattan length | 84.8 mm | 74.8 mm |
| Store read slack, worst bank | 520.4 ps | 379.7 ps |

The cell breakdown (`make cell-breakdown`, `runs/signoff_s05.rst`): of 82,897 placed cells,
72,463 are kept from synthesis, 2,501 are hold buffers, 5,725 timing-repair buffers, 742 port
buffers, 1,411 clock-tree cells and 55 tie cells.

From a fresh clone of 422596e with an empty build folder, `make`, `make handoff` and
`make signoff SIGNOFF_FLAGS=--release` ran in 60 minutes with 8 threads and ended
`SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the lock
(limits and testbench), the record of s05, the goals and the five planted faults compared and
passed. Its final DEF is bit for bit that of s05 (sha256 592c01c3...), and every recorded figure
equal. Every own check passed, the hand-off constraint check matched all 54 sign-off slacks within
2 ps (largest 0.047 ps), and its bad input failed as it must. The commands, times and every check
line are in `runs/release_1.2.rst`. Release 1.2 still builds from its own commit: a fresh clone
of 422596e rebuilt by `make THREADS=4` during the work on 1.2.1 gave the final DEF of s05 bit for
bit (sha256 592c01c3...). Its bench runs at 0.943 ns, and its sign-off compares with the record
of its own commit.

## Release 1.1

Release 1.1 is commit db1780d. It recovers the area that release 1.0 spent on hold buffers on
its scan paths, at their cause, with the RTL, the testbench (now locked beside the limits) and the
outline unchanged. Run r10 traced 1.0's hold buffers: the chains were stitched by place before the
clock tree existed, so most steps ran between flops whose clock paths part high in the tree, where
the on-chip derates leave a direct connection short of hold. The chains are now stitched again after
the clock trees, along their leaves, and each macro is clocked one buffer ahead of its leaves (run
r11). Against 1.0:

| Figure | 1.0 (s03) | 1.1 (s04, release run) |
|---|---|---|
| Hold buffers, of them feeding only scan inputs | 18,994, 16,210 | 2,528, 269 (target at most 1,600) |
| Placed standard cells | 100,059 | 83,885 (target at most 88,000) |
| Standard-cell area | 15,981 um2 | 15,088 um2 |
| Setup slack at SS, hold slack at FF | +49.8 ps, +10.2 ps | +85.5 ps, +10.0 ps |
| Leakage at TT | 1.374 mW | 1.374 mW |
| Power in the workload at TT, outside the macros | 111.7 mW, 39.6 mW | 111.6 mW, 39.5 mW |
| Scan chains, Manhattan length | 44.0 mm | 84.8 mm |
| Store read slack, worst bank | 476.8 ps | 520.4 ps |
| Global route, edges one track over | 4 | 9 (missed, see Open) |

From a fresh clone of db1780d with an empty build folder, `make`, `make handoff` and
`make signoff SIGNOFF_FLAGS=--release` ran in 63 minutes with 8 threads and ended
`SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the lock
(limits and testbench), the record of s04, the goals and the five planted faults compared and
passed. Its final DEF is bit for bit that of s04, and every recorded figure equal. Every own check
passed, the hand-off constraint check matched all 54 sign-off slacks within 2 ps, and its bad input
failed as it must. The commands, times and every check line are in `runs/release_1.1.rst`, and the
hand-off set in `doc/integration.rst`. Release 1.1 still builds from its own commit: a fresh clone
of db1780d rebuilt by `make THREADS=8` during the work on 1.2 gave the final DEF of s04 bit for bit
(sha256 7d6490e9...). Its constraints are those of 0.943 ns, and its sign-off compares with the
record of its own commit.

## Release 1.0

Release 1.0 is commit 1c1f0c1. From a fresh clone of it with an empty build folder, `make`,
`make handoff` and `make signoff SIGNOFF_FLAGS=--release` ran in 73 minutes with 8 threads and
ended `SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the
locked limits, `runs/signoff.csv`, the goals and the five planted faults compared and passed
(record and figures of s02 and s03, `runs/signoff_s03.rst`). The commands, times and every check
line are in `runs/release_1.0.rst`. Release 1.0 still builds from its own commit: fresh clones of
1c1f0c1 rebuilt by `make THREADS=8` during the work on 1.1 and again on 1.2 gave its final DEF bit for bit
(sha256 a21b3424...). Its sign-off compares with the record of its own commit, not with the one
on main.

## Building

The repository builds from its own checkout and the installed tools. `make` rebuilds every
result from committed files into `build/` (best made a link to a folder under `/var/cache`).
`CONFIG` names the layout configuration: `pbd` (the default, the released block, into `build/pbd`)
or `pbd_compact` (the derivative, into `build/pbd_compact`); each target below takes it, and what
depends on the outline comes from `flow/config/CONFIG.txt` (`flow/config.tcl` documents the
keywords). `make CONFIG=pbd_compact signoff` signs off `signoff/pbd_compact.toml`.

| target | result |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform under `build/kit`, without the withdrawn 256x256 views |
| `make synth` | synthesized netlist, `build/pbd/synth/pbd.v` |
| `make floorplan place` | floorplan, power grid, M7 reservation, scan swap and first stitch, the spare list (`build/pbd/spares/spares.txt`), placement with the spare clusters |
| `make cts route eco finish` | clock trees, the scan chains stitched again along them, routing, the ECO stage and the final database |
| `make picture picture-final` | the placed and the final routed layout pictures under `build/pbd/picture` |
| `make picture-floorplan picture-floorplan-large` | the README's floorplan pictures under `doc/images` |
| `make timing-excerpt cell-breakdown store-read-wires` | the worst paths of a sign-off run split into cell and wire, the placed cells by origin, the store read wires |
| `make grade-cause SIGNOFF_DIR=...` | every setup end of a sign-off run within `GRADE_MARGIN` ps at SS, taken apart and grouped (run r12) |
| `make power-cause SIGNOFF_DIR=...` | a sign-off run's workload power by unit, macro and register, with macro enable and register load shares from the workload run (run r14); `power-cause-bad` is its bad case |
| `make power-idle SIGNOFF_DIR=...` | the power of a routed layout with both clocks running and no work, from a simulation of its netlist and the timer's power report at TT (run r14); not a sign-off figure; `power-idle-bad` is its bad case |
| `make picture-gates` | the floorplan picture with every clock gate marked (`doc/images/pbd_gates_s06.png`, `pbd_gates_s07.png`, `pbd_gates_s09.png` and `pbd_gates_s10.png`) |
| `make bench-periods` | every bench run at each core period from 0.80 to 0.943 ns (`BENCH_PERIODS`), built as sign-off builds it; fails on any failing run |
| `make bench-periods-1.2 bench-trace` | release 1.2's bench over the same periods, which must fail; both benches with the trace monitor, the phases of the crossings and 60 seeds of the stalled re-decode (run r13) |
| `make bench-grade` | every bench run at the grade's 0.833 ns (`BENCH_PERIOD`) in the four-state simulator |
| `make scan-figures hold-cause` | hold buffers by what they feed and the chain lengths of the final layout; every hold path of a sign-off run at FF (run r10) |
| `make hold-tree SIGNOFF_DIR=...` | every hold path of a sign-off run placed in the clock tree, at FF in both modes and at SS, with the gates, macro clocks and an estimate for a tree with gates at the local level (run r17); `hold-tree-bad` is its bad case |
| `make synth-lanes bench-lanes` | synthesis at `LANES` 6 and 10 (run r08); the workload run at 6, 7, 9 and 10, failing on each rate below `LANES`/8 (run r24; `make bench-lanes-bad` feeds it bad logs) |
| `make handoff` | GDS, LEF abstract, Liberty by corner, netlist, SPEF, and SDC by mode and corner under `build/pbd/final` |
| `make check-handoff-sdc` | the hand-off netlist, SPEF and SDC in a fresh timing session against the sign-off slacks |
| `make equiv-synth equiv-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make checks` | the project's own checks: Vt mix, macro shapes, hit latency, scan shift, four-state reset, spare cells (`check-spares`; `check-spares-bad` is its bad case) |
| `make spare-plan-figures SPARE_BASE=...` | the spare plan priced on a final layout without spares (run r15); `spare-plan-bad` is its bad case |
| `make eco-metal CHANGE=tests/eco/NAME` | a metal-only change on the final layout, into `build/eco/NAME/final` (`doc/eco.rst`); with `eco-rtl`, `eco-test-unpatched`, `eco-test-rtl`, `eco-test-netlist`, `eco-spare-synth`, `eco-edit`, `eco-change-paths` (the change's paths timed as sign-off times them), `eco-paths`, `eco-paths-check` (the two within 2 ps), `eco-bench` and the bad cases `eco-derive-bad` and `eco-paths-check-bad` |
| `make congestion-region CONGESTION_LAYOUTS=...` | the global-route edges over capacity beside a store macro, their demand and nets by class, the M6 demand across the macro by height and its channel's cells, with a picture (run r20); `congestion-region-bad` is its bad case |
| `make check-floorplan` | the placed design against its layout configuration and the floorplan targets, the final one (or the placed one, with `SCAN_STAGE=place`) against the scan targets |
| `make placed-paths` | the worst setup paths of `clk` at SS on the placed database, as the place stage times them (run r22) |
| `make signoff` | the whole sign-off of the final layout |

The test command, which continuous integration runs, is `bash .ci/run`. It runs the sign-off
function checks (lock, design, bench, mutants and coverage) at `design.json`'s 0.833 ns, every bench
run at each core period from 0.80 to 0.943 ns (`make bench-periods`, which includes 0.833 and
0.943 ns), the flow through placement, the equivalence
of the placed netlist, the early sign-off checks on the placed DEF, and the floorplan and scan-chain
check (which builds the final layout), `pbd_compact` through placement with its floorplan and
scan-chain check on the placed layout, the bad cases of `make power-cause`, `make power-idle`,
`make check-spares`, `make hold-tree`, `make eco-paths-check`, `make congestion-region` and `make
bench-lanes`, the four-state reset check (`make check-xreset`) and its bad cases, and ends with a
line `N passed, N failed`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS`
is signed off. Synthesis, place and route, simulation and equivalence run on the tools named in
`tools/README.rst`, which also holds every command line that names them. Verilator builds the
bench for sign-off and for `make bench-periods`, OpenROAD draws the routed layout picture, and the
klayout Python module draws the floorplan pictures. `make power-idle` simulates the routed netlist in
Verilator with cell models that Yosys writes from the kit's Liberty, and takes the power from
OpenSTA (`sta`).

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: format, units, pipeline, memories, clocking, floorplan and budgets |
| `doc/interface.rst` | ports, registers, handshakes, resets and the outcome where requests meet |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | the reference model, the bench runs, the own checks and the mutant results |
| `runs/runs.rst` | the table of runs and a record of each run that decided something |
| `doc/rebank.rst`, `doc/integration.rst` | the rebank note and the integration notes |
| `doc/eco.rst` | metal-only changes: the spare cells, what they can take, and the steps of a change |
| `runs/signoff.csv` | the figures of the last recorded sign-off runs of pbd (s10) and pbd_compact (s11) and of the rehearsal's runs on their layouts (r21, r23), written by `make signoff SIGNOFF_FLAGS=--record` |
