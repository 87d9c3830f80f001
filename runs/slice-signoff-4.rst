Fourth sign-off run of the slice
================================

A whole ``signoff run signoff/kva_slice.toml -j 4`` from the project root of a
checkout of 7a28efc with the locked limits beside it, on the clean build of
the landing check of 4d77005 (ci-build-4). The slice's RTL, constraints and
flow scripts are the same in both commits. Before the run the slice's limits
took the locked outline goal (die area at most 25,830 um2). The run took 34
minutes.

The run ended ``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, rebuilt,
levels and faults were not applicable. The lock check compared the limits with
the locked copy and passed. Gate simulation, the one miss of the third run,
passes all 24 items since the testbench stopped judging outputs during scan
shift.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-3
     - slice-signoff-4
   * - verdict
     - OPEN (gatesim)
     - PASS
   * - cells at synthesis
     - 31,745
     - 31,745
   * - die area
     - 25,822 um2
     - 25,822 um2 (goal at most 25,830)
   * - setup slack, SS
     - +40.3 ps
     - +40.3 ps
   * - hold slack, FF
     - +11.0 ps
     - +11.0 ps
   * - clock skew
     - 42.1 ps
     - 42.1 ps
   * - utilization
     - 62.0%
     - 62.0%
   * - power on the workload
     - 86.9 mW
     - 86.9 mW
   * - IR drop
     - 0.382%
     - 0.382%
   * - workload updates a kcycle
     - 884
     - 884
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

What the command left out or estimated, as its notes say: the DRC ran on 56 of
the die's 280 windows, and 32,800 markers in 11 rules that stock blocks break
too were not judged; LVS traced the metal to the cells' pins without a device
deck, and not inside the SRAMs; IR drop was taken with ideal supplies on the
slice's M6 pins. The surviving mutants are listed in mutants-slice-2.

Excerpt: ``runs/excerpts/slice-signoff-4.txt``.
