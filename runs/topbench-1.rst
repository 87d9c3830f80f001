Top bench for the re-pipelined top
==================================

We added to the top bench the cases of the review of the re-pipelined top
(design review, Review of the re-pipelined top) and ran them on the RTL of
b2361d8 and of b3f29ee. Each new check was also run on a copy of the RTL
outside the project with the mechanism under test broken, and had to fail
there. The bench keeps its twelve runs. Then we ran the sign-off's bench,
coverage and mutant checks at 4 jobs:

::

  signoff run signoff/kva_top.toml --only bench,coverage,mutants -j 4

New checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run
     - on b3f29ee
     - broken copy, and what failed
   * - slice seed write behind three updates granted into a stalled slice's strip queue or on their way (review case T2), six rounds
     - config
     - pass
     - write sent without its drain: all six rounds answered the opposite status. Slice whose ``quiesce`` stops ``req_ready``: the write was never answered
   * - the same with the strip queue full, the updates still in their pipes' ingress
     - config
     - pass
     - failed on b2361d8 itself (below). Gather skipped: both rounds failed
   * - SELECT_SEED write with a key's updates decoded in another pipe's ingress behind a stalled slice (review case T3), four rounds
     - config
     - pass
     - drain waiting for the ingress only: the key's results out of order and the write applied at fan-in 3. Decoding stopped only on the writing pipe: UPDATES of the old and the new slice off by two
   * - SELECT_SEED write with the key's update right behind it on the writing pipe, every pipe
     - config
     - pass
     - ingress that forgets the held write when the update ahead of it leaves (survivor 108 in every pipe): all four rounds answered REJECTED
   * - SELECT_SEED write with an update freed by a rejection in the drain's last cycles, every slice
     - config
     - fail (below)
     - fails on b3f29ee itself
   * - ``rst_n`` in each of 22 cycles from an update's acceptance, for 16, 23 and 64 cycles, with a slice's strip and capture queues and a pipe's output queue backed up
     - reset_core
     - pass
     - receiving queues that keep their count through the reset: results from before the reset came back after it
   * - hot slice at least 850 applied updates a kcycle, each pipe alone one request a cycle into one slice
     - hot_slice
     - pass
     - strip queue of 2 entries: 666 a kcycle, and 334 requests in 500 cycles on each pipe
   * - ``res_ready`` of pipe 0 low for 3,000 cycles, pipe 0 idle and then sending
     - backpressure
     - pass
     - output credits 5 for a queue of 4: 4 results missing after the stall
   * - latency at most 16 cycles, every pipe to every slice
     - latency
     - pass
     - strip and capture queues without the landing register's bypass: 18 cycles

The order of the runs hides some of these behind earlier checks, so a copy of
the bench that runs the new case first was used where an earlier check caught
the broken copy first (the quiesce, SELECT_SEED drain, receiver count and
output credit copies). Where a case needs a stalled slice, a simulation that
printed the request arbiter's and the slice's queues showed that 24 fan-in 1
updates with the results held fill the slice's input queue and leave the strip
queue empty, and that the write masks the slice with two grants on their way
for a lead of 1 cycle, one for 2 and none for 3.

Updates in the ingress behind a full strip queue (fixed)
--------------------------------------------------------

On b2361d8 the two rounds with a full strip queue failed::

  ERROR 42428.732 ns cycle 49857: seed write of slice 2 1 cycles behind three updates that complete records, behind a full strip queue: answered REJECTED, expected CONFIG_DONE with 0 records left by them
  ERROR 42652.545 ns cycle 50120: seed write of slice 4 1 cycles behind three updates that start records, behind a full strip queue: answered CONFIG_DONE, expected REJECTED with 3 records left by them

The write masked the slice while the three updates, accepted a cycle before
it, still waited in their ingress for a credit, so they were granted after the
write against the interface specification's ordering table. b3f29ee adds a
gather to the slice seed write, which holds every pipe until no earlier update
is short of the slice's strip queue, and both rounds pass on it.

Update freed by a rejection in the drain (open)
-----------------------------------------------

On b3f29ee the first round of this case fails::

  ERROR 45446.378 ns cycle 53403: SELECT_SEED write behind an update of slice 0 held behind a rejection: answered CONFIG_DONE, expected REJECTED with the update's record held
  ERROR scoreboard: key aac22bb1ba10 job 44: 2 results fit no single order of its updates after count 1 (live 1)

The update (new key, fan-in 3, slice 0) was accepted on pipe 2 in cycle
53340 and waited decoded behind a REJECTED answer. The write was accepted on
pipe 1 in cycle 53347. A printing copy of the bench showed that the rejection
left in 53388 and the update was granted to slice 0 in 53389. In 53392 the
request arbiter's copy counts the landed grant and the slice's take together,
so its count stays 0, ``sent_q`` is ``100`` and ``settled`` is 1, because the
quiet count is cleared only at the next edge. Every other condition of the
drain already held and slice 0's landed ``idle`` was still 1 (it fell in
53394), so the write was decided in 53392 with every slice empty. It answered
CONFIG_DONE in 53396, and the key's next updates, hashed with the new seed,
started a second record in another slice. The update was decoded before the
write, so by the interface specification, Ordering, it must be finished first
and the write must answer REJECTED. The other seven rounds met the same cycle
but answered REJECTED because round 0 left a record in slice 0.

A copy of the RTL whose ``settled`` is also low in a cycle with a counted take
passes the config run, and the same copy with survivor 7 in every slice's
arbiter fails it. The RTL is not ours to change, so the config run stays
failing on b3f29ee until its author changes the arbiter.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - latency, worst of 64 updates
     - 16 cycles on every pipe
     - latency
   * - hot slice
     - 907 applied updates a kcycle
     - hot_slice
   * - one pipe alone into one slice
     - 1,000 requests a kcycle on each pipe
     - hot_slice
   * - results on pipes 1 to 3 with every stream ready
     - 2,383 a kcycle together
     - backpressure
   * - the same while pipe 0 is held, pipe 0 idle
     - 16 a kcycle each
     - backpressure
   * - the same while pipe 0 is held, pipe 0 sending
     - 13 a kcycle each
     - backpressure

A stall of one result stream stops the other pipes within a few hundred
cycles even when the stalled pipe sends nothing new, since its results in
flight stop the capture queues of the slices that made them, as the interface
specification's ordering table says. The specification gives no throughput
under backpressure, so these figures are recorded, not judged.

Sign-off checks
---------------

The first run took the bench of d854f4e with the RTL of b3f29ee (all runs
passing). The second took the bench of 6b64b80, with the two cases added for
survivors 7 and 108, on the same RTL. Its config run fails on the rejection
case, so coverage and the mutant check could not judge it, and survivors 7 and
108 were shown caught only on the RTL copies named below.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - bench runs passed
     - 12 of 12 (25.0 s of simulation)
     - 11 of 12, config fails on the rejection case
   * - lines covered
     - 99.47%
     - not judged, since a run fails
   * - branches covered
     - 99.64%
     - not judged
   * - mutants caught, all modules
     - 26 of 30 (85% needed)
     - not run, since the check needs every run to pass
   * - mutants caught, control logic
     - 17 of 20 (70% needed)
     - not run

The lines left are the slice lookup's test of a chain with no evictions left
and the configuration unit's default state. The mutants that survived the
first run:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 7
     - slice 3's request arbiter reads its strip as empty one cycle after a grant
     - the rejection case above. On a copy with the settled fix it fails the config run. On b3f29ee the case fails already
   * - 108
     - pipe 0's ingress forgets a held configuration request when the update ahead of it leaves
     - the writing pipe case above. A copy with it in every pipe fails all four rounds
   * - 12
     - slice 0's stash never marks entry 1 younger than entry 7
     - the drain then moves entry 1 before entry 7 where both can move. The slice bench's kicks run makes every entry pair the oldest and fails for such faults (runs, mutants-slice-2). The top bench has no case where two stash records of one slice can move into the same freed slot, and we did not add one
   * - 15, 19, 103
     - a bit of a value or key SRAM's scan bypass fold, and the bypass register's load in test mode
     - not decided by the specification: it gives neither the bypass fold nor the ports in scan mode (runs, mutants-slice-2)
   * - 104
     - bank 2's key SRAM of slice 4 is enabled in every cycle
     - the extra reads come in cycles whose read data no stage uses, so no port changes (runs, mutants-slice-2)

What was not run: gate simulation, the slice's own checks, and the rest of
the top's sign-off. The bench copies and broken RTL copies lived outside the
project and were not committed.
