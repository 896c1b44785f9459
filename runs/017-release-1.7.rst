017: release 1.7, the wide derivative on 256x128 ring macros
===========================================================

Release 1.7 adds the level ``orrville_hmb_wide``, the function of release
1.5 with each ring bank in one ``fakeram_256x128``, in the block's outline
and pin places.  Its RTL, bench, floorplan and layout runs are in run 016.
This record is the release run, which builds all four levels from an empty
build folder and signs them off, and the checks added on main after it.

Release run
-----------

The release run is ``make signoff`` at commit bb8ff3c in a fresh clone beside
the project with an empty build folder, on 8 sign-off jobs: 3 h 8 min 40 s,
exit 0.  By the times of their files, synthesis of the three netlists ended
34 s after the start, and the three layout builds side by side (block at 4
threads then the ECO stage at 8, compact at 4, wide at 8) 4 min 31 s after
it.  Each gave the routed DEF of its level as built before: 52f9da24
(release 1.4), 3e446543 (release 1.5), e0108f42 (release 1.6) and 73151ed8
(the wide layout of run 016).  The four whole sign-offs then ran one after
another at the release bars in the remaining 3 h 4 min, about 46 minutes
each, with the IR check at full macro activity and the project's scripts
beside them.

.. code-block:: text

   SIGNOFF PASS orrville_hmb_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS orrville_hmb_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS orrville_hmb_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS orrville_hmb_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: setup_slack_ns=0.026783 hold_slack_ns=0.013206 power_mw=19.004 synth_cells=58496 cell_area_um2=10177
            bench_prefetch_bytes_per_cycle=15.999 bench_stride_fill_bytes_per_cycle=16 bench_bist_cycles=5123
   drop/VSS | 0.58629 % (at most 3), 4.1 mV at u_ring3.u_collar_b1h1.u_sram.u_macro   (1100mhz and eco2, full activity)
   drop/VSS | 0.55429 % (at most 3), 3.88 mV at clkbuf_leaf_338_clk                   (compact, full activity)
   drop/VSS | 0.60886 % (at most 3), 4.26 mV at u_ring3.u_collar_b1.u_sram.u_macro    (wide, full activity)

The figures of the first three levels equal run 015's, and the wide level's
equal those of the whole ``--record`` run of run 016 but for the RTL
simulation time.  The project's scripts passed on all four layouts.  On the
wide layout these were the scan shift through 26 chains of 224 to 461
flops, the four-state reset check on its netlist (128 gates, 0 failures),
the clock report at SS, TT and FF in every mode with 0 of 10 macro clock
pins and no register unclocked, the SLVT check (0%), the floorplan and spare
checks on the placed and routed layout with their self-tests, the spare map,
BIST once for each of the ten macros at both stuck values (20 of 20 runs on
their own bit), the gate proofs of the six units, the proof of mutant 109
(16 min 37 s), and the hand-off views with their checks and the pin table.

.. code-block:: text

   scan shift: 26 chains pass
   gate reset check: 128 gates, 84 with a reset, 44 without, 0 failures
   slew gate      pins    256  worst  40.4 ps at u_ring3.u_collar_b0.u_clock_gate.g_x1.u_icg/CLK   (SS)
   clk      registers  11518  insertion mean  273.1 ps  min  262.0  max  286.8  spread  24.8 ps   (SS)
   mix: 43 groups (34 row, 0 gap, 9 channel), 727 cells, 8 corner groups
   spare check: every rule met
   20 of 20 runs report on their macro's own bit, 7 s
   handoff check: 0 failures

Before and after
----------------

The block column is release 1.5 in run 015 (the ECO level, whose cells and
clock tree are release 1.4's), and the wide column this run.  Timing is the
sign-off's with extracted parasitics.  Clock figures come from the clock
report, densities from the region table (*Orrville-HMB floorplan*, Wide
derivative), and the ring paths from ``scripts/ring_paths.tcl`` at placement
with ideal clocks (run 016).

.. list-table::
   :header-rows: 1

   * - figure
     - block (release 1.5, run 015)
     - wide (release 1.7, run 017)
   * - macros
     - 18 ``fakeram_256x64``, 12,640.3 um2
     - 8 ``fakeram_256x128`` and 2 ``fakeram_256x64``, 12,640.3 um2
   * - cells from synthesis, placed
     - 59,431, 76,780
     - 58,496, 72,336
   * - die
     - 249.156 x 166.050 um, 41,372 um2
     - the same
   * - utilization at the floorplan, routed
     - 54.45%, 61.1%
     - 54.22%, 60.1%
   * - density in the derivative's regions: west strip / band / pair
       channels / journal corner
     - 46.8% / 49.1% / 15.0% / 37.2% (release 1.5's routed cells)
     - 44.9% / 42.2% / 11.4% / 27.8% (own cells, placed)
   * - setup ``func`` and ``mbist``, SS / FF
     - +38.4 / +215.3 ps
     - +26.8 / +208.5 ps
   * - setup ``shift``, SS / FF
     - +4,212.3 / +4,559.7 ps
     - +4,261.4 / +4,556.5 ps
   * - hold, every mode, SS / FF
     - +17.1 / +9.2 ps
     - +34.3 / +13.2 ps
   * - ring read (macro to ``q_ppa``), worst ring, at placement
     - 103.4 ps
     - 113.6 ps
   * - write-through (macro to ``port_wdata``), fill (``f_data`` to
       ``port_wdata``), at placement
     - 359.2 ps, 523.1 ps
     - 408.4 ps, 577.9 ps
   * - worst setup path, SS
     - ``lkup_rsp_ready`` to ``u_lookup.lkup_ready_q``
     - ``u_lookup.i_lpn[1]`` to ``u_lookup.read_pending``
   * - worst hold path, FF
     - ``m_axi_rid[5]`` to ``u_tracker.r_entry[33]``
     - ``u_lookup.r_data[3]`` to ``u_ring2.f_data[3][49]`` (scan input)
   * - global-route overflow
     - 268 edges, 6 / 5 tracks over (run 013)
     - 203 edges, 4 / 4 tracks over
   * - DRC windows read by the release draw
     - 85 of 425, no marker beyond the stock classes
     - 85 of 425, no marker beyond the stock classes
   * - clock pin slew, SS / TT / FF
     - 48.4 / 42.8 / 40.6 ps
     - 40.4 / 35.2 / 33.2 ps (built to 45 ps at SS)
   * - ``clk`` insertion SS / FF, register spread SS
     - 323.2 / 200.4 ps, 31.3 ps
     - 273.1 / 169.0 ps, 24.8 ps
   * - workload power, TT
     - 22.49 mW
     - 19.00 mW
   * - static IR drop, workload / full macro activity
     - 0.46% / 0.586%
     - 0.45% / 0.609%
   * - scan chains
     - 26, 221 to 466 flops
     - 26, 224 to 461 flops
   * - spare groups, cells, flops, reach
     - 44, 746, 79, 27.7 um (10 taken by ECO 2)
     - 43, 727, 77, 27.7 um (channels 25.6 um)
   * - BIST
     - 5,123 cycles, 18 macros
     - 5,123 cycles, 10 macros
   * - R acceptance, one stride-1 stream taking every lookup (R49)
     - 16.00 bytes a cycle (release 1.5 RTL in the ring fill test)
     - 15.999 bytes a cycle in the bench, 16.00 in the ring fill test

With half the ring macros, the wide layout places 4,444 fewer cells and
takes 3.5 mW less workload power, mostly in the clock tree and the collars.
The ring paths at placement are 10 to 55 ps longer than the block's, because
the farthest read pin stands 36.6 um below the band and the write data pins
reach 45 um up the macro.  The worst setup path moved into the lookup
pipeline, 11.6 ps below the block's.

Checks added after the release commit
-------------------------------------

These ran on main after commit bb8ff3c and change no file that the sign-off
or the layouts read.

.. list-table::
   :header-rows: 1

   * - check
     - commit
     - result
   * - held bank phase of the ring fill test (``make wide-ring-fill``):
       1,024 lookups that all keep ``lpn[2]`` at 0 over 16 prefetched
       chunks
     - d3907d4, 0776e45
     - every answer right, every burst complete, every fill line written at
       the macro port, phase ended in 2,070 cycles against its bound of
       3,480; R acceptance 5.09 bytes a cycle at the lowest and 5.78 on
       average over the chunks looked up; 1,006 lookups hit at once, 16
       after waiting for their chunk, 2 by line reads; a held bank's line
       waits up to 64 cycles.  The self-test's copy, whose pointers stop
       waiting for a bank read 32 cycles in a row, loses 463 lines and fails
       in that phase alone
   * - proof of the same-cycle pop on the wide ring bank (``make
       wide-formal-pop``)
     - d14f742
     - PASS by k-induction at depth 4 in 62 s; both damaged copies fail on
       the assertion named (steps 2 and 3)
   * - gate proofs with free macro read data (``make formal-gates``,
       ``make wide-formal-gates``)
     - d14f742
     - every bank of the six units holds on the block and the wide RTL, and
       both self-tests fail as required.  Before this commit the macro
       models' read word was an undriven ``reg``, which the reader drives
       with x, so those proofs (the release run's among them) ran with x
       read data that optimization may fold, not a free word
   * - 1 us and NO_PREFETCH workloads on the wide RTL (``make
       wide-workload-1us``, ``make wide-workload-no-prefetch``)
     - 14e89a6
     - 15.298 bytes a cycle at 1,100 cycles of host latency (at least
       14.32; the block gave 15.303 in run 011); with the bit set 0.0010
       lookups a cycle, 20 line reads, 0 chunk reads
   * - register unit bench on the ECO level's register file (``make
       eco-unit-cfg``), the wide bench made parametric in ID and
       ``BIST_FAIL`` width
     - b9269bc, ac36ccb
     - 6,828, 6,838 and 6,840 checks passed over three seeds with ID
       0x484D4201 and 18 bits; a copy that drops bit 17 fails on that bit,
       and a run with a wrong ID value failed on every ID read
   * - DRC draws 2 to 5 on the wide layout (``signoff run --only drc
       --seed``)
     - bb8ff3c layout
     - each passed with no marker beyond the 13 stock classes (43,015 to
       44,084 markers in them); with the release draw, 210 distinct windows
       of 425 read and 31 of the 43 spare group centres inside them

The floorplan stage of the release build reports 1,297 of 3,893 M7 tracks
reserved for the top level with 2,670 supply shapes on M7 for the block and
the same for the wide level, and 1,214 of 3,643 for the compact level.  The
floorplan document had carried 1,289 of 3,869 from the block's first
floorplan, and now gives the release build's count.

``.ci/run`` in a fresh clone with an empty home passed at d14f742 in 642 s,
with the release run's wide sign-off on the same machine.  The chains took
496 s (function), 267 s (self-tests), 641 s (layout), 140 s (compact) and
501 s (wide, 418 s at b4d61df before the new checks).  At fabdd89, with the
register unit bench added to the compact chain and the machine otherwise
idle, it passed in 426 s: 340 s (function), 209 s (self-tests), 424 s
(layout), 120 s (compact) and 338 s (wide).

Not run or open
---------------

The sign-off's bench takes at most 12 runs, so each macro's BIST at both
stuck values runs in ``make wide-bist-macros`` and not in the sign-off.
Mutants 12 and 109 of the wide draw survive the sign-off, which could not
try survivors for equivalence; the collar bench kills 12 and a proof shows
that 109 changes no output of the ring bank.  The reset check's bench
declares ``bist_fail`` 18 bits wide, so bits 17:10 are checked on the wide
netlist only as zero extension.  The port traces were not run on the wide
layout.  A stream held on one bank stalls the shared ``m_axi_rready`` for
every ring while its lookups hit, and lookups that keep hitting resident
lines of one bank without moving on were not tried.  Macro timing and power
rest on typical-only views, and LVS extracts no device.
