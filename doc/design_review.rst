Orrville-HMB design review
==========================

The plan was reviewed against the requirements before design work, along
ordinary operation, limits, errors and mode changes, and budgets.  Findings
R1 to R19 come from that review.  Findings C1 to C5 are cases found by
reading the plan against its own ordering and clocking rules.  Findings R20
to R22 come from the review of the release 1.1 plan (clock gating), and R23 to
R25 from the review of the release 1.2 plan (ECO 1, error responses on the
configuration slave), which also recomputed the read response path and found
its 1,070 ps for the decode sufficient.  Findings R26 to R32 come from the
review of the release 1.3 plan (the 1.1 GHz grade), which recomputed the
``cfg_clk`` paths at 1,818 ps, workload power at 1.1 GHz against 55 mW, the
SLVT share and the fixed outline and pins, and found them holding.  Findings
R33 to R38 come from the review of the release 1.4 plan (spare cells for
metal-only changes), and R39 to R43 from the review of the release 1.5 plan
(ECO 2, the prefetch switch as a metal-only change), which also found that
the prefetch enable already blocks chunk commits while a pending claim
completes, that no clock-gate enable depends on it, and that the corner
groups hold enough gates.  Findings R44 to R48 come from the review of
the release 1.6 plan (a compact derivative at 62% starting utilization),
which also recomputed the outline, the west strip, the pin tracks, the phase
of the M5 straps and reserved M7 tracks, the spare grid's reach and the
static IR drop, and found them holding.  Findings R49 to R52 come from the
review of the release 1.7 plan (a derivative on 256x128 ring macros), which
also recomputed the macro area, the starting utilization, the band's area,
the pin tracks at the south edge, the ring read wire, the read candidates,
the BIST index and the macro power for the IR check, and found them holding.
Each was
fixed in the plan, and the fix is part of *Orrville-HMB specification*.

The last column gives the result of the covering test or run.  The bench
runs named there passed in the whole sign-off of run 007 and in the
sign-off's bench check at the commit named in tb/README.rst (Coverage and
mutants).  The rows R23 to R25 give the release run of release 1.2 (run
010).  The rows R26 to R32 give run 011 and the release run of release 1.3,
the rows R33 to R38 the release run of release 1.4 (run 013), and the rows
R39 to R43 the release run of release 1.5 (run 014), the rows R44 to R48
the layout runs and the release run of release 1.6 (run 015), and the rows
R49 to R52 the layout runs and sign-off runs of the wide derivative (run
016) and the release run of release 1.7 (run 017).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - R1
     - A lookup left its word in a per-stream register, and a later lookup
       of the same entry was answered from it after an update had changed
       the ring.  Two back-to-back updates to neighbouring entries of one
       word lost the first.
     - serious
     - The read-word register is removed.  An update is alone in the
       pipeline and nothing is accepted behind it until its write is done.
     - ``+test=hazards`` (update then lookup of the same and the next entry,
       back-to-back updates in one word), pipeline model in ``make model``
     - passes in the sign-off bench of run 005; ``make model`` passes

   * - R2
     - The stock macro model ORs a write into the old word.  March C- fails,
       a refilled slot returns the OR of two chunks, and the first lookup
       after the first fill returns unknown bits.
     - serious
     - A project model of the same name and ports, in which a write replaces
       the word, is used in every simulation.
     - ``make sram-model-test`` (write ones, write zeros, read zeros) and
       ``make sram-model-test-stock``, which must fail, ``+test=bist``
     - ``sram-model-test`` passes and fails on the stock model as it must; BIST passes

   * - R3
     - A prefetch and an update to one page were decided in the same cycle.
       The update only appended its delta and the chunk arrived with the old
       PPA.
     - serious
     - An update in the pipeline counts as a delta for reads, the chunk is
       marked in flight in the cycle its read is committed, and the page
       table and tracker decide at one point.
     - ``+test=hazards`` (directed race), message model in ``make model``
     - passes in run 005; ``make model-faults`` shows the race without the fix

   * - R4
     - Each miss claimed a stream.  One random lookup among four sequential
       streams evicted them in turn, with about 5 us without responses and
       32 KB fetched again.
     - serious
     - An unconfirmed miss is served by a one-line read outside the rings.  A
       stream is claimed after a second nearby miss, and only one without a
       hit for ``CLAIM_AGE`` cycles is replaced.
     - ``+test=streams`` (random lookups mixed into four streams, with a
       bound on refetched chunks)
     - passes in run 005, no chunk fetched again

   * - R5
     - Two windows held one chunk, and a write-through reached one copy
       only.  The other copy returned the old PPA.
     - serious
     - Windows never overlap, and a stream's prefetch stops below the next
       window.
     - ``+test=streams`` (two streams with adjacent windows), both models in
       ``make model``
     - passes in run 005; ``make model-faults`` shows a chunk in two windows without the fix

   * - R6
     - A read that ended in SLVERR left an update waiting for its chunk
       indefinitely.  A page whose write-back failed never became clean, so
       its reads never issued.
     - serious
     - An update waits only until its chunk is no longer in flight.  A failed
       chunk answers its lookups with the error.  A failed write poisons the
       page until firmware releases the slot.
     - ``+test=errors`` (SLVERR and DECERR on reads and writes, each with a
       waiting lookup and update), ``make model-faults``
     - passes in run 005

   * - R7
     - At the edge where a reset was first sampled low, ready was still high
       from the cycle before, so the requester saw a transfer that the block
       then cleared.  Gating ready with the pin leaves about 70 ps.
     - serious
     - Each reset also resets the far end of its interfaces, readies reset to
       0, and a handshake at that edge is void.
     - ``+test=resets`` (each reset alone in mid-traffic, both together, at
       minimum length, an access in the first cycle after each)
     - passes in run 005

   * - R8
     - The pair channels had to hold about 355 um2 of fill buffers, address
       registers, collars and hold buffers in 252 um2 of rows.
     - serious
     - Fill buffers, read selection and the response register move to a
       24 um gap between the macro rows.  Channels widen to 12 um and hold
       only collars, address registers and hold buffers.
     - placement density map of the flow, first global route
     - run 007: global route 58 gcell edges over by 61 tracks, all with free tracks; 0 router markers; density map in doc/density.png

   * - R9
     - ``READ_WINDOW`` chosen by cell count could fall below the prefetch
       target.  32 entries leave 3 cycles of margin and 31 miss it.
     - serious
     - The target sets the floor at 34 (68 cycles of margin), and the window
       is chosen within 34 to 48.
     - ``+test=workload`` (``prefetch_bytes_per_cycle`` at the chosen window)
     - 15.998 bytes a cycle at 34 entries, run 005

   * - R10
     - M8 and M6 both run horizontally, so the mesh could reach the lower
       grid only through wide M7 straps over reserved tracks.
     - serious
     - M8 reaches M5 straps through via stacks with minimum-width M7 pads on
       unreserved tracks.  No supply shape on M7 may cover a reserved track.
     - ``make check-floorplan`` (supply shapes off reserved tracks), power
       grid check and static IR drop
     - grid and IR drop pass at sign-off (run 005); no supply shape on a reserved track; the stacks broke two DRC rules in run 005, fixed in run 006

   * - R11
     - A core reset alone with AXI4 transactions outstanding could misroute
       late R and B beats and drop accepted deltas.
     - minor
     - The fabric port shares ``rst_n``, the bench's host model drops what it
       owes on reset, and firmware drains the journal first (``CONFIG.DRAIN``,
       ``STATUS.JOURNAL_EMPTY``).
     - ``+test=resets``
     - passes in run 005

   * - R12
     - A claim of a stream with reads in flight could mark a slot resident
       with the old window's data.
     - minor
     - A claim waits until the replaced stream's reads have returned.
     - ``+test=streams`` (``claim_with_reads_in_flight``)
     - covered: the host holds four prefetches of the victim, the claim
       waits, and the first read of the new window follows the last held
       beat (edge 38,082 after 38,069 in the simulator); lookups in the ring
       slots those reads were bound for return the new window's entries.
       The case fails on a copy of the RTL without the victim wait in
       ``claim_ready``

   * - R13
     - After a configuration reset alone, BIST could start in mid-traffic,
       overwrite pending deltas and leave march patterns resident.
     - minor
     - BIST starts only when the engine is idle by its own state, leaves
       every chunk and slot empty, and enable is refused while it runs.
     - ``+test=bist`` (start refused while busy, ENABLE written with
       BIST_START, lookups after a run), ``+test=resets``
     - passes in run 008.  ENABLE written in the same ``CTRL`` write as
       BIST_START was taken until the fix after run 007, so the engine ran
       enabled during BIST; the case fails on that RTL (``STATUS`` 0x0F)

   * - R14
     - Prefetch and updates could run beyond the end of the map.
     - minor
     - A ``MAP_SIZE`` register.  Lookups beyond it answer with the error
       without a read, updates beyond it are dropped and counted, and
       prefetch stops at the last chunk.
     - ``+test=errors``, ``+test=streams`` (stream at the end of the map)
     - passes in run 005

   * - R15
     - A core event one cycle long could be missed by the slower
       configuration domain.
     - minor
     - Events and sticky bits live in the core domain.  A toggle flop on
       ``cfg_clk`` sampled on ``clk`` gives the phase.
     - ``+test=random`` (status and counters read back), ``+test=resets``
       (reset in each cycle of a transfer between the clocks)
     - ``+test=registers`` and ``make unit-cfg`` pass

   * - R16
     - A reset tree driven straight from the pin had 90 to 170 ps to reach
       about 10,000 flops.
     - minor
     - Two flops beside each reset pin, then a full cycle to every flop.
     - ``flow/constraints`` (reset paths timed over a full cycle),
       ``+test=resets`` at minimum length
     - setup and hold met at sign-off in every mode, run 005

   * - R17
     - The stated core of 240 x 160 um gave 52.4% utilization, not 54%.
     - minor
     - The outline is derived from the synthesized cell area.
     - ``make check-floorplan`` (utilization and aspect)
     - 54.00% at the floorplan, core 239.436 x 159.570 um, run 006

   * - R18
     - The two clock trees, built apart, would need about 1,000 hold buffers
       on the configuration paths.
     - minor
     - The ``cfg_clk`` tree is built to the insertion delay of the ``clk``
       tree, and the skew is read at SS and FF.
     - ``flow/constraints``, skew after clock tree synthesis
     - ``cfg_clk`` insertion 12.0 ps over ``clk`` at SS and 4.0 ps at FF, hold met at FF, run 007 (19.6 ps and 7.2 ps in run 006)

   * - R19
     - The prefetch figure cannot be sustained at stride 1, where lookups
       consume at most 4 bytes a cycle.
     - minor
     - Streams carry a stride of 1 to 128 entries, and the figure is measured
       on four streams at a stride of 4.
     - ``+test=workload``, ``+test=streams`` (strides 1 to 128)
     - 15.998 bytes a cycle at stride 4, run 005

   * - R20
     - A synchronous reset never reaches a bank whose gate is closed.  Gates
       enabled by the load alone stay shut through reset: the response
       queue, the counters and ``CLAIM_AGE`` keep unknown or old values, and
       the clear at ``ENABLE`` and ``BIST_START`` misses gated windows and
       slots.
     - serious
     - Every gate's enable is the OR of the load, the registered reset and
       every clear of its bank, and each bank keeps its own conditions in
       its always block.  Banks with no reset and no clear (fill lines, the
       AXI4-Lite write and read data) take the load alone.
     - ``make xcheck`` and ``make xcheck-netlist`` with a probe in every
       gate (each gate of a bank with a reset must pass one of the first
       five edges), whose self-test drops the reset from the page-table
       slot gates and must fail; ``+test=resets``; ``make formal-gates``
     - 144 gates, 92 with a reset, 0 failures on the RTL and the final
       netlist; the self-test fails on all 16 slot gates.  ``make
       formal-gates`` proves all 126 bank gates; the locked bench alone does
       not see a missing reset term

   * - R21
     - A gate on the macro clock pin breaks the slew limit (about 357 ps at
       SS from an ``ICGx1``), moves the macro clock later and takes hold
       margin from 1,332 macro input pins.  The clock hooks that re-hang the
       macro pins would bypass an RTL gate, and the flow's don't-use list
       barred the gates.
     - serious
     - The gate drives only a ``BUFx12`` beside the pin.  The buffer and its
       nets are held while the tree is built, so the tree builder balances
       the macro pin behind the gate against the registers.  The gates leave
       the don't-use list (all but the DC gates) and the macro gates are
       sized ``ICGx3``.
     - ``make clock-report`` at SS, TT and FF in every mode, gates listed;
       sign-off slack (hold at FF on the macro inputs)
     - run 009: every clock pin within 50 ps (42.0 ps at SS, 288 gate
       pins at most 41.2 ps); macros 1.8 ps before the registers at SS
       (8.0 ps after in run 008); hold at FF on the macro inputs +13.7 ps
       (+13.5 ps in run 008)

   * - R22
     - The area estimate of the gates was low: 300 to 600 ``ICGx1`` add 80
       to 160 um2, 1 to 2% of the synthesized area.
     - minor
     - The plan states 1 to 2%.  The block has 144 gates, and the fixed
       outline holds them.
     - utilization at the floorplan in the release run
     - run 009: synthesized area 20,514 um2 against 20,376 um2 (+0.7%),
       54.4% at the floorplan against 54.0%, in the same outline

   * - R23
     - The write's error bit was clocked from the write-data gate, whose
       enable is the W handshake, and decoded from the ``s_axil_awaddr``
       pins.  With AW first to an unmapped offset and the pins moved to
       ``CTRL`` before W, B answered OKAY.  With W first, the gate opened
       before the write was performed and stayed shut at the edge that
       performed it, so B gave the previous write's response (OKAY right
       after a configuration reset).
     - serious
     - The write's bit is decoded from the held write address
       (``u_cfg.aw_index_q``) and loaded at the edge that performs the write.
       Both new registers are clocked from ungated ``cfg_clk`` leaf nets,
       with a hold multiplexer and a synchronous reset, because no enable of
       a gate of release 1.1 can change in the ECO.
     - ``+test=slave_errors`` on the patched testbench, RTL and ECO netlist
       (AW first, W first and both together on unmapped, read-only and
       writable offsets, the address pins changed after the AW handshake, a
       configuration reset in mid-access and a write in the first cycle
       after it).  The run must fail on the RTL of release 1.1.
     - run 010: passes on the patched RTL and, in gate simulation, on the
       ECO netlist, with 1,404 B and 1,483 R responses checked.  Built by
       hand in Verilator (tb/README.rst), it fails on the RTL of release 1.1
       (22,308 failed checks), on a copy that decodes from the pins (6,393)
       and on one that loads at the W handshake (298)

   * - R24
     - Replacing the constant drivers of ``s_axil_bresp[1]`` and
       ``s_axil_rresp[1]`` removes their tie cells, which are start cells,
       against the rule that no start cell is removed.
     - minor
     - The layout of release 1.1 has no output buffer on these pins, and each
       tie cell drives its pin directly.  Each pin gets a new ``BUFx2``
       driven from its new register, as the other slave outputs have, a tie
       cell left with no load is removed and named in the frozen table's
       exceptions with its reason, and only new cells are resized.
     - frozen check of ``orrville_hmb_eco1`` (cells removed, moved and
       resized)
     - run 010: 2 cells removed (``orrville_hmb_16`` and ``_18``), 0 moved,
       0 resized, 49 added

   * - R25
     - The clock-tree exception named the new flops but not the net that they
       join.  A clock pin on a gate's output net loads a start gate that the
       ECO cannot resize and clocks the flop a stage early.  On any net the
       join reroutes it and moves its other sinks.
     - minor
     - The flops join ungated ``cfg_clk`` leaf nets at the depth of their
       neighbouring configuration registers.  The exception names the flops
       and its reason names the net, because the frozen check reports the
       join under the flops' names and rejects an exception that matches
       nothing.  Slew, arrival and skew on the nets are read at SS and FF
       against release 1.1.
     - at release 1.2, ``make eco-clock-report`` and ``make clock-report``
       at SS and FF (the joined leaf net on both layouts), frozen check of
       ``orrville_hmb_eco1``
     - run 010: both flops on ``clknet_leaf_1_cfg_clk``, 11 buffers deep;
       worst slew 16.9 to 22.8 ps at SS and 9.5 to 13.0 ps at FF, arrival
       2.6 ps later at SS and 1.3 ps at FF, skew on the net 1.0 ps; frozen
       check passes

   * - R26
     - A registered ready accepts one transfer twice.  With
       ``lkup_rsp_ready`` registered, a response accepted at edge e is
       popped at e+1 while still presented, so it is accepted again, and
       dropping valid for a cycle after each pop halves the hit rate to 0.5
       a cycle.  A registered ``m_axi_arready`` gives a second AR on one
       ARID and 64 beats into one tracker entry.
     - serious
     - No input that decides a handshake is registered.  The grade
       registers only the B channel, whose BREADY is held at 1
       (``u_writeback.b_valid_q``, ``b_id_zero_q``, ``b_error_q``).  ``lkup_rsp_ready``,
       ``upd_req_valid`` and ``m_axi_arready`` stay unregistered.  The R
       beat registers are those of release 1.0, and ``m_axi_rready`` counts
       the beat that they hold.
     - the locked testbench on the RTL of release 1.3 (hit rate, response
       and handshake checks), all 12 runs of ``make bench`` and ``make
       bench-verilator``
     - passes unchanged in all 12 runs in both simulators, with
       ``hit_lookups_per_cycle`` 1.000 and ``hit_latency_max_cycles`` 4

   * - R27
     - A registered ``upd_req_valid`` lets a lookup in behind an update.  An
       update of entry 100 from X to Y is accepted at e, ``lkup_req_ready``
       falls a cycle late, a lookup of entry 100 is accepted at e+1 and
       reads its macro at e+4, before the merged write of about e+5, and
       returns X where the ordering rule requires Y.
     - serious
     - ``upd_req_valid`` stays unregistered into both ready registers.  No
       path from it is cut, because only the B channel was cut in the RTL
       for the grade.
     - ``+test=hazards`` and ``+test=random`` (seeds 1 and 2) of the locked
       testbench, which check every lookup against the model
     - passes unchanged on the RTL of release 1.3

   * - R28
     - The prefetch figure was measured at 0.909 us of host latency.  The
       locked testbench holds the host at 1,000 cycles, 9% short of 1 us at
       1.1 GHz, and the 16.8 GB/s at 1,100 cycles was computed, not
       measured.
     - serious
     - The requirement at 1.1 GHz is 15.75 GB/s, 14.32 bytes a cycle
       against 1,100 cycles.  ``READ_WINDOW`` stays 34, which gives 17,408
       bytes every 1,137 cycles (15.3 bytes a cycle) by computation.  A
       workload run of the project's own sets the host latency to 1,100
       cycles and fails under 14.32.
     - ``make workload-1us`` in ``make signoff``, and the rate table of the
       specification (The 1.1 GHz grade)
     - run 011: 15.303 bytes a cycle at 1,100 cycles (16.83 GB/s at
       1.1 GHz), 15.999 at 1,000 cycles (16.00 GB/s at 1.0 GHz); the
       self-test at 1,300 cycles fails at 13.015

   * - R29
     - The gap was seeded from the port paths of run 008.  The worst path
       of run 010 (+50.1 ps) lands at about -41 ps at 909 ps, and the lookup
       response path at about -17 ps, not -30.
     - minor
     - The routed layout of release 1.2 is timed at 909 ps first, and the
       failing endpoints are sorted by class before any change (``make
       timing-classes``).
     - the gap table of run 011
     - run 011: 10 endpoints fail at SS in ``func`` and ``mbist``, -189.5 ps
       in all: 7 port paths (worst ``m_axi_bid[2]`` to
       ``u_writeback.outstanding[3]``, -42.5 ps, 10 stages) and 3 register
       to register (worst -15.3 ps); ring read +36.4 ps, clock-gate enables
       +44.1 ps, ``clk`` to ``cfg_clk`` above +60 ps.  The cut of the B
       channel followed from it

   * - R30
     - The same cycles at the ports cannot hold.  Registering B moves the
       next AW by a cycle when eight writes are outstanding, and a stage on
       the response side would make a hit take 5 cycles, the bound with no
       spare.
     - minor
     - Port behaviour stays within the interface's rules, and
       *Orrville-HMB interface* (Release 1.3) names every cycle that moves.
       No stage is added on the response side.
     - the locked testbench with its hit latency goal; ``make port-trace``:
       every port logged in every cycle of the 12 runs on the RTL of
       releases 1.2 and 1.3, and the inputs of each release 1.2 run replayed
       into both RTLs, as logged and with the B channel one cycle later
     - the 12 runs pass on both RTLs in the simulator with the same figures
       (15.999, 1.000, 4 and 5,123).  Their traces are equal in every cycle
       in 5 runs (workload, streams, the three BIST runs).  In the other 7
       the first difference is an AR one cycle later, 6 cycles after the B
       of the last write to its page, or in ``slave_errors`` a ``POISON``
       read 3 cycles after the last B whose failed slot's bit is still low.
       Replayed as logged, the outputs of release 1.3 differ in 323
       separate stretches.  Of these, 250 begin with an event one cycle
       later (224 ARs, 22 AW and W, 2 lookup responses, 2 rises of both
       readies), 3 with a register read one cycle behind (2 ``STATUS`` reads
       with JOURNAL_EMPTY still low, 1 ``POISON`` read), and 70 with a read
       whose order changed (69 after an earlier move, 1 where a prefetch
       passes a line read waiting for a B).  With B one cycle later, release
       1.2 gives the outputs of release 1.3 in all 604,782 cycles.  Hit
       latency stays 4.  The self-test bypasses the B register in a copy of
       release 1.3 and must see the comparison with B delayed fail (7 runs,
       79,812 cycles)

   * - R31
     - Adding the channel repair cells to the channel groups would pass the
       floorplan check while breaking the rule that it checks.  In the
       routed layout of release 1.1, 23 repair cells stand in four pair
       channels outside the channel groups.
     - minor
     - The 23 cells are collar gates that setup repair rebuilt under
       top-level names (write data selects, chip enable selects, BIST
       compares), each driving only collar cells.  The rule is restated by
       connection (specification, Floorplan): a channel holds its collars,
       the ring registers of its group and cells whose every load is a
       collar cell.  The floorplan check tests that on the placed and routed
       layouts, and the flow takes any other cell out of a channel group
       after each repair.  The tree hook no longer joins fenced cells to a
       group.
     - ``make check-floorplan-routed``, and the check's self-test with a
       lookup gate moved onto a collar register
     - run 011: the routed check passes with 57 rebuilt gates on collar
       nets and no cell of other logic in a channel; the self-test fails
       on the moved gate.  Run 012 (release layout): passes with 39
       rebuilt gates in six channels

   * - R32
     - An SLVT clock gate would be left unclocked in ``shift`` by the
       analysis, which corrects only the arcs of the LVT gates.
     - minor
     - Clock gates and clock tree cells stay LVT.  The flow settings of the
       grade load the LVT and RVT libraries only, and the layout uses no
       SLVT cell.  The clock report runs in the flow's timer with the
       kit's libraries as shipped, which clocks the gated registers in
       ``shift`` without any arc correction.
     - ``make clock-report`` in ``shift``, which fails on any unclocked
       register, and ``make check-vt``
     - run 011: 0 of 11,783 registers and 0 of 18 macro clock pins
       unclocked in every mode at SS, TT and FF; SLVT 0 of 76,661 logic
       cells

   * - R33
     - The pair channels were out of reach of every spare group.  With
       groups barred from the channels and the array flush with the south
       core edge, the address registers, input multiplexers and hold
       buffers at the south end of a lower-row channel were 42 to 54 um from
       the nearest group, and the write data cells of an upper-row channel
       about 33 um, so a metal-only fix to a collar or a hold fix in a
       channel could not be made.
     - serious
     - Each pair channel, the journal pair's included, holds a small group of
       9 cells in its middle.  The channel rule admits exactly the cells of
       the channel's own spare group (specification, Floorplan).
     - reach in ``make check-spares`` and ``make check-spares-routed``,
       channels included; the floorplan check's self-test with a gap spare
       moved onto a collar register
     - run 013: the nine channel groups are in place, and the largest
       distance from a channel cell to a group is 25.2 um on the placed and
       on the routed layout (24.9 um in each lower-row channel); the
       floorplan check passes with the channel groups and fails on the moved
       gap spare

   * - R34
     - Gap groups 45 um apart missed the 30 um reach.  A read selection or
       response register cell at the gap's edge midway between two groups
       was 22.5 + 12 = 34.5 um from both.
     - serious
     - The gap takes a group at each channel mouth and midway between the
       array's west edge, the mouths and the east core edge, 22.7 um apart
       on its centre line.
     - reach in the spare check
     - run 013: the largest distance from a gap cell to a group is 22.1 um
       placed and 22.2 um routed

   * - R35
     - The groups beside the configuration slave held flops on ``cfg_clk``
       only, while the BIST controller shares the south-west corner on
       ``clk``.  A fix that needs a new state bit in the BIST controller
       would find only flops that load on every second core edge.
     - minor
     - The six row groups west of the array and below the upper macro row
       hold one flop on each clock.
     - mix by place in the spare check; self-test with a corner group's
       ``cfg_clk`` flop moved to ``clk``
     - run 013: the six corner groups hold one ``clk`` and one ``cfg_clk``
       flop each (73 spare flops on ``clk``, 6 on ``cfg_clk``), and the
       self-test case fails in the mix and chain rules

   * - R36
     - Two checks as first worded fail on the intended design.  "Every
       spare input on a tie net" fails on every flop's clock, SE and SI
       pins, and "every spare output unloaded" fails on every tie-low cell.
     - minor
     - The checks are stated by kind of cell: gate inputs and flop D pins
       on the group's own tie-low net, each tie-low net loaded only by its
       group, gate and tie-high outputs unloaded.
     - ties in the spare check; self-test with an input moved to another
       group's tie, a logic input on a tie-low net and a spare output
       loaded
     - run 013: the ties of all 44 groups pass on the placed and the routed
       layout, and each of the three damaged cases fails in the tie rule

   * - R37
     - Capture timing changes the ``shift`` constraints while the plan said
       that only the layout changes, so a comparison with release 1.3
       would mix the two effects.
     - minor
     - The change of ``shift`` is stated as a constraint change of release
       1.4, and the release record also times the routed layout of release
       1.3 under the new ``shift`` constraints.
     - the sign-off's timing checks on both layouts
     - run 013: the layout of release 1.3 passes every timing check under the
       new ``shift`` constraints (setup +56.8 ps, hold +9.3 ps at FF from
       ``scan_en`` into an SE pin); the record's table gives both layouts

   * - R38
     - Dropping the damaged-input cases of the layout checks as tests of
       build scripts was proposed.
     - not taken
     - The cases stay, since each check that the project writes must be seen
       to fail on a bad input, and these checks read the layout.  The other
       point is taken: the spare flops are registers, so the sign-off's clock
       check, the clock report and the scan shift simulation cover them,
       and the spare check does not repeat those.
     - ``make check-spares-selftest``, the sign-off's clocks check, ``make
       clock-report``, ``make scan-shift``
     - run 013: the self-test's ten damaged layouts each fail; the clocks
       check passes, the clock report finds 0 of 11,862 registers unclocked
       in every mode, and the scan shift passes on all 26 chains with the
       79 spare flops on them

   * - R39
     - Taking cells from the groups nearest the slave and the stream table
       broke the 30 um reach on the ECO layout: without r00 a cell at the
       core's south-west corner was 47.7 um from the nearest full group,
       and without any of r01 to r04 or r06 to r08 west-edge cells were 37
       to 48 um away.
     - serious
     - The change takes single kinds only from r05, whose area g0 covers,
       and from r11 only the second of a doubled kind and one of three
       inverters, so r11 stays full.  Reach is measured over the groups that
       keep an unused cell of every kind (specification, ECO 2).
     - ``make check-spares-eco`` on the routed ECO layout with the list of
       taken spares; its self-test, where taking r02's AOI22 too must fail
       the reach
     - run 014: 43 of 44 groups full (r05 not), reach 27.7 um in the rows,
       22.2 um in the gap and 25.2 um in the channels, as in release 1.4; the
       self-test fails at 35.5 um

   * - R40
     - Keeping M1 in the frozen layers clashed with the V1 changes that the
       change needs, because the check counts a via on every layer that it
       spans and a VIA12 pad stands 2 nm outside an 18 nm pin.
     - serious
     - The rule became "M1 stays apart from the enclosures of the V1 vias on
       the changed nets".  The frozen table keeps M1, V7, M8, V8 and M9, with
       exactly the nets that the check reports as M1's exceptions.
     - the frozen check at level ``orrville_hmb_eco2``
     - run 014: frozen passes with 18 M1 exceptions, all 18 used; an
       exception list that also named the two nets whose V1 stayed was
       rejected (names that match no change)

   * - R41
     - One committed spare map could not match both levels, so the base
       level's map check would fail on a map with taken spares.
     - minor
     - A map and a check for each level: doc/spares.rst for release 1.4 and
       doc/spares_eco2.rst, which marks the taken spares, for ECO 2.
     - ``make spare-map-check`` and ``make spare-map-eco-check``, both in
       ``make signoff``
     - run 014: both maps equal the ones generated from their layouts

   * - R42
     - A crossing register used in the layout but left out of the patched
       RTL would make the stream table's registers differ for a cycle after
       each write, so the equivalence and RTL checks would fail and the
       bench's bound would be one edge short.
     - minor
     - The ``clk`` copy of the bit is decided before the patches and is the
       named register ``no_prefetch_q`` of the patched RTL, on the spare flop
       of r11; the bounds count it (W+2).
     - the equivalence and RTL checks at the ECO level, the bench's bound
       on the AR channel
     - run 014: equiv and rtl pass; the NO_PREFETCH run sets the bit 48
       times and sees at most 1 chunk read accepted on AR from edge W+2 on
       (the AR queue's depth is 2), the last 3 edges after the set, and the
       first chunk read 7 to 10 edges after a clear where a stream waits

   * - R43
     - A configuration reset alone clears the bit and restarts prefetch
       under a running engine, which the reset table did not say, and the
       bench had no single-domain reset case.
     - minor
     - The interface's reset table gives what ``cfg_rst_n`` alone does to
       ``DRAIN`` and ``NO_PREFETCH``.  The patched bench resets each domain
       alone at its minimum length with the bit set and in each cycle of its
       crossing, with an access in the first cycle after each reset.
     - the patched bench's reset cases
     - run 014: the NO_PREFETCH run resets ``cfg_rst_n`` alone and ``rst_n``
       alone at their minimum lengths with the bit set, in 10 cases over the
       cycles of the crossing, each with a lookup and a register read in the
       first cycle after the reset, and passes; the bench's model clears the
       bit with a configuration reset alone

   * - R44
     - Cutting the gap between the macro rows to fit the journal pair
       overfills the gap, whose logic must stay beside the macro read pins,
       and with the gap uncut the journal fits neither over the array nor in
       the west strip.  The floorplan document also placed the journal 1.2 um
       under the north edge.
     - serious
     - A region table from the routed layout of release 1.5 chooses between
       a gap one 2.16 um step lower and pair channels one step narrower
       before the first placement.  The journal's place is corrected to
       2.01 um.
     - ``make compact-regions``; density by region on the placed and routed
       layout (``make compact-regions-placed``)
     - run 015: candidate A's gap 64.5% and west strip 75.6%, candidate B's
       gap 61.3% and no region over 62.4%; B built, placed at 56.7% in the
       gap and 55.6% at most elsewhere, routed at 64.0% in the gap

   * - R45
     - Asking for no global-route overflow before detailed routing rejects
       every layout that the block has signed off (run 013 had 268
       overflowing edges and routed clean).
     - serious
     - Global route is judged against run 013 at the same layer adjustment,
       with the gap counted on its own, and a detailed route with no
       violation is the mark.
     - global route and detailed route of the compact layout; the
       congestion report counted by region (``make compact-regions-placed``
       and the region table script)
     - run 015: 210 overflowing edges, at most 4 horizontal and 4 vertical
       tracks over (268, 6 and 5 for the block in the same build); 37
       overflowing gcells in the gap against 117, 50 in the pair channels
       against 22; detailed route with no violation

   * - R46
     - The base scripts fix the 24 um gap, 54% and the base spare group
       counts, so the floorplan and spare checks would fail on the
       derivative.
     - minor
     - The floorplan script and both checks read the gap, the channel, the
       outline, the utilization target and the group counts from the level's
       settings.  The base levels' outputs stay byte for byte.
     - base levels rebuilt by the release run; ``make
       compact-check-floorplan-selftest`` and ``make
       compact-check-spares-selftest``, where the compact layout checked
       against the base settings must fail
     - run 015: routed DEF sha1 52f9da24 and 3e446543 as in release 1.5;
       the compact layout fails the base settings on the outline, the
       utilization and all nine channels, and the base spare counts on 22
       row groups against 26 and 4 corner groups against 6

   * - R47
     - The requirements fix a starting utilization of 54%, which the
       derivative's 62% must not appear to replace.
     - minor
     - The specification states 62% as the derivative's own target, and the
       54% outline stays the block's for releases 1.0 to 1.5.
     - none, a statement in the specification (Compact derivative, Outline)
     - stated

   * - R48
     - The plan gave the south pin span of candidate A as 41.7 um where it
       is 39.53 um.
     - minor
     - Corrected in the plan.  Candidate B is built, whose south span is the
       50.3 um west strip.
     - the derivative's pin table, generated from its abstract, with the pin
       order of release 1.2 on every edge and layer
     - run 015: 180 south pins at x 4.956 to 52.908 um, 0.240 or 0.288 um
       apart; order equal to release 1.2's on every edge

   * - R49
     - Merging the fill buffer's two half pointers into one in-order pointer
       cuts the read channel to a quarter.  A stride-1 stream taking a lookup
       every cycle holds each bank for four cycles in turn, one line leaves
       every four cycles, and the shared ``m_axi_rready`` holds every ring to
       4 bytes a cycle.  The workload runs its stride-1 phase only after every
       window has filled, so it would not show it.
     - serious
     - Two write pointers, one for each bank, each writing its bank's lines
       in buffer order when the macro is free, and a line leaving the buffer
       in order in the cycle in which its write is issued (a cycle later was
       found too late, see the last column).
     - the derivative's bench case ``+test=streams+stride_fill`` (one stride-1
       stream taking every lookup while its chunks arrive, at least 15.75
       bytes a cycle of R acceptance from beat 8 of each burst), ``make
       wide-stride-fill-selftest`` on a copy with one in-order pointer,
       ``make wide-ring-fill`` and its self-test
     - run 016: 16.00 bytes a cycle on every burst with a lookup at every
       edge; the single-pointer copy fails at 3.83, and a line leaving a cycle
       after its write gave 14.00 (ring fill test) and 13.63 (bench case);
       release run 017: the bench passes at 15.999 bytes a cycle

   * - R50
     - One spare group in the middle of an 84 um ring channel breaks the
       30 um reach, because the address, enable select and macro clock gate
       cells stand by their pins at the channel's south end.
     - serious
     - Two groups in each ring channel at a quarter and three quarters of its
       height, plus the journal's channel, nine channel groups.  The spare
       script and check take four ring channels with two groups each.
     - the spare check on the derivative's placed and routed layout (``make
       wide-check-spares``, ``wide-check-spares-routed``) and its self-test
       with a group moved to the channel's middle
     - run 016: two groups in each ring channel at 24.24 and 66.24 um, a
       quarter and three quarters of the channel; every channel cell within
       25.6 um of a group that it may use, every logic cell within 27.7 um,
       placed and routed; the self-test's group moved to the channel's middle
       fails the check; the same in release run 017

   * - R51
     - Shortening the derivatives' CI chain alone does not bring CI under 20
       minutes, because the block's chain is the longer and the wide level
       adds a synthesis and a bench.
     - minor
     - ``make test`` runs five chains side by side (the block's function,
       the own self-tests, the block's layout, the compact level and the wide
       level), each timed in its log.  The derivatives' early sign-off runs
       on their synthesized netlists, and the block keeps its placement and
       floorplan check.
     - CI time of ``make test`` in a fresh clone
     - run 016: ``.ci/run`` in a fresh clone at 17e5cf0 with an empty
       home passes in 619 s; chains 483 s (function), 280 s (self-tests),
       617 s (layout), 144 s (compact) and 415 s (wide), with the wide
       level's own checks running beside them on the same machine; again at
       1b47f10 in 573 s (445, 260, 571, 139 and 372 s); run 017: at
       d14f742, with the wide chain's new ring fill phase, workloads and
       pop proof, in 642 s (496, 267, 641, 140 and 501 s) beside the release
       run's wide sign-off, and at fabdd89 on an idle machine in 426 s

   * - R52
     - With release 1.2's pin places kept and ``bist_fail[17:10]`` absent,
       ``bist_fail[8]`` and ``bist_fail[9]`` report the journal where the
       block's report ring 2.
     - minor
     - The derivative's pin table and integration notes give each bit's
       meaning keyed to ``ID`` (0x484D5701 in the derivative, 0x484D4201 in
       the block).
     - none, the derivative's pin table and integration notes
     - stated in *Orrville-HMB BIST* (Wide derivative), *Orrville-HMB
       integration* (Release 1.7) and *Orrville-HMB pins of the wide
       derivative*, whose table release run 017 checked against the
       abstract

   * - F12
     - Since run 007 the static IR drop has been taken at the workload's
       activity, with the macros near 0.5 mW each, so no released figure
       supported 3% at 2.5 mW a macro at full activity.
     - serious
     - Each level's routed layout gets the IR check alone with that power
       added to each macro (2.5 mW a ``fakeram_256x64``, 5.0 mW a
       ``fakeram_256x128``), in a configuration of its own that includes the
       level's and has its own output folder.  ``make signoff`` runs them.
     - ``make signoff-ir``
     - run 016 and release run 017: 0.586% (``orrville_hmb_1100mhz``),
       0.586% (``orrville_hmb_eco2``), 0.554% (``orrville_hmb_compact``),
       0.609% (``orrville_hmb_wide``), 64.0 to 67.7 mW in all

   * - C1
     - A lookup that missed waited at stage M for a read of page P, which
       rule 1 held back for an update to P accepted behind it.  The update
       waited behind the lookup, so both waited for ever.
     - serious
     - An update holds reads of its page only once it has reached stage M
       with no lookup ahead of it.  Rule 3 then holds it until the read has
       returned.
     - ``+test=hazards`` (miss followed by an update to the same page),
       pipeline model in ``make model``
     - passes in run 005; ``make model-faults`` deadlocks without the fix

   * - C2
     - An update appended to a slot during its page's write-back could be
       lost when the slot was freed at the last B response.
     - serious
     - A slot is freed only when every delta appended to it has been written
       and answered, otherwise write-back drains it again.  One AWID keeps
       writes to one entry in order.
     - ``+test=hazards`` (updates during write-back of their page), message
       model in ``make model``
     - passes in run 005; ``make model-faults`` loses the update without the fix

   * - C3
     - After disable and enable with a new ``MAP_BASE``, the rings kept
       entries of the old map and hits returned them.
     - serious
     - Enabling empties every window, chunk state and the miss history, and
       is refused until the journal is empty and nothing is outstanding.
     - ``+test=streams`` (re-enable with a new map base), ``+test=errors``
       (enable refused while not idle)
     - passes in run 005; ``make model-faults`` returns the old map without the fix

   * - C4
     - Paths between ``clk`` and ``cfg_clk`` were timed with no allowance for
       skew between the two pins.
     - serious
     - The chip must hold the pin skew to 20 ps, and the constraints add
       20 ps to the setup and hold uncertainty between the two clocks in
       every mode, shift included.
     - ``flow/constraints``, timing in every mode
     - setup and hold met at sign-off in every mode with the allowance, run 005

   * - C5
     - After one failed prefetch, every lookup in its 128 entries answered
       with the error indefinitely, because the chunk stayed failed and the
       block never read it again.
     - serious
     - Once the waiting lookups have been answered the chunk is marked empty.
       A later lookup in it is served by a line read under rule 1.  The block
       reissues nothing on its own.
     - ``+test=errors`` (failed chunk read, then lookups in the chunk),
       ``make model-faults``
     - passes in run 005
