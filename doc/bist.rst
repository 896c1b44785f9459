Memory BIST
===========

Each of the 18 ``fakeram_256x64`` macros sits in a collar (``mbist_collar``)
that places a multiplexer in front of the macro and compares its read data.
One controller (``mbist_ctrl``, instance ``u_mbist``) drives every collar over
shared wires, so all macros run the same operation in the same cycle.  The
controller runs on ``clk`` and is reset by the core reset.  Macro indices are
listed in Orrville-HMB interface, section BIST.

Registers and ports
-------------------

Firmware starts a run with ``CTRL.BIST_START`` and reads the result from the
core-domain registers below.  Offsets are those of the AXI4-Lite slave.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - meaning
   * - 0x004
     - ``CTRL``
     - [2] BIST_START
     - starts a run when written as 1
   * - 0x004
     - ``CTRL``
     - [3] CLEAR
     - clears ``STATUS.BIST_REFUSED`` (and ``ENABLE_REFUSED``)
   * - 0x00C
     - ``STATUS``
     - [3] BIST_RUNNING
     - a run is in progress
   * - 0x00C
     - ``STATUS``
     - [5] BIST_REFUSED
     - a BIST_START arrived while the engine was not ready for it
   * - 0x040
     - ``BIST_STATUS``
     - [0] RUNNING, [1] DONE, [2] PASS
     - state and result of the last run
   * - 0x044
     - ``BIST_FAIL``
     - [17:0]
     - one bit a macro, set when any read of that macro differed
   * - 0x048
     - ``BIST_CYCLES``
     - [15:0]
     - ``clk`` cycles from the start edge to the done edge of the last run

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

BIST_START reaches the controller as a one-cycle pulse in the ``clk`` domain.
The controller takes it only when the engine reports that it is disabled, idle
and its journal is empty.  Otherwise the engine sets ``BIST_REFUSED`` and the
controller ignores the pulse.  A start taken during a run abandons that run
and begins a new one.  While a run is in progress the engine refuses ENABLE.

DONE stays high from the end of a run until the next start is taken or the
core is reset.  PASS is high with DONE when no fail bit is set.  A start
clears DONE, PASS, the cycle count and every collar's fail bit.  A core reset
clears the same state and stops a run.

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
gap between elements or passes.  After a run the macros hold the checkerboard
background, and the engine treats every chunk and journal slot as empty.

Timing of one operation
-----------------------

The controller's march state selects an operation in cycle ``n``.  The
operation is registered onto the shared collar inputs at edge ``n+1``
(``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_wdata``) and the macro
samples it at edge ``n+2``.  For a read, ``bist_cmp`` and ``bist_expect`` are
registered at the same edge ``n+2``, so they are valid in the cycle in which
``rd_out`` carries the word, and the collar's fail register takes the compare
at edge ``n+3``.

The start pulse is taken at edge ``s`` and the first operation is selected in
the cycle after it.  The last of the 5,120 operations is selected in the cycle
that ends at edge ``s+5120``, and its compare is in the fail registers after
edge ``s+5122``.  DONE, PASS and the final count are registered at edge
``s+5123``, so ``BIST_CYCLES`` reads 5,123 after every complete run.  The
specification's limit is 6,000 cycles.

The collar select ``bist_sel`` is high from edge ``s`` to edge ``s+5123``.  It
leaves the controller through the buffer ``u_mbist/u_sel_buf``, whose output
the constraints hold at 0 in the functional mode and at 1 in the BIST mode.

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
``bist_clear`` (pulsed at every start) or the core reset.  In four-state
simulation an unknown read word makes the fail bit unknown, so it never counts
as a pass.

Simulation
----------

Every simulation uses the project's own model of the macro, in which a write
replaces the word, a write cycle returns the old word, ``rd_out`` is unknown
after an edge at which ``ce_in`` was low, an unknown address or write enable
with ``ce_in`` high spoils the whole array, and the array powers up unknown.
For fault tests the plusarg ``+sram_stuck=TEXT`` makes bit 0 of every word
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
       0, 3, 5, 6, 9, 10, 12, 15 and 17, stuck at 0 on the others); each run
       must end with ``bist_fail`` and ``BIST_FAIL`` equal to that macro's bit
   * - ``bist-macros-selftest``
     - the same 18 runs on a copy of the RTL in which macros 7 and 9 report
       on each other's bit; exactly those two runs must fail

The unit bench compares every operation that reaches the macros with a March C-
sequence built in the bench, checks that ``bist_cmp`` and ``bist_expect`` fall
in the cycle after each read, and checks the fail bits, PASS and the cycle
count of a complete run and of a run restarted while it was running under
``scan_en``.  ``make unit-mbist`` gave these results:

.. list-table::
   :header-rows: 1

   * - stuck macro
     - ``BIST_CYCLES``
     - ``BIST_FAIL``
     - PASS
   * - none
     - 5,123
     - 0x00000
     - 1
   * - 0
     - 5,123
     - 0x00001
     - 0
   * - 6
     - 5,123
     - 0x00040
     - 0
   * - 17
     - 5,123
     - 0x20000
     - 0

These runs cover the controller and collars alone.  The run through the
register interface and the engine's start conditions is left to the
block-level testbench.
