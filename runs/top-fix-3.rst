The top's ECO with a hold aim of 10 ps
======================================

On top-fix-2 the sign-off passed hold at every pipe and result input, and
missed by 0.94 ps at one scan hop inside the top, in every mode at FF
(top-signoff-9). Over the endpoints inside the top, the sign-off read hold at
FF up to 8.2 ps worse than the flow, whose ECO aimed hold at 5 ps. This run
makes the ECO's hold aim a level setting, ``FLOW_ECO_HOLD_AIM`` (5 ps unless
set), and the top's 10 ps, with the inputs' hold margin lowered from 18 to
13 ps so that the inputs stay aimed 23 ps past their limit (8a8f4b5). It was
built with ``make ci-flow views-kva_top`` on a checkout of 8a8f4b5, in a copy
of the build folder of top-fix-2, so that only the stages from the ECO on ran
again; the RTL, the slice and the top up to its ECO are unchanged.

Trials
------

Three settings were tried first as ECO runs on the same mended layout (the
ECO script of 8a8f4b5 with the aim in its environment, 8 threads, each in a
folder of its own). The first was taken, and the flow's own run of it gave
the same figures:

.. list-table::
   :header-rows: 1

   * - hold aim, inputs' hold margin, outputs' hold margin
     - after the ECO, with the margins
   * - 10 ps, 13 ps, 30 ps
     - setup +2.7 ps, hold +9.8 ps at FF inside the top, the inputs 5.2 ps past their margin in shift at FF
   * - 10 ps, 15 ps, 25 ps
     - setup +2.8 ps, shift hold at FF 11.9 ps under the inputs' margin at 4 endpoints
   * - 10 ps, 18 ps, 30 ps
     - setup -11.0 ps at one endpoint

Result
------

The ECO's four kept rounds took the routed top from -20.0 ps setup and
-88.9 ps hold, with the margins, to the figures below.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - top-fix-2 (80ff8db)
     - top-fix-3 (8a8f4b5)
   * - router violations
     - 0
     - 0
   * - setup slack, SS, every mode
     - +1.8 ps
     - +2.7 ps
   * - hold slack, SS, every mode
     - +9.9 ps
     - +14.7 ps
   * - hold slack, FF, every mode
     - +5.2 ps
     - +9.9 ps
   * - pipe and result inputs' hold at FF, flow without margins
     - +20.6 ps in shift, +25.2 ps in func
     - +18.2 ps in shift, +22.8 ps in func
   * - cells after routing, SLVT share
     - 112,216, 21.1%
     - 112,905, 21.0%
   * - hold buffers (target check, flow report)
     - 5.17%, 4.48%
     - 5.50%, 4.82%

The final report of the flow (``build/kva_top/reports/final.rpt``):

.. code-block:: text

   func_slow   setup WNS     2.67 ps  TNS        0.0 ps  failing endpoints 0
   func_slow   hold  WNS    14.68 ps  TNS        0.0 ps  failing endpoints 0
   func_fast   hold  WNS     9.87 ps  TNS        0.0 ps  failing endpoints 0
   shift_fast  hold  WNS     9.87 ps  TNS        0.0 ps  failing endpoints 0
   cells 112905, area 17880.3 um2, SLVT 23706 (21.0%)
   hold buffers 10564, 861.9 um2 (4.82% of cell area)

The inputs' rows come from the report script of top-fix-2, run on the final
database. Applied to this layout, the gaps between the flow and the sign-off
that top-signoff-9 read at each endpoint foretold at least +4.4 ps in the
sign-off at FF; the sign-off's own figures are in top-signoff-10.

Flat timing across both levels
------------------------------

``make flat-timing`` passed every mode at SS and FF:

.. code-block:: text

   slack slow func: setup WNS 5.8 ps, TNS 0.0 ps, failing 0; hold WNS 14.7 ps, TNS 0.0 ps, failing 0
   slack fast func: setup WNS 219.6 ps, TNS 0.0 ps, failing 0; hold WNS 9.9 ps, TNS 0.0 ps, failing 0
   slack fast shift: setup WNS 680.0 ps, TNS 0.0 ps, failing 0; hold WNS 9.9 ps, TNS 0.0 ps, failing 0
   skew across levels slow clk: 102.8 ps (limit 120) over 107382 flops and SRAM clock pins
   skew across levels fast clk: 88.1 ps (limit 120) over 107382 flops and SRAM clock pins

Checks of the landing check in the same build folder
----------------------------------------------------

``make check-routed-kva_top check-slack-kva_top`` passed (0 router
violations, 0 unrouted nets, worst routed slack 2.67 ps; placed +53.12 ps), and
``make -j 1 scan-sim-routed tap-sim-routed equiv-kva_top bist-sim
check-targets`` passed: scan shift and capture of all 136 chains on the routed
top, the TAP simulation with its wrong code failing, the routed top EQUIVALENT
in both steps, the memory test of both routed levels with its stuck bit named,
and every target check but the listed scan hop (145.3 um), with hold buffers
at 5.50% and SLVT at 21.0%. The placed layout and the slice did not change,
so the placed scan simulation, the four-state check and the early sign-offs
were not run again.
