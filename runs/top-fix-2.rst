The top laid out again with an input hold margin in the ECO
===========================================================

The top of top-fix-1 met hold in the flow's own timing but for one shift-mode
endpoint at FF (-0.53 ps), while flat timing read -8.2 ps at 297 pipe input
registers and the sign-off (top-signoff-8) -11.6 ps at 384 in shift and
-2.7 ps at two in the other modes, all at FF. This run mends the cause in the
flow (80ff8db) and lays the top out again with it (``make ci-flow
views-kva_top`` on a checkout of 80ff8db, in the build folder of top-fix-1,
then the landing check's own checks and flat timing there). The RTL and the
slice are unchanged.

Cause
-----

The ECO timed the pipe and result inputs' hold at the budget, and their setup
45 ps tighter (``FLOW_PORT_SETUP_MARGIN``). The three timers count the same
input paths from different references and delays. On top-fix-1's routed top,
the flow's timing of every one of the 1,544 input endpoints was compared with
flat timing's and with the sign-off's per-endpoint tables of top-signoff-8
(func and shift at FF, func at SS). The comparisons were made with report
scripts written for this reading alone, which are not kept; the figures below
are theirs.

.. list-table::
   :header-rows: 1

   * - input endpoints, top-fix-1
     - hold at FF, func and shift
     - setup at SS, func
   * - flat timing against the flow
     - -7.68 ps at every endpoint
     - +7.47 ps at every endpoint
   * - sign-off against flat timing
     - -10.2 to +14.4 ps, median -1.2
     - +5.4 to +19.0 ps
   * - worst in the sign-off
     - -11.6 ps (shift), -2.7 ps (func)
     - +61.4 ps

Flat timing takes the mean arrival over both levels' registers, which at FF
stands 7.7 ps earlier than the top's registers alone, and at SS earlier too;
the sign-off takes it one corner at a time and reads the clock tree with
delays of its own, which for the south pipe registers came up to 21 ps later
than the flow's. So the flow read these inputs' hold up to 18 ps better than
the sign-off, and their setup at least 13 ps worse, and its 45 ps setup
margin only took setup room that the hold buffers needed: at the worst
endpoint of top-fix-1 a hold buffer costs about 2.5 times its FF delay at SS.

Mend
----

The constraints get a third flow margin, ``FLOW_PORT_INPUT_HOLD_MARGIN``, on
the pipe and result inputs' minimum delay in func, mbist, tap and shift. The
top's ECO sets it to 18 ps, the difference read above, and sets the inputs'
setup margin to 0. The outputs' hold margin stays at 30 ps. The final report,
flat timing, the views and the sign-off read the specification's budgets.

Three settings were tried first as ECO runs on the mended routed layout of
top-fix-1 (the committed ECO script with the margins in its environment, each
in a folder of its own, the first at 8 threads and the others at 7); the third
was taken, and the flow's own run of it at 8 threads gave the same figures:

.. list-table::
   :header-rows: 1

   * - setup margin, input hold margin
     - after the ECO, with the margins
   * - 15 ps, 20 ps
     - setup -49.3 ps at 489 endpoints, most of them pipe input registers: hold buffers on a port's net ahead of its port buffer delayed every branch of the port
   * - 0 ps, 15 ps
     - setup +2.7 ps, shift hold at FF 11.5 ps under the margin at 2 endpoints
   * - 0 ps, 18 ps
     - setup +1.8 ps, hold met with the margins in every scene

Result
------

The layout up to the ECO came out bit for bit as top-fix-1's (the mended
database has the same checksum), and the ECO's four kept rounds (of eight
allowed) took the routed top from -20.0 ps setup and -88.9 ps hold, with the
margins, to the figures below.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - top-fix-1 (86b2bfd)
     - top-fix-2 (80ff8db)
   * - router violations
     - 0
     - 0
   * - setup slack, SS, every mode
     - +7.3 ps
     - +1.8 ps
   * - hold slack, SS, every mode
     - +9.8 ps
     - +9.9 ps
   * - hold slack, FF, every mode
     - +5.1 ps, but -0.53 ps at one endpoint in shift
     - +5.2 ps
   * - pipe and result inputs' hold at FF, flow without margins
     - -0.53 ps in shift, +10.3 ps in func
     - +20.6 ps in shift, +25.2 ps in func
   * - pipe and result inputs' setup at SS, flow without margins
     - +46.5 ps
     - +1.8 ps
   * - cells after routing, SLVT share
     - 111,053, 22.0%
     - 112,216, 21.1%
   * - hold buffers (target check, flow report)
     - 4.73%, 4.08%
     - 5.17%, 4.48%

The final report of the flow (``build/kva_top/reports/final.rpt``), with the
budgets of the specification:

.. code-block:: text

   func_slow   setup WNS     1.83 ps  TNS        0.0 ps  failing endpoints 0
   func_slow   hold  WNS     9.88 ps  TNS        0.0 ps  failing endpoints 0
   func_fast   hold  WNS     5.16 ps  TNS        0.0 ps  failing endpoints 0
   shift_fast  hold  WNS     5.16 ps  TNS        0.0 ps  failing endpoints 0
   cells 112216, area 17816.5 um2, SLVT 23730 (21.1%)
   hold buffers 9875, 798.1 um2 (4.48% of cell area)

The worst setup endpoint is now a pipe input register, which the flow reads
13 ps or more worse than the sign-off. The inputs' rows above come from the
same one-off report script as the comparison, run on the final database.

Flat timing across both levels
------------------------------

``make flat-timing`` passed every mode at SS and FF:

.. code-block:: text

   slack slow func: setup WNS 9.5 ps, TNS 0.0 ps, failing 0; hold WNS 9.9 ps, TNS 0.0 ps, failing 0
   slack fast func: setup WNS 219.5 ps, TNS 0.0 ps, failing 0; hold WNS 5.2 ps, TNS 0.0 ps, failing 0
   slack fast shift: setup WNS 684.9 ps, TNS 0.0 ps, failing 0; hold WNS 5.2 ps, TNS 0.0 ps, failing 0
   skew across levels slow clk: 102.8 ps (limit 120) over 107382 flops and SRAM clock pins
   skew across levels fast clk: 88.1 ps (limit 120) over 107382 flops and SRAM clock pins

The rows ``kva_top_routed`` and ``kva_top_flat_slack`` are removed from
signoff/pending (4e8f8fe).

Checks of the landing check in the same build folder
----------------------------------------------------

``make check-routed-kva_top check-slack-kva_top`` passed (0 router
violations, 0 unrouted nets, worst routed slack 1.83 ps; placed +53.12 ps), and
``make -j 1 scan-sim-routed tap-sim-routed equiv-kva_top bist-sim
check-targets`` passed: scan shift and capture of all 136 chains on the routed
top (107,317 flops), the TAP simulation with its wrong code failing, the
routed top EQUIVALENT in both steps, the memory test of both routed levels with
its stuck bit named, and every target check but the listed scan hop (145.3 um).
The placed layout and the slice did not change, so the placed scan simulation,
the four-state check and the early sign-offs were not run again.

The hand-off was rebuilt on this layout (``make handoff HANDOFF_RUN=top-fix-2``).
The sign-off of this layout is top-signoff-9.
