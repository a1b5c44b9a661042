Release 1.0
===========

Release 1.0 is the content of commit 1c1f0c1, run from a fresh clone of main
(``git clone``, ``build`` a link to an empty folder) at the project's usual
place beside its locked limits, with 8 threads. The commands and their run
times:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make THREADS=8``
     - 166 s
     - synthesis to the final database; the final DEF is that of run r07
       (sha256 a21b3424...)
   * - ``make handoff THREADS=8``
     - 894 s
     - GDS, LEF, Liberty at SS and FF, SPEF, six SDC files
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - 3,334 s
     - the sign-off, then the own checks; exit 0
   * - ``make check-handoff-sdc-bad THREADS=8``
     - 56 s
     - the hand-off check fails on its bad input as it must; exit 0

The sign-off's check lines and verdict, as printed (times left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check compared the project's copy with the locked limits, and the
record check compared 16 figures with ``runs/signoff.csv`` and passed. All 97
figures of the run equal those of sign-off run s03: setup slack +49.8 ps at
SS, hold +10.2 ps at FF, IR drop 1.92%, power 111.7 mW, 73,699 synthesized
and 100,059 placed cells. The four N/A checks have nothing to judge here: no
ECO freezes the layout, no view is committed to be rebuilt, the kit has no
antenna rules, and the block holds no hardened sub-block.

The own checks that the target runs after the command, as printed, with the
36 chain lines shortened to their count and the hand-off items listed
below::

    PASS cell flavours: every standard cell of build/pbd/final/pbd.v is LVT, RVT or SLVT
    PASS slvt share: 0.00% (limit 25%), LVT 30665, RVT 69394, SLVT 0 of 100059 standard cells (0 physical-only cells and 10 macros not counted)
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
    PASS scan set-up: 100069 instances of build/pbd/final/pbd.v, 153 cell types modelled from the kit's Liberty
    PASS chains cover the scan flops: 23069 of 23069 scan flops on 36 chains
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
    PASS utilization: 46.08% of a 294.840 x 196.560 um core at the floorplan (target 46%)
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
    PASS scan flops: 23069 scan flops, 0 registers without scan
    PASS scan chains: 35 core chains of 653 to 654 flops, chain 35 of 180, 0 flops outside chains, longest 654 against about 700
    PASS scan domains: chains 0 to 34 on clk, chain 35 on hclk
    PASS scan chain ends: no chain ends on a flop fed from a port or from the other clock
    PASS hand-off constraints: 0 items failed
    (36 lines PASS chain 0 to PASS chain 35, 653 or 654 flops on clk and 180 on hclk)
    abstract check passed: 25 reserved M7 bands open (33.5% of the width), M7 obstructed elsewhere

The hand-off constraint check read ``pbd.v``, the SPEF and each of the six
SDC files in a fresh timing session and compared them with this run::

    PASS shift simulation: 782 shift cycles on each clock with scan_en high, from a random start (seed 5)
    PASS input build/pbd/final/pbd.def: the sign-off run read this version
    PASS input constraints/pbd_func.sdc: the sign-off run read this version
    PASS input constraints/pbd_shift.sdc: the sign-off run read this version
    PASS func SS hold: sign-off 23.338 ps, hand-off 23.338 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func SS hold clk: sign-off 23.300 ps, hand-off 23.338 ps, difference +0.038 ps (tolerance 2 ps)
    PASS func SS hold hclk: sign-off 36.400 ps, hand-off 36.417 ps, difference +0.017 ps (tolerance 2 ps)
    PASS func SS output hold: sign-off 119.330 ps, hand-off 119.329 ps, difference -0.001 ps (tolerance 2 ps)
    PASS func SS output setup: sign-off 188.620 ps, hand-off 188.621 ps, difference +0.001 ps (tolerance 2 ps)
    PASS func SS setup: sign-off 49.842 ps, hand-off 49.842 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func SS setup clk: sign-off 49.800 ps, hand-off 49.842 ps, difference +0.042 ps (tolerance 2 ps)
    PASS func SS setup hclk: sign-off 838.600 ps, hand-off 838.589 ps, difference -0.011 ps (tolerance 2 ps)
    PASS func SS setup path delay: sign-off 721.800 ps, hand-off 721.831 ps, difference +0.031 ps (tolerance 2 ps)
    PASS func TT hold: sign-off 17.016 ps, hand-off 17.016 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func TT hold clk: sign-off 17.000 ps, hand-off 17.016 ps, difference +0.016 ps (tolerance 2 ps)
    PASS func TT hold hclk: sign-off 21.100 ps, hand-off 21.139 ps, difference +0.039 ps (tolerance 2 ps)
    PASS func TT output hold: sign-off 80.706 ps, hand-off 80.706 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func TT output setup: sign-off 290.310 ps, hand-off 290.313 ps, difference +0.003 ps (tolerance 2 ps)
    PASS func TT setup: sign-off 175.044 ps, hand-off 175.044 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func TT setup clk: sign-off 175.000 ps, hand-off 175.044 ps, difference +0.044 ps (tolerance 2 ps)
    PASS func TT setup hclk: sign-off 1036.100 ps, hand-off 1036.135 ps, difference +0.035 ps (tolerance 2 ps)
    PASS func TT setup path delay: sign-off 791.000 ps, hand-off 791.044 ps, difference +0.044 ps (tolerance 2 ps)
    PASS func FF hold: sign-off 10.159 ps, hand-off 10.159 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func FF hold clk: sign-off 10.200 ps, hand-off 10.159 ps, difference -0.041 ps (tolerance 2 ps)
    PASS func FF hold hclk: sign-off 13.300 ps, hand-off 13.309 ps, difference +0.009 ps (tolerance 2 ps)
    PASS func FF output hold: sign-off 57.998 ps, hand-off 57.998 ps, difference -0.000 ps (tolerance 2 ps)
    PASS func FF output setup: sign-off 344.560 ps, hand-off 344.563 ps, difference +0.003 ps (tolerance 2 ps)
    PASS func FF setup: sign-off 243.124 ps, hand-off 243.124 ps, difference +0.000 ps (tolerance 2 ps)
    PASS func FF setup clk: sign-off 243.100 ps, hand-off 243.124 ps, difference +0.024 ps (tolerance 2 ps)
    PASS func FF setup hclk: sign-off 1145.900 ps, hand-off 1145.885 ps, difference -0.015 ps (tolerance 2 ps)
    PASS func FF setup path delay: sign-off 830.700 ps, hand-off 830.690 ps, difference -0.010 ps (tolerance 2 ps)
    PASS shift SS hold: sign-off 23.338 ps, hand-off 23.338 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift SS hold clk: sign-off 23.300 ps, hand-off 23.338 ps, difference +0.038 ps (tolerance 2 ps)
    PASS shift SS hold hclk: sign-off 36.400 ps, hand-off 36.417 ps, difference +0.017 ps (tolerance 2 ps)
    PASS shift SS output hold: sign-off 119.330 ps, hand-off 119.329 ps, difference -0.001 ps (tolerance 2 ps)
    PASS shift SS output setup: sign-off 5614.600 ps, hand-off 5614.595 ps, difference -0.005 ps (tolerance 2 ps)
    PASS shift SS setup: sign-off 721.831 ps, hand-off 721.831 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift SS setup clk: sign-off 5544.800 ps, hand-off 5544.843 ps, difference +0.043 ps (tolerance 2 ps)
    PASS shift SS setup hclk: sign-off 5338.600 ps, hand-off 5338.589 ps, difference -0.011 ps (tolerance 2 ps)
    PASS shift SS setup path delay: sign-off 721.800 ps, hand-off 721.831 ps, difference +0.031 ps (tolerance 2 ps)
    PASS shift TT hold: sign-off 17.016 ps, hand-off 17.016 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift TT hold clk: sign-off 17.000 ps, hand-off 17.016 ps, difference +0.016 ps (tolerance 2 ps)
    PASS shift TT hold hclk: sign-off 21.100 ps, hand-off 21.139 ps, difference +0.039 ps (tolerance 2 ps)
    PASS shift TT output hold: sign-off 80.706 ps, hand-off 80.706 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift TT output setup: sign-off 5721.300 ps, hand-off 5721.300 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift TT setup: sign-off 791.044 ps, hand-off 791.044 ps, difference +0.000 ps (tolerance 2 ps)
    PASS shift TT setup clk: sign-off 5670.000 ps, hand-off 5670.044 ps, difference +0.044 ps (tolerance 2 ps)
    PASS shift TT setup hclk: sign-off 5536.100 ps, hand-off 5536.133 ps, difference +0.033 ps (tolerance 2 ps)
    PASS shift TT setup path delay: sign-off 791.000 ps, hand-off 791.044 ps, difference +0.044 ps (tolerance 2 ps)
    PASS shift FF hold: sign-off 10.159 ps, hand-off 10.159 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift FF hold clk: sign-off 10.200 ps, hand-off 10.159 ps, difference -0.041 ps (tolerance 2 ps)
    PASS shift FF hold hclk: sign-off 13.300 ps, hand-off 13.309 ps, difference +0.009 ps (tolerance 2 ps)
    PASS shift FF output hold: sign-off 57.998 ps, hand-off 57.998 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift FF output setup: sign-off 5779.200 ps, hand-off 5779.170 ps, difference -0.030 ps (tolerance 2 ps)
    PASS shift FF setup: sign-off 830.690 ps, hand-off 830.690 ps, difference -0.000 ps (tolerance 2 ps)
    PASS shift FF setup clk: sign-off 5736.500 ps, hand-off 5736.489 ps, difference -0.011 ps (tolerance 2 ps)
    PASS shift FF setup hclk: sign-off 5645.900 ps, hand-off 5645.884 ps, difference -0.016 ps (tolerance 2 ps)
    PASS shift FF setup path delay: sign-off 830.700 ps, hand-off 830.690 ps, difference -0.010 ps (tolerance 2 ps)
    PASS hand-off constraints: 0 items failed

Its bad input, the functional SS file with the core clock cut from 943 to
933 ps, failed as it must::

    FAIL func SS output setup: sign-off 188.620 ps, hand-off 178.621 ps, difference -9.999 ps (tolerance 2 ps)
    FAIL func SS setup: sign-off 49.842 ps, hand-off 39.842 ps, difference -10.000 ps (tolerance 2 ps)
    FAIL func SS setup clk: sign-off 49.800 ps, hand-off 39.842 ps, difference -9.958 ps (tolerance 2 ps)
    FAIL hand-off constraints: 3 items failed

Continuous integration (``bash .ci/run`` in another fresh clone, with an
empty ``HOME``) passed on the same commit: ``6 passed, 0 failed`` in 9
minutes.
