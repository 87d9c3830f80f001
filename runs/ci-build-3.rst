Landing check on the second top floorplan (ci-build-3)
======================================================

We ran the landing check (``.ci/run``) on a clean clone of 38d91d0 with an
empty HOME. The whole flow of both levels ran in 55 minutes, then the early
sign-off of the top failed, so the later checks did not run.

* The early sign-off's sdc check failed on ``scan_in[128]`` in func, mbist and
  tap: the top's sign-off configuration gave the scan ports a budget in shift
  only. The chain's first port now reaches the scan multiplexer of pipe 0's
  ready flop, whose hold is timed in every mode. 4d77005 gives the scan ports
  the constraints' 340 ps outside shift.
* The router's further passes ran in the first route's session and took the
  top from 1,364 violations to 921, 595 and 597, then 528 after mending. The
  same passes in a new session had reached 66 on the same floorplan, so
  4d77005 moves them into a stage of their own.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - placed slack, SS, ideal clocks
     - not read here
     - -67.0 ps (reset recovery of result port 3's valid flop)
   * - global route overflow
     - 0
     - 1,461
   * - router violations
     - 0
     - 528
   * - routed setup WNS, SS
     - +36.7 ps
     - -281.9 ps, 3,832 ends (extracted with the layout's faults kept)
   * - routed hold WNS, SS / FF
     - +40.5 / +11.7 ps
     - -21.2 / -5.8 ps
   * - hold buffers
     - 2.54%
     - 7.24%
   * - SLVT
     - 13.8%
     - 18.1%
   * - scan chains
     - unchanged
     - 8 of 1,538, all 9 multiplexed flops on the chains, longest hop 136.1 um

On this tree we then ran ``make flat-timing`` (4 minutes 34 seconds at two
threads) and ``make views-kva_top`` (41 seconds).

* Flat timing: setup -281.9 ps at SS in func, mbist and tap, hold -18.8 ps at
  SS and -6.6 ps at FF. The skew across levels is 98.0 ps at SS and 67.4 ps at
  FF, within 120 ps. The worst path runs from pipe 1's ingress registers to
  the clock gate enables of pipe 2's arrival queue, whose clock comes 242 ps
  before the launching registers'. Excerpt in excerpts/ci-build-3-flat.txt.
* The top's LEF, its constraints and its slow, typical and fast views were
  written. They come from a layout with router violations.
