014: release 1.5, ECO 2, the prefetch switch as a metal-only change
===================================================================

Release 1.5 adds ``CONFIG.NO_PREFETCH`` to the routed layout of release 1.4
(run 013) in the metal layers alone, with ten of its spare cells.  The
release run is ``make signoff`` at commit ebde22e in a fresh clone
beside the project with an empty build folder, on 8 sign-off jobs:
94 min 29 s, exit 0.  It rebuilt release 1.4 byte for byte (routed DEF sha1
52f9da24), ran the ECO stage on it, and signed off both levels.

ECO stage
---------

``make eco-flow`` took 63 s on the routed database of release 1.4.  The edit
joins 17 spare pins to the nets of named pins and moves 8 logic pins to new
drivers, after checking that each spare pin sits on its group's tie-low net
and each moved pin on the net that it leaves.  It lists 20 changed nets and
destroys their wiring.  The route session reads the edited DEF, turns the
77,947 other nets into special nets with their 1,646,170 wire and via shapes
as fixed special wiring, and routes the 20 nets: 635 um globally, 591 um in
detail, 441 vias, 4 spacing violations in the first pass and none after the
first optimization pass, in 8 s.  The splice puts the 20 routed nets into
the edited DEF, which defines the same vias, and the final report, the SPEF
and the GDS are written as variant ``eco2``.

.. code-block:: text

   changed nets: 20
     eco2_config_bit1_n             2 pins
     eco2_no_prefetch               3 pins
     eco2_prefetch_enable           5 pins
     eco2_prefetch_enable_n         4 pins
     eco2_read_word1                3 pins
     net4805                       29 pins
     spare_r05_lo                  18 pins
     spare_r11_lo                  27 pins
     ...
   spliced 20 routed nets into build/eco2/flow/spliced.def
   instances: 178288, fillers 96001, nets 77969

The stage's own path report, on the flow's parasitics in ``func``:

.. code-block:: text

   start slow: to u_cfg.rdata_q[1]$_DFFE_PP_/D setup    392.1 ps from u_ctrl.idle$_SDFF_PP1_/QN, hold     78.0 ps
   eco slow: to spare_r05_dffb/D      setup   1286.9 ps from u_cfg.aw_index_q[9]$_DFFE_PP_/QN, hold    119.0 ps
   eco slow: to spare_r11_dffb/D      setup    586.8 ps from spare_r05_dffb/QN, hold     89.7 ps
   eco slow: to u_cfg.rdata_q[1]$_DFFE_PP_/D setup    267.3 ps from s_axil_araddr[11], hold     79.0 ps
   eco fast: to spare_r05_dffb/D      setup   1530.5 ps from u_cfg.aw_index_q[9]$_DFFE_PP_/QN, hold     53.6 ps
   eco fast: to spare_r11_dffb/D      setup    725.5 ps from spare_r05_dffb/QN, hold     21.4 ps
   eco fast: to u_cfg.rdata_q[1]$_DFFE_PP_/D setup    550.7 ps from u_ctrl.idle$_SDFF_PP1_/QN, hold     35.5 ps

Through the moved loads of ``enabled`` the worst setup path at SS fell from
+254.4 to +205.5 ps (``u_ctrl.enabled`` to ``u_streams.claim_chunk[4]``),
one NAND2 and its wire longer, and the worst hold path at FF on the new nets
is +21.4 ps, into the ``clk`` copy of the bit.  No hold cell was needed, so
no spare hold buffer was taken.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS orrville_hmb_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       13 of 13 items passed, 271 s
   PASS  bench        16 of 16 items passed, 1140 s
   PASS  slack        54 of 54 items passed, 1185 s
   PASS  equiv        6 of 6 items passed, 1210 s
   PASS  power        4 of 4 items passed, 1549 s
   PASS  rtl          6 of 6 items passed, 1800 s
   PASS  mutants      2 of 2 items passed, 2050 s
   PASS  clocks       24 of 24 items passed, 2491 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       2 of 2 items passed, 349 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=59431 cell_area_um2=10539 power_mw=22.485 period_ns=0.909
            setup_slack_ns=0.038363 hold_slack_ns=0.009209 timed_endpoints=88626 exceptions=4
   SIGNOFF PASS orrville_hmb_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The base level's figures equal run 013's (setup +38.8 ps, hold +9.5 ps,
22.483 mW) and its routed DEF is run 013's byte for byte.  The ECO level's
rows of runs/signoff.csv come from a whole ``--record`` run at commit
ebde22e's parent, 912d6dc (SIGNOFF PASS, 30 checks), whose routed ECO DEF
(sha1 3e446543) the release run rebuilt byte for byte.  The project's own
scripts and the hand-off checks passed on both levels beside the two runs,
and the views of release 1.5 are in build/handoff-eco2/; doc/pins.rst
generated from the ECO abstract is unchanged.  The synthesized netlist of
the patched RTL, which the equivalence check reads, has 59,431 cells against
59,538 of the RTL of release 1.4.

The frozen check at level ``orrville_hmb_eco2`` compares the ECO layout with
the routed DEF of release 1.4 from the same build: ports, pins, pin order,
outline, placement, clock tree and base layers unchanged, layers V7, M8, V8
and M9 unchanged, and M1 changed only on the 18 listed nets, every one of
them used.  The ECO's goals read 0 cells added, removed, moved and resized
and 20 nets rerouted, the 20 that the stage lists.  An exception list that
also named ``u_cfg._0114_`` and ``u_cfg._0773_``, which the stage rerouted
with their V1 where it was, was rejected as naming no change, so the
exceptions are exactly the nets whose M1 changed (R40).  The equivalence
check proved the ECO netlist equal to the patched RTL synthesized, and the
RTL check to the patched RTL, with the spare flop of r11 paired with
``no_prefetch_q`` and that of r05 with ``u_cfg.no_prefetch_q`` (R42).

Masks
-----

``make eco-masks`` compares the GDS of the two levels layer by layer,
shapes merged and texts by string and place.

.. code-block:: text

   differs 21/0 V1 drawing: 45 shapes added (0.0146 um2), 37 removed (0.0120 um2), 0 texts differ
   differs 20/0 M2 drawing: 41 shapes added (0.0630 um2), 53 removed (0.4025 um2), 0 texts differ
   differs 40/0 M4 drawing: 74 shapes added (3.8121 um2), 10 removed (0.3709 um2), 0 texts differ
   differs 50/0 M5 drawing: 66 shapes added (7.0599 um2), 5 removed (1.1346 um2), 0 texts differ
   differs 70/0 M7 drawing: 4 shapes added (0.3530 um2), 0 removed (0.0000 um2), 0 texts differ
   layers compared: 43, differing: 12: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing,
     35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing,
     65/0 V6 drawing, 70/0 M7 drawing

M1 (19/0) compares equal after merging, while the frozen check, which counts
each via on every layer that it spans, reports the 18 nets on M1.  The M1
mask of release 1.4 therefore serves release 1.5 as drawn, and the
exceptions are the frozen check's view of the same V1 changes.  Its self-test compares the GDS of
release 1.4 with itself and must fail the same test.

Spares
------

``make check-spares-eco`` reads eco/taken_spares.txt on the routed ECO
layout: the ten taken spares are off their ties and drive logic, the other
736 keep their ties and unloaded outputs, the two taken flops stay on their
chains, and the reach is measured over the 43 groups that stay full.  Its
self-test damages the ECO layout and the list six ways (a taken gate left on
its tie, an untaken spare of r05 moved off its tie, a taken flop taken off
its chain, r02's AOI22 taken as well, a list naming a cell that is no spare,
a taken gate's output cut), and each copy fails in its rule.  The base
self-test gains a group whose cell is moved 3 um (compactness).

.. code-block:: text

   taken: 10 spare cells taken in 2 groups
   compactness: farthest cell from its group's centre: rows 1.57 um (r00 inv1), gap 1.75 um (g3 inv1), channels 0.70 um (cj tiehi), bound 2.5 um
   chains: 26 chains, 11862 flops, 221 to 466 a chain, 79 spare flops
   reach: r05 is not full, no unused AND2, AOI22, NAND2, cfg_clk flop
   reach: measured over the 43 of 44 groups that keep an unused cell of every kind
   reach: rows: 53947 cells, largest 27.7 um at orrville_hmb_2 (nearest cj)
   reach: gap: 16586 cells, largest 22.2 um at rebuffer7566 (nearest g2)
   reach: channels: 5501 cells, largest 25.2 um at macro_clock6869 (nearest cj)
   spare check: every rule met
   selftest reach_group_taken: caught (exit 1, 1 failures)
       FAIL reach: rows: 82 logic cells are over 30.0 um from every group, worst 35.5 um at input228 (nearest r04)

doc/spares_eco2.rst is generated from the ECO layout with the taken cells
marked, and doc/spares.rst stays the map of release 1.4; each level's map
check compares its own (R41).  No spare hold buffer was taken, and 736
spares in 44 groups, 43 of them full, remain for later changes.

Before and after
----------------

Release 1.4 is run 013 (the same layout is rebuilt in this run); release 1.5
is the ECO level of this run.  Timing is sign-off's with extracted
parasitics, clock figures are from ``make clock-report`` and ``make
eco-clock-report``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 013)
     - release 1.5 (run 014, ECO level)
   * - setup, ``func`` and ``mbist``, SS / FF
     - +38.8 / +215.6 ps
     - +38.4 / +215.3 ps
   * - setup, ``shift``, SS / FF
     - +4,212.6 / +4,560.0 ps
     - +4,212.3 / +4,559.7 ps
   * - hold, every mode, SS / FF
     - +17.4 / +9.5 ps
     - +17.1 / +9.2 ps
   * - worst setup path, SS
     - ``lkup_rsp_ready`` to ``u_lookup.lkup_ready_q``
     - the same
   * - worst hold path, FF
     - ``m_axi_rid[5]`` to ``u_tracker.r_entry[33]``
     - the same
   * - new paths, setup at SS / hold at FF (stage report)
     - none
     - bit write +1,286.9 / +53.6 ps, crossing into ``clk`` +586.8 / +21.4
       ps, read data bit 1 +267.3 / +35.5 ps (release 1.4: +392.1 / +30.8),
       stream table's enable loads +205.5 ps at SS (release 1.4: +254.4)
   * - timed endpoints
     - 88,620
     - 88,626
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - nets rerouted
     - none
     - 20 (18 with an M1 change)
   * - spares taken and left
     - 0 of 746
     - 10 taken in r05 (7) and r11 (3), 736 left, 43 of 44 groups full
   * - reach, rows / gap / channels
     - 27.7 / 22.2 / 25.2 um over 44 groups
     - 27.7 / 22.2 / 25.2 um over 43 full groups
   * - clock pin slew, SS / TT / FF
     - 48.4 / 42.8 / 40.6 ps
     - 48.4 / 42.8 / 40.6 ps
   * - register pin slew, TT
     - 28.3 ps
     - 28.3 ps
   * - ``clk`` insertion, mean at SS / FF
     - 323.2 / 200.4 ps
     - 323.3 / 200.5 ps
   * - ``clk`` register skew, SS
     - 31.3 ps
     - 31.3 ps
   * - workload power, TT
     - 22.48 mW
     - 22.49 mW
   * - static IR drop
     - 0.46%
     - 0.46%
   * - scan chains
     - 26, 221 to 466 flops
     - 26, 221 to 466 flops, the two taken flops on theirs
   * - cell area, utilization, SLVT
     - 10,539.2 um2, 61.1%, 0%
     - the same cells
   * - coverage, mutants
     - 98.9% / 95.7%, 27 of 30 and 16 of 20 (base RTL)
     - 98.9% / 95.7%, 27 of 30 and 16 of 20 (patched RTL, its own draw)

Bench
-----

The patched bench (eco/bench.patch, tb/README.rst, ECO 2 bench) reads
``CONFIG`` back with both bits in every run, and its ``no_prefetch`` run sets
the bit 48 times: with a claim pending, with chunks in flight, at the map's
end, set and cleared six edges apart, with ``DRAIN`` in the same write, and
with each reset alone at its minimum length at edges around W, each followed
by an access in the first cycle after it.  On the AR channel it saw at most
one chunk read accepted from W+2 on (the AR queue allows two, the last at
W+3) and the first chunk read 7 to 10 edges after a clear where a stream
waits.  The bench's goals hold with the bit clear (15.998 bytes a cycle, one
hit lookup a cycle, hit latency 4).

.. code-block:: text

   no_prefetch: 48 sets, at most 1 chunk reads accepted from the second edge after a set (bound 2), the last 3 edges after its set
   no_prefetch: first chunk read 7 to 10 edges after clearing in 3 timed checks (bound 12), 604 at most elsewhere; 10 reset cases in the crossing
   test no_prefetch ended at cycle 65319: 267 lookups, 0 updates, 1289 chunk reads, 360 line reads

The workload with the bit set before ENABLE (``make
eco-workload-no-prefetch``, a figure with no bound) serves 0.0010 lookups a
cycle with 20 line reads and no chunk read over its 20,000-cycle window,
since every lookup then holds the pipeline for a host latency of 1,000
cycles; with the bit clear the same phase runs at one lookup a cycle.

.. code-block:: text

   FIGURE no_prefetch_lookups_per_cycle 0.0010
   FIGURE no_prefetch_line_reads 20
   FIGURE no_prefetch_chunk_reads 0

The two faults of ECO 2 fail the bench in the sign-off's faults check, and
the bench fails on the RTL of release 1.4.  Coverage of the patched RTL is
98.9% of lines and 95.7% of branches, and its own mutant draw gives 27 of
30 and 16 of 20.  Its survivors are the six changes of earlier releases
listed in tb/README.rst and ``first_bank[1]`` of ring 2 (release 1.3's
mutant 27), which ``make mutant-tests`` catches on the unchanged ring bank;
none is in the logic of ECO 2.

DRC windows
-----------

``python3 scripts/eco_windows.py START.def ECO.def FOLDERS`` lists the 10 um
windows that hold a wire of a changed net in either layout and those that
the given draws read.  The 20 changed nets lie in 30 windows.  The draws ran
on the ECO layout of the record run's build, whose routed DEF the release
run rebuilt byte for byte (sha1 3e446543): the whole sign-off before the record run (seed 1, the release draw's
windows) and seeds 2 to 9 with ``signoff run
signoff/orrville_hmb_eco2.toml -j 2 --only drc --seed N``, each with its own
``--out``.  The draws pick the same windows as on release 1.4, since the
outline is the same.

.. list-table::
   :header-rows: 1

   * - draw
     - windows read
     - of them new
     - changed-wire windows read, cumulative
     - markers, all in stock classes
   * - seed 1 (the release draw's windows)
     - 85
     - 85
     - 9 of 30
     - 44,849
   * - seed 2
     - 85
     - 56
     - 16
     - 45,123
   * - seed 3
     - 83
     - 28
     - 18
     - 42,933
   * - seed 4
     - 85
     - 28
     - 21
     - 42,165
   * - seed 5
     - 85
     - 10
     - 22
     - 42,901
   * - seed 6
     - 85
     - 16
     - 23
     - 41,212
   * - seed 7
     - 85
     - 14
     - 24
     - 43,960
   * - seed 8
     - 85
     - 5
     - 24
     - 45,509
   * - seed 9
     - 85
     - 5
     - 24
     - 43,628

The nine draws read 247 of the 425 windows and 24 of the 30 that hold a
changed wire.  No draw found a marker beyond the rule classes that stock
blocks break too (13 a draw, 14 in seeds 8 and 9).  Six windows with a
changed wire were read by no draw: (2,1), (2,2), (3,2), (3,6) and (4,2),
from x 20 um to 50 um and y 10 um to 70 um, around the configuration slave
and r05, and (7,9), x 70 to 80 um and y 90 to 100 um, on the wire to r11
(window index = position // 10 um).

What failed or was not checked
------------------------------

- The first whole sign-off of the ECO level, before the bench patch was in,
  failed the bench, coverage, mutants and gatesim on the locked bench's
  read of ``CONFIG`` (3 where 1 was expected), which is the change itself;
  every layout, timing and logic check passed in it.  The first frozen run
  named the two nets whose V1 stayed among the M1 exceptions and was
  rejected for it.
- Six of the 30 DRC windows that hold a changed wire, five of them around
  the configuration slave and r05, were read by none of the nine draws.
- The bench reached only one of the two chunk reads that the AR queue
  allows after W+2, times a resume to 12 edges only where the stream's state
  is known, and has no case with the bit set during BIST, with a read that
  ends in an error, or under both resets together.
- The ECO bench's mutant draw leaves seven survivors outside the ECO's logic;
  mutant 28 changes outputs and is caught only by the project's ring fill
  test on the unchanged ring bank.  A case of the patched bench that catches
  it was written but is not part of this release.
- The clock pin slew at SS is still 48.4 ps against 50 ps, on the tree of
  release 1.4, which the ECO does not touch.
- Unchanged from release 1.4: mutants 15, 103 and 27 of the base level's draw
  survive the locked bench (two proved to change no output, one caught by
  the ring fill test); the macros' timing and power rest on a typical-only
  view; the open-gate equivalence is not run.
