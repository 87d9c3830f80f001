Landing check with the router's further passes (ci-build-4)
===========================================================

We ran the landing check (``.ci/run``) on a clean clone of 4d77005 with an
empty HOME. It passed in 1 hour 15 minutes 40 seconds, beside the top's
sign-off run of ci-build-3 on the same machine. Every miss it met is listed in
signoff/pending.

* The top's router passes now run in a stage of their own. They took the
  first route's 1,236 violations (after mending) to 66, 48, 23 and 23 in four
  passes of 8 rounds (681, 121, 100 and 69 s). The 23 left are 20 shorts on M7,
  2 on M6 and 1 on M2, at the mouth of the centre channel and east of it (x 410
  to 470 um, y 140 to 160 um). Extraction still refuses the layout.
* Extracted with its faults kept, the top reads setup -281.5 ps at SS (3,843
  ends) and hold -21.2 ps at SS and -5.7 ps at FF, as on ci-build-3.
* The early sign-off of the top passes its sdc check (39 of 39).
* The scan shift simulation passes on the placed and routed netlists of both
  levels (16 chains and 10,499 flops in the slice, 136 chains and 96,296 flops
  at the top), and the broken copy fails.
* Both levels' routed netlists are proved equivalent to the RTL.
* The top's own target checks fail only where listed: hold buffers 7.34%
  (9,144 buffers, 772.0 um2), the routed chain hop of 136.0 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ci-build-2
     - ci-build-4
   * - top global route overflow
     - 3,994
     - 1,461
   * - top router violations
     - 1,485
     - 23
   * - top setup WNS, SS
     - -389 ps at global route, no extraction
     - -281.5 ps, extracted with faults kept
   * - top hold buffers
     - 9.03%
     - 7.34%
   * - top longest scan hop, routed
     - 153.8 um
     - 136.0 um
   * - landing check time
     - 58 minutes
     - 75.7 minutes
