Landing build 6 (ci-build-6)
============================

The landing check (``.ci/run``, which calls ``make ci``) on a clean clone of
cf978f9 with an empty HOME passed in 1,926 s (32 minutes, against 67 for
ci-build-5). The function checks now run beside the flow, and each level's
early sign-off as soon as that level is placed (``make -j 4``). Selected lines
in excerpts/ci-build-6.txt.

The top's layout came out the same as top-close-1 run f, figure for figure:
placed WNS +38.1 ps, no router violation or unrouted net, setup +9.7 ps and
hold +19.0 / +5.2 ps in func, mbist and tap (the routed gate reads +5.0 ps as
the worst of all modes and corners, shift hold at FF), hold buffers 4.60% of
cell area, SLVT 18.6%, chains 8 of 2,915 to 2,916 flops with a longest hop of
145.3 um (listed). The slice is unchanged: placed +46.9 ps, routed hold +11.7
ps at FF, hold buffers 2.60%, SLVT 13.8%, longest hop 26.9 um.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - function: design, bench, coverage, mutants
     - pass; 100% and 100%; 27 of 30 and 19 of 20
     - pass, 16 of 16 bench items; 99.48% and 99.65%; 28 of 30 and 18 of 20
   * - early sign-off on the placed layout
     - placement, constrained, exceptions, sdc pass
     - placement, constrained, exceptions, sdc pass
   * - scan shift and capture, placed and routed
     - pass (broken chain and unknown capture fail as they must)
     - pass, 136 chains
   * - TAP simulation of the routed top
     -
     - pass (wrong code fails with 19 errors)
   * - equivalence of the routed netlist
     - EQUIVALENT
     - no answer (INCONCLUSIVE), listed as kva_top_equiv
   * - floorplan, slack, routed and target checks
     - pass
     - pass but the scan hop, listed

The lock check reads N/A in a clone that has no lock beside it.
