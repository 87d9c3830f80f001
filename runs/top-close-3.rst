Port buffers, slew and the slices' supply at the top
====================================================

The top's whole sign-off run on top-close-2 run b (top-signoff-5) failed two
checks that the flow did not see. Both were read in the sign-off's own logs and
reproduced apart before anything was changed.

.. code-block:: text

   FAIL  electrical   12 of 25 items passed
         fail slew/func/SS: 1 pins over; worst rebuffer66293/A 0.3424 ns (at most 0.32)
         and 1 more in report.json
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.6263 % (at most 1.9), 32.4 mV at g_slice[4].u_slice (106.731, 83.535)

Causes
------

- Port buffers. The 25th electrical item asks for a buffer at every port that
  switches. The slice's detailed placement buffers its ports, the top's did not.
  Of the top's 1,817 ports, 103 inputs (67 ``pipe_lanes``, 24 ``pipe_key`` and
  others, ``rst_n`` and ``tms`` among them) fed logic directly. The rest had a
  buffer only because repair had put one there.
- Slew. ``rebuffer66293/A`` ends a 152 um net of 5.0 kohm and 33.8 fF, routed on
  the lower layers. The router's own extraction and the sign-off's agree on its
  resistance and capacitance within 1%, but with the same SPEF the router's timer
  reads 199 ps at the pin and the sign-off's timer 342 ps. Over the 3,752 pins
  that the sign-off reads above 150 ps, the ratio of the two is at most 1.72, and
  it is largest on long resistive wires. Only this pin was over 280 ps.
- IR. The sign-off's drop analysis draws each slice's current at the middle of
  each of its 21 M6 supply pins (the node ``g_slice[N].u_slice`` at the slice's
  centre). The nearest M7 strap of the top stood 5.4 um from that point on the
  outer slices, so each pin's share crossed 5.4 um of 0.288 um M6, about 7 ohm,
  and 24 of the 32 mV fell there. The top's own cells read at most 10.7 mV. The
  project's own analysis runs in the router, which joins a macro's supply pins
  to the grid at every via, and read 4.5 mV at the same nodes. Our analysis
  script, run in the open tool on the sign-off's copy of the layout, read
  28.8 mV there, so the difference is in how the two tools model a hardened
  block, not in the inputs.

Fixes
-----

- Every port but the clocks gets a BUFx2 at its pin in detailed placement, as
  the slice does, kept from repair (a9b0276, 1,687 port buffers).
- The ECO holds slews to 186 ps (``FLOW_ECO_SLEW_LIMIT``, 320 ps divided by the
  ratio 1.72), so that a slew that the router reads inside that limit stays
  inside 320 ps for the sign-off (a9b0276).
- The M7 straps are 10.618 um apart, a nineteenth of the slices' pitch of
  201.744 um, and start so that a VSS and a VDD strap pass 0.512 um either side
  of every slice's middle (370876f).
- The layout flow's steps that take the router's own commands now stand in the
  tools' hook procedures (91d42cf), with no change to what they run.

The port buffers and the new M7 pitch cost the top timing before the ECO. With the
ECO's SLVT guard at 25% the top entered the ECO at 25.2% SLVT, so the ECO took no
SLVT cell and ended at -40.5 ps. The guard now stands at 26.5% (3abad60). Two
ECOs from the same mended layout, one with the slew limit and one without,
ended at +2.0 and +2.8 ps (with the flow's port margins); the one with the limit
was kept.

.. list-table::
   :header-rows: 1

   * - stage, func at SS
     - run b (top-close-2)
     - this run
   * - placed setup WNS ps
     - +38.1
     - +21.7
   * - global route, repaired, setup WNS / TNS ps
     - -54.6 / -2,707
     - -58.6 / -9,052
   * - routed and extracted, setup WNS / TNS ps
     - -56.8 / -1,141
     - -61.2 / -2,582
   * - ECO's SLVT guard
     - 25%
     - 25%: -40.5 ps after the ECO; 26.5%: +2.0 ps
   * - final setup / hold ps (SS, FF)
     - +5.4 / +16.3, +5.2
     - +4.0 / +5.2, +5.2
   * - flat setup / hold ps, every mode
     - +5.4 / +5.2
     - +4.0 / +0.6 (shift at FF; +4.9 in the other modes)
   * - skew across levels ps (SS, FF)
     - 109.7, 61.3
     - 91.6, 69.9
   * - cells, SLVT, hold buffers (own check)
     - 118,102, 18.5%, 5.20%
     - 126,191, 25.3%, 2.78%
   * - own IR, top's share
     - 1.650%
     - 1.720%
   * - longest scan hop
     - 145.3 um
     - 145.2 um

The run is the top of 731e276, built by the flow's scripts from the power grid
on, on the slice of ci-build-6. From the mended route, the ECO and finish took
15 minutes.

Excerpt: ``runs/excerpts/top-close-3.txt``.
