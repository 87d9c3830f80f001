# Fossano-KVA

Fossano-KVA is the in-network key-value aggregation engine of a datacenter switch. Four
match-action pipes send parameter-server updates (a 48-bit key, an 8-bit job tag and four
INT32 gradient lanes). The top, `kva_top`, hashes each key to one of eight identical hardened
slices, `kva_slice`, and each slice adds the lanes with saturation into a two-way cuckoo table
held in four banks of SRAM, with an eight-entry stash and a four-entry kick queue. The block is
ASAP7 at 851 ps (1.175 GHz) at SS, 0.63 V, 100 C, with 64 SRAMs, and carries full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed slice](runs/img/kva_slice_routed.png)

The routed slice (ci-build-2): SRAM columns against the back edge, the compare and accumulate
logic between them, and the band ceded to the top's buses along the spine edge at the bottom.

![routed top](runs/img/kva_top_routed.png)

The routed top (ci-build-4): two rows of four slices along a 50 um spine, the pipe
buses crossing the two middle south slices on M7 from their pins on the south edge.

## Status

The design is **not signed off**. Both levels go through the flow at full size to GDS in the
landing check. The slice routes clean and meets timing in every mode. The top now routes with
23 router violations instead of 1,485, but extraction still refuses a layout with shorts, so
its timing comes from an extraction that keeps the layout's faults, and it misses setup by
about 280 ps. The RTL is frozen (below). Figures marked ci-build-4 come from the landing check on a
clean checkout of commit 4d77005, which passed in 76 minutes (its later commits change only documents, run records and open items); ci-build-3 is the same flow on 38d91d0 with the
router's further passes in the first route's session, and the flat timing, the top's views
and top-signoff-2 ran on its tree. Other runs are named in runs/runs.rst.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice throughput, one update offered a cycle, fan-in 8, 45% occupancy | at least 850 a kcycle | 884 | ci-build-2, slice bench `+test=workload` |
| hot-slice throughput at the top | at least 850 a kcycle | 914 | ci-build-2, top bench `+test=hot_slice` |
| pipe-to-result latency without contention | at most 16 cycles | 14 | ci-build-2, top bench `+test=latency` |
| line and branch coverage | at least 90% | slice 100% and 100%, top 99.83% and 99.80% | ci-build-2 |
| mutants caught, slice bench | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | ci-build-2 |
| mutants caught, top bench | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | ci-build-2 |
| slice cells at synthesis | about 36,000 (estimate) | 31,753 | ci-build-2 |
| top cells at synthesis, slices apart | about 28,000 (estimate) | 40,663 | ci-build-2 |
| slice setup slack at placement, SS, ideal clocks | no worse than -43 ps | +46.9 ps | ci-build-2 |
| top slack at placement, SS, ideal clocks | no worse than -43 ps | -67.0 ps, a reset recovery check (open) | ci-build-3 |
| slice routed setup and hold, every mode, SS and FF | at least 0 | setup +36.7 ps, hold +11.7 ps, 0 router violations | ci-build-3 |
| slice clock skew | at most 60 ps | 37.8 ps at the registers (SS), 52.8 ps with the SRAM clock pins (SS), 26.7 ps (FF) | ci-build-2 |
| slice hold buffers | under 7% of cell area | 2.54% | ci-build-3 |
| SLVT share | at most 28% of cells | slice 13.8%, top 18.1% | ci-build-3 |
| scan chains, slice | 16, within one flop, hops at most 40 um | 656 to 657 flops, longest hop 26.9 um | ci-build-2 |
| scan chains, top | 8, within one flop, hops at most 40 um | 1,538 flops each, all 9 multiplexed flops on the chains, longest hop 136.1 um (open) | ci-build-3 |
| top channels and margins | at most 12 um | channels 11.61 um, margins 11.88 um | ci-build-2 |
| top global route | no overflow | 1,461 tracks (was 3,994 after the first clock tree) | ci-build-3 |
| top routing | no router violation | 23 (open) | ci-build-4 |
| top routed setup and hold, SS and FF | at least 0 | setup -281.5 ps, hold -21.2 ps at SS and -5.7 ps at FF (open) | ci-build-4 |
| top hold buffers | under 7% of cell area | 7.24% (open) | ci-build-3 |
| flat timing across the levels, every mode, SS and FF | at least 0 | setup -281.9 ps, hold -18.8 ps at SS and -6.6 ps at FF (open) | ci-build-3 |
| clock skew across levels, flat | at most 120 ps | 98.0 ps (SS), 67.4 ps (FF) | ci-build-3 |
| static IR drop at workload, slice | 0.5% | 0.419% (own analysis, SS), 0.382% (sign-off, typical) | ir-1, slice-signoff-3 |
| static IR drop at workload, top's own share | 1.9% | 1.978% (own analysis, first pass layout; open) | ir-1 |
| slice power on the workload | none set | 86.9 mW | slice-signoff-3 |
| slice sign-off run | SIGNOFF PASS | OPEN: 26 checks passed; gate simulation of the reset runs failed then, and passes 24 of 24 since the bench fix (gate simulation alone, not a whole run) | slice-signoff-3 |
| top sign-off run | SIGNOFF PASS | no verdict yet: on the ci-build-3 layout (528 router violations) gatesim, equiv, bench, coverage, mutants, rtl, placement and power pass, lvs fails on 134 shorts and crossings on the scan ports into the slices, the reset pin's direct clears and a synchronizer on a chain; drc, routing, timing, ir and the level checks had not reported after 81 minutes | top-signoff-2 |

Closed: the benches of both levels pass their runs with the figures above and the review
cases C1 to C9 (doc/design_review.rst), coverage and the mutant bars, the four-state reset
check (`make xcheck`), the scan shift simulation through all 152 chains with the capture check
that no flop takes an unknown from an SRAM, on the placed netlists (`make scan-sim`) and on the
routed netlists (`make scan-sim-routed`, with a broken chain and a flop fed by an SRAM output,
each of which must fail), the TAP simulation of the routed top through every instruction and
test mode (`make tap-sim-routed`, with a wrong instruction code that must fail), the
memory test simulation on the routed netlists of both levels, passing with good memories and
flagging exactly the memory with a stuck bit (`make bist-sim`), equivalence of the routed
netlists of both levels with the RTL, the early sign-off on both placed layouts, the
floorplan and scan check, the project's own target checks of the slice (`make
check-targets`), the skew across levels measured flat, and the top's hand-off views (`make
views-kva_top`). The slice's gate simulation of the reset runs, open before, passes since the
bench stops judging outputs between test-mode entry and the next reset. The scan
multiplexers of the top's asynchronous-clear flops are now on the chains.

Open, each with its figure in `signoff/pending`: the top's router violations and its timing
(the request queues of the outer slices behind the ingress registers at the spine centre,
the clock gate enables of the arrival and request queues, the result output registers and
the memory test sequencer's count); its flat timing across the levels; its hold buffer
share; its long scan hop, since the west port strips hold fewer scan flops than a chain; its
placed slack; its own IR drop. The top's timing comes from a layout with shorts, so its
parasitics, views and flat timing are figures of a first pass, not of a clean layout. Not
done yet: a whole sign-off run of the slice since the bench fix, and the top's sign-off to
a verdict on a layout without router violations.

## RTL freeze

The RTL is frozen at commit 80e4fea (24 December), with LANES = 4. The slice outline that the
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
unless `signoff/pending` lists it. On this machine it took 76 minutes (ci-build-4).

`make signoff` builds both levels, runs the sign-off command on the slice and then on the top,
and then the project's own checks with flat timing. Other targets: `make synth-kva_slice`,
`make place-kva_slice`, `make final-kva_slice` (and `-kva_top`), `make views-kva_slice`,
`make views-kva_top` (the top's LEF, constraints and one Liberty view a corner),
`make sim-slice`, `make sim-top`, `make xcheck`, `make scan-sim`, `make scan-sim-routed`,
`make tap-sim-routed`, `make bist-sim`, `make check-targets` and `make check-targets-selftest`, `make flat-timing`
and `make flat-selftest`, `make activity-kva_slice` and `make activity-kva_top` (switching
activity of each level's workload on its routed netlist), `make ir-kva_slice` and
`make ir-kva_top` (static drop of each routed level against its share),
`make groute-kva_top`, `make model` (the protocol models, outside CI; they need the Debian
package `rumur`).

The project's own checks cover what the sign-off command does not measure. Each prints its
figure and limit, and each was seen to fail on a bad input (`make check-targets-selftest`,
`make flat-selftest`, a broken chain and a flop fed by an SRAM output for the scan
simulation, a wrong instruction code for the TAP simulation, a swapped fail wire for the
memory test simulation).

| check | what it measures |
| --- | --- |
| `check-slvt-LEVEL` | SLVT cells at most 28% of cells |
| `check-hold-LEVEL` | hold buffers under 7% of cell area, from the flow's list of the buffers it added for hold |
| `check-skew-kva_slice` | clock skew in the slice at most 60 ps over every register, latch and SRAM clock pin, every mode at SS and FF |
| `check-chains-LEVEL` | the routed chains: count, cover, balance within one flop, hops at most 40 um, lockup latches |
| `check-outline-LEVEL` | slice utilization and aspect; the top's channels and margins at most 12 um |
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
