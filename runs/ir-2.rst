Grid and bump study for the top's drop
======================================

The sign-off read 2.60% on VDD and 2.59% on VSS at the slices on top-close-3 b
(top-signoff-6), against the top's share of 1.9%. We studied where that drop
falls and what moves it, on a copy of the sign-off's own drop analysis (its
generated scripts for VDD and VSS, with the same resistances, powers and
sources) run in the open tool on the sign-off's copy of that layout. For each
variant the signal wires and the supply wires were removed and the grid was
made again by the open tool's grid generator from the commands of
flow/pdn_top.tcl with the variant's change. Nothing here was taken through the
flow, DRC or a whole sign-off run, except where the last section says so.

Method check
------------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD mV (%)
     - VSS mV (%)
   * - sign-off, top-signoff-6
     - 18.22 (2.60)
     - 18.10 (2.59)
   * - the same grid made again
     - 18.18 (2.60), g_slice[6]
     - 18.10 (2.59), g_slice[0]

The sign-off layout has eight more M7 straps a net in the channels, which the
router's own grid step adds and the open tool's does not. The figures agree
without them.

Where the drop falls
--------------------

The analysis gives each slice one node, tied to the middles of its 21 M6 supply
pins, so each slice's 124 mA enters the top's grid along one vertical line at
the slice's middle. The supply network was written out as a SPICE deck and
solved apart, which matched the analysis within 0.01 mV. Of the 18 mV, about
10 mV is M8 carrying current sideways from the bump columns, which stood 18 to
28 um from the slices' middles, since M8 is the only horizontal layer above the
slices. About 2.7 mV falls in M6 from the pin's middle to the nearest strap,
1 mV in the V6 cuts and 2.5 mV in the M7 run to M8. Halving one layer's
resistance at a time lowers the worst node by 3.9 mV for M8, 3.3 for M6, 1.4
for M9 and 1.0 for M7.

Variants
--------

M8 is ``-width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0`` and M7
``-width 0.544 -spacing 0.48 -pitch 10.618 -offset 9.577`` unless the row says
otherwise. Bumps start at (30, 40) unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - VDD mV (%)
     - VSS mV (%)
   * - A to D
     - M8 ``-width 1.6 -spacing 1.0 -pitch 5.4`` over the pin rows, four phases
     - 18.6 to 19.4 (2.66 to 2.77)
     - 18.9 to 19.6 (2.70 to 2.80)
   * - slice straps
     - two more M7 pairs at each slice's middle, in the slices' macro grid
     - 17.4 (2.48)
     - 16.9 (2.42)
   * - E
     - M7 pairs at a spacing of 0.072 um, so each strap is 0.308 um from the middle
     - 14.88 (2.13)
     - 15.54 (2.22)
   * - H1
     - M7 ``-spacing 0.072 -pitch 11.208 -offset 4.471``, a pair on each channel's centre too
     - 14.84 (2.12)
     - 14.58 (2.08)
   * - H4
     - M7 ``-spacing 0.072 -pitch 12.609 -offset 4.471``, and two more pairs at each slice's middle
     - 13.80 (1.97)
     - 13.30 (1.90)
   * - bumps (9.35, 40)
     - today's grid, the bump array moved so that a column stands within 2.6 um of every slice's middle
     - 14.1 (2.02)
     - not run
   * - bumps (9.35, 16.665)
     - as above, with the rows moved so that both rails have a bump 25 um from each slice's middle
     - 14.8 (2.11)
     - 16.5 (2.35)

- M8 on the pins' pitch is worse in every phase: the narrower straps lose more
  in the sideways run than the shorter M7 runs gain.
- Most of E's gain comes from the analysis merging M6 nodes closer than
  0.32 um, so with straps 0.308 um from the middle that piece of pin counts as
  nothing. Any spacing of 0.096 um or more loses it. E also left 306 places
  where no via joined M6 to M7 at the channels' edges, which H1's pitch cures.
- The 0.072 um and 0.17 um gaps between M7 straps and their via arrays were not
  checked against the DRC deck, and about 4.5 um of M7 at each slice's middle
  would be closed to signals.

What we took
------------

The bump array now starts at (9.35, 40) um (aca50ed). It changes no layout,
only the sign-off's sources and the flow's own analysis, and gave the largest
single gain. The grid is unchanged. On ci-build-9's layout, the copy of the
analysis with each slice at its own run's 86.9 mW read 14.2 mV (2.03%) on VDD
at g_slice[6], so the share is still missed by 0.9 mV.

The whole sign-off run on that layout (top-signoff-7) read 1.28% on VDD and
1.15% on VSS, at top cells. That figure does not stand: the run's build folder
held no whole run of the slice, so the sign-off counted each slice at 0 W.

The next change to try is H4's M7 pattern together with the moved bumps,
after its gaps are checked against the DRC deck and the top is routed with it. Drawing each
slice supply pin in the abstract as several abutting pieces would make the
analysis draw the slice's current at several points a pin (about 7 mV on
today's grid by the solve of the written deck, not by the analysis), but it
changes how the sign-off models the slice rather than the design, so we did not
take it.
