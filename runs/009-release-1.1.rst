009: release 1.1, clock gating
==============================

Release 1.1 gates the clocks of the macros and of the register banks and
changes nothing else.  The RTL of release 1.1 (commit 26c3c5a) places 144
instances of the ``clock_gate`` wrapper: one in front of each of the 18
macros and 126 in front of banks of 16 to 233 flops, 8,539 of the 11,778
flops in all.  It passed the locked testbench unchanged (all eleven runs,
byte-identical logs against release 1.0 in the simulator), the four-state
reset check and the scan shift simulation of its first layout, and was
frozen there.

The release run is ``make signoff`` at commit 1d97283 in a fresh clone
beside the project with an empty build folder (see Release run below).
Before it, a whole sign-off with ``--record`` at commit 74dd242 (the same
RTL, flow and constraints) gave SIGNOFF PASS with 28 checks and renewed
runs/signoff.csv.  The release run rebuilt the same routed DEF byte for
byte, and every figure below is the same in both.

Power
-----

The goal is at most 55 mW on the locked workload run at TT (``power_mw`` in
signoff/orrville_hmb.toml).  The sign-off reads 20.64 mW, against 75.87 mW in
run 008.  The groups come from ``scripts/power_groups.py`` on the two runs'
power and activity files.  The macro view charges 1.345 pJ on each rising and
each falling clock edge, so in release 1.0 the clock pins took 48.4 mW of the
macros' 51.3 mW, twice the share that the plan assumed.  That is why the
result lies far below the plan's estimate of 55 mW.

.. list-table::
   :header-rows: 1

   * - group
     - run 008 (1.0)
     - 1.1
   * - macro clock pins
     - 48.42 mW
     - 5.88 mW
   * - macros, other (leakage, inputs)
     - 2.86 mW
     - 2.60 mW
   * - flops
     - 14.74 mW
     - 5.08 mW
   * - clock gates
     - 0
     - 0.09 mW (144 cells)
   * - clock tree
     - 6.41 mW (523 cells)
     - 3.18 mW (1,184 cells)
   * - other logic
     - 3.44 mW
     - 3.80 mW
   * - total
     - 75.87 mW
     - 20.64 mW

The ring macros are enabled in 9.4 to 17.8% of the cycles and the journal
macros in under 0.4%.  The flops behind bank gates see 4.3% of the edges
(``make gate-activity``; the table is in *Orrville-HMB specification*, Clock
gating).  The clock tree has more than twice the cells, because every gated
branch is buffered below its gate, but most of them are behind gates.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (1.0)
     - 1.1
   * - cells, synthesis
     - 57,040
     - 59,146
   * - cells, routed layout (fill and taps aside)
     - 70,208
     - 79,849
   * - cell area, routed
     - 9,914 um2
     - 10,782 um2
   * - utilization, floorplan and routed
     - 54.0%, 59.5%
     - 54.4%, 61.7%
   * - setup slack, SS, ``func`` and ``mbist``
     - +57.6 ps
     - +50.1 ps
   * - setup slack, SS, ``shift``
     - +4,384 ps
     - +4,282 ps
   * - hold slack, SS and FF, every mode
     - +16.2 ps, +3.4 ps
     - +12.1 ps, +13.4 ps
   * - clock-gate enables, every mode
     - none
     - setup +145.9 ps at SS, hold +64.2 ps at FF (144 gates)
   * - ``clk`` insertion, SS and FF (mean at the registers)
     - 271.7 ps, 171.6 ps
     - 287.9 ps, 178.0 ps
   * - ``clk`` register skew, SS and FF (spread of the arrivals)
     - 22.2 ps, 16.7 ps
     - 34.2 ps, 29.6 ps
   * - macro clock against the registers, SS and FF
     - +8.0 ps, +4.7 ps
     - -1.8 ps, -0.3 ps
   * - worst clock pin slew, SS, TT and FF
     - 45.7, 43.1, 42.4 ps
     - 42.0, 34.9, 32.9 ps
   * - static IR drop, VDD
     - 0.72%
     - 0.82%
   * - wire length
     - 606,004 um
     - 683,334 um

Insertion and skew by gated and ungated registers come from ``make
clock-report``.  At SS the 8,355 ``clk`` registers behind gates arrive at
289.3 ps on average and the 3,210 others at 284.2 ps (5.1 ps apart).  At FF
they arrive at 178.9 and 175.7 ps (3.2 ps).  The 184 gated ``cfg_clk``
registers are within 0.4 ps of the 29 ungated ones at both corners.  Hold at
FF on the 1,332 macro input pins is +13.7 ps (``we_in`` of
``u_ring0.u_collar_b0h0``), against +13.5 ps in run 008.  Hold at FF on the
AXI4-Lite inputs is +13.4 ps (``s_axil_wdata`` into ``u_cfg.w_data_q``),
against +3.4 ps, because the write-data register now sits behind its gate
and is clocked about 20 ps later.  The worst hold path at SS runs from
``scan_in[18]`` to a ring port register, and at FF from one tracker entry
to another.

In ``shift`` the sign-off holds ``scan_en`` at 1, and OpenSTA passes no
clock edge through a gate whose test enable is tied high.  The sign-off
command times those registers all the same (the scan inputs of ``f_data``
have 4.7 ns of setup slack and more), but the project's clock report sees
only the 3,210 ungated ``clk`` registers in ``shift``.  The same holds for the
``shift`` timing models of the hand-off.  (Corrected in run 010: the models
are written by the place-and-route tool's timer, which clocks those
registers, and only the project's clock report left them out.)

Macro clock gates
-----------------

Each macro's gate must drive only a ``BUFx12`` beside the 25 fF pin, and
the pin must keep the arrival of release 1.0.  The trials, each a run of the
flow from the floorplan (about two minutes on 8 threads):

.. list-table::
   :header-rows: 1

   * - trial
     - macro gate
     - result
   * - A
     - fed after the tree from the net one level above the leaf nearest the
       pin, gate and buffer at the pin; bank gates sizable to the DC gates
     - 25 clock pins over 50 ps at SS (139 ps at a macro gate input, 77 ps
       at tree buffers whose nets repair had loaded with ``ICGx8DC`` gates
       of 5.7 fF); macros +29.8 ps from the registers
   * - B
     - fed from the upper net whose driver is nearest the pin
     - stopped: 17 such nets for 18 macros, drivers 23 to 272 um away
   * - C
     - buffer inserted before the tree, the gate a sink of the tree
     - stopped: the tree builder rebuilt the net below the gate without
       the buffer
   * - D
     - fed after the tree from the net feeding the nearest leaf (release
       1.0's tap); DC gates barred
     - 3 macro gate inputs at 93 to 123 ps; macros +36.9 ps
   * - E
     - as C, with the buffer and its nets held (``set_dont_touch``)
     - macros +6.7 ps at SS; 8 pins at 50 to 54 ps, because the buffer was
       legalized 42 um away, out of its pair channel
   * - F
     - as E, the gate sized ``ICGx3``
     - 7 pins at 50 to 53 ps, for the same reason
   * - G
     - as F, the buffer and the gate join the channel's fence and are
       legalized before the tree is built
     - every pin within 50 ps (42.0 ps at SS); macros -1.8 ps at SS

G is the release layout.  The tree builder balances the macro pin behind its
gate and held buffer against the registers, as it does the bank branches.

Release run
-----------

``make signoff`` at commit 1d97283, in a fresh clone beside the project with
an empty build folder, so the lock was compared.  It synthesized the RTL
(59,146 cells), laid it out in the fixed outline, ran the sign-off command
at the release bars with the power goal, the project's own scripts and the
hand-off views and their checks.  It took 56 minutes on 8 threads, with
three DRC draws and a CI trial running beside it, and ended with exit code
0.

.. code-block:: text

   PASS  slack        51 of 51 items passed, 825 s
   PASS  power        4 of 4 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1723 s
   PASS  mutants      2 of 2 items passed, 1782 s
   PASS  clocks       24 of 24 items passed, 1894 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS orrville_hmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals: ``power_mw`` 20.637 (at most 55), ``die_area_um2`` 41,372 (at
most 41,373), prefetch 15.998 bytes a cycle, 1 hit lookup a cycle, hit
latency 4 cycles.  signoff/pending and tb/pending do not exist.  The
project's scripts on the release layout passed: scan shift on 26 chains,
the clock report in every mode at SS, TT and FF and its self-test, the
floorplan check, 0% SLVT, the reset check with its gate probes on the RTL
and on the final netlist, the gate activity and the gate proofs.  The
hand-off checks passed with 0 failures, the ``func`` model 17 to 44 ps
pessimistic on inputs and within 12 ps on outputs at SS.

Other checks on the release layout
----------------------------------

- ``make xcheck`` and ``make xcheck-netlist``: XCHECK PASS on the RTL and the
  final netlist.  144 gates report, 92 of them in front of a bank with a
  reset, and each of those passes one of the first five edges of its clock.
  No gate enable is unknown after reset.  The self-test (slot gates without
  the reset) fails on all 16 slot gates.
- ``make formal-gates``: every one of the 87 bank gates of the six units
  (126 instances) holds its bank after an edge with its enable low, proved by
  induction, and the self-test fails on the slot gates without the reset.
- ``make eq``: the placed netlist with its gates is equivalent to the RTL.
- ``make scan-shift``: 26 chains pass on the final netlist.
- ``make bist-macros``: 18 of 18 macros report on their own bit.
- The hand-off views of the gated layout were built and every check of them
  passed (``handoff-check``, ``handoff-timing`` at SS and FF, ``handoff-layout``
  with 789 pins, ``pin-table-check``); doc/pins.rst is unchanged.

DRC windows
-----------

The deck reads 85 of the die's 425 windows of 10 um a run.  On the release
layout it ran with the default draw (the release run) and with ``--seed``
2, 3 and 4, each in a folder of its own.  ``scripts/drc_windows.py`` names
each window read by its column and row:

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
     - 43,885
   * - seed 2
     - 85
     - 57
     - 0
     - 45,677
   * - seed 3
     - 85
     - 29
     - 0
     - 43,558
   * - seed 4
     - 85
     - 31
     - 0
     - 43,179

The four draws read 202 distinct windows, 48% of the die, and found no
marker beyond the classes that stock blocks break too.  The other 223
windows were not read.

Open and unchecked
------------------

- The release 1.0 testbench is locked, and three mutants that the new RTL
  text drew survive it (see tb/README.rst, Coverage and mutants).  The
  sign-off could not try survivors for equivalence, because the stream table
  now holds an array that Yosys reads as a memory (``$mem_v2``).
- The equivalence tool could not compare the gated netlist with the RTL whose gates are
  held open (tools/README.rst, Equivalence).  ``make formal-gates`` proves that
  claim on the RTL instead.
- The macro views are typical only, so the macro clock pins' power and the
  paths through the macros are estimates, as in release 1.0.
