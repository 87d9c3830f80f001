# Fossano-KVA

Fossano-KVA is the in-network key-value aggregation engine of a datacenter switch. Four
match-action pipes send parameter-server updates (a 48-bit key, an 8-bit job tag and four
INT32 gradient lanes). The top, `kva_top`, hashes each key to one of eight identical hardened
slices, `kva_slice`, and each slice adds the lanes with saturation into a two-way cuckoo table
held in four banks of SRAM, with an eight-entry stash and a four-entry kick queue. The block is
ASAP7 at 851 ps (1.175 GHz) at SS, 0.63 V, 100 C, with 64 SRAMs, and carries full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed top](runs/img/kva_top_routed.png)

The routed top (top-close-2, run b, the tree of 7044702): two rows of four slices along a 66 um
spine, the pipe and result buses crossing the south slices on M7 from their pins, which spread
from the middle of the west south slice to the middle of the east one, and the centre box of
arbiters and capture queues at the middle of the spine. Other pictures are in runs/img/.

## Status

The design is **not signed off**. The slice is: its whole sign-off run beside the locked limits
ended `SIGNOFF PASS` (slice-signoff-5, on the slice of ci-build-6). The top's whole run on the
layout of top-close-2 run b reached 22 of its checks before it was stopped for the landing
check's memory (top-signoff-5): 20 passed, among them lvs, drc, crossings, gate simulation and
slack in every mode and corner, and two failed. Electrical misses the slew limit at one pin by
22 ps, at the end of a 152 um wire that the flow's extraction reads well inside it, and ir reads
4.63% at the nodes that carry the slices' current against the top's 1.9% share, where the
project's own analysis of the same layout reads 1.650%. Both are listed with their figures, as
is the top's scan hop of 145.3 um against 40 um, the one target check of the project's own that
fails.

The top was re-pipelined after RTL freeze, because the first routed top missed setup by 282 ps
on round trips across the spine (doc/plan.rst, Crossings of the top; reviewed before the RTL,
doc/design_review.rst, T1 to T5). It routes with no router violation and meets setup and hold in
every mode at SS and FF after a scripted ECO stage on the extracted layout (runs/top-close-1.rst).
That ECO also times the top's ports with the margin that flat timing across both levels needs,
so flat timing now passes too (runs/top-close-2.rst).

Figures marked ci-build-6 come from the landing check on a clean checkout of commit cf978f9
(runs/ci-build-6.rst). Those marked top-close-2 b come from the top of 7044702, whose stages up
to the mended route are ci-build-6's and whose ECO and finish were run by the flow's scripts
(runs/top-close-2.rst). The landing check of db42d27 (ci-build-7) rebuilt both levels from a
clean checkout and passed in 48 minutes, and its top came out bit for bit as run b. The later
commits change the top bench (checked apart by its function sign-off) and documents. Other
runs are named in runs/runs.rst.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice-signoff-5 |
| top sign-off | SIGNOFF PASS | stopped after 22 checks: 20 pass, electrical (slew 342 ps against 320 ps at one pin) and ir (4.63% against 1.9%) fail, 7 did not report | top-signoff-5 |
| slice throughput, one update offered a cycle, fan-in 8, 45% occupancy | at least 850 a kcycle | 884 | ci-build-6, slice bench `+test=workload` |
| hot-slice throughput at the top | at least 850 a kcycle | 907 | ci-build-6, top bench `+test=hot_slice` |
| pipe-to-result latency without contention | at most 16 cycles | 16 | ci-build-6, top bench `+test=latency` |
| line and branch coverage | at least 90% | slice 100% and 100%, top 99.48% and 99.65% | ci-build-6 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 27 and 19, top 28 and 18 | ci-build-6 |
| top cells at synthesis, slices apart | planned 56,000, at most 1.5 times | 65,961 | ci-build-6 |
| top setup slack at placement, SS | no worse than -43 ps | +38.1 ps | ci-build-6 |
| slice routed setup and hold, every mode, SS and FF | at least 0 | setup +36.2 ps (mbist), hold +11.7 ps, 0 router violations | ci-build-6 |
| top routing | no router violation | 0 | top-close-2 b |
| top routed setup and hold, every mode, SS and FF | at least 0 | setup +5.4 ps, hold +16.3 ps at SS and +5.2 ps at FF | top-close-2 b |
| flat timing across both levels, every mode, SS and FF | at least 0 | setup +5.4 ps, hold +5.2 ps | top-close-2 b |
| equivalence of each routed netlist with the RTL | proved | slice proved; top proved through its synthesized netlist (two steps, 32 s) | ci-build-6, top-close-2 b |
| slice clock skew | at most 60 ps | 42.1 ps | slice-signoff-5 |
| clock skew across levels, flat | at most 120 ps | 109.7 ps (SS), 61.3 ps (FF) | top-close-2 b |
| hold buffers | under 7% of cell area | slice 2.60%, top 5.20% | ci-build-6, top-close-2 b |
| SLVT share | at most 28% of cells | slice 13.8%, top 18.5% | ci-build-6, top-close-2 b |
| scan chains, slice | 16, within one flop, hops at most 40 um | 656 to 657 flops, longest hop 26.9 um | ci-build-6 |
| scan chains, top | 8, within one flop, hops at most 40 um | 2,915 to 2,916 flops, every scan flop on a chain, longest hop 145.3 um (open) | top-close-2 b |
| top channels and margins | channels at most 12 um | channels 11.61 um, margins 11.88 um, south margin 23.76 um (the plan's 24 um) | top-close-2 b |
| static IR drop at workload | slice 0.5%, top's share 1.9% | slice 0.382%, top 1.650% | slice-signoff-5, top-close-2 b |
| slice power on the workload | none set | 86.9 mW | slice-signoff-5 |

Closed: the slice's sign-off; 20 of the top's sign-off checks; the slice bench, coverage and
mutant bars; the top bench's runs with the review cases C1 to C9 and T1 to T5, with coverage and
the mutant bars (runs/topbench-1.rst, runs/mutants-top-3.rst); the top's routing, routed timing
in every mode and its own IR drop (runs/top-close-1.rst, runs/top-close-2.rst); flat timing
across both levels (`make flat-timing`); equivalence of both routed netlists (`make
equiv-kva_slice`, `make equiv-kva_top`, the top's in two steps through its synthesized
netlist); the four-state reset check (`make xcheck`); the scan shift and capture simulation on
the placed and routed netlists (`make scan-sim`, `make scan-sim-routed`, each with a broken
chain and a flop fed by an SRAM output that must fail); the TAP simulation of the routed top
through every instruction and test mode (`make tap-sim-routed`, with a wrong instruction code
that must fail); the memory test simulation on the routed netlists of both levels (`make
bist-sim`, a stuck bit named); the early sign-off on both placed layouts; the floorplan and
target checks but the top's scan hop; the hand-off target (`make handoff`, integration notes in
doc/integration.rst).

Open, each with its figure in `signoff/pending`: the top's scan hop (the south margin holds 1.6
chains of port-queue flops that stand at their pins, so one chain crosses a south slice,
runs/top-scan-3.rst, three stitchings); the top's slew at one pin and one more electrical item;
the top's IR drop as the sign-off reads it; the top's sign-off checks that did not report
(clocks, sdc, constrained, exceptions, levels, goals and record). The hand-off's SPEF is one file
a level, since the kit has one set of extraction rules. One weakness was found by reading the
RTL and is not yet tested: a SELECT_SEED write waits for the slices and the ingress but not for
the top's result queues, so after a COMPLETE answer or a memory test exit a result held there might be overtaken by
a new update of its key that the new seed maps to another slice.

## Release

Release 1.0 is not made, because the block is not signed off. Its best routed database is the
top of top-close-2 run b with the slice of ci-build-6, which the landing check ci-build-7
rebuilt from a clean checkout of db42d27. The release bars ran on the slice (`signoff run
signoff/kva_slice.toml --release`, release-1): from a checkout of 4f12b17 beside the locked
limits, on 2026-12-25 at 13:03 UTC, 22 minutes, `SIGNOFF PASS` with 29 checks. They did not run
on the top, whose whole run takes longer than three hours here and cannot pass while its
electrical and IR items and its scan hop are open (runs/release-1.rst).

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
early sign-off as soon as it is placed. On this machine it took 32 minutes (ci-build-6) and 48
minutes beside another run (ci-build-7).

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
