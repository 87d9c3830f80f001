Seventh sign-off run of the top
===============================

A whole ``signoff run signoff/kva_top.toml -j 4`` from the project root of a
checkout of aca50ed (the bump array moved over the slices' middles) with the
locked limits beside it, on the build folder of the landing check ci-build-9
(c3e65a1, the top that meets setup and hold). A first start at 22:03 UTC was
stopped after 28 minutes by the out-of-memory killer, when drop analyses of
the grid study ran beside it, and the run was started again at 22:35 with
nothing heavy beside it. Selected lines are in excerpts/top-signoff-7.txt.

The run had a fault of our own making. Its build folder held no whole run of
the slice (the landing check does not run one), so the sign-off counted each
slice at 0 W, in place of its own run's power. The slice's whole run
(slice-signoff-6) was then made in the same folder and ended ``SIGNOFF PASS``,
too late for this run (excerpts/slice-signoff-6.txt). Power and ir of this run do not stand, and the ir
check's verdict comes from that.

Passed (22, checks as they reported): lock, size, structure, design, equiv (6
of 6), bench (16 of 16), rtl (7 of 7), coverage, crossings (12 of 12), gatesim
(24 of 24), placement, lvs (7 of 7), grid, mutants, macros, parasitics, slack
(84 of 84, every mode at SS, TT and FF), corners (17 of 17), drc (3 of 3) and,
counted without the slices' power, power. Frozen, rebuilt and antenna were not
applicable.

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 7717 s
         fail slew/func/SS: 191 pins over; worst g_slice[3].u_capture.land_q[61]$_DFF_P_/SE 0.3661 ns (at most 0.32), load_slew26837/A 0.3631 ns
         fail slew/func/TT: 12 pins over; worst rebuffer1890/A 0.3542 ns (at most 0.32)
         fail slew/func/FF: 11 pins over; worst rebuffer1890/A 0.3515 ns (at most 0.32)
         ... the same in mbist, tap and shift ...
   FAIL  ir           2 of 3 items passed, 8654 s
         fail pending/*: nothing fails under the pending row kva_top:ir: remove the row

Electrical
----------

With the router's crosstalk buffering left out (top-close-4), 191 pins miss the
slew limit at SS, against 3 on top-close-3 b. 167 of them are scan-enable pins
of scan flops, on nets of 15 to 19 loads along the spine, and the rest end long
channel nets. At the worst pins the router's timer reads 154 to 226 ps from the
same parasitics, up to 2.3 times less than the sign-off, so the slew aim of
186 ps did not hold them. Listed as ``kva_top:electrical`` with the next fix.

Drop
----

The drop items passed at 1.28% on VDD and 1.15% on VSS, at top cells, because
the slices drew nothing. A copy of the sign-off's analysis with each slice at
its own run's 86.9 mW read 2.03% on VDD at g_slice[6] on the same layout and
sources (runs/ir-2.rst), so the row ``kva_top:ir`` stays with that figure.

Not reported
------------

At the time of this record the run was still in clocks, sdc, constrained,
exceptions, levels, goals and record, and no report.json was written. The
landing check's early sign-off passes sdc, constrained and exceptions on the
placed top.
