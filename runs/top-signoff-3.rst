Partial sign-off runs of the re-pipelined top (top-signoff-3 and -4)
=====================================================================

Neither run has a verdict: each was stopped, the first to free memory for the
layout runs beside it (two such runs and a routing stage do not fit in the
machine's 47 GB; one routing stage was killed for memory while it ran), the
second to free memory for the landing check. The checks below reported
before the stop. Excerpts in excerpts/top-signoff-3.txt and
excerpts/top-signoff-4.txt.

top-signoff-3: ``signoff run signoff/kva_top.toml -j 4`` on the routed top of
top-close-1 run c (tree of 59d07d2, setup -30.5 ps), outside the lock's
folder, stopped after 99 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, design, equiv, coverage, bench, placement, lvs, crossings (12 of 12), grid, mutants
     - pass
   * - rtl
     - error: the RTL reader took the strip and capture queues' entry arrays, written on three gated clocks, for memories it could not map (``$mem_v2``). The entries are registers of their own since 3082b5e, and the check passes on run f below
   * - gatesim
     - fail, 22 of 24: both reset_both runs, "pipe_ready 1100 only 86 cycles after rst_n ends, inside the sweep". The bench asserted the resets with scan_en high on leaving scan mode, so the netlist's scan flops shifted instead of resetting; with the bench leaving scan as the integration notes say (200eb2d) the gate simulation passes 24 of 24 on this tree's netlists
   * - drc, routing, parasitics, slack, clocks, electrical, power, ir and the rest
     - not reported when stopped (drc had written 317 of its windows)

top-signoff-4: the same command with ``--only`` every check but bench,
coverage, mutants, gatesim and drc, ``-j 3``, from a checkout beside the lock,
on the routed top of top-close-1 run f (tree of d820955, setup +9.7 ps), stopped
after 16 minutes: lock, size, structure, design, equiv and placement pass, and
rtl passes 7 of 7 (24 of 73,184 compare points rest on 20,000 random cycles
rather than a proof, the ingress entries).
