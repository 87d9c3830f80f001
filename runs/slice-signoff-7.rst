Seventh sign-off run of the slice
=================================

A whole ``signoff run signoff/kva_slice.toml -j 4`` from the project root of a
checkout of 86b2bfd with the locked limits beside it, on the slice of top-fix-1,
which is the slice of ci-build-9 rebuilt in a new build folder (its RTL did not
change). It ran in that folder ahead of the top's run, so that the top's power
and drop count each slice at its own power. It took 34 minutes, beside the
top's flow for its first half.

The run ended ``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, rebuilt,
levels and faults were not applicable. Its figures match slice-signoff-6: 31,745
cells at synthesis, 25,822 um2 of die, 884 updates a kcycle in the slice bench's
workload, 86.856 mW, setup slack +40.3 ps and hold slack +11.0 ps. The record
check passed 21 of 21 against runs/signoff.csv. The whole output is in
excerpts/slice-signoff-7.txt.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kva_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
