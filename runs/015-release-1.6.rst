015: release 1.6, the compact derivative at 62% starting utilization
=====================================================================

Release 1.6 lays the netlist of release 1.5 (the RTL with eco/rtl.patch,
59,431 cells from synthesis) out again in the outline that 62% starting
utilization gives, a die of 233.172 x 155.520 um against 249.156 x 166.050
um, as the level ``orrville_hmb_compact``.  The first floorplan that the
region table chose routed with no violation and passed the whole sign-off,
so no other floorplan was built beyond its floorplan stage.

Floorplan choice
----------------

``make compact-regions`` built the two candidate floorplans of the plan to
the floorplan stage and counted the cells of the routed layout of release 1.5
in each region (*Orrville-HMB floorplan*, Compact derivative).  Candidate A,
the gap one 2.16 um step lower with the journal pair over the array, would
fill the west strip to 75.6% and the gap to 64.5%.  Candidate B, each pair
channel one step narrower with the journal pair in a 50.3 um west strip,
would fill no region beyond 62.4% and the gap to 61.3%.  B was built.

Layout runs
-----------

The flow is the base flow with ``flow/config_compact.mk``: outline
223.452 x 149.040 um, pair channels requested at 9.84 um, the clock tree's
sink slew target at 45 ps, and the compact spare counts for the check.

.. code-block:: text

   cells 8162.5 um2, macros 12640.3 um2, core 223.452 x 149.040 um at 62.5%
   spare cells: 40 groups, 670 cells, 71 flops
   Design area 22270 um^2 67% utilization.
   wns max -23.1                       (placement, ideal clocks, bist_fail[12] from ring 3)
   CTS-0901 Latency 284.0 - 303.2 ps, skew 19.2 ps, largest slew at a register 37.8 ps
   Total 3832805 1174353 30.64% 4 / 4 / 210      (global route)
   final | 1651 | 1952 | 0 | +0.8% | 15.001 | 0.000   (repair after global route)
   DRT-0199 Number of violations = 0.
   slow max worst slack 36.0 ps, fast min worst slack 0.2 ps   (flow's final report)

At placement the worst setup slack was -23.1 ps with ideal clocks, on the two
BIST status outputs whose collar registers stand in rings 3 and 2, far from
the south pins, within the 5% of 909 ps allowed there.  Global route, at the
base layer adjustment, ended with 210 overflowing edges and at most 4 tracks
over in either direction, against 268, 6 and 5 for the block's layout in the
same build.  By region of the congestion report the gap holds 37
overflowing gcells (117 in the block) and the pair channels 50 (22), so the
narrower channels took some of the gap's overflow.  The detailed route ended
with no violation.  A second build after the spare counts were added to the
settings, and a third at 4 threads instead of 8, gave the same routed DEF
(sha1 e0108f42).

``signoff run --only slack,electrical`` on that layout passed (setup +46.3
ps, hold +10.9 ps), and the whole ``--record`` run at commit 6f65de3 ended
SIGNOFF PASS with 29 checks and wrote the level's rows of runs/signoff.csv.
The figures below are the release run's, which equal the record's in every
figure but the RTL simulation time.

Release run
-----------

The release run is ``make signoff`` at commit 52808cc in a fresh clone beside
the project with an empty build folder, on 8 sign-off jobs: 2 h 42 min 42 s,
exit 0.  It rebuilt the layouts of releases 1.4 and 1.5 byte for
byte (routed DEF sha1 52f9da24 and 3e446543) and the compact layout as built
before (e0108f42), and ran the command at the release bars on the three
levels.

.. code-block:: text

   SIGNOFF PASS orrville_hmb_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS orrville_hmb_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed, 1386 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
           note: 38495 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2564 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 479 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS orrville_hmb_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: setup_slack_ns=0.046348 hold_slack_ns=0.01086 power_mw=22.724 ir_drop_pct=0.554
            cell_area_um2=10667.1 placed_cells=78280 utilisation_pct=70.43 die_area_um2=36262.9

The project's own scripts passed on the three layouts beside the runs, among
them on the compact layout the scan shift through 26 chains, the four-state
reset check on its netlist, BIST once for each of the 18 macros with the
patched bench, the clock report at SS, TT and FF in every mode, the SLVT
check, the floorplan and spare checks on the placed and routed layout with
their self-tests against the base settings, the spare map, and the hand-off
views with their checks and doc/pins_compact.rst, whose pin order equals
release 1.2's on every edge and layer.

.. code-block:: text

   floorplan check (compact settings): every target met
   utilization: synthesized cells 8162.5 um2 and macros 12640.3 um2 fill 62.46% of the core
   macros: array 173.104 x 107.880 um, gap 23.880 um, west strip 50.328 um
   M7: 1214 of 3643 tracks reserved, 2324 supply shapes on M7
   scan: 26 chains, 11856 flops, 220 to 466 a chain
   mix: 40 groups (22 row, 9 gap, 9 channel), 670 cells, 4 corner groups
   reach: 77610 logic cells, largest distance 25.5 um at hold15956 (nearest r04)
   FAIL outline: core is 223.452 x 149.040 um, the settings fix 239.436 159.570   (self-test, base settings)
   FAIL mix: 22 row groups, not 26                                                (self-test, base counts)
   scan shift: 26 chains pass
   18 of 18 macros report on their own bit

Before and after
----------------

Release 1.5 is the ECO level of this run, whose layout is release 1.4's
apart from 20 rerouted nets, and whose clock report is release 1.4's.
Timing is sign-off's with extracted parasitics, clock figures are from
``make clock-report`` and ``make compact-clock-report``, and densities from
``make compact-regions-placed`` (taps included, fill and decap left out).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run 014, this run)
     - release 1.6
   * - die
     - 249.156 x 166.050 um, 41,372 um2
     - 233.172 x 155.520 um, 36,262.9 um2
   * - core
     - 239.436 x 159.570 um
     - 223.452 x 149.040 um
   * - utilization at the floorplan (synthesized cells and macros)
     - 54.45%
     - 62.46%
   * - utilization routed (cells, taps and macros)
     - 61.1%
     - 70.4%
   * - cells placed, cell area
     - 76,780, 10,539.2 um2
     - 78,280, 10,667.1 um2
   * - density, west strip / north strip / gap / pair channels, routed
     - 46.8 / 47.0 / 58.2 / 14.9%
     - 60.7 / 61.9 / 64.0 / 20.1% (placed 55.5 / 55.6 / 56.7 / 14.2%)
   * - setup, ``func`` and ``mbist``, SS / FF
     - +38.4 / +215.3 ps
     - +46.3 / +211.9 ps
   * - setup, ``shift``, SS / FF
     - +4,212.3 / +4,559.7 ps
     - +4,210.7 / +4,556.1 ps
   * - hold, every mode, SS / FF
     - +17.1 / +9.2 ps
     - +23.5 / +10.9 ps
   * - worst setup path, SS
     - ``lkup_rsp_ready`` to ``u_lookup.lkup_ready_q``
     - ``u_streams.age_low[0][2]`` to ``u_streams.old_enough[0]``; worst
       port path ``lkup_req_valid`` to ``u_lookup.upd_ready_q``, +52.1 ps
   * - worst hold path, FF
     - ``m_axi_rid[5]`` to ``u_tracker.r_entry[33]``
     - ``u_ring3.port_wdata[2][22]`` to ``u_ring3.port_wdata[0][57]``
   * - global-route overflow
     - 268 edges, 6 / 5 tracks over (run 013)
     - 210 edges, 4 / 4 tracks over
   * - DRC windows read by the release draw
     - 85 of 425, no marker beyond the stock classes
     - 77 of 384, no marker beyond the stock classes
   * - clock pin slew, SS / TT / FF
     - 48.4 / 42.8 / 40.6 ps
     - 44.7 / 35.5 / 35.1 ps (built to 45 ps at SS)
   * - register clock pin slew, TT
     - 28.3 ps
     - 27.2 ps
   * - ``clk`` insertion, SS / FF
     - 323.2 / 200.4 ps
     - 281.1 / 173.5 ps
   * - ``clk`` register spread, SS / FF
     - 31.3 / 18.4 ps
     - 25.1 / 23.3 ps
   * - workload power, TT
     - 22.49 mW
     - 22.72 mW
   * - static IR drop
     - 0.46%
     - 0.55% (3.9 mV)
   * - SLVT share
     - 0%
     - 0%
   * - scan chains
     - 26, 221 to 466 flops
     - 26, 220 to 466 flops
   * - spare groups, cells, flops
     - 44, 746, 79 (10 taken by ECO 2)
     - 40, 670, 71
   * - spare reach
     - 27.7 um
     - 25.5 um
   * - signal wire length, vias
     - 671,204 um, 821,886
     - 673,724 um, 823,572

In the smaller die the clock tree has 42 ps less insertion at SS, and the
worst setup slack is 7.9 ps better, with the worst path moved from the
lookup port to the stream table's age compare.  The layout has 1,500 more
placed cells, power is 0.23 mW higher, and the IR drop is 0.09 points higher
over the smaller grid.

Not run or open
---------------

The DRC deck read 77 of the die's 384 windows in the release draw, and no
other seed was drawn on the compact layout.  The 1 us workload run, the port
traces and the NO_PREFETCH workload figures were not run on the compact
layout; its netlist is the ECO level's function, which the bench and the
equivalence check cover.  The bench gaps of release 1.5 stay, since the bench
is locked for this job: no case with the bit set during BIST, with a failing
read, or under both resets together, one of the two AR reads after the bound
seen, and mutant 28 of the ECO draw caught only by the ring fill test.  The
clock tree of releases 1.4 and 1.5 keeps its 1.6 ps of slew margin; the
compact tree was built to 45 ps and reaches 44.7 ps.  Macro timing and power
rest on a typical-only view, and LVS extracts no device.
