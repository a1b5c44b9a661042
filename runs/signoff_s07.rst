s07: recorded sign-off of the clock gates of release 1.3
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from the project's root at
commit b1922e2 (the RTL of commit 31d5453, the clock-tree step of 0344e52,
and the goal of at most 100 mW on ``power_mw``), after ``make THREADS=8`` had
rebuilt every stage from synthesis. The final DEF has sha256 3d926f93...; the
release run of 1.3 rebuilt it from a fresh clone bit for bit. The bench is
release 1.2.1's (``tb/`` as at commit e538598), at 0.833 ns. The whole
``make signoff`` took 64 minutes.

Verdict
-------

The run ended ``SIGNOFF FAIL`` with 28 checks passed, the record check not
applicable (it wrote ``runs/signoff.csv``), and one check failed: ``faults``,
because the patch of the fault ``withdrawn_macro`` no longer applied to the
store's gated macro wrappers, so that fault could not be built. Commit
9f38ecc redrew the patch against the gated store; it still puts one
withdrawn ``fakeram7_256x256`` in place of bank 3's pair. ``signoff run
signoff/pbd.toml --only faults --out build/signoff/s07_faults`` then passed,
5 of 5, in 110 s. Every own check that ``make signoff`` runs after the
sign-off passed, the hand-off constraint check among them. The release run of
1.3 (``runs/release_1.3.rst``) ran the whole sign-off again with the redrawn
patch.

The mutant 98 (``row_q[123]`` of the gated prediction stage 6, stuck at 1)
survived the locked bench. With eight lanes every beat starts at row 0, so
lane 1 carries row 1 in every valid beat, and the gated tag loads only with
one: no value that is read changes. It is listed in ``tb/pending`` with that
reason; the bench is not changed.

Figures against s06
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s06 (release 1.2.1)
     - s07
   * - Power in the workload at TT (``power_mw``), target at most 100
     - 120.492 mW
     - 94.071 mW
   * - internal, switching, leakage
     - 60.740, 16.379, 1.374 mW
     - 35.61, 15.08, 1.380 mW
   * - macro (with 42 mW specified), sequential, combinational, clock
     - 75.911, 24.257, 11.556, 8.769 mW
     - 55.68, 18.40, 11.17, 8.825 mW
   * - Energy of the workload
     - 396.4 nJ
     - 309.5 nJ
   * - Idle power at TT, own run (``make power-idle``), with the specified 42 mW
     - 100.513 mW
     - 55.533 mW
   * - Setup at SS, 0.833 ns
     - +38.9 ps
     - +24.3 ps
   * - Setup at TT, FF
     - .
     - +120.8, +172.2 ps
   * - Hold at FF, TT, SS
     - +10.2, +18.2, +30.9 ps
     - +9.9, +17.4, +27.8 ps
   * - Shift setup at SS
     - +439.0 ps
     - +522.3 ps
   * - ``clk`` insertion at SS, skew
     - 267.6 ps, 28.1 ps
     - 294.5 ps, 30.8 ps
   * - Cells after synthesis, placed
     - 72,770, 82,897
     - 69,789, 82,894
   * - Standard-cell area
     - 14,940.4 um2
     - 14,958.5 um2
   * - Hold buffers (of them on scan paths)
     - 2,501
     - 5,074 (290)
   * - SLVT share
     - 0%
     - 0% (LVT 33,974, RVT 48,920)
   * - Wire
     - 788.6 mm
     - 808.9 mm
   * - Global route overflow after repair, router violations, DRC
     - 9 edges, 0, 0
     - 6 edges, 0, 0
   * - Static IR drop, worst rail
     - 2.07%
     - 2.12%
   * - Flops behind a clock gate
     - 11,875 of 23,069
     - 18,304 of 23,069 (79.3%)
   * - Line and branch coverage
     - 100%, 99.2%
     - 100%, 99.19%
   * - Mutants, all and control
     - 96.7%, 90%
     - 96.7%, 85% (survivors 14, 98, 102, 113)
   * - Bench, gate simulation
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24; hit latency 5, decode and fetch 1.000

The control mutants fell from 90% to 85% because the gated stage adds mutant
98, which no read can see (above); the three survivors of 1.2.1 remain.

Power by unit
-------------

``make power-cause`` on the sign-off folder of the release run of 1.3, whose
layout and figures are s07's, against r14's table of s06 (mW at TT in the
workload; sign-off's Liberty figures). Its section of proposed macro gates
prices gates that now exist and is not used here.

.. list-table::
   :header-rows: 1

   * - Unit
     - s06
     - s07
   * - SRAM macros, Liberty part (of it clock pins)
     - 33.911 (32.29)
     - 13.679 (12.06)
   * - SRAM macros, specified part
     - 42.000
     - 42.000
   * - prediction reversal
     - 11.971
     - 10.768
   * - clock tree buffers and clock gates
     - 8.769
     - 8.825
   * - unpacker
     - 7.450
     - 6.153
   * - transpose
     - 4.543
     - 4.616
   * - fetch path
     - 3.700
     - 1.218
   * - decoded-block store
     - 2.529
     - 0.980
   * - fetcher
     - 2.142
     - 2.112
   * - port buffers, ties, cells feeding only ports
     - 1.914
     - 1.906
   * - register block
     - 0.532
     - 0.528
   * - hold buffers
     - 0.454
     - 0.720
   * - staging logic
     - 0.412
     - 0.397
   * - header parser
     - 0.159
     - 0.154
   * - scan-only cells
     - 0.006
     - 0.014

The macro clock pins now draw 1.637 and 1.635 mW (staging) and, per macro,
1.923 mW (bank 0 pair), 0.837, 0.823 and 0.811 mW (banks 1 to 3): 12.06 mW for
the ten against 32.29 mW, so the gates saved 20.23 mW, as r14 priced them
(20.2 mW). The macros' other pins draw 1.62 mW as before. The store, fetch
path, unpacker and prediction fell by 1.55, 2.48, 1.30 and 1.20 mW, 6.5 mW
where r14 priced their 25 register gates at 3.9 mW: the registers that load
only with a valid beat also stop toggling the logic that they feed, which
r14's arithmetic did not count. The hold buffers, which doubled (below), cost
0.27 mW more, and the clock tree 0.06 mW more. In all the workload fell by
26.4 mW, where r14 projected 24.1 mW.

Idle, both clocks running and no work (the project's own run, not sign-off's
figure): 13.533 mW from the power tool and 55.533 mW with the specified
42 mW, against 58.513 and 100.513 mW on s06. The ten macros draw only their
leakage, 1.289 mW; register clock pins draw 7.05 mW and the clock tree
5.15 mW.

Setup
-----

The worst setup paths at SS are still those from ``vx_ready`` into the
vertex queue's output register ``u_store.u_queue.vx_data`` (``make
timing-excerpt`` on the release run's folder): +24.3 ps, with an input delay of 474.7 ps (471.4 in s06),
233.2 ps of cells and 5.3 ps of wire, captured at a clock arrival of
268.4 ps. The port budgets are counted from the mean clock arrival of the
registers, which rose by 26.9 ps (267.6 to 294.5 ps at SS) because the gated
branches sit deeper in the tree, while the queue's output register, which is
not gated (its load depends on ``vx_ready``), stayed on a shorter free branch.
Only six endpoints lie within 30 ps: five from ``vx_ready`` into
``vx_data`` and one from ``l2_req_ready`` into the fetcher's skid register
(+29.8 ps).

The store's read paths at SS keep 381.6, 391.3, 366.8 and 360.4 ps for banks
0 to 3. The macros' clock now arrives at 329.5 to 337.1 ps at SS, 35 to 43 ps
after the registers' mean, since the gate at each macro's clock pin adds its
delay below the buffer it replaced: the macros are no longer clocked ahead of
the registers around them, as they were from release 1.1 on. The read paths
keep their margin. The write paths into the macros gain that time for setup
and lose it for hold against the macros' 50 ps hold time: the hold repair put
520 buffers on them, and the worst, ``u_store.write_data[111]`` into
``u_store_b0_lo``'s ``wd_in[111]``, keeps 10.2 ps at FF (capture clock
209.3 ps against a launch at 166.5 ps).

Hold buffers
------------

The layout has 5,074 hold buffers against 2,501 in s06: by what they feed,
3,958 data, 520 macro inputs, 306 logic and 290 scan (``make scan-figures``;
the bar on scan-only hold buffers is at most 1,600). Their cause is the flop
to flop paths between gated and free branches, whose clock paths part high in
the tree: 2,270 such paths have their common net five or more levels up,
where the on-chip derates leave them short of hold. They draw 0.72 mW in the
workload and take part of the 82,894 placed cells (at most 88,000). They are
an open cost of this release.

Pictures
--------

Clock gates before (s06, 287 gates) and after (s07, 322, one beside each
macro's clock pin), drawn by ``make picture-gates``:

.. image:: ../doc/images/pbd_gates_s06.png

.. image:: ../doc/images/pbd_gates_s07.png
