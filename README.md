# Fossano-KVA

Fossano-KVA is the in-network key-value aggregation engine of a datacenter switch. Four
match-action pipes send parameter-server updates (a 48-bit key, an 8-bit job tag and four
INT32 gradient lanes). The top, `kva_top`, hashes each key to one of eight identical hardened
slices, `kva_slice`, and each slice adds the lanes with saturation into a two-way cuckoo table
held in four banks of SRAM, with an eight-entry stash and a four-entry kick queue. The block is
ASAP7 at 851 ps (1.175 GHz) at SS, 0.63 V, 100 C, with 64 SRAMs, and carries full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed top](runs/img/kva_top_routed.png)

The routed top (top-close-1, run f, the tree of d820955): two rows of four slices along a 66 um
spine, the pipe and result buses crossing the south slices on M7 from their pins, which spread
from the middle of the west south slice to the middle of the east one, and the centre box of
arbiters and capture queues at the middle of the spine. Other pictures are in runs/img/.

## Status

The design is **not signed off**. The slice is: its whole sign-off run beside the locked limits
ended `SIGNOFF PASS` (slice-signoff-4), and its layout is unchanged since. The top was
re-pipelined after RTL freeze, because the first routed top missed setup by 282 ps on round trips
across the spine (doc/plan.rst, Crossings of the top; reviewed before the RTL,
doc/design_review.rst, T1 to T5). It now routes with no router violation and, in top-close-1
run f, meets setup and hold in every mode at SS and FF after a scripted ECO stage on the
extracted layout (runs/top-close-1.rst). Its whole sign-off has not reached a verdict: two runs
were stopped for memory (runs/top-signoff-3.rst), and every check that reported on run f's
layout passed. Figures marked ci-build-6 come from the landing check on a clean checkout of
commit cf978f9 (runs/ci-build-6.rst); it passed in 32 minutes, and its top came out the same as run f, figure for figure. The later commits change only documents, run records and the open-items list (the row that held the top's routed timing open until a landing build reproduced it is gone). Other runs are named in runs/runs.rst.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice-signoff-4 |
| top sign-off | SIGNOFF PASS | no verdict: lock, size, structure, design, equiv, rtl and placement pass on run f; lvs, crossings, grid and the gate simulation (with the bench's scan exit fix) pass on run c | top-signoff-3, top-signoff-4 |
| slice throughput, one update offered a cycle, fan-in 8, 45% occupancy | at least 850 a kcycle | 884 | ci-build-6, slice bench `+test=workload` |
| hot-slice throughput at the top | at least 850 a kcycle | 907 | ci-build-6, top bench `+test=hot_slice` |
| pipe-to-result latency without contention | at most 16 cycles | 16 | ci-build-6, top bench `+test=latency` |
| line and branch coverage | at least 90% | slice 100% and 100%, top 99.48% and 99.65% | ci-build-6 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 27 and 19, top 28 and 18 | ci-build-6 |
| top cells at synthesis, slices apart | planned 56,000, at most 1.5 times | 65,961 | ci-build-6 |
| top setup slack at placement, SS | no worse than -43 ps | +38.1 ps | ci-build-6 |
| slice routed setup and hold, every mode, SS and FF | at least 0 | setup +36.7 ps, hold +11.7 ps, 0 router violations | ci-build-6 |
| top routing | no router violation | 0 | ci-build-6 |
| top routed setup and hold, every mode, SS and FF | at least 0 | setup +9.7 ps, hold +19.0 ps at SS and +5.2 ps at FF | ci-build-6 |
| flat timing across both levels | at least 0 | setup -18.8 ps at SS and hold -9.3 ps at FF at the top's ports, against the mean arrival of all registers (open) | top-close-1 run f |
| slice clock skew | at most 60 ps | 42.1 ps | slice-signoff-4 |
| clock skew across levels, flat | at most 120 ps | 109.8 ps (SS), 61.2 ps (FF) | top-close-1 run f |
| hold buffers | under 7% of cell area | slice 2.60%, top 4.60% | ci-build-6 |
| SLVT share | at most 28% of cells | slice 13.8%, top 18.6% | ci-build-6 |
| scan chains, slice | 16, within one flop, hops at most 40 um | 656 to 657 flops, longest hop 26.9 um | ci-build-6 |
| scan chains, top | 8, within one flop, hops at most 40 um | 2,915 to 2,916 flops, every scan flop on a chain, longest hop 145.3 um (open) | ci-build-6 |
| top channels and margins | channels at most 12 um | channels 11.61 um, margins 11.88 um, south margin 23.76 um (the plan's 24 um) | top-close-1 run f |
| static IR drop at workload | slice 0.5%, top's share 1.9% | slice 0.382%, top 1.702% | slice-signoff-4, top-close-1 run f |
| slice power on the workload | none set | 86.9 mW | slice-signoff-4 |

Closed: the slice's sign-off; the slice bench, coverage and mutant bars; the top bench's runs
with the review cases C1 to C9 and T1 to T5, with coverage and the mutant bars
(runs/topbench-1.rst, runs/mutants-top-3.rst); the top's routing, routed timing in every mode
and its own IR drop (runs/top-close-1.rst); the four-state reset check (`make xcheck`); the scan
shift and capture simulation on the placed and routed netlists (`make scan-sim`,
`make scan-sim-routed`, each with a broken chain and a flop fed by an SRAM output that must
fail); the TAP simulation of the routed top through every instruction and test mode
(`make tap-sim-routed`, with a wrong instruction code that must fail); the memory test
simulation on the routed netlists of both levels (`make bist-sim`, a stuck bit named); the
slice's equivalence; the early sign-off on both placed layouts; the floorplan and target
checks; the hand-off target (`make handoff`, integration notes in doc/integration.rst).

Open, each with its figure in `signoff/pending`: the top's scan hop (the south margin holds 1.6
chains of port-queue flops, so one chain crosses a south slice, runs/top-scan-3.rst); flat
timing at the top's ports against the mean arrival of both levels' registers; the project's
equivalence check of the routed top, which gets no answer once the repairs have rebuilt logic
(the sign-off's own equiv and rtl checks pass on it); the top's whole sign-off; release 1.0,
which waits for it. The hand-off's SPEF is one file a level, since the kit has one set of
extraction rules.

## RTL freeze

The RTL froze at commit 80e4fea (24 December), with LANES = 4. The top was re-pipelined after
freeze (b2361d8 and b3f29ee), with the first routed top's timing reports and the design review
as its reason; the slice is unchanged. The slice outline that the
flow derives from it for 63% routed utilization at 1.4:1 is 190.134 x 135.810 um, 25,822
um2. From here an RTL change needs a reason from a report, a review or a failing test, and the
landing check runs coverage at both levels.

## Building and testing

The landing check, which CI runs, is

    make ci

It runs the function checks of both levels (lock, design, bench, coverage, mutants),
synthesis, the layout flow at full size at both levels through detailed routing (with up to
four further router passes on the saved route at the top), fill and GDS, the early sign-off
on each placed layout, then the four-state reset check, the scan shift and capture simulation
on the placed and the routed netlists (with a broken chain and an unknown capture that must
fail), the TAP simulation of the routed top (with a wrong instruction code that must fail), the
floorplan and scan check, the placed slack gate, the routed
gate (an unrouted net, a router violation, a layout that extraction refuses or negative
routed slack), the equivalence checks of both levels' routed netlists, the memory
test simulation on the routed netlists and the project's own target checks. A miss fails it
unless `signoff/pending` lists it. The function checks run beside the flow, and each level's
early sign-off as soon as it is placed. On this machine it took 32 minutes (ci-build-6).

`make signoff` builds both levels, runs the sign-off command on the slice and then on the top,
and then the project's own checks with flat timing. Other targets: `make synth-kva_slice`,
`make place-kva_slice`, `make final-kva_slice` (and `-kva_top`), `make views-kva_slice`,
`make views-kva_top` (the top's LEF, constraints and one Liberty view a corner),
`make sim-slice`, `make sim-top`, `make xcheck`, `make scan-sim`, `make scan-sim-routed`,
`make tap-sim-routed`, `make bist-sim`, `make check-targets` and `make check-targets-selftest`, `make flat-timing`
and `make flat-selftest`, `make activity-kva_slice` and `make activity-kva_top` (switching
activity of each level's workload on its routed netlist), `make ir-kva_slice` and
`make ir-kva_top` (static drop of each routed level against its share),
`make groute-kva_top`, `make handoff` (each level's hand-off folder with a manifest, see doc/integration.rst), `make model` (the protocol models, outside CI; they need the Debian
package `rumur`).

The project's own checks cover what the sign-off command does not measure. Each prints its
figure and limit, and each was seen to fail on a bad input (`make check-targets-selftest`,
`make flat-selftest`, a broken chain and a flop fed by an SRAM output for the scan
simulation, a wrong instruction code for the TAP simulation, a stuck SRAM bit for the
memory test simulation).

| check | what it measures |
| --- | --- |
| `check-slvt-LEVEL` | SLVT cells at most 28% of cells |
| `check-hold-LEVEL` | hold buffers under 7% of cell area, from the flow's list of the buffers it added for hold |
| `check-skew-kva_slice` | clock skew in the slice at most 60 ps over every register, latch and SRAM clock pin, every mode at SS and FF |
| `check-chains-LEVEL` | the routed chains: count, cover, balance within one flop, hops at most 40 um, lockup latches |
| `check-outline-LEVEL` | slice utilization and aspect; the top's channels and margins at most 12 um, its south margin at most 24 um |
| `check-pins-LEVEL` | every pin on its edge |
| `check-band-kva_slice` | no slice signal on M6 in the ceded band, and the abstract leaves the band open |
| `flat-timing` | both levels' final netlists and parasitics linked flat, every mode at SS and FF, and skew across the levels at most 120 ps |

The TAP is not on the scan chains. Its MODE register drives `test_mode`, so a scanned MODE bit
would take chain data on the first shift edge and switch the clocks back in mid-shift. It stays
on `tck` and is tested through its own access: `make tap-sim-routed` takes the routed top
through every instruction code, the length of every register, each MODE value and the entry and
exit of the memory test and of scan mode, with the reset that must follow scan
(runs/prodtest-1.rst).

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
