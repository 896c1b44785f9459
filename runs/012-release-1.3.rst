012: release 1.3, the 1.1 GHz grade
===================================

Release 1.3 is Orrville-HMB at 1.1 GHz, laid out again from RTL with the
outline, pins, pin order, ports, macro places and modes of release 1.2.  The
steps that led to it are in run 011.  The release run is ``make signoff`` at
commit 4701d67 in a fresh clone beside the project with an empty build
folder, on 8 sign-off jobs: 34 min 26 s, exit 0.

The flow rebuilt run 011's layout byte for byte (routed DEF sha1 91c62f4f;
the GDS equal to run 011's apart from its date records).  Against the routed
layout of release 1.2 the die area, the 18 macro placements and orientations
and the 791 pins with their layers and places are identical; only the net
name on ``scan_out[25]`` differs (``scan_out_buffered_25``).  doc/pins.rst,
generated from the new abstract, is unchanged (``make pin-table-check``).

Verdict
-------

.. code-block:: text

   PASS  slack        51 of 51 items passed, 624 s
   PASS  clocks       24 of 24 items passed, 1322 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  mutants      2 of 2 items passed, 1573 s
   PASS  ir           2 of 2 items passed, 1583 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 157 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=59538 cell_area_um2=10526 power_mw=22.374 period_ns=0.909
            setup_slack_ns=0.056843 hold_slack_ns=0.012417 timed_endpoints=75027 exceptions=5
   SIGNOFF PASS orrville_hmb_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock was compared with the locked files, the bench is the locked bench
of the grade, and both faults of the write response (``tests/faults/``)
failed the bench in their copies.  No ECO stage was needed after routing:
the routed layout met every check as built.

The project's own scripts and the hand-off checks passed beside it: scan
shift through all 26 chains, the reset check on the RTL and the final
netlist, BIST once for each of the 18 macros, the clock report at SS, TT and
FF in every mode with its self-test, the floorplan check on the placed and
the routed layout, SLVT 0%, the gate proofs, both mutant proofs, the 1 us
workload run (15.303 bytes a cycle), the port traces against release 1.2
with their self-test, and the hand-off views with ``handoff-check``,
``handoff-timing``, ``handoff-layout``, ``pin-table-check`` and their
self-tests.  The ``func`` model at SS reads 17.7 to 37.1 ps pessimistic on
the inputs and within 0.9 ps on the outputs.

.. code-block:: text

   clock report: mode shift, corner slow
   registers without a rising clock edge: 0 of 11783
   macro clock pins without a rising clk edge: 0 of 18
   clock slew within the 50 ps limit at 14271 pins

   keep-outs: channel of ring 2 bank 1: 416 collar and register cells, 19 gates rebuilt by repair on the collars' own nets
   keep-outs: channel of ring 3 bank 1: 428 collar and register cells, 13 gates rebuilt by repair on the collars' own nets
   floorplan check: every target met

On the routed layout 39 gates rebuilt by repair stand in six channels
(ring 0 banks 0 and 1 one each, ring 1 bank 1 four, ring 2 bank 1 nineteen,
ring 3 bank 1 thirteen, the journal one), every one driving only collar
cells; the flow took no cell out of a group.

Before and after
----------------

Release 1.2 is run 010 (the ECO level at 1.0 GHz); release 1.3 is this run.
Timing is sign-off's, SS and FF, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 010)
     - release 1.3 (run 012)
   * - ``clk`` period, ``cfg_clk`` period
     - 1,000 ps, 2,000 ps
     - 909 ps, 1,818 ps
   * - setup, ``func`` and ``mbist``, SS / FF
     - +50.1 / +247.8 ps
     - +56.8 / +208.8 ps
   * - setup, ``shift``, SS / FF
     - +4,277.6 ps / not recorded
     - +4,433.2 / +4,679.2 ps
   * - hold, every mode, SS / FF
     - +12.1 / +13.4 ps
     - +30.8 / +12.4 ps
   * - worst setup path at SS
     - ``m_axi_bid[2]`` to ``u_writeback.outstanding[3]`` (port path)
     - ``m_axi_rid[2]`` to ``u_tracker.r_line_beat`` (port path)
   * - worst hold path at FF
     - ``s_axil_wdata`` to ``u_cfg.w_data_q``
     - ``u_ring2.f_data[5][115]`` to ``u_ring2.f_data[0][116]`` (scan
       path)
   * - cells from synthesis, placed
     - 58,900, 79,896
     - 59,538, 76,661
   * - cell area, utilization routed
     - 10,786.7 um2, 61.7%
     - 10,526.4 um2, 61.1%
   * - SLVT share
     - 0%
     - 0%
   * - workload power at TT
     - 20.64 mW
     - 22.37 mW
   * - static IR drop
     - 0.82%
     - 0.52%
   * - clock pin slew, SS / TT / FF
     - 42.0 / 34.9 / 32.9 ps
     - 42.8 / 36.4 / 34.2 ps
   * - ``clk`` insertion mean SS / FF, spread at SS
     - 287.9 / 178.0 ps, 34.2 ps
     - 285.6 / 178.0 ps, 35.8 ps
   * - RTL changes
     - ECO 1 (response registers)
     - ECO 1 folded; B channel registered in the write-back
   * - DRC windows read
     - 85 in the release draw, 273 of 425 over 14 draws
     - 85 in the release draw, 236 of 425 over the release draw and
       seeds 2 to 7

Classes on the release layout
-----------------------------

``make timing-classes CLASSES_SLACK=150`` on the release layout (``func``,
SS, OpenROAD's timer with the sign-off constraints) gives the worst slack of
each class of the gap table, none failing:

.. code-block:: text

   class                  endpoints   worst ps  worst path (start -> end, stages)
   port paths                   269       58.2  m_axi_rid[2] -> u_tracker.r_line_beat, 8 stages
   ring read                    164       95.7  u_ring0 macro -> u_lookup.q_ppa[7][2], 21 stages
   register to register         762       57.2  u_streams.pair_low_age[2] -> u_streams.victim[0], 34 stages
   clock-gate enables             9      109.3  u_tracker.r_entry[9] -> a ring 2 fill-line gate, 26 stages
   clk to cfg_clk                 0          -  none within 150 ps

DRC windows
-----------

The deck reads 85 of the die's 425 windows of 10 um a draw, and ``--seed``
draws others.  The release draw is the release run's; seeds 2 to 4 ran with
``signoff run signoff/orrville_hmb_1100mhz.toml -j 3 --only drc --seed N``,
each with its own ``--out``, on the layout of run 011, whose routed DEF is
the release run's byte for byte and whose GDS equals it apart from date
records.  ``scripts/drc_windows.py`` names the windows read.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not read before
     - markers beyond the stock classes
     - stock markers
     - time
   * - release draw (seed 1)
     - 85
     - 85
     - 0
     - 45,229
     - in the release run
   * - seed 2
     - 85
     - 56
     - 0
     - 45,233
     - 19 min
   * - seed 3
     - 84
     - 29
     - 0
     - 43,235
     - 19 min
   * - seed 4
     - 85
     - 25
     - 0
     - 43,501
     - 17 min
   * - seed 5
     - 85
     - 11
     - 0
     - 43,304
     - 31 min (two jobs)
   * - seed 6
     - 84
     - 17
     - 0
     - 41,637
     - 29 min (two jobs)
   * - seed 7
     - 85
     - 13
     - 0
     - 44,380
     - 30 min (two jobs)

The release draw and seeds 2 to 4 read 195 distinct windows, and seeds 5 to
7, run after the release record, 41 more: 236 of 425 in all, and 189 windows
were read by no draw.  No draw found a marker beyond the 13 stock classes.

Not checked
-----------

Macro timing and power rest on a typical-only view with a 10% derate.  LVS
traces metal to the cells' pins and extracts no device.  The locked bench's
mutant draw leaves mutants 15 and 103 (proved to change no output) and
mutant 27 (caught by ``make mutant-tests``, which the sign-off does not
count at a release) as survivors: 27 of 30 and 16 of 20 against the bars of
26 and 14.  ATPG and timing models of ``mbist`` were not made.

