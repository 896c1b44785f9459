Ordering models
===============

The ordering of reads, updates and write-backs of the map is checked in two
Murphi models before the RTL of the read tracker, page table, write-back and
lookup pipeline is trusted.  ``model/hmb_messages.m`` holds the messages
between the units and host memory, and ``model/hmb_pipeline.m`` holds the
lookup pipeline cycle by cycle.  Both are explicit-state models checked with
Rumur.  ``make model`` builds and runs them, and ``make model-faults`` runs
each broken variant.  Neither target is part of CI.

Message model
-------------

The message model contains the lookup and update ports, the pipeline as one
stage M with one request behind it at stage I, the stream windows with their
claims, the chunk state of every ring slot, the read tracker with prefetches
and line reads, the journal slots, write-back with its AW/W and B messages,
AXI4 errors on reads and writes, poisoning and release, and enable and
disable.  Every R and B message is checked against the state that must expect
it, and a message that no state expects is an error.

RELEASE is taken whenever its slot is poisoned, also while writes of the slot
await B.  It discards the slot's deltas and frees the slot at once.  Each
write of the slot still outstanding is marked as released, and its B
response, OKAY or an error, retires it on the slot's count of issued writes
without touching any slot state.  Until the last of these responses the slot
keeps its page, so no read of the page is committed, and the slot cannot be
opened again.

``make model`` checks the message model at two sizes.  ``hmb_messages`` is
the model as written.  ``hmb_messages_reuse`` is the same source with one
stream and one more map value, generated in build/model, so that an update can
open a slot after a release while the released slot's writes still await B,
and a third update can wait for room in a full poisoned slot.

.. list-table::
   :header-rows: 1

   * - item
     - ``hmb_messages``
     - ``hmb_messages_reuse``
   * - map pages
     - 2, of 2 chunks each
     - 2, of 2 chunks each
   * - entries
     - 1 a chunk, 4 in all
     - 1 a chunk, 4 in all
   * - streams
     - 2, windows of 2 chunks
     - 1, window of 2 chunks
   * - read tracker entries
     - 2
     - 2
   * - journal slots
     - 1, of 2 deltas
     - 1, of 2 deltas
   * - writes outstanding
     - 2, one AWID
     - 2, one AWID
   * - map values
     - 3 (the reset value and 2 updates or firmware writes)
     - 4 (the reset value and 3 updates or firmware writes)

The checks are the following.

* Ownership: no chunk is held or fetched by two windows, and a resident
  chunk lies in its own window.
* Data: a lookup returns the value of its entry after every update accepted
  before it, with the lookup first at one edge.  While the engine is enabled,
  every resident copy equals the map except for an entry whose update is still
  in the pipeline.
* Drain: with the journal empty, no write outstanding and no update in the
  pipeline, host memory equals the map.
* Release: the B response of a released slot's write never finds its slot
  opened again, and ``POISON`` shows only slots in use, so a late error
  poisons nothing.
* Deadlock: no state is left without an enabled rule.  Because new requests
  and DISABLE are rules too, a request that can never be answered ends in such
  a state.

Pipeline model
--------------

The pipeline model steps one rising edge of ``clk`` at a time through the
input stage, stages M, A and R, the macro read between A and R, the merge and
write of an update, and the response queue with its credit.  It contains the
chunk state table of one window of two chunks, the ring macro as one 64-bit
word a chunk holding two entries, the fill write buffer, which takes a free
macro cycle, and one journal slot a page.  Prefetches, fills, line reads and
write-back of one delta run between edges.  The ports accept a lookup and an
update in one edge, the lookup first, and the ready registers fall after an
update is accepted until its merged word is written.

The checks are that no lookup returns a stale entry (an update followed by a
lookup of the same or the other entry of the word, and two updates of one
word back to back), that every resident word equals the map except for
entries with an update in flight, that the response queue never overflows,
and that from every state the pipeline can drain (Rumur's liveness).

Results
-------

The figures below come from ``make model`` at commit 9c2dfbc on this machine
with 4 threads, the verifiers compiled with ``gcc -O2 -mcx16``.  The whole
run took 6 min 41 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - hmb_messages
     - 20,609,086
     - 100,701,398
     - 257 s
     - no error
   * - hmb_messages_reuse
     - 13,602,607
     - 62,167,926
     - 90 s
     - no error
   * - hmb_pipeline
     - 1,531,341
     - 5,776,068
     - 37 s
     - no error, liveness proved

The message model runs close to the five-minute limit of ``make model``, so a
busy machine can make it time out, which counts as a failure.

Broken variants
---------------

Each variant sets one switch at the top of its model.  ``make model-faults``
passes only when every variant fails with the error listed here.  The trace
lengths are those of ``make model-faults`` at commit 9c2dfbc; with several
threads the trace found can differ from run to run.  The last column names
the bench run aimed at the same fault in the RTL.  The RTL forms of the two
release variants are planted in the base level's sign-off (see *Orrville-HMB
checks*) and fail that run; the others are not planted.

.. list-table::
   :header-rows: 1

   * - switch
     - broken rule
     - error found
     - trace
     - bench run
   * - ``FAULT_UPDATE_BLOCKS_AT_I``
     - an update at stage I blocks reads of its page
     - deadlock: a lookup and an update of one entry accepted at one edge,
       the lookup at M waits for a line read that the update behind it blocks
     - 4 steps
     - ``+test=hazards``
   * - ``FAULT_FREE_AT_DRAIN_END``
     - the slot is freed at the last B of the drain that was started
     - host memory differs from the map after drain, because a delta
       appended during the write-back was discarded
     - 15 steps
     - ``+test=hazards``
   * - ``FAULT_KEEP_WINDOWS_ON_ENABLE``
     - enable keeps windows and chunk states
     - a resident copy differs from the map after firmware rewrote host
       memory while the engine was disabled
     - 8 steps
     - ``+test=resets``
   * - ``FAULT_UPDATE_UNSEEN_BY_READ``
     - a read checks the journal only, not an update at M
     - a prefetch commits between the update's decision and its append, and
       the fill brings the old entry
     - 11 steps
     - ``+test=hazards``
   * - ``FAULT_PREFETCH_INTO_NEXT_WINDOW``
     - a stream prefetches past the base of the next window
     - two windows hold one chunk
     - 8 steps
     - ``+test=streams``
   * - ``FAULT_LATE_ERROR_POISONS``
     - an error on a released slot's write poisons the slot
     - ``POISON`` shows a slot out of use after a release with a write of
       the slot in flight
     - 18 steps
     - ``+test=errors+release_slot``, last step
   * - ``FAULT_REUSE_RELEASED_SLOT`` (``hmb_messages_reuse``)
     - a released slot can be opened while its writes await B
     - a B response of a write issued before the release acts on the slot
       opened after it
     - 26 steps
     - ``+test=errors+release_slot``, last step
   * - ``FAULT_NO_UPDATE_HOLD``
     - the ports stay open behind an update
     - a lookup or second update reads the word before the first update
       writes it
     - 9 steps
     - ``+test=hazards``
   * - ``FAULT_UPDATE_FIRST``
     - the update goes first when both are accepted at one edge
     - the lookup returns the new value
     - 10 steps
     - ``+test=hazards``

AXI4 errors are covered in the fixed message model rather than by a variant:
a failed fill with a waiting lookup, a failed fill with a waiting update, a
failed line read, a failed write followed by a lookup of the poisoned page
and a release, and a release while writes of the slot await B, with errors
among them and an update that opens a slot before they are answered.  The
bench run ``+test=errors`` should repeat each of these with SLVERR and
DECERR.

Decisions
---------

The models needed the rules below, which are not stated elsewhere in this form
and belong in the specification.

1. A hit moves its window's base up to the hit chunk, but never past a chunk
   of the window that is still in flight.  Chunks below the new base are
   released.  Without this, a released chunk in flight can be claimed and
   fetched by another stream while the first read is outstanding.
2. A fill that fails while a lookup waits on its chunk leaves the chunk
   failed until that lookup is answered with the error, and then empty.  A
   fill that fails with no lookup waiting leaves the chunk empty at once, and
   an update waiting on it only appends its delta.
3. After RELEASE discards a poisoned slot, host memory holds the old entries
   while a ring copy may hold the discarded update.  The models treat those
   entries as undefined until they are updated again.  The specification must
   state that firmware rewrites or updates every entry of a released slot.
4. Enable empties every window and chunk state because firmware may rewrite
   host memory while the engine is disabled and idle with its journal empty.
5. A lookup and an update accepted at one edge both enter the input stage,
   the lookup first, so the ready registers are high only while the input
   stage has room for two requests.
6. ``lkup_req_ready`` must also fall while the input stage is full behind a
   lookup waiting at M.  The port section says that it falls only when the
   response queue could fill, which leaves no room for requests accepted
   behind a line read.  The model uses an input stage of three requests and
   ties both ready registers to its room.

What is left out
----------------

* The message model has one entry a chunk, since two entries a chunk took the
  state space past 100 million states.  Two entries of one word are checked in
  the pipeline model instead.
* A read is answered by host memory and its data taken in one step, so a
  change of host memory between the two is not explored.  The ordering rules
  forbid such a change.
* With four map values ``make model`` has one stream, so two windows are
  not explored together with an update that opens a slot after a release.
  The source at two streams and four map values ran once outside ``make
  model`` at commit 9c2dfbc, on 8 threads, with no error in 185,505,560
  states and 1,132 s.
* A release between an update's decision and its append is not explored,
  since the RTL takes both at one edge.
* The model's write-back stays with a poisoned slot until its writes are
  answered or the slot is released, while the RTL's picks another slot at
  once.  With one slot the two are alike, and writes of several slots in
  flight together are not explored.
* The wait of reads for a released slot's writes is modelled but not checked.
  With reads of the page let through while those writes retire, both sizes
  still passed in a hand run at commit 9c2dfbc (22,272,550 and 14,450,519
  states), because the writes carry
  only discarded entries, which the model leaves undefined.  The port case
  ``release_slot`` checks the wait at the AR port instead.
* The miss history and ``CLAIM_AGE`` are not modelled.  Any lookup that
  misses every window may claim any stream whose reads have returned.
* ``MAP_SIZE`` and out-of-range requests, DRAIN, BIST and the resets are not
  modelled.
* The pipeline model has one window at a fixed base, and fill beats, fill
  halves and the per-ring address registers are abstracted to one word a
  chunk.
* The model sizes are far below the design's (34 read tracker entries, 16
  slots of 32 deltas, four streams of 16 chunks).  A fault that needs more
  entries or slots to show is not found.
