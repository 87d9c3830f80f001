First IR drop and global route on the trial grids
=================================================

The placed databases of both levels (slice placed at 00:35, top at 00:32 on
24 December, flow at commit 63be98b) were analysed by the flow's IR and global
route stages (commit 15c45da). No workload activity file exists yet, so every
input toggles at 0.1 a cycle and the clock trees, not built yet, are missing
from the power. The SRAMs count at 3.5 mW (256 x 64) and 6 mW (256 x 128). Every
figure rests on the kit's typical-only SRAM model and is an estimate.

IR drop
-------

Power was scaled to 1.25 times the workload, and the drop is stated both ways.
The slice is fed where the top's M7 straps cross it, the top from 96 bumps on a
50 um checkerboard, each bump a set of points under its 16 um pad.

.. list-table::
   :header-rows: 1

   * - rail and area
     - worst mV at 1.25x
     - at workload
     - budget
   * - slice VDD, band
     - 6.77
     - 0.86%
     - 0.5%
   * - slice VDD, rest
     - 2.64
     - 0.34%
     - 0.5%
   * - top VDD, top cells
     - 5.83
     - 0.74%
     - 1.9%
   * - top VDD, worst slice pin plus the slice's own worst
     - 12.19
     - 1.55%
     - 2.4% in all

The slice's band misses its share (R13). Its worst cells are the result
buffer's clock gates on the bottom row along the spine edge, about 1.4 um above
the edge, which the four M6 strap pairs kept in the band feed along M5. The top
holds its 1.9%, and scaled to the plan's 0.8 W it would read about 1.4%.

The run also found about 10,900 cells in the slice and 13,000 at the top (the
swapped scan flops, the tie and the lockup latches) with floating supply pins.
The flow now connects them before each database is saved (commit 926ec94).

Global route
------------

.. list-table::
   :header-rows: 1

   * - level
     - overflow
     - busiest point
     - die above 100%
   * - slice, M1 to M6
     - 1 (M2)
     - 137% at (160.7, 22.8) um
     - 14.4%
   * - top, M1 to M7
     - 44,506
     - 755% at (412.7, 66.1) um, the channel between south slices 5 and 6
     - 10.8%

The ceded bands carry what the plan expected (R12): 461 wires on 649 free
tracks (71%) over slice 1 and 458 (71%) over slice 6. The slice routes no M6
signal in its band. The spine does not: at its centre (x = 406 um) M4 carries
1,036 wires on 731 tracks (142%) and M6 615 on 464 (133%), against the plan's
70%. The centre units now sit in a 305 um box at the spine centre, so every
request and result bus of the eight slices and the four pipes converges there,
and the south-bound buses crowd the centre channel instead of crossing the
south slices on M7.

.. image:: img/kva_top_groute_congestion.png

Not run: activity from the workload, decap, current density. The top's picture
comes from five rounds of the open router's global route, which overstates the
overflow (295,439) against the report's 44,506.

Excerpts: excerpts/trial-ir-1_kva_slice_ir.txt, trial-ir-1_kva_top_ir.txt,
trial-groute-1_kva_slice.txt, trial-groute-1_kva_top.txt.
