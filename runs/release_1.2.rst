Release 1.2
===========

Release 1.2 is the content of commit 422596e, run from a fresh clone of main
(``git clone``, ``build`` a link to an empty folder) at the project's usual
place beside its locked limits and testbench, with 8 threads. It signs the
block off as a 1.20 GHz speed grade: ``clk`` at 0.833 ns at SS in the
functional constraints, with the RTL, the locked testbench, the outline, the
macros, the floorplan and the flow of release 1.1 (run r12, sign-off run
s05). Synthesis builds for the grade's period; the bench keeps the
specification's 0.943 ns, and the workload for power runs at 0.833 ns
(``doc/verification.rst``, section Speed grade). The commands and their run
times:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make THREADS=8``
     - 130 s
     - synthesis to the final database; the final DEF is that of s05
       (sha256 592c01c3...)
   * - ``make handoff THREADS=8``
     - 705 s
     - GDS, LEF, Liberty at SS and FF, SPEF, six SDC files
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - 2,784 s
     - the sign-off, then the own checks; exit 0
   * - ``make check-handoff-sdc-bad THREADS=8``
     - 54 s
     - the hand-off check fails on its bad input as it must (exactly the
       three setup items of the functional SS file, with the core clock cut
       from 833 to 823 ps); exit 0

The sign-off's check lines and verdict, as printed (times left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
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
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock compared the locked limits and the locked testbench, the record
compared the figures of s05 in ``runs/signoff.csv`` (18 of 18 within their
bounds; the layout is bit for bit that of s05), and the goals and the five
planted faults passed. The figures therefore are those of s05
(``runs/signoff_s05.rst``): setup +38.9 ps at SS at 0.833 ns, the worst path
``vx_ready`` into ``u_store.u_queue.count[1]``; hold +10.2 ps at FF (+18.2
TT, +30.9 SS); ``hclk`` +829.0 ps; shift +439.0 ps; 82,897 placed cells,
14,940 um2 of standard cells, 0% SLVT; 120.5 mW in the workload at TT and
0.833 ns; static drop 2.07% (VSS).

The own checks that ``make signoff`` ran after the command, as printed (long
lines cut at 150 characters; the 36 chain lines of the scan check and the 54
items of the hand-off constraint check, all PASS, are summarized by their
last lines)::

    PASS cell flavours: every standard cell of build/pbd/final/pbd.v is LVT, RVT or SLVT
    PASS slvt share: 0.00% (limit 25%), LVT 32125, RVT 50772, SLVT 0 of 82897 standard cells (0 physical-only cells and 10 macros not counted)
    PASS synth withdrawn macro: 0 instances of fakeram7_256x256 in build/pbd/synth/pbd.v
    PASS synth fakeram_256x128: 8 instances of fakeram_256x128 (expected 8), named u_store.u_store_b0_hi.u_macro to u_store.u_store_b3_lo.u_macro
    PASS synth fakeram7_64x256: 2 instances of fakeram7_64x256 (expected 2), named u_front.u_staging.u_stage_even.u_macro to u_front.u_staging.u_stage_odd
    PASS synth other macros: none besides the store and staging macros
    PASS place withdrawn macro: 0 instances of fakeram7_256x256 in build/pbd/place/pbd.v
    PASS place fakeram_256x128: 8 instances of fakeram_256x128 (expected 8), named u_store.u_store_b0_hi.u_macro to u_store.u_store_b3_lo.u_macro
    PASS place fakeram7_64x256: 2 instances of fakeram7_64x256 (expected 2), named u_front.u_staging.u_stage_even.u_macro to u_front.u_staging.u_stage_odd
    PASS place other macros: none besides the store and staging macros
    PASS final withdrawn macro: 0 instances of fakeram7_256x256 in build/pbd/final/pbd.v
    PASS final fakeram_256x128: 8 instances of fakeram_256x128 (expected 8), named u_store.u_store_b0_hi.u_macro to u_store.u_store_b3_lo.u_macro
    PASS final fakeram7_64x256: 2 instances of fakeram7_64x256 (expected 2), named u_front.u_staging.u_stage_even.u_macro to u_front.u_staging.u_stage_odd
    PASS final other macros: none besides the store and staging macros
    PASS bench runs: 12 of 12 runs pass, bench status pass in build/signoff/pbd/report.json
    PASS hit latency: longest hit 5 cycles over all runs (limit 6), 5 in the workload run
    PASS scan set-up: 82907 instances of build/pbd/final/pbd.v, 158 cell types modelled from the kit's Liberty
    PASS chains cover the scan flops: 23069 of 23069 scan flops on 36 chains
    PASS shift simulation: 782 shift cycles on each clock with scan_en high, from a random start (seed 5)
    PASS stitch log: the netlist has 35 clk chains of 653 to 654 flops and 180 on hclk, the stitch step printed 35 of 653 to 654 and 180
    scan: 0 failed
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
    PASS utilization: 46.02% of a 294.840 x 196.560 um core at the floorplan (target 46%)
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
    abstract check passed: 25 reserved M7 bands open (33.5% of the width), M7 obstructed elsewhere
    PASS input build/pbd/final/pbd.def: the sign-off run read this version
    PASS input constraints/pbd_func.sdc: the sign-off run read this version
    PASS input constraints/pbd_shift.sdc: the sign-off run read this version
    PASS hand-off constraints: 0 items failed

The scan check passed 36 chain lines, and the hand-off constraint check
54 items, the largest difference 0.047 ps.

Not part of the release run: ``make bench-grade`` (every bench run at
0.833 ns), which fails on ``redecode,redecode_stalled`` as listed in the
README, and continuous integration (``bash .ci/run``), which passed 6 of 6
steps in 594 s on commit 33d7b08, whose inputs the release commit keeps.
