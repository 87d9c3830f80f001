Chip integration notes
======================

Fossano-KVA reaches the chip as one hard block, ``kva_top``, 818.64 x 373.41
um, which holds eight placed copies of the hard slice ``kva_slice``. It has no
pads and no ``test_mode`` pin. The chip supplies three clocks, two resets, a
TAP and the scan ports, and feeds power from bumps onto the block's M8 and M9
straps. The ports, the request and result formats, the configuration
registers, ordering and latency are given in the interface specification
(Top ports, Requests, Results, Configuration, Ordering, and Latency and
throughput). These notes give what the integrator needs beyond it.

The hand-off described here is that of top-fix-3, a build of 8a8f4b5, whose
top carries the mends of the design review's rows S4, V2 and V3. It routes
clean and meets setup and hold in every mode and corner in the layout flow, in
flat timing across both levels and in the sign-off's slack check. The sign-off
command passes the slice, and the block as a whole is not signed off. What is still open comes with the
hand-off and is listed at the end.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south, from x = 112.7 to 705.9 um
     - M5
     - pipe and result ports, pipe by pipe (each pipe's request pins, then its result pins), with ``clk`` and ``rst_n`` at x = 409.2 and 409.6 um between pipes 1 and 2
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` 64 to 135 (the south slices' chains and the top's own), each near its slice or chain
   * - north
     - M5
     - ``scan_in`` and ``scan_out`` 0 to 63, above the slice whose chains they reach
   * - west, at the spine (y = 190.6 to 194.1 um)
     - M4
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_clk``, ``scan_en``

The LEF of the hand-off gives the shape of each pin, and VDD and VSS on M9.
The block routes its signals on M1 to M7 and keeps M8 and M9 for power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - source and use
   * - ``clk``
     - 851 ps (1.175 GHz)
     - the chip's core clock. It passes the clock multiplexer and clocks the registers and SRAMs of both levels outside scan mode
   * - ``scan_clk``
     - 10 ns (100 MHz) or longer
     - the chip's test controller. The clock multiplexer passes it in place of ``clk`` while the TAP holds scan mode
   * - ``tck``
     - 40 ns (25 MHz) or longer
     - the chip's test controller, asynchronous to ``clk``. It clocks the TAP alone, on a small separate tree

The clock multiplexer (``u_clock_mux``, an AND-OR cell) is the root of the
core tree and stands at the middle of the spine. Its select is a TAP
register of its own, loaded with MODE = 2 and cleared by ``trst_n`` or
Test-Logic-Reset, through the named buffer ``u_test_mode_buf``. A load of
MODE with 0, 1 or 3 leaves the select low, so a TAP access that leaves MODE at
0 or 3 can be made with traffic running. The cell has no glitch guard, so MODE is changed to or from
scan only with ``scan_clk`` low and no traffic in the block. The chip delivers ``clk`` and ``scan_clk`` to the pins
and balances against the insertion delay that the Liberty views carry.

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - TT
     - FF
   * - ``kva_top``, ``clk``
     - 579.9 to 719.7 ps
     - 428.3 to 527.1 ps
     - 333.8 to 417.1 ps
   * - ``kva_top``, ``tck``
     - 66.8 to 72.4 ps
     - 49.8 to 54.1 ps
     - 39.5 to 43.3 ps
   * - ``kva_slice``, ``clk``
     - 250.6 to 319.3 ps
     - 176.2 to 221.5 ps
     - 131.5 to 169.9 ps

These are the views' shortest and longest clock tree paths for a rising edge
at 20 ps input transition (top-close-2 b for the top, ci-build-6 for the
slice). The views are written with the func
mode's constraints, derates included. That mode holds ``scan_clk`` at 0, so
the views carry no arc for it. ``scan_clk`` reaches the multiplexer from the
west pin and then takes the same tree as ``clk``.

Skew is held to 60 ps inside a slice and 120 ps across the levels, measured
flat from the ``clk`` pin. We measured 42.1 ps in the slice (slice-signoff-5)
and 91.6 ps at SS and 69.9 ps at FF across the levels (top-close-3 b).
The port budgets count from the mean clock arrival at the block's registers.

Only levels cross between ``tck`` and ``clk``. The memory test request goes to
``clk`` and done comes back, each through a two-flop synchronizer, and the 64
fail flags are copied into ``tck`` when done arrives and read only with done. The chip needs no relation between the
two clocks.

Resets
------

Each reset acts on its domain alone, and after power-up it needs the other
neither before nor after. What each does at the ports, and what a reset in
mid-traffic drops, is given in the interface specification, Resets.

At power-up, ``trst_n`` must be asserted no later than 16 ``clk`` cycles
before ``rst_n`` is released. The TAP has no power-on reset, and MODE, run and
the memory test request can come up at any value. Only ``trst_n`` or
Test-Logic-Reset clears them, and with ``tck`` idle only ``trst_n`` can. MODE 2
would clock the core from ``scan_clk`` and hold its reset inactive, and a
request at 1 would start a memory test that holds the pipes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``, active low, asynchronous assertion
     - 16 ``clk`` cycles with ``clk`` running
     - all ``clk`` registers of the top and the slices, then each slice sweeps its table
     - the TAP (instruction, MODE, run) and the SRAM words other than their valid bits
   * - ``trst_n``, active low, asynchronous
     - 2 ``tck`` cycles
     - the TAP, which enters Test-Logic-Reset with IDCODE selected, MODE 0 and run 0
     - the whole ``clk`` domain

``rst_n`` is released through a two-flop synchronizer, so its release need not
be aligned with ``clk``. ``pipe_ready`` and ``res_valid`` fall as soon as the
pin falls, and ``pipe_ready`` rises once all slices have swept their tables, 265
cycles after release in the TAP simulation of the routed top (ci-build-6).
While MODE is 2, the block holds its reset inactive and ``rst_n`` has no
effect, so the reset that must follow scan is asserted after scan mode has
been left (see Scan test).

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. It is clocked by ``tck`` and is on no scan chain. Its registers shift
least significant bit first, from ``tdi`` into its top bit and out of bit 0.
``tdo`` changes on the falling edge of ``tck`` and is driven low, not left
floating, outside Shift-IR and Shift-DR. MODE and run take the shifted value at
the rising edge of ``tck`` that leaves Update-DR. The block has no boundary
scan, which the chip keeps, so the block's TAP is placed in the chip's TAP
chain or behind its test controller.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - capture
     - update
   * - 0x1
     - IDCODE, selected after reset
     - 32 bits
     - 0x1F05A001
     - none
   * - 0x2
     - MODE
     - 2 bits
     - the mode held
     - the mode
   * - 0x3
     - MBIST_CTRL
     - 1 bit, run
     - the run bit held
     - run
   * - 0x4
     - MBIST_STATUS
     - 65 bits
     - bit 0 done, bit ``1 + 8s + m`` the fail flag of memory ``m`` of slice ``s``, all flags 0 while done is 0
     - none
   * - 0xF, 0x0 and 0x5 to 0xE
     - BYPASS
     - 1 bit
     - 0
     - none

.. list-table::
   :header-rows: 1

   * - MODE
     - mode
   * - 0 or 3
     - functional
   * - 1
     - memory test, requested while run is 1
   * - 2
     - scan. ``test_mode`` is high inside the block

Test-Logic-Reset, entered by ``trst_n`` or by five ``tck`` cycles with ``tms``
high, returns MODE to 0 and run to 0. It therefore ends scan mode and aborts a
memory test, so the chip's controller must not pass through it while either
runs.

Test modes
----------

A TAP access that leaves MODE at 0 or 3, or leaves run at 0, can be made
with traffic running and does not disturb it. This covers IDCODE, BYPASS, the
MBIST_STATUS reads and the loading of MODE and run before a request. It is the
tap mode of the constraints, in which ``bist_en`` switches under its 8-cycle
multicycle exception. The other two modes are entered and left as follows,
each from Run-Test-Idle.

Scan test:

#. With ``scan_clk`` low and ``scan_en`` low, load instruction 0x2 and shift
   MODE = 2. At the update the multiplexer passes ``scan_clk``, the internal
   reset is held inactive and the SRAMs are disabled, so that their words
   stay as they were.
#. Raise ``scan_en`` and shift. All chains shift at once, so a load takes
   2,916 ``scan_clk`` cycles, the length of the longest chain (29.2 us at
   100 MHz).
#. Lower ``scan_en`` for the capture cycles. The SRAM read data then comes
   from the bypass registers that the interface specification, Modes,
   describes.
#. To leave, stop ``scan_clk`` low, lower ``scan_en``, then load MODE = 0 or
   reset the TAP. Then assert ``rst_n`` for at least 16 ``clk`` cycles with
   ``scan_en`` low before functional use.

``scan_en`` stays low in all modes but scan, because the scan flops' enables
come straight from it. With ``scan_en`` high during that reset the flops shift
instead of taking the synchronous reset, and the core stays undefined. Its
changes are not timed in any mode of the constraints, so the test controller
changes it while ``scan_clk`` is stopped.

Memory test, with the cycle counts of the memory test simulation of the routed
netlists in ci-build-6 (``make bist-sim``, with no traffic):

#. Load instruction 0x2 and shift MODE = 1, then instruction 0x3 and run = 1.
   The request is the level (MODE = 1 and run = 1), which crosses to ``clk``
   through a two-flop synchronizer.
#. Entry. The sequencer clears done and the fail flags, holds the pipes
   (``pipe_ready`` low), carries out the requests it has accepted and waits
   until all slices have been idle for 8 cycles in a row. Results that the
   result streams have not yet taken wait in the top through the test and come
   out unchanged and in order (interface specification, MBIST). It then hands the SRAMs to
   the engines (``bist_en``), which start 9 cycles later. Counted in ``clk``
   cycles from the rising edge of ``tck`` that enters Update-DR, the pipes
   were held after 51 cycles, 47 of which are the ``tck`` period before run
   takes its new value. ``bist_en`` rose after 60 cycles and the engines
   started after 69.
#. Test. Each engine runs March C- over its eight SRAMs together, 2,560
   operations, as the interface specification, MBIST, gives them. Each
   slice reported done 2,563 cycles after its start (2,632 after the update),
   and the sequencer's done follows 3 cycles later.
#. Load instruction 0x4 and capture MBIST_STATUS until bit 0 reads 1, and read
   the fail flags from that same capture. The TAP simulation of the routed top
   (ci-build-6) read done 1 in its second capture, 4,720 ns after the update.
#. Exit. Load instruction 0x3 and run = 0 (or MODE away from 1). The engines
   stop, the SRAMs return to the slices 8 cycles later, and 9 cycles after that
   each slice starts a sweep that clears its table in 256 cycles. The pipes
   open once all slices are idle again, 336 cycles after the update (337 and
   341 in the TAP simulation, left by MODE = 0 and by run = 0).

Done and the fail flags hold until the next entry or ``rst_n``, so they can be
read after the exit. Records held at entry are lost without a result, and
seeds, kick limits, the job table and the counters are kept. A request that
falls during the entry ends it without a test, and done stays 0. A request
that rises again during an exit is taken once the exit is complete.

Memory ``m`` of slice ``s`` (instance ``g_slice[s].u_slice``) reports in
MBIST_STATUS bit ``1 + 8s + m``:

.. list-table::
   :header-rows: 1

   * - ``m``
     - memory
     - instance under the slice
     - bit
   * - 0, 2, 4, 6
     - key SRAM of bank ``m/2`` (256x64)
     - ``u_banks.g_bank[m/2].u_key.u_ram``
     - ``1 + 8s + m``
   * - 1, 3, 5, 7
     - value SRAM of bank ``(m-1)/2`` (256x128)
     - ``u_banks.g_bank[(m-1)/2].u_value.u_ram``
     - ``1 + 8s + m``

For example, the value SRAM of bank 2 in ``g_slice[6].u_slice`` is memory 5
and reports in bit 54. The stuck bit that the simulation injects there set
that flag alone.

Scan chains
-----------

These are the hand-off chain lists of ci-build-6. The chains of a level lie
within one flop of each other.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - flops a chain
     - flops
     - lockup latches
   * - ``scan_in[16s+c]``, ``scan_out[16s+c]``
     - chain ``c`` (0 to 15) of slice ``s`` (0 to 7), 128 chains
     - 656 or 657
     - 83,992 (10,499 a slice)
     - 6,480 (810 a slice)
   * - ``scan_in[128+c]``, ``scan_out[128+c]``
     - chain ``c`` (0 to 7) of the top
     - 2,915 or 2,916
     - 23,324
     - 643
   * - all
     - 136
     -
     - 107,316
     - 7,123

A lockup latch (DLLx1) stands wherever consecutive cells hang on different
clock-tree branches, and each slice chain ends in one at the slice boundary.
A lockup latch adds no shift cycle. A slice chain's output therefore changes
after the falling edge of ``scan_clk`` and a top chain's after the rising
edge. The scan simulation of ci-build-6 shifted through all 136 chains on the
placed and the routed netlists of both levels and captured no unknown.

The chain list has one line a chain and then one line a cell, in shift order
from ``scan_in`` to ``scan_out``::

   chain scan_in[P] scan_out[P] flops N lockups L output same|inverted
     flop K INSTANCE same|inverted
     lockup INSTANCE CELL

``flop K`` counts the flops from 1 at ``scan_in`` to N at ``scan_out``, so
after N shift cycles flop K holds the bit that entered at cycle N - K + 1.
The last word says whether the flop holds that bit as it entered (same) or
inverted, after the inversions of the flops before it. ``output`` says the
same of the bit at ``scan_out`` after N cycles. A lockup line stands where
the latch sits between two flops. Names are those of the routed netlist, with
the slice instance and a slash in front at the top (for example
``g_slice[3].u_slice/``). The top's list gives the 128 slice chains first and
then its own 8.

Constraints and timing views
----------------------------

The block is timed at SS for setup and hold and at FF for hold, every mode at
both, with 5% derates, 25 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - corner
     - library
     - use
   * - SS
     - 0.63 V, 100 C
     - setup and hold, the slow view
   * - TT
     - 0.70 V, 25 C
     - the typical view
   * - FF
     - 0.77 V, 0 C
     - hold, the fast view

.. list-table::
   :header-rows: 1

   * - mode
     - levels
     - clocks
     - held by case analysis
   * - func
     - both
     - ``clk``, and ``tck`` at the top
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 0
   * - mbist
     - both
     - ``clk``, and ``tck`` at the top
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 1
   * - tap
     - top
     - ``clk``, ``tck``
     - ``test_mode`` 0, ``scan_en`` 0. ``bist_en`` switches under an 8-cycle multicycle exception
   * - shift
     - both
     - ``scan_clk`` (at the slice's ``clk`` pin), and ``tck`` at the top
     - ``test_mode`` 1, ``scan_en`` 1

The hand-off's constraints are one file a mode, read as the chip reads them.
Each keeps the clocks, the mode's case analysis, the uncertainty, the derates
and the exceptions with their reasons, and leaves out the delays at the
block's ports, the driving cells and the loads, which the chip sets. The
exceptions that the chip inherits bound the paths from ``rst_n`` to 851 ps
and those from ``trst_n`` to 10 ns, bound every path between ``tck`` and the
core clock to one core period, and drop the setup check of the scan ports
outside shift and of the pipe and result ports in shift. The block was closed
against these port budgets:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``pipe_valid``, ``pipe_op``, ``pipe_key``, ``pipe_job``, ``pipe_lanes``, ``res_ready``
     - 380 ps input delay from ``clk``
   * - ``pipe_ready``, ``res_valid``, ``res_status``, ``res_count``, ``res_key``, ``res_job``, ``res_lanes``
     - 425 ps output delay to ``clk``
   * - ``tms``, ``tdi``, ``tdo``
     - 16 ns from ``tck``
   * - ``scan_in``, ``scan_out`` in shift
     - 4 ns in and 4 ns out from ``scan_clk`` (40% of the period)

The Liberty views are written from each level's routed and extracted layout
with its clock tree, each corner by a run of the layout tool of its own,
because with several corners loaded every view takes the slow clock to output
and hides hold misses. The top's views read the slices' view of the same
corner. The kit has only a typical Liberty model for the SRAMs, which the
constraints derate by 10%, so the figures that rest on it are estimates. The
flow extracts each level once with the kit's extraction rules, so the SPEF of
each level serves all three corners. The top's SPEF holds the top's own wires
only, and a flat analysis reads the slice's SPEF under each of the eight
instances ``g_slice[0].u_slice`` to ``g_slice[7].u_slice``.

Power and IR drop
-----------------

VDD and VSS come from bumps on a 50 um array, in a checkerboard, about 96
bumps with 48 a rail. The array starts at (9.35, 40) um from the block's
lower left corner with a VDD bump, so that a column of bumps passes within
2.6 um of every slice's middle, and the chip's bump map must keep that origin.
Each bump lands on the block's M9 straps under its 16 um pad. M8 and M9 carry
no signals.

Static drop may reach 3% per rail at 1.25 times the sustained-workload power,
which is 2.4% at the workload power. The block shares it out between its
levels, since their drops add. The measured figures count each SRAM at its
stated power (3.5 mW or 6 mW), so they are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - IR budget at the workload power
     - measured
     - run
   * - ``kva_top`` grid, from the bumps to the slices' pins
     - 1.9%
     - 2.03% on VDD and 2.15% on VSS on top-fix-1, with the bump array from (9.35, 40) (open)
     - top-signoff-8
   * - ``kva_slice``, inside each slice
     - 0.5%
     - 0.382%
     - slice-signoff-4
   * - both
     - 2.4%
     -
     -

The chip's drop above the bumps is outside these. The plan estimates the
workload power at 0.8 W, of which the 64 SRAMs take 304 mW (estimate).

Building the hand-off
---------------------

``make handoff`` builds both levels through the flow where their final
databases and views are missing or out of date, and then writes one folder a
level, ``build/handoff/kva_slice`` and ``build/handoff/kva_top``. Each run
empties the level's folder first. ``HANDOFF_RUN=NAME`` names the run in the
manifest. Nothing of the hand-off is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.odb``
     - the routed database with fill, as the flow's layout tool writes it
   * - ``LEVEL.def``
     - the same layout as DEF, for other tools
   * - ``LEVEL.gds``
     - the layout. The top's holds the eight slices merged from the slice's GDS
   * - ``LEVEL.v``
     - the scan-inserted routed netlist, without fill and tap cells. The top's names ``kva_slice`` as a module, which the slice's netlist gives
   * - ``LEVEL.spef``
     - the parasitics of the level's one extraction
   * - ``LEVEL.lef``
     - the abstract. The slice's leaves the ceded M6 band along its spine edge open to the top's buses
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the timing views at SS, TT and FF
   * - ``LEVEL_MODE.sdc``
     - the constraints of one mode, as above (three modes for the slice, four for the top)
   * - ``LEVEL_chains.txt``
     - the chain list
   * - ``manifest.txt``
     - the files above with their sizes and origins, the commit and the run

The constraints, chain lists and manifests that the hand-off writes say in
their first line what generated them. Each mode's constraints are read on the
level's routed netlist in the same run, and the target fails on any message
that reading gives. The manifest gives the level, the commit
(``git rev-parse HEAD``) and whether any tracked file differed from it, the
run's name and time, and for each file its size in bytes and the build file
or script it came from, with the time the flow wrote a copied file. It is
written only when all files are there and hold something. A missing or empty
file is named, and ``make handoff`` then fails.

The hand-off of these notes was made by ``make handoff HANDOFF_RUN=top-fix-3``
in the top-fix-3 build folder on 2026-12-26, after the flow had written the
top's LEF and its three Liberty views, which the landing check does not build.
It wrote 13 files for the slice and 14 for the top, each folder with its
manifest. Both manifests record commit 789bf40 as clean, whose flow inputs are
those of 8a8f4b5. The constraints of each mode read on the routed
netlists without a message, and the chain lists hold 16 chains for the slice
and 136 for the top. Earlier, on a copy of ci-build-4, we had seen the target
fail on the missing file alone with the top's SPEF taken away, and so with the
slice's typical Liberty emptied.

Open items
----------

The slice is signed off (slice-signoff-7), and the block as a whole is not.
The top's hand-off is therefore its best routed database with correct function,
not a signed-off one. These items come with it, each with its figure under its
key in the sign-off's open items.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - the top's sign-off
     - on this hand-off's layout slack and electrical pass (top-signoff-10, the two checks alone). The other checks ran on layouts that differ from it only in the routing ECO: 21 passed on top-fix-2 (top-signoff-9), drc and power on top-fix-1 (top-signoff-8), and clocks, sdc, constrained, exceptions, levels, goals and record have not reported on any whole run
     - SIGNOFF PASS
   * - IR drop as the sign-off reads it (``kva_top:ir``)
     - 2.03% on VDD and 2.15% on VSS on top-fix-1 (top-signoff-8), with the bump array from (9.35, 40) and each slice at its own run's 86.86 mW
     - 1.9% (the top's share)
   * - scan hop at the top (``kva_top_chain_hops``, ``kva_top_routed_chain_hops``)
     - 145.2 um, where the one chain that leaves the south margin's port queues crosses a south slice
     - 40 um

The top's routing, setup and hold in the flow, in flat timing and in the
sign-off, its slews, equivalence, hold buffer share and crossings are closed. These figures of the hand-off's
layout (top-fix-3, but where the row names another run) stand against their
limits:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - slice
     - top
   * - router violations
     - 0
     - 0
     - 0
   * - routed setup, every mode, SS
     - 0 ps or more
     - +36.2 ps
     - +2.7 ps
   * - routed hold, every mode, SS and FF
     - 0 ps or more
     - +40.5 ps and +11.7 ps
     - +14.7 ps and +9.9 ps
   * - flat timing across both levels, setup and hold
     - 0 ps or more
     -
     - +5.8 ps, and +14.7 ps at SS and +9.9 ps at FF
   * - sign-off setup and hold, every mode, SS, TT and FF
     - 0 ps or more
     - +40.3 ps and +11.0 ps (slice-signoff-7)
     - +17.0 ps and +4.8 ps (top-signoff-10)
   * - hold buffers
     - under 7% of cell area
     - 2.60%
     - 5.50%
   * - SLVT cells
     - at most 28%
     - 13.8%
     - 21.0%
   * - slew at every pin, every mode and corner
     - 320 ps
     - pass (slice-signoff-7)
     - pass, worst 317.1 ps at SS (top-signoff-10)
   * - IR drop of the level alone, at the workload power
     - 0.5% and 1.9%
     - 0.382% (slice-signoff-5)
     - 2.03% on VDD and 2.15% on VSS on top-fix-1 (open, top-signoff-8)
   * - scan and memory test simulations of the routed netlists
     - pass
     - pass
     - pass
   * - TAP simulation of the routed top
     - pass
     -
     - pass
