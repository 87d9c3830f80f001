Landing check of the re-pipelined top
=====================================

``.ci/run`` on a clean clone of 46936e4 with an empty HOME passed in 67
minutes (76 for ci-build-4). It is the first landing build of the
re-pipelined top (plan, Crossings of the top).

Function: both levels' benches, coverage and mutants pass. The top's bench
gives latency 16 cycles and the hot slice 907 updates a kcycle; coverage is
99.47% of lines and 99.64% of branches; mutants 26 of 30 and 17 of 20 in
control are caught (bars 26 and 14). The survivors are the request
arbiter's empty flag (a grant on its way), the stash age order, SRAM scan
bypass folds and SRAM chip enables.

.. list-table::
   :header-rows: 1

   * - figure
     - ci-build-4
     - ci-build-5
   * - top cells at synthesis, slices apart
     - 40,663
     - 66,430
   * - top placed WNS at SS, ideal clocks
     - -67.0 ps (ci-build-3, a reset recovery check)
     - +36.7 ps
   * - top global route overflow
     - 1,461
     - 939
   * - top router violations after the further passes
     - 23
     - 509
   * - top routed setup WNS at SS, faults kept
     - -281.5 ps (3,843 ends)
     - -104.7 ps (168 ends)
   * - top routed hold WNS, SS and FF
     - -21.2 and -5.7 ps
     - +21.7 and -15.6 ps
   * - top hold buffers
     - 7.34%
     - 4.12%
   * - top SLVT share
     - 18.1%
     - 5.6%
   * - top longest scan hop, routed
     - 136.0 um
     - 145.6 um (one chain crossing)
   * - slice routed setup and hold
     - +36.7 and +11.7 ps
     - +36.7 and +11.7 ps

The 509 router violations all lie in one window of the south margin, x 350
to 400 um, y 0 to 25 um, among pipe 1's input and output queues (219 on M4,
153 on M2, 61 on M6). The further passes took them from 488 to 536 and
mending to 509. The same RTL on the tree of 7ed4b98, whose stitching let
every chain hop between margin and spine, routed with none
(top-repipe-1, run g). So the single crossing chain of 82f2d40 or the
landing build's synthesis without the slice's timing view (the flow decides
that when make starts) is the likely cause; neither has been separated yet.
Extraction refuses the layout, so the top's timing above is read from an
extraction that keeps its faults.

Equivalence of both routed netlists, the scan shift and capture simulation
on placed and routed netlists (with the broken chain and the unknown capture
failing), the TAP simulation of the routed top (with the wrong instruction
code failing), the memory test simulation of both routed levels (2,563
cycles from bist_start to done, the stuck bit named), the four-state check,
the floorplan check and the target checks pass or fail only as listed in
signoff/pending.

Crossings: ``signoff run signoff/kva_top.toml --only crossings`` on this
build's routed top (6 minutes) first failed only on the reset pin's entry for
shift mode, which matched nothing since the check does not search shift, and
on the four open-item rows, under which nothing failed any more: the entries
for the scan inputs and the direct clears, and the memory test request
synchronizer's first stage off the chains, had closed them. Without that
entry it passed 12 of 12 items. The entries for the reset pin, the scan
inputs and trst_n are listed with their reasons and not verified by the
check.

Not run: any whole sign-off run, flat timing, IR and the top's views on this
build. Excerpt: ``runs/excerpts/ci-build-5.txt``.
