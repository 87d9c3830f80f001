Mutant survivors of the top after the arbiter fix
=================================================

With the request arbiter's fix (84a73c5) the top bench's config run passes, so
the top's coverage and mutant checks could judge the bench again. We read the
function run of fc37959 (RTL of 84a73c5), added one case to the config run
for the survivor that the interface specification decides, and ran the
sign-off's bench, coverage and mutant checks at 4 jobs:

::

  signoff run signoff/kva_top.toml --only bench,coverage,mutants -j 4

The first of our runs took a copy of c504b38 with the new bench, so that its
RTL is that of 84a73c5 like the run before it. The second took e9150b8, the
commit of the new case, whose RTL also has the receiver's entries as separate
registers (3082b5e).

Before
------

All twelve runs passed. Survivors 7 and 108 of the record Top bench for the
re-pipelined top (the request arbiter's empty flag and the ingress that
forgets a held configuration request) are now caught by the config run's
SELECT_SEED cases. Five survived::

  survivor 12 (all): rtl/kva_slice_stash.sv:123: the value after 'younger[e][j] <= 1'b1;' stuck at 0, in the logic of g_slice[0].u_slice.u_stash.younger
  survivor 15 (all): rtl/kva_sram_value.sv:59: 'bypass_in[i % BYPASS_BITS] ^ ram_wdata[i]' stuck at 0, in the logic of g_slice[1].u_slice.u_banks.g_bank[3].u_value.bypass_in
  survivor 19 (all): rtl/kva_sram_key.sv:59: 'bypass_in[i % BYPASS_BITS] ^ ram_wdata[i]' inverted in 'bypass_in[i % BYPASS_BITS] ^ ram_wdata[i]', in the logic of g_slice[6].u_slice.u_banks.g_bank[0].u_key.bypass_in
  survivor 103 (control): rtl/kva_sram_key.sv:65: g_slice[0].u_slice.u_banks.g_bank[0].u_key.test_mode stuck at 0 as the condition of 'bypass_q <= bypass_in;', in the logic of g_slice[6].u_slice.u_banks.g_bank[1].u_key.bypass_q
  survivor 104 (control): rtl/kva_slice_banks.sv:76: g_slice[4].u_slice.u_banks.g_bank[2].key_ce stuck at 1

That run also failed each of the three checks on a row of the open items
under which nothing failed any more. fc37959 removed those rows.

Stash drain order (survivor 12)
-------------------------------

Survivor 12 never marks stash entry 1 of slice 0 as younger than entry 7
(bit 15 of ``younger``). When both entries wait for a drain and no other
waiting entry is older than entry 1, both read as oldest and the drain takes
entry 1 first. The stash keeps one drain in flight for each entry, so every
waiting entry is tried within a few cycles and the order only matters where
two records fit the same freed slot. The stash case of the config run has
only one record that can move, so it passed.

The new case (Top, stash drain order of two records that fit one freed slot)
follows the stash case with kick limit 0 in every slice. Two new keys A and
B share a candidate X whose resident is one update short of COMPLETE, and
B's other candidate Y is not one of A's. Seven other spilled keys fill
entries 0 to 6 and can never move. One idle pipe a slice then sends four
requests in consecutive cycles: A (spilled into entry 7), the completion of
entry 1's record, B (spilled into entry 1) and the completion of X's
resident. By the interface specification, Table rules, the slice tries its
oldest stash record first. Neither A nor B can have been tried before X
frees, so A is the older under any reading of age, and A must move into X.
Y's resident then completes. Only B can use Y, so STASH_USED falls from 7 to
6 only if B is still in the stash, which is what the case checks 400 cycles
later::

  ERROR 51543.793 ns cycle 60568: slice 0 STASH_USED once the younger record's other slot freed, so the older took the shared one: got CONFIG_DONE 00000007, expected CONFIG_DONE 00000006

That line is the mutant check's own run of survivor 12 on our first run. A
copy of the RTL outside the project with bit 15 held at 0 in every slice
failed the same check in all eight slices and passed everything else, and
the design passes. A copy of the RTL that printed the stash's actions showed
in slice 0 that entry 7 is drained first and moves in the design, entry 1 in
the faulty copy. Slices 0 to 3 send their bursts first and slices 4 to 7
after them, because a first version that sent both bursts of a pipe back to
back failed the faulty copy in slices 0 to 3 only.

The specification does not say what a failed drain does to a record's age
(the design makes the record the youngest), and this case does not depend
on it.

Survivors without a test
------------------------

Survivors 15, 19, 103 and 104 are the same kinds that the slice's mutant
check left (Mutant survivors of the slice, What the specification does not
give), and we added no test for them.

* 15 and 19 change one bit of a scan bypass fold, and 103 stops one bypass
  register from loading. The interface specification, Modes, says that the
  bypass register is a quarter of the word and captures the write data
  folded with the address, write enable and chip enable. It does not give
  which input reaches which bit, nor any outcome at the top's ports of a
  request made in scan capture, and the RTL's chains are stitched only after
  placement. The captured word could be checked in the netlist's scan
  simulation once the specification gives the fold.
* 104 enables one key SRAM in every cycle. Outside scan mode the extra reads
  come in cycles whose read data no stage uses, and writes and the memory
  test are unchanged. In scan mode it changes only the chip enable bit of the
  same bypass fold.

In the run before ours and in our first run the check did not try the
survivors for equivalence, because the prover could not model the receiver's
entries. On e9150b8 it tried all four and left them survivors.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fc37959, before
     - c504b38 with the new bench
     - e9150b8
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - simulation of all runs
     - 21.8 s
     - 26.2 s
     - 23.0 s
   * - config run
     - 59,019 cycles
     - 61,731 cycles
     - 61,731 cycles
   * - lines covered
     - 99.47%
     - 99.47%
     - 99.47%
   * - branches covered
     - 99.64%
     - 99.64%
     - 99.64%
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - survivors
     - 12, 15, 19, 103, 104
     - 15, 19, 103, 104
     - 15, 19, 103, 104
   * - mutant check time
     - 558 s
     - 643 s
     - 1,448 s

The lines and branches left are still the slice lookup's test of a chain
with no evictions left and the configuration unit's default state. What was
not run: gate simulation and the rest of the top's sign-off.
The faulty and printing copies of the RTL lived outside the project and were
not committed.
