# Fossano-KVA

Fossano-KVA is the in-network key-value aggregation engine of a datacenter switch. Four
match-action pipes send parameter-server updates (a 48-bit key, an 8-bit job tag and four
INT32 gradient lanes). The top, `kva_top`, hashes each key to one of eight identical hardened
slices, `kva_slice`, and each slice adds the lanes with saturation into a two-way cuckoo table
held in four banks of SRAM, with an eight-entry stash and a four-entry kick queue. The block is
ASAP7 at 851 ps (1.175 GHz) at SS, 0.63 V, 100 C, with 64 SRAMs, and carries full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed top](runs/img/kva_top_routed.png)

The routed top of top-fix-3 (commit 8a8f4b5): two rows of four slices along a 66 um spine, the
pipe and result buses crossing the south slices on M7 from their pins, which spread from the
middle of the west south slice to the middle of the east one, and the centre box of arbiters
and capture queues at the middle of the spine. Other pictures are in runs/img/.

## Status

The design is **not signed off**. The slice is: its whole sign-off run beside the locked limits
ended `SIGNOFF PASS` (slice-signoff-7), and top-fix-3 holds that slice unchanged. The top is
not. On top-fix-3 the sign-off's slack check passes in every mode at SS, TT and FF, with
electrical (top-signoff-10, the two checks alone). Its other checks last ran on earlier
layouts that differ from top-fix-3's only in the routing ECO: on top-fix-2, 21 checks passed,
among them lvs, gatesim, crossings, parasitics, corners and mutants (top-signoff-9); on
top-fix-1, drc and power passed too (top-signoff-8).

Open, each with its figure in `signoff/pending` where it has one: the top's IR drop
(`kva_top:ir`, 2.03% on VDD and 2.15% on VSS against 1.9% on top-fix-1); the top's scan hop
of 145.2 um against 40 um (`kva_top_chain_hops`, `kva_top_routed_chain_hops`); the top's
sign-off checks that no whole run has reported (clocks, sdc, constrained, exceptions, levels,
goals and record); and a whole sign-off run of top-fix-3.

Figures marked top-fix-3 come from the build of 8a8f4b5 in one build folder, with the landing
check's own checks and flat timing run there (runs/top-fix-3.rst); its slice and its top up to
the routing ECO are those of top-fix-1 (86b2bfd), bit for bit. Those marked top-signoff-10 come
from the sign-off's slack and electrical checks on that build, from a checkout of 271bcf9.
Those marked top-signoff-9 come from the whole sign-off run on top-fix-2 (80ff8db), from a
checkout of 4e8f8fe, stopped once slack had reported, and those marked slice-signoff-7 and
top-signoff-8 from the sign-off on top-fix-1, run from checkouts of 86b2bfd and fda2950. Those
marked top-function-1 come from the function checks of the top on a checkout of 7d0b17c, whose
RTL and bench are those of 8a8f4b5. Other runs are named in runs/runs.rst.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice-signoff-7 (the slice of top-fix-1 to top-fix-3) |
| top sign-off | SIGNOFF PASS | not passed: on top-fix-3 slack and electrical pass; on top-fix-2 21 checks pass and slack is open on one hold miss; on top-fix-1 drc and power pass and ir is open; seven checks never reported | top-signoff-10, top-signoff-9, top-signoff-8 |
| slice throughput, one update offered a cycle, fan-in 8, 45% occupancy | at least 850 a kcycle | 884 | slice-signoff-7, slice bench `+test=workload` |
| hot-slice throughput at the top | at least 850 a kcycle | 907 | top-signoff-8, top bench `+test=hot_slice` |
| pipe-to-result latency without contention | at most 16 cycles | 16 | top-signoff-8, top bench `+test=latency` |
| line and branch coverage | at least 90% | slice 100% and 100%, top 99.48% and 99.65% | ci-build-9, top-function-1 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 27 and 19, top 27 and 18 | ci-build-9, top-function-1 |
| top cells at synthesis, slices apart | planned 56,000, at most 1.5 times | 66,334 | top-fix-3 |
| top setup slack at placement, SS | no worse than -43 ps | +53.1 ps | top-fix-3 |
| slice routed setup and hold, every mode, SS and FF | at least 0 | setup +36.2 ps (mbist), hold +11.7 ps, 0 router violations | top-fix-3 |
| top routing | no router violation | 0 | top-fix-3 |
| top routed setup and hold, every mode, SS and FF | at least 0 | setup +2.7 ps, hold +14.7 ps at SS and +9.9 ps at FF | top-fix-3 |
| top setup and hold in the sign-off, every mode, SS, TT and FF | at least 0 | 84 of 84 items: setup +17.0 ps, hold +4.8 ps at FF, +11.8 ps at TT and +13.6 ps at SS; the pipe and result inputs at least +5.6 ps at FF | top-signoff-10 |
| flat timing across both levels, every mode, SS and FF | at least 0 | setup +5.8 ps, hold +14.7 ps at SS and +9.9 ps at FF | top-fix-3 |
| clock skew across levels, flat | at most 120 ps | 102.8 ps (SS), 88.1 ps (FF) | top-fix-3 |
| slice clock skew | at most 60 ps | 52.8 ps | top-fix-3 |
| hold buffers | under 7% of cell area | slice 2.60%, top 5.50% | top-fix-3 |
| SLVT share | at most 28% of cells | slice 13.8%, top 21.0% | top-fix-3 |
| scan chains, slice | 16, within one flop, hops at most 40 um | 656 to 657 flops, longest hop 26.9 um | top-fix-3 |
| scan chains, top | 8, within one flop, hops at most 40 um | 2,915 to 2,916 flops, longest hop 145.2 um (open) | top-fix-3 |
| static IR drop at workload | slice 0.5%, top's share 1.9% | slice 0.382%; top 2.03% on VDD and 2.15% on VSS on top-fix-1 (open) | slice-signoff-5, top-signoff-8 |
| slew at every pin | at most 320 ps | every pin meets it, worst 317.1 ps at SS | top-signoff-10 |
| slice power on the workload | none set | 86.9 mW | slice-signoff-7 |

Closed: the slice's sign-off; the top's routing, setup and hold in the flow, in flat timing
and in the sign-off (top-fix-3, top-signoff-10); slews at every pin (top-signoff-10); the slice and top bench, coverage and mutant bars, with the review cases C1 to C9,
T1 to T5, S4 and V1 to V3 (runs/topbench-1.rst, runs/mutants-top-3.rst, runs/top-fix-1.rst);
equivalence of both routed netlists (`make equiv-kva_slice`, `make equiv-kva_top`, the top's in
two steps through its synthesized netlist); the four-state reset check (`make xcheck`); the scan
shift and capture simulation on the placed and routed netlists (`make scan-sim`,
`make scan-sim-routed`, each with a broken chain and a flop fed by an SRAM output that must
fail); the TAP simulation of the routed top through every instruction and test mode
(`make tap-sim-routed`, with a wrong instruction code that must fail); the memory test
simulation on the routed netlists of both levels (`make bist-sim`, a stuck bit named); the
floorplan and target checks but the top's scan hop; the hand-off target (`make handoff`,
integration notes in doc/integration.rst), rebuilt on top-fix-3
(`make handoff HANDOFF_RUN=top-fix-3`), whose SPEF is one file a level, since the kit has one set
of extraction rules. The top's early sign-off on its placed layout, which top-fix-3 shares with
top-fix-1, passed (lock, placement, exceptions, constrained and sdc); the slice's, unchanged,
was not run again.

## Release

Release 1.0 is not made, because the block is not signed off. The release bars ran on the slice
(`signoff run signoff/kva_slice.toml --release`, release-1): from a checkout of 4f12b17 beside
the locked limits, on 2026-12-25 at 13:03 UTC, 22 minutes, `SIGNOFF PASS` with 29 checks. They
did not run on the top, which has open items and whose whole run does not fit beside the
landing check in this machine's memory (runs/release-1.rst, runs/top-signoff-6.rst).

## RTL freeze

The RTL froze at commit 80e4fea (24 December), with LANES = 4. The top was re-pipelined after
freeze (b2361d8 and b3f29ee), with the first routed top's timing reports and the design review
as its reason, and its configuration unit and TAP changed again in 86b2bfd for three faults,
each with a failing test or check as its reason; the slice is unchanged. The slice outline that the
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
early sign-off as soon as it is placed. On this machine it took 32 minutes (ci-build-6), 48
minutes beside another run (ci-build-7), 31 minutes to the TAP check in ci-build-8, 29.5
minutes in ci-build-9, and about 45 minutes in ci-build-10 (22464e9).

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
| `check-select-kva_top` | the clock multiplexer's select and the memory test request each depend on one TAP register alone |
| `flat-timing` | both levels' final netlists and parasitics linked flat, every mode at SS and FF, and skew across the levels at most 120 ps |

The TAP is not on the scan chains. A register of its own, loaded with MODE = 2, drives
`test_mode`, so a scanned copy would take chain data on the first shift edge and switch the
clocks back in mid-shift. It stays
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
