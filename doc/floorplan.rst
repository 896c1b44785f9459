Orrville-HMB floorplan
======================

Orrville-HMB is one flat ASAP7 block. Sixteen ring macros sit in a two-row
array in the south-east of the core, the two journal macros in the north-west
corner, and the logic fills an L-shaped strip along the west and north edges
and the gap between the two macro rows. The scripts that build it are the
hooks of the place-and-route flow in ``flow/scripts`` with the settings in
``flow/config.mk``, and every size below is derived from the synthesized
netlist when the floorplan is made.

Core and die
------------

The core is a 3:2 rectangle, long side east-west, whose area is the
synthesized cell area plus the macro area divided by the starting utilization
of 54%. Width and height are rounded up to whole sites (0.054 um) and rows
(0.27 um).

The outline is fixed once derived, since the pins and the die limit hold it,
and later netlists fill it a little more.  Growth of more than 0.5 points
over the target is reported by the floorplan check and reviewed by laying the
level out to sign-off, and growth of more than 1 point fails the check.  The
netlists of release 1.8 fill 54.65% of the block's core, 54.58% at the ECO
level and 62.62% of the compact core, each past the review threshold and
reviewed by run 018.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cells
     - 7,991.1 um2
     - synthesized netlist of the frozen RTL, before scan
   * - macros
     - 12,640.3 um2
     - 18 x 16.72 x 42.00 um
   * - core area target
     - 38,206.3 um2
     - (7,991.1 + 12,640.3) / 0.54
   * - core
     - 239.436 x 159.570 um
     - width sqrt(1.5 x area), height area / width, both rounded up
   * - utilization at the floorplan
     - 54.0%
     - rounding up only lowers it
   * - die
     - 249.156 x 166.050 um
     - core plus 4.86 um east and west and 3.24 um north and south

The margins keep the die at 3:2 and leave room for the pins. The south margin
is twelve rows, because that puts the south core edge where a macro mirrored
about x has its M4 pins on M4 tracks.

Macros
------

A macro has all its pins on its west edge on M4, with the read data in the
lowest 18 um, the write data in the middle and the address and controls at
the top. The ring macros form eight mirrored pairs. The two macros of a pair
face each other across a 12 um pin channel, and pairs stand back to back, four
pairs across. Ring ``s`` is column ``s`` from the west, bank 0 is the upper row
and bank 1 the lower, and half 0 is the west macro of its pair. The rows are
mirrored about x so that every macro's read data faces the gap between them.

.. list-table::
   :header-rows: 1

   * - macro
     - row
     - orientation
   * - bank 0, half 0
     - upper
     - MY
   * - bank 0, half 1
     - upper
     - R0
   * - bank 1, half 0
     - lower
     - R180
   * - bank 1, half 1
     - lower
     - MX
   * - journal, collar 0 (macro 16)
     - north-west corner
     - MY
   * - journal, collar 1 (macro 17)
     - north-west corner
     - R0

The array is flush with the south and east core edges. A pair is
2 x 16.72 + 12 = 45.44 um wide, so the array is 181.76 um wide and
2 x 42 + 24 = 108 um high nominally. Each macro origin is then moved to the
nearest site and row that also puts its M4 pins on M4 tracks. Rows and M4
tracks agree every 2.16 um, in a phase that differs between the mirrored and
unmirrored orientations, so the gap between the rows comes out at 23.88 um and
the channels at 11.954 um. The built array is 181.744 x 107.880 um.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west strip
     - 56.2 um by the core height
     - lookup and update inputs, response queue, stream table, page table,
       configuration slave and BIST controller in the south-west corner
   * - north strip
     - the core width by 50.9 um
     - read tracker, AXI4 interface and write-back, journal pair in the
       north-west corner
   * - gap between the macro rows
     - 181.7 x 23.9 um
     - fill write buffers, read selection, response register
   * - pair channels
     - 12 x 42 um each
     - collars, per-macro address and enable registers, hold buffers

The journal pair is placed with its own 12 um channel, flush with the west core
edge and 2.01 um below the north edge, the nearest row below the edge at which
its pins stand on tracks (measured on the routed layout of release 1.5 by
``make compact-regions``).

Keep-outs and channel fences
----------------------------

Every macro has a hard placement blockage 1.08 um (four sites) wider than its
outline on all sides, and the rows under it are cut by the same amount. Each
pair channel is an exclusive region. Its group holds the cells of the pair's
two collars, the flops of the same ring (or the journal) that drive the macro
address, chip enable and write enable within four logic levels, the cells
that timing repair adds on those cells' own nets and, from release 1.4, the
nine cells of the channel's own spare group. No cell of other logic and no
spare of another group is placed in a channel. The regions and groups are
both written to DEF.

Timing repair puts every cell that it adds or rebuilds into the group of the
cells it replaces or serves, so legalization keeps it in the channel. Setup
repair after the clock tree and after routing rebuilds some collar gates: the
write data select ahead of ``wd_in``, the chip enable and clock gate enable
select, and the BIST compare ahead of ``fail_q``. The new gates get top-level
names such as ``remap8250``, but every load they drive is a cell of the
collar, and they stay in the channel, where the macro pins are. The 23 such
gates of the routed layout of release 1.1 were found this way (run 011).
Holding the collar gates against rebuilding was tried at 909 ps and left
more setup failing, at the macro chip enables among others (run 011).

After the repair of each stage (placement, clock tree and global routes) the
hook ``channel_groups.tcl`` checks every member of a channel group that is
not a collar cell or a register of the ring. A cell stays when every load of
its outputs, through buffers, is a collar cell or a register of the group, or
when it is a buffer whose source is one. Any other member is taken out of the
group, and legalization then moves it out of the channel. The channel's own
spare cells are fixed and stay in the group. The floorplan check applies the
same test to every cell that stands in a channel on the placed and on the
routed layout, and fails on a cell of other logic or a spare cell of another
group.

Spare groups
------------

Right after global placement ``spares.tcl`` places 44 groups of spare cells
as fixed instances: 26 over the rows of the west and north strips, 9 on the
gap's centre line and one in the middle of each pair channel (*Orrville-HMB
specification*, Spare cells). Each group fills three neighbouring rows,
skipping the tap cells, and a channel group stays one site inside its fence.
The scan stitching that follows takes the spare flops by location.
doc/spares.png shows the groups over the macros, and doc/spares.rst lists
them.

Pins
----

Pins are placed by name, on tracks, spread evenly over the span of their edge
in the order given. The order follows the data flow: the write-back ports lie
above the journal and the read ports above the array.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span
     - order, west to east or south to north
     - pins
   * - north
     - M5
     - whole core width
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``, ``m_axi_ar*``, ``m_axi_r*``
     - 456
   * - west
     - M4
     - south core edge to below the journal
     - ``lkup_rsp_*``, ``rst_n``, ``clk``, ``lkup_req_*``, ``upd_req_*``
     - 153
   * - south
     - M5
     - west strip only
     - ``s_axil_*``, ``cfg_rst_n``, ``cfg_clk``, ``bist_*``, ``scan_en``,
       ``scan_in*``, ``scan_out*``
     - 180

The east edge and the south edge below the array carry no pins, because the
macros stand flush with them. Within a group, ports are in dictionary order
of their names.

Power grid
----------

VDD and VSS are one domain. The grid is built in two pdngen grids over the
core, because pdngen splits a connection at any strap layer of the same grid
that lies between its ends, and would then leave M8 joined to nothing.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch (VDD to VDD)
     - connects to
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - 0.54 um
     - each other, M5
   * - M5
     - vertical
     - 0.120 um
     - 5.376 um
     - M2, M6, macro M4 pins, M8
   * - M6
     - horizontal
     - 0.288 um
     - 5.400 um
     - M5
   * - M8
     - horizontal
     - 1.600 um
     - 10.800 um
     - M5, M9
   * - M9
     - vertical
     - 1.600 um
     - 21.504 um
     - M8; the block's supply pins

VDD and VSS straps of a layer are half a pitch apart. The M5 straps run over
the macros and reach their M4 supply pins. M8 runs the same way as M6, so it
reaches the lower grid only where it crosses M5. There a stack of V5, V6 and
V7 with one column of cuts leaves a 0.032 um wide pad on M7. The M5 pitch is
28 periods of three M7 tracks, and every M5 strap is centred on the first
track of a period, so every such pad lands on a track that the block keeps.
Each M8 strap lies midway between two M6 straps, so the stacks' M6 pads clear
them by 0.44 um. Cuts between M5 and M8 stand 0.078 um apart and cuts between
M8 and M9 0.114 um apart.

The grid builder adds short straps where a rail would otherwise end bare. Such
a strap is placed on an M5 track of the builder's choice, and the V6 and V7
cuts of its stack are removed where they would stand on a reserved M7 track.
On the built layout one such stack lost its two upper vias, and its strap
still reaches M6.

M7 track reservation
--------------------

Signals route on M2 to M7, with M1 used only inside the cells. M7 tracks lie
at x = 0.016 + 0.064 n um from the die origin, and every third one
(n = 2, 5, 8, and so on, x = 0.144 + 0.192 k um) is left to the top level.
Each reserved track carries a routing obstruction one wire wide (0.032 um) over
the whole die height. An obstruction is used rather than a track pattern
without the reserved tracks, because both routers and the block's abstract
honour an obstruction, while the detailed router can still route off the track
pattern. The obstructions are added after the grid is built, and the same
step fails if any supply shape on M7 covers a reserved track. The built layout
reserves 1,297 of 3,893 tracks and has 2,670 supply shapes on M7, none on a
reserved track (floorplan stage of run 017).

Scan
----

After the floorplan, every flop is replaced by ``SDFHx1_ASAP7_75t_L`` under its
own name, with its scan enable on ``scan_en``. ``SDFHx1`` has only ``QN``, so
a flop that drove ``Q`` would keep its function through an inverter on ``QN``.
The synthesized netlist has only ``QN`` flops, so none was needed. Every scan
chain inverts its data at each flop, and a shift test must expect that.

After global placement the flops are stitched by location into 26 chains. The
``clk`` flops are cut into 25 vertical strips of equal count, one a chain, and
a chain runs up the west half of its strip and back down the east half. Chain
25 holds every ``cfg_clk`` flop, so no chain crosses clocks and none needs a
lockup latch.  With 11,778 flops (11,565 on ``clk``) the 25 ``clk`` chains
hold 462 or 463 flops each (run 006). A chain never ends
on a flop whose data input comes from a port through buffers and inverters, the
first stage of a reset synchronizer among them. The ``scan_in`` ports drive the
first flops, and each last flop replaces the tie cell behind its ``scan_out``
port. The scan enable gets its own buffer tree from repair.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 24
     - ``clk``, 11,565 flops
     - 462 or 463
   * - 25
     - ``cfg_clk``, 213 flops
     - 213

The limit is 500 flops a chain, so the ``clk`` chains hold at most 12,500 flops.
In release 1.4 the 73 ``clk`` and 6 ``cfg_clk`` spare flops are stitched with
the others, and the chains hold 465 or 466 ``clk`` flops each and 221 ``cfg_clk``
flops (run 013).

Placement results
-----------------

The figures come from ``make place`` on the synthesized netlist of 56,500
cells (11,161 flops), read at the slow corner with the functional constraints, ideal clocks
and placement parasitics.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - utilization after detailed placement
     - 57.9%
   * - global placement overflow
     - 0.097
   * - setup WNS, TNS
     - -12.3 ps, -23.7 ps
   * - endpoints failing setup
     - 3
   * - trial global route on M2 to M7
     - 45 gcell edges over the adjusted capacity by 45 tracks in all, every
       one with free tracks left, and 39 of them in the gap between the rows

The three failing endpoints are bits 57, 60 and 61 of the read address
register in the tracker (``u_tracker.ar_addr_q``). Each path starts at the
map base register in ``u_ctrl`` and runs through the 64-bit address add, 27
cell levels of which 850 ps are logic and almost nothing is wire. The worst
misses by 12.3 ps.

Compact derivative
------------------

Release 1.6 lays the netlist of release 1.5 out again in a smaller outline,
the level ``orrville_hmb_compact``.  Its settings are ``flow/config_compact.mk``,
which takes the base settings and changes the outline, the utilization
target, the pair channel width, the clock tree's slew target and the spare
group counts that the spare check expects.  The floorplan script, the
floorplan check and the spare check read these figures from the level's
settings, and the base settings keep the figures given above.  Every figure
in this section comes from the layout built by ``make compact-finish`` (run
015) unless another run is named.

Core and die
~~~~~~~~~~~~

The outline is derived as the block's is, from the same figures, and is
fixed from them, so it does not follow later netlists.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cells
     - 7,991.1 um2
     - synthesized netlist of the frozen RTL, before scan
   * - macros
     - 12,640.3 um2
     - 18 x 16.72 x 42.00 um
   * - core area target
     - 33,276.5 um2
     - (7,991.1 + 12,640.3) / 0.62
   * - core
     - 223.452 x 149.040 um
     - width sqrt(1.5 x area) = 223.416 um, rounded up to 4,138 sites;
       height area / width = 148.92 um, rounded up to 552 rows
   * - die
     - 233.172 x 155.520 um, 36,262.9 um2
     - core plus the block's margins, 12.4% under 41,372 um2
   * - utilization at the floorplan
     - 62.46%
     - the netlist of release 1.5 (8,162.5 um2 of cells), which the level
       lays out

Region table
~~~~~~~~~~~~

The ring array of release 1.5 is 181.76 um wide, which leaves a west strip of
41.71 um in the new core.  The journal pair needs 47.60 um with its
keep-outs, and over the array the north strip is 41.16 um high against the
42.12 um that the journal needs.  Two floorplans fit it.  In candidate A the
gap between the macro rows is one 2.16 um step lower (21.72 um) and the
journal pair stands 1.20 um above the upper macro row.  In candidate B every
pair channel is one step narrower (9.79 um), so the array is 173.1 um wide and
the journal pair stays in a 50.3 um west strip.

``make compact-regions`` builds both floorplans and counts, region by region,
the cell area that the routed layout of release 1.5 places there (taps
included, fill and decap cells left out).  Free area is the rows outside the
macro keep-outs.  A cell belongs to a pair channel when it stands in a channel
fence, and to the gap when it stands between the macro rows.

.. list-table::
   :header-rows: 1

   * - region
     - release 1.5 free area
     - release 1.5 cells
     - release 1.5 density
     - A free area
     - A density
     - B free area
     - B density
   * - west strip
     - 6,934.0 um2
     - 3,248.0 um2
     - 46.8%
     - 4,298.0 um2
     - 75.6%
     - 5,424.7 um2
     - 59.9%
   * - north strip
     - 9,231.8 um2
     - 4,342.0 um2
     - 47.0%
     - 7,453.5 um2
     - 58.3%
     - 6,961.2 um2
     - 62.4%
   * - gap
     - 4,033.8 um2
     - 2,348.3 um2
     - 58.2%
     - 3,638.8 um2
     - 64.5%
     - 3,828.5 um2
     - 61.3%
   * - pair channels
     - 3,700.6 um2
     - 552.7 um2
     - 14.9%
     - 3,700.6 um2
     - 14.9%
     - 2,881.8 um2
     - 19.2%

The journal corner holds the journal macros and their keep-outs and only
slivers of rows (22 um2 of cells in release 1.5).  Candidate B is built.  Its
gap, whose fill buffers, read selection and response register must stay
beside the macro read pins, would be 61.3% full against 64.5% in A, and no
region of B comes near 70%, while A's west strip would be 75.6% full and
would need a unit moved to the north strip.  B's narrower channels hold the
collar cells at 19.2%.

Macros
~~~~~~

The macro orientations, the array's place flush with the south and east core
edges and the keep-outs are those of the block.  The floorplan script
requests a 9.84 um channel and a 24 um gap, and snapping to sites and to rows
whose M4 pins meet M4 tracks builds channels of 9.794 um (9.740 um in ring 2),
a gap of 23.88 um and an array of 173.104 x 107.880 um.  The west strip is
50.328 um wide.  The journal pair stands flush with the west core edge, 0.12 um
under the north core edge, with a 9.794 um channel, and its lower edge lies
0.96 um below the top of the upper macro row.

Pins
~~~~

The pins keep the edges, layers and order of the block, and the pin table
check compares the order on each edge and layer with the abstract of release
1.4, whose order is that of release 1.2.  The table of the derivative is
*Orrville-HMB pins of the compact derivative*.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - centres, um from the die origin
     - pitch
   * - north
     - M5
     - 456
     - x 5.100 to 228.060
     - 0.480 or 0.528 um
   * - west
     - M4
     - 153
     - y 3.612 to 107.772
     - 0.672 or 0.720 um
   * - south
     - M5
     - 180
     - x 4.956 to 52.908
     - 0.240 or 0.288 um

Power grid and M7 tracks
~~~~~~~~~~~~~~~~~~~~~~~~

The grid has the layers, widths and pitches of the block, and the core origin
stays at 4.86 by 3.24 um, so the M5 straps and the reserved M7 tracks keep
their phase.  The supply pins are 10 VDD and 11 VSS straps on M9.  Of 3,643 M7
tracks, 1,214 are reserved for the top level, and none of the 2,324 supply
shapes on M7 covers one.

Spare cells
~~~~~~~~~~~

The spare script places 40 groups with 670 cells and 71 flops: 22 row groups
(two columns of four in the west strip below the journal and two rows of
seven in the north strip), 9 on the gap's centre line and one in each pair
channel.  The four row groups west of the array and below the top of the gap
hold a ``cfg_clk`` flop.  On the routed layout every logic cell lies within
25.5 um of a full group, and every channel cell within 24.5 um of a group
that it may use.  The map is *Orrville-HMB spare cell map of the compact
derivative*.

Scan
~~~~

The 26 chains are stitched as in the block.  The 25 ``clk`` chains hold 465
or 466 flops and chain 25 holds the 220 ``cfg_clk`` flops, spare flops
included.

Placement, global route and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At placement, with ideal clocks at SS, the worst setup slack is -23.1 ps, on
the two BIST status outputs ``bist_fail[12]`` and ``bist_fail[9]``, whose
collar registers in rings 3 and 2 stand far from the south pins (within the
5% of 909 ps that a placement may miss by).  The placed layout fills the west
strip to 55.5%, the north strip to 55.6%, the gap to 56.7% and the pair
channels to 14.2%, and the routed one to 60.7%, 61.9%, 64.0% and 20.1%.

Global routing, at the base layer adjustment, ends with 210 overflowing edges
(at most 4 horizontal and 4 vertical tracks over), against 268 (6 and 5) for
the block's layout in the same build.  Counted by region in the congestion
report, the gap has 37 overflowing gcells against 117 in the block, and the
pair channels 50 against 22, since the narrower channels carry the same macro
pin wiring.  The detailed route ends with no violation.

The tree is built with a 45 ps sink slew target.  At SS the slowest clock pin
sees 44.7 ps, at the input of a tree buffer and at the output of a clock gate
of ring 1.

Wide derivative
---------------

Release 1.7 holds each ring bank in one ``fakeram_256x128`` (16.72 x 84.00
um, pins on its west edge on M4, the read data in the lowest 36.6 um, the
write data from 39.2 to 75.8 um and the address and controls above), the
level ``orrville_hmb_wide``.  Eight ring macros and the journal's two
``fakeram_256x64`` take the same 12,640.3 um2 as the block's eighteen.  Its
settings are ``flow/config_wide.mk``, which takes the base settings and adds
the 256x128 views, one ring row, the macro types, the mouth keep-outs, the
empty pin places, a setup repair on the legal placement, the clock tree's
45 ps slew target and the spare counts.  The floorplan, spare and clock tree
scripts find the macros by type and take these figures from the level's
settings, which left the base and compact layouts unchanged (run 017).
Every figure in this section comes from the layout that ``make wide-finish``
builds (run 016) unless another run is named.

Core, die and macros
~~~~~~~~~~~~~~~~~~~~

The outline and margins are the block's (core 239.436 x 159.570 um, die
249.156 x 166.050 um), so that the controller's floorplan takes the
derivative in place of the block.  Its own synthesized cells (8,075.6 um2 with
the scan flops swapped in) and the macros fill 54.22% of the core at the
floorplan, against 54% for the block's frozen netlist.

The four rings are four mirrored pairs in one row, ring ``s`` in column ``s``
from the west and bank 0 the west macro of its pair.  The two macros of a pair
face each other across an 11.954 um pin channel and pairs stand back to back.
The row is 84.00 um high and 181.744 um wide, flush with the south and east
core edges, and placed in R180 (bank 0) and MX (bank 1), like the block's lower
row, so that the M4 pins land on tracks at the south core edge and every
macro's read data faces north.  The journal pair keeps the block's place and
orientations in the north-west corner, 2.01 um under the north core edge.

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - orientation
   * - ``u_ring0.u_collar_b0.u_sram.u_macro``
     - 62.532
     - 3.240
     - R180 (S)
   * - ``u_ring0.u_collar_b1.u_sram.u_macro``
     - 91.206
     - 3.240
     - MX (FS)
   * - ``u_ring1.u_collar_b0.u_sram.u_macro``
     - 108.000
     - 3.240
     - R180 (S)
   * - ``u_ring1.u_collar_b1.u_sram.u_macro``
     - 136.674
     - 3.240
     - MX (FS)
   * - ``u_ring2.u_collar_b0.u_sram.u_macro``
     - 153.468
     - 3.240
     - R180 (S)
   * - ``u_ring2.u_collar_b1.u_sram.u_macro``
     - 182.088
     - 3.240
     - MX (FS)
   * - ``u_ring3.u_collar_b0.u_sram.u_macro``
     - 198.882
     - 3.240
     - R180 (S)
   * - ``u_ring3.u_collar_b1.u_sram.u_macro``
     - 227.556
     - 3.240
     - MX (FS)
   * - ``u_journal.u_collar_0.u_sram.u_macro``
     - 4.860
     - 118.800
     - MY (FN)
   * - ``u_journal.u_collar_1.u_sram.u_macro``
     - 33.534
     - 118.800
     - R0 (N)

The band over the row, 181.744 x 75.57 um, takes the place of the block's gap
and north strip.  The fill buffers, read selection and response register
sit along its south edge over the macros' read pins, and the tracker, AXI4
interface and write-back along its north edge under their pins.  The west
strip (57.69 um) is the block's.  The farthest read-data pin now lies 36.6 um
below the band, where the block's lay 18.2 um from its gap.

Region table
~~~~~~~~~~~~

``make wide-regions`` builds the floorplan and counts, region by region, the
cell area that the routed layout of release 1.5 places there, the gap's cells
counted into the band.  The placed and routed columns count the derivative's
own cells.

.. list-table::
   :header-rows: 1

   * - region
     - free area
     - release 1.5 cells
     - density
     - placed (own cells)
   * - west strip
     - 6,934.0 um2
     - 3,248.0 um2
     - 46.8%
     - 44.9%
   * - band
     - 13,625.5 um2
     - 6,690.3 um2 (gap 2,348.3, north strip 4,342.0)
     - 49.1%
     - 42.2%
   * - pair channels
     - 3,690.0 um2
     - 552.7 um2
     - 15.0%
     - 11.4%
   * - journal corner
     - 58.8 um2
     - 21.9 um2
     - 37.2%
     - 27.8%

No region comes near 70%, so no unit is moved.  The journal corner holds the
journal macros, their keep-outs and slivers of rows only.

Channel mouths and repair
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ring channel is a whole macro high, so its address, enable select and
macro clock gate cells stand by their pins 36 to 41 um from the band.  The
first floorplan showed two faults (run 016).  Timing repair left buffers on
the long collar nets over the macros, and legalization moved them to the ends
of 240 um wires, which gave -117.2 ps at placement on the BIST status outputs.
With a setup repair on the legal placement that closed, but every vertical
overflow of global routing (395 edges) lay within 10 um of the four channel
mouths at the row's top edge.  The flow therefore keeps band cells off a
20 x 8.64 um soft keep-out over each mouth, keeps the collar registers that
drive a port outside the channel fences, and holds one buffer at each
channel's north end that feeds the ring macro's clock gate.  The channel rule
for the ten collars is otherwise the block's.

Pins
~~~~

Every present pin stands at its place in the block's pin table, on the same
edge and layer, and the places of ``bist_fail[17:10]`` stay empty, so 781 of
the block's 789 places are used.  The floorplan check compares each pin with
*Orrville-HMB pins* and fails on a pin out of its place or in an empty one.
``bist_fail[8]`` and ``bist_fail[9]`` report the journal in the derivative
and ring 2 in the block (*Orrville-HMB BIST*, Wide derivative), and the
derivative's table is *Orrville-HMB pins of the wide derivative*.

Power grid, spare cells and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid, M7 reservation and keep-outs are the block's, and the macro grid
takes both macro types by query.  The spare script places two groups in
each ring channel, at a quarter and three quarters of its height, one in the
journal's channel and the rest on the grid of about 25 um over the west strip
and the band.  The routed layout holds 43 groups (34 in rows, 8 of them
with a ``cfg_clk`` flop in the south-west corner, which reaches up to the
row's top, and 9 in channels) with 727 cells and 77 flops.  Every logic cell
lies within 27.7 um of a full group and every channel cell within 25.6 um of
a group that it may use.  A single group in the middle of an 84 um
channel would leave the cells at the channel's south end about 41 um away.
The 26 chains are stitched as in the block.  The 25 ``clk`` chains hold 460
or 461 flops and chain 25 holds the 224 ``cfg_clk`` flops, spare flops
included.

Placement, global route and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At placement, with ideal clocks at SS, the worst setup slack is -28.5 ps
on four scan and BIST outputs (``scan_out[19]`` the worst), which the setup
repair on the legal placement brings to 0.  The placed layout fills the west
strip to 44.9%, the band to 42.2% and the pair channels to 11.4%.

Global routing, at the base layer adjustment, ends with 203 overflowing
edges, at most 4 horizontal and 4 vertical tracks over, against 268 (6 and
5) for the block.  Counted by region in the congestion report, the pair
channels hold 99 vertical markers and the band 28, and the detailed route
ends with no violation.

The tree is built with a 45 ps sink slew target.  At SS the slowest clock
pin sees 40.4 ps, at the clock pin of ring 3's bank 0 macro gate, and the
``clk`` registers see 273.1 ps of insertion with 24.8 ps of spread.

Checks
------

``make flow-ci`` runs the flow through global placement and fails when reading
the constraints gives any warning, when any endpoint is unconstrained or
``check_setup`` warns, when a macro is not fixed, lies outside the core, is off
the placement grid or overlaps another, or when a supply pin is on no net or
``check_power_grid`` finds a fault in either supply. Standard cells are not
legal at that point, so the grid check covers the grid, macros and taps.

``make check-floorplan`` holds the placed DEF and ``flow/config.mk`` to the
targets above: the routing layers and flow settings, the outline and the
utilization at the floorplan (from the synthesized netlist, no more than 0.5
points under 54% and no more than 1 point over it), every macro's orientation, row, column and grid position, the
channel and gap widths within 0.3 um, the array flush with the south and east
edges, the halos and fences and that a channel holds only its collars,
registers and buffers, the edge of every pin, the obstruction on every
reserved M7 track and no supply shape on one, and the scan chains (26 chains
from ``scan_in[k]`` to ``scan_out[k]``, at most 500 flops each, one clock a
chain, every scan flop on a chain, every scan enable on the ``scan_en`` tree).
``make check-floorplan-selftest`` damages copies of the placed DEF (a pin
moved off its edge or out of its edge's span, a macro flipped, a supply stripe
on a reserved M7 track, a scan input cut) and passes only when the check fails
on each.

The check reads its figures from the level's settings file, following its
includes: the core outline, which must be one of the specification's two
outlines with its own utilization target, the gap and the channel width.  The
layout's core must equal the outline, and each pin must lie within its edge's
span (the north edge over the core, the west edge below the journal pair, the
south edge west of the array).  ``make compact-check-floorplan`` and ``make
compact-check-floorplan-routed`` run it on the compact layout with
``flow/config_compact.mk``.  ``make compact-check-floorplan-selftest`` runs it
on the compact layout with the base settings, where it must fail on the
outline, the utilization and every pair channel, and then runs the damaged
copies with the compact settings.  The spare check takes the counts of row,
corner and gap groups from the same file, and ``make
compact-check-spares-selftest`` requires the compact layout to fail the base
counts.
