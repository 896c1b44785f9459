Orrville-HMB specification
==========================

Orrville-HMB is the host-memory-buffer map stream engine of a DRAM-less NVMe
SSD controller.  The controller keeps its logical-to-physical map in the host
memory buffer as 4 KB pages of 32-bit physical page addresses (PPA), and the
block serves the flash translation cores from on-chip copies of those pages.
A lookup returns the PPA of a logical page number (LPN) from one of four ring
buffers, each of which holds a window of one sequential lookup stream.  An
update writes the new PPA through to a resident copy and appends a delta to a
journal, from which write-back later writes it to host memory.

The block is one flat ASAP7 design of about 57,000 standard cells and
eighteen ``fakeram_256x64`` macros, with memory BIST and scan.  It comes in two
speed grades, 1.0 GHz (releases 1.0 to 1.2) and 1.1 GHz (release 1.3), and the
top module is ``orrville_hmb`` in both.  The controller carries one instance.
At 1.0 GHz the level and the sign-off configuration are also named
``orrville_hmb``.  Release 1.2 is an ECO on the routed design of release 1.1
and is signed off as a level of its own, ``orrville_hmb_eco1`` (see ECO 1).
Release 1.3 folds ECO 1 into the RTL and is built and signed off as the level
``orrville_hmb_1100mhz``, a drop-in for release 1.2 (see The 1.1 GHz grade).
Release 1.4 adds spare cells, and release 1.5 adds ``CONFIG.NO_PREFETCH`` as
a metal-only change, the level ``orrville_hmb_eco2`` (see Spare cells and
ECO 2).  Release 1.6 lays the function of release 1.5 out again in a smaller
die, the level ``orrville_hmb_compact`` (see Compact derivative), and release
1.7 puts the rings on ``fakeram_256x128`` macros, the level
``orrville_hmb_wide`` (see Wide derivative).

The ports, registers and the behaviour seen at them are specified in
*Orrville-HMB interface*, which this document does not repeat.  Cell counts,
timing results and workload figures come from runs and are given in
*Orrville-HMB*, section Targets and results, and in runs/.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - cells (estimate)
   * - lookup pipeline
     - ``lookup_pipe``
     - accepts lookups and updates, matches the stream windows, reads and
       writes the rings, orders the responses
     - 7,000
   * - stride detector
     - ``stream_table``
     - four stream windows and their strides, miss history, stream claims,
       prefetch requests
     - 4,500
   * - outstanding-read tracker
     - ``read_tracker``
     - ``READ_WINDOW`` entries, AR issue, steering of R beats into a ring or
       to a waiting lookup
     - 9,000 at 34 entries
   * - ring bank (4)
     - ``ring_bank``
     - the four macros of one stream, fill write buffer, macro port
       arbitration
     - 2,500 each
   * - page table
     - ``page_table``
     - 16 slots of map pages with deltas pending
     - 4,000
   * - delta journal
     - ``delta_journal``
     - 512 deltas in two macros, 32 for each page slot
     - 2,000
   * - write-back
     - ``writeback``
     - drains one slot as masked 128-bit AXI4 writes
     - 4,000
   * - configuration
     - ``cfg_regs``
     - AXI4-Lite slave and registers on ``cfg_clk``
     - 4,000
   * - MBIST controller
     - ``mbist_ctrl``
     - march engine for all 18 macros at once
     - 1,500
   * - MBIST collar (18)
     - ``mbist_collar``
     - input multiplexer, compare and sticky fail bit of one macro
     - 300 each
   * - wrappers
     - ``sram_256x64``, ``clock_gate``
     - one macro or one ICG cell each
     -

The cell counts are planning estimates.  ``READ_WINDOW`` is the parameter
that moves the size most, planned at roughly 220 cells an entry and measured
at about 141 (see Read window).  The ``clock_gate`` wrapper is not
instantiated in the release 1.0 RTL.  Release 1.1 places it in front of each
macro and each register bank (see Clock gating).

Clocks and modes
----------------

The periods in this section are those of the 1.0 GHz grade.  Release 1.3
runs ``clk`` at 909 ps and ``cfg_clk`` at 1,818 ps, with the same sources,
modes, shift clock and uncertainty (see The 1.1 GHz grade).

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period at 1.0 GHz
     - source
   * - core clock
     - ``clk``
     - 1.0 ns
     - core clock source of the chip
   * - configuration clock
     - ``cfg_clk``
     - 2.0 ns
     - the core clock source divided by two outside the block, rising edges
       aligned with ``clk`` at the pins
   * - scan shift clock
     - ``clk`` and ``cfg_clk``
     - 10.0 ns
     - scan shift, both pins with the same waveform

The two functional clocks form one synchronous family.  Paths between them
are timed and carry no synchronizer.  In the constraints ``cfg_clk`` is a
generated clock on its port, divided by two from ``clk``.  Events and sticky
status bits are kept in the core domain, and the configuration slave
reads their levels.  Where the core logic needs the phase of ``cfg_clk``, a
toggle flop clocked by ``cfg_clk`` is sampled on ``clk``.

The chip must deliver ``clk`` and ``cfg_clk`` with at most 20 ps of skew
between their pins.  The constraints add these 20 ps to the setup and hold
uncertainty of the paths between the two clocks in all three modes, scan
shift included (see Clock skew allowance).  Inside the block the ``cfg_clk``
tree is built to the insertion delay of the ``clk`` tree, and the skew
between the two trees is read at the SS and FF corners.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - timed
   * - ``func``
     - ``clk`` 1.0 ns, ``cfg_clk`` 2.0 ns
     - ``scan_en`` = 0, collar select = functional
     - all logic but the BIST paths into the macros
   * - ``mbist``
     - ``clk`` 1.0 ns, ``cfg_clk`` 2.0 ns
     - ``scan_en`` = 0, collar select = BIST
     - BIST controller, collar multiplexers, macros and compares
   * - ``shift``
     - both 10.0 ns
     - nothing
     - scan chains, the capture cycle with both clocks in phase, ``scan_en``
       into every SE pin and every clock gate's test enable, and ports

Until release 1.3, ``shift`` held ``scan_en`` at 1, so the paths from
``scan_en`` and the capture cycle under the tester's clocks were timed in no
mode.  From release 1.4 the mode leaves ``scan_en`` free with the shift port
budget of 5 ns, like every other port in that mode.

Setup and hold must be met in all three modes at SS (0.63 V, 100 C) with
OCV, and hold is checked at FF as well.  The uncertainty is 30 ps for setup
and 8 ps for hold.  The macro has a typical view only.  The constraints
derate it by 10%, and figures that rest on its timing are estimates.  LVT
cells are unrestricted and SLVT cells are limited to 25% of the cells.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - load
   * - ``m_axi_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - 10 fF
   * - ``lkup_*``, ``upd_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - 5 fF
   * - ``s_axil_*``, ``cfg_rst_n``
     - ``cfg_clk``
     - 900 ps
     - 900 ps
     - 5 fF
   * - ``rst_n``, ``bist_done``, ``bist_fail``
     - ``clk``
     - 500 ps
     - 500 ps
     - 5 fF
   * - all ports in ``shift``
     - shift clock
     - 5.0 ns
     - 5.0 ns
     - 5 fF

Inputs are driven by ``BUFx4_ASAP7_75t_L``.  The AXI4 budget is the
widest of the core-clock ports because the PCIe controller sits across the
die, and the lookup and update budgets are tighter because the translation
cores are adjacent.  The budgets are the same at both grades, and the share
that they leave inside the block is given under The 1.1 GHz grade.

Resets
------

Both resets are synchronous and active low.  Each is registered in two flops
beside its pin and then reaches the registers of its domain one full cycle
later.  All registers reset synchronously because ASAP7 has no scan flop with
an asynchronous reset.

Each reset also resets the far end of its interfaces, as AXI4 requires of
ARESETn.  The valid inputs of those interfaces are therefore low while the
reset is low, and a handshake sampled at the edge where the reset is first
sampled low is void on both sides.  The block does not gate its ready outputs
with the reset pin, because that path has only about 70 ps of budget.  Ready
outputs reset to 0 instead.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - clears
     - keeps
   * - ``rst_n``
     - ``clk``
     - the engine, its AXI4 master, the journal, BIST results and status
     - configuration registers
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - AXI4-Lite slave and configuration registers
     - the engine, which runs on the configuration copied at its last enable

A core reset alone loses the deltas that have not been written back.  The
journal is drained before it (``CONFIG.DRAIN`` and ``STATUS.JOURNAL_EMPTY``).
A configuration reset alone leaves the engine running.  The minimum lengths
are derived under Reset lengths.

Pipeline
--------

Lookups and updates enter one in-order pipeline, with the port rules of
*Orrville-HMB interface*, Update port.  Edges are counted from the edge that
accepts the request.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - I
     - 0
     - request accepted and registered
   * - M
     - 1
     - LPN compared with the four stream windows, chunk state read, hit,
       stream, line and word registered
   * - A
     - 2
     - address, enable and write registers of the ring set beside it, sampled
       by the macro at edge 3
   * - R
     - 4
     - macro data selected by ring, bank, half and word into the response
       register

A line read or an error response takes the same response register.  A hit is
presented at edge 4, and responses leave through a response queue whose
credit drives ``lkup_req_ready`` from a register.  There is no register of
read words, and each lookup reads its macro.

Because no request is accepted behind an update until its write is done, a
read of a ring word never meets an older write to the same word.
At stage M the update finds or opens its page slot and appends its delta to
the journal.  When its chunk is resident it writes the new PPA through by a
read, merge and write of the 64-bit macro word.

A lookup whose chunk is in flight waits at stage M, and the requests behind
it wait too.

Memories
--------

Rings
~~~~~

Each stream owns a ring of 8 KB: 2,048 entries in 16 chunk slots of 512
bytes.  A ring is built from four macros as two banks of 128 bits, and a bank
is a pair of macros that hold the low and high 64 bits of a 128-bit line.
Line ``n`` of a ring (0 to 511) is in bank ``n[0]`` at macro address
``n[8:1]``.  A chunk occupies 32 consecutive lines, and slot ``s`` holds
lines ``32*s`` to ``32*s+31``.

.. list-table::
   :header-rows: 1

   * - entry bits of the LPN within its window
     - selects
   * - ``L[10:7]``
     - chunk slot
   * - ``L[10:2]``
     - line ``n``
   * - ``L[2]``
     - bank, ``n[0]``
   * - ``L[10:3]``
     - macro address, ``n[8:1]``
   * - ``L[1]``
     - half (macro of the pair), 0 for bits [63:0]
   * - ``L[0]``
     - 32-bit word of the macro word

A chunk is placed in slot ``chunk[3:0]``, and the 16 consecutive chunks of a
window fall in different slots.  A lookup reads one macro (a 64-bit word of two
entries).  A fill line is written as two 64-bit halves, each to its macro in
the first cycle in which that macro is not read, since lookups and updates
win the macro port.  The fill write buffer holds 8 lines a ring and sits in
the gap between the macro rows.  A chunk becomes resident when its last half
line has been written.  ``m_axi_rready`` is registered and falls when any fill
buffer lacks room for the beats already accepted.

Journal
~~~~~~~

The journal pair holds 512 deltas of 64 bits, each ``{lpn, ppa}``.  Page slot
``s`` owns journal words ``32*s`` to ``32*s+31``.  Slots 0 to 7 lie in the
first macro and slots 8 to 15 in the second.  A slot holds the deltas of one
map page.  Write-back drains one slot at a time, each delta as one 128-bit
write with only the strobes of its 32-bit lane set.

Simulation model of the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stock simulation model of ``fakeram_256x64`` ORs each write into the old
word and cannot clear a bit.  With it March C- fails on all macros and a
refilled slot returns the OR of two chunks.  All simulations, RTL and
netlist, use a project model of the same name and ports instead.  In it a
write replaces the word, a write cycle reads the old word, and ``rd_out`` is
unknown while ``ce_in`` is low.  A directed test (write ones, write zeros,
read zeros) passes on the project model and must fail on the stock model.

Ordering rules
--------------

The page table and the read tracker decide at one point.  In one cycle either
an update commits to a map page or a read of that page is committed, never
both.  The rules below keep the rings, the journal and host memory
consistent.  They are the properties of the message model and the pipeline
model (``make model``, and ``make model-faults`` with AXI4 errors), which come
before the RTL of the tracker, page table, write-back and pipeline.  Their
results are given in runs/.

1. A read of a map page (chunk prefetch or line read) is committed only when
   the page has no delta in the journal and no update to it in the pipeline,
   and its chunk is marked in flight in the same cycle.  An update counts for
   this rule only once it has reached stage M with no lookup ahead of it.  A
   lookup that waits at stage M for a read of page P is therefore not
   blocked by an update to P behind it, and rule 3 holds that update until
   the read has returned.

2. Write-back of a map page starts only when no read of that page is in
   flight.  The page stays dirty until the B response of its last write.  A
   slot that is not released (rule 6) is freed only when every delta appended
   to it has been written and answered.  A delta appended while write-back
   runs is drained in a further pass.  Every write uses one AWID, which keeps
   writes to one entry in the order of their updates.

3. An update whose chunk is in flight waits at stage M until the chunk is no
   longer in flight.  If the chunk is then resident, the update writes it
   through.  If the read failed, the update only appends its delta.

4. A lookup sees all updates accepted at an earlier edge.  When a lookup and
   an update are accepted at the same edge, the lookup comes first.

5. A read that ends in an AXI4 error marks its chunk failed, and every lookup
   waiting on it answers with ``lkup_rsp_err``.  The chunk is then empty, and
   a later lookup in it is served by a line read under rule 1, like a lookup
   in any empty chunk of a window.  A failed chunk is not prefetched again
   while its window holds it.  Which lookups still count as waiting is given
   in *Orrville-HMB interface*, Ordering.

6. A write that ends in an AXI4 error keeps the slot's deltas and poisons the
   map page.  A lookup that needs a read of a poisoned page answers with the
   error without a read, until firmware releases the slot (``RELEASE``, see
   *Orrville-HMB interface*, Ordering).  Release discards the deltas, so host
   memory holds the older entries of that page while a ring may still hold a
   discarded update.  Those entries are undefined until firmware writes them
   again, by updates or in host memory with the engine disabled.

7. A lookup at or beyond ``MAP_SIZE`` answers with the error and issues no
   read, and an update beyond it is dropped (*Orrville-HMB interface*, Lookup
   port and Update port).

Enable and disable
~~~~~~~~~~~~~~~~~~

The conditions and effects of ENABLE and DISABLE are given in
*Orrville-HMB interface*, Registers.  ENABLE empties every stream window,
chunk state and the miss history, and no ring keeps an entry of an earlier
map, so firmware may move or rewrite the map in host memory while the engine
is disabled.

Streams and prefetch
--------------------

A stream is a run of lookups whose LPNs rise by a constant stride of 1 to 128
entries.  A lookup is a hit when its chunk is resident in a window.  A lookup
that misses every window issues a demand read of the one 16-byte line that
holds its entry (ARLEN 0).  The line goes to the waiting lookup and never into
a ring.  A lookup in a window whose chunk is empty is served the same way.

Each missed chunk enters a history of the last eight misses.  A second miss
in the same chunk as a recorded miss, or in the chunk after it, confirms a
stream (chunk 0 does not follow the top chunk, 0x1FFFFFF).  Only then is a
stream claimed for a window that starts at the missed chunk, either a free
stream or one that has had no hit for ``CLAIM_AGE`` cycles, the least recently
hit first.  A claim waits until the reads of the stream it replaces have
returned, to avoid marking a slot resident with the old window's data.
Isolated random lookups therefore cost one line read each and do not evict a
stream.

A confirmation that comes while another claim is pending or settling waits,
in order of arrival, and is judged once the claim machine is idle, exactly
as one that found it idle.  Up to four wait, one being judged and three
behind it.  A confirmation of a chunk that is already waiting is not added
again, and a further one is dropped while four wait.

The window of a stream and its prefetch are given in *Orrville-HMB
interface*, Streams and prefetch.  A hit never moves the start past a chunk
of its window that is still in flight, because a released chunk in flight
could otherwise be claimed and fetched by another stream.  Only a pending
claim can end a window short of a chunk in flight, and that claim is applied
only once the chunk's read has returned.  Windows do not overlap, and a chunk
is held or fetched by at most one ring.  Each chunk read is committed under
rule 1.

The tracker steers each returning beat by RID into the fill write buffer of
its ring, or for a line read to the waiting lookup.

MBIST and scan
--------------

The MBIST controller runs March C- (10N) on all 18 macros in lockstep, once
with a solid and once with a checkerboard background.  Each collar places the
controller's address, data, enable and write in front of its macro through a
multiplexer, and compares the read data with the expected word into a
sticky fail bit.  BIST starts from a register write only while the engine is
disabled and idle by the state of the engine: no read or write outstanding, fill
buffers empty and journal empty.  Enable is refused while BIST runs, and a
run leaves every chunk and page slot empty.  Per-macro results are in the
BIST registers and on ``bist_fail``.

Scan uses ``SDFHx1`` flops, swapped in after the floorplan and stitched by
location after global placement into K chains of at most 500 flops each.
K = 24 was planned.  The synthesized netlist has 11,778 flops, of which
213 are on ``cfg_clk``, so K = 26 (25 ``clk`` chains and one ``cfg_clk``
chain) keeps every chain under 500 without a chain that crosses clocks.
From release 1.4 the 79 spare flops join the chains of their clocks by
location (see Spare cells), and the chains hold 221 to 466 flops.
Every clock gate passes the clock while ``scan_en`` is high (see Clock
gating), so in shift and capture every register is clocked as from a plain
tree of ``clk`` or ``cfg_clk``.  While ``scan_en`` is high the macro enables
are held off.

Clock gating
------------

From release 1.1 the block gates its clocks.  Every gate is an instance of
the ``clock_gate`` wrapper around the kit's latch-based integrated clock gate
(``ICGx*_ASAP7_75t_L``).  Its latch is open while the clock is low, so a
gate passes a rising edge when ``enable`` or ``scan_en`` was high just before
it.  Gating changes no port, register, mode or cycle behaviour of release
1.0.  It removes only edges at which the registers behind a gate would have
kept their value.

Macro gates
~~~~~~~~~~~

Each macro has a gate of its own in its collar.  The gate's enable is the
collar's selected macro enable (functional or BIST), which already holds
``scan_en`` low, and is driven from registers one full cycle ahead of the
edge that it gates.  A macro whose enable is low neither reads nor writes,
and its read data holds, so the removed edges change nothing that the logic
can see.  The macro's view charges 1.35 pJ on every clock edge whether it is
enabled or not, which was 24.2 mW of the 75.9 mW of release 1.0.

In the layout the gate drives only a ``BUFx12`` beside the macro's clock
pin.  An ``ICGx1`` on the 25 fF pin itself would give about 357 ps of slew
at SS against the 50 ps limit.  The buffer and its nets are placed before
the tree is built and held, so the tree builder takes the gate as a sink
with the buffer's delay behind it and feeds it early enough that the macro
pin arrives with the registers.  The macros are clocked 1.8 ps before the
mean register at SS, against 8.0 ps after it in release 1.0 (run 009).

Register banks
~~~~~~~~~~~~~~

A bank is a group of at least 16 flops that load under one enable.  A gate
in front of fewer flops saves less than it costs.  The banks were chosen by
unit from the power of release 1.0 and from how often each group loads on the
workload.  Every bank keeps the enable conditions of its own always block,
so with the gate held open the unit behaves exactly as in release 1.0.  The
per-macro write-data registers of the rings and the journal are the one
change of register contents.  They no longer follow the offered fill word in
every cycle, and load only when their macro is offered a write.  The macro
sees the same address and data whenever its enable and write are high.

The table gives every bank by kind.  Flops are counted behind the gates in
the synthesized netlist, the activity is the share of ``clk`` or
``cfg_clk`` edges that the gates pass on the workload run (``make
gate-activity``, with the RTL of release 1.1), and the saving is an estimate
from release 1.0: 1.0 uW a flop and 1.345 mW a macro for every edge removed.
Registers that load in nearly every cycle stay on the plain clock: the
pipeline registers of the lookup unit, the write-back unit and the engine
control, the ring's port enables and fill pointers, the tracker's read-beat
registers (ready is high in 99.97% of the cycles) and the per-chunk state of
the stream table.

.. list-table::
   :header-rows: 1

   * - bank
     - gates
     - flops
     - enable, besides the registered reset
     - activity
     - saving
   * - macro clock, ring macros
     - 16
     - macro
     - the collar's selected macro enable
     - 9.4 to 17.8%
     - 18.6 mW
   * - macro clock, journal macros
     - 2
     - macro
     - the collar's selected macro enable
     - 0 to 0.4%
     - 2.7 mW
   * - fill-buffer line (``u_ring*.g_line[e]``)
     - 32
     - 4,096
     - line pushed into entry e (no reset, data only)
     - 2.3%
     - 4.0 mW
   * - ring port address and write data (``u_ring*.g_port[m]``)
     - 16
     - 1,152
     - read, update or merge on macro m, or a fill entry offered to m
     - 13.7%
     - 1.0 mW
   * - write-through request (``u_ring*.u_cg_rmw``)
     - 4
     - 164
     - update taken while the write-through is idle
     - 0.1%
     - 0.2 mW
   * - tracker entry (``u_tracker.g_entry[n]``)
     - 34
     - 1,224
     - entry allocated, or a beat of the entry sampled
     - 5.1%
     - 1.2 mW
   * - AR channel address (``u_tracker.u_cg_address``)
     - 1
     - 78
     - read request moved to the AR register
     - 2.4%
     - 0.1 mW
   * - page-table slot (``u_pages.g_slot[s]``)
     - 16
     - 672
     - append, free, retire, issue or release of slot s
     - 0.1%
     - 0.7 mW
   * - journal port and read data (``u_journal``)
     - 2
     - 136
     - journal write or read, read data sampled
     - 0.2 to 0.4%
     - 0.1 mW
   * - stream window base (``u_streams.g_window[s]``)
     - 4
     - 200
     - claim of stream s, or a hit on it
     - 18.2%
     - 0.2 mW
   * - stream age, upper half (``u_streams.g_age[s]``)
     - 4
     - 64
     - as the base, or a carry from the lower half
     - 18.2%
     - 0.1 mW
   * - stream slot tags (``u_streams.g_tag[s]``)
     - 4
     - 256
     - clear, claim of stream s, or a prefetch of it
     - 1.2%
     - 0.3 mW
   * - claim, miss history, prefetch pick (``u_streams``)
     - 3
     - 313
     - clear, a new claim, a miss seen, a prefetch picked
     - 0.1 to 2.4%
     - 0.3 mW
   * - configuration registers (``u_cfg``, on ``cfg_clk``)
     - 6
     - 184
     - register written, write or read address taken
     - 0.1%
     - 0.2 mW
   * - all banks
     - 144
     - 8,539 (72% of the flops)
     -
     - 4.3% of the flops' edges
     - 29.5 mW

Enable, reset and clear
~~~~~~~~~~~~~~~~~~~~~~~

All registers reset synchronously, so a bank resets only on an edge that
its gate passes.  A gate's enable is therefore the OR of every condition
that assigns its bank: the load, the registered reset of its domain and
every clear of the bank (the clear at ``ENABLE`` and at ``BIST_START``).  A
bank that has no reset and no clear takes the load alone.  The reset is the
output of the second flop beside the pin, a register, so the gate opens at
the first edge that the reset reaches and the bank resets on the same edge
as in release 1.0.  A gate's latch is unknown until the first low phase of
its clock, which the minimum reset lengths (8 ``clk`` and 4 ``cfg_clk``
cycles) cover many times over.

Test
~~~~

Every gate's test enable is ``scan_en``.  In shift and capture every gate
passes the clock, so every flop shifts and captures as in release 1.0, and
the scan chains are those of release 1.0.

Clock tree and drive
~~~~~~~~~~~~~~~~~~~~

The gates are cells of the clock tree.  The 50 ps clock-path slew limit holds
at their pins at every corner and in every mode, and the clock report lists
them as a kind of their own.  The tree builder takes a bank gate's clock
input as a sink of the level above and buffers the net below each gate, so
a gated branch is balanced against the ungated registers by its depth.  The
wrapper takes a drive strength (``DRIVE`` 1 to 4), and the layout may size
a gate again.  An ``ICGx1`` reaches the slew limit at SS with about 3 fF of
load, which is why every bank gate drives a buffered net.  Insertion and
skew across gated and ungated registers are read at SS and FF and given in
the run records.

The enable of a gate meets the gate's latch at the rising edge, as a data
input meets a flop, and the clock-gating setup and hold checks are part of
the timing in every mode.

ECO 1
-----

Release 1.2 makes the configuration slave answer SLVERR to a read of an
unmapped offset and to a write to an unmapped offset or a read-only register
(*Orrville-HMB interface*, Responses).  The design is past RTL freeze, so the
change is made as an ECO on the routed database of release 1.1 (run 009).
Ports, pins, outline, placement, every other register and the cycles of every
handshake stay as in release 1.1.

This section describes release 1.2 as it was built.  Release 1.3 applies
both patches to ``rtl/`` and the testbench, and the ECO stage is built only
from the commit of release 1.2 (run 011).

Response registers
~~~~~~~~~~~~~~~~~~

In release 1.1 ``s_axil_bresp`` and ``s_axil_rresp`` are constant 0.  The ECO
drives bit 1 of each from a new register in ``u_cfg``, and bit 0 stays 0.

.. list-table::
   :header-rows: 1

   * - register
     - drives
     - loads
     - value loaded
   * - ``u_cfg.write_error_q``
     - ``s_axil_bresp[1]``
     - at the edge that performs a write, when AW and W are both held
     - 1 when the held write address ``u_cfg.aw_index_q`` maps no RW or WO
       register
   * - ``u_cfg.read_error_q``
     - ``s_axil_rresp[1]``
     - at the edge that accepts a read
     - 1 when ``s_axil_araddr[11:2]`` maps no register

Both registers are clocked by ungated ``cfg_clk``, hold their value between
loads through a multiplexer and reset synchronously to 0 under ``cfg_rst_n``
with the other configuration registers.  The write's bit is decoded from the
held address and never from the ``s_axil_awaddr`` pins, because the master
may change the pins after its AW handshake.

The clock gates of release 1.1 cannot clock these registers.  The write-data
gate (``u_cfg.u_cg_write_data``) opens at the W handshake, which is not the
edge that performs the write.  The read-data gate (``u_cfg.u_cg_read_data``)
opens at the right edge, but its enable has no reset term, so a register
behind it would not reset (see Enable, reset and clear).  Neither enable can
be extended, because the enable cone of a gate of release 1.1 is not part of
the ECO.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The RTL, testbench, constraints and flow scripts of release 1.1 stay as they
are, and make rebuilds the routed database of run 009 from them.  The change
is held as two patches in eco/, one to the RTL and one to the testbench with
the tests of the new responses.  make copies the RTL and the testbench into
the build folder, applies each patch with no fuzz and synthesizes the
patched RTL with the settings of release 1.1.

A scripted stage then changes the routed database of release 1.1:

1. The new cells are taken from the synthesized netlist of the patched RTL
   as the fan-in cones of the two new registers.  Register names match in
   both netlists, so each cone is joined to the start design at named
   registers and ports.
2. The new cells are placed in free sites near the configuration slave in
   the south-west corner, with every start cell held.
3. The two response pins are connected to the new registers.
4. The new registers become scan flops and are stitched into the
   ``cfg_clk`` chain.
5. Their clock pins join ungated ``cfg_clk`` leaf nets.
6. Hold on the new paths is checked at FF against the flow's margin of 15 ps,
   and a path under it gets delay cells on its new branch.
7. The changed nets are routed again, globally and in detail, fill is
   inserted and the GDS is written again.

In the layout of release 1.1 each of ``s_axil_bresp[1]`` and
``s_axil_rresp[1]`` is driven by a tie cell directly, with no output buffer
between the tie cell and the pin, while the other 38 outputs of the slave
each have a ``BUFx2`` output buffer.  The ECO gives each of the two pins a
new ``BUFx2`` driven from its register, and removes each tie cell that is left
with no load (``orrville_hmb_16`` and ``orrville_hmb_18``).  These tie cells
are the only start cells that may be removed.

A chain never crosses clocks (see Scan chains), so both new flops go into the
chain of the 213 ``cfg_clk`` flops (chain 25), which then holds 215.  Each
flop is stitched between the two neighbours of that chain that lie nearest
to it.  The scan shift simulation runs on the ECO netlist with the ECO's own
chain report.

Each new clock pin joins an ungated ``cfg_clk`` leaf net that already clocks
neighbouring configuration registers, so the new register is clocked at their
depth in the tree.  On a gate's output net the pin would load a start gate
that the ECO may not resize, and the register would be clocked a stage early.
The stage takes the nearest ungated leaf net among those that clock the
cone's registers.  Both flops join ``clknet_leaf_1_cfg_clk``, eleven buffers
below ``cfg_clk``, which clocks ``u_cfg.aw_full_q``, ``u_cfg.bvalid_q`` and
part of ``u_cfg.aw_index_q``.  The join reroutes the leaf net and can move
its other sinks, so the slew, arrival and skew on the joined net and on its
neighbour ``clknet_leaf_2_cfg_clk`` were read at SS and FF with ``make
eco-clock-report`` at release 1.2 and compared with the same report on the
layout of release 1.1.  Release 1.3 folds the ECO into the RTL and lays the
block out again, so that target leaves main with the ECO stage.

The ECO is signed off as the level ``orrville_hmb_eco1``, with its own
configuration, the limits of the block, a ``[frozen]`` table and targets of
its own.  The frozen table starts from the routed database of release 1.1 and
keeps the ports, pins, pin order, outline, placement and clock tree.  Its
exceptions are the two tie cells and the two new registers, with a reason
that names the leaf net they join.  The frozen check reports the join under
the registers' names, and an exception that names the net would match
nothing, which the check rejects.  Equivalence at this level is checked
against the synthesized netlist of the patched RTL and against the patched
RTL.  ``make signoff`` builds and signs off the block of release 1.1 first and
the ECO level after it, and both must pass.  The hand-off views of release
1.2 come from the ECO database.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - cells added, hold cells included
     - at most twice the cells of the two changed cones in the synthesized
       netlist of the patched RTL
     - The cones hold two flops with their hold multiplexers and decode, about
       20 to 40 gates (estimate).  The factor leaves room for the delay cells
       of hold repair and for buffers on new nets, and for no more.
   * - start cells moved
     - 0
     - The placement is frozen.
   * - start cells resized
     - 0
     - Only new cells are sized.
   * - cells removed
     - at most 2, the tie cells of ``s_axil_bresp[1]`` and
       ``s_axil_rresp[1]``
     - They are the only start cells left with no load.
   * - nets rerouted
     - the nets that a new cell connects to, 77 in this ECO
     - These are the new nets and the start nets that gain or lose a pin
       (address inputs, held write address, handshake terms, configuration
       reset, scan, the joined leaf net and the two pin nets).  No other net
       may be rerouted, so a neighbour that the router moves shows up.
   * - workload power at TT
     - at most 55 mW
     - The goal of release 1.1, kept with every limit of the block.  Two
       flops and their gates add a few microwatts (estimate, at 1.0 uW a
       flop as under Register banks).

The read path runs on ``cfg_clk`` from the ``s_axil_araddr`` pins to
``u_cfg.read_error_q`` within one period.  The read data path of release 1.1
decodes the same pins into ``u_cfg.rdata_q`` in the same budget.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - ``cfg_clk`` period
     - 2,000
   * - input delay of ``s_axil_araddr``
     - 900
   * - setup uncertainty
     - 30
   * - left for the path from pin to register
     - 1,070
   * - about ten levels of decode and the hold multiplexer, with the wire
       from the south pins (estimate)
     - 450
   * - setup of the register (estimate)
     - 30
   * - left
     - about 600

The write path starts at ``u_cfg.aw_index_q`` and the handshake registers and
has the whole period less the uncertainty.  The minimum input delay of
``s_axil_araddr`` is 0, so at FF the new read path can be shorter than the
clock arrival at ``u_cfg.read_error_q`` and the hold uncertainty.  The stage
checks every new path at FF against the flow's hold margin of 15 ps and would
put delay cells on the new branch after it leaves the start nets, so the
paths of release 1.1 keep their timing.  The decode in front of the register
is deep enough that no new path needed one (run 010).

The size of the cones, the cells and nets that the ECO changes, the slack of
the new paths and the clock figures of the joined nets are given in the
record of the release run of release 1.2 (run 010).

The 1.1 GHz grade
-----------------

Release 1.3 is Orrville-HMB for the controller's faster part, whose core runs
at 1.1 GHz.  It has the function, outline, pins, pin order, ports, macro places
and modes of release 1.2, so the controller's floorplan takes either grade.  The
level and its sign-off configuration are ``orrville_hmb_1100mhz``, with the
limits of the block at this grade.  The testbench is the locked testbench of
release 1.2, which the grade passes unchanged.  Every other limit of release
1.2 is kept: the die area of the fixed outline, static IR drop, the routing
layers and reserved M7 tracks, the clock slew limits, the SLVT share, scan
chain length, BIST of all 18 macros in one run and workload power of at most
55 mW at TT, which applies at 1.1 GHz as well.

Clocks of the two grades
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock or setting
     - release 1.2
     - release 1.3
   * - ``clk`` in ``func`` and ``mbist``
     - 1.0 ns
     - 909 ps
   * - ``cfg_clk`` in ``func`` and ``mbist``, ``clk`` divided by two with
       rising edges aligned
     - 2.0 ns
     - 1,818 ps
   * - shift clock on ``clk`` and ``cfg_clk``
     - 10.0 ns
     - 10.0 ns
   * - uncertainty, setup and hold
     - 30 ps, 8 ps
     - 30 ps, 8 ps

The 20 ps allowance between the two clocks (see Clock skew allowance), the
OCV derates and the 10% derate of the macro apply at both grades.

Port budgets at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The budgets outside the block stay in ps.  They are set by where the partners
sit and by their own paths (the PCIe controller across the die, the
translation cores beside the block, the configuration master's own logic), and
none of this changes with the period of the core clock.  The share left inside
the block is the period less the budget, and the setup uncertainty comes out
of that share.  It falls by 91 ps on every core-clock port and by 182 ps on
every configuration port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block, input and output
     - left inside at 1.0 GHz
     - left inside at 1.1 GHz
   * - ``m_axi_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - 409 ps
   * - ``lkup_*``, ``upd_*``
     - ``clk``
     - 400 ps
     - 600 ps
     - 509 ps
   * - ``s_axil_*``, ``cfg_rst_n``
     - ``cfg_clk``
     - 900 ps
     - 1,100 ps
     - 918 ps
   * - other ports on ``clk`` (``rst_n``, ``bist_done``, ``bist_fail``)
     - ``clk``
     - 500 ps
     - 500 ps
     - 409 ps
   * - all ports in ``shift``
     - shift clock
     - 5.0 ns
     - 5.0 ns
     - 5.0 ns

The read path of ECO 1 from ``s_axil_araddr`` to ``u_cfg.read_error_q`` keeps
1,818 - 900 - 30 = 888 ps from pin to register at 1.1 GHz.  After the decode
and the setup of the register (about 480 ps, estimate, see ECO 1) about 400 ps
are left.

Ring read at 909 ps
~~~~~~~~~~~~~~~~~~~

The ring read stays one cycle long, because the lookup bound leaves no room
for a stage on the macro path.  At 909 ps the budget at SS, taken as at
1.0 GHz (see Ring read under Sizes and margins), is:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 909
   * - setup uncertainty
     - 30
   * - macro access, 218 ps derated by 10%
     - 240
   * - wire from the farthest macro read pin to the gap centre, at most
       120 um (estimate)
     - 100
   * - selection by ring, bank, half and word (estimate)
     - 150
   * - setup of the response register (estimate)
     - 30
   * - left
     - about 360

The routed path is longer than these items.  On the routed layout of release
1.2 timed at 909 ps, the worst ring read (a ring 2 macro to
``u_lookup.q_ppa[4][19]``, 19 stages) has +36.4 ps at SS (run 011), about
320 ps less than the table leaves.

Clock-gate enables at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate's enable is launched by a register and meets the gate's latch at the
next rising edge (see Clock tree and drive).  A gate sits a level above the
registers that it clocks, so its clock arrives ahead of the clock of the
register that launches the enable.  That lead, the clock-to-output time, the
enable logic and the setup of the latch do not depend on the period, so the
budget is taken from the worst enable path of release 1.1 at SS (run 009).

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz (ps)
     - 1.1 GHz (ps)
   * - clock period
     - 1,000
     - 909
   * - setup uncertainty
     - 30
     - 30
   * - worst enable path of release 1.1: clock-to-output, enable logic, the
       earlier clock of the gate and the setup of its latch
     - 824
     - 824
   * - left
     - 146 (run 009)
     - about 55

On the routed layout of release 1.2 timed at 909 ps, the worst enable path
(``u_tracker.g_entry[24].valid_q`` to a fill-line gate of ring 1) has
+44.1 ps at SS (run 011).  On the layout of release 1.3 the worst ring read
has +95.7 ps and the worst gate enable +109.3 ps at SS (run 012).

Write-back B register
~~~~~~~~~~~~~~~~~~~~~

The gap timing of run 011 timed the routed layout of release 1.2 with the
constraints of the grade.  Its worst path ran from ``m_axi_bid[2]`` to
``u_writeback.outstanding[3]`` with -42.5 ps at SS, ten stages after the
port: the ID compare, the take condition and the 4-bit count of outstanding
writes.  Release 1.3 therefore takes the B channel into three registers of the
write-back unit, and the take condition, the count, the slot retire and the
write error are computed from them one cycle later.

.. list-table::
   :header-rows: 1

   * - register
     - loaded at every edge with
   * - ``u_writeback.b_valid_q``
     - ``m_axi_bvalid`` and ``m_axi_bready``
   * - ``u_writeback.b_id_zero_q``
     - 1 when ``m_axi_bid`` is 0
   * - ``u_writeback.b_error_q``
     - ``m_axi_bresp[1]``

The port behaviour stays within the rules of the AXI4 master.
``m_axi_bready`` is held at 1 out of reset, so every B response is accepted at
the edge at which its BVALID is sampled, and the registers hold a copy of a
response that has already been taken.  No response waits on the count, none
is refused, and each is used once, in the cycle after its handshake, because
the registers load again at every edge.  A response with an ID other than 0,
or with no write outstanding, is ignored as before.  Every write therefore
retires one cycle later than in release 1.2, and the block behaves at its
ports as release 1.2 would with a slave that returns each B response one
cycle later, which AXI4 allows.  The cycles that move are listed in
*Orrville-HMB interface* (Release 1.3).

The grade registers no other input.  A ready or valid input that
decides a transfer in its own cycle (``lkup_rsp_ready``, ``upd_req_valid``,
``m_axi_arready``) is not registered, because a registered ready accepts one
transfer twice and a registered ``upd_req_valid`` lets a lookup in behind an
update (*Orrville-HMB design review*, R26 and R27).  The R channel has entered
registers since release 1.0, and ``m_axi_rready`` counts the beat held in them.
A hit is still presented at edge 4.

Throughput at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~

The requirement is the line rate of PCIe Gen5 x4, 15.75 GB/s, against 1 us of
host latency.  At 1.1 GHz that is 15.75 / 1.1 = 14.32 bytes a cycle against
1,100 cycles.  ``READ_WINDOW`` stays 34, since the number of reads outstanding
at the port is part of the drop-in.  With the model of Read window (``t`` =
5), 34 entries carry 17,408 bytes every 1,100 + 32 + 5 = 1,137 cycles, which
is 15.3 bytes a cycle or 16.8 GB/s, with 78 cycles (71 ns) of margin against
68 cycles (68 ns) at 1.0 GHz.  At 1.0 GHz the window would carry 16.79 bytes a cycle,
and the read channel limits the rate to 16.

The locked testbench keeps its host latency of 1,000 cycles, which is
0.909 us at 1.1 GHz, and its bound of 15.75 bytes a cycle.  Its figure
therefore does not show the 1 us case at this grade.  The workload run
``make workload-1us`` sets the host latency to 1 us at each grade and fails
under 14.32 bytes a cycle at 1,100 cycles.  The computed rate in the table is
the lower of the window rate and the 16 bytes a cycle of the read channel.

.. list-table:: Prefetch rate at 1 us of host latency (``make workload-1us``, run 011)
   :header-rows: 1

   * - grade
     - host latency
     - required (bytes a cycle)
     - computed (bytes a cycle)
     - measured (bytes a cycle)
     - measured (GB/s)
   * - 1.0 GHz
     - 1,000 cycles
     - 15.75
     - 16.00
     - 15.999
     - 16.00
   * - 1.1 GHz
     - 1,100 cycles
     - 14.32
     - 15.31
     - 15.303
     - 16.83

Spare cells
-----------

Release 1.4 is release 1.3 laid out again with spare cells in its base
layers, so that a later fix to the logic can be made in the metal layers
alone.  The RTL, the locked testbench, the function, ports, outline, pins, pin
order, macro places, clocks, limits and the level ``orrville_hmb_1100mhz`` are
those of release 1.3.  The layout changes, and so does one constraint of the
``shift`` mode (see Clocks and modes).  The change that uses the spares is a
later release.

A metal-only change may alter signal wires and vias from V1 to M7, the V1 on
a spare's pin included.  Cells, their places and orientations, fill and the
M8/M9 grid stay as they are.  M1 stays as it is apart from the M1 enclosure
of each V1 that the change adds or removes on a changed net: that pad
(18 x 22 nm) stands 2 nm outside an 18 nm pin, so it is a real M1 change,
and every other net and rail on M1 is held.  Signals route on M2 and above,
so a spare's pins are reached, and its ties cut, through V1 and M2 alone.  Everything that
a fix needs is therefore already placed, powered, tied and within a short
wire of the logic that it mends.

Group mix
~~~~~~~~~

Every cell of a group is LVT, in a size that the flow may use itself, apart
from the hold buffer.  A group in the rows or in the gap holds 19 cells, and a
group in a pair channel 9.

.. list-table::
   :header-rows: 1

   * - cell
     - rows and gap
     - channel
     - use
   * - ``TIELOx1``
     - 1
     - 1
     - ties every input of the group, and gives a fix its constant 0
   * - ``TIEHIx1``
     - 1
     - 1
     - a constant 1 for a fix, output unconnected
   * - ``INVx1``, ``INVx2``, ``INVx3``
     - 1 each
     - ``INVx1``, ``INVx2``
     - polarity, and with an AOI22 or OAI22 a 2:1 multiplexer in front of a
       register, at three drives
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - none
     - a net that a fix lengthens or splits
   * - ``NAND2x1``
     - 2
     - 1
     - added terms of an enable or a valid, any function in two levels
   * - ``NOR2x1``
     - 2
     - 1
     - as NAND2
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - none
     - gating a signal without an inverter
   * - ``XOR2x2``
     - 1
     - none
     - an inversion under control, parity and compares
   * - ``AOI22x1``
     - 1
     - 1
     - a 2:1 multiplexer with an inverter
   * - ``OAI22x1``
     - 1
     - none
     - as AOI22, with the other polarity
   * - ``HB1xp67``
     - 1
     - 1
     - the kit's hold buffer, for a hold fix; the flow itself does not use
       it
   * - ``SDFHx1``
     - 2
     - 1
     - a new state bit, clocked and scannable

The six row groups west of the macro array and below the upper macro row
stand beside the configuration slave and the BIST controller, which share
the south-west corner.  Each holds one flop on ``clk`` and one on
``cfg_clk``, so that a new state bit of either unit is found in its own
clock domain.  Every other group holds only ``clk`` flops.

Places
~~~~~~

The flow places the groups by query from the floorplan's own figures (core,
macro array, gap, channels and rows) right after global placement, as fixed
instances, so that timing repair, the clock tree and legalization build
around them.  Each group is packed into three neighbouring rows, about 2.5 um
wide, and its centre is the centre of its cells' bounding box.

.. list-table::
   :header-rows: 1

   * - place
     - groups
     - centres
   * - west strip, below the journal pair
     - 10
     - 2 columns 28.3 um apart by 5 rows 22.9 um apart
   * - north strip, east of the journal pair
     - 16
     - 8 columns 24.1 um apart by 2 rows 25.3 um apart
   * - gap between the macro rows
     - 9
     - on the gap's centre line, at each of the four channel mouths and
       midway between the array's west edge, the mouths and the east core
       edge (22.7 um apart, 11.4 um at the ends)
   * - pair channels
     - 9
     - one in the middle of each channel, the journal pair's included

Each strip is cut into the whole number of steps nearest to 25 um.  The
channel mouths are 45.4 um apart, so a group every 30 um on the gap's
centre line cannot also stand at every mouth, and the gap takes one group
every 22.7 um instead.  The channels hold the collars, the address and
enable registers and the hold buffers of their macros, and the macro array is
flush with the south core edge, so no group outside reaches the south end of
a lower-row channel within 30 um.  Each channel therefore holds a small group
of its own.

Every logic cell, channel cells included, must have a group centre within
30 um, counted as the sum of the x and y distances from the cell's centre.
The figures below are from the routed layout of the release run.

.. list-table:: Reach on the routed layout of release 1.4 (``make check-spares-routed``, run 013)
   :header-rows: 1

   * - cells
     - logic cells
     - largest distance to a group centre
     - at
   * - in the rows
     - 53,947
     - 27.7 um
     - a tie cell of synthesis between the journal pair and the north core
       edge
   * - in the gap
     - 16,586
     - 22.2 um
     - a repair buffer
   * - in the pair channels
     - 5,501
     - 25.2 um
     - the macro clock buffer in the journal channel

On the placed layout the figures are 27.7, 22.1 and 25.2 um.  The worst cell of
each lower-row channel is 24.9 um from the channel's own group.

Ties, flops and repair
~~~~~~~~~~~~~~~~~~~~~~

Every gate input of a group and every flop's D pin is on the group's own
tie-low net, which nothing outside the group loads.  Gate outputs and the
tie-high output are left unconnected.  The gates and tie cells are
don't-touch and the tie-low nets are don't-touch, so repair neither removes
a spare nor buffers a tie.

A spare flop's clock pin is on an ungated leaf net of its clock, so a flop
taken into use is already clocked, balanced and timed.  Its SE pin is on
``scan_en``, and the chain stitching takes the spare flops by location like
every other register.  The chains stay 25 on ``clk`` and one on
``cfg_clk``, each at most 500 flops, and no scan port changes.  Spare flops
are not don't-touch, because the tree builder must reach their clock pins.
Workload power at TT is 22.48 mW with the 79 spare flops and 746 spare
cells in place, against 22.37 mW in release 1.3 (run 013).

A spare is taken into use by cutting the V1 of each input that the fix
needs from the tie-low net, routing the fix's nets to its pins, and
rerouting the nets whose driver or loads change.  Every such net is listed,
and the layout is compared with its start by the sign-off's frozen check
with the base layers kept, no cell added, moved, resized or removed, and the
changed nets named as the only exceptions on M1.  ECO 2 below is the first
such change.

Checks
~~~~~~

``make check-spares`` and ``make check-spares-routed`` check the placed and
the routed layout: the group count and mix by place, the ties by kind of
cell, every spare flop on a chain of its own clock with an ungated clock
and SE on the ``scan_en`` tree, the reach, and the spread of each group.
Every cell of a group must lie within 2.5 um (x plus y) of the group's
centre.  The groups are packed into three rows at most 3.2 um wide, and the
largest figure on the routed layout of release 1.4 is 1.75 um (g3), so the
bound leaves room for a wider packing while a cell pushed out of its group
moves past it.  On a layout after a metal-only change, the check reads the
list of taken spares: exactly those leave their ties and drive logic, every
other spare keeps its ties and unloaded outputs, and the reach is measured
over the groups that keep an unused cell of every kind.  The kinds are the
inverter (three sizes), the buffer (two sizes), NAND2, NOR2, AND2, OR2,
XOR2, AOI22, OAI22, the hold buffer, the two tie cells, and a flop on each
clock that the group holds.  The floorplan check admits
in a channel only the channel's own logic and its own spare group.  The
spare flops are registers, so the sign-off's clock check, the clock report
and the scan shift simulation cover them without a check of their own.
The spare map in *Orrville-HMB integration* is generated from the routed
layout by ``make spare-map``.

ECO 2
-----

Firmware asks for a way to stop prefetch while the engine stays enabled, so
that a host can limit the read bandwidth of its memory buffer and a fault in
the field can be separated from the stream detector.  Release 1.5 adds
``CONFIG.NO_PREFETCH`` as ECO 2, made on the routed layout of release 1.4 (run
013) in the metal layers alone, so the chip keeps the base masks of release
1.4.  Ports, pins, pin order, outline, clocks, limits and every other function
stay as in release 1.4.

Function
~~~~~~~~

``CONFIG[1]`` is ``NO_PREFETCH`` (*Orrville-HMB interface*, Registers).  It is
written like ``DRAIN`` under byte strobe 0, read back in bit 1 and cleared
by ``cfg_rst_n``.  The register ``u_cfg.no_prefetch_q`` is clocked by ungated
``cfg_clk``.  A ``clk`` register ``no_prefetch_q`` in the top module copies it
at every ``clk`` edge, and the stream table's prefetch enable becomes
``enabled && !no_prefetch_q``.  While the enable is low, no stream is claimed
(``claim_start`` needs it) and no chunk read is offered to the read tracker
(``pf_blocked`` contains it), exactly as while the engine is disabled.  A
claim already under way completes, because the claim's own steps do not use
the enable.  Chunk reads that the tracker has taken are issued and fill their
chunks, and resident chunks go on serving hits.  A lookup in an empty chunk
raises no miss of its own and is served by a line read under rule 1, so the
lookup answers stay the map's entries.  No clock-gate enable depends on the
prefetch enable.

The configuration slave sits in the south-west corner and the stream table's
loads of the enable about 90 um away, north of the upper macro row.  The
``clk`` copy is decided with the patches and is a named register of the
patched RTL, so the equivalence and RTL checks pair it with its spare flop,
and the bounds below count it.  The long wire from the corner then ends on a
register's D pin with a whole ``clk`` period (909 ps), and the stream table's
existing paths from ``enabled`` gain one gate.

The bounds of the bit are those of *Orrville-HMB interface*, Streams and
prefetch.  They follow from the registers: ``u_cfg.no_prefetch_q`` loads at
the write's edge W, ``no_prefetch_q`` at W+1, and the tracker's commit
(``pf_take``) at W+2 sees the enable.  The two chunk reads that may still be
accepted on AR are those in the first address stage and the AR register.
After a clear at C, a claim can start at C+2, and the prefetch candidate's
pipeline gives the first chunk commit at C+5 and its AR handshake at C+7 at
the earliest.

Spares taken
~~~~~~~~~~~~

The ten cells come from two groups, and their roles are listed in
``eco/taken_spares.txt``.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - role
   * - r05
     - ``dffb`` (``SDFHx1`` on ``cfg_clk``)
     - ``u_cfg.no_prefetch_q``
   * - r05
     - ``aoi22``, ``and2``
     - the write multiplexer, from the ``CONFIG`` write enable and its
       complement, ``w_data_q[1]`` and the register's own output, and the
       synchronous configuration reset
   * - r05
     - ``inv3``, ``nand2a``, ``inv1``, ``nand2b``
     - the read-back term: bit 1 of the read data register's next value
       becomes the other registers' bit 1 or (``CONFIG`` selected and
       ``no_prefetch_q``); ``inv3`` also drives the wire to r11
   * - r11
     - ``dffb`` (``SDFHx1`` on ``clk``)
     - ``no_prefetch_q``
   * - r11
     - ``nand2b``, ``inv2``
     - the prefetch enable and its complement, which replace ``enabled`` at
       the stream table's six loads of it

Each spare stays in its scan chain.  r05 stands between the slave and the
gap, and g0 and the neighbouring row groups cover its area, as the review of
the plan found.  It gives up single kinds (the AOI22 and the AND2) and its
``cfg_clk`` flop, so it no longer counts for the reach.  r11 stands at the
stream table's loads of the enable and gives up only the second of a
doubled kind (a NAND2, a flop) and one of its three inverters, so it keeps
an unused cell of every kind.

Over the 43 groups that stay full, the reach on the routed ECO layout is
27.7 um in the rows, 22.2 um in the gap and 25.2 um in the channels, as in
release 1.4 (``make check-spares-eco``), so no logic cell depends on r05
for its reach.

Nets and paths
~~~~~~~~~~~~~~

The stage changes 20 nets: the eight new nets on the spare outputs, the two
tie-low nets that lose loads, the two scan nets on the taken flops' outputs,
which gain loads, and eight tapped nets (the ``CONFIG`` write enable and its
complement, ``w_data_q[1]``, the configuration reset, the ``CONFIG`` read
select, the other registers' read bit 1, and the two inverters of
``enabled`` whose loads move).  Every other net keeps its wiring.

The new paths and the paths that the change lengthens are timed in every
mode by the sign-off.  The stage's own report reads them at SS and FF in
``func`` on the flow's parasitics, against the same paths of release 1.4.

.. list-table:: New and changed paths (``make eco-flow``, ``func``, flow parasitics)
   :header-rows: 1

   * - path
     - clocks and budget
     - setup at SS
     - hold at FF
   * - ``CONFIG`` write to ``u_cfg.no_prefetch_q``
     - ``cfg_clk``, 1,818 ps
     - +1,286.9 ps
     - +53.6 ps
   * - ``u_cfg.no_prefetch_q`` to its ``clk`` copy
     - ``cfg_clk`` to ``clk``, 909 ps
     - +586.8 ps
     - +21.4 ps
   * - read address to read data bit 1
     - ``cfg_clk``, 1,818 ps with the 0.9 ns input budget
     - +267.3 ps (+392.1 ps before)
     - +35.5 ps (+30.8 ps before)
   * - ``enabled`` and the ``clk`` copy to the stream table's registers
     - ``clk``, 909 ps
     - +205.5 ps (+254.4 ps before)
     - +63.8 ps

What the change alters
~~~~~~~~~~~~~~~~~~~~~~

Signal wires and vias from V1 to M6 change on the 20 nets alone.  M1 changes
only where a V1 is added or removed on a changed net, because the M1 pad of a
V1 (18 x 22 nm) stands 2 nm outside an 18 nm pin.  The frozen check counts a
via on every layer it spans, so it reports M1 changes on 18 of the nets; the
other two keep their V1 where it was.  Cells, places, orientations, fill,
V7 to M9 and every other net on M1 are held.

The level ``orrville_hmb_eco2`` has its own configuration with the locked
limits of the grade.  Its ``[frozen]`` table starts from the routed DEF of
release 1.4 built by the same ``make signoff``, keeps ports, pins, pin order,
outline, placement, clock tree and base layers, and holds layers M1, V7, M8,
V8 and M9, with the 18 nets as M1's only exceptions.  Its own goals are 0
cells added, removed, moved or resized and at most 20 nets rerouted.  Its
``files.synth`` is the patched RTL synthesized, for the equivalence check.

Build
~~~~~

The RTL and testbench changes are patches in eco/, which make applies with no
fuzz to copies under the build folder.  At release 1.5 ``rtl/``, the locked
testbench and the flow of ``orrville_hmb_1100mhz`` were those of release 1.4,
so make rebuilt the routed layout of release 1.4 byte for byte as the ECO's
start.  The ECO stage (``make eco-flow``) ran on that routed database:

1. The spare pins and the logic pins that move are joined by name to the
   nets of named pins of the start layout, each checked first to sit on its
   group's tie-low net or on the net that it leaves.  The spares' don't-touch
   flags are lifted for these edits and set again.
2. The changed nets lose their wiring and are listed.
3. In a session of its own, read from the edited DEF, every other net becomes
   a special net whose wires and vias are fixed special wiring, so the router
   can neither move nor rip them, and the 20 nets are routed globally and in
   detail.
4. The routed nets are spliced into the edited DEF, which must define the
   same vias and the same pins on each net.
5. The final report, the SPEF and the GDS are written as the flow's own
   variant ``eco2``, and the paths through the changed nets are reported at
   SS and FF on the start and the ECO layout.

No cell is created, moved, resized or removed, and no filler is touched.  A
hold miss would be mended with the spare hold buffers alone; none was found.

Release 1.8 changes the page table and the stream table of every level, and
the stage's edits name nets of the release 1.4 database, so the level is laid
out again from the synthesized patched RTL by the block's flow with the
block's settings (``make eco-finish``, build/eco2/flow), as the compact
derivative is.  Its configuration then has no frozen table and none of the
ECO's own goals.  The stage's scripts, its splice self-test, the mask
comparison and the taken-spare checks stay in the tree and run at commit
6c3a67d, where ``rtl/`` still builds the release 1.4 database.  Neither
``make signoff`` nor CI runs them.

Compact derivative
------------------

The controller's next floorplan wants the block smaller.  Release 1.6 is the
function of release 1.5, the RTL with ECO 2 applied, laid out again from its
synthesized netlist in a 3:2 outline at 62% starting utilization instead of
54%.  The 62% target belongs to this derivative alone.  The block's own
outline stays the 54% outline of releases 1.0 to 1.5.

The derivative keeps the units, macros, function, ports, clocks (909 and
1,818 ps), modes, port budgets, scan, BIST, spare cell mix and every limit of
release 1.5.  The outline, the floorplan inside it and the pin positions are
new.  Every pin keeps its edge, layer and order.  The level
``orrville_hmb_compact`` has its own configuration, which takes the ECO
level's design (the patched RTL and the patched testbench, with the same
runs), plants the two faults of ECO 2 and has no frozen table, since the
layout is new.  Its locked limits are those of the grade with the die area
held to at most 36,263 um2.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.5
     - compact derivative
   * - starting utilization
     - 54%
     - 62%
   * - core
     - 239.436 x 159.570 um
     - 223.452 x 149.040 um (4,138 sites, 552 rows)
   * - die
     - 249.156 x 166.050 um, 41,372 um2
     - 233.172 x 155.520 um, 36,262.9 um2
   * - pair channel
     - 11.95 um
     - 9.79 um
   * - gap between the macro rows
     - 23.88 um
     - 23.88 um
   * - west strip
     - 57.7 um
     - 50.3 um
   * - spare groups
     - 44 (26 row, 6 in the south-west corner)
     - 40 (22 row, 4 in the south-west corner)
   * - clock pin slew built to, at SS
     - 50 ps
     - 45 ps

The outline is derived from the same figures as the block's (the frozen
RTL's synthesized cells before scan and the macros) at 62%, with the block's
margins, and is fixed from them (*Orrville-HMB floorplan*, Compact
derivative).

The ring array keeps its structure, because the fill bus, the ring read path
and the collars were closed on it.  The journal pair no longer fits beside
the array of release 1.5, so each pair channel is one 2.16 um step narrower
and the journal pair stands in a 50.3 um west strip as in release 1.5.  The
gap keeps its width, because its fill buffers, read selection and response
register must stay beside the macro read pins.  The choice and its figures
are given in *Orrville-HMB floorplan*, section Compact derivative.

The clock tree is built to 45 ps at every clock pin at SS, 5 ps under the
constraints' 50 ps limit, which the clock report still applies.

Wide derivative
---------------

The controller's next chip takes its SRAMs from a memory set whose 8 KB rings
are built from ``fakeram_256x128`` (16.72 x 84.0 um, a 128-bit word, pins on
the west edge on M4 with the read data in the lowest 36.6 um and the write
data from 39.2 to 75.8 um).  Release 1.7 is the function of release 1.5 with
each ring bank held in one such macro, the level ``orrville_hmb_wide``.  The
journal keeps its two ``fakeram_256x64``, because a delta is written alone
and the macros have no write mask.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.5
     - wide derivative
   * - ring macros
     - 16 ``fakeram_256x64``, two halves a bank
     - 8 ``fakeram_256x128``, one a bank
   * - journal macros
     - 2 ``fakeram_256x64``
     - 2 ``fakeram_256x64``
   * - macro area
     - 12,640.3 um2
     - 12,640.3 um2
   * - ``bist_fail``, ``BIST_FAIL``
     - 18 bits
     - 10 bits
   * - ``ID``
     - 0x484D4201
     - 0x484D5701
   * - outline
     - core 239.436 x 159.570 um, die 249.156 x 166.050 um
     - the same
   * - macro power for the IR check
     - 2.5 mW a macro, 45 mW
     - 5.0 mW a ``fakeram_256x128``, 2.5 mW a ``fakeram_256x64``, 45 mW

Everything else is release 1.5's: the units, ports (``bist_fail[17:10]``
removed), clocks (909 and 1,818 ps), modes, port budgets, registers, ordering
rules, resets, scan rules, spare rules and the limits of the 1.1 GHz grade,
with the die area held to at most 41,373 um2.  Release 1.2's pin positions are
kept on every edge and the places of ``bist_fail[17:10]`` stay empty, so that
the controller's floorplan takes the derivative in place of the block.

Ring bank
~~~~~~~~~

A line (16 bytes, one fill beat) keeps its place: bank ``n[0]`` at address
``n[8:1]``.  In the block the line's two 64-bit halves sit in the two macros
of a bank.  In the derivative the line is one 128-bit word of one macro, with
its four entries in the same bit positions, so the ring's read data keeps its
256 bits.

A lookup reads one macro and selects one of the word's four entries.  The
one-hot select still has 32 candidates across the four rings and the read
path keeps its stages, so the 4-cycle hit and the 5-cycle bound stand.

A fill writes a whole line into its macro in one cycle.  The fill buffer keeps
two write pointers, one for each bank.  Each pointer writes its bank's lines
in buffer order whenever that macro is free of lookups and updates, and a
line leaves the buffer in order in the cycle in which its write is issued.
Leaving one cycle later holds the buffer one line fuller, which is enough
for the tracker's room limit to drop ``m_axi_rready``: the ring fill test
measured 14.00 bytes a cycle of R acceptance on a stride-1 stream that way,
against 16.00 with the line leaving as its write is issued.  A single in-order
pointer would not keep up.  A stride-1 stream that takes a lookup every cycle
holds each bank for four cycles in turn, so the head line would wait for its
bank while the next line, for the other bank, could not be written.  One line
would leave every four cycles (4 bytes a cycle), the buffer would fill, and
the shared ``m_axi_rready`` would hold every ring's reads to that rate.

A stream whose lookups keep ``lpn[2]`` fixed, for example the four entries of
every even line, holds one bank in every cycle of a run of hits.  The stream
table follows it like any other, since it works in chunks, and reads its
chunks ahead.  The other bank's lines are written as they arrive, but the held
bank's lines wait, the buffer fills behind the first of them and the shared
``m_axi_rready`` falls for every ring.  They are written once the lookups
reach the chunk still in flight and wait at stage M, which frees the bank.
The stream then goes on in turns of one chunk of hits and the rest of the next
chunk's beats, and no line of a rising stream waits for ever.  No rate is set
for such a stream.  The held bank phase of the ring fill test (``make
wide-ring-fill``) drives 64 such lookups a chunk over 16 chunks, checks every
answer, every burst and every line's write at the macro port, and must end
within 3,480 cycles, a bound taken from its hits, beats and read latencies.

A write-through reads the line, merges the new PPA and writes the whole line
back in the same four cycles as in the block, and holds the whole bank in
that time (in the block, only the half).

BIST
~~~~

One run covers the ten macros and reports pass or fail for each, in macro
index order: ring ``s`` bank ``b`` is macro ``2s + b``, and the journal's
macros are 8 and 9.  The controller's broadcast pattern is 128 bits wide in
the ring collars.  The depth is the same, so a run takes as many cycles as
in the block.  Firmware reads ``ID`` to learn the width of ``BIST_FAIL``
before it reads the result.  Note that ``bist_fail[8]`` and ``bist_fail[9]``
report the journal in the derivative and ring 2 in the block, so a controller
wired for the block must decode the bits by ``ID`` (see *Orrville-HMB BIST*).

Testbench
~~~~~~~~~

The derivative's testbench is the release 1.5 testbench with a patch of its
own.  It takes a model of ``fakeram_256x128`` in which a write replaces the
word, because the stock model ORs it in and fails the write-ones,
write-zeros, read-zeros case.  It adds the ten BIST bits with a bit stuck at
1 and at 0 reported on its own macro for each of the ten, the ``ID`` value,
the prefetch switch set during BIST, with a failing read and under both
resets together, both AR reads after the bound, and one stride-1 stream
taking every lookup while its chunks arrive.  In that case R acceptance must
stay at or above 15.75 bytes a cycle over each burst after its first beats.

Two faults are planted in every run of the level and must fail its
testbench: a lookup that takes the wrong entry of the four in one word
position, and one ring macro's fail bit dropped from ``BIST_FAIL``.

Floorplan
---------

The core is a 3:2 rectangle with its long side east-west.  The 16 ring macros
form eight mirrored pairs in two rows of four pairs, with a 12 um pin channel
between the two macros of a pair.  The upper row is placed in R0 and MY and
the lower row in MX and R180.  The read data pins of all 16 macros then face
a 24 um gap between the rows.  The array is about 182 x 108 um and sits flush
with the south and east core edges.

The pair channels hold only the collars, the per-macro address registers,
hold buffers, the gates that timing repair rebuilds on the collars' own
nets (every load of such a gate is a collar cell) and, from release 1.4, the
channel's own spare group.  Repair rebuilds collar gates on the write data,
chip enable and BIST compare paths, and they belong beside the macro pins
that they drive, so the rule is stated by connection rather than by name.
A spare group of another place is not admitted.  The channel's own group
stands in the channel because no group outside it reaches the south end of
a lower-row channel within 30 um (see Spare cells).  The gap holds the fill write buffers, the read selection and
the response register.  The tracker, AXI4 interface and write-back run along
the north edge above the array, and the journal pair is placed at the
north-west corner between the update input and write-back.  A west strip of
about 55 um holds the lookup and update inputs, the response queue, the
stream table and the page table.  The configuration slave and BIST controller
sit in the south-west corner beside the south pins.

Signals route on M1 to M7, and every third M7 track is left to the top level.
M8 (horizontal) and M9 (vertical) carry the power mesh, and the M9 straps are
the supply pins.  M8 runs the same way as M6, so it reaches the lower grid
through M5 straps whose via stacks land on unreserved M7 tracks with
minimum-width M7 pads.  No supply shape on M7 covers a reserved track.  The
placement and grid are given in detail in *Orrville-HMB floorplan*.

Sizes and margins
-----------------

Clock
~~~~~

PCIe Gen5 x4 delivers 15.75 GB/s, and the AXI4 read channel carries 16 bytes
a beat.  Line rate needs 15.75 / 16 = 0.98 G beats a second, so the core
clock is 1.0 GHz with 1.6% to spare.  Release 1.3 runs at 1.1 GHz for the
controller's faster part, and its rate is derived under The 1.1 GHz grade.

Read window
~~~~~~~~~~~

An entry of the tracker is busy for the host latency (1,000 cycles at 1 us
and 1.0 GHz),
the 32 beats of its burst and ``t`` cycles from its last beat to its next AR.
``N`` entries give ``N x 512 / (1,000 + 32 + t)`` bytes a cycle, and the read
channel carries at most 16.  The margin is the added round-trip latency that
the window absorbs while still meeting 15.75 bytes a cycle, which is
``N x 512 / 15.75 - 1,037`` cycles at ``t = 5``.

Thirty-two entries give 15.80 bytes a cycle with only 3 cycles of margin, and
31 give 15.31.  The floor is therefore 34, which leaves 68 cycles.  After the
first synthesis ``READ_WINDOW`` is set within 34 to 48 to bring the cell count
nearest 52,000.  If the count is still off, the planned size is corrected,
and nothing is padded or cut.

The frozen RTL gives 57,076 cells at 34 entries, of which 6,806 are in the
tracker.  The same RTL synthesized at 48 entries gives 59,048 cells, 9,012
in the tracker, so an entry costs about 158 tracker cells (38 flops) and
about 141 cells of the block, against the 220 of the planning estimate in
the table below (the synthesis at 48 entries is recorded with run 007).  Every allowed window therefore lies above 52,000, so
``READ_WINDOW`` stays at the floor of 34 and the planned size is corrected to
57,000 cells.  The ring banks (about
7,000 cells each, against 2,500 planned, mostly the 8-line fill buffers) and
the stream table (about 9,000 against 4,500) make up the difference.  In the
tracker as built, an entry's next AR leaves about one cycle later than
``t = 5`` assumes, which takes one cycle off the margin at 34 entries.  The
workload run measures the rate itself (*Orrville-HMB*, section Targets and
results).  The table is for the
1.0 GHz grade.

.. list-table::
   :header-rows: 1

   * - ``N``
     - bytes in flight
     - window rate (B/cycle)
     - sustained rate (B/cycle)
     - margin (cycles)
     - tracker cells (planning estimate)
   * - 34
     - 17,408
     - 16.79
     - 16.00
     - 68
     - 9,000
   * - 35
     - 17,920
     - 17.28
     - 16.00
     - 100
     - 9,220
   * - 36
     - 18,432
     - 17.77
     - 16.00
     - 133
     - 9,440
   * - 37
     - 18,944
     - 18.27
     - 16.00
     - 165
     - 9,660
   * - 38
     - 19,456
     - 18.76
     - 16.00
     - 198
     - 9,880
   * - 39
     - 19,968
     - 19.26
     - 16.00
     - 230
     - 10,100
   * - 40
     - 20,480
     - 19.75
     - 16.00
     - 263
     - 10,320
   * - 41
     - 20,992
     - 20.24
     - 16.00
     - 295
     - 10,540
   * - 42
     - 21,504
     - 20.74
     - 16.00
     - 328
     - 10,760
   * - 43
     - 22,016
     - 21.23
     - 16.00
     - 360
     - 10,980
   * - 44
     - 22,528
     - 21.72
     - 16.00
     - 393
     - 11,200
   * - 45
     - 23,040
     - 22.22
     - 16.00
     - 425
     - 11,420
   * - 46
     - 23,552
     - 22.71
     - 16.00
     - 458
     - 11,640
   * - 47
     - 24,064
     - 23.21
     - 16.00
     - 490
     - 11,860
   * - 48
     - 24,576
     - 23.70
     - 16.00
     - 523
     - 12,080

A lookup at stride 1 consumes at most 4 bytes of map a cycle, so the
sustained rate is measured on four streams at a stride of 4 entries with
lookups offered every cycle, where consumption equals the fill rate.  The
measured rate of the chosen window is given in *Orrville-HMB*, section
Targets and results, and in runs/.

Ring read
~~~~~~~~~

The ring read is fixed to one cycle, from the macro clock at edge 3 to the
response register at edge 4.  The budget at SS and 1.0 GHz is:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1,000
   * - setup uncertainty
     - 30
   * - macro access, 218 ps derated by 10%
     - 240
   * - wire from the farthest macro read pin to the gap centre, at most
       120 um (estimate)
     - 100
   * - selection by ring, bank, half and word (estimate)
     - 150
   * - setup of the response register (estimate)
     - 30
   * - left
     - about 450

The read data also carry the tap of the BIST compare in each collar, and the
BIST input multiplexer sits on the path from stage A into the macro, which
has a full cycle.  The slack after routing is given in runs/.

Lookup latency
~~~~~~~~~~~~~~

A hit is registered at edges 0 (I), 1 (M), 2 (A), 3 (macro) and 4 (R), and
it is presented 4 cycles after acceptance against a bound of 5, at both
grades.  The spare cycle is not spent, and a stage added on the macro path
would leave none.

Outline
~~~~~~~

The core area is the cell area and the macro area at 54% starting
utilization, shaped as a 3:2 rectangle.  The macros take
18 x 16.72 x 42.0 = 12,640 um2.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard-cell area ``C``
     - 7,737 um2 at the first synthesis, 7,991 um2 at RTL freeze
   * - macro area
     - 12,640 um2
   * - core area ``A``
     - ``(C + 12,640) / 0.54``
   * - width (east-west)
     - ``sqrt(1.5 x A)``
   * - height (north-south)
     - ``sqrt(A / 1.5)``

The outline is fixed at RTL freeze and then stands with the other limits.
The RTL is frozen.  Its netlist has 7,991 um2 of standard cells, which gives
a core of 239.436 x 159.570 um (38,207 um2) at 54.00% and a die of
249.156 x 166.050 um (41,372 um2), the rows and M4 tracks rounding the
figures of the table slightly.  The flow settings hold this core for later
netlists.  One fix went in after the freeze: ENABLE written in the same
``CTRL`` write as BIST_START is refused (*Orrville-HMB interface*,
Registers).  Its netlist has 57,058 cells and 7,992.6 um2, 54.0% of the fixed
core.

The RTL of release 1.1 adds the clock gates (see Clock gating) and was frozen
once it passed the locked testbench, the four-state reset check and the scan
shift simulation of its layout.  Its netlist has 59,146 cells, 54.4% of the
same core at the floorplan.
The width must also hold the 55 um west strip beside the 182 um macro array.

The compact derivative of release 1.6 has its own outline at 62% starting
utilization, derived from the same figures (see Compact derivative).  That
target applies to the derivative only.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - signal pins
   * - north
     - AXI4 master
     - 456
   * - west
     - lookup and update ports, ``clk``, ``rst_n``
     - 153
   * - south
     - AXI4-Lite, scan, BIST status, ``cfg_clk``, ``cfg_rst_n``
     - 180

The north edge is the crowded one.  At a core width near 240 um it gives
about 0.5 um a pin.  The supply pins are the M9 straps and are not counted.

Power
~~~~~

The 18 macros take 2.5 mW each at full activity, 45 mW in all, and the logic
takes about 50 mW.  The block draws about 95 mW.  Static IR drop is held to
3% of the supply on each rail (21 mV at 0.7 V).

On the workload run's activity, sign-off of run 007 gives 76.1 mW at TT.
The macros take 51.3 mW from their own view (2.85 mW each, 1.35 mW of it on
the clock pin), the flops 14.7 mW, the clock tree 6.6 mW and the other logic
3.4 mW.  The macros thus draw a little more than planned and the logic half
of the estimate, since most of the logic's power is the clock at the flops
and in the tree, and the data paths switch less than the estimate assumed.
Run 006 reported 121.5 mW because its sign-off configuration added the
planned 2.5 mW to each macro on top of the view's own figure.  Nothing is
added from run 007 on.  The static IR drop of run 007 is 0.71% on VDD and
0.60% on VSS.

The macro view charges its 1.345 pJ on each rising and each falling clock
edge, so in release 1.0 the clock pins took 48.4 mW of the macros' 51.3 mW
(run 008).  Release 1.1 gates the clocks (see Clock gating) against a goal of
at most 55 mW.  Its sign-off reads 20.6 mW: macro clock pins 5.9 mW, the rest
of the macros 2.6 mW, flops 5.1 mW, clock gates 0.1 mW, clock tree 3.2 mW and
other logic 3.8 mW, with a static IR drop of 0.82% on VDD (run 009).

At 1.1 GHz (release 1.3) the same workload reads 22.4 mW against the same
goal: macros 9.1 mW, flops 5.6 mW, clock tree 3.6 mW, other logic 4.1 mW,
with 2.4 mW of leakage among them, and a static IR drop of 0.52% on VDD
(run 012).  The power follows the clock, since the workload's activity a
cycle is that of release 1.2, and the flow at 909 ps placed fewer cells
(76,661 against 79,896).  Release 1.4 reads 22.48 mW: macros 9.07 mW, flops
5.70 mW, clock tree 3.72 mW, other logic 4.00 mW, with 2.42 mW of leakage,
and a static IR drop of 0.46% (run 013), 0.11 mW over release 1.3 with the
spare cells in place and a ``clk`` tree one level deeper.

Reset lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - ``rst_n`` (``clk`` cycles)
     - ``cfg_rst_n`` (``cfg_clk`` cycles)
   * - two flops beside the pin
     - 2
     - 2
   * - distribution to all registers
     - 1
     - 1
   * - deepest pipeline cleared (stages I to R)
     - 4
     -
   * - handshake, valid of the far end sampled low
     - 1
     - 1
   * - minimum length
     - 8
     - 4

BIST length
~~~~~~~~~~~

March C- is 10 operations an address.  One run over 256 addresses and two
backgrounds is 10 x 256 x 2 = 5,120 operations at one a cycle.  With the turns
between march elements and the final compares the run takes under 6,000
cycles, against a limit of 20,000.  The count of each run is in
``BIST_CYCLES``.

Scan chains
~~~~~~~~~~~

The synthesized netlist has 11,778 flops, 11,565 on ``clk`` and 213 on
``cfg_clk``.  A chain never crosses clocks, so the ``cfg_clk`` flops form one
chain of their own.  The ``clk`` flops need at least 24 chains of 500, since
23 hold only 11,500.  The block uses 25 ``clk`` chains of 462 or 463 flops,
which leaves about 7% of each chain for flops that an ECO adds, and 26 chains
in all.  The port list carries the 26 chains (*Orrville-HMB interface*).  A
full load of 463 bits at 100 MHz takes 4.63 us.  The chain lengths of each
layout are given in runs/.

Clock slew
~~~~~~~~~~

Sign-off allows 60 ps at the register clock pins at TT.  At equal load the
kit's clock buffers switch 1.46 to 1.52 times slower at SS than at TT
(BUFx4, BUFx6f and BUFx12f into 11 to 46 fF), so that bar alone would allow
about 88 ps at SS.  The trees are held to 50 ps at SS instead, at every pin
of both trees and in every mode.  A buffer's delay grows with its input edge
(at SS a BUFx4 gains 0.29 ps for each ps of input slew between 20 and
40 ps), so slow edges on the eight or so stages of the ``clk`` tree add
insertion delay, and the 5% derates then cost more skew.  Note also that
50 ps at SS is about 34 ps at TT, which leaves room under the sign-off bar
for the difference between the layout's extraction and sign-off's.

With a 40 ps input edge at SS, the tree cells reach a 50 ps rising edge at
these loads:

.. list-table::
   :header-rows: 1

   * - cell
     - load for 50 ps (fF)
     - 6% of its capacitance limit (fF)
   * - BUFx4
     - 14.4
     - 11.1
   * - BUFx6f
     - 23.0
     - 11.1
   * - BUFx8
     - 27.9
     - 22.1
   * - BUFx12
     - 40.0
     - 22.1
   * - BUFx12f
     - 42.2
     - 22.1
   * - BUFx16f
     - 52.0
     - 44.2

Every cell of the tree drives at most 6% of its Liberty capacitance limit,
which gives edges of about 30 ps at the driver and leaves the rest of the
50 ps to the resistance of the longer wires.  The tree builder aims the register
pins at 38.5 ps under this limit.  A macro clock pin is 25 fF, so each macro has a BUFx12 of its own,
driven from the macro's clock gate.  The gate is sized ``ICGx3``, since an
``ICGx1`` gave about 52 ps at the buffer's input at SS.  The DC variants of
the kit's gates are not used, because their clock pin takes 5.7 fF against
2.1 fF and, sized in by repair, loaded tree nets beyond the limit.  The
limit is set with ``set_max_transition -clock_path`` in every mode, and
``make clock-report`` reads the slew at every pin of both trees at SS, TT
and FF, gates included.

Clock skew allowance
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - paths
     - setup uncertainty
     - hold uncertainty
   * - within ``clk`` or within ``cfg_clk``
     - 30 ps
     - 8 ps
   * - between ``clk`` and ``cfg_clk``, all modes
     - 50 ps
     - 28 ps

The 20 ps added between the two clocks is the allowance for skew
between the ``clk`` and ``cfg_clk`` pins.
