L2 request bubble
=================

The change inserts one idle cycle on the L2 request port after every eight consecutive request
transfers. It is a rehearsal of the metal-only ECO path on the spare cells of release 1.4 and is kept
out of the released RTL: ``rtl/`` and ``tb/`` stay as they are, and ``make eco-rtl
CHANGE=tests/eco/l2_bubble`` applies ``rtl.patch`` and adds ``pbd_l2_bubble.sv`` in a copy under
``build/eco/l2_bubble/rtl``, which the change's ``design.json`` names.

Behaviour
---------

A transfer takes place at a rising ``clk`` edge at which ``l2_req_valid`` and ``l2_req_ready`` are
both high. After eight transfers at eight consecutive edges, ``l2_req_valid`` is held low for exactly
one cycle. The fetcher sees ``l2_req_ready`` low in that cycle too, so its request register and skid
hold their contents, and the waiting request goes out in the next cycle. Every request is still
issued once, in order and with its address, and the returns are not touched.

The count of consecutive transfers clears in every cycle without a transfer, including the bubble
itself and cycles in which L2 holds ``l2_req_ready`` low. With ``l2_req_ready`` held high the port
therefore carries at most eight requests in nine cycles (0.889 lines a cycle).

The interface rule that a raised ``l2_req_valid`` stays high with a stable address until its
transfer still holds. The bubble cycle always follows a transfer edge, so in that cycle the request
register holds either nothing or a request that has not yet been shown on the port. No offered
request is withdrawn, and ``l2_req_addr`` needs no change.

The run count and the bubble register have no reset. The fetcher's valid is low from the edge at
which the core reset reaches it, so both clear at the next edge and are clear before the first
request. ``make check-xreset`` on the patched copy shows ``l2_req_valid`` known at every sample
after reset.

Choice of N
-----------

N is 8 (``RUN_LENGTH`` of ``pbd_l2_bubble``). In the directed test with ``l2_req_ready`` held high,
the released RTL issues 388 transfers in a row, so any N from 2 to 8 is reached. N = 8 gives
four registers and 11 gates from the spare types and costs the least request bandwidth of the
allowed values. The same synthesis with ``RUN_LENGTH`` at 4 gives three registers and only 8 gates.

Cut points
----------

The new instance ``u_l2_bubble`` sits in ``pbd`` between the decode front end and the ports.
``l2_req_addr`` still comes straight from the fetcher.

=====================================  ====================================  =====================================
Signal                                 Released RTL                          With the change
=====================================  ====================================  =====================================
``u_front.l2_req_valid``               drives the port ``l2_req_valid``      drives ``l2_request_valid``, into
                                                                             ``u_l2_bubble.request_valid``
``u_front.l2_req_ready``               driven by the port ``l2_req_ready``   driven by ``l2_request_ready``, from
                                                                             ``u_l2_bubble.request_ready``
port ``l2_req_valid``                  ``u_front.l2_req_valid``              ``u_l2_bubble.l2_req_valid``
port ``l2_req_ready``                  ``u_front.l2_req_ready``              ``u_l2_bubble.l2_req_ready``
=====================================  ====================================  =====================================

In the synthesized netlist the port's valid comes from the register
``u_front.u_fetcher.l2_req_valid``, and ``l2_req_ready`` enters the fetcher's request move term
(``~l2_req_valid | l2_req_ready``), which enables the request, address and skid registers.

=================  =====  ========  ==========================================================
Register           Bits   Reset     Contents
=================  =====  ========  ==========================================================
``run_count``      3      none      transfers at consecutive edges, modulo 8
``bubble``         1      none      set at the edge of the eighth transfer, cleared at the next
=================  =====  ========  ==========================================================

Both port signals gain one gate. ``l2_req_valid`` now passes an AND gate after the fetcher's
register and the ``bubble`` register, so no path runs from an input to it, and it still does not
depend on ``l2_req_ready`` of the same cycle. ``l2_req_ready`` passes an AND gate before the request
move term.

Spare cells
-----------

``make eco-spare-synth CHANGE=tests/eco/l2_bubble`` synthesizes ``pbd_l2_bubble`` alone at the core
clock's period of 833 ps, with every cell barred but the spare types. It gives 15 cells (2.187 um2),
and the clock is met with 433 ps to spare by the synthesis estimate.

====================  =====
Cell                  Count
====================  =====
AND2x2_ASAP7_75t_L    6
AOI21x1_ASAP7_75t_L   2
NAND2x1_ASAP7_75t_L   1
NOR2x1_ASAP7_75t_L    1
OR2x2_ASAP7_75t_L     1
DFFHQNx1_ASAP7_75t_L  4
====================  =====

Verification
------------

``pbd_l2_bubble_tb.sv`` drives the block through its ports. It decodes twelve 33-line blocks with
``l2_req_ready`` held high, then twelve blocks of mixed shapes with ``l2_req_ready`` low in a
quarter of the cycles, and fetches the last two blocks back. It fails on a run of more than eight
transfers, on a full run not followed by ``l2_req_valid`` low, on fewer than 20 bubbles of one cycle
followed by a transfer, on no run reaching eight, on a request dropped or changed before its
transfer, and on a request out of order, repeated or missing. Decode-done order and the fetched
vertices are checked by the bench's scoreboard. The testbench ends on ``ECO TEST PASS`` or
``ECO TEST FAIL``.

================================================  ==================================================
Command (with ``CHANGE=tests/eco/l2_bubble``)     Result
================================================  ==================================================
``make eco-test-unpatched``                       the test fails on ``rtl/`` (longest run 388, no
                                                  bubble), so the target passes
``make eco-test-rtl``                             passes: 694 L2 reads, longest run 8, 48 bubbles
``make eco-test-netlist`` on the patched block    passes on ``build/eco/l2_bubble/synth/pbd.v``,
                                                  made by ``make eco-synth``
``make eco-test-netlist`` on the released layout  fails, as it must, on ``build/pbd/final/pbd.v``
================================================  ==================================================

The locked testbench fails on the patched copy. ``make eco-bench`` runs its twelve runs there at
0.833 ns, and 11 of them pass. ``+test=wide`` fails because its 33-line blocks decode at 0.871
vertices a cycle, below the 32/33 that one line a cycle sustains. The workload run passes, but its
``decode_vertices_per_cycle`` falls to 0.895, below the goal of 1.0. Both follow from the bubble's
eight lines in nine cycles, and they are the reason that the change stays a rehearsal. The same
bench built in the two-state simulator, as sign-off builds it, gave the same runs and figures.
