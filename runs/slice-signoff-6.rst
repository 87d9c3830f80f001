Sixth sign-off run of the slice
===============================

A whole ``signoff run signoff/kva_slice.toml -j 2`` from the project root of a
checkout of aca50ed with the locked limits beside it, on the slice of the
landing build ci-build-9 (clean clone of c3e65a1), in the same build folder as
the top of top-signoff-7. It was run there because that folder held no run of
the slice, and the top's power and drop then counted each slice at 0 W. It ran
beside the end of top-signoff-7 and took 57 minutes with a peak of 7.5 GB.

The run ended ``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, rebuilt,
levels and faults were not applicable. Its figures match slice-signoff-5: 31,745
cells at synthesis, 25,822 um2 of die, 884 updates a kcycle in the slice bench's
workload, 86.856 mW, setup slack +40.3 ps and hold slack +11.0 ps. The record
check passed 21 of 21 against runs/signoff.csv.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kva_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
