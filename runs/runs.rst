Runs
====

Each row is a run that reached a stage of the flow or decided a design question. Slack is at
SS in the functional mode, in ps, with ideal clocks before the clock tree. Area is the
standard-cell area in um2, macros excluded. A record of each deciding run is linked in the
first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
   * - :doc:`r01_transpose_credits`
     - RTL before 1c8fbf0
     - unit bench
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - :doc:`r02_first_synthesis`
     - 1c8fbf0
     - synthesis
     - -69
     - -1,348
     - not run
     - .
     - .
     - 11,410
     - 65,006
   * - :doc:`r03_first_placement`
     - 2fe881d
     - global and detailed placement
     - +13.9
     - 0
     - not run
     - 0
     - not run
     - 13,009
     - 65,006 before repair
   * - :doc:`r04_prediction_retimed`
     - 7cb200b
     - global and detailed placement
     - +63.9
     - 0
     - not run
     - not recorded
     - not run
     - not recorded
     - 72,625 before repair
   * - r05 (in :doc:`r04_prediction_retimed`)
     - 1541800
     - global and detailed placement
     - +65.2
     - 0
     - not run
     - not recorded
     - not run
     - not recorded
     - 72,144 before repair
   * - :doc:`r06_first_routed`
     - 8df8769
     - final database, sign-off s01
     - +97.6 (s01: +93.6)
     - 0
     - +27.6 SS, +10.4 FF (s01: +10.0)
     - 40 gcell edges, at most 2 tracks
     - 0
     - 16,017 (s01)
     - 97,208 placed
   * - :doc:`r07_side_select`
     - 609040e
     - final database, sign-off s02
     - +53.4 (s02: +49.8)
     - 0
     - +23.9 SS, +10.6 FF (s02: +10.2)
     - 4 gcell edges, 1 track each
     - 0
     - 15,981 (s02)
     - 100,059 placed
   * - :doc:`r08_lanes_sizing`
     - 609040e
     - synthesis at LANES 6 and 10
     - +48.2 and -11.7 (estimate)
     - .
     - not run
     - .
     - .
     - 11,077 and 13,721
     - 66,005 and 85,496
   * - :doc:`r09_overflow_b1_hi`
     - 792fa17
     - global route of r07; one full flow with the bank registers held in
       their channels
     - +66.2 (region run, flow's figure)
     - 0
     - +9.3 FF (region run)
     - 5, 1 and 1 edges at global route; 15 edges, at most 2 tracks (region
       run)
     - 0
     - not recorded
     - not taken
   * - :doc:`r10_hold_cause`
     - 1c1f0c1
     - timing of the layout of s03 at FF and SS, no flow change
     - .
     - .
     - +10.2 FF (s03)
     - .
     - .
     - .
     - .
   * - :doc:`r11_scan_along_tree`
     - f6937e8
     - final database, six layouts from the placement of 1.0
     - +52.2 (layout E, flow's figure)
     - 0
     - +9.8 FF (layout E, flow's figure)
     - 3 to 9 edges, 1 track each; 3 in layout E
     - 0
     - not recorded
     - 83,957 placed (layout E)
   * - :doc:`r12_grade_cause`
     - 4cf13f5
     - timing of the layout of s04 at 0.833 ns; then the full flow with
       synthesis at 0.833 ns, no other change
     - -24.5 (s04's layout), +38.9 (grade's layout, slack-only sign-off)
     - -77.3, then 0
     - +10.0 FF, then +10.2 FF
     - 9, then 8 edges, 1 track each
     - 0
     - 15,088, then not recorded
     - 83,885, then not recorded
   * - :doc:`r13_bench_periods`
     - f77205c
     - bench only: every bench run at 17 core periods from 0.80 to 0.943 ns on the benches of
       1.2 and 1.2.1, with a trace monitor; no layout change
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - :doc:`r14_power_cause`
     - e8b3120 (layout of s06)
     - power only: the workload's power of s06 by unit, macro and register, and the idle power
       of the same layout (own run); no layout change
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - :doc:`signoff_s07`
     - b1922e2 (RTL of 31d5453, clock tree of 0344e52)
     - final database, sign-off s07 and the release run of 1.3
     - +24.3 (s07)
     - 0
     - +27.8 SS, +9.9 FF
     - 6 gcell edges, 1 track each
     - 0
     - 14,959
     - 82,894 placed
   * - :doc:`r15_spare_plan`
     - 928b9af (layout of s07)
     - plan only: the spare clusters priced on release 1.3's layout, no layout change
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - :doc:`signoff_s08`
     - 789b654 (spare cells in the layout)
     - final database, sign-off s08
     - +24.9 (s08)
     - 0
     - +31.6 SS, +10.3 FF
     - 8 gcell edges, 1 track each
     - 0
     - 15,016
     - 84,322 placed (1,649 spares)
   * - :doc:`r16_eco_rehearsal`
     - 0a471d2 (layout of s08)
     - a metal-only change on s08's final database, with its own sign-off configuration
     - see the record
     - .
     - .
     - .
     - 0
     - .
     - no cell added, moved or resized
   * - :doc:`r17_hold_cause`
     - after 1f67d11 (layout of s08)
     - timing of the layout of s08 at FF and SS by clock-tree level, no flow change
     - .
     - .
     - +10.3 FF (s08)
     - .
     - .
     - .
     - .
   * - :doc:`r18_clock_tree`
     - f18d956 and 3b17d5f (from s08's placement)
     - trees tried to the ECO stage: gates hung again by timing, hold repaired at ends under the margin
     - +45.6 (ECO stage)
     - 0
     - +10.1 FF (ECO stage)
     - .
     - .
     - .
     - 1,810 hold buffers (5,130 in 1.4)
   * - :doc:`signoff_s09`
     - 3b17d5f (the tree of r18)
     - final database, sign-off s09
     - +42.2 (s09)
     - 0
     - +25.3 SS, +8.0 FF
     - 12 gcell edges, 1 track each
     - 0
     - 14,772
     - 80,111 placed (1,649 spares)
   * - :doc:`r19_eco_rehearsal_1_5`
     - 030d57b (layout of s09)
     - r16's metal-only change again, on s09's final database
     - +19.5 (its own sign-off)
     - 0
     - +8.0 FF
     - .
     - 0
     - .
     - no cell added, moved or resized
   * - :doc:`r20_b1_hi_congestion`
     - 863eb94 (layouts of s08 and s09), then cc7f60c
     - global-route demand at macro b1_hi by class; tries to the ECO stage
     - +35.3 (ECO stage, T3)
     - 0
     - +10.0 FF (ECO stage, T3)
     - 3 gcell edges, 1 track each (T3)
     - 0
     - .
     - 1,572 hold buffers, 80,303 placed (T3)
   * - :doc:`signoff_s10`
     - f2b748f (the fix of r20)
     - final database, sign-off s10
     - +39.7 (s10)
     - 0
     - +26.3 SS, +8.4 FF
     - 3 gcell edges, 1 track each
     - 0
     - 14,664
     - 80,303 placed (1,649 spares)
   * - :doc:`r21_eco_rehearsal_1_5_1`
     - c380083 (layout of s10)
     - r16's metal-only change again, on s10's final database
     - +37.9 (its own sign-off; +56.8 through the change)
     - 0
     - +8.4 FF
     - .
     - 0
     - .
     - no cell added, moved or resized
   * - :doc:`r22_compact_floorplan`
     - b4b5976, 0b3dce2 (pbd_compact)
     - pbd_compact's floorplan: south row, split pairs, write bands, inner
       pairs; placement density
     - +41.7 (first split-pairs sign-off); +53.0 (s11)
     - 0
     - +8.6 FF (first), +7.8 FF (s11)
     - 7, then 4 gcell edges, 1 track each
     - 0
     - .
     - 2,195, then 1,951 hold buffers; 81,672, then 80,622 placed
   * - :doc:`signoff_s11`
     - b8eb9c0 (pbd_compact, split pairs at density 0.72)
     - final database, sign-off s11 of pbd_compact
     - +53.0 (s11)
     - 0
     - +21.1 SS, +7.8 FF
     - 4 gcell edges, 1 track each
     - 0
     - 14,660
     - 80,622 placed (1,292 spares)
   * - :doc:`r23_eco_rehearsal_compact`
     - b8eb9c0 (layout of s11)
     - r16's metal-only change on pbd_compact's final database
     - +36.6 (its own sign-off, through the change)
     - 0
     - +7.8 FF
     - .
     - 0
     - .
     - no cell added, moved or resized
   * - :doc:`r24_lanes_rate`
     - 9dad54e (RTL of 31d5453)
     - the workload run at LANES 6, 7, 9 and 10 against LANES/8
     - .
     - .
     - not run
     - .
     - .
     - .
     - 0.727, 0.800, 1.000, 1.000 vertices a cycle (all four below LANES/8)
   * - :doc:`r25_skid_reset`
     - 8f889d4 (RTL of 31d5453)
     - the four-state reset check with the L2 stalled, and the skid_reset fault
     - .
     - .
     - not run
     - .
     - .
     - .
     - fault caught: l2_req_valid unknown at 196 of 600 samples

Sign-off runs have records of their own: :doc:`signoff_s01`, :doc:`signoff_s02`,
:doc:`signoff_s03`, :doc:`signoff_s04`, :doc:`signoff_s05`, :doc:`signoff_s06`,
:doc:`signoff_s07`, :doc:`signoff_s08`, :doc:`signoff_s09`, :doc:`signoff_s10` and :doc:`signoff_s11`.
s11 is the recorded sign-off of the derivative pbd_compact (commit b8eb9c0's layout): ``SIGNOFF PASS
pbd_compact: 29 passed``, setup +53.0 ps at SS, hold +7.8 ps at FF, 93.651 mW, 80,622 placed cells
with 1,951 hold buffers, 4 gcell edges over, ``clk`` insertion 328.0 ps at SS. s10 is the
recorded sign-off of release 1.5.1 (commit f2b748f's layout, the fix of run r20): ``SIGNOFF PASS pbd:
29 passed``, setup +39.7 ps at SS, hold +8.4 ps at FF, 93.500 mW, 80,303 placed cells with 1,572 hold
buffers, 3 gcell edges over. The release run of 1.5.1 (commit 74c96d5, :doc:`release_1.5.1`)
rebuilt everything from a fresh clone, gave s10's layout bit for bit and ended ``SIGNOFF PASS pbd:
30 passed``. s09 is the recorded sign-off of
release 1.5 (commit 3b17d5f), the clock tree of run r18: ``SIGNOFF PASS pbd: 28 passed`` (the lock
not applicable in its folder), setup +42.2 ps at SS, hold +8.0 ps at FF, 93.993 mW, 80,111 placed
cells with 1,810 hold buffers. The release run of 1.5 (commit 6ca876f, :doc:`release_1.5`) rebuilt
everything from a fresh clone, gave s09's layout bit for bit and ended ``SIGNOFF PASS pbd: 30
passed`` with the lock, the record of s09, the goals and the faults compared. s08 is the recorded sign-off of release 1.4 (commit
789b654), the spare cells of run r15: ``SIGNOFF PASS pbd: 29 passed``, setup +24.9 ps at SS, hold
+10.3 ps at FF, 94.013 mW, 84,322 placed cells of which 1,649 spares. s07 is the recorded sign-off of release 1.3 (commit b1922e2), the macro and
register clock gates of review R24 to R26: 94.071 mW in the workload at TT against 1.2.1's
120.5 mW, setup +24.3 ps at SS, hold +9.9 ps at FF. It ended ``SIGNOFF FAIL`` on the faults check
alone, since the withdrawn-macro fault's patch no longer applied to the gated store; the redrawn
patch (commit 9f38ecc) passed 5 of 5 in a faults-only run. The release run of 1.3 (commit
a734bec, :doc:`release_1.3`) rebuilt everything from a fresh clone, gave s07's layout bit for bit
and ended ``SIGNOFF PASS pbd: 30 passed`` with the lock, the record of s07, the goals (with
``power_mw`` at most 100) and the faults compared. s06 is the
recorded sign-off of release 1.2.1 (commit f77205c), with the bench, gate simulation, coverage,
mutants and power at the grade's 0.833 ns on the mended bench of run r13: ``SIGNOFF PASS pbd: 29
passed``, on the layout of s05 bit for bit. The release run of 1.2.1 (commit e8b3120,
:doc:`release_1.2.1`) rebuilt everything from a fresh clone, gave that layout again and ended
``SIGNOFF PASS pbd: 30 passed`` with the lock, the record of s06, the goals and the faults
compared. s05 is the recorded
sign-off of the 1.20 GHz grade (commit 33d7b08): ``SIGNOFF PASS pbd: 29 passed``, setup
+38.9 ps at SS at 0.833 ns, hold +10.2 ps at FF, 82,897 placed cells; a first start with the
bench at 0.833 ns failed on one bench run (:doc:`signoff_s05`). The release run of 1.2
(commit 422596e, :doc:`release_1.2`) rebuilt everything from a fresh clone, gave the layout of
s05 bit for bit and ended ``SIGNOFF PASS pbd: 30 passed`` with the lock, the record of s05, the
goals and the faults compared. s04 is the recorded sign-off of the
chains along the clock tree (commit 5534a29): ``SIGNOFF PASS pbd: 29 passed``,
setup +85.5 ps at SS, hold +10.0 ps at FF, 83,885 placed cells. The release
run of 1.1 (commit db1780d, :doc:`release_1.1`) rebuilt everything from a
fresh clone, gave the layout of s04 bit for bit and ended ``SIGNOFF PASS
pbd: 30 passed`` with the lock, the record of s04, the goals and the faults
compared. s03 is the release sign-off of the layout of r07
(commit 0fab597): ``SIGNOFF PASS pbd: 30 passed`` with the locked limits,
the goals, the faults and the record compared. The release run of 1.0
(commit 1c1f0c1, :doc:`release_1.0`) rebuilt everything from a fresh clone
and gave the same verdict and figures.

RTL freeze
----------

The RTL was frozen at commit 609040e, the RTL of run r07, until release 1.3 changed it at
commit 31d5453 for the clock gates that run r14 justified (review R24 to R26); that is the RTL
of release 1.3. The outline that 46%
utilization at the floorplan gave, frozen since commit adeb861, is a core of 294.84 x 196.56 um
inside a die of 301.32 x 200.88 um, 60,529 um2, both 3:2. A later RTL change needs a reason
from a report, a review or a failing test.

``runs/signoff.csv`` holds the figures that sign-off runs s10 (``pbd``) and s11 (``pbd_compact``)
recorded, and those of the rehearsal's runs of r21 under ``pbd-l2_bubble`` and r23 under
``pbd_compact-l2_bubble``; those of s09, which the release run of 1.5 compared, are in
the file at commit 8edb644; those of s08, which the release run of 1.4 compared, are in the
file at commit b530554; ``make signoff
SIGNOFF_FLAGS=--record`` writes it. Those of s07, which the release run of 1.3 compared, are in
the file at commit a734bec. Those of s06, which the release run of 1.2.1 compared, are in
the file at commit e8b3120. Those of s05, which the release run of 1.2 compared, are in
the file at commit 422596e. Those of s04, which the release run of 1.1 compared,
are in the file at commit db1780d. The figures of s02, which s03 and the release
run of 1.0 compared and found equal, are in the file at commit 1c1f0c1.
