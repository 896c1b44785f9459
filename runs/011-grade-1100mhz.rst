011: the 1.1 GHz grade, from the folded sources to the release layout
=====================================================================

Release 1.3 is Orrville-HMB at 1.1 GHz: ``clk`` at 909 ps and ``cfg_clk``
at 1,818 ps, in the outline, pins, pin order and macro places of release 1.2.
This record holds the steps before the release run, in the order they were
taken.  The release run itself is in run 012.

Fold of ECO 1
-------------

The two patches of release 1.2 (``eco/rtl.patch`` and ``eco/bench.patch`` at
commit e311501) were applied with ``patch -p1 -F0`` to a copy of ``rtl/``
and ``tb/`` at that commit, with no fuzz and no offset.  The patched
``rtl/cfg_regs.v`` is the new ``rtl/cfg_regs.v``; the patched bench files
(``hmb_model.sv``, ``orrville_hmb_tb.sv``, the new ``slave_errors_case.svh``)
equal the locked bench of the grade byte for byte, as do the bench files that
the patch does not touch.

Before any change for the clock, the folded RTL was synthesized at the 1.0 GHz
constraints of release 1.2 (``make synth SYNTH_DIR=build/synth-fold``, 8 s,
58,900 cells and 11,780 registers, the cell count of the ECO level's
synthesis in run 010), and the equivalence tool compared that netlist with
the patched RTL of release 1.2 as the reference (``make eq
EQ_NETLIST=build/synth-fold/orrville_hmb.v EQ_STAGES=build/synth-fold/stages
EQ_RTL=<the patched copy of rtl/>``, the job of ``make eq``: both clocks,
``scan_en`` held at 0, the 18 macros compared at their pins, registers
free).  Verdict: EQUIVALENT, exit 0, 11 s.

Gap at 909 ps
-------------

The routed layout of release 1.2 (run 010, the ECO layout, with its
extracted parasitics) was timed with the grade's constraints before any
change (``make timing-classes`` with ``CLASSES_LAYOUT`` and
``CLASSES_PARASITICS`` pointed at that layout, ``scripts/timing_classes.tcl``
in one session a mode, SS).  Each failing endpoint is sorted by its worst
path: a path from or to a port is a port path; a path launched by a ring
macro is a ring read; a path into a clock gate's enable is a clock-gate
enable; a path between ``clk`` and ``cfg_clk`` is a clock crossing, and the
rest are register to register.  The worst slack of a class that does not
fail comes from the same run with the threshold at 60 ps.

.. list-table:: func at SS, 909 ps, routed layout of release 1.2 (mbist gives the same table)
   :header-rows: 1

   * - class
     - failing endpoints
     - worst slack (ps)
     - worst path
   * - port paths
     - 7
     - -42.5
     - ``m_axi_bid[2]`` to ``u_writeback.outstanding[3]``, 10 stages
   * - ring read
     - 0
     - +36.4
     - ring 2 macro to ``u_lookup.q_ppa[4][19]``, 19 stages
   * - register to register
     - 3
     - -15.3
     - ``u_ctrl.map_base_page[1]`` to ``u_writeback.page_sum[21]``, 29 stages
   * - clock-gate enables
     - 0
     - +44.1
     - ``u_tracker.g_entry[24].valid_q`` to a ring 1 fill-line gate
   * - ``clk`` to ``cfg_clk``
     - 0
     - above +60
     - none within 60 ps

.. code-block:: text

   start -> end (port, or unit and kind)          endpoints   worst ps
   m_axi_bid -> u_writeback register                      4      -42.5
   upd_req_lpn -> u_tracker register                      1      -32.1
   m_axi_rid -> u_tracker register                        2      -27.0
   u_ctrl register -> u_writeback register                2      -15.3
   u_streams register -> u_streams register               1       -0.3

Ten endpoints fail, with a total of -189.5 ps.  The ``m_axi_bid`` path has
ten stages after the port: the ID compare, the take condition and the 4-bit
count.  The ``upd_req_lpn`` path (eight stages into ``pf_clear_q``, the
22-bit page compare of an accepted update) and the ``m_axi_rid`` path (five
stages of ID decode into ``r_entry``) carry four hold buffers each on the
way, and their capturing registers are clocked 45 ps ahead of the mean
arrival from which the port budgets count.  The order of work taken from
the table is: cut the B channel path in the RTL (the largest miss, and a register on B
costs no throughput, since BREADY is held at 1), then synthesize and lay out
at 909 ps and read the table again before cutting anything else.

First layouts at 909 ps
-----------------------

Both runs are the whole flow from synthesis to GDS on 6 threads, about two
and a half minutes each, with the B register in the RTL (commit d87ae5c).
Synthesis at 909 ps gave 59,503 cells and 11,783 registers (58,900 and
11,780 at 1.0 GHz).

Run 1 kept the flow constraints of release 1.2, in which ``scan_en`` is
left free and takes the 500 ps budget of the core clock.  At 909 ps that
budget leaves too little for its tree to 11,783 scan enables: placement
reported 2,771 setup misses, all from ``scan_en``, and repair after the
tree spent its effort there (8,380 hold buffers, and ``Unable to repair all
setup violations``).  The flow's final SS slack was -54.3 ps, and on the
routed layout five register-to-register endpoints failed in ``func``, in the
lookup pipeline (``u_lookup.i_lpn`` to ``u_lookup.m_status``, -31.7 ps,
35 stages) and the stream table (-24.8 ps).

Every sign-off mode holds ``scan_en`` constant, so in the flow it is timed
only to get its tree buffered and the shift paths hold-repaired.  Run 2
gives it the whole period in the flow constraints and changes nothing
else.  Placement then had no setup miss (WNS 0 with OCV and uncertainty,
ideal clocks), the tree stage started repair at -25.1 ps (2.8% of the
period) and ended at 0, and the routed layout has no ``func`` endpoint at
SS below +20 ps.  The paths of the gap table on this layout:

.. code-block:: text

   path (func, SS, routed, run 2)             worst slack
   m_axi_bid -> u_writeback (B register)         +129.6 ps
   upd_req_lpn -> u_tracker.pf_clear_q            +55.6 ps
   m_axi_rid -> u_tracker.r_entry                 +48.6 ps
   lkup_rsp_ready -> u_lookup                     +64.8 ps
   upd_req_valid -> u_lookup                      +88.9 ps
   u_ctrl -> u_writeback.page_sum                +111.9 ps
   u_streams -> u_streams                         +45.5 ps
   u_lookup -> u_lookup.m_status                  +59.6 ps
   ring macros -> registers                      +152.9 ps

The two other port paths of the gap table (``upd_req_lpn`` and
``m_axi_rid``) close by placement and sizing, so no further cut was made.
The RTL of release 1.3 is frozen at commit d87ae5c, with placed timing at SS
within 5% of 909 ps.

Sign-off's timing on the run 2 layout (``signoff run --only
slack,electrical,clocks``): setup +49.5 ps in ``func`` and ``mbist`` at SS,
+4,382 ps in ``shift``; hold +19.0 ps at SS and +5.9 ps at FF, the worst
hold path again ``s_axil_wdata`` into ``u_cfg.w_data_q`` (zero minimum
input delay), against +13.4 ps in run 010.  Electrical 19 of 19 and slack
51 of 51 items passed.

Analysis libraries
------------------

The clock report and the hand-off timing check read a run-time copy of the
kit's sequential Liberty until release 1.2, with the condition of the ICG
cells' falling arc removed, because OpenROAD's timer passes no rising edge
through an ICG cell whose SE is held at 1, and in ``shift`` left the 8,539
registers behind the gates unclocked.  Both now run in the timer of the
place-and-route tool, which the flow uses, with the kit's libraries as
shipped.  On the routed layout of release 1.2 it clocks every register and
every macro clock pin in every mode, ``shift`` included, and gives the
figures of run 010 within 0.3 ps:

.. list-table:: clock report, layout of release 1.2, libraries as shipped (run 010's edited-copy figures in brackets)
   :header-rows: 1

   * - corner
     - unclocked registers
     - worst clock pin slew (ps)
     - ``clk`` insertion mean / spread (ps)
     - macros against registers (ps)
   * - SS
     - 0 of 11,780 (0)
     - 41.9 (42.0)
     - 287.9 / 34.3 (34.2)
     - -2.1 (-1.8)
   * - TT
     - 0 (0)
     - 34.9 (34.9)
     - 217.7 / 30.2 (30.1)
     - -1.1 (-0.8)
   * - FF
     - 0 (0)
     - 32.9 (32.9)
     - 178.0 / 29.7 (29.6)
     - -0.5 (-0.3)

The 18 macro clock pins, which run 010 listed as unclocked in ``shift``, are
clocked there too, since ``scan_en`` holds their gates open.  The same
script in OpenROAD's timer gives run 010's ``func`` figures exactly and fails
``shift`` at SS on 8,539 registers and 18 macro pins.  The report's
self-test now cuts the clock pin of one gated register in a copy of the DEF
and must see the report fail on exactly that register in ``shift``
(``FAIL no rising clock edge at u_cfg.base_lo_q[12]$_SDFFE_PP0P_/CLK``, 1 of
11,780), beside the swapped root buffer (80.9 ps at its input).  The
hand-off timing check times the ``func`` and ``shift`` models against the
netlist in the same timer: 0 failures at SS and FF, the worst model 44.5 ps
pessimistic at SS (44.7 in run 010), and its self-test fails on a netlist
with one gated register's clock pin left open.

Channels
--------

The routed layout of release 1.1 failed the floorplan check on 23 cells in
four pair channels (ring 1 and ring 2 bank 1, ring 3 bank 1, the journal).
Each is a gate that setup repair after the clock tree rebuilt from one or
two synthesized collar gates, under a top-level name (``remap9426`` for
``u_ring1.u_collar_b1h1.u_sram._217_`` and ``_218_``), and each drives the
same collar net:

.. list-table::
   :header-rows: 1

   * - cells
     - masters
     - channels
     - path
   * - 15
     - AO21x1
     - ring 1 and ring 2, bank 1
     - write data select (BIST pattern or ``port_wdata``) into ``wd_in``
   * - 4
     - OA21x2, OR2x2
     - ring 3, bank 1
     - chip enable and gate enable select (``port_ce``, BIST enable,
       ``scan_en``) into ``ce_in`` and the macro gate's enable
   * - 4
     - AND4x1, AND5x1, OR5x1
     - journal
     - BIST compare ahead of ``fail_q``

No cell of other logic stood in a channel: the floorplan check knew collar
cells only by name.  The cells are on the collars' own paths, so the rule is
restated (specification, Floorplan) by connection: a channel holds the
collars, the ring registers of its group, and the cells whose every load is
a collar cell.  The floorplan check now tests that, and fails on a lookup
gate moved onto a collar register in a copy of the placed layout (new
self-test case).  The hook ``flow/scripts/channel_groups.tcl`` runs after
the repair of placement, the tree and global routing, and takes any group
member that fails the same test out of its group, so that legalization moves
it out of the channel; the loop in the tree hook that joined every cell found
inside a fence to its group is removed.

On the grade's layout (flow run 3, run 2's settings with these hooks) the
routed check passes with 57 rebuilt gates on collar nets (1, 18, 27, 9 and
2 in five channels), the hooks took 0 cells out of a group, and the flow's
slacks equal run 2's.  Holding the 3,651 collar gates against rebuilding
(``set_dont_touch`` during the repair after the tree) was tried on run 1's
settings in two placement draws and cost setup (SS TNS -14,830 to -28,237 ps
and -3,076 to -31,234 ps; failing macro chip enable endpoints 9 to 15 and 6
to 13), so it was not kept.

Throughput at 1 us
------------------

``make workload-1us`` runs the locked workload with the host latency set to
``WORKLOAD_LATENCY`` cycles by ``tb/workload_latency.sv`` and judges the log
with ``scripts/workload_rate.py``; the shortest read seen at the ports must
take exactly that latency.  In the simulator with ``+period_ns=1``:

.. list-table::
   :header-rows: 1

   * - host latency (cycles)
     - bytes a cycle
     - GB/s at 1.0 GHz
     - GB/s at 1.1 GHz
     - result
   * - 1,000 (1 us at 1.0 GHz)
     - 15.999
     - 16.00
     - 17.60
     - pass
   * - 1,100 (1 us at 1.1 GHz)
     - 15.303
     - 15.30
     - 16.83
     - pass, bound 14.32
   * - 1,300 (self-test)
     - 13.015
     - 13.02
     - 14.32
     - fails, as the self-test requires

Reads at the ports took 1,100 to 1,475 cycles in the 1,100-cycle run.  The
computed rate at 1,100 cycles is 17,408 bytes every 1,137 cycles, 15.31 bytes
a cycle.  The same runs built in Verilator at ``+period_ns=0.909`` gave
15.302 and 15.998.

Hold margin and the whole sign-off
----------------------------------

Run 2 left 5.9 ps of hold at FF on ``s_axil_wdata`` into
``u_cfg.w_data_q`` at sign-off, after the repair at the tree stage had
reached its 15 ps margin: the paths lost about 10 ps to routing.  Run 4
gives the configuration slave's inputs a minimum input delay of -10 ps in
the flow constraints only, so that the flow repairs them 10 ps early, and
changes nothing else (synthesis reads the flow constraints too, so the
netlist differs slightly: 59,538 cells).

A whole sign-off of run 4's layout (commit 507912e, six jobs, 40 min, no
``--record``) passed 28 checks and failed only ``record``, since
runs/signoff.csv had no rows for the new level yet; ``faults`` had nothing to
judge because the two fault entries were added after it started.

.. code-block:: text

   setup_slack_ns=0.056843   (func and mbist SS; shift SS 4.433)
   hold_slack_ns=0.012417    (FF; SS 0.031, TT 0.021)
   power_mw=22.374  ir_drop_pct=0.516  cell_area_um2=10526  placed_cells=76661
   utilisation_pct=61.05  synth_cells=59538  drc_violations=0  drc_stock_markers=45229
   lines 98.9%  branches 95.7%  mutants 27/30  control mutants 16/20
   SIGNOFF FAIL orrville_hmb_1100mhz (not signed off): 28 passed; failed: record

The project's own scripts on the same layout (``make -k signoff-scripts``
before the 1 us run, the port traces and the ring fill test were added to
it, 33 min) passed: scan shift on 26 chains, the reset check on the RTL and
the final netlist, BIST once for each of the 18 macros, the clock report in
every mode and corner (0 of 11,783 registers and 0 of 18 macro clock pins
unclocked; worst clock pin 42.8 ps at SS), the floorplan check on the placed
and the routed layout, SLVT 0 of 76,661 logic cells, the gate and mutant
proofs, and the hand-off views with their checks and self-tests.

A whole sign-off with ``--record`` at commit dc7de7d on the same layout
(eight jobs, 31 min) gave SIGNOFF PASS with 29 checks, the two faults
caught by the bench, and wrote the level's rows of runs/signoff.csv (the
figures above).  tb/pending, which carried the locked row of the grade while
it was worked, is dropped with it: nothing is open.
