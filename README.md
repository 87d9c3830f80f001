# Fossano-KVA

Fossano-KVA is the in-network key-value aggregation engine of a datacenter switch. Four
match-action pipes send parameter-server updates (a 48-bit key, an 8-bit job tag and four
INT32 gradient lanes). The top, `kva_top`, hashes each key to one of eight identical hardened
slices, `kva_slice`, and each slice adds the lanes with saturation into a two-way cuckoo table
held in four banks of SRAM, with an eight-entry stash and a four-entry kick queue. The block is
ASAP7 at 851 ps (1.175 GHz) at SS, 0.63 V, 100 C, with 64 SRAMs, and carries full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed slice](runs/img/kva_slice_routed.png)

The routed slice (run slice-route-1): SRAM columns against the back edge, the compare and
accumulate logic between them, and the band ceded to the top's buses along the spine edge at
the bottom.

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size with
scan stitched, and the slice also has its clock tree, routing and GDS. The top is not routed
yet, and no sign-off run has passed. Figures marked ci-build come from the landing check on
a clean checkout (function checks at commit 59d312f, flow at ba74f7b, with no RTL or bench
change between them); the others name their run in runs/runs.rst.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice throughput, one update offered a cycle, fan-in 8, 45% occupancy | at least 850 a kcycle | 884 | ci-build, slice bench `+test=workload` |
| hot-slice throughput at the top | at least 850 a kcycle | 914 | ci-build, top bench `+test=hot_slice` |
| pipe-to-result latency without contention | at most 16 cycles | 14 | ci-build, top bench `+test=latency` |
| mutants caught, slice bench | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | ci-build |
| mutants caught, top bench | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | ci-build |
| slice cells at synthesis | about 36,000 (estimate) | 28,692 | ci-build |
| top cells at synthesis, slices apart | about 28,000 (estimate) | 40,628 | ci-build |
| slice setup slack at placement, SS, ideal clocks | no worse than -43 ps | +45.5 ps | ci-build |
| top setup slack at placement, SS, ideal clocks | no worse than -43 ps | -41.8 ps (open: negative) | ci-build |
| slice utilization, routed | 63% at 1.4:1 | 61.8% at 1.400:1 | slice-route-1 |
| scan chains, slice | 16, within one flop, hops at most 40 um | 644 to 645 flops, longest hop 45.2 um (open) | ci-build |
| scan chains, top | 8, within one flop, hops at most 40 um | 1,535 to 1,536 flops, longest hop 28.9 um | ci-build |
| SLVT share | at most 28% of cells | slice 17.1% routed, top 8.6% placed | ci-build |
| static IR drop at workload, slice | 0.5% | 0.86% under the band, 0.37% elsewhere (open) | trial-ir-groute-1 |
| static IR drop at workload, top | 1.9% | 0.74% | trial-ir-groute-1 |
| top global route | no overflow | 44,506 (open) | trial-ir-groute-1 |
| slice routed setup and hold, every mode, SS and FF | at least 0 | setup +29.5 ps, hold +10.7 ps, 0 router violations | ci-build |
| slice clock skew | at most 60 ps | 25.6 ps (SS), 26.2 ps (FF) | ci-build |
| slice hold buffers | under 7% of cell area | 2.1% | slice-route-1 |
| slice setup and hold at sign-off | at least 0 | +36.4 ps, +10.4 ps | slice-signoff-2 |
| slice sign-off run | SIGNOFF PASS | OPEN: 24 checks passed; IR 0.518% against 0.5%, 36 DRC markers at SRAM pins, 51 ports without a buffer | slice-signoff-2 |
| top clock tree, routing, DRC, LVS, sign-off | as specified | not run yet | |

Closed: the benches of both levels pass their twelve runs each with the figures above, the
mutant bars, the four-state reset check (`make xcheck`), the scan shift simulation through
all 152 chains on the placed netlists (`make scan-sim`), equivalence of the routed slice and
of the synthesized top with the RTL, the early sign-off on both placed layouts, and the
floorplan and scan check. In the slice's sign-off run, coverage reached 100% of lines and
branches and gate simulation, equivalence, crossings, LVS, slack and clocks passed; its
figures are recorded in runs/signoff.csv.

Open, each with its figure in `signoff/pending`: the slice band's IR drop, the SRAM pin
spacing in the slice's GDS, the slice's port buffers, the slice's longest scan hop, the top's
placed slack and the top's global route overflow. Not built yet: the top's clock tree,
routing and GDS, the hand-off views past the trial abstract, flat timing across the levels,
BIST simulation on routed netlists, and a whole sign-off run of the top.

## Building and testing

The landing check, which CI runs, is

    make ci

It runs the function checks of both levels (lock, design, bench, mutants), synthesis, the
layout flow at full size (the slice through routing and GDS, the top through detailed
placement), the early sign-off on each placed layout, the four-state reset check, the scan
shift simulation, the floorplan and scan check, the slack and router gates, and the
equivalence checks (the routed slice, the synthesized top). A miss fails it unless
`signoff/pending` lists it.

`make signoff` builds each level as far as its flow goes today, runs the sign-off command on
both levels and then the project's own checks; the top's run fails until the top is routed.
Other targets: `make synth-kva_slice`, `make place-kva_slice` (and `-kva_top`),
`make final-kva_slice` (the routed slice and its GDS), `make sim-slice`, `make sim-top`,
`make xcheck`, `make scan-sim`, `make ir-kva_slice`, `make groute-kva_top`, `make model` (the
protocol models, outside CI; they need the Debian package `rumur`).

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS`
is signed off. The tools that synthesize, lay out, simulate and check equivalence are named,
with their versions and the step each runs, in [tools/README.rst](tools/README.rst). The ASAP7
kit and its flow platform are read where they are installed and never copied.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbenches of both levels, the four-state reset benches and the SRAM models |
| `model/` | reference model package and the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one a stage, and their make include |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `tests/cases/` | directed cases written for the benches |
| `runs/` | the table of runs, a record of each deciding run, pictures and report excerpts |
| `tools/` | tool-specific make include, synthesis script, equivalence job, versions |
