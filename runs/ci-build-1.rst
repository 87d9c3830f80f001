Landing check on a clean checkout
=================================

The landing check ran on a clean checkout with an empty home folder: the
function checks at commit 59d312f, then the flow, the early sign-off and the
project's own checks at ba74f7b (the commits between them touch no RTL or
bench). It is the first build in which the slice runs through routing inside
the check.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - cells at synthesis
     - 28,692
     - 40,628 (slices apart)
   * - setup slack at placement, ideal clocks
     - +45.5 ps
     - -41.8 ps
   * - routed setup and hold, every mode and corner
     - +29.5 ps, +10.7 ps
     - not routed
   * - register skew, slow and fast
     - 25.6 ps, 26.2 ps
     - no tree
   * - SLVT share
     - 17.1% routed
     - 8.6% placed
   * - scan chains
     - 16 of 644 or 645 flops, 909 lockups, longest hop 45.2 um
     - 8 of 1,535 or 1,536 flops, 738 lockups, longest hop 28.9 um
   * - mutants caught (all, control)
     - 26 of 30, 20 of 20
     - 27 of 30, 19 of 20

Two figures differ from the working builds and became open items:

* The top's placed slack was +10.5 ps in the working build and -41.8 ps here.
  The slice's timing views now keep the arcs from ``bist_en``, which the top's
  tap mode times under its multicycle, so the top was synthesized and placed
  against a view in which ``bist_start`` reaches the memory test engines of the
  far slices::

    -41.8 u_mbist_seq.bist_start$_DFF_P_ g_slice[3].u_slice
    -40.0 u_mbist_seq.bist_start$_DFF_P_ g_slice[7].u_slice
    -39.8 u_config.select_seed_q[8]$_DFFE_PP_ g_pipe[3].u_ingress.head_q[193]$_DFF_P_

  The miss lies inside the 43 ps allowed at placement. A register of
  ``bist_start`` beside each slice, or the sequencer nearer the slices' middle,
  is the next step.
* The slice's longest scan hop was 38.4 um in one working build and 45.2 um
  here, on a placement that the synthesis of the changed SRAM wrappers moved.
  Stripes of 20 to 60 um and a tighter relocation limit were tried on this
  placement and left hops of 42 to 66 um at stitching, so the stitching needs
  a better way to place the cells its first pass leaves behind.

Both stand in ``signoff/pending`` with these figures.
