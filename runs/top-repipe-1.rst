Re-pipelined top at placement
=============================

The first routed top missed setup by up to 282 ps on round trips across the
spine (ci-build-4). The top was re-pipelined with credits on every long
crossing (plan, Crossings of the top) and judged at placement, against the
aim of a placed WNS at SS within 43 ps, with scan flops, clock gates and
the 25 ps uncertainty in and ideal clocks. Each run synthesized the top and
placed it on the routed slice of ci-build-4, at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells at synthesis
     - placed WNS ps
     - TNS ps
     - worst ends
   * - a
     - re-pipelined RTL (b2361d8) on the first floorplan's 50 um spine
     - 66,211
     - not placed
     - not placed
     - centre box at 79% before scan
   * - b
     - spine 66 um, centre box 300 um, strips 96 um wide
     - 66,211
     - -82.4
     - -14,530
     - select hash into the ingress entries (26 ends), result pins behind the output queue's read multiplexer (512 ends)
   * - c
     - output queue with a head register, the synthesis derate and high effort
     - 65,821
     - -173.8
     - -215,002
     - the margin's whole-chain step moved the result send registers into the south margin
   * - d
     - only reset registers may move to the margin
     - 65,821
     - -87.2
     - -51,968
     - res_ready selecting 784 entry multiplexers and 196 head multiplexers
   * - e
     - entries written at the write pointer without res_ready
     - 65,402
     - -57.4
     - -6,573
     - select hash (24 ends), res_ready to the head register (351 ends)
   * - f
     - per-pipe copy of the select seed, head register behind a clock gate on res_ready
     - 64,774
     - +15.1
     - 0
     - none

In b the worst path ran from the configuration unit's select seed through
two 8-bit adds and an XOR fold into a pipe's ingress entry, 866 ps against
784 ps. One seed register fanned out to the adders of four pipes cost about
125 ps of buffers, so each pipe now keeps a copy beside its decode. The
result pins were driven through the output queue's five-way read
multiplexer, whose select came from a count compare, 464 ps against 401 ps
after the 425 ps output delay; the queue now drives them from a head register.

Scan: with 4,660 scan flops in the south margin, 1.6 chains of 2,914, no
stitching keeps every hop within 40 um. Run f's chains hop up to 163 um
between the margin and the spine (open).

Run f on the 24 um south margin of 7ed4b98 placed at +47.1 ps and went on
through the clock tree, global and detailed routing and the finish stage on
the same tree (run g).

.. list-table::
   :header-rows: 1

   * - figure
     - ci-build-4 (first design)
     - g (re-pipelined)
   * - global route overflow
     - 1,461 tracks
     - 431 tracks
   * - router violations after the further passes
     - 23
     - 0
   * - extraction
     - refused, faults kept
     - clean
   * - setup WNS at SS, func, mbist and tap
     - -281.5 ps (3,843 ends)
     - -85.3 ps (929 ends)
   * - hold WNS at SS and FF
     - -21.2 and -5.7 ps
     - -7.2 and -23.8 ps
   * - hold buffers, share of cell area
     - 7.34%
     - 4.63%
   * - SLVT share
     - 18.1%
     - 5.6%
   * - cells after routing
     - not recorded
     - 95,206, 16,051 um2

The remaining setup misses start at the pipes' and results' send registers
at the centre and end in the port strips' landing registers and at the result
send registers, the long crossings themselves. The clock tree gives the top's
registers 374 to 706 ps of insertion at SS (332 ps of skew among them, to meet
the slices' own insertion behind their clock pins), and the centre's
registers are clocked about 130 ps after the far strips' on the crossings, so
the crossing loses that much. The 12 um margin of run f's first global route
overflowed 659,259 tracks, in the margin and over the south slices, which is
why the margin is now 24 um.

Not run here: any sign-off check, flat timing and IR on this layout.
