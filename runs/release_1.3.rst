Release 1.3
===========

Release 1.3 is the content of commit a734bec, run from a fresh clone of main
(``git clone``, ``build`` a link to an empty folder) at the project's usual
place beside its locked limits, with 8 threads. It recovers the workload's
power at the 1.20 GHz grade: the ten macro clocks are gated in their
wrappers and 25 wide registers on their loads (RTL of commit 31d5453, review
R24 to R26), after run r14 had taken release 1.2.1's 120.5 mW apart. The
clock-tree step places each macro's gate at its clock pin (commit 0344e52).
``tb/`` is release 1.2.1's (commit e538598), locked, and its pending list
holds the one row that the lock allows (mutant 98). ``signoff/pbd.toml`` adds
the goal ``power_mw`` at most 100. ``design.json`` gives ``clk`` 0.833 ns.
The commands and their run times:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make THREADS=8``
     - 156 s
     - synthesis to the final database; the final DEF is that of s07
       (sha256 3d926f93...)
   * - ``make handoff THREADS=8``
     - 876 s
     - GDS, LEF, Liberty at SS and FF, SPEF, six SDC files
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - 3,360 s
     - the sign-off, then the own checks; exit 0
   * - ``make check-handoff-sdc-bad THREADS=8``
     - 58 s
     - the hand-off check fails on its bad input as it must (exactly the
       three setup items of the functional SS file, with the core clock cut
       from 833 to 823 ps); exit 0

The sign-off's check lines and verdict, as printed (times left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          6 of 6 items passed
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
    PASS  goals        6 of 6 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS cell flavours: every standard cell of build/pbd/final/pbd.v is LVT, RVT or SLVT
    PASS slvt share: 0.00% (limit 25%), LVT 33974, RVT 48920, SLVT 0 of 82894 standard cells (0 physical-only cells and 10 macros not counted)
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
    PASS scan set-up: 82904 instances of build/pbd/final/pbd.v, 165 cell types modelled from the kit's Liberty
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
    PASS chain 26: 653 flops on clk, the pattern returns after 653 cycles inverted, as stitched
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
    PASS func SS hold: sign-off 27.785 ps, hand-off 27.785 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func SS hold clk: sign-off 27.800 ps, hand-off 27.785 ps, difference -0.015 ps (tolerance 2 ps)
    PASS func SS hold hclk: sign-off 39.500 ps, hand-off 39.507 ps, difference +0.007 ps (tolerance 2 ps)
    PASS func SS output hold: sign-off 117.670 ps, hand-off 117.670 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func SS output setup: sign-off 120.340 ps, hand-off 120.344 ps, difference +0.004 ps (tolerance 2 ps)
    PASS func SS setup: sign-off 24.262 ps, hand-off 24.262 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func SS setup clk: sign-off 24.300 ps, hand-off 24.262 ps, difference -0.038 ps (tolerance 2 ps)
    PASS func SS setup hclk: sign-off 814.500 ps, hand-off 814.512 ps, difference +0.012 ps (tolerance 2 ps)
    PASS func SS setup path delay: sign-off 522.300 ps, hand-off 522.306 ps, difference +0.006 ps (tolerance 2 ps)
    PASS func TT hold: sign-off 17.398 ps, hand-off 17.398 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func TT hold clk: sign-off 17.400 ps, hand-off 17.398 ps, difference -0.002 ps (tolerance 2 ps)
    PASS func TT hold hclk: sign-off 23.500 ps, hand-off 23.503 ps, difference +0.003 ps (tolerance 2 ps)
    PASS func TT output hold: sign-off 81.202 ps, hand-off 81.202 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func TT output setup: sign-off 186.210 ps, hand-off 186.214 ps, difference +0.004 ps (tolerance 2 ps)
    PASS func TT setup: sign-off 120.827 ps, hand-off 120.827 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func TT setup clk: sign-off 120.800 ps, hand-off 120.827 ps, difference +0.027 ps (tolerance 2 ps)
    PASS func TT setup hclk: sign-off 1012.300 ps, hand-off 1012.266 ps, difference -0.034 ps (tolerance 2 ps)
    PASS func TT setup path delay: sign-off 628.800 ps, hand-off 628.821 ps, difference +0.021 ps (tolerance 2 ps)
    PASS func FF hold: sign-off 9.915 ps, hand-off 9.915 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func FF hold clk: sign-off 9.900 ps, hand-off 9.915 ps, difference +0.015 ps (tolerance 2 ps)
    PASS func FF hold hclk: sign-off 14.900 ps, hand-off 14.877 ps, difference -0.023 ps (tolerance 2 ps)
    PASS func FF output hold: sign-off 60.336 ps, hand-off 60.336 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func FF output setup: sign-off 224.530 ps, hand-off 224.531 ps, difference +0.001 ps (tolerance 2 ps)
    PASS func FF setup: sign-off 172.153 ps, hand-off 172.153 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func FF setup clk: sign-off 172.200 ps, hand-off 172.153 ps, difference -0.047 ps (tolerance 2 ps)
    PASS func FF setup hclk: sign-off 1123.800 ps, hand-off 1123.836 ps, difference +0.036 ps (tolerance 2 ps)
    PASS func FF setup path delay: sign-off 687.300 ps, hand-off 687.334 ps, difference +0.034 ps (tolerance 2 ps)
    PASS shift SS hold: sign-off 27.785 ps, hand-off 27.785 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift SS hold clk: sign-off 27.800 ps, hand-off 27.785 ps, difference -0.015 ps (tolerance 2 ps)
    PASS shift SS hold hclk: sign-off 39.500 ps, hand-off 39.507 ps, difference +0.007 ps (tolerance 2 ps)
    PASS shift SS output hold: sign-off 117.670 ps, hand-off 117.670 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift SS output setup: sign-off 5617.900 ps, hand-off 5617.889 ps, difference -0.011 ps (tolerance 2 ps)
    PASS shift SS setup: sign-off 522.306 ps, hand-off 522.306 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift SS setup clk: sign-off 5589.800 ps, hand-off 5589.823 ps, difference +0.023 ps (tolerance 2 ps)
    PASS shift SS setup hclk: sign-off 5314.500 ps, hand-off 5314.512 ps, difference +0.012 ps (tolerance 2 ps)
    PASS shift SS setup path delay: sign-off 522.300 ps, hand-off 522.306 ps, difference +0.006 ps (tolerance 2 ps)
    PASS shift TT hold: sign-off 17.398 ps, hand-off 17.398 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift TT hold clk: sign-off 17.400 ps, hand-off 17.398 ps, difference -0.002 ps (tolerance 2 ps)
    PASS shift TT hold hclk: sign-off 23.500 ps, hand-off 23.503 ps, difference +0.003 ps (tolerance 2 ps)
    PASS shift TT output hold: sign-off 81.202 ps, hand-off 81.202 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift TT output setup: sign-off 5710.000 ps, hand-off 5709.978 ps, difference -0.022 ps (tolerance 2 ps)
    PASS shift TT setup: sign-off 628.821 ps, hand-off 628.821 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift TT setup clk: sign-off 5703.500 ps, hand-off 5703.498 ps, difference -0.002 ps (tolerance 2 ps)
    PASS shift TT setup hclk: sign-off 5512.300 ps, hand-off 5512.266 ps, difference -0.034 ps (tolerance 2 ps)
    PASS shift TT setup path delay: sign-off 628.800 ps, hand-off 628.821 ps, difference +0.021 ps (tolerance 2 ps)
    PASS shift FF hold: sign-off 9.915 ps, hand-off 9.915 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift FF hold clk: sign-off 9.900 ps, hand-off 9.915 ps, difference +0.015 ps (tolerance 2 ps)
    PASS shift FF hold hclk: sign-off 14.900 ps, hand-off 14.877 ps, difference -0.023 ps (tolerance 2 ps)
    PASS shift FF output hold: sign-off 60.336 ps, hand-off 60.336 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift FF output setup: sign-off 5763.500 ps, hand-off 5763.466 ps, difference -0.034 ps (tolerance 2 ps)
    PASS shift FF setup: sign-off 687.334 ps, hand-off 687.334 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift FF setup clk: sign-off 5763.500 ps, hand-off 5763.466 ps, difference -0.034 ps (tolerance 2 ps)
    PASS shift FF setup hclk: sign-off 5623.800 ps, hand-off 5623.835 ps, difference +0.035 ps (tolerance 2 ps)
    PASS shift FF setup path delay: sign-off 687.300 ps, hand-off 687.334 ps, difference +0.034 ps (tolerance 2 ps)

The lock compared the limits and the testbench (``tb/`` equal to release
1.2.1's) and found the pending row on its list; the record compared all 16
figures with s07's ``runs/signoff.csv`` and found each equal (power
94.071 mW, setup +24.262 ps, hold +9.915 ps); the goals passed 6 of 6, among
them ``power_mw`` 94.071 at most 100; the five planted faults were each
caught. Every own check that ``make signoff`` runs after the sign-off passed
(no FAIL line): Vt mix (SLVT 0 of 82,894 cells), the macro set in the
synthesized, placed and final netlists, hit latency 5 cycles, the scan shift
of all 36 chains with the new gates (23,069 of 23,069 flops on chains), the
four-state reset, the floorplan and scan targets, the abstract (25 reserved
M7 bands open), and the hand-off constraints (54 of 54 slacks within 2 ps,
largest 0.047 ps).

Figures
-------

Every figure is s07's (``runs/signoff_s07.rst``, where they stand against
release 1.2.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Bar
   * - Power in the workload at TT, 0.833 ns
     - 94.071 mW (macros 55.68, of them 42.0 specified), 309.5 nJ
     - at most 100 mW (goal)
   * - Setup at SS, 0.833 ns
     - +24.3 ps, ``vx_ready`` into ``u_store.u_queue.vx_data``
     - at least 0
   * - Hold at FF, TT, SS
     - +9.9, +17.4, +27.8 ps
     - above 0
   * - ``hclk`` setup at SS, shift setup at SS
     - +814.5 ps, +522.3 ps
     - at least 0
   * - ``clk`` insertion at SS, skew, port skew
     - 294.5 ps, 30.8 ps, 21.3 ps
     - .
   * - Cells after synthesis, placed
     - 69,789, 82,894
     - placed at most 88,000
   * - Hold buffers, of them feeding only scan inputs
     - 5,074, 290
     - scan at most 1,600
   * - Die, M7 bands
     - 60,529 um2, 25 bands open (33.5% of the tracks)
     - 60,525 to 60,535 um2, 25 bands
   * - Global route after repair, router, DRC
     - 6 edges one track over, 0 violations, 0 in the judged windows
     - at most 9 edges, 0, 0
   * - Static IR drop, worst rail
     - 2.12%
     - at most 3%
   * - SLVT share
     - 0%
     - at most 25%
   * - Bench, gate simulation
     - 16 of 16, 24 of 24; hit latency 5, decode and fetch 1.000
     - latency at most 6, rates 1.0
   * - Coverage, mutants (control)
     - 100% lines, 99.2% branches; 96.7% (85%)
     - 90%, 90%; 85% (70%)
   * - Flops behind a clock gate
     - 18,304 of 23,069 (79.3%)
     - .

The control mutants fell from 90% to 85% (mutant 98, ``doc/verification.rst``,
Surviving mutants), and the hold buffers doubled (review R27); both are in
the README's open items.

Release 1.2.1 still builds from its own commit: a fresh clone of e8b3120
rebuilt by ``make THREADS=8`` during this work gave s06's final DEF bit for bit
(sha256 592c01c3...), on which ``make power-idle`` measured r14's idle power.
