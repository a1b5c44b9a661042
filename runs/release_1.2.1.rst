Release 1.2.1
=============

Release 1.2.1 is the content of commit e8b3120, run from a fresh clone of main
(``git clone``, ``build`` a link to an empty folder) at the project's usual
place beside its locked limits, with 8 threads. It verifies the 1.20 GHz
grade at its own clock: ``design.json`` gives ``clk`` 0.833 ns, so the bench,
gate simulation, coverage, mutants and the power workload run at the grade,
with the mended bench of run r13 (``doc/verification.rst``, Changes to the
bench against release 1.2). The RTL, constraints, floorplan and flow are those
of release 1.2. The commands and their run times:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make THREADS=8``
     - 106 s
     - synthesis to the final database; the final DEF is that of s05 and
       s06 (sha256 592c01c3...)
   * - ``make handoff THREADS=8``
     - 601 s
     - GDS, LEF, Liberty at SS and FF, SPEF, six SDC files
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - 2,764 s
     - the sign-off, then the own checks; exit 0
   * - ``make check-handoff-sdc-bad THREADS=8``
     - 52 s
     - the hand-off check fails on its bad input as it must (exactly the
       three setup items of the functional SS file, with the core clock cut
       from 833 to 823 ps); exit 0

The sign-off's check lines and verdict, as printed (times left out)::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS cell flavours: every standard cell of build/pbd/final/pbd.v is LVT, RVT or SLVT
    PASS slvt share: 0.00% (limit 25%), LVT 32125, RVT 50772, SLVT 0 of 82897 standard cells (0 physical-only cells and 10 macros not counted)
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
    PASS scan set-up: 82907 instances of build/pbd/final/pbd.v, 158 cell types modelled from the kit's Liberty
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
    PASS chain 21: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 22: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 23: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 24: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 25: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 26: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 27: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 28: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 29: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 30: 653 flops on clk, the pattern returns after 653 cycles inverted, as stitched
    PASS chain 31: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 32: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 33: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 34: 654 flops on clk, the pattern returns after 654 cycles plain, as stitched
    PASS chain 35: 180 flops on hclk, the pattern returns after 180 cycles plain, as stitched
    PASS stitch log: the netlist has 35 clk chains of 653 to 654 flops and 180 on hclk, the stitch step printed 35 of 653 to 654 and 180
    PASS reset simulation: ran to its end (exit status 0)
    PASS die outline: die width to height 1.5000 (target 3:2)
    PASS macro set: 10 macros, 8 store and 2 staging
    PASS macro orientation: low store halves and the even staging macro mirrored (MY), the others R0
    PASS macro edges: store pairs flush south, west and east, staging flush north
    PASS macro channels: pair channels 16.22, 16.22, 16.22, 16.22 um, gaps between pairs 2.18, 91.82, 2.18 um, staging channel 36.09 um
    PASS macro grid: every macro on the site grid, M4 pins on tracks, fixed
    PASS pin sides: l2_ north over the staging channel, vx_ south in the pair 1 and 2 gap, tl_ and core scan west, ahb_ east
    PASS routing layers: signals on M2 to M7, no signal wiring above M7
    PASS scan flops: 23069 scan flops, 0 registers without scan
    PASS scan chains: 35 core chains of 653 to 654 flops, chain 35 of 180, 0 flops outside chains, longest 654 against about 700
    PASS scan domains: chains 0 to 34 on clk, chain 35 on hclk
    PASS scan chain ends: no chain ends on a flop fed from a port or from the other clock
    PASS input build/pbd/final/pbd.def: the sign-off run read this version
    PASS input constraints/pbd_func.sdc: the sign-off run read this version
    PASS input constraints/pbd_shift.sdc: the sign-off run read this version
    PASS func SS hold: sign-off 30.892 ps, hand-off 30.892 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func SS hold clk: sign-off 30.900 ps, hand-off 30.892 ps, difference -0.008 ps (tolerance 2 ps)
    PASS func SS hold hclk: sign-off 35.700 ps, hand-off 35.703 ps, difference +0.003 ps (tolerance 2 ps)
    PASS func SS output hold: sign-off 120.850 ps, hand-off 120.850 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func SS output setup: sign-off 112.800 ps, hand-off 112.801 ps, difference +0.001 ps (tolerance 2 ps)
    PASS func SS setup: sign-off 38.931 ps, hand-off 38.931 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func SS setup clk: sign-off 38.900 ps, hand-off 38.931 ps, difference +0.031 ps (tolerance 2 ps)
    PASS func SS setup hclk: sign-off 829.000 ps, hand-off 829.033 ps, difference +0.033 ps (tolerance 2 ps)
    PASS func SS setup path delay: sign-off 439.000 ps, hand-off 439.022 ps, difference +0.022 ps (tolerance 2 ps)
    PASS func TT hold: sign-off 18.230 ps, hand-off 18.230 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func TT hold clk: sign-off 18.200 ps, hand-off 18.230 ps, difference +0.030 ps (tolerance 2 ps)
    PASS func TT hold hclk: sign-off 20.200 ps, hand-off 20.203 ps, difference +0.003 ps (tolerance 2 ps)
    PASS func TT output hold: sign-off 82.261 ps, hand-off 82.261 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func TT output setup: sign-off 185.000 ps, hand-off 185.004 ps, difference +0.004 ps (tolerance 2 ps)
    PASS func TT setup: sign-off 132.916 ps, hand-off 132.916 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func TT setup clk: sign-off 132.900 ps, hand-off 132.916 ps, difference +0.016 ps (tolerance 2 ps)
    PASS func TT setup hclk: sign-off 1031.700 ps, hand-off 1031.687 ps, difference -0.013 ps (tolerance 2 ps)
    PASS func TT setup path delay: sign-off 570.600 ps, hand-off 570.595 ps, difference -0.005 ps (tolerance 2 ps)
    PASS func FF hold: sign-off 10.173 ps, hand-off 10.173 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func FF hold clk: sign-off 10.200 ps, hand-off 10.173 ps, difference -0.027 ps (tolerance 2 ps)
    PASS func FF hold hclk: sign-off 12.400 ps, hand-off 12.392 ps, difference -0.008 ps (tolerance 2 ps)
    PASS func FF output hold: sign-off 60.235 ps, hand-off 60.235 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func FF output setup: sign-off 224.030 ps, hand-off 224.031 ps, difference +0.001 ps (tolerance 2 ps)
    PASS func FF setup: sign-off 178.231 ps, hand-off 178.230 ps, difference -0.001 ps (tolerance 2 ps)
    PASS func FF setup clk: sign-off 178.200 ps, hand-off 178.230 ps, difference +0.030 ps (tolerance 2 ps)
    PASS func FF setup hclk: sign-off 1145.000 ps, hand-off 1144.954 ps, difference -0.046 ps (tolerance 2 ps)
    PASS func FF setup path delay: sign-off 644.100 ps, hand-off 644.082 ps, difference -0.018 ps (tolerance 2 ps)
    PASS shift SS hold: sign-off 30.892 ps, hand-off 30.892 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift SS hold clk: sign-off 30.900 ps, hand-off 30.892 ps, difference -0.008 ps (tolerance 2 ps)
    PASS shift SS hold hclk: sign-off 35.700 ps, hand-off 35.703 ps, difference +0.003 ps (tolerance 2 ps)
    PASS shift SS output hold: sign-off 120.850 ps, hand-off 120.850 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift SS output setup: sign-off 5592.600 ps, hand-off 5592.580 ps, difference -0.020 ps (tolerance 2 ps)
    PASS shift SS setup: sign-off 439.022 ps, hand-off 439.022 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift SS setup clk: sign-off 5592.600 ps, hand-off 5592.580 ps, difference -0.020 ps (tolerance 2 ps)
    PASS shift SS setup hclk: sign-off 5329.000 ps, hand-off 5329.033 ps, difference +0.033 ps (tolerance 2 ps)
    PASS shift SS setup path delay: sign-off 439.000 ps, hand-off 439.022 ps, difference +0.022 ps (tolerance 2 ps)
    PASS shift TT hold: sign-off 18.230 ps, hand-off 18.230 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift TT hold clk: sign-off 18.200 ps, hand-off 18.230 ps, difference +0.030 ps (tolerance 2 ps)
    PASS shift TT hold hclk: sign-off 20.200 ps, hand-off 20.203 ps, difference +0.003 ps (tolerance 2 ps)
    PASS shift TT output hold: sign-off 82.261 ps, hand-off 82.261 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift TT output setup: sign-off 5705.900 ps, hand-off 5705.881 ps, difference -0.019 ps (tolerance 2 ps)
    PASS shift TT setup: sign-off 570.595 ps, hand-off 570.595 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift TT setup clk: sign-off 5705.900 ps, hand-off 5705.881 ps, difference -0.019 ps (tolerance 2 ps)
    PASS shift TT setup hclk: sign-off 5531.700 ps, hand-off 5531.691 ps, difference -0.009 ps (tolerance 2 ps)
    PASS shift TT setup path delay: sign-off 570.600 ps, hand-off 570.595 ps, difference -0.005 ps (tolerance 2 ps)
    PASS shift FF hold: sign-off 10.173 ps, hand-off 10.173 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift FF hold clk: sign-off 10.200 ps, hand-off 10.173 ps, difference -0.027 ps (tolerance 2 ps)
    PASS shift FF hold hclk: sign-off 12.400 ps, hand-off 12.392 ps, difference -0.008 ps (tolerance 2 ps)
    PASS shift FF output hold: sign-off 60.235 ps, hand-off 60.235 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift FF output setup: sign-off 5760.100 ps, hand-off 5760.110 ps, difference +0.010 ps (tolerance 2 ps)
    PASS shift FF setup: sign-off 644.082 ps, hand-off 644.082 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift FF setup clk: sign-off 5760.100 ps, hand-off 5760.110 ps, difference +0.010 ps (tolerance 2 ps)
    PASS shift FF setup hclk: sign-off 5645.000 ps, hand-off 5644.953 ps, difference -0.047 ps (tolerance 2 ps)
    PASS shift FF setup path delay: sign-off 644.100 ps, hand-off 644.082 ps, difference -0.018 ps (tolerance 2 ps)

The lock compared the locked limits (the testbench is not locked in this
release), the record compared the figures of s06 in ``runs/signoff.csv`` (18
of 18 within their bounds; the layout is bit for bit that of s06), and the
goals and the five planted faults passed. The figures therefore are those of
s06 (``runs/signoff_s06.rst``), and its layout figures those of s05: setup
+38.9 ps at SS at 0.833 ns, hold +10.2 ps at FF, power 120.5 mW in the
workload at TT and 0.833 ns, coverage 100% line and 99.2% branch, mutants
96.7% (control 90%), hit latency 5 cycles, decode and fetch 1.000 vertex per
cycle, every bench run passing at 0.833 ns on the RTL and on both netlists.

Every own check that ``make signoff`` runs after the sign-off passed: Vt
mix, macro set, bench runs and hit latency, scan shift of all 36 chains,
four-state reset, floorplan and scan targets, abstract, and the hand-off
constraints, whose 54 slacks matched sign-off within 2 ps (largest
0.047 ps).
