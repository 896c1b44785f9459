016: the wide derivative on 256x128 ring macros
===============================================

Release 1.7 holds each ring bank of release 1.5 in one ``fakeram_256x128``,
the level ``orrville_hmb_wide``, in the block's outline with release 1.2's
pin places.  This record covers the RTL and bench checks, the five floorplan
and layout runs that settled the flow, the layout built on main, its whole
sign-off and the IR drop at full macro activity on all four levels.  It is
not the release run of release 1.7: ``make signoff`` with the four levels has
not been run yet.

RTL and bench
-------------

The derivative's RTL changes the macro wrapper, collar, ring bank, BIST
controller, register file and top (``wide/rtl``).  Synthesis gives 58,506
cells, 11,665 of them registers, against 59,449 and 11,785 for release 1.5,
and the equivalence tool proves the netlist equal to its own RTL.  The gate
proofs hold on all six units with the derivative's ring bank and register
file.

The fill buffer's two bank pointers were first written with a line leaving
the buffer one cycle after its write.  The ring fill test then measured
14.00 bytes a cycle of R acceptance on a stride-1 stream and the bench's
``stride_fill`` case 13.63, because the buffer held one line more and the
tracker's room limit dropped ``m_axi_rready``.  With the line leaving in the
cycle in which its write is issued, both read 16.00.  A copy with one
in-order pointer reads 3.83 (R49).

.. code-block:: text

   stride 1: 47 bursts, lowest acceptance 16.00 bytes a cycle      (make wide-ring-fill)
   read on ARID 1: 3.833 bytes a cycle from beat 8 ...              (wide-stride-fill-selftest, one pointer)
   PASS  bench        16 of 16 items passed                         (signoff --only lock,design,bench)
   figures: bench_prefetch_bytes_per_cycle=15.999 bench_hit_lookups_per_cycle=1
            bench_hit_latency_max_cycles=4 bench_bist_cycles=5123 bench_stride_fill_bytes_per_cycle=16

The sign-off's bench takes at most 12 runs, so its BIST runs stick every ring
macro at once (``BIST_FAIL`` 0x0FF) and one journal macro at 0.  ``make
wide-bist-macros`` runs BIST once for each of the ten macros at each stuck
value, and all 20 runs report on their own bit alone.  A design file with
those 20 runs beside the others passed all 35 bench items and was refused
for its 31 runs.

Floorplan and layout runs
-------------------------

Runs 1 to 5 were built on a netlist synthesized before the macro derate was
extended to the 256x128 view (sha1 e9866a9b), so their figures differ from
the layout below.  The region table (*Orrville-HMB floorplan*, Wide
derivative) put no region near 70%.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS at SS
     - global route, edges (max H / V)
   * - 1
     - first floorplan as planned
     - -117.2 ps, ``bist_fail[6]``
     - not run
   * - 2
     - setup repair on the legal placement
     - 0.0 ps
     - 395 (4 / 4), all vertical overflow within 10 um of the channel mouths
   * - 3
     - soft keep-outs of 20 x 8.64 um over the four mouths
     - -120.7 ps, ``bist_fail[6]``
     - 161 (4 / 4)
   * - 4
     - collar registers that drive a port kept out of the channel fences
     - 0.0 ps
     - 204 (4 / 4), one clock pin at 49.4 ps at SS
   * - 5
     - a held buffer at each ring channel's north end feeding the macro
       clock gate
     - 0.0 ps
     - 230 (4 / 4), detailed route with no violation

In run 1 repair left buffers over the macros on the long collar nets, and
legalization moved them to the ends of 240 um wires.  Repair inside the
resize hook was undone by legalization (-86.4 ps), and a hard keep-out at the
mouths failed legalization because the tap cells stand under it.  Run 3's
keep-outs pulled ring 3's fail flags to the foot of its channel, which run 4
fixed.  Run 5 routed with no violation (SS setup +44.5 ps, FF hold +7.9 ps in
the flow's report) and a trial copy gave the same routed DEF.

Paths at placement, worst slack by ring at SS with ideal clocks and placement
estimates (the block column times the routed layout of release 1.5 with the
same script, ``scripts/ring_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - path
     - run 1
     - run 5
     - release 1.5
   * - ring read (macro to ``q_ppa``), rings 0 to 3
     - 164.1 / 154.2 / 165.0 / 140.6 ps
     - 139.7 / 113.6 / 145.4 / 142.8 ps
     - 139.5 / 103.4 / 155.6 / 151.2 ps
   * - write-through (macro to ``port_wdata``), worst
     - 400.9 ps
     - 408.4 ps
     - 359.2 ps
   * - fill (``f_data`` to ``port_wdata``), worst
     - 573.6 ps
     - 577.9 ps
     - 523.1 ps
   * - write data (``port_wdata`` to ``wd_in``), worst
     - 569.5 ps
     - 543.4 ps
     - 533.2 ps

Layout on main
--------------

The flow on main, with the netlist that the extended derate gives (sha1
c6632944, 58,506 cells), built the layout with the settings of run 5 at 8
threads.

.. code-block:: text

   wns max -28.52                          (placement, ideal clocks, scan_out[19] worst of 4)
   wns max 0.00                            (after the repair on the legal placement)
   Total 4553375 1126824 24.75% 4 / 4 / 203      (global route)
   DRT-0199 Number of violations = 0.
   slow max worst slack 16.4 ps, slow min 30.5 ps, fast max 193.3 ps, fast min 12.0 ps
   routed DEF sha1 73151ed8

Sign-off
--------

``signoff run signoff/orrville_hmb_wide.toml --release`` on that layout ran
every check and failed only ``record``, since runs/signoff.csv had no row for
the level.  The whole ``--record`` run that followed, at commit d50cbc8 (the
later commits up to 17e5cf0 change only scripts and targets that the
sign-off does not read), wrote the rows.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   setup/func/SS | 0.026783 ns (at least 0), u_lookup.i_lpn[1]$_SDFFE_PP0P_/QN to u_lookup.read_pending$_SDFFE_PP0P_/D
   hold/func/FF  | 0.013206 ns
   total | 19 mW on the run test=workload, mode func, corner TT
   drop/VSS | 0.45 % ... ; the deck ran on 85 of the die's 425 windows
   all | 90 % (at least 85), 27 of 30 caught; control | 75 % (at least 70), 15 of 20 caught
   SIGNOFF PASS orrville_hmb_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both runs gave the same figures but the RTL simulation time.  The project's
scripts on the same layout passed: scan shift through the 26 chains, the
four-state reset check with its 128 gates, the clock report in every mode at
SS, TT and FF, the floorplan and spare checks placed and routed with their
self-tests, the spare map, the SLVT check, the hand-off views and their
checks, and the pin table with ``bist_fail[17:10]`` absent.  Mutants 12 (the
collar's ``~scan_en`` term, which the bench never drives high) and 109 (the
write-through term in a clock gate enable, whose register keeps its own
load condition) survive in the derivative beside the block's known
survivors, and the sign-off could not try them for equivalence.  ``make
wide-unit-collar`` fails on mutant 12 (chip enable at 24 of 24 macro clock
edges of the shift) and passes on the RTL, and ``make wide-formal-mutant``
proves mutant 109 equal to the RTL at every output, register and macro pin
of ``ring_bank`` by k-induction (``DONE (PASS, rc=0)``, about 17 minutes).

Against the block, the layout compares as follows (run 015's block layout
of release 1.4 and 1.5, which share their cells).

.. list-table::
   :header-rows: 1

   * - figure
     - block (run 015)
     - wide (run 016)
   * - macros
     - 18 ``fakeram_256x64``
     - 8 ``fakeram_256x128``, 2 ``fakeram_256x64``
   * - cells from synthesis, placed
     - 59,431, 76,780
     - 58,496, 72,336
   * - die
     - 249.156 x 166.050 um
     - the same
   * - utilization at the floorplan, routed
     - 54.45%, 61.1%
     - 54.22%, 60.1%
   * - density: west strip / band (gap and north strip) / channels
     - 46.8% / 58.2% and 47.0% / 14.9%, routed
     - 44.9% / 42.2% / 11.4%, placed
   * - setup ``func`` and ``mbist``, SS / FF
     - +38.4 / +215.3 ps
     - +26.8 / +208.5 ps
   * - hold, SS / FF
     - +17.1 / +9.2 ps
     - +34.3 / +13.2 ps
   * - ring read, write-through, fill at placement (run 5 against release 1.5)
     - 103.4, 359.2, 523.1 ps
     - 113.6, 408.4, 577.9 ps
   * - worst setup path at SS
     - ``lkup_rsp_ready`` port path
     - ``u_lookup.i_lpn[1]`` to ``u_lookup.read_pending``
   * - global route overflow
     - 268 edges, 6 / 5 tracks
     - 203 edges, 4 / 4 tracks
   * - DRC windows read
     - 85 of 425
     - 85 of 425
   * - clock pin slew SS / TT / FF
     - 48.4 / 42.8 / 40.6 ps
     - 40.4 / 35.2 / 33.2 ps
   * - ``clk`` insertion SS / FF, spread at SS
     - 323.2 / 200.4 ps
     - 273.1 / 169.0 ps, 24.8 ps
   * - workload power at TT
     - 22.49 mW
     - 19.00 mW
   * - IR drop at the workload / at full macro activity
     - 0.46% / 0.586%
     - 0.45% / 0.609%
   * - scan chains
     - 26, 221 to 466 flops
     - 26, 224 to 461 flops
   * - spare groups, cells, reach
     - 44, 746, 27.7 um
     - 43, 727, 27.7 um
   * - BIST cycles
     - 5,123
     - 5,123
   * - R acceptance, one stride-1 stream taking every lookup
     - 16.00 bytes a cycle (the release 1.5 RTL in the same case)
     - 16.00 bytes a cycle


IR drop at full macro activity
------------------------------

``make signoff-ir`` runs the IR check alone on each level's routed layout
with 2.5 mW added to every ``fakeram_256x64`` and 5.0 mW to every
``fakeram_256x128`` (F12).  The three released layouts are those of run 015
(routed DEF 52f9da24, 3e446543, e0108f42).

.. list-table::
   :header-rows: 1

   * - level
     - IR drop at the workload (level's own run)
     - at full macro activity
     - power in the IR run
   * - ``orrville_hmb_1100mhz``
     - 0.46%
     - 0.586% (4.10 mV, VSS at ring 3's last macro)
     - 67.5 mW
   * - ``orrville_hmb_eco2``
     - 0.46%
     - 0.586%
     - 67.5 mW
   * - ``orrville_hmb_compact``
     - 0.55%
     - 0.554%
     - 67.7 mW
   * - ``orrville_hmb_wide``
     - 0.45%
     - 0.609% (4.26 mV, VSS at ``u_ring3.u_collar_b1``)
     - 64.0 mW

Every level stays within 3% at full activity.

CI time
-------

``make test`` runs five chains side by side (R51).  ``.ci/run`` in a fresh
clone with an empty home passed at 17e5cf0 in 619 s and at 1b47f10 in 573 s,
both times with other runs of this record on the same machine, and at
b4d61df (the collar bench added to the wide chain) in 625 s, with the
longest chain the block's layout at 623 s and the wide chain at 418 s.

.. list-table::
   :header-rows: 1

   * - chain
     - 17e5cf0
     - 1b47f10
   * - ``test-function``
     - 483 s
     - 445 s
   * - ``test-selftests``
     - 280 s
     - 260 s
   * - ``test-layout``
     - 617 s
     - 571 s
   * - ``test-compact``
     - 144 s
     - 139 s
   * - ``test-wide``
     - 415 s
     - 372 s

Not run
-------

The release run (``make signoff`` with four levels from an empty build
folder) has not been run, so the layouts of releases 1.4 to 1.6 were rebuilt
here by ``make finish``, ``make eco-flow`` and ``make compact-finish`` with
the changed flow scripts (routed DEF 52f9da24, 3e446543 and e0108f42, as
released) but were not signed off again.  No extra DRC draw was made on the
wide layout.
