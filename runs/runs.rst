Runs
====

One row for each run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with the 5% derates and the 25 ps setup uncertainty. Placed
figures use ideal clocks, so hold is not judged before the clock tree. Area is
standard-cell area without the SRAMs unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold WNS ps
     - overflow
     - DRC
     - area um2
     - record
   * - trial-synth-1
     - 8387e30
     - slice
     - synthesis
     - +5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,475 with SRAMs
     - trial-synth-1
   * - trial-synth-1
     - d8c5624
     - top
     - synthesis
     - +22 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trial-synth-1
   * - trial-place-1
     - 092dd6f
     - slice
     - detailed placement
     - -1.2
     - -18
     - not judged
     - not run
     - not run
     - 14,871 with SRAMs
     - trial-place-1
   * - trial-place-1
     - 092dd6f
     - top
     - detailed placement
     - -555
     - -70,240
     - not judged
     - not run
     - not run
     - n/a
     - trial-place-1
   * - trial-place-2
     - 2754f33
     - slice
     - detailed placement
     - +37.6
     - 0
     - not judged
     - not run
     - not run
     - 14,828 with SRAMs
     - trial-place-1
   * - trial-place-2
     - 3834070
     - top
     - detailed placement
     - -235
     - -26,000
     - not judged
     - not run
     - not run
     - n/a
     - trial-place-2
   * - slice-route-1
     - 8551767
     - slice
     - sign-off
     - +42.3
     - 0
     - +6.7
     - none
     - 0 router, 66 M4.S.2 in the deck
     - 6,606
     - slice-route-1
   * - trial-ir-groute-1
     - 15c45da
     - top
     - global route
     - n/a
     - n/a
     - n/a
     - 44,506
     - not run
     - n/a
     - trial-ir-groute-1
   * - ci-build-1
     - ba74f7b
     - slice
     - GDS
     - +29.5
     - 0
     - +10.7
     - none
     - 0 router
     - 6,758
     - ci-build-1
   * - ci-build-1
     - ba74f7b
     - top
     - detailed placement
     - -41.8
     - see record
     - not judged
     - not run
     - not run
     - n/a
     - ci-build-1
   * - slice-signoff-2
     - 53e5591
     - slice
     - sign-off
     - +36.4
     - 0
     - +10.4
     - none
     - 0 router, 36 M4.S.2 in the deck
     - 6,758
     - slice-signoff-2
   * - top-floorplan-1
     - ea33eb1 to f0e79d9
     - top
     - global and detailed route
     - -391 at global route
     - see record
     - -121 (FF, global route)
     - 44,506 to 2 (placed)
     - stopped at 301,187
     - n/a
     - top-floorplan-1
   * - ci-build-2
     - 73619fa
     - slice
     - GDS
     - +36.2
     - 0
     - +11.7
     - none
     - 0 router
     - 7,012
     - ci-build-2
   * - ci-build-2
     - 73619fa
     - top
     - GDS
     - -389 at global route
     - -601,146 at global route
     - -20 (FF, global route)
     - 3,994
     - 1,485 router
     - 10,794
     - ci-build-2
   * - slice-signoff-3
     - 73619fa
     - slice
     - sign-off
     - +40.3
     - 0
     - +11.0
     - none
     - 0 router, 0 in the deck
     - 7,012
     - slice-signoff-3
   * - top-signoff-1
     - 73619fa
     - top
     - sign-off, stopped at 45 minutes
     - not reported
     - not reported
     - not reported
     - n/a
     - 330 in 8 rules, lvs 209 shorts
     - 10,794
     - top-signoff-1
   * - ir-1
     - 73619fa
     - slice
     - IR drop of the routed slice, 0.419% of 0.5%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ir-1
   * - ir-1
     - 73619fa
     - top
     - IR drop of the routed top, 1.978% of 1.9%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ir-1
   * - top-route-2
     - 8bc92a3
     - top
     - detailed route of the second floorplan, 12 rounds and mending, extracted with faults kept
     - -280.5
     - -285,303
     - -21.2
     - 1,461
     - 1,236 (66, then 48, after two further passes)
     - 10,511
     - top-route-2
   * - ci-build-3
     - 38d91d0
     - top
     - landing check, full flow; stopped at the early sign-off's sdc check
     - -281.9
     - -286,668
     - -21.2
     - 1,461
     - 528
     - 10,511
     - ci-build-3
   * - ci-build-4
     - 4d77005
     - top
     - landing check, further router passes in a stage of their own
     - -281.5
     - -288,705
     - -21.2
     - 1,461
     - 23
     - 10,511
     - ci-build-4
   * - top-signoff-2
     - 38d91d0
     - top
     - sign-off, no verdict after 81 minutes
     - not reported
     - not reported
     - not reported
     - n/a
     - lvs 134 shorts; crossings failed
     - 10,511
     - top-signoff-2
   * - prodtest-1
     - 4d77005
     - both
     - scan shift, capture and TAP simulation of the routed netlists of ci-build-4, all passing, and each negative run failing as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - prodtest-1
   * - slice-signoff-4
     - 7a28efc (build of 4d77005)
     - slice
     - sign-off, SIGNOFF PASS
     - +40.3
     - 0
     - +11.0
     - 0
     - 0
     - 7,012
     - slice-signoff-4
   * - top-repipe-1 f
     - b3f29ee (placed on the routed slice of ci-build-4)
     - top
     - placement
     - +15.1
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - top-repipe-1
   * - top-repipe-1 g
     - tree of 7ed4b98
     - top
     - finish, 0 router violations, clean extraction
     - -85.3
     - -14,558
     - -23.8 (FF)
     - 431
     - 0
     - 16,051
     - top-repipe-1
   * - ci-build-5
     - 46936e4
     - both
     - landing check, passed in 67 minutes
     - -104.7 (top, faults kept)
     - -2,698
     - -15.6 (top, FF)
     - 939
     - 509
     - 16,255
     - ci-build-5
   * - mutants-top-3
     - e9150b8
     - top
     - bench, coverage and mutant checks passed (12 of 12 runs, 99.47% of lines, 28 of 30 and 18 of 20 mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants-top-3
   * - top-close-1 f
     - d820955
     - top
     - routed, ECO, finish
     - +9.7
     - 0
     - +19.0 (SS), +5.2 (FF)
     - 263
     - 0
     - 18,489
     - top-close-1
   * - top-signoff-3
     - 59d07d2
     - top
     - sign-off, stopped at 99 min: rtl error (since fixed), gatesim 22 of 24, 11 checks pass
     - n/a
     - n/a
     - n/a
     - n/a
     - not reported
     - n/a
     - top-signoff-3
   * - top-signoff-4
     - d820955
     - top
     - sign-off without drc and the function checks, stopped at 16 min: 7 checks pass
     - n/a
     - n/a
     - n/a
     - n/a
     - not reported
     - n/a
     - top-signoff-3
   * - ci-build-6
     - cf978f9
     - both
     - landing check, passed in 32 minutes
     - +9.7 (top), +36.7 (slice)
     - 0
     - +5.2 (top, FF)
     - 263
     - 0
     - 18,489
     - ci-build-6
   * - slice-signoff-5
     - 19dc979 (build of cf978f9, ci-build-6)
     - slice
     - sign-off, SIGNOFF PASS
     - +40.3
     - 0
     - +11.0
     - 0
     - 0
     - 7,012
     - slice-signoff-5
   * - top-close-2 a
     - ec9fadb
     - top
     - routed, ECO, finish, flat timing
     - -35.0
     - -2,835.9
     - +17.5 (SS), -6.9 (FF)
     - 75
     - 0
     - 18,678
     - top-close-2
   * - top-close-2 b
     - 7044702 (ECO on the mended layout of ci-build-6)
     - top
     - routed, ECO, finish, flat timing
     - +5.4
     - 0
     - +16.3 (SS), +5.2 (FF)
     - 263
     - 0
     - 18,604
     - top-close-2
   * - top-signoff-5
     - 7044702 (top of top-close-2 b)
     - top
     - sign-off, stopped at 2 h 54 min: 20 checks pass, electrical and ir fail, 7 did not report
     - +5.4 (flow)
     - 0
     - +5.2 (flow, FF)
     - 263
     - 0 (drc passes)
     - 18,604
     - top-signoff-5
   * - slice-release-1
     - 4f12b17 (slice of ci-build-6)
     - slice
     - sign-off with the release bars, SIGNOFF PASS
     - +40.3
     - 0
     - +11.0
     - 0
     - 0
     - 7,012
     - release-1
   * - ci-build-7
     - db42d27
     - both
     - landing check, passed in 48 minutes
     - +5.4 (top), +36.2 (slice)
     - 0
     - +5.2 (top, FF)
     - 263
     - 0
     - 18,604
     - ci-build-7
   * - top-close-3 a
     - 370876f (whole top from the power grid)
     - top
     - routed, ECO with the SLVT guard at 25%, finish
     - -40.5
     - -2,339.8
     - +5.6 (SS), +5.2 (FF)
     - 297
     - 0
     - 18,676
     - top-close-3
   * - top-close-3 b
     - 731e276 (ECO and finish on run a's mended layout)
     - top
     - routed, ECO with the guard at 26.5%, finish, flat timing
     - +4.0
     - 0
     - +5.2 (SS), +5.2 (FF)
     - 297
     - 0
     - 18,690
     - top-close-3
   * - top-signoff-6
     - 731e276 (top of top-close-3 b)
     - top
     - sign-off, -j 4, stopped by the out-of-memory killer at 2 h 29 min beside the landing check: 21 checks pass, electrical and ir open (listed), 7 did not report
     - +4.0 (flow)
     - 0
     - +5.2 (flow)
     - 297
     - 0 (drc passes)
     - 18,690
     - top-signoff-6
   * - ci-build-8
     - fda58a6, checks again on f4f6275
     - both
     - landing check: stopped in the TAP check after 31 minutes, passed on f4f6275 in 29 minutes with no flow stage rerun
     - -63.9 (top, listed), +11.7 (slice)
     - -14,227.6 (top)
     - +2.4 (top, FF)
     - 83
     - 0
     - 18,738
     - ci-build-8
   * - top-close-4 a
     - c3e65a1's settings without FLOW_NOISE_REPAIR (from the global route on, on ci-build-8's tree)
     - top
     - global route repaired; stopped in detailed routing by the out-of-memory killer
     - -106.2
     - -8,327.6
     - -27.7 (SS), -25.6 (FF), before the ECO
     - 83
     - n/a
     - 18,935
     - top-close-4
   * - top-close-4 b
     - c3e65a1 (from the global route on, on ci-build-8's tree)
     - top
     - routed, ECO, finish
     - +5.7
     - 0
     - +16.9 (SS), +2.9 (FF)
     - 83
     - 0
     - 17,510
     - top-close-4
   * - ci-build-9
     - c3e65a1
     - both
     - landing check: passed in 29.5 minutes, run again in the same folder after the out-of-memory killer stopped the first pass in the top's tree step
     - +5.7 (top), +11.7 (slice)
     - 0
     - +2.9 (top, FF)
     - 83
     - 0
     - 17,510
     - ci-build-9
   * - ir-2
     - aca50ed (analysis copies on top-close-3 b's and ci-build-9's layouts)
     - top
     - drop analysis of grid and bump variants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ir-2
   * - top-signoff-7
     - aca50ed (top of ci-build-9, c3e65a1)
     - top
     - sign-off, -j 4: 22 checks pass, electrical open, ir's figure without the slices' power; 7 checks had not reported when recorded
     - +5.7 (flow)
     - 0
     - +2.9 (flow)
     - 83
     - 0 (drc passes)
     - 17,510
     - top-signoff-7
   * - slice-signoff-6
     - aca50ed (slice of ci-build-9, c3e65a1)
     - slice
     - sign-off, -j 2: SIGNOFF PASS, 29 checks
     - +40.3
     - 0
     - +11.0
     - n/a
     - 0 (drc passes)
     - 7,012
     - slice-signoff-6
   * - top-fix-1
     - 86b2bfd
     - both
     - routed and finished, with the landing check's own checks: the top laid out again after the seed write, scan select and fail flag mends
     - +7.3 (top), +11.7 (slice)
     - 0
     - -0.53 (top, shift at FF, listed), +5.1 (top, other modes)
     - 77
     - 0
     - 17,734
     - top-fix-1
   * - slice-signoff-7
     - 86b2bfd (slice of top-fix-1)
     - slice
     - sign-off, -j 4: SIGNOFF PASS, 29 checks
     - +40.3
     - 0
     - +11.0
     - n/a
     - 0 (drc passes)
     - 7,012
     - slice-signoff-7
   * - top-signoff-8
     - fda2950 (top of top-fix-1, 86b2bfd)
     - top
     - sign-off, -j 4: 19 checks pass, electrical asks for its open item to go, slack fails on hold at the pipe inputs; ir open (2.03% VDD, 2.15% VSS); the audits had not reported when recorded
     - +7.3 (flow), setup passes in the sign-off
     - 0
     - -11.6 (sign-off, shift at FF)
     - 77
     - 0 (drc passes)
     - 17,734
     - top-signoff-8
   * - top-function-1
     - 7d0b17c
     - top
     - function checks with the bench's new cases: lock, design, bench, coverage and mutants pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top-function-1
   * - top-fix-2
     - 80ff8db
     - top
     - routed and finished, with the landing check's own checks and flat timing: the ECO with an 18 ps hold margin on the pipe and result inputs and none on their setup
     - +1.8
     - 0
     - +5.2 (FF), +9.9 (SS)
     - 77
     - 0
     - 17,817
     - top-fix-2
   * - top-signoff-9
     - 4e8f8fe (top of top-fix-2, 80ff8db)
     - top
     - sign-off, -j 4, stopped after slack: 21 checks pass, electrical 25 of 25 among them; slack open, every input passes and one scan hop misses hold at FF; drc, power, ir and the audits not reported
     - +16.2 (sign-off)
     - 0
     - -0.94 (sign-off, FF, one scan hop)
     - 77
     - not reported
     - 17,817
     - top-signoff-9
   * - top-fix-3
     - 8a8f4b5
     - top
     - routed and finished, with the landing check's own checks and flat timing: the ECO's hold aim at 10 ps, the inputs' hold margin at 13 ps
     - +2.7
     - 0
     - +9.9 (FF), +14.7 (SS)
     - 77
     - 0
     - 17,880
     - top-fix-3
   * - top-signoff-10
     - 271bcf9 (top of top-fix-3, 8a8f4b5)
     - top
     - sign-off of slack and electrical alone, -j 4: both pass (84 of 84 and 25 of 25)
     - +17.0 (sign-off)
     - 0
     - +4.8 (sign-off, FF)
     - 77
     - not run
     - 17,880
     - top-signoff-10
   * - ci-build-10
     - 22464e9
     - both
     - landing check on a clean clone: passes, about 45 minutes; the top as top-fix-3
     - +2.7 (top), +11.7 (slice)
     - 0
     - not judged here
     - 77
     - 0
     - 17,880
     - ci-build-10
