First sign-off run of the top
=============================

A whole ``signoff run signoff/kva_top.toml`` on the clean build of the second
landing check (commit 73619fa), after the slice's run slice-signoff-3, at 12
jobs. We stopped it after 45 minutes, so it gave no verdict, and the checks it
had not reported by then (routing, parasitics, slack, clocks, power, ir,
electrical, crossings, levels and the rest) are not judged here.

Reported before the stop:

* Passed: size, structure, design, bench, equivalence, coverage, placement,
  rtl, gate simulation (24 of 24, with the slices as RTL), mutants, grid,
  macros.
* Failed, lvs: 209 shorts and one open net, from the 1,485 router violations of
  the top's first pass.
* Failed, drc: 330 markers in 8 rules (M2, M4 to M7 spacing and V4 to V6
  spacing), all between x = 407 and 419 um at the spine's south edge beside
  the channel between slices 5 and 6, where the router's violations lie.

The top stays open until its routing is clean. Excerpt:
``runs/excerpts/top-signoff-1.txt``.
