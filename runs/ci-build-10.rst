Landing check on a clean clone of 22464e9
=========================================

``.ci/run`` on a fresh clone of 22464e9 (the flow of top-fix-3), with an empty
HOME and a build folder of its own, from 21:13 to 21:57 UTC: exit 0 in about
45 minutes, with nothing else running. It rebuilt both levels from the
committed files, and the top came out as top-fix-3 (worst routed slack
2.67 ps, 0 router violations); the slice's worst routed slack was 11.74 ps.
Every check of the landing check passed, but the top's scan hop, which is
listed (145.2 um): the function checks of both levels (top bench 16 of 16,
coverage and mutants), the early sign-offs, the four-state check, the scan,
TAP and memory test simulations with their bad inputs failing, the floorplan,
slack and routed gates, equivalence of both routed netlists and the target
checks.
