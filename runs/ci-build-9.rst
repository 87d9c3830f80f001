Landing build 9 (ci-build-9)
============================

The landing check (``.ci/run``, which calls ``make ci``) on a clean clone of
c3e65a1, with an empty HOME: the first build with the global-route repair that
leaves out the router's crosstalk buffering (top-close-4). The first pass was
stopped after 17 minutes, when the out-of-memory killer took the top's tree
step while an IR study and a sign-off run shared the machine. ``.ci/run`` was
started again in the same folder with nothing else heavy beside it, reran the
tree step and all that follows, and passed in 29.5 minutes at a peak of 23 GB.
Selected lines are in excerpts/ci-build-9.txt.

The top came out figure for figure as top-close-4 run b, which ran the same
stages at six router threads against the landing check's eight.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - function: design, bench, coverage, mutants
     - pass, mutants 27 of 30 and 19 of 20
     - pass, 16 of 16 bench items, coverage 99.48% and 99.64%, mutants 27 of 30 and 18 of 20
   * - early sign-off on the placed layout: sdc, constrained, exceptions, placement
     - pass
     - pass
   * - routed: router violations, worst slack of every mode and corner
     - 0, +11.7 ps
     - 0, +2.9 ps (shift hold at FF); setup +5.7 ps at SS
   * - hold buffers, SLVT
     - 2.60%, 13.8%
     - 3.51%, 18.3%
   * - scan shift and capture, placed and routed, with their bad inputs
     - pass
     - pass, 136 chains
   * - TAP simulation of the routed top, and its wrong code
     -
     - pass, and the wrong code fails
   * - memory test simulation, routed, with a stuck bit named
     - pass
     - pass
   * - equivalence of the routed netlist
     - EQUIVALENT
     - EQUIVALENT in two steps
   * - target checks
     - pass
     - pass but the scan hop, 145.5 um (listed)

The top now routes clean and meets setup and hold in func, mbist, tap and
shift at both corners, so the row that listed the routed top's setup miss
(``kva_top_routed``) is removed. The top has 107,948 cells after routing,
19,400 fewer than ci-build-8, most of them buffers that the crosstalk repair no
longer adds. The project's hold buffer check reads 3.51% where the flow's final report reads
3.43%, since the check also counts every cell that bears the name the resizer
gives hold buffers, whether or not the flow recorded it as added by hold repair.
