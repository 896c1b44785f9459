Orrville-HMB interface
======================

Orrville-HMB answers logical-to-physical lookups for the flash translation
cores from on-chip copies of the map, which lives in the host memory buffer.
Entry ``L`` of the map is the 32-bit physical page address (PPA) at host
address ``MAP_BASE + 4*L``.  This document gives everything that is seen at the
ports and registers.  A testbench can be written from it alone.

Terms
-----

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - line
     - 16 bytes of the map, four entries, ``L[31:2]``
   * - chunk
     - 512 bytes of the map, 128 entries, ``L[31:7]``
   * - map page
     - 4 KB of the map, 1,024 entries, ``L[31:10]``
   * - window
     - the chunks that one of the four streams may hold, at most 16
   * - accepted
     - a valid/ready handshake sampled at a rising edge of the port's clock
   * - edge n
     - the n-th rising edge of ``clk`` after the one that accepted a request

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz in releases 1.0 to 1.2, 1.1 GHz (909 ps) in
       release 1.3
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``cfg_clk``
     - in
     - configuration clock, ``clk`` divided by two outside the block, rising
       edges aligned with rising edges of ``clk``
   * - ``cfg_rst_n``
     - in
     - configuration reset, active low, synchronous to ``cfg_clk``

Each reset is registered twice beside its pin and then reaches every register
of its domain one cycle later.  Its minimum length covers those three stages,
the deepest pipeline that it clears and the handshakes of its ports.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the engine: pipeline, stream windows, chunk states, read tracker, fill
       buffers, page table, journal contents, write-back, BIST controller and
       results, status counters, the AXI4 master
     - the configuration registers
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the AXI4-Lite slave and every configuration register, ``DRAIN`` and
       ``NO_PREFETCH`` included, so a running engine accepts updates and
       prefetches again
     - the engine, which keeps running on the configuration that it copied
       when it was last enabled

A reset also resets the far end of its interfaces.  ``rst_n`` is the ARESETn
of the AXI4 master and resets the request logic of the translation cores.
``cfg_rst_n`` is the ARESETn of the AXI4-Lite master.  The valid inputs of
those interfaces must therefore be low while their reset is low.  A handshake
sampled at the edge where the reset is first sampled low is void on both sides.

Because each reset is registered twice beside its pin, the block's ready and
valid outputs fall at the third edge at which the reset is sampled low and
stay low while the reset is low.  The far end is in reset from the first of
those edges and sends nothing, so no transfer takes place in between.  After ``rst_n``
rises, ``lkup_req_ready`` and ``upd_req_ready`` stay low until the engine is
enabled (``CTRL.ENABLE``).  The AXI4-Lite slave accepts a transfer from the
fourth ``cfg_clk`` edge after ``cfg_rst_n`` is sampled high.  A core reset
alone leaves the engine disabled, and firmware must enable it again.  Deltas
that had not been written back are lost on a core reset, so firmware drains
the journal first (``CONFIG.DRAIN`` and ``STATUS.JOURNAL_EMPTY``).

Lookup port
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``lkup_req_valid``
     - in
     - 1
     - request valid
   * - ``lkup_req_ready``
     - out
     - 1
     - request ready, driven from a register
   * - ``lkup_req_lpn``
     - in
     - 32
     - logical page number ``L``
   * - ``lkup_req_tag``
     - in
     - 8
     - returned with the response, never interpreted
   * - ``lkup_rsp_valid``
     - out
     - 1
     - response valid
   * - ``lkup_rsp_ready``
     - in
     - 1
     - response ready
   * - ``lkup_rsp_ppa``
     - out
     - 32
     - the entry, or zero with ``lkup_rsp_err``
   * - ``lkup_rsp_tag``
     - out
     - 8
     - the request's tag
   * - ``lkup_rsp_err``
     - out
     - 1
     - the entry could not be read

Responses leave in the order in which their requests were accepted, one for
each request.  The response carries the value of entry ``L`` after every
update accepted before the lookup (see Ordering).  Once valid, a response and
its payload are held until accepted.  ``lkup_req_ready`` falls when the
input stage or the response queue could fill, and while an update is in the
pipeline.  It never depends on ``lkup_req_valid`` in the same cycle.  When
both ports are ready, a lookup and an update can be accepted at one edge.

A lookup answers with ``lkup_rsp_err`` set and ``lkup_rsp_ppa`` zero, and issues
no read, when ``L`` is not below ``MAP_SIZE`` or when its map page is poisoned
and the entry is not held in a window.  It answers with the error after its
read when any beat of that read returns SLVERR or DECERR.

Latency is counted from the edge that accepts the request to the edge after
which the response is presented (``lkup_rsp_valid`` high).  A lookup whose
chunk is resident in a window is presented at edge 4 when every response
ahead of it has been accepted by edge 4 and no request ahead of it waits.  The
bound is 5.  A lookup at or beyond ``MAP_SIZE`` is presented at edge 4, and one
of a poisoned page at edge 5, under the conditions of a hit.  A lookup
that needs a read waits for that read, and every later lookup and update waits
behind it.

Throughput on hits is one lookup accepted each cycle, with the response port
ready.

Update port
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``upd_req_valid``
     - in
     - 1
     - request valid
   * - ``upd_req_ready``
     - out
     - 1
     - request ready, driven from a register
   * - ``upd_req_lpn``
     - in
     - 32
     - logical page number ``L``
   * - ``upd_req_ppa``
     - in
     - 32
     - the new entry

An update sets entry ``L`` to the new PPA.  It is written through to a copy
of the entry held in a window, appended to the journal, and written to host
memory later by write-back.  An update with ``L`` not below ``MAP_SIZE`` is
dropped without waiting for a journal slot and is counted in
``DROPPED_UPDATES``.  Updates have no response.

Lookups and updates enter one in-order pipeline.  ``upd_req_ready`` does not
depend on the lookup port, so an update is taken whenever no other update is
in the pipeline.  After an update is accepted, ``upd_req_ready`` and
``lkup_req_ready`` stay low until its write is done, about five cycles when its
chunk is resident.  An update also waits while its chunk is being fetched,
while its page has no journal slot and all 16 are in use, and while its slot
holds 32 deltas.
While ``CONFIG.DRAIN`` is set, ``upd_req_ready`` is low.  No update is accepted
after edge W+1 of the write W that sets DRAIN (see Registers).

Ordering
--------

The rules below fix the outcome wherever two requests meet on one entry or
resource.  Where this section names no outcome, the order is free.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lookup and update of one entry
     - A lookup sees every update accepted at an earlier edge.  When both are
       accepted at one edge, the lookup comes first and returns the old
       value.
   * - two updates of one entry
     - The later one stands, in the rings and in host memory.
   * - two updates of one 64-bit ring word
     - Both stand; an update reads the word only after the earlier write.
   * - update and fill of one chunk
     - An update whose chunk is being fetched waits until the fetch ends.  If
       the chunk is then resident, the update writes it through; if the fetch
       failed, the update only appends its delta.  Either way later lookups
       return the new value.
   * - update and read of one map page
     - A read of a map page is committed only while the page has no delta in
       the journal and no update to it has reached the match stage.  An update
       that is still behind a waiting lookup does not hold that lookup's read.
   * - write-back and read of one map page
     - Write-back of a page starts only when no read of that page is in flight,
       and the page holds its slot until the B response of its last write.  A
       read of the page waits until then.
   * - update during write-back of its page
     - The delta joins the slot.  Unless it is released, the slot is freed
       only when every delta appended to it has been written and answered;
       otherwise write-back drains it again.
   * - two streams near one chunk
     - Windows never overlap.  A chunk is held or fetched by at most one
       window, and a stream's prefetch stops below the first chunk of the next
       window.  Which stream holds a chunk is free.
   * - lookups of a failed chunk
     - Every lookup waiting on the failed read answers with the error.  The
       chunk is then empty, and a later lookup in it issues a read of its own.
       Whether a lookup accepted after the failed read's last beat answers
       with the error or reads its line is free.
   * - release of a poisoned slot and traffic of its page
     - At the edge that takes ``RELEASE`` the slot is freed.  Its deltas are
       discarded, its ``POISON`` bit clears, and lookups of the page stop
       answering with the error.  Writes of the slot still awaiting B retire
       without touching anything accepted after the ``RELEASE``, so a late
       SLVERR among them poisons nothing.  The slot is not reused, and a read
       of the page waits, until those writes are answered.  Updates of the
       page accepted after the ``RELEASE``, and an update that was waiting at
       stage M for room in the released slot, open a slot of their own and
       are written back.
   * - BIST and traffic
     - BIST starts only while the engine is disabled and idle, and enable is
       refused while BIST runs (see Registers).

Reads and writes of one page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware sees host memory and the journal as one map: after ``JOURNAL_EMPTY``
rises, host memory holds every accepted update.  Writes use a single AWID, so
writes to one entry reach host memory in the order in which their updates were
accepted.

Streams and prefetch
--------------------

A lookup is a hit when its chunk is resident in a window.  A lookup that
misses every window reads the one line that holds its entry (ARLEN 0), and the
line goes to the lookup alone.  Each missed chunk enters a history of the last
eight misses.  A miss in the same chunk as a recorded miss, or in the chunk
after one, confirms a stream.  A stream is then claimed for a window starting
at the missed chunk, if a stream is free or one has had no hit for
``CLAIM_AGE`` cycles (the least recently hit first).  A claim waits until the
reads of the stream it replaces have returned.  A pending claim ends the window
below it before the claimed chunk.  A chunk of that window whose read is in
flight then leaves it.  Its data is dropped, a lookup in it misses and reads
its line, and the claiming window reads the chunk again.  Enabling the engine
empties every window, every chunk and the miss history.

A stream's window starts at the chunk of its latest hit and ends 16 chunks
later, at the first chunk of another window above it, or after the last chunk
that lies wholly below ``MAP_SIZE``, whichever comes first.  A lookup in a
partial last chunk is served by a line read.  Chunks below the start are
released.  The stream prefetches each empty chunk of its window in rising
order, as a 512-byte read (ARLEN 31), whenever the read tracker has a free
entry and the chunk's map page may be read.  A failed chunk is not prefetched
again while its window holds it.

A lookup in a window whose chunk is being fetched waits for it.  A lookup in
a window whose chunk is empty is served like a miss, by a line read.

From release 1.5, ``CONFIG.NO_PREFETCH`` stops prefetch while the engine stays
enabled.  While it is set, no stream is claimed and no chunk read is
committed.  Misses while the bit is set still enter the miss history.  A claim
already under way completes, chunk reads already committed are issued and fill
their chunks, and resident chunks go on serving hits.  Every other lookup is
served by a line read, as a lookup in an empty chunk is.  Lookup answers are
the same entries; only their latency and the AXI4 traffic change.  Counted
from the edge W of the write that sets or clears the bit (see Registers), the
bit takes effect as follows.

.. list-table::
   :header-rows: 1

   * - write
     - bound
   * - sets NO_PREFETCH
     - no chunk read is committed and no claim starts from edge W+2; chunk
       reads committed up to edge W+1 may still be accepted on AR afterwards,
       at most 2 of them (one in the first address stage, one in the AR
       register)
   * - clears NO_PREFETCH
     - claims and chunk reads may start again from edge W+2

A chunk read is committed when the read tracker takes it for its read
queue.  A configuration reset alone clears the bit as it clears ``DRAIN``.

AXI4 master
-----------

A 128-bit AXI4 master on ``clk``.  The signals in the table are the ports.
The others take fixed values and are left to the integration (Integration
notes): ARSIZE and AWSIZE 16 bytes, ARBURST and AWBURST INCR, AxLOCK,
AxCACHE, AxPROT and AxQOS zero.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - AR
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_araddr[63:0]``,
       ``m_axi_arid[5:0]``, ``m_axi_arlen[7:0]``
   * - R
     - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rdata[127:0]``,
       ``m_axi_rid[5:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``
   * - AW
     - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awaddr[63:0]``,
       ``m_axi_awid[5:0]``, ``m_axi_awlen[7:0]``
   * - W
     - ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wdata[127:0]``,
       ``m_axi_wstrb[15:0]``, ``m_axi_wlast``
   * - B
     - ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bid[5:0]``,
       ``m_axi_bresp[1:0]``

.. list-table::
   :header-rows: 1

   * - transfer
     - address
     - length
     - ID
   * - chunk prefetch
     - ``MAP_BASE + 512*chunk``
     - ARLEN 31
     - read tracker entry, below ``READ_WINDOW``
   * - line read
     - ``MAP_BASE + 16*line``
     - ARLEN 0
     - read tracker entry
   * - delta write
     - ``MAP_BASE + 16*line``
     - AWLEN 0, WLAST 1
     - 0

At most ``READ_WINDOW`` reads are outstanding (34), each with its own ARID.
The slave may interleave read beats of different IDs.  ``m_axi_rready`` comes
from a register and falls when the fill buffers lack room.  A delta write
carries the PPA in the 32-bit lane ``L[1:0]`` of the beat with only that
lane's four strobes set; the other lanes are zero.  At most 8 writes are
outstanding.  W may be presented before, with or after its AW.
``m_axi_bready`` is high except in reset.  A read beat or a B response whose
ID has nothing outstanding is ignored.  From release 1.3 a B response acts on
the engine one edge after its handshake (see Release 1.3).

AXI4-Lite slave
---------------

A 32-bit AXI4-Lite slave on ``cfg_clk`` with a 12-bit byte address:
``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``,
``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``,
``s_axil_wstrb[3:0]``, ``s_axil_bvalid``, ``s_axil_bready``,
``s_axil_bresp[1:0]``, ``s_axil_arvalid``, ``s_axil_arready``,
``s_axil_araddr[11:0]``, ``s_axil_rvalid``, ``s_axil_rready``,
``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``.

The slave takes one write and one read at a time.  AW and W may arrive in
either order or together; B follows both.  Each byte of a register is written
only where its strobe is set.  Unmapped addresses read zero and ignore
writes.  Address bits [1:0] are ignored.  The response of each access is
given under Responses.

Registers
~~~~~~~~~

A command written to ``CTRL`` or ``RELEASE`` is taken by the engine exactly
once, within four ``clk`` cycles after the write's B response is presented.
In a ``CTRL`` or ``RELEASE`` write, a byte whose strobe is clear counts as 0.
A command that reaches the core domain while the core reset is applied is
lost.  Edge W of a register write is the ``cfg_clk`` edge that performs it and
raises ``s_axil_bvalid``, which is also a ``clk`` edge, and W+n counts ``clk``
edges from it.  Status reads give the level at the edge that accepts the
read.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x484D4201
     - identification
   * - 0x004
     - ``CTRL``
     - WO, reads 0
     - 0
     - [0] ENABLE, [1] DISABLE, [2] BIST_START, [3] CLEAR: commands, taken
       when written as 1
   * - 0x008
     - ``CONFIG``
     - RW
     - 0
     - [0] DRAIN: hold updates back; [1] NO_PREFETCH: no stream claim
       and no chunk read (from release 1.5, which reads 0 in releases up to
       1.4 and ignores the write)
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x6
     - [0] ENABLED, [1] IDLE, [2] JOURNAL_EMPTY, [3] BIST_RUNNING,
       [4] ENABLE_REFUSED, [5] BIST_REFUSED
   * - 0x010
     - ``MAP_BASE_LO``
     - RW
     - 0
     - [31:12] host address bits [31:12]; [11:0] read 0
   * - 0x014
     - ``MAP_BASE_HI``
     - RW
     - 0
     - host address bits [63:32]
   * - 0x018
     - ``MAP_SIZE``
     - RW
     - 0
     - [31:0] entries in the map; ``L`` must be below it
   * - 0x01C
     - ``CLAIM_AGE``
     - RW
     - 256
     - [31:0] cycles without a hit after which a stream may be claimed again
   * - 0x020
     - ``POISON``
     - RO
     - 0
     - [15:0] journal slots whose write-back failed
   * - 0x024
     - ``RELEASE``
     - WO, reads 0
     - 0
     - [3:0] slot, [8] GO: discard the poisoned slot's deltas and free it
       (see Ordering); the page's entries are then undefined until written
       again; a slot that is not poisoned is ignored
   * - 0x028
     - ``DROPPED_UPDATES``
     - RO
     - 0
     - updates dropped as beyond the map, wrapping
   * - 0x02C
     - ``READ_ERRORS``
     - RO
     - 0
     - reads that ended in an error, wrapping
   * - 0x030
     - ``WRITE_ERRORS``
     - RO
     - 0
     - writes that ended in an error, wrapping
   * - 0x040
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] RUNNING, [1] DONE, [2] PASS
   * - 0x044
     - ``BIST_FAIL``
     - RO
     - 0
     - [17:0] one bit a macro, set when the macro failed the last run
   * - 0x048
     - ``BIST_CYCLES``
     - RO
     - 0
     - ``clk`` cycles from start to done of the last run

``STATUS``, ``POISON``, the counters and the BIST registers belong to the core
domain and are reset by ``rst_n``; the others by ``cfg_rst_n``.  ``IDLE`` means
no read or write is outstanding and the fill buffers and the pipeline are
empty.  A response not yet accepted keeps ``IDLE`` low.  While the engine is
enabled and ``NO_PREFETCH`` is clear, a window can commit a chunk read with no
request at the ports, so ``IDLE`` settles only once the engine is disabled or
``NO_PREFETCH`` is set.

``JOURNAL_EMPTY`` is low from the edge that accepts an update until the update
has been dropped as beyond ``MAP_SIZE``, its delta has been written to host
memory and the write answered, or its slot has been released.  It is also low
while a released slot still has writes awaiting their B responses.  It is
registered and rises one ``clk`` cycle after the last of these ends.

ENABLE is taken only while the engine is disabled, idle, the journal is empty
and BIST is not running, and not in a write that also sets BIST_START.
Otherwise it is refused and sets ``ENABLE_REFUSED``.  Taking it copies
``MAP_BASE``, ``MAP_SIZE`` and ``CLAIM_AGE`` into the engine, and empties every
window, chunk and the miss history.  A request can be accepted from the edge
after the one that takes ENABLE, and none after the edge that takes DISABLE.
DISABLE also stops stream claims and chunk reads.  None is committed after the
edge that takes it, and at most 2 committed before are accepted on AR
afterwards.  Requests already accepted complete, and write-back goes on until
the journal is empty.  BIST_START is taken only while the engine is disabled,
idle, its journal empty and BIST is not running.  Otherwise it is refused and
sets ``BIST_REFUSED``.  CLEAR clears both refused bits.  Writes to the
configuration registers while the engine is enabled take effect at the next
ENABLE, except ``CONFIG.DRAIN`` and ``CONFIG.NO_PREFETCH``, which act at once
and are not copied at ENABLE.

Every bit of one ``CTRL`` write is judged against the state before it, so a
DISABLE written with an ENABLE that is taken has no effect.  CLEAR in the same
write as a refused command leaves the refused bit clear.

Responses
~~~~~~~~~

From release 1.2 the slave answers SLVERR to an access that reaches no
register: a read of an unmapped offset, and a write to an unmapped offset or
to a read-only register.  Releases 1.0 and 1.1 answer OKAY to every access.
RESP[0] is always 0, so the slave never answers EXOKAY or DECERR.  The decode
uses address bits [11:2] alone (a read of 0x00E reads ``STATUS``).

.. list-table::
   :header-rows: 1

   * - access
     - registers or offsets
     - read response
     - read data
     - write response
     - effect of the write
   * - RW
     - ``CONFIG``, ``MAP_BASE_LO``, ``MAP_BASE_HI``, ``MAP_SIZE``,
       ``CLAIM_AGE``
     - OKAY
     - the register
     - OKAY
     - the bytes whose strobes are set
   * - WO
     - ``CTRL``, ``RELEASE``
     - OKAY
     - 0
     - OKAY
     - the command, taken or refused as under Registers
   * - RO
     - ``ID``, ``STATUS``, ``POISON``, ``DROPPED_UPDATES``,
       ``READ_ERRORS``, ``WRITE_ERRORS``, ``BIST_STATUS``, ``BIST_FAIL``,
       ``BIST_CYCLES``
     - OKAY
     - the register
     - SLVERR
     - none
   * - unmapped
     - 0x034 to 0x03C, 0x04C to 0xFFC
     - SLVERR
     - 0
     - SLVERR
     - none

A write to an RW or WO register answers OKAY whatever its strobes, also when
none is set and nothing is written.  A command that the engine refuses
answers OKAY as well, and its refused bit in ``STATUS`` is the report.  The
slave's own SLVERR responses are not counted in ``READ_ERRORS`` or
``WRITE_ERRORS``, which count the transfers of the AXI4 master.

Edges below are rising edges of ``cfg_clk``.  A read is accepted at the edge
at which ARVALID and ARREADY are both high.  Its data and its response are
both decoded from ``s_axil_araddr`` at that edge, and RVALID rises after it.
RVALID, RDATA and RRESP are held until the edge at which RREADY is sampled
high.  ARREADY is low while RVALID is high, so the next read is accepted at
the edge after the R handshake at the earliest, which gives at most one read
every two cycles.

A write is performed at the edge after the later of its AW and W handshakes.
At that edge the register is written, BVALID rises and BRESP is set.  The
response is decoded from the address taken at the AW handshake, which the
slave holds until the write is performed.  A change of ``s_axil_awaddr``
after the AW handshake affects neither the write nor its response.

.. list-table::
   :header-rows: 1

   * - order
     - handshakes
     - write performed, BVALID and BRESP set
   * - AW first
     - AW at edge a, W at a later edge w
     - edge w + 1
   * - W first
     - W at edge w, AW at a later edge a
     - edge a + 1
   * - together
     - AW and W at edge a
     - edge a + 1

BVALID and BRESP are held until the edge at which BREADY is sampled high.
AWREADY is low from the AW handshake and WREADY from the W handshake until
that edge, so the next write is accepted at the edge after the B handshake
at the earliest, which gives at most one write every three cycles.

Reads and writes are independent of each other, and a read and a write can
be accepted at one edge.  A read accepted at the edge that performs a write
returns the value that the register held before that write.  Each access
answers with its own response.  Between responses BRESP and RRESP keep the
last response and are OKAY after a configuration reset.  Only their value
while BVALID or RVALID is high belongs to the protocol.

A configuration reset clears the slave at the third edge at which
``cfg_rst_n`` is sampled low (see Clocks and resets).  At that edge BVALID
and RVALID fall, both responses return to OKAY, and a write of which only AW
or only W has been taken is dropped without a response.  A response that was
presented and not yet accepted is lost, because the master has been in reset
since the first of those edges and expects none.  The readies then stay low
for two cycles after the slave's own reset ends, up to the edge given under
Clocks and resets.  The first write after the reset answers for the address
of its own AW handshake, and the first read for its own ``s_axil_araddr``.

BIST
----

BIST runs March C- over all 18 macros at once, once with a solid background
(all zeros) and once with a checkerboard (0x5555...5555 at even addresses,
0xAAAA...AAAA at odd ones).  March C- is
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)`` with 0 and
1 standing for the background and its complement: 10 operations an address,
5,120 in all, one a cycle.  ``bist_done`` rises when the run ends and stays high
until the next BIST_START or core reset.  ``bist_fail[i]`` and ``BIST_FAIL[i]``
are cleared when a run starts and set as soon as a read of macro ``i``
differs from the expected word, so they are final only once ``bist_done``
is high.  A run
takes under 6,000 cycles.  It leaves every chunk and journal slot empty.

.. list-table::
   :header-rows: 1

   * - macro index
     - macro
   * - ``4*s + 2*b + h``, s = 0..3
     - ring of stream ``s``, bank ``b``, half ``h`` (h = 0: entries 0 and 1
       of the line, bits [63:0])
   * - 16
     - journal, slots 0 to 7
   * - 17
     - journal, slots 8 to 15

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``bist_done``
     - out
     - 1
     - the last BIST run has ended
   * - ``bist_fail``
     - out
     - 18
     - per macro, failed in the last run

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable; low in functional use
   * - ``scan_in``
     - in
     - 26
     - chain inputs
   * - ``scan_out``
     - out
     - 26
     - chain outputs

While ``scan_en`` is high no macro is enabled.  ``scan_en`` must be low while
BIST runs.  The chains are inserted in the layout and are low in the RTL.

Release 1.3
-----------

Release 1.3 takes every B response into a register at its handshake and acts
on it at the next edge, so every write retires one cycle later than in
release 1.2.  ``m_axi_bready`` stays high out of reset, and no response is
held or refused.  A port cycle moves only where it waits for a write to
retire.  Given the same inputs, release 1.3 shows at its ports in every cycle
what release 1.2 shows when each B response arrives one cycle later.

.. list-table::
   :header-rows: 1

   * - what waits for a write to retire
     - seen at
     - release 1.3 against release 1.2
   * - a read of a map page that waits for the B response of the page's last
       write (see Ordering)
     - AR
     - presented one cycle later
   * - a lookup that waits for such a read, or that answers with the error
       because the write failed and poisoned its page
     - ``lkup_rsp_valid``
     - presented one cycle later
   * - the next write while 8 writes are outstanding, a write being counted
       up to the edge after its B handshake
     - AW and W
     - presented one cycle later
   * - an update that waits for a free page slot or for room in a slot that
       holds 32 deltas
     - ``upd_req_ready``, ``lkup_req_ready``
     - high one cycle later, and the update is accepted one cycle later
   * - ``STATUS.IDLE`` and ``STATUS.JOURNAL_EMPTY`` after the last B response,
       ``POISON`` and ``WRITE_ERRORS`` after a failed write
     - ``s_axil_rdata``
     - the new level one cycle later, and ENABLE and BIST_START, which need
       the engine idle, follow that level

A read that goes out one cycle later can be passed by a read of another chunk
that became ready in that cycle, so the two can leave in the other order and
with other ARIDs than in release 1.2.  The order of such reads and the choice
of ARID are free.  Everything else stays as in release 1.2: a hit is presented
at edge 4, hits are accepted one a cycle, at most 8 writes and 34 reads are
outstanding, and the cycles of the AXI4-Lite slave, BIST and scan are
unchanged.

Figures
-------

The workload run measures three figures.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - ``prefetch_bytes_per_cycle``
     - R-channel bytes accepted per cycle after warm-up, with four streams at
       a stride of 4 entries, lookups offered every cycle and 1,000 cycles of
       host read latency (1 us at 1.0 GHz)
     - at least 15.75
   * - ``hit_lookups_per_cycle``
     - lookups accepted per cycle over a window in which all hit and the
       response port is ready
     - at least 1.0
   * - ``hit_latency_max_cycles``
     - the longest latency of a hit, counted as above
     - at most 5

At 1.1 GHz the testbench's 1,000 cycles are 0.909 us.  The rate at 1 us of
host latency (1,100 cycles) must be at least 14.32 bytes a cycle, and is
measured by a workload run of its own (*Orrville-HMB specification*, The
1.1 GHz grade).
