Closure of the re-pipelined top
===============================

The landing build of 46936e4 (ci-build-5) left the top with 509 router
violations, all in one window of the south margin, so extraction refused it,
and with setup at -104.7 ps when extracted with its faults kept. These runs
took the top to a clean route and an extracted layout, and then burned its
setup down by class. Each ran the top's flow at 8 threads on the routed slice
of ci-build-5 (the slice's layout and views come out bit for bit the same from
these commits). Slack is at SS in func with the 5% derates and 25 ps of setup
uncertainty; the mbist and tap modes read the same.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - change
     - global route overflow
     - router violations
     - routed setup WNS ps (ends)
     - hold WNS ps SS / FF
     - hold buffers
     - SLVT
   * - a
     - 0b859fe
     - SELECT_SEED fix, the top synthesized with the slice's timing view, repair of setup and hold on global routes
     - 961
     - 226 (stopped after the first route)
     - not extracted
     - not extracted
     - 7.16% at global route
     - 18.0%
   * - c
     - 59d07d2
     - pins over 598 um instead of 392 um, repair of setup only on global routes, ECO stage of three rounds
     - 93
     - 0
     - -30.5 (304)
     - +17.8 / +3.3
     - 5.34%
     - 26.6%
   * - d
     - 3848c7f on c's routed layout
     - ECO stage of eight rounds that keeps every gain
     - 93
     - 0
     - -21.0 (188)
     - +17.7 / +3.3
     - 5.45%
     - 26.6%
   * - f
     - d820955
     - capture queues' pipe tags from registers of their own (ac67f99)
     - 263
     - 0
     - +9.7 (0)
     - +19.0 / +5.2
     - 4.24%
     - 18.6%
   * - e
     - 811c973
     - queue entries as registers of their own (3082b5e), tree allowed 60 ps of useful skew
     - 76
     - 0
     - -20.1 (14)
     - +13.3 / +5.1
     - 4.23%
     - 18.0%

Synthesis without the slice's view
----------------------------------

The make file looked for the slice's slow view when make started, so the
landing check, which starts from nothing, synthesized the top with the slices
as black boxes and no timing at their pins, while a build on a laid-out slice
read the view. The top is now always synthesized against the view
(5131fe1). Run a used it and still left 226 violations in the same window as
ci-build-5, so the view was not their cause.

Router violations at the middle channel's mouth
-----------------------------------------------

All of run a's markers lay at x 381 to 384 um, y 2 to 25 um, and global
routing overflowed 389 times in that 25 um square. The cells there were pipe
1's output queue (entries, head register and their multiplexers), which stand
beside their result pins, next to pipe 2's input registers, at the mouth of
the channel between slices 5 and 6: the margin was 69% full there against
about 40% elsewhere. We routed the placed top globally at the flow's layer
adjustment with the pins spread over three widths:

.. list-table::
   :header-rows: 1

   * - pin span
     - overflow at the mouth
     - overflow in all
     - placed WNS ps
   * - 392 um, under the two middle slices
     - 574
     - 576
     - +64.1
   * - 493 um
     - 290
     - 290
     - +51.0
   * - 598 um, from the middle of the west south slice to the middle of the east one
     - 0
     - 30
     - +42.8

The 598 um span went into the floorplan (59d07d2), and the top has routed
with no violation in every run since (c, e).

Repair on global routes
-----------------------

In run a the repair on global routes took setup from -219.6 to -178.8 ps, but
added 30,000 cells and took hold buffers to 7.16% of cell area. In run c,
with setup repair only, it took setup from -188.3 ps (1,867 ends) to -48.9 ps
(381 ends). Most of the added cells are the repair's buffers for 7,890 long
wires and for 19,515 nets over the slices whose edges it sharpens, 29,746 in
run c; SLVT rose to 27.4% there, so the ECO stage picks no SLVT cell once the
share is over 25%.

ECO on the routed layout
------------------------

The ECO stage (flow/route_eco.tcl) repairs setup and hold on the extracted
layout in rounds that route and extract again and are undone where they
lose. On run c's layout three rounds took setup from -50.1 to -30.5 ps and
hold from -45.2 / -51.3 ps to +17.8 / +3.3 ps; eight rounds (run d) reached
-21.0 ps by round four and held there. The stage's first report had read
estimated wires, since the timer takes extracted parasitics only through
SPEF; it now writes and reads them.

What is left
------------

After run d every failing path lost 80 to 160 ps to skew between its
launching and capturing registers, on top of its logic and wires: the result
send registers behind the capture counts, arbiters and crossbar select
(-21.0 ps), the long crossings to the port strips, whose repeaters still took
1.2 to 1.5 ns a millimetre against 0.33 for good wires, the pipes' input
registers, behind up to eight hold buffers that an earlier hold repair put on
their inputs, and the ingress entries behind the slice select hash. The tree
builder declined the 60 ps of useful skew in run e ("hold at a clock gate or a
port is not checked or cannot be mended"), so run e's tree is as before.

In run e the entries of the capture and strip queues are registers of their
own (the sign-off's RTL reader had taken the arrays for memories), and only
the ingress entries miss: 14 ends, -20.1 ps, on the select hash from the
arrival head and the pipe's seed copy (logic 430 to 630 ps). The capture
queues' pipe tags from registers of their own (ac67f99) remove the count and
read multiplexers from the result arbiters' paths.

Run f (tree of d820955) met setup and hold in every mode at both corners:
placed +38.1 ps, +4.9 ps after the tree's repair, -54.6 ps (175 ends) after
the repair on global routes, no router violation after a first route of
240 s, -56.8 ps and hold -18.9 / -26.1 ps before the ECO, and after four ECO
rounds +3.1 ps, then +9.7 ps once two late nets that went round were routed
again. Cells 116,636, hold buffers 4.24% of cell area, SLVT 18.6%, register
clock skew in the top 321 ps at SS with the slices' pins counted (the slices'
registers stand their view's insertion behind them). The whole top flow took
28 minutes from synthesis. The chains are 8 of 2,915 to 2,916 flops with a
longest hop of 145.3 um at stitching. Excerpt in excerpts/top-close-1.txt.

