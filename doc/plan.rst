Fossano-KVA design plan
=======================

Fossano-KVA sums parameter-server updates inside the switch. Four pipes send
updates of a 48-bit key, an 8-bit job tag and four INT32 lanes. The top,
``kva_top``, hashes each key and job to one of eight identical slices,
``kva_slice``, which add the lanes into a two-way cuckoo table in SRAM with
saturation. Every request gets exactly one result on its own pipe.

The target is ASAP7 at 851 ps (1.175 GHz) at SS, 0.63 V and 100 C, with about
36,000 cells a slice, 28,000 at the top and 64 SRAMs. We harden the slice once
and place it eight times. What is seen at the ports and registers is given in
the interface specification. This document covers how the design meets it.

Data flow
---------

* Each pipe's request enters an input register with a skid entry in the south
  margin beside its pins, and then an arrival register with a skid entry in a
  strip along the spine's south side, 150 um straight above the pins.
* At the spine centre the ingress decodes the opcode, looks up the job table and
  selects the slice from the select hash, and keeps two decoded requests for
  each pipe. Configuration requests go to the configuration unit, which owns
  the job table, the top counters and the slice configuration bus. A pipe's
  ingress decodes nothing behind a configuration request until the unit has
  finished it, so later requests see the table and seed that it leaves.
* The request crossbar gives each slice a 4:1 round-robin arbiter at the centre,
  beside the four ingress heads. A granted head leaves through its pipe's send
  register to a queue of three entries in the slice's port strip, under the
  slice's request pins.
* The slice pipeline handles one operation a cycle in order and writes its
  result into a 16-entry result FIFO.
* Each slice's result crosses the spine into a capture queue of three entries
  at the centre. The result crossbar gives each pipe a 9:1 round-robin arbiter
  over the eight capture queues and the top's own replies (REJECTED and
  configuration answers), and a send register to the pipe's output queue in
  the south margin beside the result pins. That queue has four places, the
  register that drives the result pins and three entries behind it.

Crossings of the top
--------------------

The centre, the port strips and the south margin lie up to 350 um apart, which
is about 150 ps of buffered wire at the slow corner. The first routed top
missed setup by up to 282 ps on paths that made such a trip twice in one
cycle, with arbitration or a clock gate at the far end (runs, ci-build-4). We
therefore keep to these rules.

* Handshake, arbitration and clock gate logic reads only registers within
  150 um of it. The units that arbitrate together (the four ingress heads, the
  eight request arbiters, the eight capture queues and the four result arbiters)
  share one box of at most 300 um at the middle of the spine.
* A longer crossing starts at a register and ends at a register. The only logic
  allowed on it is a multiplexer at the receiving end, whose select also comes
  from registers.
* Flow control across a long crossing is by credits. The sender counts the
  receiver's free entries, and the receiver returns a registered pop, or, where
  the receiver's consumer has a registered ready of its own, that ready. The
  queue at the receiver has as many entries as the round trip has cycles, so
  one transfer a cycle never waits for a credit.
* A clock gate's enable comes from registers or block pins beside the gate.
  Each receiving queue therefore takes the crossing into a landing register
  without an enable and writes its entries from there. A queue whose handshake
  reaches another box uses enable multiplexers instead of clock gates. The
  output queue writes its entries through multiplexers from the crossing and
  loads its head register, which drives the result pins, through a clock gate
  enabled from ``res_valid`` and the ``res_ready`` pin, so that the pin, which
  arrives 380 ps into the cycle, drives one gate and not 196 multiplexers.
* Every status that the centre combines from a slice or the south margin
  (``idle``, ``empty``, ``bist_done``, the fail flags, ``pipe_ready`` and the
  south and arrival valids) is registered at the centre first. Every control
  that the centre sends to a slice (the configuration bus and ``quiesce``) is
  registered again in the slice's port strip. The waits that read them count
  the extra cycle.

.. list-table::
   :header-rows: 1

   * - crossing
     - length
     - flow control
     - round trip
     - entries at the receiver
   * - south input register to arrival register
     - 150 um
     - registered ready
     - 2 cycles
     - 2
   * - arrival register to ingress
     - up to 150 um
     - registered ready
     - 2 cycles
     - 2
   * - pipe send register to port strip
     - up to 350 um
     - credits from the slice's registered ``req_ready``
     - 3 cycles
     - 3
   * - slice result port to capture queue
     - up to 350 um
     - credits from a registered pop, counted in the strip
     - 3 cycles
     - 3
   * - result send register to output queue
     - about 300 um
     - credits from a registered pop, counted at the centre
     - 4 cycles
     - 4 (the head register and three entries)

The round trips are counted from the cycle in which a credit is spent to the
first cycle in which it can be spent again.

* Port strip. The arbiter grants in cycle g and the pipe's send register and the
  grant register cross in g+1 into the strip's landing register. The slice can
  take the request in g+2, read through the landing register. Its ``req_ready``
  is a register in the slice, so it crosses back in g+2 and lands at the
  centre. In g+3 the centre counts the pop in its copy of the strip's queue and
  can grant again. The centre's copy follows the strip's queue exactly, since
  both count the same grants and the same ``req_ready``.
* Capture queue. The strip raises ``res_ready`` from its credit count, and the
  result crosses in the cycle t of the transfer into the centre's landing
  register. An arbiter can take it in t+1, and the registered pop crosses back
  in t+2 into the strip's credit register, a shift register whose shift is the
  only logic at the receiving end. ``res_ready`` is high again in t+3.
* Output queue. The arbiter grants in u and the send register crosses in u+1.
  ``res_valid`` is high in u+2, when ``res_ready`` can take the result. The
  registered pop crosses back in u+3 and the arbiter can grant again in u+4.

Draining and reset follow from the centre's copies.

* A slice is settled when the centre's copy of its strip queue is empty, no
  grant is on its way and three cycles have passed since the centre saw the
  slice take the last request. The slice's ``idle`` is valid three cycles after
  it takes a request, and the centre sees both the pop and ``idle`` one cycle
  late, so the landed ``idle`` then covers every request sent.
* ``quiesce`` stops only the slice's stash drain, and never its ``req_ready``.
  An update accepted on another pipe before a slice seed write may still be in
  that pipe's input, arrival or ingress stage when the write reaches the
  configuration unit, with no slice decoded yet. So the write first holds every
  pipe's input until the other pipes' input and arrival stages are empty and no
  ingress entry holds an update for the slice. It then masks the slice in its
  request arbiter, so that nothing new is granted to it, raises ``quiesce`` and
  waits until the
  slice is settled and its landed ``idle`` is high. Requests already in the
  strip or on their way are taken by the slice and counted before the seed
  changes. ``quiesce`` reaches a slice one cycle later than before and its
  ``idle`` comes back one cycle later, so the write waits five cycles after
  raising ``quiesce`` instead of three before it reads ``idle``.
* A SELECT_SEED write stops decoding on all four pipes. It is decided only when
  every ingress entry is a configuration request or empty, every slice is
  settled and every landed ``idle`` is high, so every request hashed with the
  old seed has reached its slice before the seed changes. It also waits until
  no result is held in a capture queue, a send register or an output queue
  (one flag registered at the centre), so that the held results of a key leave
  before the first result of its next update, which the new seed may send to
  another slice.
* Each pipe's ingress hashes with a copy of the select seed of its own, which
  follows the configuration unit's register one cycle behind. One register read
  by the adders of all four pipes lost about 100 ps to its fan-out at placement.
  Decoding resumes two cycles after a SELECT_SEED write at the earliest, and an
  assertion checks at every decode that the copy equals the register.
* The memory test sequencer's drained condition reads the registered copies of
  ``pipe_ready`` and the south and arrival valids, the ingress entries, the
  grants on their way and the copies of the strip queues. Its waits of 8 quiet
  cycles start one cycle later, which only lengthens them.
* Every unit of the top takes its synchronous reset from a register of its own
  one cycle behind the reset synchronizer, so both ends of every crossing clear
  their queues, landing registers and credit counts in the same cycle.
  Requests and results in flight when ``rst_n`` falls are dropped, as in the
  first design, and the pipes open again only after the start-up wait.

With these depths one pipe and one slice each pass one transfer a cycle when
nothing downstream stalls, so the hot slice is limited by the slice itself
(0.85 a cycle or more) and not by the crossbar. A queue one entry short would
pass at most two transfers in three cycles or three in four.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0 IN
     - request register
   * - S1 SEL
     - pick a pending reinsert, else the request, else a stash drain. Reserve a result FIFO entry for an update
   * - S2 HASH1, S3 HASH2
     - both way hashes of key and job, giving a bank bit and an index for each way
   * - S4 READ
     - read the way 0 candidate (bank 0 or 1) and the way 1 candidate (bank 2 or 3). Reserve a write queue entry and take the write queue snapshot
   * - S5 DATA
     - SRAM data into registers after the way multiplexers
   * - S6 CMP
     - compare key and tag against both candidates, the stash and the kick queue, with forwarding. Decide hit, insert, chain start, spill or overflow
   * - S7 ACC
     - saturating add, count and completion test. Commit every change of state
   * - S8 OUT
     - result into the result FIFO

Every change of state is made at the end of ACC. A slot write goes into a write
queue of eight entries shared by the four banks, which coalesces by bank and
index and drains up to two entries a cycle into banks not read in that cycle.

Only these stalls exist:

* SEL: a pending reinsert (the request waits), no free result FIFO entry for an
  update, the clearing sweep, MBIST.
* READ: the write queue reservation. An operation passes READ only when the
  queue has a free entry for it and for every operation in DATA, CMP and ACC.
  Otherwise READ and the stages before it hold for a cycle, the banks are not
  read, and the queue drains.

No stage after READ ever stalls. Operations at CMP see the state left by every
older operation through four sources, the youngest winning: the operation in
ACC by the one-cycle accumulate loop, the two commits made after this
operation's read (a two-entry commit history), the write queue snapshot taken
at READ, then the SRAM data.

Table rules
-----------

The table rules that the benches check are in the interface specification,
Table rules. The following were decided while writing the models.

* The kick limit counts every eviction of a chain, the one that starts it
  included. With limit 0 a miss whose candidates are both full evicts nothing
  and its new record goes straight into a free stash entry when it commits. It
  needs no kick queue entry and does not flip the toggle. With limit ``L`` the
  chain start is the first eviction, and the kick queue entry keeps the
  evictions still allowed, ``L`` - 1, taken from the limit that held at the
  start.
* A reinsert tries only the homeless record's other way. If that slot is free
  the chain ends there. If it is occupied and evictions are still allowed, the
  resident is evicted. Otherwise the homeless record goes to the chain's
  reserved stash entry, the slot is left as it is, and the chain ends.
* A chain owns its kick queue entry and its stash reservation from the commit
  that starts it until its last reinsert commits. A reinsert of a completed
  (dead) record frees both and does nothing else.
* At most one stash drain is in flight. A drain carries the key it was issued
  for and does nothing if the stash entry no longer holds that key at CMP,
  because the entry can be freed and reused between SEL and CMP.
* A miss with fan-in 1 answers COMPLETE and stores nothing.

Throughput
----------

At one offered update a cycle, fan-in 8 and 45% occupancy, both candidates are
full for about a fifth of inserts. With one insert every eight updates that is
0.022 chain starts a cycle. Each chain makes about 2.5 reinserts, and each
reinsert takes an issue slot, so about 0.055 slots are lost an update. A step
takes 7 cycles from SEL to commit, so about 0.022 x 2.5 x 8 = 0.44 chains are in
flight on average and four kick queue entries rarely run out. READ holds in a
few per cent of cycles. That gives about 1 / 1.06 x 0.96 = 0.9 a cycle against
the 0.85 required, which is close. The slice bench measures it in the first
trial. If it falls short, the kick queue will carry both hashes so that a
reinsert skips the hash stages.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``kva_sram_key``
     - fakeram_256x64 (16.72 x 42 um), key 48, tag 8, count 7, valid 1
   * - ``kva_sram_value``
     - fakeram_256x128 (16.72 x 84 um), four lanes
   * - ``kva_clock_gate``
     - ICGx1, SE from ``scan_en``
   * - ``kva_clock_mux``
     - scan clock multiplexer, selected by ``test_mode``
   * - ``kva_sync``, ``kva_reset_sync``
     - two-flop synchronizers
   * - ``kva_test_buf``
     - named buffers for ``test_mode`` and ``bist_en`` at the top, so that constraints can name their pins

The SRAM wrappers contain the MBIST multiplexer and hold chip enable low for
the whole scan test (``scan_en`` or ``test_mode``). In ``test_mode`` the read
data comes from a bypass register a quarter of the word wide, repeated across
the word, which captures the SRAM's inputs after the MBIST multiplexer. No scan
flop then captures an unknown from an SRAM output, and the wrapper's inputs are
observed by scan. The kit gives only a typical Liberty model for the SRAMs, so we derate it
by 10%. Clock to output is 218 ps (240 ps derated) and setup and hold are 50 ps.
Every figure below that uses these numbers is an estimate. The RTL uses read
data only in the cycle after a read.

Clocks, resets and modes
------------------------

``clk`` enters at the south edge in the centre channel, passes
``kva_clock_mux`` and is spread from the spine centre along the spine to the
eight slice clock pins and the top's registers. SRAM clock pins join the
register tree. ``tck`` has its own small tree for the TAP. Skew is at most 60 ps
in a slice and 120 ps across levels, measured flat.

Only levels cross between ``tck`` and ``clk``, through two-flop synchronizers:
the MBIST request from the TAP, and done back. The 64 fail flags are held stable
while done is high. The TAP copies them at the first ``tck`` edge that sees
done and shows done three edges later, so a reset that clears done and the
flags together in ``clk`` never reaches a capture that shows done. So a reset
of either side alone needs no handshake recovery. Each reset's effect and minimum length are in the
interface specification, Resets.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - port budgets
   * - func
     - ``clk`` 851 ps, ``tck`` 40 ns asynchronous
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 0
     - pipe 380 ps in, result 425 ps out, TAP 16 ns
   * - mbist
     - ``clk``, ``tck``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 1
     - the same
   * - tap
     - ``clk``, ``tck``
     - ``test_mode`` 0, ``scan_en`` 0. ``bist_en`` switches under its multicycle exception
     - the same
   * - shift
     - ``scan_clk`` 10 ns on every scanned register, ``tck`` on the TAP
     - ``test_mode`` 1, ``scan_en`` 1
     - scan ports 4 ns (40% of the period), TAP 16 ns

``bist_en`` changes only with every slice idle and ``bist_start`` low for 8
cycles on each side of the change, so its paths get an 8-cycle multicycle
exception, which a testbench assertion backs. Functional ports are not timed in
shift, because the pipes are idle while the chains shift. Port budgets count
from the mean clock arrival at the registers, and port registers stay within
30 ps of it.

Test
----

* Scan: 16 chains a slice and 8 at the top, balanced to one flop at each level,
  no hop over 40 um. Flops are swapped to scan flops after the floorplan and
  stitched by location after global placement. A lockup latch ends every chain
  at the slice boundary and sits wherever consecutive cells hang on different
  clock-tree branches. In the landing build ci-build-6 the slice's 16 chains
  hold 10,499 flops, 656 or 657 a chain, and the top's 8 chains hold 2,915 or
  2,916 each. All chains shift at once, so a load takes 2,916 cycles, 29.2 us
  at 100 MHz. We had planned about 553 a slice chain from the first estimate
  of about 8,850 flops a slice (Cell budget), which counted only the result
  FIFO, the pipeline stages, the write queue, the stash and the kick queue.
  It left out about 1,700 flops: the commit and accumulate histories that
  forwarding needs (779), the input queue (391), the counters and
  configuration registers (240), the SRAM bypass registers (192) and the
  memory test engine and slice control (96).
* The TAP is not on a chain and stays on ``tck``. A register of its own,
  loaded with MODE = 2, drives ``test_mode``, so that the clock multiplexer's
  select never comes from a decode of two flops, which can pulse while both
  change. A scanned copy would take chain data on the first shift edge and
  switch the clocks back in mid-shift. The TAP is tested through its
  own IDCODE and BYPASS access. ``rst_n`` leaves it alone, and ``trst_n`` or
  Test-Logic-Reset through ``tms`` returns it to IDCODE and functional mode.
* Synchronizer flops with an asynchronous reset get a scan multiplexer, and
  ``test_mode`` holds the reset inactive.
* The first stage of the memory test request's synchronizer stays off the
  chains, so that it feeds its second stage alone. The second stage is a scan
  flop and observes it.
* The top's south margin holds about 4,660 scan flops of the port queues, 1.6
  chains, which must stand beside their pins. It fills one chain, and one chain
  crosses once from the margin's remainder to the spine over a south slice, a
  hop of about 145 um that no flop can shorten (open).
* MBIST: one March C- engine a slice runs its eight SRAMs together at speed,
  2,560 operations (2.2 us). The top sequencer starts every engine and gathers
  done and 64 fail flags. The sequence is in the interface specification,
  MBIST.

Floorplan of the slice
----------------------

The slice is about 187 x 134 um, drawn with the spine edge at the bottom.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - aspect ratio
     - 1.40
     - 187 / 134
   * - area
     - 25,058 um2
     - 187 x 134
   * - macros
     - 8,427 um2
     - 4 x 702.2 + 4 x 1,404.5
   * - cells at 63% routed
     - about 7,360 um2
     - 0.63 x 25,058 - 8,427
   * - cells at synthesis (about 56%)
     - about 5,600 um2
     - 0.56 x 25,058 - 8,427. Scan flops (about 8,850 at 0.36 um2, 3,190 um2), taps, tree and repair add the rest
   * - SRAM column width
     - 50.2 um a side
     - 3 x 16.72
   * - pin-edge channel
     - about 6 um
     - SRAM registers, multiplexers and hold buffers
   * - centre width
     - about 75 um
     - 187 - 2 x (50.2 + 6)
   * - M6 band
     - about 45 um tall
     - a third of the height, along the spine edge
   * - band tracks
     - about 620 free
     - 44.7 / 0.064 = 698 M6 tracks less about 80 under the power straps

We fix the outline at RTL freeze from the trial, so that the routed slice, with
taps, clock tree and repair, sits at 63% including the macros. The RTL froze at
commit 80e4fea with LANES = 4. The SRAM wrappers' scan bypass had grown the
slice to 31,753 cells at synthesis, and the flow sizes its outline from that
count to 190.134 x 135.810 um (25,822 um2, 1.400:1). The figures above keep the
trial's 187 x 134 um.

* The SRAMs stand in three columns on each side against the back edge, 84 um
  tall. Way 0's two value macros and its stacked pair of key macros are on the
  west, mirrored so that their pins face east. Way 1's are on the east.
* Compare, forwarding and accumulate logic sits in the centre between the
  columns.
* The band along the spine edge holds the port registers, the result FIFO, the
  configuration registers and the chain ends. The slice routes no M6 signal
  there, and its M6 power straps cross the band at about 10 um pitch so that
  the band's cells stay inside the drop budget.
* Over the SRAM columns the slice keeps all of M6 except its power straps for
  the bank crossbar, which moves 192-bit records among the four banks.
* Pins: about 490 on the spine edge (request 195, result 198, configuration
  44, MBIST 11, scan 32, and 10 of control, clock and reset), about 0.38 um of
  edge a pin.

Floorplan of the top
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - width
     - 818.6 um
     - 4 x 190.1 + 3 channels + 2 margins, each at most 12 um once the slices stand on the 0.432 um grid of their M5 pins
   * - height
     - 373.4 um
     - 2 x 135.8 + 66.2 spine + 24 um south margin + about 12 um north margin
   * - spine
     - 66.2 um
     - see below
   * - signal pins
     - 1,817
     - pipes 752, results 784, scan 272, TAP 5, clocks, reset and scan enable 4

* Two rows of four slices with channels and margins of at most 12 um, but for
  the south margin of 24 um. It holds the pipes' input queues and the result
  output queues beside their pins, about 4,700 scan flops, and at 12 um their
  wires overflowed it at the first global route of the re-pipelined top and
  spilled over the south slices, which leave no horizontal track below M7. North-row
  copies stand R0 above the spine, south-row copies are mirrored (MX) below it,
  so every port edge and band faces the spine.
* The pipe and result pins spread from the middle of the west south slice to
  the middle of the east one (598 um), pipe by pipe. Their input and output
  registers stand in the south margin beside them, and the buses cross the
  south slices straight up on M7. Spread over the two middle slices alone
  (392 um), pipe 1's output queue and pipe 2's input registers met at the
  mouth of the middle channel and global routing overflowed there.
* Each pipe's arrival register stands in a strip along the spine's south side,
  above that pipe's pins. The ingress, the job table, the configuration unit,
  the request and result arbiters, the pipes' send registers, the capture queues
  and the memory test sequencer share the centre box, at most 300 um wide at the
  middle of the spine, so that every arbitration stays within 150 um of the
  registers it reads. The box holds about 5,200 um2 of cells at synthesis, about
  6,000 um2 once its flops are scan flops, so at half density it needs about
  40 um of the spine's height over its 300 um. The port strips and arrival
  strips take 21 um more, which sets the spine at 66 um (50 um in the first
  design, whose centre box was 390 um wide).
* Each slice's port strip stands at the spine edge under the slice's request
  pins and is 96 um wide, so that it also covers the configuration, memory test
  and reset pins and the first result pins (``res_valid`` and ``res_ready``). It
  holds the landing register and three-entry queue of the slice's requests, the
  credit count that drives ``res_ready``, the registered copies of the
  configuration bus and ``quiesce``, and the slice's copy of the memory test
  start. Only the four pipes' send registers and the grant bits then run along
  the spine to the strips.
* Each pipe's output queue stands in the south margin beside the pipe's result
  pins.
* The clock multiplexer, the root of the tree, stands at the middle of the
  spine. The channels between slices keep no rows, so that no buffer draws a bus
  into them.
* The spine keeps no cells for 12 um above the mouth of each south channel and
  6 um to either side. The nets that still run up the centre channel then spread
  into the spine before they meet its cells. With cells at the mouth the first
  routed pass left 1,285 of its 1,485 router violations there (runs, top-route-2).
* The router lets wires slide off the tracks where they crowd, and routes what
  is left again in up to three further passes on the routed wires.
* The TAP sits at the west end, beside its pins.
* Across the middle of the spine run the four send registers (780 wires) and
  the result buses of the slices on the far side of the centre (about 800
  wires), 2,300 wires with configuration and memory test. On M4 and M6 the 66 um spine
  has 66 / 0.048 + 66 / 0.064 = 1,375 + 1,031 tracks, and each ceded band about
  650 more on M6. A 35 um spine overflowed 41,012 tracks at the first global
  route, all of it horizontal around the centre.
* The top routes M1 to M7 and the slice M1 to M6.

Power grid and IR drop
----------------------

* The slice has M1 and M2 rails, M5 straps across the SRAMs' M4 pins, and M6
  straps outside the band (about 10 um pitch inside it) as its pins.
* The top adds M7 straps down to the slices' M6, and M8 and M9 straps fed by
  bumps on a 50 um array with VDD and VSS in a checkerboard, same-rail bumps
  70.7 um apart. Each bump is a set of source points on the M9 straps under its
  16 um pad. M8 and M9 carry no signals, so each rail takes about 40% of each
  layer.
* The array starts at (9.35, 40) um, so that a column of bumps stands within
  2.6 um of the middle of every slice (the slices' pitch of 201.744 um is close
  to four bump pitches). The sign-off draws each slice's current at the middle
  of its supply pins, and with the array from (30, 40) VDD read 2.60% at the slices
  against 2.02% with this origin, on the same grid (top-close-3 b).
* The array gives about 16 x 6 = 96 bumps, 48 a rail. At 0.8 W and 0.63 V that
  is 1.27 A, about 26 mA a bump.

Static drop is linear in power, so the 3% allowed at 1.25 times the workload
power is 3 / 1.25 = 2.4% at the workload power. We give the top 1.9% and the
slice 0.5%, since the drops of the two levels add. The SRAMs count 32 x 3.5 mW
+ 32 x 6 mW = 304 mW of an estimated 0.8 W, about 3.0 W/mm2 over 810 x 330 um.
A disc estimate with an effective 0.9 ohm a square gives about 0.6% across M8
and M9. The first IR run on the trial grid replaces these estimates.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - pipe input to the south input register
     - 851 - 380 - 25 = 446 ps, less OCV and the register's offset from the mean clock arrival, for a few um of wire
   * - south output register to result output
     - 851 - 425 - 25 = 401 ps, less clock to output, OCV and the offset
   * - SRAM output to the channel register
     - 851 - 25 - 240 = 586 ps, about 500 ps after setup and OCV for the way multiplexer (estimate)
   * - channel register to SRAM input
     - 851 - 25 - 55 = 771 ps less clock to output (estimate)
   * - accumulate loop
     - one cycle, 826 ps: register, multiplexer, 32-bit saturating add, register
   * - top to slice and slice to top
     - register to register, up to about 350 um between the centre and the far slice's port strip, with only the receiving multiplexer. The slice's ports are driven from registers in its port strip, so the slice's 340 ps port budget covers a few um of wire and the strip queue's output multiplexer

Cells use RVT flops and clock buffers, LVT logic and SLVT only where repair
needs it (at most 28% of cells). Hold buffers stay under 7% of cell area.

Latency
-------

An update's uncontended latency is 16 cycles, eight at the top and eight in
the slice. Cycle 1 is the one in which the pipe's handshake completes.

.. list-table::
   :header-rows: 1

   * - cycle
     - where the request or result is at the end of the cycle
   * - 1
     - south input register
   * - 2
     - arrival register or its skid entry, 150 um above the pins
   * - 3
     - ingress entry, decoded and hashed
   * - 4
     - pipe send register, after the request arbiter's grant
   * - 5
     - landing register of the slice's port strip
   * - 6 to 13
     - the slice, from its input queue (S0), written in the cycle the strip offers the request, to its result register
   * - 14
     - landing register of the capture queue at the centre
   * - 15
     - pipe's result send register, after the result arbiter's grant
   * - 16
     - head register of the output queue, which drives ``res_valid`` and the result pins

The arrival register was added after the first synthesis, which put the
slice-select hash behind about 165 um of wire from the south margin. The send
registers and landing registers of the long crossings add one cycle on each
side of the slice to the first design's 14. The limit is 16, so any further
stage must come out of the top's own cycles, and neither the accumulate loop
nor the latency may be pipelined away.

Cell budget
-----------

The requirements estimate 36,000 cells a slice and 28,000 at the top. The slice
synthesizes to 31,745 cells. The top's planned size is its measured size at
synthesis, 40,663 cells in the first design and 64,774 once re-pipelined
(runs, top-repipe-1), without its slices.

.. list-table::
   :header-rows: 1

   * - level
     - cells (planned)
     - flops
   * - slice
     - 36,000
     - about 10,500: result FIFO 16 x 198 = 3,170, pipeline 9 x about 200 = 1,800, write queue 8 x 202 = 1,620, stash 8 x 192 = 1,540, kick queue 4 x 200 = 800, SRAM bypass registers and the rest
   * - top
     - 64,774
     - 23,393
   * - block
     - 318,734
     - 8 x 31,745 + 64,774

The top exceeds the estimate because every long crossing needs a queue as deep
as its round trip and a landing or send register at each end (plan, Crossings
of the top). Its flops at synthesis are about these.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - capture queues, 8 x 4 x 198 (landing and three entries)
     - 6,336
   * - port strip queues, 8 x 4 x 195 (landing and three entries)
     - 6,240
   * - output queues, 4 x 4 x 196 (head and three entries)
     - 3,136
   * - input and arrival skid queues, 4 x 4 x 188
     - 3,008
   * - ingress entries, 4 x 2 x 213, and seed copies, 4 x 32
     - 1,832
   * - pipe and result send registers, 4 x 195 + 4 x 196
     - 1,564
   * - job table, configuration, counters, sequencer, TAP, credits and control
     - about 1,300

The sizing parameter ``LANES`` (2 to 6, planned 4) sets the value SRAM width at
32 x ``LANES`` and moves the payload rate and the FIFO sizes with it.

Models
------

The table protocol is model-checked in Murphi before the RTL. ``make model``
builds and runs both models outside CI, with four threads each. Each must finish
within five minutes, so both are cut down as described.

.. list-table::
   :header-rows: 1

   * - model
     - checks
     - size
   * - messages
     - every request gets one result on its pipe, results of one key from one pipe in order, a record is held by one slice only, nothing reaches a slice under test, one configuration command at a time, no result FIFO overflow, and every request can still be answered from every state
     - 2 pipes, 2 slices, 2 keys, 2 requests outstanding a pipe, port queues of 2, result FIFOs of 3 (one kept for configuration answers). Update, counter read, slice seed write and select seed write. MBIST entry and sweep
   * - pipeline
     - every held record is stored exactly once with the reference sums, a fan-in 1 key is never stored, a reinsert acts only on its own chain's entry and record, one stash reservation a chain, one chain step in flight, write queue and result FIFO never overflow, and from every state a quiesced slice becomes idle within 64 cycles and stays idle for the 8 cycles before ``bist_en`` rises
     - 4 banks of one slot, every key hashing to banks 0 and 2. Keys 1 to 3 with fan-in 3, 2 and 2 and key 4 with fan-in 1. Stash 2, kick queue 2, write queue 4, result FIFO 2. Kick limit 0, 1 and 2. Lane sums saturate in [-2, 1]

The pipeline model is a cycle model. Each cycle it drains the write queue
(oldest first, never into a bank read that cycle), moves a result into the
FIFO, commits the operation in ACC, advances the stages with the READ hold and
loads SEL with the priority of the plan. What it leaves out:

* The two hash stages are one stage, so a chain step takes 6 cycles from SEL to
  commit instead of 7.
* CMP sees the table as left by every older operation, which is what the four
  forwarding sources deliver together. The sources themselves are RTL and are
  checked by the slice bench.
* At most two updates are in flight from S0 to ACC, and a key's lane sign is
  fixed (key 1 adds -1, the others +1).
* The quiesce check runs with every result taken at once. The top's backpressure
  is covered by the message model.
* The message model treats a slice as one step from port queue to result FIFO
  and lets any miss answer OVERFLOW.

Results:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 5,615,488
     - 21,721,344
     - 187 s
     - no error
   * - pipeline
     - 3,248,477
     - 17,589,887
     - 161 s
     - no error

To see that the checks can fail, we took two rules out of a copy of the
pipeline model, one at a time. Freeing a chain's kick queue entry when its
homeless record completes failed the ownership check after 12 cycles. Leaving
the stash drain running under ``quiesce`` failed the idle check, because a
drain started in the cycles after idle was first seen. Both sequences are
test cases (model_homeless_complete and model_stash_cannot_move). A chain end
that spilled its homeless record and also stored it in the slot failed the
record check, because the resident was overwritten. The models as committed
found no counterexample.

What the models made us decide, now in the interface specification and the
table rules above: how the kick limit counts, one drain in flight with its key
checked at CMP, that the stash drain stops under ``quiesce``, and that
``idle`` ignores stash records. Without the last two, a stash record whose
candidates are both full is retried in every free cycle and the slice never
becomes idle.
