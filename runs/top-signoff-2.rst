Second sign-off run of the top (top-signoff-2)
==============================================

We ran the whole sign-off of the top (``signoff run signoff/kva_top.toml -j 4``)
on the tree of ci-build-3 (clean clone of 38d91d0), whose top still had 528
router violations. It ran beside the next landing check, and at the commit
that records it had reported the checks below after 81 minutes. Drc,
routing, parasitics, slack, clocks, electrical, ir and the level checks had
not reported, so the run has no verdict yet. Excerpt in
excerpts/top-signoff-2.txt.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, design, rtl, equiv, bench, coverage, mutants, gatesim, placement, power
     - pass (mutants with the known survivors in the SRAM scan bypass and the stash order)
   * - lvs
     - fail: 134 shorts, from the router violations
   * - crossings
     - fail: 128 scan inputs into the slices with no crossing entry, the reset pin's direct clears of the pipes' ready and the result ports' valid flops, and the memory test request's synchronizer whose first stage is on a scan chain

The crossings are new to this run, since the first run stopped before them.
Each is listed in signoff/pending. The first two need crossing entries with
their reasons, or a change of the design. The synchronizer's first stage must
come off the chain, or be stitched with its second stage behind it, as the
reset synchronizer is.
