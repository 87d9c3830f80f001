Tenth sign-off run of the top
=============================

``signoff run signoff/kva_top.toml --only slack,electrical -j 4`` with an
output folder of its own, from the project root of a checkout of 271bcf9 (the
flow of 8a8f4b5, the row ``kva_top:slack`` removed) with the locked limits
beside it, on the build folder of top-fix-3. It started at 19:55 UTC and ended
after 77 minutes; flat timing, the landing check's own checks and the hand-off
ran beside it. The two checks were run alone, since a whole run of the
top takes more than four hours here; the other checks last ran on top-fix-2
(top-signoff-9) and top-fix-1 (top-signoff-8), whose layouts differ from this
one only in the routing ECO. Selected lines are in
excerpts/top-signoff-10.txt.

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 4609 s
   PASS  slack        84 of 84 items passed, 4614 s
   figures: period_ns=0.851 setup_slack_ns=0.016997 hold_slack_ns=0.004849
   SIGNOFF PARTIAL kva_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Slack passed in every mode at SS, TT and FF: setup +17.0 ps, hold +4.8 ps at
FF (at the scan hop ``g_result[1].u_output.stored[0][132]``), +11.8 ps at TT
and +13.6 ps at SS. The scan hop that missed by 0.94 ps on top-fix-2 now
passes, and so does every pipe and result input: the worst read +5.6 ps in
shift at FF (``pipe_key[181]`` to ``g_pipe[3].u_south.head_q[173]``) and
+8.7 ps in func at FF (``pipe_valid[2]`` to ``g_pipe[2].u_south.ready_q``),
from the sign-off's per-endpoint tables read with the report script of
top-fix-2. The estimate of top-fix-3 from top-signoff-9's gaps had been +4.7
and +4.4 ps at these places.

Every slew, capacitance and fanout item passed; the worst slew in func at SS
is 317.1 ps at ``g_request[1].u_port.u_queue.land_q[3]$_DFF_P_/SE`` (limit
320 ps), the same pin as on top-fix-1.
