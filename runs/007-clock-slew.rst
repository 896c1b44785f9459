007: clock trees to a 50 ps slew limit, sign-off at the fixed outline
=====================================================================

Run 007 is ``make signoff`` at commit aa205eb in a fresh clone whose
``build`` link pointed at an empty folder, so synthesis, layout and sign-off
all ran from the committed files.  It took 31 minutes on 8 threads.  The
constraints now limit every clock pin to 50 ps in every mode
(*Orrville-HMB specification*, Clock slew), the tree cells drive at most 6%
of their capacitance limit, the register pins aim at 38.5 ps, and each macro
clock pin has a BUFx12 on a tree net of its own.  The sign-off configuration
no longer adds 2.5 mW to each macro on top of its view's power.  The netlist
is the frozen one (57,076 cells, 11,778 flops), and the outline is the fixed
one (die 249.156 x 166.050 um, 41,372 um2, against the goal of at most
41,373 um2).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 634 s
   PASS  slack        54 of 54 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1082 s
   PASS  clocks       24 of 24 items passed, 1390 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
   SIGNOFF FAIL orrville_hmb (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` failed on one figure only: ``power_mw 76.07, recorded as 121.53``.
The drop is the 45 mW that run 006 had added to the macros, so the figure
was renewed with ``signoff run --only power --record`` on the same build,
which rewrote runs/signoff.csv (``power_mw`` 76.07).  ``lock`` was not
applicable because the clone stood outside the project's folder; it passed
in ``make function`` in the project's own checkout.  Every other check
passed.

A second ``make signoff`` in a fresh clone at commit 9175eab, with the
renewed record and the bench cases added since, again from an empty build
folder, took 37 minutes.  It rebuilt a routed DEF identical to the first
(same SHA-256) and ended as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1675 s
   PASS  clocks       24 of 24 items passed, 1688 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS orrville_hmb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures below hold for both runs, except the mutant counts, which the
second run gives as 28 of 30 and 17 of 20.

The flow's own report gave +46.2 ps of setup slack at SS and +11.0 ps of
hold slack at FF, 58 gcell edges over by 61 tracks at global route and no
router marker.  The project's own scripts passed: scan shift on all 26
chains, the clock report at SS, TT and FF in every mode and its self-test
(98.8 ps found at the input behind a root buffer swapped for a BUFx2), the
floorplan check, 0% SLVT and the four-state reset check.

Clock trees
-----------

The run 006 layout was read with the same clock report and the new limit.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 007
   * - worst clock pin slew, SS
     - 64.9 ps (``macro_clock6892/A``)
     - 45.8 ps (``macro_clock6888/A``)
   * - worst clock pin slew, TT
     - 53.2 ps (``clkbuf_leaf_512_clk/A``)
     - 36.8 ps (``clkbuf_3_3_0_clk/A``)
   * - worst clock pin slew, FF
     - 48.9 ps (``clkbuf_leaf_512_clk/A``)
     - 35.1 ps (``clkbuf_3_3_0_clk/A``)
   * - worst register clock pin, SS and TT
     - 33.9 ps and 24.1 ps
     - 39.5 ps and 28.5 ps
   * - sign-off clock slew at registers, TT
     - 23.1 ps
     - 27.3 ps
   * - ``clk`` insertion at SS, mean (range)
     - 239.6 ps (232.7 to 253.5)
     - 267.3 ps (258.6 to 284.2)
   * - sign-off clock skew
     - 21.4 ps
     - 24.6 ps
   * - macros against ``clk`` registers, SS
     - +22.8 ps
     - +9.9 ps
   * - tree buffers: ``clk``, ``cfg_clk``, macro, ``cfg_clk`` delay
     - 743, 14, 18, 7
     - 529, 13, 18, 7
   * - setup slack, SS, func and mbist (sign-off)
     - +45.4 ps
     - +46.5 ps
   * - hold slack, FF, every mode (sign-off)
     - +7.5 ps
     - +10.2 ps

The run 006 tree kept its register pins sharp, but its inner nets were left
to the tree builder's defaults: level-5 BUFx12f drivers fed about twenty
leaf buffers over up to 87 um, and each macro buffer was hung on such a net,
two of them on one net in places.  With the capacitance derate the inner
nets are shorter and lighter (the tree has two more levels and 214 fewer
buffers, since each leaf now drives more registers), and the register pins
are about 5 ps slower, still 10 ps inside the limit.  The worst pin is again
a macro buffer input, 4.2 ps inside the limit.

Tree trials
~~~~~~~~~~~

The settings were chosen on trial layouts of the frozen netlist, each taken
to GDS on 4 threads and read with the clock report at SS under the 50 ps
limit.  The tree settings not named were those of run 006.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` buffers, levels
     - worst clock pin at SS
     - setup and hold in the flow's report
   * - A
     - sink limit 50 ps, cells at 10% of their capacitance limit
     - 311, 7
     - 58.7 ps, 55 pins over (macro buffer outputs, BUFx6f into 25 fF)
     - +44.7 ps, +3.1 ps
   * - B
     - as A, at most 30 um between tree cells
     - 529, 11
     - not read (insertion 337 ps, 90 ps over A)
     - +52.3 ps, +8.8 ps
   * - A1
     - as A, BUFx12f at the macros
     - 311, 7
     - 62.9 ps, 52 pins over (the nets the macro buffers tap)
     - +43.6 ps, +2.9 ps
   * - A2
     - as A1, cells at 8%
     - 342, 8
     - 55.8 ps, 11 pins over
     - +45.8 ps, +5.8 ps
   * - A3
     - as A1, cells at 6%
     - 529, 8
     - 48.9 ps
     - +49.0 ps, +9.5 ps
   * - A4
     - as A2, at most 60 um between tree cells
     - 349, 9
     - 57.9 ps, 13 pins over
     - +47.2 ps, +8.0 ps
   * - C1
     - as A2, BUFx12 in the tree and at the macros
     - 344, 8
     - 51.5 ps, 2 pins over
     - +44.2 ps, +2.2 ps
   * - C2
     - as C1, cells at 6%
     - 531, 9
     - 47.3 ps
     - +71.4 ps, -0.3 ps
   * - D1
     - as A3, BUFx12 at the macros, one macro a tapped net
     - 529, 8
     - 45.8 ps
     - +46.2 ps, +11.0 ps
   * - D2
     - as D1, BUFx12 in the tree
     - 531, 9
     - 47.4 ps
     - +41.8 ps, +1.1 ps

D1 is the committed setting, and run 007 reproduced it exactly on 8 threads.

Worst paths
-----------

From the sign-off timing reports (``timing/MODE/SS/setup.rpt`` and
``timing/MODE/FF/hold.rpt``).  func and mbist give the same paths.

.. list-table::
   :header-rows: 1

   * - check
     - startpoint
     - endpoint
     - slack
     - main stages
   * - setup, SS
     - ``m_axi_bid[0]``
     - ``u_writeback.outstanding[3]``
     - +46.5 ps
     - input delay 500 ps from the mean clock arrival, input buffer, two
       OR5 (BID decode), INVx3, three full adders of the outstanding-write
       count, AND2
   * - setup, SS
     - ``m_axi_bid[0]``
     - ``u_writeback.outstanding[2]``
     - +47.6 ps
     - the same path to the next bit of the count
   * - setup, SS
     - ``lkup_rsp_ready``
     - ``u_lookup.lkup_ready_q``
     - +56.5 ps
     - input delay 400 ps, input buffer, AND2, two inverters, three full
       adders of the response credit count, AND5
   * - hold, FF
     - ``s_axil_wdata[2]``
     - ``u_cfg.w_data_q[2]``
     - +10.2 ps
     - input delay 0 from the mean ``cfg_clk`` arrival, input buffer, one
       hold buffer, AO32; the capturing register is clocked 21.6 ps after
       the mean
   * - hold, FF
     - ``s_axil_wdata[5]``
     - ``u_cfg.w_data_q[5]``
     - +10.7 ps
     - the same structure
   * - hold, FF
     - ``s_axil_wdata[3]``
     - ``u_cfg.w_data_q[3]``
     - +11.0 ps
     - the same structure

Setup is limited by the port budgets: an input that arrives at half the
period leaves 365 ps for a four-bit count update, and the count's carry
chain is most of it.  Hold is limited by the AXI4-Lite write data inputs,
which have no minimum input delay and meet registers clocked later than the
mean, so the flow's hold repair (15 ps margin) is what keeps them positive.
The worst register-to-register setup path is +84.2 ps
(``u_streams.age[3][2]`` to ``u_streams.old_enough[3]``).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 007
   * - cell area (sign-off)
     - 9,941.6 um2
     - 9,904.8 um2
   * - workload power, TT
     - 121.5 mW (45 mW added to the macros)
     - 76.1 mW
   * - static IR drop, VDD and VSS
     - 1.08%
     - 0.71% and 0.60%
   * - mutants caught, all modules and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20 (first run); 28 of 30, 17 of 20 (second run)
   * - coverage, lines and branches
     - 98.7%, 97.7%
     - 98.7%, 97.7% (first run); 98.9%, 97.9% (second run)

A trial synthesis of the same RTL at 48 read-window entries
(``make synth READ_WINDOW=48 SYNTH_DIR=build/synth-w48``) gave 59,048 cells
and 12,310 flops, 9,012 cells in the tracker, against 57,076, 11,778 and
6,806 at 34 entries (*Orrville-HMB specification*, Read window).

The bench at commit aa205eb is the one of run 006.  The second run has
``write_through_meets_fill``, ``claim_with_reads_in_flight``,
``claim_far_above_window`` and the first form of ``drain_race``.  The
change that kills mutant 26 came after it and is counted by
``make function`` (tb/README.rst).

Not judged: the DRC deck ran on 85 of the die's 425 windows, as the command
samples a large die, and 41,170 markers in 13 rules that stock blocks break
too were left out; ASAP7 has no antenna rules; LVS traced metal and vias to
the cells' pins without extracting devices, and took the macros as black
boxes.  Paths through the macros rest on their typical-only view with a 10%
derate, and the macros' power is their view's estimate.
