r12: what the 1.20 GHz grade asks of the layout of release 1.1
=============================================================

The speed grade signs ``clk`` off at 0.833 ns in place of 0.943 ns, with every
other constraint unchanged (commit 4cf13f5). Before any change to synthesis,
RTL or layout, this record times the final layout of release 1.1 (sign-off run
s04, commit 5534a29, equal to the release run of db1780d) under the grade's
constraints and lists what fails or comes within 30 ps. It then times the first
layout built for the grade, with nothing but the constraints changed.

Runs
----

- ``signoff run signoff/pbd.toml -j 4 --only slack --out build/signoff/r12``
  on the layout of 1.1 (final DEF sha256 7d6490e9...), with the grade's
  constraints: ``FAIL slack``, 35 of 36 items passed; setup at SS in ``func``
  -24.5 ps, ``u_ctrl.hits[0]`` to ``u_ctrl.hits[31]``, 9 of 48,000 endpoints
  miss by 77.3 ps in all; hold +10.0 ps. Every other item, ``hclk``, shift
  and the hold items among them, passed. 8 min 14 s.
- ``make grade-cause SIGNOFF_DIR=build/signoff/pbd`` (the folder of s04):
  the timer reads s04's layout, its SS parasitics and the grade's functional
  constraints, finds the worst path of every end within 30 ps and takes each
  apart (``scripts/grade_cause.tcl``, grouped by ``scripts/grade_cause.py``).
  It gives the same worst slack and the same 9 failing ends as the sign-off
  run. 1 min 50 s at 4 threads.
- The same on the grade's first layout (below): ``signoff run ... --only
  slack`` in a checkout of commit 4cf13f5's constraints, then ``make
  grade-cause GRADE_MARGIN=60`` on its folder.

Times are in ps, at SS in ``func``. *Cells* and *wires* are the worst path's
cell and wire delays after the start register's clock-to-output (*c2q*);
*depth* counts its cells. *Clock* is the launch clock's latency less the
capture clock's and less the reconvergence credit: the time the clock tree
takes from the path. *Derates* is the part of it that the 5% early and late
derates take below the last clock pin that launch and capture share. For an
input, the external delay counts from the latest arrival at the mean
reference register, so its clock cost is that late arrival less the capture
register's early one, with no credit.

Layout of 1.1 at 0.833 ns: 279 ends within 30 ps, 9 failing
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Start group
     - End group
     - Ends (fail)
     - Worst
     - Cells + wires, depth
     - c2q
     - Clock (derates)
     - What limits it
   * - ``u_ctrl.hits``
     - ``u_ctrl.hits``
     - 7 (3)
     - -24.5
     - 721.5 + 3.4, 21
     - 76.9
     - 12.3 (5.2)
     - logic that synthesis built for 0.943 ns: the 32-bit increment of the
       hit counter as a ripple of 21 cells
   * - ``vx_ready``
     - ``u_store.u_queue.count``, ``read_pointer``, ``vx_miss``
     - 6 (5)
     - -9.4
     - 261.7 + 5.0, 7
     - .
     - 55.1 (31.3)
     - the port's budget (470 ps) and the fan-out of ``vx_ready`` into the
       queue's load enable and count; the reference register's late arrival
       (341.3) against the capture's early one (286.2)
   * - ``vx_ready``
     - ``u_store.u_queue.vx_data``
     - 215 (1)
     - -6.7
     - 254.5 + 8.2, 6
     - .
     - 54.7 (31.3)
     - the same, and a hold buffer before each of the 215 D pins in series
       with the path (29.3 on the worst, at most 34.3)
   * - ``l2_req_ready``
     - ``u_front.u_fetcher.l2_req_addr``
     - 23 (0)
     - +1.6
     - 272.7 + 21.4, 6
     - .
     - 61.1 (31.0)
     - the port's budget (425 ps) and the fan-out of ``l2_req_ready`` into
       the request address registers
   * - ``u_ctrl.blocks``, ``u_ctrl.header_errors``
     - the same
     - 6 (0)
     - +5.7
     - 684.5 + 4.3, 18
     - 82.3
     - 13.7 (10.0)
     - the block and error counters' 32-bit increments, as for ``hits``
   * - ``u_front.u_fetcher.allocate_pointer``
     - ``free_lines``, ``data_addr``
     - 10 (0)
     - +9.7
     - 642.6 + 5.9, 14
     - 109.1
     - 15.3 (5.1)
     - logic built for 0.943 ns (the line allocator's decode into the free
       mask and the address registers); 4 of the ``data_addr`` ends have a
       hold buffer in series (36.1)
   * - ``vx_ready``
     - ``u_store.u_fetch.in_flight``, ``tl_fet_ready``
     - 4 (0)
     - +14.6
     - 224.6 + 30.0, 6
     - .
     - 50.0 (31.6)
     - the port's budget, and 30 ps of wire from the queue to the fetch
       stage's credit
   * - ``u_front.u_unpacker.selected_sign_position``
     - ``lane_residual``
     - 1 (0)
     - +21.5
     - 650.7 + 5.8, 13
     - 91.7
     - 10.6 (5.2)
     - logic built for 0.943 ns (the residual shifter)
   * - ``u_front.u_fetcher.request_pointer``
     - the staging macros and the header and buffer clock gates
     - 6 (0)
     - +23.4
     - 553.5 + 22.1, 14
     - 103.2
     - 52.8 to 128.0 (15.6 to 19.5)
     - the macros' 50 ps setup and the clock gates, which the tree clocks
       137 to 141 ps ahead of their registers; 22 ps of wire to the staging
       macros; one staging path has a hold buffer in series (80.3)
   * - ``u_store.u_fetch.lookup_addr``
     - ``u_store.u_tags.lookup_hit``
     - 1 (0)
     - +28.4
     - 600.6 + 15.9, 11
     - 117.3
     - 19.4 (13.6)
     - the tag compare, built for 0.943 ns

Against the causes that the issue names:

- **Logic built for the old period**: the counters, the allocator, the
  residual shifter and the tag compare, 25 ends, 3 failing. Synthesis
  estimated every one of them with slack to spare at 0.943 ns and had no
  reason to build them faster.
- **A port's budget**: ``vx_ready`` (6 failing, 225 ends within 30 ps) and
  ``l2_req_ready`` (23 ends, none failing). Each input arrives 470 or 425 ps
  after the latest arrival at its reference register and fans out to the
  load enables of a whole register (256 data bits of the vertex queue, 23
  address bits of the fetcher).
- **A wire across the die** (the split store reads, the 512-bit window, the
  transpose): no end within 30 ps. The widest wire share among these ends is
  30 ps, from ``vx_ready``'s queue to the fetch stage.
- **The running-base loop** (``u_back.u_predict.base`` to itself): not within
  30 ps. Its slack in s04 was +143.6 ps at 0.943 ns, so +33.6 ps at 0.833 ns
  on the same layout, since a register-to-register check gains or loses
  exactly the period.
- **A hold buffer before a D pin that also ends a long path**: 220 of the 279
  ends have one on their worst path (215 of ``vx_data``, 4 of
  ``data_addr``, one staging macro input); 1 of the 9 failing ends
  (``vx_data[210]``, 29.3 ps of hold buffer). Of the 1,875 hold buffers
  before D pins in 1.1, only those on these 220 paths are in series with a
  path within 30 ps.
- **The scan step on a critical launch register's output**: none. The start
  registers of the 279 ends have scan steps of 0.7 to 2.9 um (median 2.5):
  the chains along the clock tree link registers of one leaf. No failing
  path starts at a register whose step is over 20 um, so the restitch is
  left as it is and weighs no step.
- **The clock tree**: clk's insertion is about 315 ps at SS. On the
  register paths the tree takes 10.6 to 19.4 ps from the worst path of each
  class, of which the derates below the shared pin take 5.1 to 13.6 ps; the
  rest is the skew between neighbouring leaves. On the ports the derates
  take 31 ps each (5% of the reference register's late arrival and of the
  capture register's early one, with no credit for the shared trunk), and
  the capture register sitting below the mean arrival takes the rest. The
  clock gates are clocked 137 to 141 ps ahead of their registers, which
  their own check pays for.

The grade's first layout: synthesis builds for 0.833 ns
-------------------------------------------------------

The first fix is at the first cause: synthesis reads the functional
constraints, so with the grade's period it builds the counters, the allocator
and the rest for 0.833 ns. Nothing else changed: no RTL, no floorplan, no
flow setting. ``make finish THREADS=8`` took 2 min 30 s and gave the final
DEF sha256 592c01c3...; the same command in the main checkout gave the same
file.

- Synthesis: 72,780 cells (1.1: 73,709), area 26,155 against 26,190, and an
  estimate of 1 ps to spare; the latest path by its estimate is the miss
  counter.
- The flow: setup +30.9 ps after the tree and its repair, +30.2 ps after
  global routing and its repair, +38.3 ps routed (its own extraction); hold
  +10.0 ps at FF; global routing ends with 8 gcell edges one track over
  (1.1: 9); detailed routing with 0 violations.
- ``signoff run --only slack``: ``PASS slack``, 36 of 36 items passed; setup
  +38.9 ps at SS in ``func``, hold +10.2 ps. 7 min 53 s.
- ``make grade-cause GRADE_MARGIN=60`` on that run: 45 ends within 60 ps,
  none failing, every one of them from ``vx_ready``. The worst, +38.9 ps, is
  ``vx_ready`` to ``u_store.u_queue.count[1]`` (236.3 ps of cells in 9, 4.9 of
  wire); then ``vx_data`` (36 ends from +39.7), ``read_pointer`` (+53.2), the
  fetch stage's credit (+57.0) and ``vx_valid`` (+59.1). Nine of the 45 have
  a hold buffer in series (at most 82.1 ps). Every register-to-register
  path, the counters, the allocator and ``l2_req_ready`` have more than
  60 ps.

So the grade closes with synthesis alone, and the RTL, the floorplan and the
restitch stay as they are: the registered ready with a skid entry that
``vx_ready`` and ``l2_req_ready`` could take is not needed for 0.833 ns, and
the RTL is not changed without a failing path to name. What limits the
grade is the vertex port: its 470 ps budget, the fan-out of ``vx_ready``
into the queue, the hold buffers in series with some of those ends, and the
derates on the port's clock reference. A faster grade would start there.

The sign-off of this layout is run s05 (:doc:`signoff_s05`).
