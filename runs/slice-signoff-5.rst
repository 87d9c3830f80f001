Fifth sign-off run of the slice
===============================

A whole ``signoff run signoff/kva_slice.toml`` from the project root of a checkout
of 19dc979 with the locked limits beside it, on the slice of the landing build
ci-build-6 (clean clone of cf978f9). The slice's RTL, constraints and flow
scripts are the same in both commits, and the same as in slice-signoff-4. The
run took 14 minutes 24 seconds with a peak of 6.9 GB, against 34 minutes for
the fourth run.

The run ended ``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, rebuilt,
levels and faults were not applicable. The lock check passed. This run is the
one that the top's levels check reads, since it stands in the same build as
the top's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-4
     - slice-signoff-5
   * - verdict
     - PASS
     - PASS
   * - cells at synthesis
     - 31,745
     - 31,745
   * - die area
     - 25,822 um2
     - 25,822 um2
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
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The command's notes are those of the fourth run: the DRC ran on 56 of the
die's 280 windows, and 32,800 markers in 11 rules that stock blocks break too
were not judged; LVS traced the metal to the cells' pins without a device
deck; paths through the SRAMs rest on their typical-only views and are
estimates.

Excerpt: ``runs/excerpts/slice-signoff-5.txt``.
