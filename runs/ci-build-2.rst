Second landing check on a clean checkout
========================================

The landing check (``.ci/run``) ran on a clean clone of commit 73619fa with an
empty home folder and passed in 58 minutes. Two commits that change only
``signoff/pending`` (322edcb, 8940be2) were pulled into the clone while its
flow ran, before the checks read the open items. It is the first build in which
both levels go through detailed routing and GDS inside the check, with the RTL
as frozen at 80e4fea and the slice's fixes of this session.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - cells at synthesis
     - 31,753
     - 40,663 (slices apart)
   * - setup slack at placement, ideal clocks
     - +46.9 ps
     - -20.8 ps
   * - cells after the flow
     - 38,653
     - 74,789
   * - routed setup and hold, every mode and corner
     - +36.2 ps, +11.7 ps
     - none: extraction refuses the layout
   * - router violations
     - 0
     - 1,485 after 12 rounds
   * - clock skew, SS
     - 37.8 ps at the registers, 52.8 ps with the SRAM clock pins
     - 404 ps over registers and slice pins after global route
   * - hold buffers, share of cell area
     - 2.60%
     - 9.03%
   * - SLVT share
     - 13.8%
     - 18.1%
   * - scan chains
     - 16 of 656 or 657 flops, longest hop 26.9 um
     - 8 of 1,536 or 1,537 flops, longest hop 153.8 um
   * - utilization, aspect
     - 62.0% at 1.400:1 (190.134 x 135.810 um)
     - channels 11.61 um, margins 11.88 um
   * - coverage, lines and branches
     - 100%, 100%
     - 99.83%, 99.80%
   * - mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20

The scan shift and capture simulation passed on both placed netlists, and the
memory test simulation on both routed netlists, with good memories and with a
stuck bit. The top's misses are listed in ``signoff/pending`` and the check
passed with them listed.

* The top's 1,433 violations that the router wrote out lie almost all (1,285)
  between x = 400 and 425 um, at and beside the channel between slices 5 and 6,
  below the clock root, where the pipe buses, the clock and the spine's
  vertical wires meet.
* The top's south margin holds 3,070 scan flops, not two whole chains of 1,536
  or 1,537, so one chain crosses slice 7. The nine registers that the RTL added
  at the top all went to the spine.

Excerpt: ``runs/excerpts/ci-build-2.txt``.
