013: release 1.4, spare cells for metal-only changes
====================================================

Release 1.4 is release 1.3 laid out again with 44 groups of spare cells in
its base layers, and with ``scan_en`` left free in the ``shift`` mode.  The
RTL, the locked bench, the synthesized netlist (59,538 cells), the outline,
pins, pin order, macro places and clocks are those of release 1.3.  The
release run is ``make signoff`` at commit 4e22f02 in a fresh clone beside
the project with an empty build folder, on 8 sign-off jobs: 39 min 21 s,
exit 0.

Spares in the flow
------------------

``flow/scripts/spares.tcl`` runs right after global placement, ahead of the
scan stitching, and reads the core, the macro array, the gap and the channel
fences from the database.  It places 26 groups over the rows, 9 on the gap's
centre line and 9 in the pair channels as fixed instances, ties each group's
gate inputs and flop D pins to its tie-low cell, marks the gates, tie cells
and tie nets don't-touch, and puts the 79 flops on the ``clk`` or
``cfg_clk`` net and on ``scan_en``.  The stitching then takes them by
location.  The channel hook keeps a channel's own spare group in its fence.

The first two attempts stopped in the hook (a placement status that the
database does not take, and a tie net marked don't-touch before its loads
were connected).  The third reached placement in 34 s and the GDS 78 s
later, and was kept.  At placement the flow's estimate met 909 ps with no
setup miss.  Global routing used 25.59% of the tracks with 268 overflowing
gcell edges, against 25.67% and 268 in release 1.3, and detailed routing
ended with no violation.  The flow's own report read +38.5 ps setup at SS
and +7.6 ps hold at FF (release 1.3: +49.9 and +7.9).  No ECO was needed
after routing.

.. code-block:: text

   spare cells: 44 groups, 746 cells, 79 flops
   scan chains: 26, clk flops 11641, cfg_clk flops 221

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              732948        249867           34.09%             2 /  0 / 86
   Total          4551007       1164706           25.59%             6 /  5 / 268

The spare flops join the ungated ``clk`` tree as sinks, and the tree builder
made the root tree one level deeper than in release 1.3 (9 levels against 8,
1,004 clock buffers against 1,064): the mean ``clk`` insertion rose from
285.6 to 323.2 ps at SS and the worst clock pin slew from 42.8 to 48.4 ps,
at a level-4 buffer's input.  The worst port path lost 18 ps and the worst
register-to-register path 12 ps (+62.9 to +50.6 ps, ``u_streams`` age to
victim).  Port budgets count from a reference register near the mean
arrival, and the worst path is now ``lkup_rsp_ready`` into
``u_lookup.lkup_ready_q``, whose register is clocked 58 ps before that
reference.

One alternative was built to GDS in a scratch tree and not taken: the spare
flops taken off their clock for the tree build and put on the nearest
ungated leaf net after it.  The root tree went back to 8 levels (282.0 ps
mean insertion at SS), and the flow's own report read +41.7 ps setup at SS
and +9.9 ps hold at FF against +38.5 and +7.6.  But the tree took 1,189
buffers, the register skew at SS rose from 31.3 to 39.5 ps, and the spare
flops' own clock pins became the worst register pins of the tree (45.6 ps at
SS), since a spare far from any ungated register hangs on a long wire.  The
specification has the tree builder reach and balance the spare flops, and
the gain was 3 ps in an estimate, so the first layout stands.

Capture timing
--------------

``flow/constraints/shift.sdc`` no longer holds ``scan_en`` at 1, so
``shift`` times the chains, the capture cycle at 100 MHz with both clocks in
phase, and ``scan_en`` itself on the 5 ns shift budget into every SE pin and
every clock gate's test enable.  The sign-off configuration takes the
netlist, layout and GDS from variables, so the routed layout of run 012 was
timed under the new constraints with ``signoff run --only timing -D
synth=... -D layout=... -D gds=...`` (all 8 timing checks passed).  In
``shift`` its worst setup path is now ``scan_en`` into a macro gate's enable
(+4,214.3 ps) and its worst hold path ``scan_en`` into the SE pin of a
configuration register (+9.3 ps at FF), against +4,433.2 ps and the
``func`` hold figures with ``scan_en`` held.  ``func`` and ``mbist`` are
unchanged.  The hand-off checks were brought to the new mode: the ``shift``
models carry setup and hold on ``scan_en``, and the model timing check
leaves it free.

Verdict
-------

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 382 s
   PASS  slack        54 of 54 items passed, 486 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  power        4 of 4 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 1793 s
   PASS  clocks       24 of 24 items passed, 1894 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 176 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=59538 cell_area_um2=10539 power_mw=22.483 period_ns=0.909
            setup_slack_ns=0.038833 hold_slack_ns=0.009465 timed_endpoints=88620 exceptions=4
   SIGNOFF PASS orrville_hmb_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The flow rebuilt byte for byte (routed DEF sha1 52f9da24) the layout of the
whole ``--record`` run at commit 8f414c8 (SIGNOFF PASS, 29 checks, 34 min
44 s), whose figures are the rows of runs/signoff.csv.  The equivalence and
RTL checks passed with the 746 spare cells in the final netlist, and the
structure check found no undriven net or unlisted constant output among
them.  The spare flops' D pins are tied
low, so they hold 0 after a capture, and nothing reads their outputs but
the next flop's SI.  No ECO stage was needed after routing.  Against the
routed layout of release 1.3 the die, the 18 macro places and orientations
and the 791 pins are unchanged, the abstract is equal to the record run's,
and doc/pins.rst generated from it is unchanged (``make pin-table-check``).

The project's own scripts and the hand-off checks passed beside it: scan
shift through all 26 chains with the spare flops, the reset check on the RTL
and the final netlist, BIST once for each macro, the clock report at SS, TT
and FF in every mode (0 of 11,862 registers unclocked) with its self-test,
the floorplan and spare checks on the placed and the routed layout, the
spare map against doc/spares.rst, SLVT 0%, the gate proofs, both mutant
proofs, the 1 us workload run, the port traces with their self-test, and
the hand-off views with their checks and self-tests.  The ``func`` model at
SS reads 18.8 to 39.8 ps pessimistic on the inputs and within 1.0 ps on the
outputs; the ``shift`` models have setup and hold on ``scan_en``.

Spare check
-----------

``make check-spares`` and ``make check-spares-routed`` passed on the
placed and the routed layout, and the floorplan check found only each
channel's own group among the channel cells.  The self-test's ten damaged
copies of the placed layout each failed in the rule that they break.

.. code-block:: text

   mix: 44 groups (26 row, 9 gap, 9 channel), 746 cells, 6 corner groups
   mix: 79 flops, 6 on cfg_clk, 73 on clk
   mix: spare cell area 85.5 um2, 0.81% of 10539.2 um2 of standard cells without taps and fill
   chains: 26 chains, 11862 flops, 221 to 466 a chain, 79 spare flops
   reach: 76034 logic cells, largest distance 27.7 um at orrville_hmb_2 (nearest cj)
   reach: rows: 53947 cells, largest 27.7 um at orrville_hmb_2 (nearest cj)
   reach: gap: 16586 cells, largest 22.2 um at rebuffer7566 (nearest g2)
   reach: channels: 5501 cells, largest 25.2 um at macro_clock6869 (nearest cj)
   spare check: every rule met

   keep-outs: channel of ring 2 bank 1: 420 collar and register cells, 17 gates rebuilt by repair on the collars' own nets, 9 cells of its spare group
   floorplan check: every target met

The worst cell in the rows, ``orrville_hmb_2``, is a tie cell of synthesis
in the strip between the journal pair and the north core edge, 27.7 um from
the journal channel's group.  On the placed layout the reach is 27.7, 22.1
and 25.2 um.  On the routed layout 37 gates rebuilt by repair stand in five
channels (release 1.3: 39 in six), each driving only collar cells.

Before and after
----------------

Release 1.3 is the routed layout of run 012, timed again under the new
``shift`` constraints; release 1.4 is this run.  Timing is sign-off's with
extracted parasitics, clock figures are from ``make clock-report``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 012 layout, new ``shift``)
     - release 1.4 (run 013)
   * - setup, ``func`` and ``mbist``, SS / FF
     - +56.8 / +208.8 ps
     - +38.8 / +215.6 ps
   * - worst setup path, SS
     - ``m_axi_rid[2]`` to ``u_tracker.r_line_beat``
     - ``lkup_rsp_ready`` to ``u_lookup.lkup_ready_q``
   * - setup, ``shift``, SS / FF
     - +4,214.3 / +4,565.5 ps (``scan_en`` to a gate's enable)
     - +4,212.6 / +4,560.0 ps (``scan_en`` to a gate's enable)
   * - hold, ``func`` and ``mbist``, SS / FF
     - +30.8 / +12.4 ps
     - +17.4 / +9.5 ps
   * - hold, ``shift``, SS / FF
     - +14.0 / +9.3 ps (``scan_en`` to SE pins)
     - +17.4 / +9.5 ps
   * - worst hold path, FF
     - ``scan_en`` to ``u_cfg.base_hi_q[26]`` SE (shift)
     - ``m_axi_rid[5]`` to ``u_tracker.r_entry[33]`` (every mode)
   * - timed endpoints
     - 88,304 (75,027 with ``scan_en`` held in run 012)
     - 88,620
   * - cells placed, of them spare
     - 76,661, none
     - 76,780, 746 in 44 groups (79 flops)
   * - cell area, spare share
     - 10,526.4 um2
     - 10,539.2 um2, spares 85.5 um2 (0.81%)
   * - utilization
     - 61.1%
     - 61.1%
   * - SLVT share
     - 0%
     - 0%
   * - workload power, TT
     - 22.37 mW
     - 22.48 mW
   * - static IR drop
     - 0.52%
     - 0.46%
   * - clock pin slew, SS / TT / FF
     - 42.8 / 36.4 / 34.2 ps
     - 48.4 / 42.8 / 40.6 ps
   * - register pin slew, TT
     - 28.4 ps
     - 28.3 ps
   * - ``clk`` insertion, mean at SS / FF
     - 285.6 / 178.0 ps
     - 323.2 / 200.4 ps
   * - ``clk`` register skew, SS / FF
     - 35.8 / 22.2 ps
     - 31.3 / 18.4 ps
   * - levels of the ``clk`` root tree
     - 8
     - 9
   * - scan chains
     - 26, 215 to 463 flops
     - 26, 221 to 466 flops
   * - reach, rows / gap / channels
     - no spare
     - 27.7 / 22.2 / 25.2 um
   * - DRC windows read by the release draw
     - 85 (run 012)
     - 85, 83 of them the windows of run 012's draw; 0 markers beyond
       the stock classes

Cells by class
--------------

With the same netlist, run 012 placed 76,661 standard cells and run 013
76,780, of which 746 are spares, so the other cells fell by 627.  Both
figures count every placed standard cell but taps and fillers, from the
routed DEF, so they were counted the same way and the record stands.  The
table counts both routed layouts by class, from the instance names that
each step of the flow gives its cells.

.. list-table::
   :header-rows: 1

   * - class
     - run 012
     - run 013
     - change
   * - clock buffers (``clkbuf``, ``clkload``)
     - 1,064
     - 1,004
     - -60
   * - repair buffers and inverters (``rebuffer``)
     - 4,996
     - 4,764
     - -232
   * - slew repair (``load_slew``)
     - 56
     - 39
     - -17
   * - port buffers (``input``, ``output``)
     - 712
     - 712
     - 0
   * - hold cells (``hold``)
     - 10,873
     - 10,634
     - -239
   * - tie cells
     - 19
     - 19
     - 0
   * - logic of synthesis, and gates remapped by repair (``remap``)
     - 58,941 (691 remapped)
     - 58,862 (779 remapped)
     - -79
   * - spares
     - 0
     - 746
     - +746
   * - total
     - 76,661
     - 76,780
     - +119

The cause is timing repair, not the count.  The spare groups are fixed
before repair, so placement and every repair step after it start from other
positions.  Setup repair took a different course: 232 fewer rebuffers and 17
fewer slew buffers, and its remapping replaced 167 more gates of synthesis by
88 more remapped gates (-79 net).  Hold repair, which follows the tree, then
needed 239 fewer hold cells.  The clock tree holds 60 fewer buffers.  The
counts were made on the two routed DEFs (run 012's, sha1 91c62f4f, and run
013's, sha1 52f9da24), with the class read from each instance's name prefix.

DRC windows
-----------

The deck reads 85 of the die's 425 windows of 10 um a draw, and ``--seed``
draws others.  The release draw is the release run's; seeds 2 to 5 ran
after it with ``signoff run signoff/orrville_hmb_1100mhz.toml -j 3 --only
drc --seed N``, each with its own ``--out``, on the record run's layout,
whose routed DEF is the release run's byte for byte.  ``python
scripts/drc_windows.py --spares doc/spares.rst FOLDERS`` names the windows
read and the spare groups whose centres lie in them.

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
     - 44,825
     - in the release run
   * - seed 2
     - 85
     - 56
     - 0
     - 45,100
     - 22 min
   * - seed 3
     - 83
     - 28
     - 0
     - 42,919
     - 20 min
   * - seed 4
     - 85
     - 28
     - 0
     - 42,135
     - 19 min
   * - seed 5
     - 85
     - 10
     - 0
     - 42,865
     - 19 min

The five draws read 207 of the 425 windows, and 33 of the 44 spare group
centres lie in them (10 in the release draw alone): 21 row groups, all 9
gap groups and the channel groups of ring 0 bank 0, ring 1 bank 1 and ring
3 bank 0.  No draw found a marker beyond the classes that stock blocks
break too.

What failed or was not checked
------------------------------

- No metal-only change was made.  That the spares can be taken into use with
  V1 to M7 alone rests on their ties and places, which the spare check reads;
  the change itself and its frozen check are the next release.
- The worst clock pin slew at SS is 48.4 ps against the 50 ps limit, 1.6 ps of
  margin, at a buffer of the deeper root tree.  Setup at SS lost 18 ps against
  release 1.3 and hold at FF 2.9 ps; both are met.
- The spare check counts the groups and reads their mix, ties, chains and
  centres, but not how tightly a group's cells sit together: a cell placed
  far from its group would only move the group's centre.  The expected counts
  (26, 9 and 9 groups, 6 corner groups) are constants of the check.
- DRC read 207 of the 425 windows over the release draw and seeds 2 to 5;
  218 windows, and 11 of the 44 spare groups (5 row groups and 6 channel
  groups among them), lie in windows that no draw read.
- Unchanged from release 1.3: mutants 15, 103 and 27 (of the sign-off's
  draw) survive the locked bench, the first two proved to change no output
  and the third caught by the ring fill test; the macros' timing and power
  rest on a typical-only view; the open-gate equivalence is not run.
