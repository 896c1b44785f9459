Memory BIST
===========

Each of the 18 ``fakeram_256x64`` macros sits in a collar (``mbist_collar``)
that places a multiplexer in front of the macro and compares its read data.
One controller (``mbist_ctrl``, instance ``u_mbist``) drives every collar over
shared wires, so all macros run the same operation in the same cycle.  The
controller runs on ``clk`` and is reset by the core reset.  Firmware starts a
run and reads its result through the AXI4-Lite slave, and the result is also
presented on two output ports.

Registers
---------

The BIST registers and ``STATUS`` belong to the core domain and are reset by
``rst_n``.  ``CTRL`` and ``CONFIG`` belong to the configuration domain and are
reset by ``cfg_rst_n``.  Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - field
     - bits
     - access
     - reset
     - meaning
   * - 0x004
     - ``CTRL``
     - ENABLE
     - [0]
     - W1 pulse, reads 0
     - 0
     - enables the engine, refused while BIST runs
   * - 0x004
     - ``CTRL``
     - DISABLE
     - [1]
     - W1 pulse, reads 0
     - 0
     - disables the engine, which BIST requires
   * - 0x004
     - ``CTRL``
     - BIST_START
     - [2]
     - W1 pulse, reads 0
     - 0
     - starts a run if the engine is ready for it
   * - 0x004
     - ``CTRL``
     - CLEAR
     - [3]
     - W1 pulse, reads 0
     - 0
     - clears ``BIST_REFUSED`` and ``ENABLE_REFUSED``
   * - 0x008
     - ``CONFIG``
     - DRAIN
     - [0]
     - RW
     - 0
     - holds updates back so that the journal can empty before BIST
   * - 0x00C
     - ``STATUS``
     - ENABLED
     - [0]
     - RO
     - 0
     - the engine is enabled
   * - 0x00C
     - ``STATUS``
     - IDLE
     - [1]
     - RO
     - 1
     - no read or write is outstanding, the fill buffers and the pipeline are
       empty
   * - 0x00C
     - ``STATUS``
     - JOURNAL_EMPTY
     - [2]
     - RO
     - 1
     - no accepted update awaits its write-back (see *Orrville-HMB
       interface*, section Registers)
   * - 0x00C
     - ``STATUS``
     - BIST_RUNNING
     - [3]
     - RO
     - 0
     - a run is in progress
   * - 0x00C
     - ``STATUS``
     - ENABLE_REFUSED
     - [4]
     - RO, sticky
     - 0
     - an ENABLE was refused
   * - 0x00C
     - ``STATUS``
     - BIST_REFUSED
     - [5]
     - RO, sticky
     - 0
     - a BIST_START was refused
   * - 0x040
     - ``BIST_STATUS``
     - RUNNING
     - [0]
     - RO
     - 0
     - a run is in progress, same as ``STATUS.BIST_RUNNING``
   * - 0x040
     - ``BIST_STATUS``
     - DONE
     - [1]
     - RO
     - 0
     - the last run has ended
   * - 0x040
     - ``BIST_STATUS``
     - PASS
     - [2]
     - RO
     - 0
     - set with DONE when no bit of ``BIST_FAIL`` is set
   * - 0x044
     - ``BIST_FAIL``
     - FAIL
     - [17:0]
     - RO
     - 0
     - one bit a macro (see Macro map), set when a read of that macro
       differed from the expected word
   * - 0x048
     - ``BIST_CYCLES``
     - CYCLES
     - [15:0]
     - RO
     - 0
     - ``clk`` cycles from the edge that takes the start to the edge that
       sets DONE

A ``CTRL`` bit acts only when byte strobe 0 of the write is set.  The command
is taken by the engine once, within four ``clk`` cycles after the write's B
response is presented, so a status read accepted before then can still show
the state from before the command.  ``BIST_CYCLES`` and ``BIST_FAIL`` follow the
run while it is in progress, and both are cleared when a start is taken.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``bist_done``
     - out
     - 1
     - same as ``BIST_STATUS.DONE``
   * - ``bist_fail``
     - out
     - 18
     - same as ``BIST_FAIL``

Procedure
---------

BIST_START is taken only while the engine is disabled, idle and its journal is
empty, and no run is in progress.  These are states of the engine, not of the
configuration registers, so the reads, fills and write-backs that the engine
began must all have finished.  The sequence from the configuration bus is:

1. Set ``CONFIG.DRAIN`` and poll ``STATUS`` until ``JOURNAL_EMPTY`` is set.  A
   poisoned slot keeps its deltas, so it must be released through ``RELEASE``
   first.  After a core reset the journal is already empty.
2. Write ``CTRL.DISABLE`` and poll until ``ENABLED`` is clear and ``IDLE`` is
   set.
3. If either refused bit is set, write ``CTRL.CLEAR`` alone.
4. Write ``CTRL`` = 0x4, with BIST_START as the only bit set.
5. Read ``STATUS``.  ``BIST_RUNNING`` set and ``BIST_REFUSED`` clear show that
   the run has begun.  If ``BIST_REFUSED`` is set the engine was not ready, and
   the registers still hold the previous result.
6. Poll ``BIST_STATUS`` until DONE is set, or wait for ``bist_done``.
7. Read ``BIST_STATUS`` (0x6 when all macros passed, 0x2 otherwise),
   ``BIST_FAIL`` and ``BIST_CYCLES``.
8. Clear ``CONFIG.DRAIN`` and write ``CTRL.ENABLE`` to resume.

A start clears the engine's stream windows and chunk states, as ENABLE does.
Because the journal was empty and the engine accepts no update while it is
disabled, all chunks and page slots are empty when the run ends.  The
macros then hold the checkerboard background, which no chunk refers to.  The
result stays in the registers and on the ports until the next start is taken or
the core is reset.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - BIST_START while the engine is enabled, not idle or holds a delta
     - refused, ``BIST_REFUSED`` set, the previous result kept
   * - BIST_START during a run
     - refused, ``BIST_REFUSED`` set, the run goes on
   * - ENABLE during a run
     - refused, ``ENABLE_REFUSED`` set
   * - ENABLE and BIST_START in one ``CTRL`` write while the engine is ready
     - BIST_START taken, ENABLE refused and ``ENABLE_REFUSED`` set
   * - CLEAR and a refused command in one ``CTRL`` write
     - the refusal is not recorded
   * - DISABLE or CLEAR during a run
     - no effect on the run

An enabled engine with BIST running would accept lookups and updates whose
macro accesses the collars do not pass on, so ENABLE is refused in the write
that starts BIST.

Resets
~~~~~~

A core reset stops a run and clears RUNNING, DONE, PASS, ``BIST_CYCLES``,
``BIST_FAIL``, ``bist_done`` and ``bist_fail``.  It also leaves the engine
disabled with all chunks and the journal empty.  The macros keep whatever the
march had written.  A ``CTRL`` write whose command reaches the core domain while
the core reset is applied is lost without a refusal.

A configuration reset alone leaves the BIST registers and a run in progress as
they are.  It cannot raise a command on the ``clk`` side.

March sequence
--------------

The controller runs March C- twice, first on a solid background and then on a
checkerboard.  In the table, 0 stands for the background word of the address
and 1 for its complement.  Every element visits all 256 addresses, and a
two-operation element finishes both operations on an address before moving to
the next.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations
     - cycles
   * - 0
     - 0 to 255
     - w0
     - 256
   * - 1
     - 0 to 255
     - r0, w1
     - 512
   * - 2
     - 0 to 255
     - r1, w0
     - 512
   * - 3
     - 255 to 0
     - r0, w1
     - 512
   * - 4
     - 255 to 0
     - r1, w0
     - 512
   * - 5
     - 0 to 255
     - r0
     - 256

.. list-table::
   :header-rows: 1

   * - pass
     - background at even addresses
     - background at odd addresses
   * - 1
     - 0x0000_0000_0000_0000
     - 0x0000_0000_0000_0000
   * - 2
     - 0x5555_5555_5555_5555
     - 0xAAAA_AAAA_AAAA_AAAA

Each pass takes 2,560 operations, so a run performs 5,120, one a cycle with no
gap between elements or passes.

Timing of one operation
-----------------------

The controller's march state selects an operation in cycle ``n``.  The
operation is registered onto the shared collar inputs at edge ``n+1``
(``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_wdata``) and the macro
samples it at edge ``n+2``.  For a read, ``bist_cmp`` and ``bist_expect`` are
registered at the same edge ``n+2``, so they are valid in the cycle in which
``rd_out`` carries the word, and the collar's fail register takes the compare
at edge ``n+3``.

The start is taken at edge ``s`` and the first operation is selected in the
cycle after it.  The last of the 5,120 operations is selected in the cycle
that ends at edge ``s+5120``, and its compare is in the fail registers after
edge ``s+5122``.  DONE, PASS and the final count are registered at edge
``s+5123``, so ``BIST_CYCLES`` reads 5,123 after a complete run.  The
interface bounds a run at 6,000 cycles, and the specification's limit is
20,000.

The collar select ``bist_sel`` is high from edge ``s`` to edge ``s+5123``.  It
leaves the controller through the buffer ``u_mbist.u_sel_buf``, whose output
the constraints hold at 0 in the ``func`` mode and at 1 in the ``mbist`` mode.

Collar
------

.. list-table::
   :header-rows: 1

   * - input to the macro
     - ``bist_sel`` low
     - ``bist_sel`` high
   * - ``ce_in``
     - ``func_ce``
     - ``bist_ce``
   * - ``we_in``, ``addr_in``, ``wd_in``
     - ``func_we``, ``func_addr``, ``func_wdata``
     - ``bist_we``, ``bist_addr``, ``bist_wdata``

``ce_in`` is forced low while ``scan_en`` is high, whatever the select.  The
collar's ``rdata`` is the macro's ``rd_out`` without a register.  The fail bit
is the collar's only register.  It is set when ``bist_cmp`` is high and
``rdata`` differs from ``bist_expect`` in any bit, and it stays set until
``bist_clear`` (pulsed at each start) or the core reset.  In four-state
simulation an unknown read word makes the fail bit unknown, so it cannot count
as a pass.

Macro map
---------

Bit ``i`` of ``BIST_FAIL`` and ``bist_fail`` reports macro ``i``.  Ring
macros have index ``4*s + 2*b + h`` for ring ``s``, bank ``b`` and half ``h``.
Bank ``b`` holds the lines of a chunk with ``L[2]`` equal to ``b``.  Half 0
holds entries 0 and 1 of a line (bits [63:0] of the line) and half 1 entries 2
and 3.  The journal places slot ``k`` in macro ``16 + k/8``.

The positions are those of the routed layouts of run 007 (commit 9175eab)
and of the release run 008 (commit b1fdae4), which place the macros alike,
read from the COMPONENTS section of their DEFs.  ``x`` and ``y`` give the
lower-left corner of the placed 16.72 x 42.00 um outline in die coordinates.
Orientations are given in OpenROAD's names, with the DEF name in parentheses.

.. list-table::
   :header-rows: 1

   * - bit
     - instance
     - holds
     - x (um)
     - y (um)
     - orientation
   * - 0
     - ``u_ring0.u_collar_b0h0.u_sram.u_macro``
     - ring 0, bank 0, half 0
     - 62.532
     - 69.120
     - MY (FN)
   * - 1
     - ``u_ring0.u_collar_b0h1.u_sram.u_macro``
     - ring 0, bank 0, half 1
     - 91.206
     - 69.120
     - R0 (N)
   * - 2
     - ``u_ring0.u_collar_b1h0.u_sram.u_macro``
     - ring 0, bank 1, half 0
     - 62.532
     - 3.240
     - R180 (S)
   * - 3
     - ``u_ring0.u_collar_b1h1.u_sram.u_macro``
     - ring 0, bank 1, half 1
     - 91.206
     - 3.240
     - MX (FS)
   * - 4
     - ``u_ring1.u_collar_b0h0.u_sram.u_macro``
     - ring 1, bank 0, half 0
     - 108.000
     - 69.120
     - MY (FN)
   * - 5
     - ``u_ring1.u_collar_b0h1.u_sram.u_macro``
     - ring 1, bank 0, half 1
     - 136.674
     - 69.120
     - R0 (N)
   * - 6
     - ``u_ring1.u_collar_b1h0.u_sram.u_macro``
     - ring 1, bank 1, half 0
     - 108.000
     - 3.240
     - R180 (S)
   * - 7
     - ``u_ring1.u_collar_b1h1.u_sram.u_macro``
     - ring 1, bank 1, half 1
     - 136.674
     - 3.240
     - MX (FS)
   * - 8
     - ``u_ring2.u_collar_b0h0.u_sram.u_macro``
     - ring 2, bank 0, half 0
     - 153.468
     - 69.120
     - MY (FN)
   * - 9
     - ``u_ring2.u_collar_b0h1.u_sram.u_macro``
     - ring 2, bank 0, half 1
     - 182.088
     - 69.120
     - R0 (N)
   * - 10
     - ``u_ring2.u_collar_b1h0.u_sram.u_macro``
     - ring 2, bank 1, half 0
     - 153.468
     - 3.240
     - R180 (S)
   * - 11
     - ``u_ring2.u_collar_b1h1.u_sram.u_macro``
     - ring 2, bank 1, half 1
     - 182.088
     - 3.240
     - MX (FS)
   * - 12
     - ``u_ring3.u_collar_b0h0.u_sram.u_macro``
     - ring 3, bank 0, half 0
     - 198.882
     - 69.120
     - MY (FN)
   * - 13
     - ``u_ring3.u_collar_b0h1.u_sram.u_macro``
     - ring 3, bank 0, half 1
     - 227.556
     - 69.120
     - R0 (N)
   * - 14
     - ``u_ring3.u_collar_b1h0.u_sram.u_macro``
     - ring 3, bank 1, half 0
     - 198.882
     - 3.240
     - R180 (S)
   * - 15
     - ``u_ring3.u_collar_b1h1.u_sram.u_macro``
     - ring 3, bank 1, half 1
     - 227.556
     - 3.240
     - MX (FS)
   * - 16
     - ``u_journal.u_collar_0.u_sram.u_macro``
     - journal, slots 0 to 7
     - 4.860
     - 118.800
     - MY (FN)
   * - 17
     - ``u_journal.u_collar_1.u_sram.u_macro``
     - journal, slots 8 to 15
     - 33.534
     - 118.800
     - R0 (N)

Simulation
----------

Every simulation uses the project's own model of the macro, in which a write
replaces the word, a write cycle returns the old word, ``rd_out`` is unknown
after an edge at which ``ce_in`` was low, an unknown address or write enable
with ``ce_in`` high spoils the whole array, and the array powers up unknown.
For fault tests the plusarg ``+sram_stuck=TEXT`` makes bit 0 of each word
read as 1 in each instance whose hierarchical name contains ``TEXT`` (for
example ``+sram_stuck=u_ring2.u_collar_b1h0``), and ``+sram_stuck0=TEXT``
makes bit 1 read as 0.

.. list-table::
   :header-rows: 1

   * - make target
     - what it runs
   * - ``sram-model-test``
     - directed test of the project's model: zeros written over ones read back
       as zeros, a write cycle returns the old word, unknown output after a
       disabled cycle, unknown contents at power-up and after an unknown
       address
   * - ``sram-model-test-stock``
     - the same test on the PDK's model, which must fail on zeros written over
       ones
   * - ``unit-mbist``
     - the controller with 18 collars, once clean and once each with macro 0,
       6 and 17 stuck
   * - ``bist-macros``
     - the top-level testbench's ``test=bist`` once for each of the 18
       macros, with a stuck bit in that macro alone (stuck at 1 on indices
       0, 3, 5, 6, 9, 10, 12, 15 and 17, stuck at 0 on the others), where
       each run must end with ``bist_fail`` and ``BIST_FAIL`` equal to that
       macro's bit
   * - ``bist-macros-selftest``
     - the same 18 runs on a copy of the RTL in which macros 7 and 9 report
       on each other's bit, where only those two runs may fail

The top-level run ``test=bist`` drives the procedure above through the
AXI4-Lite slave.  It checks that ``bist_done`` and ``bist_fail`` are low after
reset, runs BIST and checks ``BIST_CYCLES`` (below 6,000 and not above the
cycles seen to ``bist_done``), ``BIST_STATUS``, ``BIST_FAIL`` and the
``bist_fail`` port.  A second run checks that ENABLE is refused while BIST
runs and that CLEAR clears the refusal.  The engine is then enabled and 256
lookups behind a stream must return the map, not a march pattern.  It checks
that BIST_START is refused while the engine is enabled, while a read is
outstanding and while a poisoned slot holds deltas, and that a core reset
after a complete run clears the results.  ``test=registers`` checks the reset
values of the three BIST registers and that ``BIST_FAIL`` ignores a write.

The unit bench compares every operation that reaches the macros with a March
C- sequence built in the bench, checks that ``bist_cmp`` and ``bist_expect``
fall in the cycle after each read, and checks the fail bits, PASS and the
cycle count of a complete run and of a run restarted while it was running
under ``scan_en``.  In the block the engine refuses a start during a run, so
the restart is seen only in the unit bench.

The figures below come from runs on the RTL of run 007 (unchanged at commit
542f0df).  The release RTL adds the refusal of ENABLE written with
BIST_START, and its sign-off run (run 008) gave the same ``BIST_CYCLES`` of
5,123.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``test=bist``
     - ``FIGURE bist_cycles 5123``, ``bist_done`` seen 5,124 cycles after the B
       response of BIST_START, BENCH PASS
   * - ``test=registers``
     - BENCH PASS
   * - ``make bist-macros``
     - 18 of 18 macros report on their bit alone
   * - ``make bist-macros-selftest``
     - 2 misses, macros 7 and 9, each with the other's bit
   * - ``make unit-mbist``, no stuck macro
     - ``BIST_CYCLES`` 5,123, ``BIST_FAIL`` 0x00000, PASS 1
   * - ``make unit-mbist``, macro 0 stuck
     - ``BIST_CYCLES`` 5,123, ``BIST_FAIL`` 0x00001, PASS 0
   * - ``make unit-mbist``, macro 6 stuck
     - ``BIST_CYCLES`` 5,123, ``BIST_FAIL`` 0x00040, PASS 0
   * - ``make unit-mbist``, macro 17 stuck
     - ``BIST_CYCLES`` 5,123, ``BIST_FAIL`` 0x20000, PASS 0

The ``+test=bist`` run checks ENABLE and BIST_START in one write (``BIST_RUNNING``
and ``ENABLE_REFUSED`` set and ``ENABLED`` clear after the write, no lookup
accepted, the engine still disabled after the run).  It does not check a BIST_START during a run, CLEAR together with
a refused command, a core or configuration reset during a run, or
``scan_en`` during a run in the block.  Their outcomes above are read from
the RTL, and a BIST_START during a run was also seen refused in a directed
simulation that is not part of the testbench (``STATUS`` 0x2E).

Wide derivative
---------------

The level ``orrville_hmb_wide`` holds each ring bank in one
``fakeram_256x128`` and keeps the journal's two ``fakeram_256x64``, ten
macros in all.  The ring macros sit in ``mbist_collar_wide``, which is
``mbist_collar`` with 128-bit data and compare.  The controller drives the
same March C- sequence, with its background pattern repeated to 128 bits for
the ring collars and its low 64 bits to the journal's, so a run takes the
same 5,123 cycles.  ``BIST_FAIL`` and ``bist_fail`` are 10 bits wide and
``bist_fail[17:10]`` do not exist.  ``ID`` reads 0x484D5701 in the
derivative and 0x484D4201 in the block, and firmware and the controller's
wiring must decode the fail bits by it, because bits 8 and 9 name different
macros in the two.

Bit ``i`` reports macro ``i``.  Ring macros have index ``2*s + b`` for ring
``s`` and bank ``b``, and the macro holds whole lines (entries 0 to 3 in bits
[31:0] to [127:96]).  The journal places slot ``k`` in macro ``8 + k/8``.

.. list-table::
   :header-rows: 1

   * - bit
     - instance in the derivative
     - holds
     - same bit in the block
   * - 0
     - ``u_ring0.u_collar_b0.u_sram.u_macro``
     - ring 0, bank 0
     - ring 0, bank 0, half 0
   * - 1
     - ``u_ring0.u_collar_b1.u_sram.u_macro``
     - ring 0, bank 1
     - ring 0, bank 0, half 1
   * - 2
     - ``u_ring1.u_collar_b0.u_sram.u_macro``
     - ring 1, bank 0
     - ring 0, bank 1, half 0
   * - 3
     - ``u_ring1.u_collar_b1.u_sram.u_macro``
     - ring 1, bank 1
     - ring 0, bank 1, half 1
   * - 4
     - ``u_ring2.u_collar_b0.u_sram.u_macro``
     - ring 2, bank 0
     - ring 1, bank 0, half 0
   * - 5
     - ``u_ring2.u_collar_b1.u_sram.u_macro``
     - ring 2, bank 1
     - ring 1, bank 0, half 1
   * - 6
     - ``u_ring3.u_collar_b0.u_sram.u_macro``
     - ring 3, bank 0
     - ring 1, bank 1, half 0
   * - 7
     - ``u_ring3.u_collar_b1.u_sram.u_macro``
     - ring 3, bank 1
     - ring 1, bank 1, half 1
   * - 8
     - ``u_journal.u_collar_0.u_sram.u_macro``
     - journal slots 0 to 7
     - ring 2, bank 0, half 0
   * - 9
     - ``u_journal.u_collar_1.u_sram.u_macro``
     - journal slots 8 to 15
     - ring 2, bank 0, half 1
