Function checks of the top with the new bench cases
===================================================

``signoff run signoff/kva_top.toml --only lock,design,bench,coverage,mutants -j 4``
from a clean checkout of 7d0b17c in a build folder of its own: the RTL of
86b2bfd with the top bench's two new cases, the slice seed write beside
another pipe's configuration request at the end of the config run and
MBIST_STATUS captured while ``rst_n`` clears done at the end of the mbist run
(design review, rows V2 and S4). These are the checks that the landing check
runs on the top. It ran beside top-signoff-8 and took 46 minutes, 28 of them
to build and run the bench. Its output is in excerpts/top-function-1.txt.

The run ended ``SIGNOFF PARTIAL`` with the five checks passing:

.. list-table::
   :header-rows: 1

   * - check
     - ci-build-9 (c3e65a1)
     - top-function-1 (7d0b17c)
   * - bench
     - 16 of 16
     - 16 of 16
   * - line and branch coverage
     - 99.48% and 99.64%
     - 99.48% and 99.65%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The same five mutants survive as before (7, 15 and 19 of all, 103 and 104 of
control: an empty flag of a request arbiter, the SRAM bypass registers' fold
and test-mode capture, and a key SRAM's chip enable), none of them in the
units that the mends changed. The bench's own failing runs on the RTL before
the mend are in the bench commit's message (6da0f3e): the config run hung in
35 of its 64 seed write rounds, and the mbist run read done 1 with cleared
flags at 6 of its 12 captures.
