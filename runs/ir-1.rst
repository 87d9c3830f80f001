IR drop of both routed levels with the workload's activity
==========================================================

The routed databases of the second landing check's clean build (commit 73619fa,
``10_final.odb`` at both levels, the top with its 1,485 router violations) were
analysed by the IR stage as it stands after this record's commit. It is the
top's first IR figure from its routed layout and from its own workload, and
the first time both levels are held to their locked shares.

- Activity comes from each bench's workload run on the netlist written from
  the analysed database, simulated with the kit's cell models and no timing.
  The slice ran its whole workload run (26.7 us, 31,332 cycles, 878 updates a
  kcycle, passing). The top ran its workload window, 1,477 to 3,605 ns (2,500
  cycles with every pipe at full rate), which the RTL run fixes and the netlist
  run reaches at the same time.
- The top's slice blocks ran as the slice's RTL. Each slice counts at the
  power of its own workload run, which offers one update a cycle, against
  about 0.4 a cycle that a slice gets in the top's workload, so the top's own
  cells are the only part that needs the top's activity.
- 99.7% of the slice's pins and 99.3% of the top's got their activity from
  the run. The simulator names the kit's cells only through their nets, so each
  net's activity goes to every pin on it.
- The corner is the requirements' (SS, 0.63 V, 100 C), with every instance at
  1.25 times its workload power and each SRAM at 3.5 or 6 mW. Drop is linear in
  power, so the shares are stated at the workload's power: 0.5% for the slice,
  1.9% for the top, 2.4% for both (3% at 1.25 times).
- The slice is fed at ideal points where the top's M7 straps cross its M6
  straps. The top is fed at its 96 bumps, each a source at every crossing of
  its rail's M9 straps under the 16 um pad (two straps at every bump) with an M8
  strap of the rail, 256 points a rail. The top gives each slice's current to
  its M6 pins, so its drop at a slice is the common voltage of the slice's
  pins, and the slice's own worst drop is added to it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure, at the workload power
     - trial-ir-groute-1 (placed, assumed activity)
     - ir-1 (routed, workload activity)
   * - slice power
     - 53.55 mW
     - 56.56 mW (cells 18.56, SRAMs 38.00)
   * - slice drop in the band
     - 0.860%
     - 0.419%
   * - slice drop elsewhere
     - 0.372%
     - 0.390%
   * - top cells' power
     - 2.58 mW
     - 58.39 mW
   * - top power, eight slices included
     - 430.98 mW
     - 510.87 mW
   * - worst top cell
     - 0.741%
     - 1.978% (VSS)
   * - worst slice pins
     - 0.745%
     - 1.147% (VSS, slice 3)
   * - slice pins and the slice's own drop
     - 1.548%
     - 1.550% (VSS)

The slice passes its 0.5% share with 0.419%. The worst cells are in the band
along the spine edge, where the second set of M5 straps now keeps them close to
the rest of the slice::

  VDD  band      3.296       0.523       0.419   166306  rebuffer2152 (59.2920, 2.4300)
  VSS  rest      3.072       0.488       0.390   134196  clkbuf_leaf_113_clk (123.1740, 65.3400)

The top misses its 1.9% share by 0.078% of the supply, on VSS. VDD reads
1.887%. The worst cell of either level is that same top cell, 1.978%, within
the 2.4% of both levels::

  VSS  top cells                 15.576       2.472       1.978  1655854  rebuffer32764 (409.0770, 9.1800)
  top's own drop           1.978 % of the supply at the workload power, share 1.90 %: MISS
  either level             1.978 % of the supply at the workload power, limit 2.40 %: pass

Diagnosis
---------

Only 28 cells are over the share, on two rows at y = 8.64 and 9.18 um between
x = 407.8 and 410.5 um. They are repair buffers (BUFx12f, SLVT) in the south
margin under the channel between slices 5 and 6, beside the clock's root buffer
(``clkbuf_0_clk`` at (408.1, 1.1) um) and the spine tree's BUFx16f leaf
buffers. The 30 x 12 um of margin round them draws 2.3 mW at the workload,
about 6.4 W/mm2 against 1.9 W/mm2 for the die.

The drop there is 15.6 mV at 1.25 times the power against 8 to 10 mV some
20 to 40 um along the margin, so about half of it is local. The margin is 12 um tall, its
cells are fed along M1 and M2 rails from the M5 and M6 straps, and the first
bump row stands at y = 40 um. Two ways out, neither tried here: M5 straps at
half the pitch in the south margin, as the slice has in its band, or repair
buffers kept out of the rows round the clock root.

Not run and limits
------------------

- The top's wires are estimated from placement, since extraction refuses a top
  with router violations. The slice's are extracted.
- M8 and M9 take the extraction rules' resistance (0.356 ohm a square on M9),
  since the kit gives them none.
- The SRAMs count at their planned figures and the kit's SRAM model is typical
  only, so every figure here is an estimate. Glitches are not counted and
  current density is not judged.
- The sign-off's own analysis runs at the typical corner on the workload's
  power, with the slice fed over its M6 pins; its slice figure on the same
  database is 0.382%. The top's sign-off IR has not run yet.
- Moving the slice's feed points by half the M7 pitch changed its drop from
  0.419% to 0.417%, so the phase of the top's straps over each copy does not
  matter.
- The top's figure depends on how a bump is modelled. A 16 um square source
  at each bump's centre read 1.939% and did not move when the bumps were
  shifted by 1.58 um, one point a bump read 2.643%, and the crossings under
  each pad, which follow the plan, read 1.978%.

With 4 threads the whole ``make ir`` took 87 s and 113 s in two runs from an
empty folder, of which the two levels' netlists and activity took about 70 s,
the slice's analysis 10 s and the top's about 30 s.

Excerpts: ``runs/excerpts/ir-1_kva_slice.txt``, ``runs/excerpts/ir-1_kva_top.txt``.
