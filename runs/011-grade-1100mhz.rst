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
