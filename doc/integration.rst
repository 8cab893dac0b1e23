Integration notes
=================

``eot_top`` is the execute-once transaction tag table of one scale-out fabric
port. It holds the spine logic and four instances of the hardened slice
``eot_slice``, and it sits between the port's link layer to the north and its
atomic unit to the south. You place eight copies on the die, one for each
fabric port. What the table does at its ports is specified in the interface
specification.

The table is not signed off. The slice is signed off. The top is not,
because the sign-off command's drop analysis of the top is listed as a fault
of the command, and the project's flat drop check stands in for it (see Open
items).

These notes go with release 1.2.1 of the table, release 1.2's layouts
(runs ``slice-route-14`` and ``top-route-10``, record ``release-1.2`` in
``runs/``) with the top changed by a metal-only ECO (run ``eco-2``, record
``release-1.2.1``, commit ``6a6b6a2``). Its top is released unsigned, as in
releases 1.0 to 1.2, for the same listed fault of the sign-off command's drop
analysis. Sections Release 1.2.1 and Release 1.2 say what changes
for the chip against the releases before them. Figures in the sections after it that name runs
``slice-route-12`` and ``top-route-9`` are those of release 1.0, the layouts
that release 1.1 kept. "Hand-off" means ``make handoff`` and its read-back
``make handoff-check``. Timing rests on the SRAMs' typical-only view,
derated by 10%, so every timing figure on a path through an SRAM is an
estimate.

Release 1.2.1
-------------

Release 1.2.1 is a functional ECO in the metal layers of release 1.2's top,
made with the top's spare cells. For the chip, this changes:

- **Register map.** Bit 5 of ``control`` (index 0) freezes the six counters
  (indices 3 to 8) while it is 1, so that you can read them one packet at a
  time and get values from a single moment. Reset clears it, and the reset
  value of ``control`` stays ``0x1F``. Bits [63:6] read as zero and are
  ignored on a write. Bit 5 can be written whether the table is on or off,
  while bits [4:1] still may not change with the table on. See the interface
  specification, sections Registers, Counter freeze and Refusals.
- **Software that set bit 5.** Releases 1.0 to 1.2 ignored bit 5 of a
  ``control`` write. Software that wrote a one there, with a write of all
  ones for example, now freezes the counters, and they keep their values
  until a write clears the bit. Write bit 5 as 0 unless you mean to freeze
  them.
- **Masks.** Only metal and via masks change: M1 to M7 and V1 to V6. The
  base layers, M8, M9, V7 and V8 are those of release 1.2, which the ECO's
  sign-off holds (its ``frozen`` check). The new wires lie on M2 and M3
  with their pin landings on M1; M4 to M7 and V3 to V6 change only where
  the wires of eight nets whose pins changed are taken off (run ``eco-2``).
- **Spare cells.** Ten of the top's 1,296 spare cells are used: one SDFH,
  one INV, two AO32 and six AO21 in clusters 19, 21 and 26, beside the
  register block. The hand-off's spare list marks them used, with their
  functions, and the other 1,286 stay tied. The slices' spares are not
  touched.
- **Scan chains.** Chain 2 gains the freeze flop and its inverter: it holds
  2,458 spine flops, 5,770 in all, with the same polarity; chains 0, 1 and
  3 keep 5,769. Scan patterns must be generated again from the 1.2.1
  hand-off's ``scan/`` reports.
- **Timing model.** Use the 1.2.1 hand-off's Liberty, netlist, SPEF and
  constraints of the top; the slice's views are release 1.2's. Every slice
  port meets its budgets in flat timing. The worst margins are 21.2 ps of
  setup and 2.1 ps of hold (26.4 and 3.0 ps in 1.2), because the rerouted
  nets move the top's mean clock arrival, from which the port delays count,
  4.7 ps later at the slow corner (run ``eco-2``).
- **Abstract.** The outline, pins, pin shapes and pin order are release
  1.0's, which ``make eco-handoff`` compares with the committed pin table
  (631 pins, 923 shapes; record ``release-1.2.1``). The hand-off's views,
  spare list and scan reports are written into ``build/eco/handoff``.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function, in the same outline
and with the same pins, pin shapes and pin order, which ``make
handoff-check`` compares with release 1.0's abstract. For the chip, this
changes:

- **Power.** On the workload run a slice draws 24.29 mW (30.17 mW in 1.1)
  and the top's own cells 12.51 mW (13.81 mW). Each SRAM's clock is gated
  by its chip enable, and the top's tracker and counters are clocked only
  when they change.
- **Bump map.** The rows at y = 40.5 and 94.5 um, which are shifted onto the
  other rail's straps, now move toward the die's centre. Their nine sites
  from x = 238.5 to 454.5 um move 9 um east and take the other rail: VDD
  247.5, VSS 274.5, and so on to VDD 463.5 um. The rows at y = 13.5 and
  67.5 um and the west halves of the shifted rows stay. There are 36 VDD and
  34 VSS bumps (34 and 36 in 1.1), on the same M9 straps. The flat drop
  is 1.42% on VDD and 1.49% on VSS against 3% (2.94% and 1.88% in 1.1).
- **Spare cells.** Both levels carry spare cells, listed in the hand-off's
  ``spares/eot_spares.csv`` (section Spare cells).
- **Scan chains.** Each chain still holds 828 flops of each slice and 2,457
  of the spine, 5,769 in all, with the same polarity, but the order of the
  flops is new, so scan patterns must be generated again from the
  hand-off's ``scan/`` reports. Spare flops are on no chain.
- **Timing models.** Every view of both levels comes from the 1.2 layouts.
  Use the 1.2 hand-off's Liberty, netlists, SPEF and constraints.
- **Port reference.** The port budgets count from the mean clock arrival at
  the registers. For the chip, take the mean over all the table's registers,
  spine and slices together, as flat timing does: that is the table's
  timing as a whole. At the fast corner it lies 16.5 ps after the spine's
  own mean, from which the top's own reports count (261.0 ps against
  244.5 ps). The worst flat hold is then 5.1 ps, on ``s_req_data[175]``;
  counted from the spine's mean it would be about 21.6 ps. In releases 1.0
  and 1.1 the same comparison gave 2.6 and 4.1 ps on the north response
  outputs.

Release 1.1
-----------

Release 1.1 (records ``runs/eco-1.rst`` and ``runs/release-1.1.rst``) is a
functional ECO on the routed
top of release 1.0. The slices are unchanged: the same GDS, LEF and timing
views as in 1.0. For the chip, this changes:

- **Register map.** Index 7 is ``retried`` and index 8 is ``full_waits``,
  both read-only 32-bit counters. A configuration packet that reads or
  writes an index above 8, or writes index 3 to 8, is refused. See the
  interface specification, sections Registers and Version.
- **Scan chains.** Each chain has 16 more spine flops: 2,457 in the spine
  and 5,769 in all (2,441 and 5,753 in 1.0). Polarity is unchanged. The
  order of the flops is in ``scan/eot_top_chains.txt`` of the 1.1 hand-off
  (``build/eco/handoff``). Scan patterns made for 1.0 do not fit 1.1 and
  must be generated again.
- **Timing model.** The top's timing views, constraints, netlist and
  parasitics come from the ECO database. Use the 1.1 hand-off's
  ``eot_top_*.lib``. Its read-back held every port slack of the model within
  15 ps of the full ECO top's (``make eco-handoff``).
- **Abstract.** The 1.1 abstract is pin-compatible with 1.0. ``make
  eco-handoff`` compares the two hand-offs' ``eot_top.lef`` and finds the
  same outline (482.922 by 108.0 um) and all 631 pins with the same 923
  shapes. The frozen check of the sign-off kept ports, pins, pin order,
  outline and clock tree against the 1.0 layout.
- **Flat timing.** The hand-off's flat timing report of 1.1 covers the ECO
  top with the 1.0 slices: no slice port misses its budgets, functional
  setup 13.0 ps and hold 11.7 ps at the slow corner, hold 4.1 ps at the fast
  one (record ``runs/release-1.1.rst``). Since commit ``35bcd2e`` the flat
  script reads the parasitics before the constraints, so that the port
  delays' reference register is the one at the extracted mean clock
  arrival. The 1.0 layout reads 13.7 ps of functional setup and 2.6 ps of
  fast hold with it, where the 1.0 hand-off reported 25.3 ps and 11.9 ps.

The figures in the sections below are those of release 1.0 unless a line
names release 1.1 or 1.2.

Outline
-------

The table is a strip whose height the link layer and the atomic unit fix at
108.0 um, 400 rows of 0.27 um. From west to east it holds ``u_slice_w1``,
``u_slice_w0``, the spine, ``u_slice_e0`` and ``u_slice_e1``. You place the
table R0, with its north edge toward the link layer. The pin orders and every
analysis cover that orientation only.

The length follows from the parts. Each channel holds a slice halo on
either side and, between them, rows wide enough for one VDD and one VSS strap
of the top's M5 grid, and the outer slices' halos reach the die's west and
east edges. The outline meets the specification's goals of at most
52,488 um2 for the top and 8,850 um2 for the slice (runs ``top-route-9`` and
``slice-route-12``). Its figures are collected in this table.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Value
     - Source
   * - Die
     - 482.922 by 108.000 um, 52,155.6 um2
     - ``top-route-9``
   * - Length over height
     - 4.47
     - ``top-route-9``
   * - Slice
     - 88.938 by 99.360 um, 8,836.9 um2, bottom edge 4.32 um above the
       die's
     - ``slice-route-12``, ``top-route-9``
   * - ``u_slice_w1``, R0
     - 0.864 to 89.802 um from the west edge
     - ``top-route-9``
   * - ``u_slice_w0``, R0
     - 97.200 to 186.138 um
     - ``top-route-9``
   * - Spine
     - 193.914 to 289.116 um
     - ``top-route-9``
   * - ``u_slice_e0``, MY
     - 296.784 to 385.722 um
     - ``top-route-9``
   * - ``u_slice_e1``, MY
     - 393.120 to 482.058 um
     - ``top-route-9``
   * - Channels between the parts, from west to east
     - 7.398, 7.776, 7.668 and 7.398 um
     - ``top-route-9``
   * - Centre of the north and south edges
     - 241.461 um
     - ``top-route-9``
   * - Middle third of those edges
     - 160.974 to 321.948 um
     - ``top-route-9``
   * - ``n_`` and ``s_`` pin centres
     - 183.852 to 280.620 um
     - hand-off abstract
   * - ``scan_in[0]`` to ``scan_in[3]`` centres
     - 91.212 to 95.820 um, 1.536 um apart
     - hand-off abstract
   * - ``scan_out[0]`` to ``scan_out[3]`` centres
     - 387.132 to 391.740 um, 1.536 um apart
     - hand-off abstract
   * - M9 supply straps
     - 27 VDD at 13.5 um and every 18 um after, 27 VSS at 4.5 um and every
       18 um after
     - hand-off abstract
   * - Bump rows at y = 13.5 and 67.5 um
     - 18 sites each, x = 13.5 to 472.5 um, VDD first
     - ``signoff/eot_top_bumps.toml``, for ``top-route-9``
   * - Bump rows at y = 40.5 and 94.5 um
     - 17 sites each, x = 22.5 to 454.5 um, VSS first
     - ``signoff/eot_top_bumps.toml``, for ``top-route-9``

Positions count from the die's south-west corner.

Ports and pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 18 10 18

   * - Ports
     - Bits
     - Direction
     - Edge
     - Peer
   * - ``n_req_valid``, ``n_req_ready``, ``n_req_data``
     - 1, 1, 192
     - in, out, in
     - north
     - link layer
   * - ``n_rel_valid``, ``n_rel_ready``, ``n_rel_data``
     - 1, 1, 32
     - in, out, in
     - north
     - link layer
   * - ``n_rsp_valid``, ``n_rsp_ready``, ``n_rsp_data``
     - 1, 1, 96
     - out, in, out
     - north
     - link layer
   * - ``s_req_valid``, ``s_req_ready``, ``s_req_data``
     - 1, 1, 192
     - out, in, out
     - south
     - atomic unit
   * - ``s_cmp_valid``, ``s_cmp_ready``, ``s_cmp_data``
     - 1, 1, 96
     - in, out, in
     - south
     - atomic unit
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1, 1, 1
     - in
     - south
     - chip
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - south
     - chip test

The 629 signal pins lie on M5 at the die edge, each a shape of 0.024 by
0.24 um, 0.288 um (six M5 tracks) apart, with bit numbers rising from west to
east. Offsets count from the centre of the edge.

=====  ==============================================================================  ==================
Edge   Ports, from west to east                                                        Offsets (um)
=====  ==============================================================================  ==================
north  ``n_rsp_valid``, ``n_rsp_ready``, ``n_rsp_data[0:95]``                          -57.600 to -29.664
north  ``n_req_data[0:95]``, ``n_req_valid``, ``n_req_ready``, ``n_req_data[96:191]``  -27.936 to 27.936
north  ``n_rel_valid``, ``n_rel_ready``, ``n_rel_data[0:31]``                          29.664 to 39.168
south  ``s_cmp_valid``, ``s_cmp_ready``, ``s_cmp_data[0:95]``                          -57.600 to -29.664
south  ``s_req_data[0:95]``, ``rst_n``, ``clk``, ``scan_en``, ``s_req_data[96:191]``   -27.936 to 27.936
south  ``s_req_valid``, ``s_req_ready``                                                29.664 to 29.952
south  ``scan_in[0:3]``                                                                channel w1 to w0
south  ``scan_out[0:3]``                                                               channel e0 to e1
=====  ==============================================================================  ==================

Every ``n_`` and ``s_`` port lies within 57.6 um of its edge's centre, inside
the middle third. Each request bit has the same offset on both edges, because
a request leaves south exactly as it arrived north.

The pin orders are generated by ``flow/top/pin_order.py`` (``make top-pins``)
into ``flow/top/pins/``:

===================  ============================================================
File                 Contents
===================  ============================================================
``eot_top.csv``      The table's 621 edge pins other than the scan chain ends:
                     port, edge, offset and layer
``link_layer.csv``   The link layer's south edge: offset, table port, direction
                     as seen by the link layer, layer (326 pins)
``atomic_unit.csv``  The atomic unit's north edge, in the same form (292 pins)
===================  ============================================================

A neighbour's offsets count from the centre of its own facing edge, so they
hold where that centre lies over the table's. The scan chain ends are in none
of the files, and their places are in the abstract and the outline table.
``make handoff`` writes the three files again, fails if they differ from
those in ``flow/top/pins/``, and copies them to ``build/handoff/pins``.

Keep-outs and routing layers
----------------------------

==========  ========================================================
Layers      Use
==========  ========================================================
M1, M2      Cell supply rails
M2 to M5    Slice signals, slice pins on M4, slice supply straps on M5
M2 to M7    Top signals, with every net over a slice on M6 and M7
M5          The table's signal pins
M8, M9      The top's supply grid
==========  ========================================================

The top's abstract (``build/handoff/eot_top/eot_top.lef``) obstructs M1 to M9
over the whole outline, so your chip routes neither signals nor straps over
the table. You reach the signal pins on M5 from outside the north and south
edges. Inside, each slice has a halo of 0.864 um without rows, and the core
is inset 0.54 um from the north and south edges, so that no supply strap
reaches the pins. The outer slices' halos end at the die's west and east
edges, so those slices stand 0.864 um inside the outline. No keep-out or
spacing outside the outline is specified, neither between copies nor to the
neighbours. The abstracts carry no antenna data, because ASAP7's technology
LEF states no antenna rules.

Power
-----

The static drop limit is 3% of the supply on each rail, shared as 2% for the
top and 1% for the slice, and the checks judge it at 0.7 V.

==============  ==========  ====================  ======================
Layer           Width (um)  Pitch of a net (um)   Direction
==============  ==========  ====================  ======================
M1, M2          0.018       the rows              east to west
M5, top         0.12        5.4                   south to north
M5, slices      0.12        8.64                  south to north
M8              1.6         10.8                  east to west
M9              1.6         18.0                  south to north
==============  ==========  ====================  ======================

The M9 straps are the table's supply pins. The abstract also gives the M9
straps at the north and south edges, the M8 straps at the west and east edges
and the rail ends as pins of VDD and VSS. Over each slice the M8 straps stand
at the same heights above the slice's bottom edge (VSS from 2.7 um and VDD
from 8.1 um, every 10.8 um), and via stacks land on the slice's M5 straps
where they cross, at 90 points of each net on each slice
(``signoff/eot_slice_sources.toml``, run ``slice-route-12``).

The drop figures rest on one feed: ideal supplies at the bump sites of
``signoff/eot_top_bumps.toml``, which ``flow/top/bumps.py`` writes from the
placed top (``make top-bumps``). The bumps stand 27 um apart in four rows, an
eighth of the height from each edge, and alternate VDD and VSS along a row.
Every other row is shifted 9 um east onto the other net's straps and swaps
the nets, so that each rail has a bump in every column of each pair of rows.
The rows run from the first to the last M9 strap whose 16 um pad fits inside
the die, and each bump feeds the M9 strap of its net at three points 6 um
apart under its pad. The outline table gives the sites of run
``top-route-9``, 34 VDD and 36 VSS bumps with 102 and 108 feed points.

You feed the table through bumps of these nets at these sites, because no
other feed was analysed. No analysis fed the table through its edge pins,
alone or beside the bumps, and any drop in your chip's grid, bumps or package
ahead of these points is outside these figures. The kit gives no resistance
for M8 and M9, so the flat check takes M7's 0.401 ohm per square for both.

Three analyses judge the drop. The slice's sign-off feeds the slice where the
top's via stacks land, against the slice's 1%. The sign-off command's
analysis of the top draws each slice's whole current at one point and is
listed as a fault of the command (see Open items). The project's flat check
(``make top-flat-ir``) merges the cells and supply grids of both levels,
feeds the bumps and holds each rail to 3%, and it stands in for the top's
analysis. Their figures for the final layouts are in section What was run.

The power figures there are those of the sign-off runs for the testbench's
workload in the functional mode at the typical corner, with each SRAM's
specified power (2 mW for a 256x64, 3.5 mW for a 256x128) added to its own.
The table draws the top's own power and four times the slice's. The activity
comes from a simulation without cell delays, so glitch power is left out.

Clock
-----

``clk`` is the only clock. It runs at 1,000 ps in the functional mode and at
10,000 ps in scan shift, and its pin is at the centre of the south edge.
There is no other clock and no crossing. The top's tree drives the spine and
the four slices' clock pins, and reaches each slice's pin earlier by the
slice's own insertion delay.

The hand-off timing models give the clock insertion delay as clock tree arcs
from ``clk``. The table below lists them at zero input slew without derates
(hand-off), with the clock arrival at the reference pin, the register
nearest the mean clock arrival of the table's registers
(``u_spine.u_response.u_port.skid_data[57]$_DFF_P_/CLK``). That arrival is
timed with the constraints' derates and without a driver on ``clk``.

=========  ==============================  ============================  ======================
Corner     Liberty corner                  Insertion delay, earliest to  Reference pin, early
                                           latest (ps)                   and late (ps)
=========  ==============================  ============================  ======================
slow       SS, 0.63 V, 100 C               268.8 to 544.4                455.6, 528.6
typical    TT, 0.70 V, 25 C                203.0 to 397.9                319.9, 370.3
fast       FF, 0.77 V, 0 C                 164.5 to 314.4                244.2, 281.3
=========  ==============================  ============================  ======================

With the BUFx4 that the constraints put on ``clk``, the final timing found
the reference pin at 485.3 and 561.9 ps (slow) and at 255.2 and 293.7 ps
(fast), as the headers of the hand-off constraints state.

Every port budget counts from the clock arrival at the reference pin, so the
budgets assume that the neighbours' port registers are clocked at that same
instant. Your chip's tree therefore reaches the table's ``clk`` pin earlier
than the neighbours' port registers by the reference pin's arrival. The
budgets set no part aside for skew between the two, so any skew that you
leave comes out of them. The 30 ps of setup and 10 ps of hold uncertainty on
``clk`` are taken inside the table's own timing.

Reset
-----

``rst_n`` is synchronous and active low. It is registered once at the top and
again inside each slice, and it is timed like a data input (see Port timing),
so you drive it from logic clocked by ``clk`` and keep ``clk`` running while
it is low. Edge R is the first edge that samples ``rst_n`` low, and edge E
the first edge after it that samples ``rst_n`` high. A reset drops every
operation in flight, including a transfer on edge R, and clears the tracker,
the queues, the response buffers and every valid flop, so the table leaves
reset empty. The registers return to their reset values.

=================================================  ==============
Outputs                                            Low on edges
=================================================  ==============
``n_req_ready``, ``n_rel_ready``, ``s_cmp_ready``  R+1 to E+3
``n_rsp_valid``, ``s_req_valid``                   R+2 to E+3
=================================================  ==============

A transfer on edge E+4 is the first that is accepted.

A reset may be as short as one cycle, ``rst_n`` low at one edge, and the
testbench's reset run applies one-cycle resets in mid-traffic. You reset the
link layer and the atomic unit with the table, because a completion or retry
of a request from before the reset finds no tracker entry. The exact edges of
the spine and the slices are in the interface specification, section Reset.

Scan
----

Scan is full, with four chains. Chain i runs from ``scan_in[i]`` through
chain i of ``u_slice_w1``, ``u_slice_w0``, ``u_slice_e0`` and ``u_slice_e1``
and then its share of the spine's flops to ``scan_out[i]``.

=====================  ==========================================================
Figure                 Value
=====================  ==========================================================
Chains                 4
Flops a chain          5,753: 828 in each slice and 2,441 in the spine
Polarity               ``scan_out[i]`` equals ``scan_in[i]`` delayed by the chain
                       length, not inverted
Ports                  ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
Order of the flops     ``scan/eot_top_chains.txt`` and
                       ``scan/eot_slice_chains.txt`` of the hand-off
=====================  ==========================================================

The chains are stitched by location after placement and reordered once the
clock tree is built, so that neighbouring flops share a clock leaf where that
costs little wire. Hold repair may then change the cells at a chain's end.
The order of the flops is therefore that of the final database, which
``flow/scan/chains.tcl`` traces for the hand-off (runs ``top-route-9`` and
``slice-route-12``). Any change to either layout can change it, so you take
the order from the hand-off of the layout that you integrate. The slice's
file holds its four chains, the same in every instance, and the top's file
names the slices that each chain passes, then its spine flops in shift order
and the inverter at its end. The shift simulation reads every flop of both
files by name once the chains are full and checks that it holds the bit that
its place in the file predicts.

The functional mode (``func``) runs ``clk`` at 1 GHz and holds ``scan_en`` low
by case analysis. The shift mode (``shift``) runs ``clk`` at 100 MHz and
leaves ``scan_en`` free, so the shift paths and the enable's own switching
between shift and capture are timed at the 10 ns clock only. A capture at
1 GHz right after ``scan_en`` falls is not timed. While ``scan_en`` is high
the SRAMs are disabled and every clock gate is open. The SRAMs are on no
chain. Scan patterns and their coverage are not specified.

The shift simulations at 100 MHz on the final netlists are listed in section
What was run. Flat timing of the shift mode meets setup by 4,318.3 ps and
hold by 11.7 ps (run ``top-route-9``).

Port timing
-----------

Every functional input and output is registered in the spine. ``scan_in``
enters the chain of ``u_slice_w1`` without a register at the top,
``scan_out`` is driven by the last spine flop of its chain through an
inverter, and ``rst_n`` meets its first register at the top.

=====  ======================================  =========  =========  ==========  ==========
Mode   Ports                                   Input max  Input min  Output max  Output min
=====  ======================================  =========  =========  ==========  ==========
func   ``n_*`` (link layer)                    400 ps     0 ps       450 ps      0 ps
func   ``s_*`` (atomic unit)                   550 ps     0 ps       550 ps      0 ps
func   ``rst_n``, ``scan_in``, ``scan_out``    400 ps     0 ps       450 ps      0 ps
shift  every port                              4,000 ps   0 ps       4,000 ps    0 ps
=====  ======================================  =========  =========  ==========  ==========

``scan_en`` is held low in the functional mode and untimed there. The
constraints (``sdc/eot_top_func.sdc``, ``sdc/eot_top_shift.sdc`` and the
shared ``sdc/eot_top_common.sdc``) assume the following of each neighbour:

- Delays count from the clock arrival at the reference pin (see Clock), with
  no skew between it and the neighbour's port registers.
- An input's maximum is the neighbour's clock to output and wire up to the
  table's pin. An output's maximum is the wire from the table's pin to the
  neighbour's register, with that register's setup. The south ports get
  more than the north ones because the atomic unit sits farther off.
- The minimum of 0 ps allows an input to change at the reference edge, and
  asks that an output's path to the neighbour's register take at least 0 ps
  with that register's hold.
- Every input is driven by a BUFx4 (LVT), every output drives 5 fF, and cells
  and nets are derated by 5% early and late. No timing exception is set.

The worst port slacks of the full top in the functional mode, with the port
drivers (hand-off). Hold is worst at the fast corner for every group but the
``n_`` inputs, whose worst is at the slow corner.

==============  ================================  ===================================
Ports           Setup, slow (ps)                  Hold, worst corner (ps)
==============  ================================  ===================================
``n_`` inputs   37.7 (``n_req_valid``)            12.9, slow (``n_req_data[129]``)
``n_`` outputs  157.7 (``n_rsp_data[84]``)        45.1, fast (``n_rsp_data[37]``)
``s_`` inputs   25.6 (``s_cmp_data[83]``)         27.1, fast (``s_cmp_data[90]``)
``s_`` outputs  80.7 (``s_req_data[69]``)         51.3, fast (``s_req_data[176]``)
``rst_n``       119.7                             19.2, fast
``scan_in``     58.8 (``scan_in[0]``)             66.2, fast (``scan_in[3]``)
``scan_out``    178.3 (``scan_out[3]``)           63.9, fast (``scan_out[0]``)
==============  ================================  ===================================

What each neighbour must do besides meeting these budgets (for example, that
the link layer presents no release while a request for one of its keys waits
unaccepted) is in the interface specification, section Obligations of the
neighbours.

Spare cells
-----------

Both levels carry clusters of spare cells for fixes in the metal layers
alone: 29 sets in the slice and 104 in the top in run ``spare-1``, each set
two inverters, a buffer, a NAND2, a NOR2, an AO21, an AO32, an OA21, an
XOR2, an AO22 as a 2:1 mux and a scan flop (SDFH). Every input of a set is
tied to the set's own TIELO cell and every output is open, so a fix cuts an
input off the tie net and wires the cell in. A spare flop's clock pin is
tied low too and is no sink of the clock tree, so a fix that uses one wires
its clock pin to the nearest clock leaf, and its scan input to a chain if
the flop is to be scanned. The spares are fixed and stay off the scan
chains. The hand-off's ``spares/eot_spares.csv`` lists every one. A slice
spare stands in every slice instance, at its place in the slice mirrored as
the instance is placed, so a fix in the slice changes all four.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff``. It
copies the final databases as they stand and rebuilds no level, so you build
both levels first (``make signoff``, or ``make top-final top-flat``). A
content stamp of its inputs fails on any missing one. ``HANDOFF_TOP_RUN``
and ``HANDOFF_SLICE_RUN`` name the runs in the manifest.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Holds
     - Rests on
   * - ``eot_top/eot_top.gds``
     - The final top's layout with each slice's GDS placed in it
     - The slice's GDS. The SRAMs are black boxes, without layout.
   * - ``eot_top/eot_top.lef``
     - Abstract with 629 signal pins on M5, VDD and VSS on M1, M2, M8 and
       M9, and obstructions on M1 to M9 over the outline
     - The final top database
   * - ``eot_top/eot_top.v``
     - The final netlist, slices as cells
     - The slice's netlist for each slice instance
   * - ``eot_top/eot_top.spef``
     - The top's parasitics, read at every corner
     - The kit's one set of extraction rules. The slices' parasitics are in
       the slice's SPEF.
   * - ``eot_top/eot_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of each corner, functional mode, with the clock
       insertion delay
     - The slices' views of that corner and the SRAMs' typical-only view
   * - ``eot_top/eot_top_func.sdc``, ``_shift.sdc``
     - Each mode's constraints as the final timing read them, with the port
       delays as numbers from the reference pin that the header names, and
       its clock arrival at the slow and fast corners
     - The final top's clock tree, which gives the reference pin
   * - ``eot_slice/``
     - The slice's GDS, abstract (244 pins on M4, supplies on M5), netlist,
       SPEF, timing views of three corners (functional mode, no arc on
       ``scan_en``) and constraints of both modes
     - The final slice database and the SRAMs' typical-only view
   * - ``budgets/eot_slice_budgets.csv``
     - Setup and hold budget of every slice port in both modes
     - The slice's constraints
   * - ``pins/``
     - The three pin orders
     - ``flow/top/pin_order.py``
   * - ``scan/``
     - The four chains of each level in shift order
     - The final databases, traced after the reordering and repair
   * - ``timing/``
     - Flat timing of every slice port, the final timing summaries of both
       levels, and every top port's slack and reconvergence credit at each
       corner
     - The final netlists, SPEF and views of both levels
   * - ``spares/eot_spares.csv``
     - Every spare cell of both levels with its level, cluster, master,
       origin in um in its level's own coordinates, and orientation
     - The final DEFs of both levels, read by ``flow/handoff/spares.py``
   * - ``MANIFEST.txt``
     - Each file's checksum, size, source and what it rests on, with the
       commit, the checkout's uncommitted changes and the runs
     -

Note the following when you time against the top's models:

- Their arcs carry no derates, so you apply those of the constraints.
- They cover the functional mode only. ``scan_en`` has no arc, and no model
  of the shift mode is written, so you time shift with the netlists and SPEF
  of both levels.
- They carry no clock reconvergence credit between the top's registers and
  the reference pin, so their output slacks are up to 50.9 ps (slow),
  34.8 ps (typical) and 25.7 ps (fast) below the full top's (hand-off).
- Against a model, the port delays count from the ``clk`` pin plus the
  reference pin's arrival given in the Clock section.

The slice's final timing summary (``timing/eot_slice_final.rpt``) misses
setup by 1.5 ps at the slow corner (run ``slice-route-12``), on the path
from the last flop of chain 0 to ``scan_out[0]`` against its output budget
of 750 ps. The flow counts the budgets from its reference register, and the
reordering ended that chain on a flop whose leaf is clocked 52 ps after it.
The sign-off command counts them from the mean clock arrival over all
registers and meets the path, and flat timing meets every port of all four
slice instances (run ``top-route-9``).

Read-back
~~~~~~~~~

``make handoff-check`` reads the views back. It opens each level's GDS and
abstract and holds their outlines and pins to each other, and holds the pins
of the abstract, the netlist and the three timing views to each other. It
checks that each timing view carries an insertion delay and that each
constraints file stands alone. It then times each corner's model of the top
in a wrapper, under the hand-off's functional constraints, and compares every
timed port's setup and hold slack with the full top's. The full top's
reconvergence credit is taken off first, because a model cannot carry it, and
a difference of more than 15 ps (``HANDOFF_TOLERANCE_PS``) fails.

It was run after ``make handoff HANDOFF_TOP_RUN=top-route-9
HANDOFF_SLICE_RUN=slice-route-12`` on the final databases of those runs, and
passed. A difference is the model's slack less the full top's, over 627
ports at each corner.

=========  ===========  ===========  ==================  ==========================
Corner     Setup (ps)   Hold (ps)    Credit taken off,   Setup with the credit
                                     up to (ps)          kept (ps)
=========  ===========  ===========  ==================  ==========================
slow       -4.7         +10.4        50.9                -48.3 (``n_rsp_valid``)
typical    -4.4         +7.8         34.8                -33.4 (``n_rsp_valid``)
fast       -3.9         +6.0         25.7                -24.9 (``n_rsp_valid``)
=========  ===========  ===========  ==================  ==========================

Every largest difference is at ``n_req_data[103]``. The model is pessimistic
on setup, and it shows up to 10.4 ps more hold slack than the full top, so
allow for that when you close hold at the inputs against it.

``make handoff-faults`` reads back an unbroken copy and five broken ones (a
renamed pin in the top's abstract, a wider slice outline, a moved label in
the slice's GDS, a setup arc 50 ps longer in the top's slow model, and
constraints that source another file). On the same hand-off the unbroken
copy passed and each broken copy failed with the line that names its fault.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - Result
   * - Sign-off command
     - Slice SIGNOFF PASS (``slice-route-12``). The top is not signed off
       while its drop analysis is listed as a fault of the command
       (``top-route-9``). The figures of both final runs are in the table
       below.
   * - Floorplan checks (``make slice-check``, ``make top-check``)
     - The slice passes all 12 checks at a starting utilization of 54.0%
       (``slice-route-12``). The top's check measures channels of 7.398 to
       7.776 um and the outline above (``top-route-9``).
   * - Flat timing (``make top-flat``, ``make top-flat-check``)
     - In ``top-route-9``, every slice port of all four instances within
       its budgets in both modes, 1,944 ports and modes without a miss.
       Functional setup slack 13.7 ps at slow and 199.3 ps at fast, hold
       11.7 ps at slow and 2.6 ps at fast. Shift setup 4,306.8 ps at slow,
       hold 11.7 ps at slow and 2.6 ps at fast (flat script of commit
       ``35bcd2e``, record ``runs/release-1.1.rst``; the release 1.0 record
       read 25.3 ps and 11.9 ps with the earlier script).
   * - Scan shift of the slice (``make slice-scan``)
     - Four of four chains at 100 MHz on the final netlist
       (``slice-route-12``), with every flop holding the bit that the chain
       report's order predicts
   * - ``make handoff``, ``make handoff-check``, ``make handoff-faults``
     - Views written, read-back passed, and the unbroken copy and every
       broken one judged as expected, 6 of 6 (hand-off)

The final sign-off runs of both levels, with the project's own checks that
``make signoff`` runs after them, give the following figures (``make
signoff`` on a clean checkout of the release commit ``a2583a8``, which gave
the same figures as the earlier clean runs at ``9454973`` and ``3515fe2``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slice (``slice-route-12``)
     - Top (``top-route-9``)
     - Limit
   * - Worst setup slack, both modes, slow and fast corners
     - 34.8 ps
     - 24.7 ps
     - 0 ps
   * - Worst hold slack, both modes, slow and fast corners
     - 12.8 ps
     - 12.1 ps
     - 0 ps
   * - Static drop on VDD, sign-off command
     - 0.60%
     - 7.22%, a listed fault
     - 1% (slice), 2% (top)
   * - Static drop on VSS, sign-off command
     - 0.98%
     - 8.50%, a listed fault
     - 1% (slice), 2% (top)
   * - Static drop on VDD, flat layout of both levels fed at the bumps
       (``make top-flat-ir``)
     - Included at the top
     - 2.94%, in a data SRAM of ``u_slice_e1`` at the east end
     - 3%
   * - Static drop on VSS, flat layout of both levels fed at the bumps
     - Included at the top
     - 1.88%
     - 3%
   * - Power, functional workload at the typical corner
     - 30.2 mW for each slice
     - 13.6 mW in the top's own cells, 134.3 mW in all
     - None
   * - Chains that shift at 100 MHz in simulation of the final netlist,
       each flop in its reported place (``make top-scan``)
     - In the table above
     - 4 of 4, 23,012 flops read
     - 4 of 4

The following were not run or are not covered:

- Sign-off and flat timing cover the slow and fast corners. The typical
  corner is timed only for the hand-off views and in the slice's own final
  timing summary.
- Crosstalk is not repaired, because no limit asks for it, and the repository
  holds no crosstalk, dynamic drop or electromigration figure.
- No feed other than the bump sites above was analysed, and neither was any
  drop in your chip's grid or package.
- The switching of ``scan_en`` is timed at 100 MHz only.
- No orientation of the table other than R0 was analysed.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Item
     - Figure
     - Limit
     - Run and state
   * - ``eot_top:ir`` in ``signoff/pending``
     - The sign-off command's drop of the top, in section What was run
     - 2%
     - ``top-route-10`` (5.54% VDD, 5.83% VSS; ``top-route-9`` in 1.0). A
       fault of the command, whose analysis draws each slice's whole
       current at one point. The flat drop check stands in against 3%
       (1.42% and 1.49%).
