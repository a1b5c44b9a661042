r25: the L2 request skid at power-up
====================================

The fault ``skid_reset`` (``tests/faults/skid_reset.patch``) removes the
core reset of ``skid_valid`` in ``rtl/pbd_fetcher.sv``. This run shows that
``make check-xreset`` catches it with the L2 stalled through the first
reset and passes the released RTL in both of its settings. It ran on a
fresh clone of commit 8f889d4 (RTL of 31d5453) with 4 threads: ``make
check-xreset``, ``make check-xreset-bad``, and ``signoff run --only
faults`` for ``signoff/pbd.toml`` and ``signoff/pbd_compact.toml``. No
layout or synthesis was made.

.. list-table:: ``make check-xreset`` and its bad cases
   :header-rows: 1

   * - RTL
     - L2
     - ``l2_req_valid``
     - Other items
   * - released
     - ready from time 0
     - known at all 600 ``clk`` samples
     - all 9 pass
   * - released
     - stalled (``+l2_stalled``)
     - known at all 600 ``clk`` samples
     - all 9 pass
   * - ``skid_reset`` fault
     - stalled
     - unknown at 196 of 600 samples, the first at 16.048 ns
     - all 9 pass
   * - top of ``tests/cases/xreset_bad``
     - ready from time 0
     - known at all 600 samples
     - ``vx_miss`` and ``ahb_resp`` fail, the rest pass

Both targets exited 0. The faults-only sign-off runs each ended with 5 of
6 items passed::

    pass skid_reset: the command exited with 2 and printed 'FAIL l2_req_valid'
    pass queue_reserve: caught by bench:run/test=backpressure: BENCH FAIL, after: [436.909 ns] ERROR 7 fetches outstanding, at most 6 allowed
    pass stale_claim: caught by bench:run/test=slots: BENCH FAIL, after: [561.859 ns] ERROR fetch 21bca6b vertex 18 accepted at edge 670 hit, but no ready block holds that address then (last done at edge -1)
    pass ports_open: caught by bench:run/test=core_reset: BENCH FAIL, after: [589.348 ns] ERROR decode command 0dc267d accepted while STOP is set
    pass l2_idle: caught by bench:run/test=stop: BENCH FAIL, after: [2946.594 ns] ERROR STATUS.L2_IDLE read as 1 while queued blocks still have 116 line reads to issue
    error withdrawn_macro: the command fails without the fault: make: *** [Makefile:305: check-macros] Error 1

``withdrawn_macro`` needs the synthesized, placed and final netlists, which
this clone had not built, so its clean copy failed ``make check-macros``.
It last passed in the release run of 1.6. The five others passed in both
configurations with the same lines.

The fault with the L2 ready from time 0 passes ``l2_req_valid`` (read on
the working tree before commit 8f889d4, not in this clone). The reset is
unknown at its first edges, and with ``l2_req_ready`` high the else
branch of ``if (reset)`` empties the skid there.

CI (``bash .ci/run`` with an empty ``HOME``) on a fresh clone of 8f889d4
passed 18 of 18 steps in 765 s, among them ``xreset`` (22 PASS lines, no
FAIL) and ``xreset-bad-input`` (``l2_req_valid`` failing with the fault,
and ``vx_miss`` and ``ahb_resp`` with the bad top). The commit after it,
a9f9035, changes documents and this record only.
