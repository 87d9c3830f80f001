# Fossano-KVA

Fossano-KVA is the in-network key-value aggregation engine of a datacenter switch. Four
match-action pipes send parameter-server updates (a 48-bit key, an 8-bit job tag and four
INT32 gradient lanes). The top, `kva_top`, hashes each key to one of eight identical hardened
slices, `kva_slice`, and each slice adds the lanes with saturation into a two-way cuckoo table
held in four banks of SRAM, with an eight-entry stash and a four-entry kick queue. The block is
ASAP7 at 851 ps (1.175 GHz) at SS, 0.63 V, 100 C, with 64 SRAMs, and carries full scan, memory
BIST and an IEEE 1149.1 TAP.

![placed slice](runs/img/kva_slice_placed.png)

The placed slice (trial placement, run `trial-place-2`): SRAM columns against the back edge,
logic in the centre, the band ceded to the top along the spine edge at the bottom.

## Status

Figures come from commit FIGURES_COMMIT and the runs named in the table. The design is **not
signed off**: it has been synthesized and placed at full size at both levels; clock trees,
routing, GDS and a whole sign-off run are still to come.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice throughput, one update offered a cycle, 45% occupancy | at least 850 a kcycle | TABLE | slice bench `+test=workload` |
| hot-slice throughput at the top | at least 850 a kcycle | TABLE | top bench `+test=hot_slice` |
| pipe-to-result latency without contention | at most 16 cycles | TABLE | top bench `+test=latency` |
| slice cells at synthesis | about 36,000 (estimate) | TABLE | `trial-synth-1` |
| top cells at synthesis, slices apart | about 28,000 (estimate) | TABLE | `trial-synth-1` |
| slice placed setup slack, SS, ideal clocks | at least -43 ps at placement | TABLE | `trial-place-2` |
| top placed setup slack, SS, ideal clocks | at least -43 ps at placement | TABLE | `trial-place-2` |
| slice utilization, routed estimate | 63% at 1.4:1 | TABLE | `trial-place-2` |
| scan chains | 16 a slice, 8 at the top, within one flop, hops at most 40 um | TABLE | `trial-place-2` |
| SLVT share | at most 28% of cells | TABLE | `trial-place-2` |

Closed and open items are listed in `signoff/pending`, one row each with its figure.

## Building and testing

The landing check, which CI runs, is

    make ci

It runs the function checks of both levels (lock, design, bench, mutants), synthesis and the
layout flow at full size through detailed placement, the early sign-off on each placed layout,
the four-state reset check, the placed-slack gate and the equivalence check of both
synthesized netlists.

Other targets: `make synth-kva_slice`, `make place-kva_slice` (and `-kva_top`),
`make sim-slice`, `make sim-top`, `make xcheck`, `make model` (the protocol models, outside
CI; they need the Debian package `rumur`).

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
