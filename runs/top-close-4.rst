Crosstalk buffering on the top's long crossings
===============================================

The landing build ci-build-8 (fda58a6, with the SELECT_SEED fix) routed the top
clean but missed setup by 63.9 ps at SS after the ECO, and sixteen ECO rounds
did not move it. Both runs below start from that build's clock tree
(``7_cts.odb``) and change only the stages from global routing on, at six
router threads.

Cause
-----

The router's per-register breakdown of the final layout (its failing-path
report, func at SS) put most of the loss in buffers, not in logic or skew:

.. code-block:: text

   register                            start            slack  skew   logic  buffer  wire   buffers  length um
   g_result[3].u_port.send_data        u_capture.count  -63.9  -60.3  192.4  328.5   182.4  13       446.5
   g_request[3].u_port.u_queue.land_q  send_key         -53.1  -73.9   42.9  524.0   100.2  15       433.4
   g_request[0].u_port.u_queue.land_q  send_lanes       -53.1  -88.8   66.7  497.8   101.4  13       505.9
   g_slice[3].cfg_wdata_q              u_config.data_q  -45.4  -65.1   12.8  589.7    69.6  18       430.5

The same report gives 0.34 ns a millimetre for repeaters on M6 and 92 um between
them. The request crossings from the centre's send registers to the far port
strips ran about 1.4 ns a millimetre, with a BUFx2 or BUFx3 every 20 to 30 um,
on nets that the router had put on M6 and M7. Those buffers came from the
repair of design rules on global routes, which reported 20,570 nets over and
among the slices as needing sharper edges and inserted 30,583 buffers in
25,861 nets (the log lines are kept with the tools' excerpts).

The router sharpens the edges of nets over and among hardened blocks against
crosstalk. No limit of the specification or check of the sign-off asks for
that, and on the top it covers nearly every net in the spine.

Runs
----

- Run a: the repairs' price of area against period raised from 1.2 to 20, as
  the router's own message on that repair suggested, with the slew aim of 186 ps
  also at global routing. After the repair on global routes the top read
  -106.2 ps, TNS -8,328 ps over 282 ends, with 30.7% of its cells SLVT
  (ci-build-8: -122.9 ps, -29,074 ps over 891 ends, 24.1%). The price bought
  total slack with SLVT cells but not the worst paths. The run was stopped by
  the out-of-memory killer in detailed routing, beside other jobs, and not
  repeated.
- Run b: run a's settings, and the repairs leave out the crosstalk buffering
  (``FLOW_NOISE_REPAIR=0``, c3e65a1). Design-rule repair inserted 11,527
  buffers in place of 30,583, and the top met setup and hold in every mode.

.. list-table::
   :header-rows: 1

   * - func at SS unless named
     - ci-build-8
     - run b
   * - global route, repaired: setup WNS / TNS ps, failing ends
     - -122.9 / -29,074, 891
     - -67.7 / -1,074, 79
   * - routed, before the ECO: setup WNS / TNS ps
     - -93.5 / -21,552
     - -39.4 / -5,698
   * - after the ECO and finish: setup ps
     - -63.9
     - +5.7
   * - hold ps, SS / FF (shift at FF)
     - +14.9 / +3.6 (+2.4)
     - +16.9 / +5.1 (+2.9)
   * - router violations
     - 0
     - 0
   * - cells, SLVT share
     - 127,344, 24.0%
     - 107,948, 18.3%
   * - hold buffers, share of cell area
     - 3.17%
     - 3.43%
   * - global route overflow, first route
     - 83
     - 83

Not checked here
----------------

Run b's repair on global routes reported that its slew aim of 186 ps was still
not met at 237 drivers. Run b was not taken through the sign-off. Its slews at the far ends of the
spine's nets, which the sign-off read up to 331 ps against 320 on top-close-3 b,
and the drop, are judged on the landing build that follows. Nothing in the
layout now guards the spine's nets against crosstalk, since no check of the
project measures it.
