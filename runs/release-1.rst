Release runs
============

The release bars of the sign-off command were run on the slice only.

- Slice: ``signoff run signoff/kva_slice.toml --release`` from a checkout of
  4f12b17 with the locked limits beside it, on the slice of ci-build-6 (the same
  layout as slice-signoff-5), on 2026-12-25 from 13:03 UTC. It took 22 minutes
  14 seconds with a peak of 6.2 GB beside a landing check, and ended
  ``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, rebuilt, levels and
  faults were not applicable.
- Top: not run. A release run needs the whole run, which on this machine took
  longer than the three hours that top-signoff-5 ran before it was stopped, and
  it cannot pass while the top's electrical and IR items and its scan hop are
  open.

Release 1.0 is therefore not made: the block is not signed off, and its best
routed database is the top of top-close-2 run b with the slice of ci-build-6.

Excerpt: ``runs/excerpts/slice-release-1.txt``.
