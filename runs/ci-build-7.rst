Landing build 7 (ci-build-7)
============================

The landing check (``.ci/run``, which calls ``make ci``) on a clean clone of
db42d27 with an empty HOME passed in 2,870 s (48 minutes). It ran beside a
function-only sign-off run of the top for the later bench commit, which took
four of the machine's cores, so its time is not comparable with ci-build-6's 32
minutes; the top's ECO stage alone takes 11 minutes now against 7. Selected
lines in excerpts/ci-build-7.txt.

Up to the mended route the top's database came out bit for bit as ci-build-6's,
and after the ECO bit for bit as top-close-2 run b's: placed WNS +38.1 ps, no
router violation or unrouted net, routed setup +5.4 ps and hold +16.3 / +5.2 ps
(the routed gate reads +5.16 ps as the worst of all modes and corners), hold
buffers 5.20%, SLVT 18.5%, chains of 2,915 to 2,916 flops with a longest hop of
145.3 um (listed). The slice is unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - function: design, bench, coverage, mutants
     - pass
     - pass, 16 of 16 bench items, 28 of 30 and 18 of 20 mutants
   * - scan shift and capture, placed and routed
     - pass
     - pass, 136 chains
   * - TAP simulation of the routed top
     -
     - pass
   * - memory test simulation, routed
     - pass
     - pass, the stuck bit named
   * - equivalence of the routed netlist
     - EQUIVALENT
     - EQUIVALENT in two steps
   * - floorplan, slack, routed and target checks
     - pass
     - pass but the listed scan hop

The later commits c449d2d and f0081fb (the top bench's held-results case and its
specification) were checked apart: ``signoff run signoff/kva_top.toml --only
design,bench,coverage,mutants`` on a clean clone of c449d2d passed design,
bench (16 of 16), coverage and mutants.
