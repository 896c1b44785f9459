Orrville-HMB integration notes
==============================

Orrville-HMB is placed once in the controller, between the PCIe controller's
DMA fabric, the flash translation cores and the firmware's configuration
bus.  These notes give what the chip level must provide and connect.  The
ports and registers are specified in *Orrville-HMB interface*, and the block's
sizes and budgets in *Orrville-HMB specification*.

Fixed AXI4 signals
------------------

The AXI4 master has no ports for the signals below.  The chip level ties
them to the values in the table at the fabric's slave port.

.. list-table::
   :header-rows: 1

   * - signal
     - value
     - meaning
   * - ARSIZE, AWSIZE
     - 3'b100
     - 16 bytes a beat
   * - ARBURST, AWBURST
     - 2'b01
     - INCR
   * - ARLOCK, AWLOCK
     - 1'b0
     - normal access
   * - ARCACHE, AWCACHE
     - 4'b0000
     - device, non-bufferable
   * - ARPROT, AWPROT
     - 3'b000
     - unprivileged, secure, data
   * - ARQOS, AWQOS
     - 4'b0000
     - no QoS scheme
   * - ARREGION, AWREGION
     - 4'b0000
     - one region

The AXI4-Lite slave has no AWPROT or ARPROT ports and ignores protection.
The configuration master may drive any value on them.

Resets
------

Both resets are shared with the far end of their interfaces.

.. list-table::
   :header-rows: 1

   * - reset
     - also resets
     - minimum length
   * - ``rst_n``
     - the ARESETn of the fabric's slave port, and the request logic of the
       translation cores
     - 8 ``clk`` cycles
   * - ``cfg_rst_n``
     - the ARESETn of the AXI4-Lite master
     - 4 ``cfg_clk`` cycles

A reset must be synchronous to its clock at the pin.  The fabric must drop
every read and write that it owes the block when ``rst_n`` is asserted,
because the block forgets its IDs and would misroute a late R or B beat.  A
handshake at the edge where a reset is first sampled low is void on both
sides.

Drain before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset discards the deltas that have not yet been written to host
memory.  Before it, firmware drains the journal:

1. Set ``CONFIG.DRAIN``.  Updates are held back and lookups go on.
2. Poll ``STATUS`` until ``JOURNAL_EMPTY`` is set.  If it stays clear, read
   ``POISON``.  A poisoned slot keeps its deltas until it is released through
   ``RELEASE``, which discards them, and firmware must then restore that map
   page by other means.
3. Write ``CTRL.DISABLE`` and poll until ``ENABLED`` is clear and ``IDLE`` is
   set.
4. Assert ``rst_n`` for at least 8 ``clk`` cycles, with the fabric port and
   the translation cores.
5. Clear ``CONFIG.DRAIN`` and write ``CTRL.ENABLE``.  The configuration
   registers are kept through a core reset.

Clocks
------

The block comes in two speed grades with the same outline, pins, pin order,
ports, macro places and modes, so the controller's floorplan takes either.
Release 1.3 is the 1.1 GHz grade, and its pins are those of release 1.2
(doc/pins.rst is unchanged).

.. list-table::
   :header-rows: 1

   * - clock
     - 1.0 GHz grade (releases 1.0 to 1.2)
     - 1.1 GHz grade (release 1.3)
   * - ``clk``, functional and BIST modes
     - 1,000 ps
     - 909 ps
   * - ``cfg_clk``, divided by two
     - 2,000 ps
     - 1,818 ps
   * - both pins in scan shift
     - 10 ns
     - 10 ns

``cfg_clk`` is divided by two from the
same source outside the block, and its rising edges must be aligned with
rising edges of ``clk`` at the pins, with at most 20 ps of skew between the
two pins at every corner.  The block times the paths between the two clocks
with that allowance.  It has no synchronizer between them, so a divider that
cannot hold the skew must not be used.

In scan shift both pins carry the 100 MHz shift clock with the same waveform,
and the same 20 ps allowance applies.

The constraints limit the slew at every pin of both clock trees to 50 ps at
SS in every mode (*Orrville-HMB specification*, Clock slew), and the two
clock pins are part of the trees.  The chip's clock must therefore reach
``clk`` and ``cfg_clk`` with edges of at most 50 ps at SS.  Behind the
driving cell of the SDC the block reads 18.3 ps at ``clk`` (run 013).

From release 1.1 the block gates its clocks inside: one integrated clock
gate in front of each macro and 126 in front of register banks, 8,539 of the
11,778 flops (*Orrville-HMB specification*, Clock gating).  The gates are
invisible at the ports.  Every gate passes the clock while ``scan_en`` is
high, so scan shifts and captures as in release 1.0.  The trees balance the
gated registers against the others: at SS the gated ``clk`` registers arrive
3.6 ps after the ungated ones on average, and the macros 5.8 ps before the
registers (run 013).  The timing models carry the insertion delay of the
gated layout.  While ``scan_en`` is high every gate is open, and the
``shift`` models time every register behind a gate with its chain's scan
inputs and outputs.  ``make handoff-check`` holds the clock tree paths of each
``shift`` model to those of the ``func`` model, and ``make handoff-timing``
fails on any register without a rising clock edge in the netlist's session.

Port budgets
------------

Each port leaves the top level a fixed time outside the block, the same for
inputs and outputs and the same at both grades, since it comes from where the
partner sits.  The delays count from the mean clock
arrival at the block's registers (its insertion delay, given in the timing
models), and the minimum delay outside is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, functional modes
     - outside the block, shift
   * - ``m_axi_*``
     - ``clk``
     - 500 ps
     - 5,000 ps
   * - ``lkup_*``, ``upd_*``
     - ``clk``
     - 400 ps
     - 5,000 ps
   * - ``rst_n``, ``bist_*``, ``scan_*``
     - ``clk``
     - 500 ps
     - 5,000 ps
   * - ``s_axil_*``, ``cfg_rst_n``
     - ``cfg_clk``
     - 900 ps
     - 5,000 ps

The inputs are driven by a BUFx4 in the constraints, and the outputs carry
5 fF, 10 fF on the AXI4 master toward the PCIe controller.

Pins and routing over the block
-------------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - AXI4 master (``m_axi_*``), toward the PCIe controller
   * - west
     - lookup and update ports, ``clk``, ``rst_n``, toward the translation
       cores
   * - south
     - AXI4-Lite slave, ``cfg_clk``, ``cfg_rst_n``, ``scan_*``, ``bist_*``

The pin order is the one in the LEF abstract, and *Orrville-HMB pins* lists
every pin with its edge, layer and position (doc/pins.rst, generated from the
abstract by ``make pin-table``).  The north edge carries 456 of the 789
signal pins, the west edge 153 and the south edge 180.

The block routes its signals on M1 to M7 and leaves every third M7 track to
the top level, which runs the NAND channel buses over the block.  The LEF
abstract leaves those tracks free of obstruction.  The top level may use no
other M7 track over the block.  M8 and M9 carry the power mesh of the block.

Power
-----

The supply pins are the M9 straps of the mesh, and the top level
connects its grid to them.  At 1.1 GHz the block draws 22.5 mW at TT on the
workload run of its sign-off (run 013), 9.1 mW of it in the 18 macros,
against 20.6 mW at 1.0 GHz in releases 1.1 and 1.2 (run 009) and 75.9 mW in
release 1.0, which had no clock gates (see *Orrville-HMB specification*,
Power).  The static IR drop is 0.46% on VDD.

The block holds its static IR drop to 3% of the supply on each rail, measured
from its M9 pins.  The drop of the chip's grid down to those pins adds to it,
so the 3% is shared between the levels.  The top level must budget its own
share so that the sum stays within the chip's limit.

Spare cells
-----------

From release 1.4 the block holds 44 groups of spare cells in its base
layers, so that a later fix to its logic can be made in the metal layers
alone (*Orrville-HMB specification*, Spare cells).  There are 26 groups over
the standard-cell rows on a grid of about 25 um, 9 on the centre line of the
gap between the macro rows and one in each of the nine pair channels, with
746 cells in all, 79 of them scan flops.  *Orrville-HMB spare cell map*
(doc/spares.rst, generated from the routed layout) gives each group's place,
clocks and cells, and doc/spares.png shows the groups over the floorplan.
Every spare instance is named ``spare_<group>_<cell>``.

A metal-only change alters signal wires and vias from V1 to M7 and nothing
else.  The outline, the pins and their order, the supply pins, the reserved
M7 tracks and the abstract therefore stay as they are, and the block drops
into the same place in the chip floorplan.  The netlist, the SPEF files, the
timing models and the GDS do change with such a fix and are delivered again.

Release 1.5 (ECO 2)
-------------------

Release 1.5 adds ``CONFIG.NO_PREFETCH`` (bit 1 of ``CONFIG``), which stops
prefetch while the engine stays enabled (*Orrville-HMB interface*, Streams
and prefetch).  Firmware that does not write the bit sees release 1.4, apart
from bit 1 of a ``CONFIG`` read, which returns what was written.  The
change is made in the metal layers of release 1.4 with ten of its spare
cells (eco/taken_spares.txt lists them), so the base masks of release 1.4
served both releases.  From release 1.8 the ECO level is a layout of its own.

A layer-by-layer comparison of the GDS of the two releases (``make
eco-masks``, run 014) finds these drawing layers changed: V1 (21/0), M2
(20/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5
(55/0), M6 (60/0), V6 (65/0) and M7 (70/0).  Every other layer, M1 (19/0)
and the pin and text layers included, is the same in both files, so the
masks from well to M1 and from V7 to M9 are reused.  The abstract, the pins
and their order are unchanged (doc/pins.rst is generated again from the new
abstract and compares equal), and the netlist, the SPEF files, the timing
models and the GDS are delivered again from run 014.

Release 1.6 (compact derivative)
--------------------------------

Release 1.6 is the function of release 1.5 in a smaller die, for a chip
floorplan that wants the block smaller.  Its top module, ports, clocks, port
budgets, registers, scan and BIST are those of release 1.5, and firmware
sees no difference.  The outline, the pin positions and the spare places are
its own, so it takes a place of its own in the chip floorplan.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.5
     - release 1.6
   * - die
     - 249.156 x 166.050 um, 41,372 um2
     - 233.172 x 155.520 um, 36,262.9 um2
   * - north pins (M5)
     - x 5.100 to 244.044 um
     - x 5.100 to 228.060 um
   * - west pins (M4)
     - y 3.612 to 118.284 um
     - y 3.612 to 107.772 um
   * - south pins (M5)
     - x 5.004 to 60.204 um
     - x 4.956 to 52.908 um
   * - supply pins (M9 straps, 21.504 um pitch)
     - 11 VDD, 11 VSS
     - 10 VDD, 11 VSS
   * - reserved M7 tracks for the top level
     - 1,297
     - 1,214
   * - spare groups
     - 44 (746 cells, 79 flops)
     - 40 (670 cells, 71 flops)

Every pin keeps its edge, layer and order, so the wiring at each edge keeps
its topology and only stretches.  *Orrville-HMB pins of the compact
derivative* (doc/pins_compact.rst, generated from its abstract by ``make
compact-pin-table``) lists each pin's position.  Routing over the block
follows the block's rules: every third M7 track from the die origin is left to
the top level and free in the abstract, no other M7 track over the block may
be used, and M8 and M9 carry the block's power mesh.  The spare groups,
named as in the block, are listed in *Orrville-HMB spare cell map of the
compact derivative* (doc/spares_compact.rst), and doc/compact_spares.png shows
them over the floorplan.

Release 1.7 (wide derivative)
-----------------------------

Release 1.7 is the function of release 1.5 with each ring bank in one
``fakeram_256x128``, for a chip that takes its SRAMs from that memory set.
It has the block's outline, margins and pin places, so the chip floorplan
takes it in place of the block.  The top module, clocks, port budgets,
registers, scan and the 1.1 GHz grade are those of release 1.5.  Three
things differ at the boundary:

- ``bist_fail`` is 10 bits wide.  The places of ``bist_fail[17:10]`` are
  empty, and a controller wired for the block must leave those nets
  unconnected or tie them off on its side.
- ``bist_fail[8]`` and ``bist_fail[9]`` report the journal macros, where
  the block's report ring 2, and bits 0 to 7 report one ring bank each (macro
  ``2s + b``).  The wiring of the BIST result and firmware must decode the
  bits by ``ID``, which reads 0x484D5701 in the derivative and 0x484D4201 in
  the block (*Orrville-HMB BIST*, Wide derivative).
- ``BIST_FAIL`` reads 10 bits, and bits 31:10 read 0.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.5
     - release 1.7
   * - die
     - 249.156 x 166.050 um, 41,372 um2
     - the same
   * - pins
     - 789 (456 north, 153 west, 180 south)
     - 781, the block's places less ``bist_fail[17:10]`` on the south edge
   * - macros
     - 18 ``fakeram_256x64``
     - 8 ``fakeram_256x128``, 2 ``fakeram_256x64``
   * - supply pins (M9 straps, 21.504 um pitch)
     - 11 VDD, 11 VSS
     - 11 VDD, 11 VSS
   * - reserved M7 tracks for the top level
     - 1,297
     - 1,297 of 3,893, as in the block
   * - spare groups
     - 44 (746 cells, 79 flops)
     - 43 (727 cells, 77 flops), two in each ring channel
   * - workload power at TT
     - 22.49 mW
     - 19.00 mW

Routing over the block follows the block's rules: every third M7 track from
the die origin is left to the top level and free in the abstract, no other
M7 track over the block may be used, and M8 and M9 carry the block's power
mesh.  The pins are listed in *Orrville-HMB pins of the wide derivative*
(doc/pins_wide.rst, generated from its abstract by ``make wide-pin-table``),
and the spare groups in *Orrville-HMB spare cell map of the wide derivative*
(doc/spares_wide.rst), named as in the block with ``cr<s>s`` and ``cr<s>n``
for the two groups of ring channel ``s``.

Release 1.8
-----------

Release 1.8 changes the page table and the stream table of every level.
Firmware sees ``JOURNAL_EMPTY`` low from the acceptance of an update until
its write has been answered, a RELEASE that frees its poisoned slot within
four cycles whatever the slot's writes and updates are doing, and the stream
detector claiming each confirmed stream (*Orrville-HMB interface*, Registers,
Ordering, and Streams and prefetch).  The steps of the drain before a core reset
stay as they are, and they hold for an update accepted just before ``DRAIN``
is set.  Ports, registers, pins, pin order, outlines, macro places, clocks and
port budgets of the four levels are those of releases 1.4 to 1.7.  Every
level is laid out again, so every mask of every level changes, and the ECO
level has masks of its own.

Hand-off views
--------------

``make handoff`` writes the views below into build/handoff/ from the final
layout, and ``make signoff`` builds them after the sign-off run and checks
them.  ``make eco-handoff`` writes those of the ECO level into
build/handoff-eco2/ from its layout, ``make compact-handoff`` those of the
compact level into build/handoff-compact/ from the compact layout, and ``make
wide-handoff`` those of the wide level into build/handoff-wide/ from the wide
layout.  The views of the four levels of release 1.8 come from its release
run (run 018), where each hand-off check reported 0 failures, and run 019
rebuilt them equal file for file but the GDS, with the checks passing.  Those of
releases 1.4 to 1.7 came from run 017, those of release 1.6 from its release
run (run 015), those of
release 1.5 from run 014, of release 1.4 from run 013, of release 1.3 from run
012, of release 1.2 from run 010, of release 1.1 from run 009 and of release
1.0 from run 008.  The pins, their order and the outline are the same in the
first six, and the views of the two grades differ in their timing only.
Release 1.6 keeps the pin order in its own outline, and release 1.7 keeps the
pin places with those of ``bist_fail[17:10]`` empty and its ten macros in the
GDS.  The netlists from release 1.4 on hold the spare cells.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is made
   * - ``orrville_hmb.gds``
     - layout with the 18 macros merged
     - copy of the final GDS of the flow
   * - ``orrville_hmb.lef``
     - abstract with the pin order, the M9 supply pins and the reserved M7
       tracks free of obstruction
     - ``write_abstract_lef`` on the final layout, shapes kept as drawn, after
       the routing obstructions on the reserved tracks are removed
   * - ``orrville_hmb.v``
     - scan-inserted netlist with the 26 chains and the scan ports, without
       tap, filler and decap cells and without supply pins
     - ``write_verilog`` on the final layout
   * - ``orrville_hmb_<corner>.spef``
     - parasitics for ``ss``, ``tt`` and ``ff``
     - ``extract_parasitics`` with the kit's extraction rules, one session a
       corner
   * - ``orrville_hmb_<mode>_<corner>.lib``
     - timing models of ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``
     - ``write_timing_model`` on the layout with the corner's SPEF, from the
       mode's constraints without ``set_driving_cell``, one session a model
   * - ``orrville_hmb_<mode>.sdc``
     - constraints for ``func``, ``mbist`` and ``shift``
     - the mode's constraints read on the final layout with propagated clocks,
       then ``write_sdc``

The kit's extraction rules hold one RC set, so the three SPEF files carry the
same wiring with the same resistance and capacitance, and differ only in
rounding.  The corners differ in their cells alone.  The port delays in the
SDC files are taken from a register clock pin near the mean clock arrival
(``-reference_pin``), so the files read without the sign-off scripts.  The
timing models leave out the driving cell, which ``write_timing_model`` would
otherwise count into every arc, and the SDC files keep it.  Each timing model
is written in a session of its own, because with several corners loaded the
fast model would take the slow corner's delays and hide hold misses at the
top.  Each model begins with a comment that its paths through the macro rest
on the macro's typical-only view with a 10% derate, and that no arc of the
model passes through a macro, since every port of the block is registered.
In ``func`` ``scan_en`` is held at 0, so the scan inputs have no check.  From
release 1.4 ``shift`` leaves ``scan_en`` free with the 5 ns shift budget, so the
``shift`` models carry checks on ``scan_en`` and time the capture cycle at
100 MHz as well as shifting.  Release 1.3 held it at 1 in ``shift``.

Ports that hold a constant or drive no logic have no arc in the timing models.
These are the outputs ``m_axi_awid``, ``m_axi_awlen``, ``m_axi_wlast``,
``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, which are tied, and the inputs
``m_axi_bresp[0]``, ``m_axi_rresp[0]``, ``s_axil_araddr[1:0]`` and
``s_axil_awaddr[1:0]``, which are not read.

.. list-table::
   :header-rows: 1

   * - make target
     - passes when
   * - ``handoff-check``
     - the abstract reads with the technology LEF, has a pin on its floorplan
       edge for every port of the netlist and its supply pins on M9, and
       leaves the reserved M7 tracks free; each timing model reads without a
       warning, has every port with its direction, a setup and a hold check
       on every timed input and an arc from a clock to every timed output,
       and the clock insertion falls from ``ss`` to ``tt`` to ``ff``; each
       ``shift`` model has the clock tree paths of the ``func`` model; the
       netlist links against the kit's cells and the macro; each SPEF
       annotates every driver that has a load; each SDC file reads on the
       netlist without a warning
   * - ``handoff-timing``
     - on every port, the ``func`` and ``shift`` models at ``ss`` and ``ff``
       and the netlist with that corner's SPEF, timed under the same
       constraints, agree within 5 ps where the model is optimistic and 5% of
       the period where it is pessimistic, and the netlist's session finds
       every register clocked
   * - ``handoff-layout``
     - the abstract's outline equals the routed DEF's die, every signal pin
       of the abstract has the DEF pin's direction, layer and shape, and the
       GDS cell lies within the outline
   * - ``pin-table-check``
     - doc/pins.rst equals the table generated from the abstract

Each has a self-test that damages one view and must fail on it
(``handoff-check-selftest``, ``handoff-timing-selftest``,
``handoff-layout-selftest``, ``pin-table-selftest``).  On the views of
release 1.4 the ``func`` model reads 18.8 to 39.8 ps pessimistic on the input
paths and within 1.0 ps on the output paths at SS (run 013).  The models are
timed against the netlist in the place-and-route tool's timer, with the kit's
libraries as shipped.

Scan
----

The block has 26 scan chains, ``scan_in[25:0]`` to ``scan_out[25:0]``, each of
at most 500 flops, shifted at 100 MHz while ``scan_en`` is high.  From release
1.4 the chains also hold the 79 spare flops, which hold 0 after a capture.
While ``scan_en`` is high the macros are not enabled, so they are not covered
by scan and are tested by BIST.  ``scan_en`` must be low in functional use and
while BIST runs.  The chains are stitched by location in the layout, so their
order is read from the hand-off netlist.

BIST
----

BIST is run from the configuration bus, with the engine disabled:

1. Drain and disable the engine (steps 1 to 3 of Drain before a core reset),
   or start from a core reset.
2. Write ``CTRL.BIST_START``.
3. Read ``STATUS``.  If ``BIST_REFUSED`` is set the engine was not idle.
   Write ``CTRL.CLEAR`` and start again once it is idle.
4. Poll ``BIST_STATUS`` until ``DONE`` is set, or wait for ``bist_done``.  A
   run takes under 6,000 ``clk`` cycles.
5. Read ``BIST_STATUS.PASS``, ``BIST_FAIL`` (one bit a macro) and
   ``BIST_CYCLES``.
6. Write ``CTRL.ENABLE`` to resume.  BIST leaves every chunk and journal slot
   empty.

``bist_done`` and ``bist_fail`` stay valid until the next BIST start or core
reset, so a tester can read them at the pins.  The macro index of each
``bist_fail`` bit is given in *Orrville-HMB interface*, BIST.
