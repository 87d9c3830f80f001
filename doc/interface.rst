Fossano-KVA interface specification
===================================

Fossano-KVA adds parameter-server gradient updates inside the switch. Four
match-action pipes send updates of a 48-bit key, an 8-bit job tag and four
signed 32-bit lanes. The top, ``kva_top``, hashes each key and job to one of
eight slices, ``kva_slice``, and every slice sums the lanes of one record in a
two-way cuckoo table until the job's number of contributors is reached. Every
request is answered by exactly one result on the pipe that sent it.

This document gives what is seen at the ports and registers of both levels.
All widths are for ``LANES`` = 4, the value of this design.

Clocks and conventions
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 851 ps (1.175 GHz)
     - every port except the TAP and scan ports
   * - ``tck``
     - 40 ns, asynchronous to ``clk``
     - TAP
   * - ``scan_clk``
     - 10 ns
     - scan shift, selected in scan mode

A transfer takes place at a rising edge of the interface's clock at which
both valid and ready are high. A sender that raises valid keeps it and the
payload unchanged until the transfer. The block follows this rule on its
result streams. Bits are numbered from 0, and lane ``l`` of a lane vector is
bits ``32l+31`` to ``32l``.

Top ports
---------

Each request and result bus is four pipes wide. Pipe ``p`` occupies the
``p``-th field of every bus, for example ``pipe_op[2p+1:2p]``,
``pipe_key[48p+47:48p]`` and ``res_lanes[128p+127:128p]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``pipe_valid``
     - in
     - 4
     - clk
     - request valid, one bit a pipe
   * - ``pipe_ready``
     - out
     - 4
     - clk
     - request ready, from a register
   * - ``pipe_op``
     - in
     - 8
     - clk
     - opcode, 2 bits a pipe
   * - ``pipe_key``
     - in
     - 192
     - clk
     - key, 48 bits a pipe
   * - ``pipe_job``
     - in
     - 32
     - clk
     - job tag, 8 bits a pipe
   * - ``pipe_lanes``
     - in
     - 512
     - clk
     - gradients, 128 bits a pipe
   * - ``res_valid``
     - out
     - 4
     - clk
     - result valid
   * - ``res_ready``
     - in
     - 4
     - clk
     - result ready
   * - ``res_status``
     - out
     - 12
     - clk
     - status, 3 bits a pipe
   * - ``res_count``
     - out
     - 28
     - clk
     - contributor count, 7 bits a pipe
   * - ``res_key``
     - out
     - 192
     - clk
     - key echo
   * - ``res_job``
     - out
     - 32
     - clk
     - job echo
   * - ``res_lanes``
     - out
     - 512
     - clk
     - sums, echoed lanes or register data
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1 each
     - tck
     - TAP clock, mode select, data in
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``
     - in
     - 136
     - scan_clk
     - chain inputs, bits ``16s`` to ``16s+15`` slice ``s``, bits 128 to 135 the top
   * - ``scan_out``
     - out
     - 136
     - scan_clk
     - chain outputs, numbered as ``scan_in``

The block has no ``test_mode`` pin. The TAP's MODE register selects the test
mode. Every output of the pipe and result interfaces comes from a register.

Requests
--------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - update
     - configuration write or read
   * - op
     - 2
     - 0
     - 1 write, 2 read
   * - key
     - 48
     - the key
     - ``key[11:8]`` target, ``key[7:0]`` register offset, ``key[47:12]`` ignored
   * - job
     - 8
     - job tag
     - ignored
   * - lanes
     - 128
     - four signed INT32 gradients
     - write data in ``lanes[31:0]``, other bits ignored

Opcode 3 is reserved and is answered REJECTED by the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - status
     - 3
     - see the status table
   * - count
     - 7
     - ACCUMULATED and COMPLETE: the record's contributor count after this update. Otherwise 0
   * - key
     - 48
     - the request's key. Configuration answers: ``{36'b0, target[3:0], offset[7:0]}``
   * - job
     - 8
     - the request's job tag. Configuration answers: 0
   * - lanes
     - 128
     - see the status table

.. list-table::
   :header-rows: 1

   * - code
     - status
     - made by
     - lanes
   * - 0
     - ACCUMULATED
     - slice
     - the record's saturated sums after this update
   * - 1
     - COMPLETE
     - slice
     - the record's final saturated sums. The record is freed
   * - 2
     - OVERFLOW
     - slice
     - the request's own lanes, so that the sender can resend
   * - 3
     - REJECTED
     - top or slice
     - an update's own lanes. Configuration and reserved opcodes: 0
   * - 4
     - CONFIG_DONE
     - top or slice
     - ``lanes[31:0]`` the register value (for a write, the value now held). Other bits 0

Codes 5 to 7 are never produced. OVERFLOW changes nothing in the table and
does not count as an applied update.

Aggregation
-----------

A record is identified by its key and job tag together. Its fan-in (1 to 127)
comes from the job table entry that stands when the top decodes the update
(see Ordering). Each slice holds up to 1,024 records in its table, eight in
its stash and four in its kick queue.

* Hit: each lane is added with saturation to the INT32 range
  [-2\ :sup:`31`, 2\ :sup:`31`-1] and the count rises by one. When the new
  count reaches or passes the update's fan-in the result is COMPLETE and the
  record is freed. Otherwise it is ACCUMULATED.
* Miss with fan-in 1: COMPLETE with count 1 and the request's own lanes. The
  table is not changed, even when both candidates are full.
* Miss with fan-in above 1: a new record is made with count 1 and the
  request's lanes, and the result is ACCUMULATED with count 1.
* OVERFLOW is returned only for a miss with fan-in above 1 when the slice has
  no room to start a kick chain, or at kick limit 0 no free stash entry (see
  Table rules). A hit never overflows.
* The next update of a key after its COMPLETE starts a new record.

Because the lane sums saturate, the final sums depend on the order of the
updates. Each ACCUMULATED or COMPLETE result carries the count after its own
update, so the counts of one record's results give the order in which the
slice applied them, and the sums of each result must equal the saturated sums
in that order.

Table rules
-----------

These rules decide where a record is kept. They are needed for a model that
predicts OVERFLOW exactly, except that the choice among stash records depends
on timing (see the last rule). A testbench that does not model them accepts an
OVERFLOW for any miss with fan-in above 1 and checks that the table did not
change.

* Way 0 is banks 0 and 1, way 1 is banks 2 and 3. Each way's hash gives a
  bank and an index (see Hash function).
* A lookup compares both candidate slots, the stash and the kick queue.
* A miss inserts into a free candidate, way 0 first.
* A miss with both candidates full and a kick limit of 1 or more starts a kick
  chain if a kick queue entry is free and a stash entry can be reserved. The
  new record takes the candidate of the way given by a per-slice toggle, which
  flips at every chain start and is 0 after reset and after every clearing
  sweep. The resident is evicted to the kick queue and becomes the chain's
  homeless record. This is the chain's first eviction.
* With kick limit 0 a miss with both candidates full evicts nothing. The new
  record goes straight into a free stash entry, which counts as a spill. No
  kick queue entry is needed, no chain starts and the toggle does not flip.
  Without a free stash entry the result is OVERFLOW.
* Each step of a chain moves its homeless record into the record's other way.

  * If that slot is free, the record is stored there and the chain ends.
  * If the slot is occupied and the chain has made fewer evictions than its
    kick limit, the resident is evicted and becomes the homeless record.
  * If the slot is occupied and the chain has made as many evictions as its
    kick limit, the homeless record itself goes to the stash entry that the
    chain reserved, which counts as a spill, and the chain ends. The slot is
    not changed.

  A chain therefore makes at most KICK_LIMIT evictions, the one that starts it
  included. Its limit is the value that held when it started.
* An update that hits a homeless record or a stash record is applied there. A
  homeless record that completes is dropped when its chain next acts, which
  also frees the chain's kick queue entry and stash reservation.
* In a cycle with no request or chain step waiting, and ``quiesce`` low, the
  slice tries to move its stash records back to a free candidate, way 0 first.
  It tries them oldest first, and a record that cannot move becomes the
  youngest. Only one such move is in flight at a time.

Hash function
-------------

The hash ``h(key, job, seed, r)`` gives 9 bits from the 48-bit key, the 8-bit
job tag, a 32-bit seed and a rotation ``r``. All additions are modulo 256 and
``rotl8(a, r)`` rotates the byte ``a`` left by ``r`` bits.

.. code-block:: text

   x   = {job, key}                                   56 bits
   b_i = x[8i+7:8i]                   for i = 0 .. 6
   s_j = seed[8j+7:8j]                for j = 0 .. 3
   a_i = b_i + s_(i mod 4)
   t_i = a_i XOR rotl8(a_((i+1) mod 7), r)
   u_i = t_i + t_((i+3) mod 7)
   U   = {u_6, u_5, ..., u_0}, zero-extended to 63 bits
   h   = U[8:0] ^ U[17:9] ^ U[26:18] ^ U[35:27] ^ U[44:36] ^ U[53:45] ^ U[62:54]

.. list-table::
   :header-rows: 1

   * - use
     - seed
     - r
     - result
   * - way 0 candidate
     - SEED0 of the slice
     - 3
     - bank ``h[8]``, index ``h[7:0]``
   * - way 1 candidate
     - SEED1 of the slice
     - 5
     - bank ``2 + h[8]``, index ``h[7:0]``
   * - slice select
     - SELECT_SEED of the top
     - 1
     - slice ``h[2:0] ^ h[5:3] ^ h[8:6]``

Check values with the reset seeds (hexadecimal):

.. list-table::
   :header-rows: 1

   * - key
     - job
     - way 0 h
     - way 1 h
     - select h
     - slice
   * - 000000000000
     - 00
     - 155
     - 134
     - 137
     - 5
   * - 000000000001
     - 01
     - 124
     - 002
     - 063
     - 6
   * - 0123456789AB
     - 5A
     - 007
     - 089
     - 1A8
     - 3
   * - FFFFFFFFFFFF
     - FF
     - 010
     - 0FC
     - 1AB
     - 0

Configuration
-------------

A configuration request names a target in ``key[11:8]`` (0 to 7 a slice, 8 the
top) and a register offset in ``key[7:0]``. Every register is 32 bits. The
answer is CONFIG_DONE, or REJECTED with lanes 0 for an unknown target, a read
of an unknown offset, a write to a read-only or unknown offset, or a write
that breaks the rule in the register table. Counters count up from 0 after
``rst_n`` and wrap.

A slice answers every request for its own registers, so the REJECTED of an
unknown or read-only slice offset and of a refused seed write comes from the
slice, and REJECTS does not count it. The top makes and counts every other
REJECTED: an unknown target, a request that a top register's rules refuse,
opcode 3, an update without a job table entry and a refused SELECT_SEED
write.

Slice registers (target 0 to 7):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - SEED0
     - RW
     - 0x9E3779B9
     - way 0 seed. A write is REJECTED while the slice holds a record
   * - 0x01
     - SEED1
     - RW
     - 0x7F4A7C15
     - way 1 seed, same rule
   * - 0x02
     - KICK_LIMIT
     - RW
     - 16
     - bits 4:0, evictions a chain may make in total, the one that starts it included (0 to 31). Bits 31:5 read 0. A write keeps bits 4:0 alone, so 32 is held as 0, and its answer carries the value held. A write with bits 31:5 set is not REJECTED
   * - 0x10
     - RECORDS
     - RO
     - 0
     - records held in slots, stash and kick queue. Completed homeless records are not counted
   * - 0x11
     - UPDATES
     - RO
     - 0
     - ACCUMULATED and COMPLETE results
   * - 0x12
     - COMPLETES
     - RO
     - 0
     - COMPLETE results
   * - 0x13
     - OVERFLOWS
     - RO
     - 0
     - OVERFLOW results
   * - 0x14
     - KICKS
     - RO
     - 0
     - evictions, the one that starts a chain included
   * - 0x15
     - SPILLS
     - RO
     - 0
     - records put into the stash: a homeless record at the end of a chain, or a new record at kick limit 0
   * - 0x16
     - STASH_USED
     - RO
     - 0
     - stash entries holding a record or reserved by a chain

Top registers (target 8):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - SELECT_SEED
     - RW
     - 0x85EBCA6B
     - slice select seed. A write is REJECTED unless every slice holds no record
   * - 0x10 to 0x1F
     - JOB[0] to JOB[15]
     - RW
     - 0
     - job table entry, see below
   * - 0x20
     - REQUESTS
     - RO
     - 0
     - requests accepted on all pipes, of every opcode
   * - 0x21
     - REJECTS
     - RO
     - 0
     - REJECTED results made by the top
   * - 0x30
     - BLOCK_ID
     - RO
     - 0x4B564101
     - constant

A read of REQUESTS counts the read request itself. RECORDS and STASH_USED
describe the table as it is, so they read 0 after every clearing sweep. The
other counters keep their values through MBIST and are cleared only by
``rst_n``.

Job table
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag
   * - 14:8
     - fan-in, 1 to 127
   * - 30:15
     - read as 0
   * - 31
     - enable

An update uses the lowest-numbered enabled entry whose tag equals its job
tag. With no such entry the top answers REJECTED with the update's own lanes.
A write with enable 1 and fan-in 0 is REJECTED and leaves the entry as it was.
After ``rst_n`` every entry is disabled.

Seed writes
-----------

A seed must never change while a record or an operation that was hashed with
the old seed remains, or the record could no longer be found. The top therefore
writes a slice seed as follows.

#. Stop accepting requests on every pipe (``pipe_ready`` low) until no request
   accepted before the write on another pipe is still ahead of the ingress,
   and no ingress entry holds an update for the target slice. A pipe whose
   ingress head is a configuration request is not waited for, because its
   later requests wait behind that request, which is carried out after the
   write. Every other update accepted before the write is then in the slice's
   port strip, on its way there or in the slice. Accept requests again.
#. Stop granting new requests to the target slice and raise its ``quiesce``.
#. Wait until the slice's port strip queue is empty, nothing granted to it is
   on its way, and its ``idle`` output has been high for the cycle that follows
   the last request it took plus two more.
#. Send the write. The slice answers REJECTED if ``empty`` is low, else it
   applies the seed and answers CONFIG_DONE.
#. Lower ``quiesce`` and grant requests again.

A SELECT_SEED write is decided only once no request hashed with the old seed
is left. The top stops moving requests from the arrival registers into the
ingress entries, where they are hashed, on every pipe. It sends the requests
already in the ingress entries to their slices and then waits for every
slice as in step 2, and until the top holds no result that ``res_ready`` has
held back, so a key's results leave before the first result of a later update
of it in another slice. The seed is applied with the answer CONFIG_DONE only if
every slice reports ``empty``, else the answer is REJECTED and the seed is
kept. Decoding resumes once the write is decided, with the seed then held, and
the writing pipe's next request waits until the answer has been sent.

``quiesce`` stops the stash drain. Without it a stash record whose candidates
are both full would be retried in every free cycle and the slice would never
become idle. Records left in the stash still count as records, so such a seed
write is REJECTED rather than held.

Ordering
--------

Every request gets exactly one result, on its own pipe. Results of one record
(one key and job tag) sent on one pipe return in request order, except that a
REJECTED made by the top can overtake results still inside a slice. Results
of different records, and configuration answers, return in any order.

The table below gives the outcome wherever two requests meet on one key,
slot, bank, queue or resource.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - updates of one record from several pipes
     - The slice applies them in its port arbitration order, which is free. The counts of the results number that order, and each result's sums are the saturated sums in it
   * - updates of one record in consecutive cycles
     - No stall. Each sees the sums and count of the one before, as if they were applied one at a time
   * - a second update of a key that the first one is inserting, evicting or spilling
     - The second hits the record made by the first. A key is never inserted twice
   * - an update that follows a COMPLETE of the same record in the pipeline
     - It starts a new record with count 1
   * - lookups of a record while its kick chain moves it
     - The record is found in its slot, in the kick queue or in the stash, and the update is applied where it is. A chain only ever moves its own record, and a record that completes while homeless is not stored again
   * - stash drain and new requests
     - A drain uses only a cycle in which no request waits, so it never delays one. A lookup finds the record before and after the move
   * - two operations on one bank and index
     - The later one sees the earlier one's write, whether that write is still queued or already in the SRAM
   * - update and a slice seed write
     - Updates accepted before the write are finished first, except those that wait on another pipe behind that pipe's configuration request, which follow the write. Updates after the answer use the new seed. With records held the write is REJECTED and nothing changes
   * - update and a SELECT_SEED write
     - A request decoded before the write is finished first, so a record that it leaves makes the write REJECTED. The write also waits until every result held in the top has been taken. Requests decoded after the write use the seed then held, so the updates of a key always meet in one slice and its results return in order
   * - update and a KICK_LIMIT write
     - A miss decided after the write is applied uses the new limit, and so does the chain it starts. Running chains keep the limit they started with
   * - update and a JOB write
     - An update takes the job table entry that stands when the top decodes it, after every earlier request of its pipe. It sees every JOB write answered before it was accepted, and a write on another pipe answered later may or may not apply to it. A record whose count already reaches a lowered fan-in completes on its next update
   * - counter read and updates
     - The value lies between the number of counted results delivered before the read was accepted and the number of updates accepted before the read's answer
   * - configuration requests from several pipes
     - Executed one at a time, in request order on one pipe and in any order between pipes, whatever the order of their transfers. A configuration request waits at its pipe's ingress for the one before it, and the pipe's later requests wait behind it
   * - configuration answer and update results of one pipe
     - Any order
   * - traffic and MBIST entry
     - ``pipe_ready`` falls. Every accepted request is carried out, and its result made, before the memories are handed to the test. A result that ``res_ready`` holds back waits in the top and comes out unchanged, during the test or after it (see MBIST). Nothing is accepted until the exit is complete. Records held at entry are lost without a result, RECORDS reads 0 afterwards, and seeds, kick limit, job table and counters are kept
   * - result backpressure
     - No result is dropped or reordered. A slice whose next result waits for a pipe with ``res_ready`` low stops, once its result FIFO is full, and then holds back its requests from every pipe. The throughput figures assume ``res_ready`` high
   * - stash records that cannot move, at MBIST entry or a seed write
     - ``quiesce`` stops the drain, so the slice becomes idle. MBIST entry proceeds, and a seed write is REJECTED

Slice ports
-----------

The slice is hardened once and placed eight times. Its ports all stand on the
spine edge, and every output except ``scan_out`` comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake. ``req_ready`` is low in reset, in the clearing sweep and while ``bist_en`` is high
   * - ``req_key``
     - in
     - 48
     - key
   * - ``req_job``
     - in
     - 8
     - job tag
   * - ``req_lanes``
     - in
     - 128
     - gradients
   * - ``req_fanin``
     - in
     - 7
     - fan-in from the job table, 1 to 127
   * - ``req_pipe``
     - in
     - 2
     - sending pipe, returned as ``res_pipe``
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``res_status``
     - out
     - 3
     - status code
   * - ``res_count``
     - out
     - 7
     - count
   * - ``res_key``
     - out
     - 48
     - key echo
   * - ``res_job``
     - out
     - 8
     - job echo
   * - ``res_lanes``
     - out
     - 128
     - lanes
   * - ``res_pipe``
     - out
     - 2
     - pipe of the request or configuration command
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle configuration command to this slice, without ready
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read (shared by all slices)
   * - ``cfg_addr``
     - in
     - 8
     - register offset (shared)
   * - ``cfg_wdata``
     - in
     - 32
     - write data (shared)
   * - ``cfg_pipe``
     - in
     - 2
     - pipe of the command, returned as ``res_pipe`` (shared)
   * - ``slice_id``
     - in
     - 3
     - tied at the top, returned in ``res_key[11:8]`` of configuration answers
   * - ``quiesce``
     - in
     - 1
     - stops the stash drain
   * - ``idle``
     - out
     - 1
     - no operation in the pipeline, no kick chain, write queue and result FIFO empty, no sweep, MBIST engine stopped
   * - ``empty``
     - out
     - 1
     - the slice holds no record
   * - ``bist_en``
     - in
     - 1
     - memories to the MBIST engine, level
   * - ``bist_start``
     - in
     - 1
     - with ``bist_en`` high the engine runs while it is high. With ``bist_en`` low its rise starts a clearing sweep
   * - ``bist_done``
     - out
     - 1
     - the engine finished a full March C-, held until ``bist_start`` falls
   * - ``bist_fail``
     - out
     - 8
     - one flag a memory, cleared at the start of a run
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - scan mode. Selects ``scan_clk`` upstream and holds the reset inactive

At the slice, ``res_pipe`` carries the pipe and the result fields are those of
one pipe in the top's result table. A configuration answer has ``res_key`` =
``{36'b0, 1'b0, slice_id, cfg_addr}``, job 0 and count 0, and uses one result
FIFO entry that the slice always keeps free for it. The sender keeps at most one
configuration command outstanding across all slices and waits for its answer.
A slice seed write is sent only as described in Seed writes.

The outputs ``idle`` and ``empty`` are registered and lag the state by one
cycle. The top reads ``idle`` as settled from the third cycle after the last
request it sent. Both read 0 from the second clock edge at which ``rst_n`` is
low. ``idle`` stays 0 until the clearing sweep after the reset has ended, and
``empty`` follows the table again from the second edge after ``rst_n`` rises.
The top reads ``empty`` only while ``idle`` is settled high, so neither is
used before the slice has left reset and cleared its table.

``idle`` lags every event that starts work. After a request transfer, a
``cfg_valid``, a rise of ``quiesce`` or, with ``bist_en`` low, a rise of
``bist_start``, it can still read 1 in the next cycle and is settled from the
second cycle after the event. The top reads it later than that: 3 cycles after
the last request sent and after raising ``quiesce``, and in the memory test
sequence only once it has been high for 8 cycles in a row. A ``cfg_valid``
that arrives during a clearing sweep or while ``bist_en`` is high waits in the
slice, with ``idle`` low, and is carried out and answered once the sweep has
ended and ``bist_en`` is low.

MBIST
-----

Each slice has one engine that tests its eight memories together at speed.
Memory ``m`` of a slice is the key SRAM of bank ``m/2`` for even ``m`` and the
value SRAM of bank ``(m-1)/2`` for odd ``m``.

The engine runs March C- over addresses 0 to 255. The data bit is replicated to
every bit of the word, so each memory is tested with all-zero and all-one words.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations at each address
   * - 1
     - up
     - write 0
   * - 2
     - up
     - read 0, write 1
   * - 3
     - up
     - read 1, write 0
   * - 4
     - down
     - read 0, write 1
   * - 5
     - down
     - read 1, write 0
   * - 6
     - up
     - read 0

That is 10 operations an address and 2,560 a run, about 2.2 us at 851 ps. A
read that differs from the expected word in any bit sets the memory's fail
flag, which stays set until the next start. ``bist_done`` rises only after the
last compare has updated the flags.

The top sequencer runs the test in the ``clk`` domain. Each slice takes
``bist_start`` through a register of its own beside its pins, so the slices
see it one cycle after the sequencer drives it. The waits below are counted at
the slice ports.

#. Entry, in the cycle in which the sequencer takes the TAP's request: clear
   done and the fail flags, hold every pipe (``pipe_ready`` low), raise
   ``quiesce`` to every slice, and wait until every stage between the pipe
   pins and the slices is empty (the south input register and its skid
   entry, the arrival register and its skid entry, the ingress entries, the
   grants on their way and the port strip queues), the configuration unit is
   idle, and every slice's ``idle`` is settled high. This wait is the drain.
   Raise ``bist_en``. ``bist_start`` rises 9 cycles later.
#. Done: when every slice's ``bist_done`` is high, the sequencer raises done
   and holds the 64 fail flags. Both stay until the next entry or ``rst_n``.
#. Exit, when the request falls after ``bist_en`` has risen, whether done or
   not: drop ``bist_start``, wait 8 cycles, drop ``bist_en``, wait 9 cycles,
   raise ``bist_start`` for one cycle to start the clearing sweep in every
   slice, wait until every slice is idle, then lower ``quiesce`` and release
   the pipes.

``bist_en`` therefore changes only with every slice idle and ``bist_start``
low for at least the 8 cycles before and after the change. The sweep starts
only after those cycles so that the memory multiplexers have settled under
their multicycle timing.

The drain does not wait for the result streams. A slice is idle only with its
result FIFO empty, so when ``bist_en`` rises every request accepted before the
hold has been carried out, and its result has left the slice, the ingress or
the configuration unit. Results that ``res_ready`` holds back wait in the top,
up to 3 in each slice's capture queue and 4 in each pipe's output queue (its
send register included). The drain therefore waits only while a slice holds
a result for which these queues have no room. The results held at the rise of
``bist_en`` stay through the test, the exit and its sweep. Each comes out
unchanged, in the order that Ordering gives, as soon as the result streams let
it, whether during the test or after the exit. A capture queue passes its
results in order, so a held result can wait behind one for another pipe. From
the rise of ``bist_en`` to the end of the exit a result stream offers no other
result.

Done and the fail flags read 0 from the start of the drain. A request that
falls during the drain abandons the entry. The sequencer then lowers
``quiesce`` and releases the pipes at once, without the exit's waits and
sweep, because the memories were never handed to the test. The records are
kept, and done and the fail flags stay 0. The sequencer takes a request only
while no entry, test or exit is in progress, so a request that rises again
during an exit is taken, and done and the fail flags are cleared, once the
exit is complete.

``rst_n`` is the one exception. Asserted during a test, it clears ``bist_en``
and ``bist_start`` in the same cycle, and the slices see ``bist_en`` fall a
cycle before ``bist_start``. A memory can then take a wrong word. This does no
harm, because every reset is followed by the clearing sweep, whose pass over
all 256 addresses starts once ``rst_n`` is released, at least 16 cycles after
the change, and no lookup reads a value word whose key word is not valid.

The clearing sweep writes a zero key word to addresses 0 to 255 of the four
key SRAMs together (256 cycles) and empties the stash, kick queue,
reservations, write queue and result FIFO. ``req_ready`` and ``idle`` stay low
during it.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is clocked by
``tck``, is not cleared by ``rst_n`` and is not on a scan chain, so it holds the
test mode while the chains shift. The block has no pads, and the chip keeps its
own boundary scan. ``tdo`` is low outside Shift-IR and Shift-DR. Every register
shifts least significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0x1
     - IDCODE, selected after reset
     - 32 bits, 0x1F05A001
   * - 0x2
     - MODE
     - 2 bits
   * - 0x3
     - MBIST_CTRL
     - 1 bit, run
   * - 0x4
     - MBIST_STATUS
     - 65 bits, read only
   * - 0xF
     - BYPASS
     - 1 bit, captures 0
   * - other
     - BYPASS
     - 1 bit, captures 0

The instruction register captures 0001. MODE and MBIST_CTRL capture their
current value and take the shifted value at Update-DR.

.. list-table::
   :header-rows: 1

   * - MODE
     - mode
     - effect
   * - 0, 3
     - functional
     - normal operation
   * - 1
     - MBIST
     - with run = 1, requests MBIST
   * - 2
     - scan
     - ``test_mode`` high: the core runs on ``scan_clk`` with its reset held inactive, and ``scan_en`` selects shift

The MBIST request to the ``clk`` domain is the single level
(MODE = MBIST and run = 1), passed through a two-flop synchronizer. Changing
MODE away from MBIST or writing run = 0 ends the test.

MBIST_STATUS bit 0 is done, synchronized into ``tck``. Bit ``1 + 8s + m`` is the
fail flag of memory ``m`` of slice ``s``. The status is captured at Capture-DR.
The fail flags are valid only in a capture whose done bit is 1. The TAP copies
the flags at the first rising edge of ``tck`` that sees done, and bit 0 reads 1
from the fourth such edge on, so a capture that shows done holds the flags of
that test even if ``rst_n`` clears them in the ``clk`` domain meanwhile.

When the request rises with no exit in progress, the sequencer takes it and
clears done and the fail flags within 3 ``clk`` cycles, and the cleared done
reaches MBIST_STATUS two rising edges of ``tck`` later. Selecting MBIST_STATUS
after loading MODE or run takes an instruction scan of at least 10 ``tck``
cycles, so the first capture after the request rises reads done 0, never the
done of the previous test.

Test-Logic-Reset selects IDCODE and returns MODE and run to 0, as IEEE 1149.1
requires of that state. ``trst_n`` sets them at once. Five rising edges of
``tck`` with ``tms`` high reach the state from any other, and the values are
set at the first rising edge of ``tck`` in it. A test mode in progress then
ends as if MODE had been loaded with 0:

* MBIST: the request falls. A test that has started takes the exit, and one
  cut short leaves done at 0, while a finished one keeps done and its fail
  flags for reading. An entry still in its drain is abandoned (see MBIST).
* Scan: ``test_mode`` falls and the core returns to ``clk``. As for any exit
  from scan mode, ``scan_clk`` must be stopped low and ``scan_en`` be low
  before the ``tms`` sequence starts, because the clock multiplexer switches
  with ``test_mode``, and ``rst_n`` must be asserted before functional use
  (see Modes).

A test is run by loading MODE = 1 and run = 1, reading MBIST_STATUS until done
is 1 (at least 2,560 ``clk`` cycles plus the entry's drain), reading the fail
flags from that capture and then loading run = 0.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - selected by
     - clocks
     - pipes
   * - functional
     - MODE 0 or 3
     - ``clk``, ``tck``
     - running
   * - MBIST
     - MODE 1 and run 1
     - ``clk``, ``tck``
     - held from entry to the end of the exit
   * - scan shift and capture
     - MODE 2
     - ``scan_clk`` on every scanned register, ``tck`` on the TAP
     - not used
   * - TAP access
     - any
     - ``tck``, with ``clk`` running
     - running or held as above

In scan mode no SRAM is enabled, so the arrays keep their words through shift
and capture. Each SRAM's read data comes instead from a bypass register in its
wrapper, a quarter of the word wide and repeated across it, which captures the
SRAM's inputs (the write data folded together with the address, write enable
and chip enable). Every output register of the top and the slices is on a
chain, so in shift the pipe, result and slice ports show chain data and carry
no transfer. Leaving scan mode leaves the core in an undefined state, so
``rst_n`` must be asserted before functional use, with ``scan_en`` low: the
scan flops take their enable from ``scan_en`` in every mode, so it stays low
outside scan mode.

Resets
------

Each reset acts on its own domain. At power-up, ``trst_n`` must be asserted no
later than 16 ``clk`` cycles before ``rst_n`` is released. After power-up
neither reset needs the other.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n`` at the top
     - every ``clk`` register of the top and the slices: seeds, kick limits and SELECT_SEED to their reset values, the job table disabled, counters 0, MBIST done and fail flags 0, queues and pipelines empty. Then every slice sweeps its table
     - the TAP (instruction, MODE, run) and the SRAM words other than the valid bits
     - 16 ``clk`` cycles with ``clk`` running
   * - ``rst_n`` at the slice
     - every register of the slice. Then the slice sweeps its table
     - SRAM words other than the valid bits
     - 4 ``clk`` cycles with ``clk`` running
   * - ``trst_n``
     - the TAP: state Test-Logic-Reset, instruction IDCODE, MODE functional, run 0
     - the whole ``clk`` domain
     - 2 ``tck`` cycles (80 ns), with ``tck`` running or stopped

``rst_n`` at the top is asserted asynchronously and released through a
two-flop synchronizer. Every unit of the top takes the synchronized reset
through a reset register of its own and resets synchronously. It also passes a
two-stage register pipeline to the slices, where it acts synchronously. In scan
mode ``test_mode`` holds the internal reset inactive.

No port accepts a transfer while the logic behind it is in reset.

* ``pipe_ready`` and ``res_valid`` fall as soon as ``rst_n`` is asserted,
  because their registers alone are cleared asynchronously by the pin. The
  rest of the top resets two edges later, and in between no request is
  accepted and no result is delivered. After the pin rises, their synchronous
  reset keeps them low until the rest of the top has left reset.
  ``pipe_ready`` rises only after every slice has finished its sweep and is
  idle, at least 256 cycles after release.
* At the slice, ``req_ready`` and ``res_valid`` take ``rst_n`` directly, so
  they are low from the first edge at which ``rst_n`` is low until the sweep
  ends. Every other register of the slice resets one edge later, behind the
  slice's own reset register. A ``cfg_valid`` at the first edge at which
  ``rst_n`` is low is taken and then lost at the next edge without an answer.
  One at a later edge, up to the first at which ``rst_n`` is high again, is
  ignored, and one after that waits for the end of the sweep. The top's
  configuration unit has stopped sending a cycle before that first edge and
  sends nothing until the pipes open, so neither case arises at the top.
  Between the top and its slices both sides hold their valid and ready low,
  so no transfer is half done across the release, which reaches the slices one
  cycle after the top's units.
* ``rst_n`` is not timed against ``clk``, so a transfer on the pipe or result
  streams at the first rising edge of ``clk`` after ``rst_n`` falls may or may
  not take place. A request taken at that edge is dropped with the reset
  without a result, and a result offered at it may or may not be delivered.
* While ``trst_n`` is low the TAP is in Test-Logic-Reset and ``tdo`` is low.

Effects of one reset alone:

* ``rst_n`` in mid-traffic drops every accepted request that has not been
  answered, without a result, and loses every record. A result that was being
  offered is withdrawn.
* ``rst_n`` leaves the TAP as it was. If MODE = MBIST and run = 1 are still
  loaded when ``rst_n`` ends, the sequencer sees the request three cycles after
  release, long before the 256-cycle sweep ends. It holds the pipes at once,
  so ``pipe_ready`` never rises, and raises ``bist_en`` only after every
  slice's sweep has ended and its ``idle`` is settled high. The whole test then
  runs again.
* ``trst_n`` alone makes the MBIST request fall, as Test-Logic-Reset through
  ``tms`` does (see TAP). A test that has started takes the exit, and done
  stays 0 for a test cut short, since the entry cleared it. An entry still in
  its drain is abandoned. If MODE was scan, ``test_mode`` falls and the core
  returns to ``clk``, and ``rst_n`` is then needed before functional use.
  Traffic in functional mode is not affected.

Minimum lengths. The lengths below count the clock edges each reset must cover
while asserted, with margin.

.. list-table::
   :header-rows: 1

   * - what must clear
     - edges
   * - ``pipe_ready`` and ``res_valid`` registers (asynchronous clear)
     - 0
   * - the reset register of each top unit, then the unit's registers
     - 2
   * - the two-stage pipeline that carries ``rst_n`` to the slices
     - 2
   * - the slice's own reset register, which spreads ``rst_n`` inside the slice
     - 1
   * - clock gates, whose enables the reset forces open
     - 1
   * - every slice register, SRAM chip enables among them
     - 1
   * - an SRAM write launched in the cycle before reset reaches its enable
     - 1

The slice needs 4 edges of its own and the top 6, as its pipeline adds 2. The
top's own units need 2 of these 6. We
specify 4 cycles at the slice and 16 at the top, which leaves 10 cycles for a
later register stage on the reset path. The handshakes between the levels need
no extra edges because both sides hold valid and ready low from their first
reset edge.

``trst_n`` reaches every TAP register, the done bit's synchronizer and
``tdo`` included, through its asynchronous clear. The TAP is cleared as soon as
the pin falls, and no ``tck`` edge is needed while it is low, so ``tck`` may be
stopped. The MBIST request falls with it and stays low after the release,
since run is then 0, so the ``clk`` side needs no time inside the pulse
either. The length only has to bring the clear to every TAP register, and the
constraints bound that path to 10 ns from the pin. We specify 2 ``tck``
cycles (80 ns), eight times that bound. The release is not timed against
``tck``, and needs no timing. In Test-Logic-Reset every TAP register's next
value is its reset value, but for the state, which a rising edge at the
release can only move on to Run-Test/Idle with ``tms`` low, and the done
synchronizer, which samples a level in any case.

Latency and throughput
----------------------

Latency is counted from the cycle in which ``pipe_valid`` and ``pipe_ready``
are both high to the first cycle in which its ``res_valid`` is high. Without
contention the latency of an update is at most 16 cycles, and in this design
exactly 16 for an update that reaches its slice. The latency of configuration
requests and of opcode 3 is free. An update that meets a stall (a kick chain
step, a full write queue, a full result FIFO, the crossbar or result
arbitration) takes longer.

A slice takes one request a cycle and sustains at least 0.85 applied updates a
cycle (ACCUMULATED or COMPLETE results) with one update offered every cycle,
fan-in 8 and the table about 45% occupied.
