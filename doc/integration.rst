Chip integration notes
======================

Fossano-KVA reaches the chip as one hard block, ``kva_top``, which holds eight
placed copies of the hard slice ``kva_slice``. It has no pads and no
``test_mode`` pin. The chip supplies three clocks, two resets, a TAP and the
scan ports, and feeds power from bumps onto the block's M8 and M9 straps. What
is seen at the ports, the request and result formats and the configuration
registers are given in the interface specification. These notes give what the
integrator needs beyond it, and how the hand-off is built.

Pipe-to-result latency is at most 16 cycles without contention, as the
interface specification gives. The pipe and result ports follow the valid and ready
rules of its section Clocks and conventions, and every output of the pipe and
result interfaces comes from a register.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south, under the two middle south slices
     - M5
     - pipe and result ports, pipe by pipe, with ``clk`` and ``rst_n`` between pipes 1 and 2
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` 64 to 135 (the south slices' chains and the top's own), each near its slice or chain
   * - north
     - M5
     - ``scan_in`` and ``scan_out`` 0 to 63, above the slice whose chains they reach
   * - west, at the spine
     - M4
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_clk``, ``scan_en``

The LEF of the hand-off gives every pin's shape. The block routes its signals
on M1 to M7 and keeps M8 and M9 for power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - source and use
   * - ``clk``
     - 851 ps (1.175 GHz)
     - the chip's core clock. It passes the block's scan clock multiplexer and is spread from the middle of the spine to the eight slices and the top's registers
   * - ``tck``
     - 40 ns (25 MHz) or longer
     - the chip's test controller, asynchronous to ``clk``. It clocks the TAP alone
   * - ``scan_clk``
     - 10 ns (100 MHz) or longer
     - the chip's test controller. The clock multiplexer passes it to every scanned register of the top and the slices while the TAP holds scan mode, and passes ``clk`` otherwise

The block's tree starts at its clock multiplexer, so the chip delivers ``clk``
and ``scan_clk`` to the pins and balances against the insertion delay that
the Liberty views carry. Skew is held to 60 ps inside a slice and 120 ps
across the levels, measured flat from the ``clk`` pin. The port budgets count
from the mean clock arrival at the block's registers, and the port registers
stand within 30 ps of it.

Only levels cross between ``tck`` and ``clk``. The memory test request goes
from the TAP to the core clock and done comes back, each through a two-flop
synchronizer, and the 64 fail flags are held while done is high and read only
with done. The chip needs no relation between the two clocks.

Resets
------

Each reset acts on its own domain and needs the other neither before nor
after.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``, active low
     - 16 ``clk`` cycles with ``clk`` running
     - every ``clk`` register of the top and the slices. Seeds, kick limits and SELECT_SEED return to their reset values, the job table is disabled, counters read 0, the memory test done and fail flags read 0, and every queue and pipeline is empty. Every slice then sweeps its table
     - the TAP (instruction, MODE, run) and the SRAM words other than their valid bits
   * - ``trst_n``, active low
     - 2 ``tck`` cycles
     - the TAP. It enters Test-Logic-Reset with IDCODE selected, MODE functional and run 0
     - the whole ``clk`` domain

``rst_n`` may be asserted at any time. It is released inside the block through
a two-flop synchronizer, so its release need not be aligned with ``clk``. ``pipe_ready``
and ``res_valid`` fall as soon as the pin goes low, and ``pipe_ready`` rises
again only after every slice has finished its table sweep, at least 256
cycles after release. A transfer on the pipe or result streams at the first
rising edge of ``clk`` after ``rst_n`` falls may or may not take place. A
request taken then is dropped without a result. Every accepted request that
has not been answered when ``rst_n`` falls is dropped without a result, and
every record is lost.

``trst_n`` alone ends a running memory test, whose done then stays 0, and
leaves scan mode if MODE held it. Traffic in functional mode is not affected.
In scan mode the block holds its own reset inactive, so leaving scan mode
leaves the core undefined, and ``rst_n`` must be asserted before functional
use.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is clocked
by ``tck``, cleared only by ``trst_n`` or Test-Logic-Reset and is on no scan
chain. Every register shifts least significant bit first. ``tdo`` changes on
the falling edge of ``tck`` and is low outside Shift-IR and Shift-DR. The
instruction register captures 0001. The chip keeps its own boundary scan, so
the block's TAP is placed in the chip's TAP chain or behind its test
controller.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - capture
   * - 0x1
     - IDCODE, selected after reset
     - 32 bits
     - 0x1F05A001
   * - 0x2
     - MODE
     - 2 bits
     - the current mode, taken at Update-DR
   * - 0x3
     - MBIST_CTRL
     - 1 bit, run
     - the current run bit, taken at Update-DR
   * - 0x4
     - MBIST_STATUS
     - 65 bits, read only
     - bit 0 done, bit ``1 + 8s + m`` the fail flag of memory ``m`` of slice ``s``
   * - 0xF and every other code
     - BYPASS
     - 1 bit
     - 0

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

MBIST_STATUS captures done as synchronized into ``tck``. Its fail flags are
valid only in a capture whose done bit is 1, and read 0 in any other.

Scan test
---------

Entry and exit, with the TAP in Run-Test-Idle after ``trst_n`` or five
``tck`` cycles with ``tms`` high:

#. Load instruction 0x2 and shift MODE = 2. At Update-DR the clock
   multiplexer passes ``scan_clk`` to every scanned register, the internal
   reset is held inactive, and every SRAM is disabled so that its words stay as
   they were. A second access to MODE reads back the mode now held.
#. Raise ``scan_en`` and shift up to 100 MHz. Every chain shifts at once, so a
   load takes as many ``scan_clk`` cycles as the longest chain has flops.
#. Lower ``scan_en`` for the capture cycles. In scan mode the SRAM read data
   comes from a bypass register in each SRAM wrapper, so no chain captures an
   unknown from an SRAM.
#. To leave, lower ``scan_en`` with ``scan_clk`` stopped, then load MODE = 0
   or reset the TAP. Then assert ``rst_n`` for at least 16 ``clk`` cycles with
   ``scan_en`` low before functional use. The scan flops' enables come
   straight from ``scan_en`` in every mode, so with ``scan_en`` high they
   shift instead of taking the synchronous reset, and the core stays
   undefined. ``scan_en`` stays low in every mode but scan.

Every output register of the top and the slices is on a chain, so in shift
the pipe and result ports show chain data and carry no transfer. ``scan_en``
is held at one value in each mode of the constraints and its changes are not
timed, so the test controller changes it while ``scan_clk`` is stopped.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - flops a chain (ci-build-5)
   * - ``scan_in[16s+c]``, ``scan_out[16s+c]``
     - chain ``c`` (0 to 15) of slice ``s`` (0 to 7)
     - 656 or 657, 10,499 a slice
   * - ``scan_in[128+c]``, ``scan_out[128+c]``
     - chain ``c`` (0 to 7) of the top
     - 2,913 or 2,914, 23,308 in all

The 136 chains hold 107,300 flops, and the scan shift simulation of the
landing check (ci-build-5) shifted through each of them on the routed
netlists of both levels. The chains of a level differ by one flop at most.
A DLLx1 lockup latch stands wherever consecutive cells hang on different
clock-tree branches, and every slice chain ends in one at the slice boundary.
A lockup latch adds no shift cycle. A slice chain's output therefore changes
after the falling edge of ``scan_clk`` and a top chain's after the rising
edge. The chain lists of the hand-off give every chain's cells in shift
order, its lockup latches and the polarity that each flop holds.

Memory test
-----------

Each slice has one March C- engine that tests its eight SRAMs together at
speed, and a sequencer in the top starts all eight engines and gathers their
done and fail flags. Memory ``m`` of a slice is the key SRAM of bank ``m/2``
(``u_banks.g_bank[b].u_key.u_ram``) for even ``m`` and the value SRAM of bank
``(m-1)/2`` (``u_banks.g_bank[b].u_value.u_ram``) for odd ``m``, so its fail
flag is MBIST_STATUS bit ``1 + 8s + m`` for slice instance ``g_slice[s].u_slice``.

The sequence through the TAP:

#. Load instruction 0x2 and shift MODE = 1, then instruction 0x3 and run = 1.
   The memory test request is the level (MODE = 1 and run = 1), passed to
   ``clk`` through a two-flop synchronizer.
#. Entry. The block holds every pipe (``pipe_ready`` low), answers every
   request it has accepted and waits until every slice has been idle for 8
   cycles in a row. It clears done and the fail flags and hands the SRAMs to
   the engines. The engines start 9 cycles later.
#. The test. March C- makes 10 operations at each of 256 addresses, 2,560
   operations, about 2.2 us at 851 ps. A read that differs from the expected
   word sets its memory's fail flag. Done rises in the sequencer once every
   engine has made its last compare, and done and the 64 flags then hold until
   the next entry or ``rst_n``.
#. Load instruction 0x4 and capture MBIST_STATUS until bit 0 reads 1, at the
   earliest 2,560 ``clk`` cycles after the request plus the entry's wait. Read
   the fail flags from that same capture.
#. Exit. Load instruction 0x3 and run = 0 (or MODE away from 1). The engines
   stop, the SRAMs return to the slices 8 cycles later, and 9 cycles after
   that every slice starts a sweep that clears its table in 256 cycles. The
   pipes open once every slice is idle again.

Records held at entry are lost without a result, and RECORDS reads 0
afterwards. Seeds, kick limits, the job table and the counters are kept. A
request that rises again during an exit is taken once the exit is complete.
The memory test simulation runs this sequence on the routed netlists of both
levels with good SRAMs and with one stuck bit (``make bist-sim``).

Constraints and timing views
----------------------------

The block is timed at SS, 0.63 V, 100 C for setup and hold and at FF for
hold, every mode at both, with 5% derates, 25 ps of setup and 8 ps of hold
uncertainty. The modes are func, mbist and shift at both levels, and tap at
the top, where ``bist_en`` switches under an 8-cycle multicycle exception.

The hand-off's constraints are one file a mode, read as the chip reads them.
Each keeps the clocks, the mode's case analysis, the uncertainty, the derates
and the exceptions with their reasons, and leaves out the delays at the
block's ports, the driving cells and the loads, which the chip sets. The
block was closed against these port budgets:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``pipe_valid``, ``pipe_op``, ``pipe_key``, ``pipe_job``, ``pipe_lanes``, ``res_ready``
     - 380 ps input delay from ``clk``
   * - ``pipe_ready`` and the result outputs (``res_valid``, ``res_status``, ``res_count``, ``res_key``, ``res_job``, ``res_lanes``)
     - 425 ps output delay to ``clk``
   * - TAP (``tms``, ``tdi``, ``tdo``)
     - 16 ns from ``tck``
   * - scan ports in shift
     - 4 ns in and 4 ns out from ``scan_clk`` (40% of the period)

The Liberty views are written from each level's routed and extracted layout
with its clock tree, one corner in a session of its own, at the kit's slow
(SS), typical (TT) and fast (FF) libraries. The top's views read the slices'
view of the same corner. The kit has only a typical Liberty model for the
SRAMs, which the constraints derate by 10%, so every figure that rests on it
is an estimate. The flow extracts each level once with the kit's extraction
rules, so the SPEF of each level serves every corner. The top's SPEF holds
the top's own wires only, and a flat analysis reads the slice's SPEF under
each of the eight instances ``g_slice[0].u_slice`` to ``g_slice[7].u_slice``.

Power and IR drop
-----------------

VDD and VSS come from bumps on a 50 um array, in a checkerboard, about 96
bumps with 48 a rail. Each bump lands on the block's M9 straps under its
16 um pad. M8 and M9 carry no signals.

Static drop may reach 3% per rail at 1.25 times the sustained-workload power,
which is 2.4% at the workload power. The block shares it out between its
levels, since their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - IR budget at the workload power
   * - ``kva_top`` grid, from the bumps to the slices' pins
     - 1.9%
   * - ``kva_slice``, inside each slice
     - 0.5%
   * - both
     - 2.4%

The chip's own drop above the bumps is outside these. The plan estimates the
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
     - the constraints of one mode, as above
   * - ``LEVEL_chains.txt``
     - the chain list
   * - ``manifest.txt``
     - every file above with its size and origin, the commit and the run

A generated file says so in its first line. Each mode's constraints are read
on the level's routed netlist in the same run, and the target fails on any
message that reading gives.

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

The manifest gives the level, the commit (``git rev-parse HEAD``) and whether
any tracked file differed from it, the run's name and time, and for each file
its size in bytes and the build file or script it came from, with the time
the flow wrote it. It is written only when every file is there and holds
something. A missing or empty file is named, and ``make handoff`` then fails.

We ran ``make handoff`` on a copy of the landing build ci-build-4, whose
databases it found up to date. It wrote the top's views, which the landing
check does not build, and both folders came out complete (13 files for the
slice and 14 for the top, 136 chains and 96,296 flops in the top's list).
With the top's SPEF taken away it failed on that file alone, and so it did
with the slice's typical Liberty emptied.

Open items
----------

The slice is signed off (slice-signoff-4), and the block as a whole is not.
Its open items are the misses listed under Status in the README, each with
its figure in the sign-off's open items, and they come with the hand-off.
Those that bear on integration are the top's router violations and its routed
timing, flat timing across the levels, the top's hold buffer share and long
scan hop, the crossings that the top's sign-off run still reports at the reset
pin, the scan inputs and the memory test request's synchronizer, and the top's
own IR drop against its share. Until the top routes without violations, its
extraction keeps the layout's faults, so its SPEF, its Liberty views and its
GDS are those of a first pass and not for tape-out. The top's request and
result pipeline has been re-pipelined since the last landing build
(ci-build-4), so the top's hand-off is to be built again from a landing build
of the new RTL.
