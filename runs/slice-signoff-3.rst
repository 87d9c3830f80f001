Third sign-off run of the slice
===============================

A whole ``signoff run signoff/kva_slice.toml --record`` on the clean build of
the second landing check (commit 73619fa, RTL frozen at 80e4fea). It took 27
minutes at 6 jobs and wrote ``runs/signoff.csv``, whose figures later runs are
held to.

The run ended ``SIGNOFF OPEN``: 26 checks passed, and gate simulation is open
with its row in ``signoff/pending``. The four misses of the second run (IR drop
under the band, SRAM pin spacing in the GDS, ports without a buffer, the scan
hop) are closed.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-2
     - slice-signoff-3
   * - cells at synthesis
     - 28,684
     - 31,745
   * - die area
     - 25,210 um2
     - 25,822 um2
   * - setup slack
     - +36.4 ps
     - +40.3 ps
   * - hold slack
     - +10.4 ps
     - +11.0 ps
   * - clock skew
     - 40.9 ps
     - 42.1 ps
   * - utilization
     - 62.5%
     - 62.0%
   * - power on the workload
     - 85.9 mW
     - 86.9 mW
   * - IR drop, VDD
     - 0.518%
     - 0.382%
   * - DRC markers judged
     - 36 (M4.S.2)
     - 0
   * - ports without a buffer
     - 51
     - 0

Open: the routed netlist fails both reset runs of the bench in gate simulation,
from every start state, with results that match no update after the reset that
follows the run's test-mode entry. The RTL passes the same runs. The failure
was first seen after the reset run gained its test-mode entry and the SRAM
wrappers their scan bypass, and the flow scripts of the previous commit fail
the same way on this RTL. Its cause is not found yet.

The lock check reads the locked limits beside the project and was not
applicable in this clone, which has none beside it. The DRC ran on 56 of the
die's 280 windows, and 32,800 markers in 11 rules that stock blocks break too
were not judged.

Excerpt: ``runs/excerpts/slice-signoff-3.txt``.
