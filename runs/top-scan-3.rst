Scan hops of the re-pipelined top (top-scan-3)
==============================================

The re-pipelined top has 23,308 scan flops in 8 chains of 2,913 or 2,914. The
south margin holds 4,660 of them, the pipes' input queues and the result output
queues fixed beside their pins, which is 1.6 chains. Global placement may only
move reset registers across to make the margin's share whole, and it found none
that would, so the stitching fell back to one way over the whole die. Every
chain then crossed between margin and spine, most of them twice::

  chains 8 flops 23309 per chain 2913 to 2914 lockups 699 max_hop_um 161.96
  FAIL routed_chain_hops: longest hop 162.1 um, from g_pipe\[3\].u_ingress.entry_q\[1\]\[155\]$_DFFE_PP_
    to g_pipe\[3\].u_south.head_q\[179\]$_DFFE_PP_ on scan_in[134], limit 40 um

Cause
-----

No scan flop can stand between the margin and the spine. The south slices are
about 136 um tall, the channels between them keep no rows, and a register of
either side moved into the side margins would stretch a crossing that the plan
limits. The margin's port registers and the spine's crossing registers must
stay where they are, and no cell may be added for scan alone. At least one hop
of the slices' height is therefore left whenever the margin's count is not a
whole number of chains.

The spine has gaps of its own. Each port strip lies under its slice's request
pins, so the strips of slices 0 and 4 end at x = 107 um and the next scan flop
stands at x = 214 um. At both ends of the spine only the north and south port
strips hold flops, about 48 um apart across it, and the 30 um stripes of the
sweep crossed between them at every stripe.

Fix
---

* The stitching gives the margin one whole chain and starts a second one with
  the 1,746 margin flops left over, which crosses once to a stretch of 1,168
  spine flops between whole spine chains. Every boundary of the spine's chains
  is weighed against both ends of the margin's way, and the crossing joins the
  closest pair, under a pipe's arrival strip.
* The spine's way cuts each end off at its widest gap in x and runs west along
  the south strip, back east along the north strip, through the middle, and
  out and back along the east end's strips, so each end is crossed once.
* The memory test request synchronizer's first stage is no longer swapped to a
  scan flop. As a scan flop it fed the next cell of its chain besides its
  second stage. Its input is the TAP's level, which the TAP holds while the
  chains shift, and the second stage still captures it.

Results
-------

Placed top (make build/kva_top/placed.def, 8 threads), chains traced by
scripts/check_chains.tcl on 6_dplace.odb as the target checks run it.

.. list-table::
   :header-rows: 1

   * - figure
     - before (12 um margin)
     - after (12 um margin)
     - after (24 um margin, 88535e4)
   * - longest hop at stitching, um
     - 162.0
     - 140.8
     - 148.2
   * - longest hop after detailed placement, um
     - 162.1
     - 146.0
     - 148.1
   * - hops over 40 um
     - 27
     - 6
     - 5
   * - chains crossing margin and spine
     - 8
     - 1
     - 1
   * - flops a chain
     - 2,913 to 2,914
     - 2,913 to 2,914
     - 2,913 to 2,914
   * - lockup latches
     - 699
     - 621
     - 619

The five hops left on the 24 um margin are the crossing (148.2 um, chain 1),
the west end of the spine to slice 1's port strip (107.4 um, chain 2), the two
strips at the west end (50.1 um, chain 2) and at the east end (48.1 um,
chain 7), and the east end's strips to the centre (59.8 um, chain 7). With a
12 um margin repair moved one output queue flop of the margin
(g_result[3].u_output.stored[0][98]) 140 um up into the spine during detailed
placement, which made the sixth long hop there. We did not chase it, since
the wider margin no longer shows it.

Tried and set aside
-------------------

* A second whole chain in the margin needs 1,166 more scan flops there, and
  only reset registers may move. None could be moved without stretching a
  crossing.
* A path of registers along the die edge or a channel would need registers
  with no reason to be there, or new cells. The channels keep no rows.
* Lockup latches at the chain ends do not count as flops or shorten a hop.

Not run
-------

The routed top and the crossings check (signoff run with --only crossings)
were not run in this round, so the new crossing entries for the scan inputs
and the reset pin's direct clears, and the synchronizer change, are not yet
shown passing. Their rows stay in signoff/pending. The placed top's setup is
+45.9 ps, from reports/timing_placed.rpt of the 24 um build.
