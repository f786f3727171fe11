Reset synchronizer
==================

The crossing check of the first whole sign-off run (``so_full2``, on ``layout_route1``) failed
on ``u_rst``, and it failed the same way on the routed layout of commit ``b668ba4``
(run ``cross1``)::

  fail unlisted/func: 7135 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_sched.written_bank[3] (clk)
  fail reset/rst_n: rst_n to u_rst.first_stage: stage 1 of 2 (u_rst.first_stage) must feed one
    flip-flop of its own clock and nothing else, and feeds u_rst.axi_stage, u_rst.egress_stage,
    u_rst.ingress_stage and 1 more

Cause
-----

The first stage fed four second stages: ``second_stage`` for the registers and one copy for each
port group's valid and ready gate. The check allows a first stage to feed exactly one flop.

The unlisted crossings came from the test-mode bypass ``test_mode ? rst_n : second_stage``.
Synthesis built it as one OA222 cell, (``!test_mode | rst_n``) & (``test_mode | second_stage``) &
(``second_stage | rst_n``), which keeps the consensus term of the multiplexer. With
``test_mode`` held at 0 the first term is 1 and the output equals ``second_stage``, but
``rst_n`` still has a structural path through the third term, so the check traced it to every
register with a synchronous reset.

Fix
---

Commit ``e84371e``. The chain is now ``first_stage`` to ``second_stage`` alone, and the three port
gates take ``second_stage`` itself. They still close asynchronously when ``rst_n`` falls and
open in the cycle in which the logic behind them leaves reset, as before. The bypass select is
built of kit cells (two AND2 and an OR2), as the isolation clamps are, so synthesis cannot merge
it, and ``test_mode`` low closes the ``rst_n`` term at an AND gate. The crossing entry lists the
two stages.

Result
------

Run ``cs2`` (crossings, slack and electrical on the routed layout of ``e84371e``):

=========================  ==================================  ================================
item                       before (``so_full2``, ``cross1``)   after (``cs2``)
=========================  ==================================  ================================
crossings                  3 of 6 items, 7,135 unlisted        all items pass
removal in ``scan_shift``  -1.6 ps TT, -3.7 ps FF               pass
slew at SS                 16 pins up to 352 ps                pass (26 of 26 items)
setup, hold                pass                                +40.1 ps, +7.8 ps
=========================  ==================================  ================================

The removal misses were on the port-gate copies, which are gone. The slew misses had been fixed
in the flow before this run (drivers of held region outputs at x2). The bench passed all eleven
runs in Verilator on the new RTL. The whole sign-off on this layout is recorded in
``signoff.rst``.
