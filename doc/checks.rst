Orrville-HMB checks
===================

The block is judged by the installed ``signoff`` command.  The project's own
scripts measure what the command does not, and most of them have a self-test
that damages a copy of their input and must see the check fail on it.

Sign-off
--------

Main builds four levels, each with the top module ``orrville_hmb`` and each laid
out by its own run of the flow.

.. list-table::
   :header-rows: 1

   * - level
     - release
     - configuration
     - locked limits
     - bench
   * - ``orrville_hmb_1100mhz``
     - 1.8 (function of 1.4)
     - signoff/orrville_hmb_1100mhz.toml
     - signoff/orrville_hmb_1100mhz.limits.toml
     - the locked bench in tb/ with tests/run_chain.patch and
       tests/port_cases.patch, in build/base/src
   * - ``orrville_hmb_eco2``
     - 1.8 (function of 1.5)
     - signoff/orrville_hmb_eco2.toml
     - signoff/orrville_hmb_eco2.limits.toml
     - the patched bench (tb/ with eco/bench.patch and
       tests/port_cases.patch)
   * - ``orrville_hmb_compact``
     - 1.8 (function of 1.5, compact)
     - signoff/orrville_hmb_compact.toml
     - signoff/orrville_hmb_compact.limits.toml
     - the patched bench, as at the ECO level
   * - ``orrville_hmb_wide``
     - 1.8 (function of 1.5, wide)
     - signoff/orrville_hmb_wide.toml
     - signoff/orrville_hmb_wide.limits.toml
     - the patched bench with wide/bench.patch after it

The port cases (runs ``journal_drain``, ``release_slot`` and
``stream_claims``, chained onto ``hazards``, ``errors`` and ``streams``)
check ``JOURNAL_EMPTY`` while an accepted update waits for its chunk and
through the drain, RELEASE of a slot with writes waiting for B and of a full
slot, and stream confirmations at the top chunk and during another claim.
Every level takes them, the wide level through the ECO copy of the bench.
``make port-cases-selftest`` runs three of their checks on copies of the
base level's bench whose stimulus is damaged by a patch in
tests/port_cases_damage: the drain skips its wait for ``JOURNAL_EMPTY`` and
``IDLE`` before the core reset, the poisoned slot gets 31 updates so that
none waits for room, and stream A's second lookup falls two chunks on.  Each
run must reach the bench's end and fail with its own check's message (the
entry lost by the drain, a ready high behind a waiting update, no chunk read
for stream A).

The limits of the earlier levels stay in signoff/ as copies.  Only SIGNOFF
PASS is signed off.  ``make signoff`` builds the four layouts side by side
and then runs the command at the release bars (``--release``) on the four
levels one after another, the base level first and the wide level last, with
the IR check at full macro activity (``make signoff-ir``: each level's
configuration with 2.5 mW added to every ``fakeram_256x64`` and 5.0 mW to
every ``fakeram_256x128``, the IR check alone), the project's own scripts and
the hand-off views of every level beside the runs.

Timing, the bench on the RTL and on the netlists, coverage, mutants,
equivalence, clocks, power, static IR drop, DRC and LVS are the command's.
No level has a frozen table.  Deliberate faults are planted in every
sign-off run, and each must fail the bench.  At the base level these are the
two faults of the write response (finding R23 of the design review) and seven
faults of the page and stream tables (``JOURNAL_EMPTY`` from the page slots
alone, a RELEASE not taken while writes of its slot await B, chunk 0 taken as
the chunk after the top chunk, the start stage taking every new
confirmation, and, while a released slot's writes await B, the slot opened
again, a late error on one of them setting ``POISON``, and a read of the page
committed), at the ECO level the two faults of ECO 2 (the bit read back
but not applied, and the bit applied to line reads as well), which the
compact level plants too.  The patches are in tests/faults/.  A miss that is
not yet met stands in signoff/pending or tb/pending with its figure, and at
release 1.8 neither file exists.

The project's own checks
------------------------

These cover what the command does not measure.  The last column names the
make target that runs each check and its self-test.  A self-test marked "by
hand" is part of neither ``make test`` nor ``make signoff``, so a release
run does not show that check failing on its damaged input.

.. list-table::
   :header-rows: 1

   * - check
     - what it checks
     - self-test
     - run by
   * - ``make scan-shift``
     - shift simulation through every chain of the final netlist
     - a constant on the cell that reads ``scan_in[5]``, which must fail on
       chain 5 alone (``scan-shift-selftest``)
     - ``make signoff``, self-test by hand
   * - ``make xcheck``, ``make xcheck-netlist``
     - four-state reset check from an unknown start, with a probe in every
       clock gate, on the RTL and on the final netlist
     - an undriven ``m_axi_wlast``, a copy whose resets never act, and a
       copy whose page-table slot gates leave the reset out of their enable
       (``xcheck-selftest``, on the RTL)
     - ``make test`` (RTL, self-test), ``make signoff`` (both)
   * - ``make formal-gates``
     - every gated bank keeps its value after an edge with its gate enable
       low, proved by induction for each unit
     - the page-table slot gates without the reset, which must fail in that
       unit alone (``formal-gates-selftest``)
     - ``make test``, ``make signoff``
   * - ``make formal-drain``
     - a chunk can drain, shown by a cover on the stream table alone
     - a copy in which a chunk never drains, where the cover must go
       unreached (``formal-drain-selftest``)
     - ``make test``
   * - ``make formal-mutant``, ``make formal-mutant-15``
     - mutants 103 and 15 of release 1.1 change no output of the stream
       table
     - the mutation script refuses a text found twice or not at all, and the
       proofs fail on copies whose gate enables miss a load, whose reset
       value differs or whose reset is left out (``formal-mutant-selftest``,
       ``formal-mutant-15-selftest``)
     - ``make signoff``, self-tests by hand
   * - ``make mutant-tests``
     - the ring fill test, which catches mutant 27 of release 1.3
     - a copy with mutant 27 made by hand, where the test must fail on wrong
       entries (``mutant-tests-selftest``)
     - ``make test``
   * - ``make port-cases-selftest``
     - three checks of the port cases that no planted fault reaches
     - three copies of the bench with damaged stimulus, where each run must
       fail with its own check's message
     - ``make test``
   * - ``make check-floorplan``, ``make check-floorplan-routed``
     - the flow's settings, outline, macro places and orientations,
       keep-outs and pair channels, pins, the M7 reservation and scan, on
       the placed and on the routed layout
     - six damaged copies of the placed layout (a pin moved, a macro
       flipped, a wire on a reserved M7 track, a chain link cut, a logic gate
       and a gap spare in a channel), each failing in its rule
       (``check-floorplan-selftest``)
     - ``make test`` (placed, self-test), ``make signoff`` (both)
   * - ``make check-spares``, ``make check-spares-routed``
     - spare group mix, ties, chains, compactness (2.5 um) and reach (30 um),
       on the placed and on the routed layout
     - damaged copies of the placed layout, each of which must fail in the
       rule that it breaks and name the group (``check-spares-selftest``)
     - ``make test`` (placed, self-test), ``make signoff`` (both)
   * - ``make spare-map-check``
     - doc/spares.rst equals the map generated from the routed layout
     - none, the check is a comparison
     - ``make signoff``
   * - ``make check-vt``
     - SLVT share of the cells on the routed layout
     - an all-SLVT copy of the placed layout (``check-vt-selftest``)
     - ``make signoff``, self-test in ``make test``
   * - ``make clock-report``
     - latency, skew and slew at SS, TT and FF in every mode, with the kit's
       libraries as shipped.  It fails on any unclocked register or macro
       clock pin and on any clock pin over the constraints' slew limit.
     - the widest ``clk`` buffer swapped for the smallest, and in ``shift``
       the clock pin of a gated register cut, each named in the failure
       (``clock-report-selftest``)
     - ``make signoff``
   * - ``make bist-macros``
     - BIST once for each macro, with a stuck bit in that macro
     - a copy in which macros 7 and 9 report on each other's bit, where
       exactly those two runs must miss (``bist-macros-selftest``)
     - ``make test``, ``make signoff``
   * - ``make workload-1us``
     - the prefetch rate at 1,100 cycles of host latency, at least 14.32
       bytes a cycle
     - the same run at 1,300 cycles, which must fail the rate
       (``workload-1us-selftest``)
     - ``make signoff``, self-test in ``make test``
   * - ``make port-trace``
     - the port traces of release 1.3 against release 1.2
     - a copy of release 1.3 with its B register bypassed, where only the
       comparison with B one cycle later may fail (``port-trace-selftest``)
     - by hand at commit 6c3a67d, since it needs ``rtl/`` to be release 1.2's
       but for the write-back, which release 1.8 changes
   * - ``make gate-activity``
     - each gated bank's flops and activity on the workload run
     - none, a measurement
     - ``make signoff``
   * - ``make sram-model-test``
     - the directed test of the project's macro model
     - the same test on the PDK's model, which must fail
       (``sram-model-test-stock``)
     - ``make test``
   * - ``make flow-ci``
     - the placed design against its constraints, macros and supplies
     - constraints that name a missing pin or leave the outputs
       unconstrained, a macro off its site and a cell without ground
       (``flow-ci-selftest``)
     - ``make test``
   * - ``make eq``
     - equivalence of the placed netlist, spare cells included, with the RTL
     - a netlist with ``lkup_rsp_valid`` inverted, which must be found not
       equivalent (``eq-selftest``)
     - ``make test``
   * - ``make model``
     - the ordering models (see *Ordering models*)
     - nine broken variants, each failing with its own counterexample
       (``make model-faults``)
     - by hand, outside CI

The ECO level has its own checks on its layout (build/eco2/flow, the block's
settings) and the patched sources.

.. list-table::
   :header-rows: 1

   * - check
     - what it checks
     - self-test
     - run by
   * - ``make eco-checks``
     - scan shift, the reset checks on the patched RTL and the level's
       netlist, BIST once for each macro, the clock report, the floorplan
       check and the SLVT share, on the level's layout
     - those of the base checks, with the same settings
     - ``make signoff``
   * - ``make eco-check-floorplan-routed``, ``make eco-check-spares``,
       ``make eco-check-spares-routed``
     - the floorplan rules on the routed layout, the spare rules on the
       placed and routed layout
     - those of the base checks, with the same settings
     - ``make signoff``
   * - ``make eco-spare-map-check``
     - doc/spares_eco2.rst equals the map generated from the level's layout
     - none, the check is a comparison
     - ``make signoff``
   * - ``make eco-workload-no-prefetch``
     - the workload with ``CONFIG.NO_PREFETCH`` set before ENABLE, giving
       figures with no bound.  The run fails on any chunk read.
     - none, a measurement
     - ``make signoff``

The compact level has its own checks on the compact layout, the patched
bench and its own settings (flow/config_compact.mk).

.. list-table::
   :header-rows: 1

   * - check
     - what it checks
     - self-test
     - run by
   * - ``make compact-checks``
     - scan shift through every chain, the four-state reset check on the
       compact netlist, BIST once for each macro with the patched bench, the
       clock report at SS, TT and FF in every mode, the SLVT share, and
       doc/spares_compact.rst against the map of the routed layout
     - those of the base checks
     - ``make signoff``
   * - ``make compact-check-floorplan``, ``make
       compact-check-floorplan-routed``
     - the floorplan rules with the compact settings on the placed and the
       routed layout
     - the compact layout against the base settings must fail on the
       outline, the utilization and every pair channel, and the damaged
       copies under the compact settings
       (``compact-check-floorplan-selftest``)
     - ``make test`` (placed), ``make signoff``
   * - ``make compact-check-spares``, ``make compact-check-spares-routed``
     - the spare rules with the compact group counts (22 row, 4 corner, 9
       gap groups)
     - the compact layout against the base counts must fail, and the
       damaged copies under the compact counts
       (``compact-check-spares-selftest``)
     - ``make test`` (placed), ``make signoff``
   * - ``make compact-regions``, ``make compact-regions-placed``
     - the region table of the two candidate floorplans against the routed
       layout of release 1.5, and the density by region of the compact
       layout; overflowing gcells by region with ``--overflow``
     - none, a measurement
     - by hand
   * - ``make compact-early``
     - the early sign-off on the placed compact layout
     - none, the command's own
     - ``make test``

The wide level has its own checks on its layout, with its own figures where
they differ from the block's.  Its bench sources are those of build/wide/src,
with the project's model of ``fakeram_256x128``.

.. list-table::
   :header-rows: 1

   * - check
     - what it checks
     - self-test
     - run by
   * - ``make wide-checks``
     - scan shift through every chain, the four-state reset check on the
       wide netlist with its 128 clock gates (10 macros, 118 banks), the
       clock report at SS, TT and FF in every mode, the SLVT share, and
       doc/spares_wide.rst against the map of the routed layout
     - the reset check's log with one gate's line taken out must fail the
       gate count, a broken chain must fail the scan shift, and the clock
       report must fail on a swapped buffer and an unclocked register
       (``wide-checks-selftest``)
     - ``make signoff``
   * - ``make wide-handoff-checks``
     - the hand-off checks on the wide views, with eight
       ``fakeram_256x128`` and two ``fakeram_256x64`` in the netlist, and
       doc/pins_wide.rst against the abstract
     - the base cases, a netlist with one ring macro taken out, and
       abstracts with a pin moved into the empty place of
       ``bist_fail[10]`` and with ``bist_fail[9]`` taken out
     - ``make signoff``
   * - ``make wide-unit-collar``
     - the wide collar with ``scan_en`` high and requests on both ports:
       no chip enable at any macro clock edge of the shift, and the words
       written before it read back unchanged (kills the derivative's
       mutant 12, which the sign-off's bench never drives)
     - a copy with ``~scan_en`` replaced by 1 must fail
       (``wide-unit-collar-selftest``)
     - ``make test``
   * - ``make eco-unit-cfg``, ``make wide-unit-cfg``
     - the register file alone against a model of every register, the
       slave's error responses in every handshake order, both resets and
       each BIST_FAIL bit on its own, with the level's ID and BIST_FAIL
       width as bench parameters (ECO level: 0x484D4201, 18 bits; wide:
       0x484D5701, 10 bits), three seeds
     - copies that drop BIST_FAIL bit 17 (ECO level) or bit 9 (wide) must
       fail on that bit (``eco-unit-cfg-selftest``,
       ``wide-unit-cfg-selftest``)
     - ``make test``
   * - ``make wide-ring-fill``
     - the ring fill test on the wide RTL: a stride-1 stream taking every
       lookup must keep R acceptance at 15.75 bytes a cycle or more over each
       burst after its first four beats, and a stream whose lookups all keep
       ``lpn[2]`` fixed must end within 3,480 cycles with every answer
       right, every burst complete and every fill line written at the macro
       port
     - copies whose fills ignore the lookups, whose lines leave a cycle after
       their write, and whose fill pointers stop waiting for a bank read 32
       cycles in a row must fail, the last in the held bank phase alone
       (``wide-ring-fill-selftest``)
     - ``make test``
   * - ``make wide-workload-1us``, ``make wide-workload-no-prefetch``
     - the workload run on the wide RTL at 1,100 cycles of host latency,
       judged at 14.32 bytes a cycle by the block's script, and with
       ``CONFIG.NO_PREFETCH`` set, which must pass and give its three figures
     - the judging script's self-test runs on the block's RTL
       (``workload-1us-selftest``); the NO_PREFETCH run has none
     - ``make test``
   * - ``make wide-formal-pop``
     - on the wide ring bank alone, by induction: a fill line leaves the
       buffer only in or after the cycle that issues its write, the write is
       on its bank's port and macro pins at the next edge, and a chunk's done
       event comes after the writes of all its lines are issued (about a
       minute); the block's two cycles of margin after the done event were
       read from the RTL, not proved
     - copies whose lines leave when their pointer offers them and whose
       fill writes are issued beside a lookup read must fail on the assertion
       named (``wide-formal-pop-selftest``)
     - ``make test``
   * - ``make wide-formal-mutant``
     - the derivative's mutant 109 (``rmw_take`` stuck at 1 in the enable of
       the write-through gate) changes no output, register or macro pin of
       ``ring_bank``, by induction with the mutated copy beside the RTL,
       each clock gate a latch and an AND and each macro cut out (about 17
       minutes)
     - a copy with ``rmw_take`` stuck at 0 in the same enable must fail
       (``wide-formal-mutant-selftest``)
     - ``make signoff``

The hand-off views of each level are checked by ``make handoff-check``,
``make handoff-timing``, ``make handoff-layout`` and ``make
pin-table-check``, each with a self-test on damaged views, in ``make
signoff`` for every level.  At the compact level the pin table is
doc/pins_compact.rst, and its check also holds the order of the pins on each
edge and layer to the abstract of release 1.4, whose order is release 1.2's.
A copy of the abstract with two north pins swapped must fail it.  At the
wide level the pin table is doc/pins_wide.rst.  It keeps the order of the
block's abstract with the places of ``bist_fail[17:10]`` empty, and it gives
the macro that each ``bist_fail`` bit reports at the wide level and at the
block, keyed to the value of ``ID``.  The timing check holds the ``func`` and
``shift`` models to the netlist and SPEF on every port path at SS and FF,
pessimistic by at most 5% of the period and optimistic by at most 5 ps.

Sources of the figures
----------------------

Each figure of *Orrville-HMB*, section Targets and results, comes from the
checks named here.

.. list-table::
   :header-rows: 1

   * - figure
     - from
   * - setup and hold, port budgets
     - the sign-off's slack check
   * - clock slew, unclocked registers
     - ``make clock-report`` and ``make eco-clock-report``, the sign-off's
       clocks check
   * - workload power
     - the sign-off's power and goals checks
   * - static IR drop
     - the sign-off's ir check
   * - SLVT share
     - ``make check-vt``, ``make eco-check-vt``
   * - scan chains
     - ``make scan-shift``
   * - MBIST
     - bench run ``test=bist``, ``make bist-macros``
   * - prefetch at 1 us of host latency
     - ``make workload-1us`` (run 011)
   * - prefetch at 1,000 cycles, lookups on hits, hit latency
     - bench run ``test=workload`` (Verilator), the sign-off's bench and goals
       checks
   * - workload with ``CONFIG.NO_PREFETCH`` set
     - ``make eco-workload-no-prefetch``
   * - die area
     - the sign-off's goals check
   * - outline, pins and macro places
     - floorplan check, ``make pin-table-check``, the sign-off
   * - pair channels
     - ``make check-floorplan``, ``make check-floorplan-routed``
   * - spare cells and reach
     - ``make check-spares``, ``make check-spares-routed``, ``make
       eco-check-spares-routed``
   * - equivalence
     - the sign-off's equiv and rtl checks
   * - AXI4-Lite responses
     - the sign-off's bench, gatesim and faults checks
   * - coverage and mutants
     - the sign-off's coverage and mutants checks
   * - DRC and LVS
     - the sign-off's drc and lvs checks, the DRC windows of runs 013 and 014

Estimates and samples
---------------------

Some of what passed rests on estimates or samples.  The macros have a
typical-only timing view, which the constraints derate by 10%, and their
power is that view's estimate.  The DRC deck reads a fifth of the die's
windows in a run (85 of 425), and ``--seed`` draws others.  Runs 013 and 014
give the windows read by the release draws and by extra seeds.  LVS traces
metal to the cells' pins and extracts no devices.

The known weaknesses of the locked testbench are listed in *Orrville-HMB
testbench*, section Coverage and mutants.  Mutants survive within the bars,
two of them proved to change no output and one caught by a test of the
project's own.  ``drain_race`` drains one ring slot only, the two guards of
a draining chunk mask each other, and the traffic of the random runs depends
on the simulator.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make test``
     - what CI runs, five chains side by side, each timed in its log:
       ``test-function`` (the sign-off's lock, design, bench, coverage and
       mutant checks, the ECO level's lock, design and patched bench),
       ``test-selftests`` (the self-tests of the project's checks, the reset
       check with its gate probes, the 1 us workload run and the ring fill
       test among them, BIST once for each macro, the formal cover of a
       draining chunk and the gate proofs), ``test-layout`` (the flow
       through placement at 909 ps with its CI checks, equivalence of the
       placed netlist with the RTL, the early sign-off on the placed layout,
       the floorplan and spare checks and their self-tests),
       ``test-compact`` (the compact level's lock and design checks and the
       early sign-off on its synthesized netlist) and ``test-wide`` (the wide
       level's lock, design and bench checks, the early sign-off on its
       synthesized netlist, BIST once for each of its ten macros, the
       stride-1 case's self-test, its unit checks and the ring fill test with
       its stride-1 and held bank phases)
   * - ``make signoff``
     - the flow to GDS of the block, the ECO level after it, the compact
       and wide layouts built side by side at fixed thread counts, the whole sign-off run of the four
       levels at the release bars one after another, and beside them the IR
       check at full macro activity on the four layouts, the project's own
       scripts on the four layouts and the hand-off views of every level with
       their checks
   * - ``make compact-finish``, ``make compact-checks``, ``make
       compact-handoff``, ``make compact-pin-table``, ``make
       compact-spare-map``, ``make compact-pictures``
     - the compact layout, its own checks, views, pin table, spare map and
       pictures
   * - ``make wide-checks``, ``make wide-handoff``, ``make
       wide-pin-table``, ``make wide-spare-map``
     - the wide level's own checks, views, pin table and spare map
       (``WIDE_FLOW`` with an empty ``WIDE_LAYOUT`` points them at another
       routed copy of the level without running the flow)
   * - ``make eco-finish``, ``make eco-checks``, ``make eco-handoff``,
       ``make eco-spare-map``, ``make eco-pictures``
     - the ECO level's layout, its own checks, views, spare map and picture
   * - ``make eco-flow``, ``make check-spares-eco``, ``make eco-masks``,
       ``make eco-splice-selftest``
     - the ECO stage of release 1.5 on the routed layout of release 1.4 and
       its checks, which run at commit 6c3a67d and are outside ``make
       signoff`` and CI
   * - ``make timing-classes``
     - the failing setup endpoints of a routed layout sorted by class
       (``CLASSES_LAYOUT``, ``CLASSES_PARASITICS`` and ``CLASSES_SLACK`` point
       it at another layout or threshold)
   * - ``make workload-1us``, ``make port-trace``, ``make mutant-tests``
     - the prefetch rate at 1 us of host latency, the port traces against
       release 1.2, and the ring fill test
   * - ``make handoff handoff-check``
     - GDS, LEF, Liberty, netlist, SPEF and SDC views in build/handoff, and
       their check
   * - ``make bench``, ``make bench-verilator``
     - the top-level testbench in the simulator or in Verilator
   * - ``make gate-activity``
     - each gated bank's flops and activity on the workload run
   * - ``make model``, ``make model-faults``
     - the Murphi ordering models, and their broken variants
   * - ``make check-spares``, ``make spare-map``
     - the spare check on the placed layout, and doc/spares.rst from the
       routed layout
   * - ``make doc-pictures``
     - the pictures in doc/

A stage is redone when the content of its inputs changes, not their dates,
and build/ is a link to a folder outside the checkout.
