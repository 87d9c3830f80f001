Trial synthesis and the lane count
==================================

The first synthesis of both levels at full size, at the slow corner (SS, 0.63 V,
100 C) against the 851 ps clock, with RVT flops, LVT logic and the SRAM views
last. The slice was synthesized alone and the top with the slice as a black box.

Lane count
----------

We kept ``LANES`` at 4, the planned value, and tried no other. The kit offers
a 256 x 128 SRAM for the value word of four lanes and no 256 x 160 or 256 x 192
macro for five or six lanes, and the locked power table counts the value
memories as ``fakeram_256x128``. Two lanes would halve the payload with the
slice already below its cell estimate.

.. list-table::
   :header-rows: 1

   * - level, LANES = 4
     - cells
     - registers
     - estimate at 851 ps
     - commit
   * - slice, first
     - 29,792
     - 10,297
     - met by 5 ps
     - 8387e30
   * - slice, kick rule corrected
     - 28,755
     - 10,307
     - met by 3 ps
     - 1b1acba
   * - top, first
     - 36,598
     - 10,848
     - met by 22 ps
     - d8c5624
   * - top, centre arrival register and local resets
     - 40,466
     - 12,379
     - met by 22 ps
     - ee38647

The slice lands at 80% of its 36,000 estimate and the top at 145% of its
28,000. The top's count is its buffering: a two-entry south register, a
two-entry centre arrival register and the ingress register for each pipe, a
two-entry queue at each slice's port and a capture register for each slice's
result bus, all about 200 bits wide. Eight slices and the top come to about
270,500 cells at synthesis, against the plan's 316,000 placed cells, before scan
lockups, clock trees and repair. Nothing was padded or cut to move the counts.

Paths
-----

The synthesis estimate named these as the latest paths:

* slice: the commit record of the lookup stage fanning out to the result FIFO,
  stash and kick queue (``u_lookup.commit`` to ``u_results.g_entry[14].stored``)
* top, first: the slice-select hash between the south input register and the
  ingress register, which would also carry about 165 um of wire from the south
  margin to the spine centre

The top's path was cut by a centre arrival register (commit b7e782a), which
raises the uncontended latency from 13 to 14 cycles of the 16 allowed. The
arrival-to-ingress path then lies at the spine centre.
