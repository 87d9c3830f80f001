Production test simulations on the routed netlists
==================================================

We ran the scan, capture and TAP simulations on the routed netlists of the
landing check's clean build of 4d77005 (ci-build-4), with the benches and make
includes of this record's commits. The netlists are ``build/kva_slice/final.v``
and ``build/kva_top/final.v``, which the finish stage writes from
``10_final.odb``. The top's is the routed top with its 23 router violations,
since the database holds the netlist whatever its wires. All runs use the
kit's cell models without timing, the SRAM models of ``tb/models`` and 4
threads.

What each target ran before
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - netlists
     - what it checks
   * - ``make scan-sim``
     - written from ``6_dplace.odb`` of both levels
     - shift through all 152 chains, then captures (16 loads in the slice, 4 at the top) in which no flop may take an unknown
   * - ``make scan-sim-routed``
     - ``final.v`` of both levels
     - the same benches, so the same shift and captures, and a routed slice with one scan input tied low that must fail on that chain alone
   * - ``make bist-sim``
     - written from ``10_final.odb`` of both levels
     - March C- with good memories and with one stuck bit, the slice through its pins and the top through the TAP

The capture check therefore already ran on the routed netlists, and passed in
ci-build-4 with every captured bit known (167,984 in the slice, 385,184 at the
top). Nothing had shown that it could fail there, and the README named it for
the placed netlists only. The netlists of ``make bist-sim`` equal ``final.v``
line for line at both levels in ci-build-4, so the three targets read the same
routed netlists.

Every run reads the chain lists that the stitching writes,
``build/LEVEL/reports/chains.txt``, the chain files of the hand-off. The
routed runs follow each chain's length and polarity from them exactly, so the
lists still describe the routed netlists.

What was added
--------------

- ``make scan-sim-routed`` also runs a copy of the routed slice in which the
  data input of one flop (chain 9, its 300th flop,
  ``u_lookup.cmp_word[65]``) comes from a read data bit of bank 0's key SRAM,
  as the compare stage was wired before the scan bypass of review case C6. The
  SRAM is not enabled in scan mode, so that bit stays unknown. The target fails
  unless this run fails on the captures of that flop and on nothing else.
- ``make tap-sim-routed`` runs a new bench on the routed top with the routed
  slice under its eight slice blocks. Every code, value and length in it comes
  from the interface specification. It goes through trst_n and rst_n, IDCODE
  after reset, the length of the instruction register and of every data
  register (each scan goes 24 bits past the register), BYPASS and the eleven
  unused codes, MODE 3 and MODE 0 with run 1 (pipes stay open), MODE 1 with
  run 1 (entry, then an exit by run 0 before the March C- can end, done stays
  0), MODE 1 with run 0 (pipes stay open), a whole test (done 1 with every
  flag 0, exit by MODE 0, done and flags kept), MODE 2 (every chain shifts
  exactly its listed length on scan_clk with clk running and rst_n low for
  5,000 ns of the shift), then MODE 0 and rst_n for its 16 cycles, and MODE 2
  again left by trst_n and rst_n. After each reset that follows scan, BLOCK_ID,
  REQUESTS (2, counting itself), KICK_LIMIT, SEED0 and RECORDS must read their
  reset values. tdo must change only on falling edges of tck and stay low
  outside Shift-IR and Shift-DR and while trst_n is low.
- The same target then runs a copy of the routed top whose instruction register
  bit 2 takes 0 at every update, so that 0x4 selects BYPASS and 0x5 to 0x7
  select IDCODE, MODE and MBIST_CTRL. The target fails unless this run fails
  with the register behind 0x4 measured at 1 bit.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - netlists
     - result
     - time
   * - ``scan-sim`` slice
     - placed
     - pass, 16 chains, 10,499 flops, 167,984 bits captured known
     - 1.7 s
   * - ``scan-sim`` top
     - placed
     - pass, 136 chains, 96,296 flops, 385,184 bits captured known
     - 13.9 s
   * - ``scan-sim-routed`` slice
     - routed
     - pass, 16 chains, 10,499 flops, 167,984 bits captured known
     - 1.8 s
   * - ``scan-sim-routed`` top
     - routed
     - pass, 136 chains, 96,296 flops, 385,184 bits captured known
     - 12.3 s
   * - broken chain (slice)
     - routed copy
     - fails on scan_in[5] alone, as it must
     - 1.5 s
   * - unknown capture (slice)
     - routed copy
     - fails on ``u_lookup.cmp_word[65]`` alone in all 16 captures, every chain shifting, as it must
     - 2.3 s
   * - ``tap-sim-routed``
     - routed
     - TAP PASS
     - 27.1 s
   * - wrong instruction code (top)
     - routed copy
     - fails with 19 errors, 0x4 selecting a 1-bit register, as it must
     - 32.5 s

The TAP run's summary::

  power-up: pipes open 264 cycles after rst_n
  instructions: 0 errors after IDCODE, BYPASS, the unused codes, MODE, MBIST_CTRL and MBIST_STATUS
  MBIST entry: pipes held 51 cycles after the update
  MBIST left by run 0: pipes open 338 cycles after the update
  MBIST: done in read 2, 4720 ns after the request, no fail flag
  MBIST left by MODE 0: pipes open 336 cycles after the update
  scan mode: 136 chains shift their lengths on scan_clk, rst_n low for 5000 ns of it
  rst_n after scan: rst_n for 16 cycles, pipes open 264 cycles after release
  after scan and rst_n: BLOCK_ID, REQUESTS, KICK_LIMIT, SEED0 and RECORDS read their reset values
  rst_n after trst_n: rst_n for 16 cycles, pipes open 264 cycles after release

The first lines of the wrong-code run::

  unused code: instruction 0x5 (BYPASS) captured 1 where the specification gives 0
  unused code: instruction 0x5 (BYPASS) selects a register of more than 17 bits, the specification gives 1
  unused code: instruction 0x6 (BYPASS) selects a register of 2 bits, the specification gives 1
  MODE after trst_n: instruction 0x2 (MODE) captured 1 where the specification gives 0
  MBIST_STATUS after rst_n: instruction 0x4 (MBIST_STATUS) selects a register of 1 bits, the specification gives 65

The TAP run also passed with ``TAP_SEED=2`` (25.2 s). The whole addition, the
unknown capture run and ``make tap-sim-routed`` with its wrong-code run, took
64 s on 4 threads, under the 5 minutes allowed, so both targets run in the
landing check. ``make signoff`` runs them too, with ``make scan-sim-routed``,
which its own checks had left out.

Not covered
-----------

- The runs have no timing. The routed top's setup and hold misses and its
  router violations are not seen here.
- The TAP bench does not pause in Pause-IR or Pause-DR. The top bench's RTL
  run ``+test=tap`` covers those.
- ``make bist-sim`` was not run again. Its ci-build-4 results stand (both
  levels pass, and the stuck bit is found in slice 6, memory 5 alone).
- The top's RTL is being re-pipelined. These figures are of the 4d77005
  netlists and need the same runs on its next routed build.
