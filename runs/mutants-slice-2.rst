Mutant survivors of the slice
=============================

We ran the slice's mutant check alone, and then with the bench, at 4 jobs on a
clean checkout of commit 7a28efc::

  signoff run signoff/kva_slice.toml --only mutants -j 4
  signoff run signoff/kva_slice.toml --only bench,mutants -j 4

Both runs drew the same mutants and passed. 27 of 30 were caught over all
modules (26 needed) and 19 of 20 in control logic (14 needed). The bench passed
all twelve runs, with 884 applied updates a kcycle on the workload. The four
survivors:

::

  survivor 8 (all): rtl/kva_mbist_engine.sv:91: u_banks.u_engine.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_banks.u_engine.mem_we
  survivor 12 (all): rtl/kva_slice_banks.sv:76: u_banks.g_bank[1].key_ce stuck at 1
  survivor 29 (all): rtl/kva_sram_value.sv:59: 'bypass_in[i % BYPASS_BITS] ^ ram_wdata[i]' stuck at 1 in 'bypass_in[i % BYPASS_BITS] ^ ram_wdata[i]', in the logic of u_banks.g_bank[3].u_value.bypass_in
  survivor 100 (control): rtl/kva_sram_key.sv:35: 'selected_ce & ~scan_en' stuck at 1, in the logic of u_banks.g_bank[3].u_key.ram_ce

No stash mutant survived this draw. Mutant 10, a constant inverted in the
clear of the stash age matrix, was caught by the kicks run.

Hand check
----------

We applied each survivor by hand to a copy of the RTL outside the project and
ran the twelve runs on it. All of them passed, and the transfers that the
bench prints with ``+verbose`` matched the design's in every run. A scratch
bench then held ``test_mode`` high with ``scan_en`` low and sent 60 updates
over 40 live records, once straight after traffic and once after a reset
inside a memory test. Every output matched the design's in every cycle. Each
lookup in test mode misses, because the bypass word never matches a key, so
no value read data reaches ``res_lanes``.

.. list-table::
   :header-rows: 1

   * - survivor
     - what changes
     - where it can be seen
   * - 8
     - the memory test's write enable is not cleared by the reset
     - only while ``rst_n`` is low with ``bist_en`` and ``bist_start`` high, and then with chip enable low, which the memories ignore. The reset run's reset inside a memory test raises it there and passes
   * - 12
     - bank 1's key SRAM is read in every cycle
     - the extra reads come in cycles whose read data no stage uses, since the RTL uses read data only in the cycle after its read. The chip enable bit that the bypass folds in test mode changes too
   * - 29
     - one bit of bank 3's value bypass no longer follows the write data
     - only in the bypass register, in test mode
   * - 100
     - bank 3's key SRAM ignores ``scan_en``
     - only with ``scan_en`` high and ``test_mode`` low, and in reads while idle

What the specification does not give
------------------------------------

We added no test, because none of these has an outcome at the ports that the
specification decides.

* The bypass fold. The interface specification, Modes, says that the bypass
  register is a quarter of the word wide and captures the write data folded
  together with the address, write enable and chip enable. It does not say
  which bit of the quarter each input reaches, so a captured word can't be
  predicted bit by bit.
* A view of the bypass at the ports. The register's contents leave the slice
  through the scan chains, which are stitched after placement (the RTL ties
  ``scan_out`` low), or through a lookup in test mode. The specification leaves
  the slice undefined in scan mode until the next ``rst_n``, and a lookup's
  outcome there depends on the key word's layout and on the write queue's held
  data. So no bench of the slice's RTL can judge survivors 29, 12 and 8 in test mode.
  A check of the captured word would belong in the scan simulation of the
  netlist once the specification gives the fold, and the mutant check does
  not run that simulation.
* ``scan_en`` outside scan mode. Survivor 100 differs from the design only in
  a memory access made with ``scan_en`` high and ``test_mode`` low. The
  interface specification gives ``scan_en`` only as the shift enable of scan
  mode and no outcome for traffic with it high, and in the netlist it shifts
  every chain whatever ``test_mode`` holds. The design plan, Memories and
  wrappers, holds chip enable low for ``scan_en`` or ``test_mode``, which is
  what the design does, but says nothing of the ports. If the specification
  stated that ``scan_en`` stays low outside scan mode, survivor 100 would
  change nothing on a legal input.

Stash age order
---------------

Earlier draws left two kinds of stash age fault, the set of ``younger[e][j]``
stuck at 0, and ``renew[j]`` inverted as the condition of its clear. We applied
each kind by hand to each of the 56 entry pairs. The kicks run fails for all 28
pairs with ``e`` below ``j``, in both kinds, and passes for the 28 with ``e``
above ``j``.

With ``e`` above ``j``, the stuck set only hides that ``e`` is younger than
``j``. Both entries can then look oldest, and the drain takes the lower entry
``j``, which is the true oldest, so no output changes. The inverted clear
behaves the same except in the one cycle after ``e`` and then ``j`` are renewed
in consecutive cycles, when each looks younger than the other. With that fault
for ``j`` = 3 and ``e`` = 4 to 7, the kicks, chains, random, workload and
one-bank runs all passed. Showing it would take a drain attempt in that exact
cycle, whose timing the specification does not fix, so we wrote no test for
it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - mutants alone
     - bench and mutants
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - survivors
     - 8, 12, 29, 100
     - 8, 12, 29, 100
   * - bench runs passed
     - not run
     - 12 of 12
   * - check time
     - 206 s
     - 20 s bench, 172 s mutants

The bench did not change between the two runs, so the survivors are the same
before and after. Coverage and gate simulation were not run.
