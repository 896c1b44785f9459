008: release 1.0
================

Run 008 is the release run: ``make signoff`` at commit b1fdae4 in a fresh
clone beside the project, whose ``build`` link pointed at an empty folder.
It synthesized the RTL with the ENABLE fix (57,058 cells, 11,778 flops),
laid it out in the fixed outline, ran the sign-off command at the release
bars (``--release``), the project's own scripts, and then built and checked
the hand-off views.  It took 39 minutes on 8 threads and ended with exit code 0.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 448 s
   PASS  electrical   19 of 19 items passed, 446 s
   PASS  clocks       24 of 24 items passed, 1200 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS orrville_hmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock was compared this time, since the clone stood beside the project,
and signoff/pending does not exist.  The project's own scripts passed: scan
shift on all 26 chains (213 to 463 flops), the clock report at SS, TT and FF
in every mode and its self-test, the floorplan check, 0% SLVT and the
four-state reset check.  The hand-off views were built and every check of
them passed: ``handoff-check`` (0 failures), ``handoff-timing`` (0 failures
at SS and FF, 1,522 slacks compared each; the ``func`` model read 17 to 47 ps
pessimistic on input paths and within 11 ps on output paths at SS),
``handoff-layout`` (789 signal pins against the DEF, the GDS cell within the
outline) and ``pin-table-check``, and each self-test failed on its damaged
view as it must.

Cause and fix
-------------

Between run 007 and this run the RTL changed once.  A single ``CTRL`` write
of ENABLE and BIST_START was taken in full, so the engine ran enabled while
BIST held the macros.  ENABLE is now refused in that write, and ``test=bist``
checks it (the case fails on the earlier RTL with ``STATUS`` 0x0F).  The
netlist lost 18 cells, and the flow now takes the core outline from its
settings, so the die stayed at 41,372 um2.  The new netlist placed and routed
differently, which moved the worst hold path from +10.2 ps to +3.4 ps at FF
and setup from +46.5 ps to +57.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - setup slack, SS, func and mbist
     - +46.5 ps
     - +57.6 ps
   * - setup slack, SS, shift
     - +4,387 ps
     - +4,384 ps
   * - hold slack, SS and FF, every mode
     - +29.6 ps, +10.2 ps
     - +16.2 ps, +3.4 ps
   * - worst clock pin slew, SS, TT, FF
     - 45.8, 36.8, 35.1 ps
     - 45.7, 43.1, 42.4 ps (``clkbuf_1_0_0_clk/A``)
   * - worst register clock pin, SS
     - 39.5 ps
     - 41.4 ps
   * - ``clk`` insertion at SS, mean (spread)
     - 267.3 ps (25.6 ps)
     - 271.7 ps (22.2 ps)
   * - tree buffers, ``clk`` and ``cfg_clk``
     - 529, 13
     - 473, 25
   * - sign-off clock skew, port skew
     - 24.6 ps, 16.3 ps
     - 19.6 ps, 11.4 ps
   * - cells (sign-off count), cell area
     - 57,076, 9,904.8 um2
     - 57,040, 9,914.2 um2
   * - die
     - 41,372 um2
     - 41,372 um2
   * - workload power, TT
     - 76.1 mW
     - 75.9 mW
   * - static IR drop, VDD and VSS
     - 0.71%, 0.60%
     - 0.72%, 0.63%
   * - mutants, all modules and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines and branches
     - 98.9%, 97.9%
     - 98.9%, 97.9%
   * - global route, router
     - 58 edges over by 61 tracks, 0 markers
     - 57 edges over by 61 tracks, 0 markers

The worst clock pin at every corner is now on the net behind the root
buffer of the ``clk`` tree, whose slew barely changes with the corner
because the wire sets it.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - check
     - startpoint
     - endpoint
     - slack
   * - setup, SS, func and mbist
     - ``m_axi_bid[2]``
     - ``u_writeback.outstanding[3]``
     - +57.6 ps
   * - setup, SS, func and mbist
     - ``m_axi_bid[2]``
     - ``u_writeback.outstanding[2]``
     - +61.5 ps
   * - setup, SS, func and mbist
     - ``lkup_rsp_ready``
     - ``u_lookup.lkup_ready_q``
     - +74.2 ps
   * - hold, FF, every mode
     - ``s_axil_wdata[12]``
     - ``u_cfg.w_data_q[12]``
     - +3.4 ps
   * - hold, FF, every mode
     - ``s_axil_wdata[9]``
     - ``u_cfg.w_data_q[9]``
     - +3.5 ps
   * - hold, FF, every mode
     - ``s_axil_wdata[8]``
     - ``u_cfg.w_data_q[8]``
     - +3.7 ps

The paths and their limits are those of run 007: the port budgets and the
outstanding-write count for setup, and the AXI4-Lite write data, which have
no minimum input delay, for hold.  The hold margin of the flow (15 ps before
routing) left 3.4 ps after extraction here.

The job's three conditions
--------------------------

.. list-table::
   :header-rows: 1

   * - condition
     - shown by
   * - sign-off in func, mbist and shift at the outline goal
     - this run: 54 slack items over the three modes and three corners,
       goals (die 41,372 um2 against at most 41,373 um2)
   * - the march test passes on all 18 macros, in the bench and on the
       netlist
     - this run: ``test=bist`` and the two stuck-macro runs in the bench and
       in gate simulation of the synthesized and final netlists (gatesim,
       22 items); ``make bist-macros`` in CI, 18 of 18
   * - the lookup bound holds in simulation
     - this run: ``test=workload``, hit latency at most 4 cycles against 5

Not judged: the DRC deck ran on 85 of the die's 425 windows, as the command
samples a large die, and 40,859 markers in 13 rules that stock blocks break
too were left out; ASAP7 has no antenna rules; LVS traced metal and vias to
the cells' pins without extracting devices, and took the macros as black
boxes.  Paths through the macros rest on their typical-only view with a 10%
derate, and the macros' power is their view's estimate.
