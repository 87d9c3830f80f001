Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and keeping only faults that a case could
show. A second review found six more cases (S1 to S6). Every fix below is in
the plan or the interface specification. Bench runs are named by their
plusargs (slice bench ``+test=onebank``, top bench ``+test=mbist``).

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With every key in one bank, per-bank write queues fill while the bank is read every cycle. ACC cannot stall, so a commit finds its queue full and a record is lost
     - high
     - One write queue of 8 entries for all banks, coalescing by bank and index, draining two a cycle. READ holds unless an entry is free for the operation and every one after READ
     - pipeline model (write queue reservation, data). Slice bench ``+test=onebank``, every key in one bank at full rate
   * - R2
     - Stash records never leave, so the stash fills in about 1 us at 45% occupancy and a fifth of new keys overflow
     - high
     - Kick queue of four chains, stash only for records past the kick limit, drain of stash records in free cycles. OVERFLOW means resend and is not a sustained update
     - slice bench ``+test=workload`` (updates a kcycle, stash use) and ``+test=kicks`` (kick limit 0 and 31)
   * - R3
     - A kicked record completes before its reinsert, its kick register is freed and reused by another chain, and the old reinsert moves the new chain's record to a slot where it is never looked up
     - high
     - A chain owns its entry until its last reinsert commits. A record that completes while homeless is marked dead and its reinsert frees entry and reservation
     - pipeline model (ownership, generation check). Slice bench ``+test=chains``, the homeless record completing at gaps of 0 to 9 cycles before its reinsert
   * - R4
     - REJECTED answers made by the top and configuration answers had no input on the 8:1 result arbiter
     - medium
     - 9:1 result arbiter a pipe with a top result queue. Slice answers return on the slice result bus
     - message model. Top bench ``+test=reject`` and ``+test=config`` on every pipe
   * - R5
     - A seed write is accepted while an update hashed with the old seed is in flight, and the record is stored where it can no longer be found. The select seed had no guard
     - medium
     - Seeds are written only with the slice idle and, for the select seed, every slice empty and nothing past ingress. New requests are held meanwhile
     - message model (record in one slice only, seed write only to an idle slice). Top bench ``+test=config`` and slice bench ``+test=config``, a seed write with an update in flight and with records held
   * - R6
     - MBIST entry under traffic lets operations use SRAMs driven by the engine. Mode and run resolve a cycle apart. Stash, kick queue and write queue survive the exit
     - high
     - Entry and exit sequenced in the ``clk`` domain from one synchronized request bit, with drain, 8-cycle waits and a full clearing sweep on every exit. ``bist_en`` multicycle backed by an assertion. Done rises after the last fail flag settles
     - message model (nothing reaches a slice under test). Top bench ``+test=mbist`` (mid-traffic start, abort by ``trst_n``, traffic after exit) and ``+test=reset_tap``
   * - R7
     - A scanned mode register in the chains takes chain data on the first shift edge and switches the clocks back in mid-shift
     - medium
     - The TAP's MODE instruction selects the test mode. The TAP is not scanned, stays on ``tck`` and is cleared by ``trst_n`` or Test-Logic-Reset, never by ``rst_n``
     - top bench ``+test=tap`` for MODE. The scan shift simulation of every chain and shift-mode timing are not built yet
   * - R8
     - Scaling an earlier measurement gave far more drop than the top's share
     - high
     - Wide M8 and M9 straps (about 40% a rail), bump source points under the pad, split 1.9% top and 0.5% slice
     - first IR run at each level, in runs/
   * - R9
     - With the spine edge drawn at the bottom, mirroring the north row turns its ports away from the spine
     - high
     - North row R0, south row MX
     - floorplan check in CI
   * - R10
     - The slice outline reached 63% at synthesis with nothing left for taps, tree and repair
     - medium
     - Outline sized for 63% routed, about 187 x 134 um, fixed at RTL freeze
     - utilization check at each stage
   * - R11
     - A result register at the spine centre drives 125 um of wire over a south slice inside the output budget
     - medium
     - Input and output registers in the south margin beside the pins. Budgets count from the mean clock arrival
     - port budgets at sign-off, placement check of the port registers
   * - R12
     - An inner slice's M6 band carried 546 wires on 640 tracks
     - medium
     - Configuration writes broadcast, answers on the result bus, MBIST wires in a wider spine, taller slice. About 440 wires at about 71%
     - the top's first global route
   * - R13
     - Cells under the band had no M6 feed and drew their current along 40 um of M5
     - medium
     - M6 straps cross the band at about 10 um pitch
     - slice IR run
   * - R14
     - The top's height and the state of M6 over the SRAM columns were misstated
     - low
     - Corrected
     - none needed
   * - R15
     - With one kick register busy 15% to 40% of the time, new keys skipped eviction and went straight to the stash
     - medium
     - Kick queue of four chains, each with its own stash reservation. OVERFLOW only when no entry or reservation is free
     - pipeline model (two chains at once). Slice bench ``+test=chains`` and ``+test=workload`` with kick and spill counters
   * - S1
     - A stash record whose candidates are both full is retried in every free cycle, so the slice never becomes idle and MBIST entry and seed writes wait forever
     - high
     - ``quiesce`` stops the stash drain and ``idle`` ignores stash records. A seed write then answers REJECTED because records remain
     - pipeline model (quiesce reaches idle from every state). Slice bench ``+test=config`` with a stash record that cannot move
   * - S2
     - A clearing sweep started in the cycle ``bist_en`` falls writes the SRAMs while their multiplexers settle under the multicycle exception
     - medium
     - The sequencer waits 8 cycles after dropping ``bist_en`` and starts the sweep with a ``bist_start`` pulse
     - top bench ``+test=mbist`` with the sequencer's ``bist_en`` assertions. Slice bench ``+test=mbist`` for the sweep after MBIST
   * - S3
     - A fan-in 1 update on a miss was stored as a new record, which then never completes
     - medium
     - A miss with fan-in 1 answers COMPLETE with count 1 and changes nothing, even with both candidates full
     - pipeline model (fan-in 1 never stored). Slice bench ``+test=repeat`` and ``+test=kicks`` (fan-in 1 with both candidates full)
   * - S4
     - A memory test ends with one memory failing, MBIST_STATUS is selected and ``rst_n`` falls alone just before Capture-DR. The sequencer's reset clears done and the fail flags at one ``clk`` edge, the flags reach the capture directly and done two ``tck`` edges later, so a capture reads done 1 with the flags cleared and a defective part passes
     - high
     - The TAP copies the fail flags at the first ``tck`` edge that sees the synchronized done and shows done only three edges later, so a clear up to the edge after the copy never reaches a capture that shows done. The interface specification, TAP, and the plan say so
     - top bench ``+test=mbist``, at its end (alone as ``+test=status_reset``): a test with memory 3 of every slice failing, then ``rst_n`` falling alone at 12 times from just after Capture-DR to 124 ns before it, on both sides of each of the two ``tck`` edges before it, and every capture that shows done must hold exactly those flags. It failed at 6 of the 12 on the RTL before the copy
   * - S5
     - Scan mode left by ``trst_n`` alone returns the core to ``clk`` in whatever state the chains left, so traffic without a following ``rst_n`` starts from an undefined state
     - low
     - None needed. The interface specification, Resets and TAP, requires ``rst_n`` before functional use after every exit from scan mode
     - top bench ``+test=reset_both``: scan mode with ``scan_clk`` running, left by ``trst_n`` with ``rst_n`` asserted at the same instant, then the counters and the next round's traffic checked. No run leaves scan mode by ``trst_n`` alone
   * - S6
     - An update sent right behind its own pipe's JOB write is accepted before the write is carried out, yet sees the write, because the ingress decodes nothing behind a configuration request until it is done. Taking the job table entry at the pipe transfer would give it the old entry
     - medium
     - The interface specification, Aggregation and Ordering, takes the entry that stands when the top decodes the update, after every earlier request of its pipe
     - No test covers it. The interface specification, Ordering, states the rule

Review of the changes
---------------------

Five changes followed the first review: the centre arrival register (latency
14), local synchronous resets at the top, the kick rule that counts every
eviction, the slice's ``quiesce``, ``idle``, ``empty``, ``cfg_pipe`` and
``slice_id`` ports with the sweep started by ``bist_start``, and SRAM chip
enables held low for the whole scan test. They were reviewed against the
requirements and this specification alone. The latency count, the reset
lengths, the kick rule at limits 0, 1 and 31 and the slice seed-write protocol
held. The cases below were found and have since been checked against the RTL.
Where a row says not yet, the bench case that covers it is still to be
written.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - A request hashed with the old SELECT_SEED waits in an ingress register while the write is applied to empty slices, so its key ends in two slices
     - high
     - Already in the RTL: while the write waits, no pipe moves a request into its ingress register, where requests are hashed, and the write is decided only once the ingress registers, port queues and slices have drained. Decoding resumes once it is decided, on the writing pipe after the answer. The interface specification now says so
     - top bench ``+test=config``: a SELECT_SEED write with a new key's update 2 cycles before to 6 after it on another pipe, or right behind it on the same pipe
   * - C2
     - ``idle`` lags ``quiesce`` and the sweep pulse by up to three cycles, so a sequencer that reads it too early could raise ``bist_en`` with a drain in flight or release the pipes during the sweep
     - high
     - The interface specification, Slice ports, now states that ``idle`` is settled from the second cycle after a request, a ``cfg_valid``, a rise of ``quiesce`` or the ``bist_start`` rise of a sweep, and that the top reads it later (3 cycles, or 8 cycles in a row in the memory test sequence). A ``cfg_valid`` during a sweep waits and is answered after it
     - top bench ``+test=mbist``: new keys and a slice register read waiting at all four pipes through an exit, with the pipes held until the sweep has ended. Slice bench, every run: ``idle`` read from the third cycle after the last request means every result is out
   * - C3
     - ``idle`` and ``empty`` have no value in reset, and the top leaves reset a cycle before the slices, so an MBIST request held through reset could start the test during the reset sweep
     - medium
     - The slice's ``idle`` already read 0 in reset and stayed 0 until the sweep after it had ended. ``empty`` read 1 in reset and now reads 0. The top's sequencer, configuration unit and pipe opening all wait for ``idle`` settled high and only then read ``empty``, so an MBIST request held through reset starts the test after every sweep. The interface specification gives both values
     - top bench ``+test=reset_core``: ``rst_n`` with MODE = MBIST and run loaded, in the drain and after done, then the whole test again. Slice bench ``+test=reset``: ``idle`` low through the sweep after each reset
   * - C4
     - The MBIST entry condition names ingress and the queues but not the south input register, its skid entry or the arrival register, where a request accepted in the hold's first cycles can wait through the test
     - medium
     - The RTL's entry waits for the south input register and its skid entry and the arrival register as well, and the interface specification, MBIST, now names every stage
     - top bench ``+test=mbist`` (entry with every pipe sending in every cycle, and an update steered into the hold's first cycle)
   * - C5
     - The specification has the slice's ``req_ready`` and ``res_valid`` low from the first edge of reset and its other registers one edge later, behind the slice's reset register
     - medium
     - The interface specification, Resets, now states that ``req_ready`` and ``res_valid`` take the pin directly and the other registers reset one edge later, and gives the outcome of ``cfg_valid`` at each reset edge
     - slice bench ``+test=reset``: ``req_ready`` and ``res_valid`` from the first reset edge, and KICK_LIMIT writes at the first and the last reset edge, neither answered
   * - C6
     - With chip enable low in scan capture, the SRAM outputs are unknown and reach 384 flops a slice, and the wrappers' functional inputs and way multiplexers are neither observed nor controlled by scan or MBIST
     - medium
     - Each SRAM wrapper has a bypass register a quarter of its word wide. In ``test_mode`` it captures the SRAM's inputs after the memory test multiplexer (the write data folded together with address, write enable and chip enable) and replaces the read data, repeated across the word. Chip enable stays low and the memory test path is unchanged. The SRAM output paths keep their margin in the slice's synthesis (+485 ps to the data registers, +245 ps to the engine's fail flags, from +500 and +249)
     - scan simulation on the placed and the routed netlists (``make scan-sim``, ``make scan-sim-routed``): every chain loaded with 0, 1 and random states, one capture with the SRAM outputs unknown, and no flop may capture an unknown. A routed slice with one flop fed from an SRAM output must fail on that flop. The slice bench's and the top bench's memory test runs for the kept memory test path
   * - C7
     - A transfer at the first edge after ``rst_n`` falls is a race between the untimed reset and the edge
     - low
     - The interface specification, Resets, now states that such a transfer may or may not take place, and that a request taken then gets no result
     - none needed: the outcome is free
   * - C8
     - ``rst_n`` during an MBIST run drops ``bist_en`` and ``bist_start`` together, against the rule behind the multicycle exception
     - low
     - The interface specification, MBIST, states the exception: ``rst_n`` clears ``bist_en`` and ``bist_start`` in one cycle, and the clearing sweep after the reset rewrites every key word at least 16 cycles later. The sequencer's rules exempt a change made by its own reset, besides being disabled by the synchronizer's output, so they hold for a reset of any length
     - top bench ``+test=reset_core``: ``rst_n`` in every third cycle of the entry and of the exit's waits, pulse and sweep, with the sequencer's rules running. Top bench ``+test=mbist``: ``rst_n`` in mid-test
   * - C9
     - A KICK_LIMIT write above 31 has no stated outcome, and a truncated 32 would turn kicking off
     - low
     - The interface specification states that a write keeps bits 4:0, that its answer carries the value held and that bits 31:5 set do not make it REJECTED, as the slice does
     - slice bench ``+test=config``: KICK_LIMIT written with 0x3F, 0xFFFFFFE1, 0x80000010 and 32, each answer and read-back against bits 4:0, and 32 acting as 0

Review of the re-pipelined top
------------------------------

The top's crossings were re-pipelined after the first routed top missed setup
by up to 282 ps on round trips across the spine (plan, Crossings of the top). A
reviewer who had no part in the change worked cases through the revised plan
against the requirements alone, before the RTL, and reported five faults
(T1 to T5). Per-pipe order of plain updates, memory test entry with requests in
flight, ``rst_n`` in mid-transfer, the hot slice at full rate and a long stall
of one pipe's ``res_ready`` were worked through without a fault, apart from
those below.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - Counting nine slice stages from S0 to S8 after the strip's landing register, ``res_valid`` rises 17 cycles after the handshake, one over the limit
     - high
     - None needed in the design. The slice's eight cycles run from its input queue, written in the cycle that the strip offers the request, to its result register, as in the first design's 14. The plan's latency table now names the register that ends each cycle
     - top bench ``+test=latency``: a miss and a hit from every pipe to every slice, each alone in the block, at most 16 cycles on every pipe (16 measured, runs, topbench-1)
   * - T2
     - A slice seed write follows an update to the same slice that is still in the strip's queue behind a slice that holds ``req_ready`` low. If ``quiesce`` stopped the slice taking requests, ``idle`` would rise with the update still in the top, the seed would change under it, and waiting for the strip as well would never end
     - high
     - ``quiesce`` stops only the stash drain, never the slice's ``req_ready``. The top bench's case of this row then showed updates accepted on other pipes before the write, still waiting in their ingress behind a full strip queue, answered after it, against the interface specification's ordering table. The write now first holds every pipe's input until the other pipes' input and arrival stages are empty and no ingress entry holds an update for the slice. It then masks the slice in its request arbiter at the centre, then raises ``quiesce`` and waits until the centre's copy of the strip queue is empty, no grant is on its way, the slice has been seen to take the last request three cycles before, and the landed ``idle`` is high. The plan now says so
     - top bench ``+test=config``: the slice stalled behind a pipe whose results are held, three updates of it taken in one cycle and a SEED0 or SEED1 write 1 to 3 cycles behind them, which masks the slice with two, one or no grant still on its way to the strip queue. The write must answer as the slice stands after the updates (CONFIG_DONE when they complete its records, REJECTED when they start records), and the records must be found afterwards. The same with the strip queue full, so that the updates wait in their pipes' ingress, failed on the RTL before the gather and passes with it (runs, topbench-1)
   * - T3
     - A SELECT_SEED write from one pipe while another pipe's ingress holds an update already hashed with the old seed. If only the writing pipe stopped decoding, the next update of the same key on the other pipe would be hashed with the new seed, overtake the first in another slice and store the key twice
     - high
     - A SELECT_SEED write stops decoding on all four pipes and is decided only when every ingress entry is a configuration request or empty, every slice is settled and every ``idle`` is high. Entries hashed with the old seed therefore reach their slices before the seed changes. The plan now says so, as the interface specification did
     - top bench ``+test=config``: a SELECT_SEED write while two updates of one key wait decoded in pipe 2's ingress behind their stalled slice and two more wait in its arrival register, at fan-in 2 (write applied) and 3 (write REJECTED). The key's results must come back in order on pipe 2 as if it lived in one slice, UPDATES of the old and the new slice must count each update where the seed then held sent it, and RECORDS must read 0 in every slice. A write on each pipe behind an update of a stalled slice must leave the key right behind it to the new seed. A write while an update decoded before it waits behind a REJECTED answer must answer REJECTED, which fails on the RTL (runs, topbench-1)
   * - T4
     - The top's cell budget of 28,000 cannot hold about 22,600 storage flops of the new stages and their multiplexers
     - medium
     - The plan's cell budget takes the measured size of the re-pipelined top at synthesis as its planned size and names the units above the estimate. The top's limit on synthesized cells is one and a half times the locked planned size of 56,000
     - synthesis of the top, counted by the sign-off's size check
   * - T5
     - The plan names one arrival register while its crossing table needs two entries, and one entry behind a registered ready passes one request in two cycles
     - low
     - The plan now names the arrival register and its skid entry, as the RTL has them
     - top bench ``+test=hot_slice``: each pipe alone offers an update of one slice in every cycle and must take one in each of 500 cycles (1,000 a kcycle measured), and four pipes on one slice must give at least 850 applied updates a kcycle (907 measured)

Found after the reviews
-----------------------

These faults were found after the reviews, in the RTL of the re-pipelined top,
and each was then shown by a simulation or a check that failed.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - A key's results, its COMPLETE among them, wait in the top's capture and output queues behind ``res_ready`` low while every slice is empty and idle. A SELECT_SEED write is then applied, and the next update of the key starts a new record in the slice that the new seed picks. On release its result leaves ahead of the held ones, against the order of results of one record on one pipe
     - high
     - A SELECT_SEED write is also decided only once no result is held in a capture queue, a send register or an output queue, read from one flag registered at the centre. The interface specification and the plan now say so
     - top bench ``+test=config`` and the ``mbist`` run: five or six results of one key held on pipe 2 (after a memory test cut short in the ``mbist`` run), a SELECT_SEED write that moves the key, and a new update of it; the results must come back in request order with their counts and sums. Both failed on the old drain (updates 1 2 3 4 7 5 6 in the config run)
   * - V2
     - A slice seed write waits for every other pipe's input and arrival stages to empty, while another pipe's configuration request waits at its ingress head for the configuration unit and that pipe's next request waits behind it in the arrival stage. Every pipe then stays held, and only ``rst_n`` recovers
     - high
     - The write no longer waits for a pipe whose ingress head is a configuration request. That pipe's later requests follow the write, and the interface specification, Seed writes and Ordering, says so
     - top bench ``+test=config``, at the end of its seed write cases (alone as ``+test=seed_gather``): 64 rounds of a SEED0 or SEED1 write to an empty slice or one with a record, with a configuration request 0 to 5 or 7 cycles later on another pipe and a further request 1 to 3 cycles behind it, over eight pairs of pipes, each of the three answered once with its status and data. 35 rounds hung on the RTL before the fix, all at offsets 0 to 3
   * - V3
     - The clock multiplexer's select was a decode of the TAP's two MODE flops. A load from MODE 0 to 3, or Test-Logic-Reset from MODE 3, changes both bits at one ``tck`` edge, the decode can pulse, and the core takes an extra clock edge with traffic running
     - high
     - The select comes from a TAP register of its own, loaded with MODE = 2 and cleared by ``trst_n``, as the memory test request already did. The integration notes, Test modes, say so
     - ``make check-select-kva_top`` on the placed and routed top: the select buffer and the request synchronizer's first stage must each depend on one TAP register alone. It failed on the netlist of the RTL before the fix and fails on a copy with the decode planted (``make selftest-select``)
