Orrville-HMB micro-architecture
===============================

The engine is one clock domain on ``clk``.  Lookups and updates enter a single
in-order pipeline in ``lookup_pipe``, which matches each request against the
four stream windows of ``stream_table``, reads or writes the rings through
``ring_bank`` and answers through a response queue.  ``read_tracker`` owns the
AXI4 read channels, ``page_table`` and ``delta_journal`` hold the pending
deltas, and ``writeback`` owns the AXI4 write channels.  ``engine_ctrl`` holds
the enable state, the configuration copied at enable, the refused bits and the
status counters.  Every register resets synchronously from ``u_rst_core``,
except the fill buffer line data, which is always written before it is read.

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at
     - contents
     - work in the following cycle
   * - I
     - edge 0
     - request, from the port, the lookup skid or the update hold register
     - out-of-range compare, window match and slot state of the chunk
   * - M
     - edge 1
     - request, stream, generation, status
     - decision, ring port request, line read request, page table query
   * - A
     - edge 2
     - tag, error, carried word, ring, bank, half and word
     - one-hot select of 32 candidate words
   * - R
     - edge 3
     - tag, error, carried word, one-hot select
     - flat AND-OR of the 16 macro outputs into the response queue
   * - queue
     - edge 4
     - eight entries of PPA, tag and error
     - ``lkup_rsp_*`` driven from the head entry

The ring port registers inside ``ring_bank`` are loaded at edge 2 from the M
decision, the macro samples them at edge 3, and the response queue entry is
written at edge 4.  A hit is therefore presented at edge 4, and there is no
register of read words.  The M status is one of the following.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
     - lookup
     - update
   * - RES
     - window hit, slot resident, tag equal
     - ring read, hit event to the stream table
     - append and write-through
   * - INF
     - window hit, slot in flight, tag equal
     - waits, follows the slot state every cycle
     - waits
   * - FAIL
     - the read of the slot ended in an error
     - error response
     - append only
   * - NONE
     - window hit, slot empty, draining or holding another chunk
     - line read
     - append only
   * - MISS
     - no window
     - line read, miss event to the stream table
     - append only
   * - OOR
     - ``L`` not below ``MAP_SIZE``
     - error response, no read
     - dropped and counted

A waiting lookup or update re-reads the live state of its slot every cycle
(``watch_state``), so a slot that left INFLIGHT for any reason other than a
completed fill turns the status to NONE.  A fill error seen in the cycle of
the done event turns INF to FAIL, at stage I or at stage M.  At stage M the
status changes first and the error response leaves a cycle later, which keeps
the done event off the pipeline advance.  Errors and line read data travel
through A and R like hits, which keeps the responses in order with a single
write port into the queue.

The failed slot is EMPTY from the edge of the done event.  A lookup that is
still in the skid register at that edge is a later lookup in the sense of the
ordering rules.  It reaches stage I with its slot empty, takes the status
NONE and issues its own line read.

Stage M keeps copies of its chunk (``m_chunk``) and page (``m_page``) for the
stream table and the page table, and stage I a copy of its chunk with a
one-hot slot (``query_slot``) for the window match.  The copies carry the
load of these compares, which would otherwise sit on ``m_lpn`` and
``i_lpn``.

Line reads and page-dependent decisions wait one cycle at M (``m_settled``)
for the page table's registered answer on the M page.  A lookup that needs a
line read waits at M while its page has a journal slot, and answers with the
error when that slot is poisoned.

Input stage and ready
~~~~~~~~~~~~~~~~~~~~~

Both ready outputs are registers.  An accepted update goes to a hold register
and enters stage I once the lookups accepted at the same or earlier edges have
entered.  A lookup and an update accepted at one edge are ordered lookup
first.  Once an update is accepted both readies stay low until the update
leaves stage M, so an update is alone in the pipeline behind the lookups ahead
of it, and the update port is never starved by lookups.

.. list-table::
   :header-rows: 1

   * - ready
     - high in the next cycle when
   * - ``lkup_req_ready``
     - enabled, no update in the hold register or at I or M, at most seven
       lookups held between acceptance and response, and at most one lookup
       in stage I and the skid register
   * - ``upd_req_ready``
     - enabled, ``CONFIG.DRAIN`` low, no update in the hold register or at I
       or M

The count of held lookups covers stages I to R and the queue, so the queue
of eight can always take every lookup in flight.  The skid register takes the
one lookup that a registered ready can admit in the cycle in which M stalls.
While ``lkup_req_ready`` is high the hold register is empty, so stage I and
the skid register take the port data on the ready register alone.  Stage I is
empty while M holds an update, so only lookups at M decide when I opens.

Update at stage M
~~~~~~~~~~~~~~~~~

An update waits at M while its status is INF, while its page has no slot and
all 16 are in use, and while its slot holds 32 deltas.  It then appends in one
cycle, opening a slot if needed.  If the status is RES it also starts the
read, merge and write of the 64-bit ring word, and it leaves M with the
``up_done`` of the ring four cycles later.  While the update sits at M the
page table keeps its matched slot from being freed, except by ``RELEASE``.

Stream table
------------

Each of the four streams holds a window of chunks ``[base, base + span)``
with span 1 to 16, a prefetch head as an offset from base, a generation bit,
a cycles-since-hit counter and 16 chunk slots.  Slot ``k`` of a stream holds
the chunk whose low four bits are ``k``.  Each slot has a state and a 4-bit tag
(chunk bits [7:4]).

.. list-table::
   :header-rows: 1

   * - state
     - entered by
     - left by
   * - EMPTY
     - reset, enable, BIST start, claim of the stream, fill done with an error,
       release
     - prefetch commit (INFLIGHT)
   * - INFLIGHT
     - prefetch commit, tag written
     - fill done (RESIDENT or EMPTY), release (DRAINING)
   * - RESIDENT
     - fill done without error inside the window
     - release (EMPTY)
   * - DRAINING
     - release of an INFLIGHT slot
     - fill done (EMPTY)

A slot is released when it falls outside the window.  The in-window mask of a
stream is the thermometer of span rotated by ``base[3:0]``, computed from
registers, so a release lands one cycle after the window moves.  In that cycle
a slot can still hold the chunk 16 below the one the window assigns to it, and
the tag compare at stage I keeps a lookup from reading it.

A prefetch candidate is not taken while stage M holds a read of its slot,
that is a lookup or an update at M with status RES in the same stream and
slot (``read_pending``, ``read_stream``, ``read_slot``).  A request that saw
its slot resident leaves M with the ring port loaded, and a fill of the slot
can be loaded into a port only after the take.  The fill of a reused slot
therefore never overwrites a word that a request in the pipeline will read,
whatever the host latency.

Each base is kept with its upper 20 bits plus one (``base_high_plus``).  The
offset of a chunk from a base is then a 5-bit subtract and two 20-bit
compares for equality, one with the upper bits and one with the upper bits
plus one, and it is valid for offsets 0 to 31.  Every window compare uses it.

Windows
~~~~~~~

A hit event (registered from stage M) moves base up to the hit chunk and
shortens span by the same amount, so the limit does not move.  The offset of
the hit chunk from each base, its compare with span and the in-flight check
below are registered at stage M, one cycle before the event.  Hit events of an
older generation, below base or beyond the limit are ignored, and so is a hit
on a window that changed at the edge before the event, since its registered
checks may be stale.  A later hit moves the window instead.

A hit never moves base past a chunk of its window that is still in flight.
When a slot between base and the hit chunk is INFLIGHT, or holds the prefetch
candidate, the hit leaves base where it is.  The candidate counts because it
is held for a cycle before it can be taken.  A hit therefore never releases a
chunk in flight.

The limit grows through a scan that visits one candidate a cycle over seven
phases: the other three bases, the chunk of a pending claim and the map end
(``MAP_SIZE / 128``, whole chunks only).  The scan keeps the smallest offset
above base and loads span at phase 0.  The offset of each candidate is taken a
cycle ahead against the bases of that cycle and rebased by the advance of the
edge where a base moved.  Because bases only rise between claims, a scan result
is never wider than the true limit.  A scan that started before a claim became
pending does not load, so no window grows over a claimed chunk.

Claims
~~~~~~

A miss event is registered once in the stream table, together with the chunk
before it, and then enters an eight-entry history of chunks.  A miss whose
chunk, or the chunk before it, is in the history confirms a stream three
cycles after the miss event.  Chunk 0 has no chunk before it
(``miss_has_previous``), so it never pairs with the top chunk 0x1FFFFFF.

A confirmation is judged in a start stage (``start_q``, ``start_chunk``).  The
stage takes the next confirmation whenever it is empty or the claim machine is
idle, so a confirmation that comes while a claim is pending or settling waits
behind it in a queue of three (``waiting``, ``wait_chunk``) in order of
arrival.  A confirmation of a chunk that is in the start stage or the queue is
not added, and one that finds the queue full is dropped.  Every confirmation
is thus judged against an idle claim machine, and one that is refused is
replaced by the next in the following cycle.

The victim is a free stream, else the stream with the most cycles since its
last hit if that is at least ``CLAIM_AGE``.  The ages, their compare with
``CLAIM_AGE`` and with each other are registered in steps, so the victim lags
the ages by a few cycles.  Each age counts in two 16-bit halves and saturates.
The claim is refused when the chunk lies in a window or at or beyond the map
end.  A pending claim clips every window below it through the scan, and it is
applied once two full scans have ended, the victim has no slot in flight or
draining, no other ring is still draining the chunk, the victim has no
prefetch candidate and no update is in the pipeline.  A hit on the victim
while the claim is pending cancels it.  The apply sets base, span (from a scan
of its own around the claimed chunk), head, age and a new generation, and
empties the victim's slots.  The claimed chunk stays in the scans for two more
scans.  The check that the victim has no slot in flight is registered, which
is safe because no prefetch of the victim is taken while its claim is pending.
A claim is never applied to a chunk that another window holds or has in
flight, since the chunk is checked against every other window in the start stage
and again before the apply.

A chunk in flight can still leave its window through a claim.  The rule
that a scan started before a claim became pending does not load covers only
later loads, so a scan load in the edge at which the claim becomes pending,
or in the cycle before, can widen a window over the claimed chunk after the
claim start was checked against that window.
That window may then prefetch the chunk, and the next scan load, which
includes the pending claim, clips the window below it while the read is
still in flight.  The slot turns DRAINING, and its fill is dropped when it
returns, which leaves the slot EMPTY.  While the chunk drains the claim is
not applied, and the prefetch head of every other stream holds at that slot,
so the chunk is never read twice at once and never becomes resident in two
windows.  The formal cover in ``formal/`` (``make formal-drain``) reaches
DRAINING 45 cycles after reset on the stream table alone, and the bench case
``drain_race`` reaches it from the ports.

Prefetch
~~~~~~~~

Each stream evaluates the slot at its head from a registered head slot, in
every cycle in which neither base nor head moved at the edge before and the
window did not change.  A slot in flight or resident steps the head, an empty
slot makes the head chunk a candidate, and a draining slot holds the head.  So
does a draining slot with the same slot number in another ring, because that
ring released a chunk while its read was still in flight and no two reads of
one chunk may be outstanding.  The head stops at span, so a stream's prefetch
stops below the first chunk of another window.

One candidate at a time is offered to the tracker, chosen round-robin between
streams.  It is held for at least one cycle before it can be taken, so that
the tracker's page check on it is registered, and it is dropped when its
stream's window changes or a claim on its stream becomes pending.  Taking it
marks the slot INFLIGHT in the same edge.

Read tracker
------------

``READ_WINDOW`` entries (34) each hold valid, line or chunk, stream, slot,
page (``L[31:10]``), error and a beat count.  The ARID is the entry index.

A commit allocates the lowest free entry and loads the first AR stage in one
edge.  The lowest free entry is registered, which is safe because commits are
at least two cycles apart.  The offered free entry and an empty first AR stage
load the fields of the request that a commit would take in every cycle, so the
commit itself only sets their valid bits.  A line read from stage M wins over a
prefetch.  A prefetch is refused
while its page has a journal slot, while an update to its page is in the hold
register or at I or M, and while an update to its page is being accepted.
That check is registered on the held candidate, and since a slot opens only in
the edge where its update leaves stage M, the registered check never misses
one.  This is the single decision point between reads and updates of a page.
Only the 22 page bits of an address are added to ``MAP_BASE[33:12]``, since
the lower 12 bits of the base are zero.  The upper 30 bits are taken from the
base or, on a carry, from the base plus one, which ``engine_ctrl`` registers
after enable.  The sums for the line request and for the prefetch candidate
are registered every cycle, which is current at a commit because a line
request waits a cycle at M and a candidate is held a cycle.  The first AR
stage holds the sum, the AR output registers load from it only while they
are empty, and a commit waits for an empty first stage, so at most one read
is committed and presented every two cycles.

Read beats are registered together with a one-hot decode of RID whenever
``m_axi_rready`` is high, and a registered valid qualifies them.  A beat of an
unknown ID is dropped.  Only one line read is outstanding at a time, and its
beat is recognized from its ID as the beat is registered.  A line beat goes to
stage M with its RRESP, a chunk beat goes to the fill buffer of its stream
with the entry's beat count as the line index.  The entry is freed in the edge
after its last beat and offered as the free entry at the next edge.  With a
checked candidate waiting, it is committed at the following edge and its next
AR is presented one edge after that.  ``m_axi_rready`` is a register that
stays high while every fill buffer holds at most six lines counting the beat
being steered, which leaves room for the beat already in the input register
and one more.

Write-back asks the tracker whether a page has a read in flight.  The question
is registered, compared with every entry in the next cycle and the answer
registered after that.  Since no read of a page with a slot can be committed,
an answer of no stays true for as long as the slot exists.

Ring bank
---------

A ring is four collars (bank ``b``, half ``h``, macro index ``2b + h`` inside
the ring) with one port register set (enable, write, address, data) for each
macro.  Line ``n`` of the ring, ``{slot, L[6:2]}``, sits in bank ``n[0]`` at
address ``n[8:1]``.

.. list-table::
   :header-rows: 1

   * - priority
     - port user
   * - 1
     - lookup read from stage M
   * - 2
     - write-through read from stage M
   * - 3
     - write-through write of the merged word
   * - 4
     - fill buffer half-line write

The write-through takes the macro for four cycles: read port loaded (edge 1),
macro read (edge 2), merged word loaded from ``rd_out`` (edge 3), macro write
(edge 4) with ``up_done``.  No fill is written into that macro meanwhile.

The fill buffer holds eight lines.  Each half has its own read pointer, with a
one-hot copy, and writes up to two lines a cycle, one into each bank, in
buffer order, whenever the macro is free.  The entry offered to each macro
depends only on the pointers and the bank bits, and the write data register of
each macro follows the merged word or the offered entry every cycle.  The port
arbitration then decides only the enable and the address.  A line leaves the
buffer in order once both halves are written, and when the last line of a
chunk leaves, the done event (slot, error) goes to the stream table and to
stage M.  A chunk is therefore resident only after its last half-line is in
the macro.

Page table and journal
----------------------

.. list-table::
   :header-rows: 1

   * - slot field
     - bits
     - use
   * - valid, poisoned
     - 2
     - slot state
   * - page
     - 22
     - ``L[31:10]``
   * - head
     - 5
     - oldest delta not yet answered
   * - count
     - 6
     - deltas held, 0 to 32
   * - issued
     - 6
     - deltas written and not yet answered

The query on the M page is registered (has slot, slot, poisoned, full, lowest
free slot, and the one-hot slot an append would use).  An append writes
journal word ``{slot, head + count}`` one edge later.  The issued count steps
a cycle after write-back's journal read is granted, and write-back reads it
again only after the delta has returned.  A slot is freed when it holds no
delta and none is issued, unless an update at M has matched it.  A B error
marks the slot poisoned and keeps its deltas, and later answers for that slot
only lower ``issued``.

``RELEASE`` of a poisoned slot clears its valid and poisoned bits and its
count at the edge that takes it, whatever its issued count.  A released slot
with writes still issued is retiring.  It keeps its page and ``issued`` until
the last B, is not offered as a free slot, and still matches the page for a
lookup's query, so a read of the page waits.  The query of an update at M
matches valid slots alone, so an update of the page opens a slot of its own.
The answers of the cycle after a release still show the old slot, so in that
cycle the query reports the page as holding a full, unpoisoned slot, which
holds an update at M for one more cycle.  A B of a retiring slot only lowers
``issued``, and its error poisons nothing.

``JOURNAL_EMPTY`` is a register, loaded high when no slot is valid or
retiring, no update is in the hold register or at I or M and none is being
accepted.

The journal has one port register set shared by its two collars.  Appends win
the port, a granted read returns its word three cycles later, and since an
append is written before the count that exposes it is seen by write-back, a
read never overtakes the write of its word.

Write-back
----------

Write-back picks the next eligible slot (valid, not poisoned, more deltas than
issued) round-robin, asks the tracker about the slot's page (three cycles),
and drains the slot one delta at a time while it stays eligible: journal read,
delta register with its page sum, then AW and W registers with AWID 0, AWLEN
0, ``MAP_BASE + 16*line`` and the PPA in lane ``L[1:0]``.  A FIFO of eight
slot numbers pairs each B with its slot, which bounds the writes outstanding
to eight.  ``m_axi_bready`` is high out of reset, and a B with a nonzero BID
or with nothing outstanding is ignored.  From release 1.3 each B handshake is
taken into three registers (valid, BID equal to 0, error), and the count, the
slot FIFO and the retire act on them at the next edge, so a write retires one
cycle after its B (*Orrville-HMB interface*, Release 1.3).

A B error poisons the slot, which stops it being eligible, so no further
write of that slot is issued.  Writes of the slot already issued complete
normally.  Their B responses are taken and counted, an error among them is
counted in ``WRITE_ERRORS``, and each only lowers the issued count of the
poisoned or released slot.

Engine control
--------------

``ENABLE`` is taken when the engine is disabled and idle, the journal is empty
and BIST is not running.  It copies ``MAP_BASE``, ``MAP_SIZE`` and
``CLAIM_AGE`` and clears the stream table one cycle later, before the first
lookup can be accepted.  ``BIST_START`` is passed to the BIST controller with
the same condition as ``allowed`` and also clears the stream table.  A refused
command sets its refused bit and ``CLEAR`` clears both.  ``IDLE`` is
registered from the pipeline, the tracker, the fill buffers and write-back.
``DROPPED_UPDATES``, ``READ_ERRORS`` (one a read, at its last beat) and
``WRITE_ERRORS`` (one a B error) wrap.  Each counts in two 16-bit halves, and
the upper half steps on a registered flag that the lower half is all ones.
The upper base bits plus one (``map_base_high_next``) are registered one cycle
after enable, before any read or write can be committed.

Every collar takes the broadcast BIST bus from ``u_mbist``, and ``bist_fail``
is made of the collar fail bits in macro index order.
