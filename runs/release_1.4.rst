Release 1.4
===========

Release 1.4 is the content of commit b530554, run from a fresh clone of main
(``git clone``, ``build`` a link to an empty folder) at the project's usual
place beside its locked limits, with 8 threads. It adds the spare cells that
run r15 planned to the layout of release 1.3 (commit 789b654) and the
metal-only ECO path of ``doc/eco.rst``; the RTL, constraints and bench are
1.3's. ``tb/`` is release 1.2.1's (commit e538598), locked; its pending list
holds mutant 98 and rows of the rehearsal's own configuration
``pbd-l2_bubble`` (three at this commit, five after it), none of them for
``pbd``. The commands and their run times:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make THREADS=8``
     - 146 s
     - synthesis to the final database; the final DEF is that of s08
       (sha256 b9714ed7...)
   * - ``make handoff THREADS=8``
     - 807 s
     - GDS, LEF, Liberty at SS and FF, SPEF, six SDC files, the spare list
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - 3,339 s
     - the sign-off, then the own checks; exit 0
   * - ``make check-handoff-sdc-bad THREADS=8``
     - 53 s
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
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS cell flavours: every standard cell of build/pbd/final/pbd.v is LVT, RVT or SLVT
    PASS slvt share: 0.00% (limit 25%), LVT 35856, RVT 48466, SLVT 0 of 84322 standard cells (0 physical-only cells and 10 macros not counted)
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
    PASS scan set-up: 84332 instances of build/pbd/final/pbd.v, 169 cell types modelled from the kit's Liberty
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
    PASS chain 15: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 16: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 17: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 18: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 19: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 20: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 21: 653 flops on clk, the pattern returns after 653 cycles inverted, as stitched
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
    PASS func SS hold: sign-off 31.578 ps, hand-off 31.578 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func SS hold clk: sign-off 31.600 ps, hand-off 31.578 ps, difference -0.022 ps (tolerance 2 ps)
    PASS func SS hold hclk: sign-off 38.500 ps, hand-off 38.531 ps, difference +0.031 ps (tolerance 2 ps)
    PASS func SS output hold: sign-off 125.560 ps, hand-off 125.560 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func SS output setup: sign-off 96.181 ps, hand-off 96.181 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func SS setup: sign-off 24.871 ps, hand-off 24.871 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func SS setup clk: sign-off 24.900 ps, hand-off 24.871 ps, difference -0.029 ps (tolerance 2 ps)
    PASS func SS setup hclk: sign-off 804.100 ps, hand-off 804.150 ps, difference +0.050 ps (tolerance 2 ps)
    PASS func SS setup path delay: sign-off 520.500 ps, hand-off 520.500 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func TT hold: sign-off 17.753 ps, hand-off 17.753 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func TT hold clk: sign-off 17.800 ps, hand-off 17.753 ps, difference -0.047 ps (tolerance 2 ps)
    PASS func TT hold hclk: sign-off 22.800 ps, hand-off 22.827 ps, difference +0.027 ps (tolerance 2 ps)
    PASS func TT output hold: sign-off 84.690 ps, hand-off 84.690 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func TT output setup: sign-off 168.510 ps, hand-off 168.508 ps, difference -0.002 ps (tolerance 2 ps)
    PASS func TT setup: sign-off 120.466 ps, hand-off 120.466 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func TT setup clk: sign-off 120.500 ps, hand-off 120.466 ps, difference -0.034 ps (tolerance 2 ps)
    PASS func TT setup hclk: sign-off 1005.000 ps, hand-off 1004.981 ps, difference -0.019 ps (tolerance 2 ps)
    PASS func TT setup path delay: sign-off 624.800 ps, hand-off 624.754 ps, difference -0.046 ps (tolerance 2 ps)
    PASS func FF hold: sign-off 10.316 ps, hand-off 10.316 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func FF hold clk: sign-off 10.300 ps, hand-off 10.316 ps, difference +0.016 ps (tolerance 2 ps)
    PASS func FF hold hclk: sign-off 14.000 ps, hand-off 14.032 ps, difference +0.032 ps (tolerance 2 ps)
    PASS func FF output hold: sign-off 59.453 ps, hand-off 59.453 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func FF output setup: sign-off 209.560 ps, hand-off 209.563 ps, difference +0.003 ps (tolerance 2 ps)
    PASS func FF setup: sign-off 170.607 ps, hand-off 170.607 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func FF setup clk: sign-off 170.600 ps, hand-off 170.607 ps, difference +0.007 ps (tolerance 2 ps)
    PASS func FF setup hclk: sign-off 1118.800 ps, hand-off 1118.819 ps, difference +0.019 ps (tolerance 2 ps)
    PASS func FF setup path delay: sign-off 683.000 ps, hand-off 683.019 ps, difference +0.019 ps (tolerance 2 ps)
    PASS shift SS hold: sign-off 31.578 ps, hand-off 31.578 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift SS hold clk: sign-off 31.600 ps, hand-off 31.578 ps, difference -0.022 ps (tolerance 2 ps)
    PASS shift SS hold hclk: sign-off 38.500 ps, hand-off 38.531 ps, difference +0.031 ps (tolerance 2 ps)
    PASS shift SS output hold: sign-off 125.560 ps, hand-off 125.560 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift SS output setup: sign-off 5606.000 ps, hand-off 5605.977 ps, difference -0.023 ps (tolerance 2 ps)
    PASS shift SS setup: sign-off 520.500 ps, hand-off 520.500 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift SS setup clk: sign-off 5601.000 ps, hand-off 5601.018 ps, difference +0.018 ps (tolerance 2 ps)
    PASS shift SS setup hclk: sign-off 5304.200 ps, hand-off 5304.151 ps, difference -0.049 ps (tolerance 2 ps)
    PASS shift SS setup path delay: sign-off 520.500 ps, hand-off 520.500 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift TT hold: sign-off 17.753 ps, hand-off 17.753 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift TT hold clk: sign-off 17.800 ps, hand-off 17.753 ps, difference -0.047 ps (tolerance 2 ps)
    PASS shift TT hold hclk: sign-off 22.800 ps, hand-off 22.827 ps, difference +0.027 ps (tolerance 2 ps)
    PASS shift TT output hold: sign-off 84.690 ps, hand-off 84.690 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift TT output setup: sign-off 5705.200 ps, hand-off 5705.220 ps, difference +0.020 ps (tolerance 2 ps)
    PASS shift TT setup: sign-off 624.754 ps, hand-off 624.754 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift TT setup clk: sign-off 5701.200 ps, hand-off 5701.190 ps, difference -0.010 ps (tolerance 2 ps)
    PASS shift TT setup hclk: sign-off 5505.000 ps, hand-off 5504.979 ps, difference -0.021 ps (tolerance 2 ps)
    PASS shift TT setup path delay: sign-off 624.800 ps, hand-off 624.754 ps, difference -0.046 ps (tolerance 2 ps)
    PASS shift FF hold: sign-off 10.316 ps, hand-off 10.316 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift FF hold clk: sign-off 10.300 ps, hand-off 10.316 ps, difference +0.016 ps (tolerance 2 ps)
    PASS shift FF hold hclk: sign-off 14.000 ps, hand-off 14.032 ps, difference +0.032 ps (tolerance 2 ps)
    PASS shift FF output hold: sign-off 59.453 ps, hand-off 59.453 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift FF output setup: sign-off 5760.400 ps, hand-off 5760.450 ps, difference +0.050 ps (tolerance 2 ps)
    PASS shift FF setup: sign-off 683.019 ps, hand-off 683.019 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift FF setup clk: sign-off 5756.400 ps, hand-off 5756.412 ps, difference +0.012 ps (tolerance 2 ps)
    PASS shift FF setup hclk: sign-off 5618.800 ps, hand-off 5618.819 ps, difference +0.019 ps (tolerance 2 ps)
    PASS shift FF setup path delay: sign-off 683.000 ps, hand-off 683.019 ps, difference +0.019 ps (tolerance 2 ps)
    PASS hand-off constraints: 0 items failed

The lock compared the limits and the testbench and accepted the pending
rows; the record compared all 16 figures with s08's ``runs/signoff.csv`` and
found each equal (power 94.013 mW, setup +24.871 ps, hold +10.316 ps); the
goals passed 6 of 6, among them ``power_mw`` 94.013 at most 100; the five
planted faults were each caught. Every own check that ``make signoff`` runs
after the sign-off passed (no FAIL line): Vt mix (SLVT 0 of 84,322 cells),
the macro set in the synthesized, placed and final netlists, hit latency 5
cycles, the scan shift of all 36 chains (23,069 of 23,069 flops on chains),
the four-state reset, the spare cells (1,649 in 97 clusters, fixed where
listed, no logic connected), the floorplan and scan targets (194 unused
spare flops kept apart), the abstract (25 reserved M7 bands open), and the
hand-off constraints (54 of 54 slacks within 2 ps).

Figures
-------

Every figure is s08's (``runs/signoff_s08.rst``, where they stand against
release 1.3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Bar
   * - Power in the workload at TT, 0.833 ns
     - 94.013 mW (macros 55.68, of them 42.0 specified), 309.3 nJ
     - at most 100 mW (goal)
   * - Setup at SS, 0.833 ns
     - +24.9 ps, ``vx_ready`` into ``u_store.u_queue.vx_data`` (1.3: +24.3 ps)
     - at least 0
   * - Hold at FF, TT, SS
     - +10.3, +17.8, +31.6 ps
     - above 0
   * - ``hclk`` setup at SS, shift setup at SS
     - +804.1 ps, +520.5 ps
     - at least 0
   * - ``clk`` insertion at SS, skew, port skew
     - 318.0 ps, 33.6 ps, 23.0 ps
     - .
   * - Cells after synthesis, placed (spares)
     - 69,789, 84,322 (1,649)
     - placed at most 88,000
   * - Hold buffers, of them feeding only scan inputs
     - 5,130, 288
     - scan at most 1,600
   * - Die, M7 bands
     - 60,529 um2, 25 bands open (33.5% of the tracks)
     - 60,525 to 60,535 um2, 25 bands
   * - Global route after repair, router, DRC
     - 8 edges one track over, 0 violations, 0 in the judged windows
     - at most 9 edges, 0, 0
   * - Static IR drop, worst rail
     - 1.84%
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

The test command ``bash .ci/run``, on a clean clone with an empty ``HOME``,
first failed its placed-netlist equivalence step at commit 85a2037: the
proof passed, but the project's wrapper counted the 97 unconnected spare
high ties among the cells that the checker may drop, and the checker keeps
them. Commit 26504bb leaves tie cells out of that count (its bad case still
fails as it must), and the same command at that commit passed 10 of 10 steps
in 619 s, ``make bench-periods`` among them with 204 of 204 runs. The rehearsal of the
metal-only path is recorded in ``runs/r16_eco_rehearsal.rst``; it is not part
of the release.
