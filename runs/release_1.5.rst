Release 1.5
===========

Release 1.5 is the content of commit 6ca876f, run from a fresh clone of main
(``git clone``, ``build`` a link to an empty folder) at the project's usual
place beside its locked limits, with 8 threads. It rebuilds the clock tree of
release 1.4 (run r18: every gate sized to ``ICGx4`` and hung again by timing
after the tree, macros 20 ps ahead, hold repaired at ends under the margin,
10 ps kept after routing); the RTL, constraints, floorplan, spare plan and
bench are 1.4's. ``tb/`` is release 1.2.1's (commit e538598), locked; its
pending list holds mutant 98 and five rows of the rehearsal's own
configuration ``pbd-l2_bubble``, none of them for ``pbd``. The commands and
their run times:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make THREADS=8``
     - 136 s
     - synthesis to the final database; the final DEF is that of s09
       (sha256 2b007b81...)
   * - ``make handoff THREADS=8``
     - 766 s
     - GDS, LEF, Liberty at SS and FF, SPEF, six SDC files, the spare list
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - 3,200 s
     - the sign-off, then the own checks; exit 0
   * - ``make check-handoff-sdc-bad THREADS=8``
     - 61 s
     - the hand-off check fails on its bad input as it must (the three
       setup items of the functional SS file, with the core clock cut from
       833 to 823 ps); exit 0

The sign-off's check lines and verdict, then the own checks, as printed
(times left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS cell flavours: every standard cell of build/pbd/final/pbd.v is LVT, RVT or SLVT
    PASS slvt share: 0.00% (limit 25%), LVT 35322, RVT 44789, SLVT 0 of 80111 standard cells (0 physical-only cells and 10 macros not counted)
    PASS synth withdrawn macro: 0 instances of fakeram7_256x256 in build/pbd/synth/pbd.v
    PASS synth fakeram_256x128: 8 instances of fakeram_256x128 (expected 8), named u_store.u_store_b0_hi.u_macro to u_store.u_store_b3_lo.u_macro
    PASS synth fakeram7_64x256: 2 instances of fakeram7_64x256 (expected 2), named u_front.u_staging.u_stage_even.u_macro to u_front.u_staging.u_stage_odd.u_macro
    PASS synth other macros: none besides the store and staging macros
    PASS place withdrawn macro: 0 instances of fakeram7_256x256 in build/pbd/place/pbd.v
    PASS place fakeram_256x128: 8 instances of fakeram_256x128 (expected 8), named u_store.u_store_b0_hi.u_macro to u_store.u_store_b3_lo.u_macro
    PASS place fakeram7_64x256: 2 instances of fakeram7_64x256 (expected 2), named u_front.u_staging.u_stage_even.u_macro to u_front.u_staging.u_stage_odd.u_macro
    PASS place other macros: none besides the store and staging macros
    PASS final withdrawn macro: 0 instances of fakeram7_256x256 in build/pbd/final/pbd.v
    PASS final fakeram_256x128: 8 instances of fakeram_256x128 (expected 8), named u_store.u_store_b0_hi.u_macro to u_store.u_store_b3_lo.u_macro
    PASS final fakeram7_64x256: 2 instances of fakeram7_64x256 (expected 2), named u_front.u_staging.u_stage_even.u_macro to u_front.u_staging.u_stage_odd.u_macro
    PASS final other macros: none besides the store and staging macros
    PASS bench runs: 12 of 12 runs pass, bench status pass in build/signoff/pbd/report.json
    PASS hit latency: longest hit 5 cycles over all runs (limit 6), 5 in the workload run
    PASS scan set-up: 80121 instances of build/pbd/final/pbd.v, 162 cell types modelled from the kit's Liberty
    PASS chains cover the scan flops: 23069 of 23069 scan flops on 36 chains
    PASS shift simulation: 782 shift cycles on each clock with scan_en high, from a random start (seed 5)
    PASS chain 0: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 1: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 2: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 3: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 4: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 5: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 6: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 7: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 8: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 9: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 10: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 11: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 12: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 13: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 14: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 15: 653 flops on clk, the pattern returns after 653 cycles inverted, as stitched
    PASS chain 16: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 17: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 18: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 19: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 20: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 21: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 22: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 23: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 24: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 25: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 26: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 27: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 28: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 29: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 30: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 31: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 32: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 33: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 34: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 35: 180 flops on hclk, the pattern returns after 180 cycles plain, as stitched
    PASS stitch log: the netlist has 35 clk chains of 653 to 654 flops and 180 on hclk, the stitch step printed 35 of 653 to 654 and 180
    PASS four-state start: l2_req_valid, vx_valid and tl_done_valid are X before the first edge
    PASS l2_req_valid: known at all 600 clk samples from 7.552 to 573.008 ns, 0 at the end
    PASS l2_rsp_ready: known at all 600 clk samples from 7.552 to 573.008 ns, 1 at the end
    PASS tl_dec_ready: known at all 600 clk samples from 7.552 to 573.008 ns, 1 at the end
    PASS tl_fet_ready: known at all 600 clk samples from 7.552 to 573.008 ns, 1 at the end
    PASS tl_done_valid: known at all 600 clk samples from 7.552 to 573.008 ns, 0 at the end
    PASS vx_valid: known at all 600 clk samples from 7.552 to 573.008 ns, 0 at the end
    PASS vx_miss: known at all 600 clk samples from 7.552 to 573.008 ns, 0 at the end
    PASS ahb_readyout: known at all 226 hclk samples from 5.000 to 567.500 ns, 1 at the end
    PASS ahb_resp: known at all 226 hclk samples from 5.000 to 567.500 ns, 0 at the end
    PASS reset simulation: ran to its end (exit status 0)
    PASS count by type: 1649 spare cells in 97 clusters
    PASS place: 1649 of 1649 spares fixed where planned
    PASS no logic connected: inputs on their cluster's tie net, flop clocks on clock nets, outputs open
    PASS spares: 0 items failed
    PASS utilization: 45.48% of a 294.840 x 196.560 um core at the floorplan (target 46%)
    PASS outline: core width to height 1.5000 (target 3:2)
    PASS die outline: die width to height 1.5000 (target 3:2)
    PASS macro set: 10 macros, 8 store and 2 staging
    PASS macro orientation: low store halves and the even staging macro mirrored (MY), the others R0
    PASS macro edges: store pairs flush south, west and east, staging flush north
    PASS macro channels: pair channels 16.22, 16.22, 16.22, 16.22 um, gaps between pairs 2.18, 91.82, 2.18 um, staging channel 36.09 um
    PASS macro grid: every macro on the site grid, M4 pins on tracks, fixed
    PASS pin sides: l2_ north over the staging channel, vx_ south in the pair 1 and 2 gap, tl_ and core scan west, ahb_ east
    PASS keep-outs: no cell within the 1.08 um halo of a macro, soft blockages between pair backs
    PASS routing layers: signals on M2 to M7, no signal wiring above M7
    PASS m7 reservation: 25 bands, 1575 of 4708 M7 tracks (33.5%), evenly spaced, full height
    PASS m7 bands clear: 2256 supply shapes on M7, none in a reserved band
    PASS scan flops: 23069 scan flops, 0 registers without scan, 194 unused spare flops apart
    PASS scan chains: 35 core chains of 653 to 654 flops, chain 35 of 180, 0 flops outside chains, longest 654 against about 700
    PASS scan domains: chains 0 to 34 on clk, chain 35 on hclk
    PASS scan chain ends: no chain ends on a flop fed from a port or from the other clock
    PASS input build/pbd/final/pbd.def: the sign-off run read this version
    PASS input constraints/pbd_func.sdc: the sign-off run read this version
    PASS input constraints/pbd_shift.sdc: the sign-off run read this version
    PASS func SS hold: sign-off 25.325 ps, hand-off 25.325 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func SS hold clk: sign-off 25.300 ps, hand-off 25.325 ps, difference +0.025 ps (tolerance 2 ps)
    PASS func SS hold hclk: sign-off 40.000 ps, hand-off 40.021 ps, difference +0.021 ps (tolerance 2 ps)
    PASS func SS output hold: sign-off 111.800 ps, hand-off 111.801 ps, difference +0.001 ps (tolerance 2 ps)
    PASS func SS output setup: sign-off 107.280 ps, hand-off 107.284 ps, difference +0.004 ps (tolerance 2 ps)
    PASS func SS setup: sign-off 42.231 ps, hand-off 42.231 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func SS setup clk: sign-off 42.200 ps, hand-off 42.231 ps, difference +0.031 ps (tolerance 2 ps)
    PASS func SS setup hclk: sign-off 809.700 ps, hand-off 809.675 ps, difference -0.025 ps (tolerance 2 ps)
    PASS func SS setup path delay: sign-off 551.300 ps, hand-off 551.263 ps, difference -0.037 ps (tolerance 2 ps)
    PASS func TT hold: sign-off 15.553 ps, hand-off 15.553 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func TT hold clk: sign-off 15.600 ps, hand-off 15.553 ps, difference -0.047 ps (tolerance 2 ps)
    PASS func TT hold hclk: sign-off 23.100 ps, hand-off 23.096 ps, difference -0.004 ps (tolerance 2 ps)
    PASS func TT output hold: sign-off 76.434 ps, hand-off 76.434 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func TT output setup: sign-off 180.160 ps, hand-off 180.165 ps, difference +0.005 ps (tolerance 2 ps)
    PASS func TT setup: sign-off 128.935 ps, hand-off 128.935 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func TT setup clk: sign-off 128.900 ps, hand-off 128.935 ps, difference +0.035 ps (tolerance 2 ps)
    PASS func TT setup hclk: sign-off 1008.400 ps, hand-off 1008.378 ps, difference -0.022 ps (tolerance 2 ps)
    PASS func TT setup path delay: sign-off 641.900 ps, hand-off 641.904 ps, difference +0.004 ps (tolerance 2 ps)
    PASS func FF hold: sign-off 8.009 ps, hand-off 8.009 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func FF hold clk: sign-off 8.000 ps, hand-off 8.009 ps, difference +0.009 ps (tolerance 2 ps)
    PASS func FF hold hclk: sign-off 14.800 ps, hand-off 14.753 ps, difference -0.047 ps (tolerance 2 ps)
    PASS func FF output hold: sign-off 54.497 ps, hand-off 54.497 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func FF output setup: sign-off 221.290 ps, hand-off 221.294 ps, difference +0.004 ps (tolerance 2 ps)
    PASS func FF setup: sign-off 175.821 ps, hand-off 175.821 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func FF setup clk: sign-off 175.800 ps, hand-off 175.821 ps, difference +0.021 ps (tolerance 2 ps)
    PASS func FF setup hclk: sign-off 1120.500 ps, hand-off 1120.461 ps, difference -0.039 ps (tolerance 2 ps)
    PASS func FF setup path delay: sign-off 693.500 ps, hand-off 693.494 ps, difference -0.006 ps (tolerance 2 ps)
    PASS shift SS hold: sign-off 25.325 ps, hand-off 25.325 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift SS hold clk: sign-off 25.300 ps, hand-off 25.325 ps, difference +0.025 ps (tolerance 2 ps)
    PASS shift SS hold hclk: sign-off 40.000 ps, hand-off 40.021 ps, difference +0.021 ps (tolerance 2 ps)
    PASS shift SS output hold: sign-off 111.800 ps, hand-off 111.801 ps, difference +0.001 ps (tolerance 2 ps)
    PASS shift SS output setup: sign-off 5627.600 ps, hand-off 5627.649 ps, difference +0.049 ps (tolerance 2 ps)
    PASS shift SS setup: sign-off 551.263 ps, hand-off 551.263 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift SS setup clk: sign-off 5596.600 ps, hand-off 5596.644 ps, difference +0.044 ps (tolerance 2 ps)
    PASS shift SS setup hclk: sign-off 5309.700 ps, hand-off 5309.676 ps, difference -0.024 ps (tolerance 2 ps)
    PASS shift SS setup path delay: sign-off 551.300 ps, hand-off 551.263 ps, difference -0.037 ps (tolerance 2 ps)
    PASS shift TT hold: sign-off 15.553 ps, hand-off 15.553 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift TT hold clk: sign-off 15.600 ps, hand-off 15.553 ps, difference -0.047 ps (tolerance 2 ps)
    PASS shift TT hold hclk: sign-off 23.100 ps, hand-off 23.096 ps, difference -0.004 ps (tolerance 2 ps)
    PASS shift TT output hold: sign-off 76.434 ps, hand-off 76.434 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift TT output setup: sign-off 5724.400 ps, hand-off 5724.424 ps, difference +0.024 ps (tolerance 2 ps)
    PASS shift TT setup: sign-off 641.904 ps, hand-off 641.904 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift TT setup clk: sign-off 5708.100 ps, hand-off 5708.058 ps, difference -0.042 ps (tolerance 2 ps)
    PASS shift TT setup hclk: sign-off 5508.400 ps, hand-off 5508.378 ps, difference -0.022 ps (tolerance 2 ps)
    PASS shift TT setup path delay: sign-off 641.900 ps, hand-off 641.904 ps, difference +0.004 ps (tolerance 2 ps)
    PASS shift FF hold: sign-off 8.009 ps, hand-off 8.009 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift FF hold clk: sign-off 8.000 ps, hand-off 8.009 ps, difference +0.009 ps (tolerance 2 ps)
    PASS shift FF hold hclk: sign-off 14.800 ps, hand-off 14.753 ps, difference -0.047 ps (tolerance 2 ps)
    PASS shift FF output hold: sign-off 54.497 ps, hand-off 54.497 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift FF output setup: sign-off 5775.900 ps, hand-off 5775.882 ps, difference -0.018 ps (tolerance 2 ps)
    PASS shift FF setup: sign-off 693.494 ps, hand-off 693.494 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift FF setup clk: sign-off 5767.900 ps, hand-off 5767.893 ps, difference -0.007 ps (tolerance 2 ps)
    PASS shift FF setup hclk: sign-off 5620.500 ps, hand-off 5620.461 ps, difference -0.039 ps (tolerance 2 ps)
    PASS shift FF setup path delay: sign-off 693.500 ps, hand-off 693.494 ps, difference -0.006 ps (tolerance 2 ps)
    PASS hand-off constraints: 0 items failed

The lock compared the limits and the testbench and accepted the pending
rows; the record compared all 16 figures with s09's ``runs/signoff.csv`` and
found each equal (power 93.993 mW, setup +42.231 ps, hold +8.009 ps); the
goals passed 6 of 6, among them ``power_mw`` 93.993 at most 100; the five
planted faults were each caught. Every own check that ``make signoff`` runs
after the sign-off passed (no FAIL line): Vt mix (SLVT 0 of 80,111 cells),
the macro set in the synthesized, placed and final netlists, hit latency 5
cycles, the scan shift of all 36 chains (23,069 of 23,069 flops on chains),
the four-state reset, the spare cells (1,649 in 97 clusters, fixed where
listed, no logic connected), the floorplan and scan targets, the abstract
(25 reserved M7 bands open), and the hand-off constraints (54 of 54 slacks
within 2 ps, largest 0.049 ps).

Figures
-------

Every figure is s09's (``runs/signoff_s09.rst``, where they stand against
release 1.4):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Bar
   * - Hold buffers, of them feeding only scan inputs
     - 1,810, 192 (1.4: 5,130, 288)
     - at most 3,000; scan at most 1,600
   * - Placed cells (spares), after synthesis
     - 80,111 (1,649), 69,789
     - at most 1.4's 84,322
   * - Power in the workload at TT, 0.833 ns
     - 93.993 mW (macros 55.68, of them 42.0 specified), 309.2 nJ
     - at most 1.4's 94.01 mW; goal at most 100
   * - ``clk`` insertion at SS, skew, port skew
     - 299.5 ps, 49.5 ps, 19.8 ps
     - insertion at most 1.4's 318 ps; port skew at most 41.6 ps
   * - Setup at SS, 0.833 ns, both modes
     - +42.2 ps, ``vx_ready`` into ``u_store.u_queue.count[2]`` (1.4:
       +24.9 ps into ``vx_data[180]``)
     - at least 0
   * - Hold at FF, TT, SS
     - +8.0, +15.6, +25.3 ps
     - above 0
   * - ``hclk`` setup at SS, shift setup at SS
     - +809.7 ps, +551.3 ps
     - at least 0
   * - Die, M7 bands
     - 60,529 um2, 25 bands open (33.5% of the tracks)
     - 60,525 to 60,535 um2, 25 bands
   * - Global route after repair, router, DRC
     - 12 edges one track over, 0 violations, 0 in the judged windows
     - at most 9 edges (missed), 0, 0
   * - Static IR drop, worst rail
     - 1.76%
     - at most 3%
   * - SLVT share
     - 0%
     - at most 25%
   * - Bench, gate simulation
     - 16 of 16, 24 of 24; hit latency 5, decode and fetch 1.000
     - latency at most 6, rates 1.0
   * - Coverage, mutants (control)
     - 100% lines, 99.2% branches; 96.7% (85%), the survivors of 1.3
     - 90%, 90%; 85% (70%)

The global route's edges one track over are the one bar of release 1.4 that
1.5 does not hold: 12 against 9, all at the east edge of macro
``u_store_b1_hi`` (``runs/signoff_s09.rst``). Detailed routing closed them.

The test command ``bash .ci/run``, on a clean clone of commit f7be4f3 with
an empty ``HOME``, passed 12 of 12 steps in about 10 minutes, ``make
bench-periods`` among them with 204 of 204 runs,
and the bad cases of ``make hold-tree`` and ``make eco-paths-check``. The
rehearsal of the metal-only path on this layout is recorded in
``runs/r19_eco_rehearsal_1_5.rst``; it is not part of the release.
