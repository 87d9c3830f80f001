New layout run for the seed write, scan select and fail flag mends
==================================================================

Three faults of the top's RTL were mended in 86b2bfd: a slice seed write hung
every pipe when another pipe's configuration request waited at its ingress
head, the clock multiplexer's select was a decode of the TAP's two MODE flops,
and a capture of MBIST_STATUS could show done with fail flags that ``rst_n``
had just cleared. The mends change ``kva_top_config`` and ``kva_tap`` only, so
the slice is unchanged, and the top was laid out again with the flow and
settings of ci-build-9 (``make ci-flow views-kva_top`` on a checkout of
86b2bfd, then the landing check's own checks in the same build folder). The
whole flow took 25 minutes for the top after 4 for the slice.

The slice came out as in ci-build-9, figure for figure. The top's netlist grew
by 559 cells at synthesis, among them the TAP's copy of the 64 fail flags, and
the layout took another course from placement on.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - ci-build-9 (c3e65a1)
     - top-fix-1 (86b2bfd)
   * - cells at synthesis
     - 65,775
     - 66,334
   * - placed setup slack, SS
     - +49.6 ps
     - +53.1 ps
   * - global route overflow after repair
     - 83
     - 77
   * - router violations
     - 0
     - 0
   * - setup slack, SS, every mode
     - +5.7 ps
     - +7.3 ps
   * - hold slack, func, mbist and tap, FF
     - +2.9 ps (shift)
     - +5.1 ps
   * - hold slack, shift, FF
     - +2.9 ps
     - -0.53 ps at one endpoint
   * - cells after routing, SLVT share
     - 107,948, 18.3%
     - 111,053, 22.0%
   * - hold buffers (target check, flow report)
     - 3.51%, 3.43%
     - 4.73%, 4.08%

Before the ECO the routed top read -49.6 ps setup and -88.9 ps hold, and the
ECO's eight rounds reached +1.5 ps setup in its own timing, with the ports'
setup 45 ps tighter than their budgets, and +5.1 ps hold but for one endpoint.

The shift-mode hold miss
------------------------

The final report of the flow gives:

.. code-block:: text

   shift_fast  hold  WNS    -0.53 ps  TNS       -0.5 ps  failing endpoints 1
   func_fast   hold  WNS     5.12 ps  TNS        0.0 ps  failing endpoints 0
   func_slow   setup WNS     7.33 ps  TNS        0.0 ps  failing endpoints 0

The endpoint is ``g_pipe[0].u_south.head_q[34]``, from ``pipe_lanes[34]``
through two hold buffers, the port buffer and two AO32 gates. In shift mode
the input is timed from the mean ``scan_clk`` arrival at the top's registers,
448.3 ps at FF, while this register's clock arrives at 501.2 ps, 53 ps later.
In functional mode the same path has 11.8 ps of hold at FF and 55.1 ps of setup
at SS. The ECO's rounds refused the hold buffer that it needs, because a buffer
costs about 30 ps at SS and the ECO times the pipe inputs' setup 45 ps tighter
than the budget (the margin for flat timing across both levels), which leaves
10 ps. The miss is listed in signoff/pending under ``kva_top_routed``. A next
layout could mend it by slowing one of the two hold buffers on the path, or by
letting the hold repair of the last round use the budgets without that margin
at ports whose flat-timing setup still holds; neither was tried here.

Checks of the landing check in the same build folder
----------------------------------------------------

``make -j 1 xcheck scan-sim scan-sim-routed tap-sim-routed check-floorplan-kva_slice
check-floorplan-kva_top check-slack-kva_slice check-slack-kva_top
check-routed-kva_slice check-routed-kva_top equiv-kva_slice equiv-kva_top
bist-sim check-targets`` passed:

- four-state simulation of both levels, scan shift and capture of every chain
  (136 at the top, 107,317 flops) on the placed and routed netlists with their
  bad inputs failing, the TAP simulation of the routed top with its wrong code
  failing, and the memory test simulation of both routed levels with a stuck
  bit named (done in the second read, 4,720 ns after the request, 2,632 cycles
  from request to done, as before);
- equivalence of both levels' routed netlists, EQUIVALENT;
- the target checks, the scan hop of 145.2 um aside (listed), and the new
  check of the TAP's sources:

.. code-block:: text

   PASS select_source: u_test_mode_buf.u_buf/A depends on 1 TAP registers (u_tap.scan_mode$_DFF_PN0_) and 0 others ()
   PASS request_source: u_mbist_seq.u_request_sync.first_stage$_DFF_P_/D depends on 1 TAP registers (u_tap.mbist_request$_DFF_PN0_) and 1 others (u_mbist_seq.reset_q$_SDFF_PP1_)

The same check on the synthesized netlist of bbec3a9, before the mend, and on a
copy of this placed top with the decode planted (``make selftest-select``):

.. code-block:: text

   FAIL select_source: u_test_mode_buf.u_buf/A depends on 2 TAP registers (u_tap.mode\[0\]$_DFF_PN0_, u_tap.mode\[1\]$_DFF_PN0_) and 0 others ()
   FAIL select_source: u_test_mode_buf.u_buf/A depends on 2 TAP registers (u_tap.mbist_request$_DFF_PN0_, u_tap.scan_mode$_DFF_PN0_) and 0 others ()

Flat timing across both levels
------------------------------

``make flat-timing`` in the same folder (both routed netlists with their own
extractions, one session a mode and corner) failed on hold in shift mode at FF:

.. code-block:: text

   slack fast shift: setup WNS 697.7 ps, TNS 0.0 ps, failing 0; hold WNS -8.2 ps, TNS -447.9 ps, failing 297
   slack fast func: setup WNS 222.7 ps, TNS 0.0 ps, failing 0; hold WNS 2.6 ps, TNS 0.0 ps, failing 0
   slack slow func: setup WNS 7.3 ps, TNS 0.0 ps, failing 0; hold WNS 9.8 ps, TNS 0.0 ps, failing 0
   skew across levels slow clk: 102.8 ps (limit 120) over 107382 flops and SRAM clock pins
   skew across levels fast clk: 88.1 ps (limit 120) over 107382 flops and SRAM clock pins

The ten worst endpoints are the pipes' south input registers, led by the one
above. In shift mode the pipe inputs are timed from the mean ``scan_clk``
arrival, which over both levels' registers stands at 440.6 ps at FF, 7.7 ps
ahead of the 448.3 ps that the top's registers alone give, so each input's
hold reads 7.7 ps worse than in the top's own timing. The flow's port margins
tighten the inputs' setup and the outputs' hold, not the inputs' hold, and the
layout of ci-build-9 had held +5.1 ps here. The miss is listed under
``kva_top_flat_slack``; a hold margin of about 10 ps on the pipe inputs in
shift mode for the ECO would cover it, and was not tried.

The top's early sign-off on this placed layout (``signoff run signoff/kva_top.toml
--early build/kva_top/placed.def``, as the landing check runs it) passed lock,
placement, exceptions, constrained (33 of 33) and sdc (39 of 39). The function
checks of the landing check (bench, coverage and mutants through the sign-off)
are in top-function-1 and top-signoff-8. The slice's early sign-off was not run
here, since the slice did not change.
