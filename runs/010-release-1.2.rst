010: release 1.2, ECO 1
=======================

Release 1.2 makes the configuration slave answer SLVERR to a read of an
unmapped offset and to a write to an unmapped offset or a read-only register.
The design is past RTL freeze, so the change is an ECO on the routed database
of release 1.1 (run 009), signed off as a level of its own,
``orrville_hmb_eco1``.  The RTL and testbench changes are the patches
``eco/rtl.patch`` and ``eco/bench.patch``, which make applies to copies in
``build/eco1/src``.  The frozen level is rebuilt from the unchanged sources
and gives the routed DEF of run 009 byte for byte (sha1 00aeea6b).

The release run is ``make signoff`` at commit 99ec23b in a fresh
clone beside the project with an empty build folder (see Release run below).
Before it, a whole sign-off of the ECO level with ``--record`` at commit
33f39d7 gave SIGNOFF PASS with 29 checks and wrote the level's rows of
runs/signoff.csv.

ECO stage
---------

``make eco-flow`` runs ``flow/scripts/eco1_edit.tcl`` on ``6_final.odb`` of
the frozen build, then the flow's final report and GDS as the variant
``eco1``.  It takes about a minute on 8 threads, and three runs gave the
same DEF.

``scripts/eco_cone.py`` takes the fan-in cones of ``u_cfg.write_error_q``
and ``u_cfg.read_error_q`` from the synthesized netlist of the patched RTL
(58,900 cells).  The cones hold 47 cells, 45 gates and the two flops, and
start at 26 nets of the frozen database: 15 register outputs and 11 inputs
(``s_axil_araddr[11:2]`` and ``s_axil_arvalid``).  The stage found that
``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` were driven straight from the tie
cells ``orrville_hmb_16`` and ``orrville_hmb_18``, with no output buffer,
while the other 38 slave outputs have a ``BUFx2``.  It gives each of the two
pins a new ``BUFx2`` and removes the two tie cells.

.. code-block:: text

   cone: 2 registers, 45 gates, 26 start nets
   tie cells removed: orrville_hmb_16, orrville_hmb_18
   fillers removed: 215
   u_cfg.write_error_q$_SDFFE_PP0P_ joins clknet_leaf_1_cfg_clk (cfg_clk, 11 buffers deep), driver 11.5 um away
   u_cfg.read_error_q$_SDFFE_PP0P_ joins clknet_leaf_1_cfg_clk (cfg_clk, 11 buffers deep), driver 8.5 um away
   u_cfg.write_error_q$_SDFFE_PP0P_ joins scan chain 25 between u_cfg.aw_index_q\[5\]$_DFFE_PP_ and u_cfg.w_data_q\[7\]$_DFFE_PP_, 0.3 um more wire
   u_cfg.read_error_q$_SDFFE_PP0P_ joins scan chain 25 between u_cfg.aw_index_q\[8\]$_DFFE_PP_ and u_cfg.aw_full_q$_SDFFE_PP0P_, 12.9 um more wire
   hold buffers: 0
   nets routed again: 77
   cells added: 49 (2 registers, 45 cone gates, 2 output buffers, 0 hold buffers), removed: 2

The new cells are placed in free sites near the configuration slave with
every start cell locked, and only the 77 nets of the new cells are routed
again.  Both flops are scan flops (``SDFHx1``) in the ``cfg_clk`` chain 25,
which grows from 213 to 215 flops, and both join the ungated leaf net
``clknet_leaf_1_cfg_clk`` that clocks ``u_cfg.aw_full_q``, ``u_cfg.bvalid_q``
and part of ``u_cfg.aw_index_q``.  No new path was under the flow's hold
margin of 15 ps at FF, so no delay cell was added.  The new paths, timed in
the stage's own report on the extracted ECO layout:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at FF
   * - ``u_cfg.read_error_q`` D (from ``s_axil_araddr``)
     - +689.0 ps
     - +17.1 ps
   * - ``u_cfg.write_error_q`` D (from ``u_cfg.aw_index_q``)
     - +1,621.7 ps
     - +44.9 ps
   * - scan inputs of the two flops and of their chain successors
     - +1,840.7 ps or more
     - +20.3 ps or more
   * - ``s_axil_bresp[1]``
     - +896.0 ps
     - +56.8 ps
   * - ``s_axil_rresp[1]``
     - +911.9 ps
     - +49.4 ps

The read path keeps 689 ps of the 1,070 ps that the specification leaves
for it (ECO 1, Targets).

Frozen check
------------

The ECO level's ``[frozen]`` table starts from the routed DEF of run 009 and
keeps ports, pins, pin order, outline, placement and the clock tree.  Its
exceptions are the two new flops and the two tie cells, with a reason that
names the joined leaf net.  A first trial that listed the net as well failed
the check, because the check reports the join under the flops' names and an
exception that matches nothing is an error.  The check's figures and the
ECO's goals:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - result
   * - ``cells_added``
     - at most 94 (twice the 47 cone cells)
     - 49
   * - ``cells_removed``
     - at most 2 (the tie cells)
     - 2
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 77 (the nets of the new cells)
     - 77

Before and after
----------------

Figures of the sign-off command, from run 009 for release 1.1 and from the
release run for the ECO level.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run 009)
     - 1.2 (ECO 1)
   * - cells, routed layout (fill and taps aside)
     - 79,849
     - 79,896
   * - registers
     - 11,778
     - 11,780
   * - cell area
     - 10,782.3 um2
     - 10,786.7 um2
   * - utilization, routed
     - 61.72%
     - 61.74%
   * - setup slack, SS, ``func`` and ``mbist``
     - +50.1 ps
     - +50.1 ps
   * - setup slack, FF, ``func`` and ``mbist``
     - +247.8 ps
     - +247.8 ps
   * - setup slack, SS and FF, ``shift``
     - +4,282.2 ps, +4,609.8 ps
     - +4,277.6 ps, +4,607.2 ps
   * - hold slack, SS and FF, every mode
     - +12.1 ps, +13.4 ps
     - +12.1 ps, +13.4 ps
   * - workload power, TT
     - 20.637 mW
     - 20.640 mW
   * - clock tree power
     - 3.271 mW
     - 3.272 mW
   * - static IR drop, VDD
     - 0.82% (5.77 mV)
     - 0.82% (5.77 mV)
   * - ``cfg_clk`` mean register arrival, SS and FF
     - 292.8 ps, 172.5 ps
     - 293.1 ps, 172.7 ps
   * - register skew, SS
     - 32.6 ps
     - 32.6 ps
   * - worst register clock pin slew, TT
     - 27.4 ps
     - 27.4 ps
   * - wire length
     - 683,334 um
     - 683,790 um
   * - timed endpoints
     - 74,991
     - 75,009
   * - coverage, lines and branches
     - 98.8%, 95.6%
     - 98.8%, 95.7%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20

The worst paths of the design are those of release 1.1.  In ``shift`` the
worst setup path runs from ``s_axil_araddr[9]`` to ``u_cfg.rdata_q[9]`` in
both, and it lost 4.6 ps because the address input nets now also feed the
new decode.

Joined leaf net
---------------

``make clock-report`` on the frozen layout and ``make eco-clock-report`` on
the ECO layout measure the joined net and its neighbour (the same figures in
every mode):

.. list-table::
   :header-rows: 1

   * - net, corner
     - sinks
     - worst sink slew
     - arrival, min to max
     - skew
   * - ``clknet_leaf_1_cfg_clk``, SS, 1.1
     - 10
     - 16.9 ps
     - 294.3 to 294.7 ps
     - 0.4 ps
   * - ``clknet_leaf_1_cfg_clk``, SS, ECO
     - 12
     - 22.8 ps
     - 296.9 to 297.9 ps
     - 1.0 ps
   * - ``clknet_leaf_1_cfg_clk``, FF, 1.1
     - 10
     - 9.5 ps
     - 172.4 to 172.9 ps
     - 0.4 ps
   * - ``clknet_leaf_1_cfg_clk``, FF, ECO
     - 12
     - 13.0 ps
     - 173.7 to 174.8 ps
     - 1.1 ps
   * - ``clknet_leaf_2_cfg_clk``, SS, 1.1 and ECO
     - 9
     - 18.5 and 18.6 ps
     - 293.6 to 293.7, 293.7 to 293.8 ps
     - 0.1 ps
   * - ``clknet_leaf_2_cfg_clk``, FF, 1.1 and ECO
     - 9
     - 11.3 ps
     - 172.7 to 172.8 ps
     - 0.1 ps

The two new clock pins slow the leaf by 2.6 ps at SS and 1.3 ps at FF and
raise its worst slew to 22.8 ps, within the 50 ps limit.  The ``cfg_clk``
registers stay within 4.6 ps of each other at SS.

Shift timing through the clock gates
------------------------------------

In release 1.1 the project's clock report saw no clock edge through a clock
gate in ``shift``, where ``scan_en`` is held at 1: 8,539 of the 11,778
registers had no rising edge (3,210 of the 11,565 ``clk`` registers and 29
of the 213 ``cfg_clk`` registers clocked).  The cause is in the kit's ICG
cells and OpenSTA.  Each ``ICGx*`` cell has three arcs from CLK to GCLK: two
falling arcs with the conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA *
!SE)``, and an unconditional arc, the only one with a rising table.  With
``SE`` at the constant 1 the first condition is true, and OpenSTA then
disables the unconditional arc as a default arc, so no rising edge reaches
GCLK.  The cell's state table (``IQ`` set while CLK is low and SE is high,
``GCLK = CLK & IQ``) passes the clock.  The place-and-route tool's timer,
which writes the hand-off views, keeps the default arc, so the ``shift``
models of release 1.1 did time those registers, and run 009's statement that
they did not was wrong.

The fix is in the analysis setup of the clock report and the view scripts
(``flow/scripts/handoff_liberty.tcl``): the kit's sequential library is read
from a run-time copy in which that falling arc loses its condition.  In the
ten LVT gates both falling arcs have the same tables, so no delay changes,
and the script fails unless exactly one arc a gate is changed.  The
constraints and the flow are unchanged.  With the copy, the clock report on
the 1.1 layout finds 0 unclocked registers in ``shift``, and its ``func``
and ``mbist`` sections are unchanged.  OpenSTA's ``shift`` slack on the 1.1
layout, before and after:

.. list-table::
   :header-rows: 1

   * - corner
     - setup ``clk``
     - setup ``cfg_clk``
     - hold ``clk``
     - hold ``cfg_clk``
   * - SS
     - 4,462.3 to 4,458.0 ps
     - 4,596.3 to 4,269.3 ps
     - 36.1 to 13.7 ps
     - 40.6 to 35.4 ps
   * - FF
     - 4,702.3 to 4,699.6 ps
     - 4,766.2 to 4,604.4 ps
     - 13.9 to 13.0 ps
     - 15.1 to 14.1 ps

The clock report now fails on any register without a rising clock edge, and
its self-test runs ``shift`` with the library as shipped and must fail
(8,539 of 11,778).  ``make handoff-check`` holds each ``shift`` model's clock
tree paths to the ``func`` model's, and ``make handoff-timing`` times the
``shift`` models against the netlist too and fails on an unclocked register.
A ``shift`` model written by OpenSTA with the library as shipped fails both
(clock tree 298.97 ps against 305.47 ps, and the checks and arcs of 15 scan
inputs and 17 scan outputs missing).  The views written with the copy are
byte-identical to those of run 009.  The 18 macro clock pins stay unclocked
in ``shift`` in OpenSTA, since their gates' enables are held at 0 and the
macros are not enabled in ``shift``; no port arc passes through a macro.

DRC windows
-----------

The deck reads 85 of the die's 425 windows of 10 um a draw, and ``--seed``
draws others.  On the ECO layout (the same DEF as the release run) the
default draw and the seeds below ran, each in a folder of its own, with
``scripts/drc_windows.py`` naming the windows read:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not read before
     - markers beyond the stock classes
     - stock markers
   * - default (release run)
     - 85
     - 85
     - 0
     - 43,891
   * - seed 2
     - 85
     - 57
     - 0
     - 45,680
   * - seed 3
     - 85
     - 29
     - 0
     - 43,558
   * - seed 4
     - 85
     - 31
     - 0
     - 43,168
   * - seed 5
     - 85
     - 13
     - 0
     - 43,072
   * - seed 6
     - 85
     - 13
     - 0
     - 42,428
   * - seed 7
     - 85
     - 14
     - 0
     - 44,366
   * - seed 8
     - 85
     - 5
     - 0
     - 44,709
   * - seed 9
     - 85
     - 4
     - 0
     - 44,642
   * - seed 10
     - 85
     - 3
     - 0
     - 46,269
   * - seed 11
     - 85
     - 6
     - 0
     - 42,686
   * - seed 12
     - 85
     - 5
     - 0
     - 45,306
   * - seed 13
     - 85
     - 4
     - 0
     - 43,408
   * - seed 14
     - 85
     - 4
     - 0
     - 41,887

The 14 draws read 273 distinct windows, 64% of the die, and found no
marker beyond the classes that stock blocks break too.  The default draw
reads the same 85 windows on the ECO layout as on the layout of release 1.1,
and each seed draws the same windows on both.  The seeds ran on the ECO
layout of the project's working build (2 to 6 before the release run, 7 to 9
beside it and 10 to 14 after it), which has the release run's DEF and a GDS
with the same cells and shapes (KLayout's layout comparison).

``scripts/eco_windows.py`` lists the windows that the ECO touches (a
component added, removed or moved, or a point of a net whose routing
changed): 15 windows in the south-west corner, columns 0 to 3 and rows 0 to
4.  Twelve of them were read, and three were read by no draw: 0,0, 1,0 and 1,1,
at the die's south-west corner.  The read windows hold 21 of the 49 new
cells (12 in 2,2), and the unread ones the other 28 (20 in 1,0, next to the
two response pins) with most of the new fill.  So the ECO's windows are not
all among those read, and ``python3 scripts/eco_windows.py`` with the 14
folders fails and names those three.

The draws do not spread evenly: seeds 8 to 14 added 3 to 6 new windows
each, and windows at the die's edge and over the macros come up rarely.
Reading every window would take far more draws than a session allows, at
15 to 30 minutes of three or four cores each, so 152 windows remain unread,
three of them the ECO's.

Other findings
--------------

The clock gate wrapper ``rtl/clock_gate.v`` opened with a comment that
summarized the cell.  It now opens with the module, and the synthesized
netlist is the same byte for byte.

The floorplan check is written for the placed layout.  On the routed layout
of release 1.1 it already fails on 23 cells of timing repair (``remap*``,
``SOURCE TIMING``) in four macro channels.  ``make eco-check-floorplan``
therefore requires the ECO layout to fail on exactly the lines of the 1.1
layout and on no other, and its self-test moves a new flop into a channel
and must fail.

Release run
-----------

``make signoff`` at commit 99ec23b, in a fresh clone beside the project with
an empty build folder, so the lock was compared.  It synthesized the RTL of
release 1.1, laid it out again (routed DEF sha1 00aeea6b, as in run 009),
applied the patches, synthesized the patched RTL and ran the ECO stage
(routed DEF sha1 a60d2e34, as in every trial), then ran the sign-off
command at the release bars on both levels, one after the other, with the
project's own scripts and the hand-off views of the ECO layout beside them.
It took 67 minutes on 8 threads, with one DRC draw at a time beside it, and
ended with exit code 0.

.. code-block:: text

   SIGNOFF PASS orrville_hmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 268 s
   PASS  slack        51 of 51 items passed, 440 s
   PASS  gatesim      24 of 24 items passed, 1487 s
   PASS  drc          3 of 3 items passed, 1610 s
   PASS  mutants      2 of 2 items passed, 1641 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS orrville_hmb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO level's goals: ``power_mw`` 20.64 (at most 55), ``die_area_um2``
41,372, the three bench figures, ``cells_added`` 49, ``cells_removed`` 2,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 77.  Its
figures equal those of the ``--record`` run.  signoff/pending and
tb/pending do not exist.

The project's scripts passed on both layouts:

- scan shift on 26 chains of each final netlist, with the ECO's own chain
  report (chain 25 of 215 flops);
- the four-state reset check with its gate probes on the RTL and the final
  netlist of each level (144 gates, 92 with a reset, 0 failures; the new
  response outputs are read too);
- BIST once for each macro on the ECO netlist, 18 of 18 on their own bit;
- the clock report at SS, TT and FF in every mode on both layouts, 0
  registers without a rising clock edge (11,778 and 11,780), every clock
  pin within 50 ps at SS, and its self-test (a root buffer swapped for a
  ``BUFx2`` and the ICG library as shipped, both fail);
- the floorplan check and SLVT share (0%) on the frozen layout, and the ECO
  layout failing on exactly the four lines of the routed 1.1 layout, with
  its self-test;
- the gate proofs (every bank holds), the gate activity, and the proofs of
  mutants 103 and 15;
- the hand-off views of the ECO layout and their checks: ``handoff-check``
  and ``handoff-layout`` with 0 failures, ``handoff-timing`` with 0
  failures in ``func`` and ``shift`` at SS and FF (models 17 to 45 ps
  pessimistic on inputs and within 12.4 ps on outputs at SS, 1,526 slacks
  compared), and the pin table unchanged.  The ``func`` models of 1.2 have
  the arcs from ``cfg_clk`` to ``s_axil_bresp[1]`` and ``s_axil_rresp[1]``
  that the views of 1.1 lacked.

Open and unchecked
------------------

- Three of the 15 windows that the ECO touches, holding 28 of the 49 new
  cells, were read by none of the 14 DRC draws, and 152 of the die's 425
  windows remain unread.  The draws are the sign-off command's own and
  cannot be pointed at a window.
- The sign-off's mutant check still counts mutants 15 and 103 as survivors
  at both levels, because its prover cannot model the stream table's
  array.  The project's own proofs (``make formal-mutant``, ``make
  formal-mutant-15``) show that neither changes an output.  The frozen
  level's list of survivors stands as in run 009.
- The faults of finding R23 and the two mutants were shown to fail the
  patched bench in Verilator by hand, outside make (tb/README.rst).
- The macro views are typical-only, so macro timing and power are estimates.
- In OpenSTA the 18 macro clock pins are unclocked in ``shift``, where their
  gates' enables are held at 0; the macros are not enabled in ``shift``.
- The message model still runs 234 s against its 5-minute bound.
