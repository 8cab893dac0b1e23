Floorplan
=========

Slice partition
---------------

The slice ``eot_slice`` is one hardened layout that serves all four slice
instances. Its port edge faces the spine: the west slices are placed R0 with
the port edge east, and the east slices MY, which puts the same edge west.
The five SRAMs stand in three columns on the side away from the spine, and
the port registers and the response buffer sit along the port edge. Each
figure below names its run (see ``runs/``), all with a response buffer of 20
entries. You build the slice through placement with ``make slice-place``,
gate it with ``make slice-gate`` and check it with ``make slice-check``.
``make slice-cts``, ``make slice-route`` and ``make slice-final`` take it
through the clock tree, routing, fill, final timing and GDS, and
``make slice-views`` writes its abstract, its Liberty views at the slow,
typical and fast corners and its GDS for the top. ``make slice-signoff``
runs the sign-off command on the final slice.

.. figure:: images/eot_slice_placed.png
   :width: 60%

   The placed slice (run ``slice-place-3``), port edge on the right. Grey:
   SRAMs. Blue: flops. Red: logic. Green: buffers. Yellow: clock gates.
   Light grey: tap cells. Purple: M5 supply straps.

Outline
~~~~~~~

The core height is fixed, and the width follows from the synthesized cell
area at the starting utilization of 54%. Utilization is the standard-cell
area over the core less the SRAMs and their 2 um halos, the specification's
definition, so the channels and passages between the macros count as free
core.

The strip between the link layer and the atomic unit is about 110 um high
(see the plan, section Floorplan). The slice core is 360 rows of 0.27 um,
97.2 um, with a margin of 1.08 um to the die on every side. A key SRAM is
16.72 by 84 um and a data SRAM 16.72 by 42 um, so a column of two data SRAMs
is 84.48 um high and 88.48 um with its halos. The SRAMs with their halos take
5,490.0 um2. In run ``slice-route-12`` the floorplan measures 1,590.2 um2 of
standard cells, and the core width is

    (5,490.0 + 1,590.2 / 0.54) / 97.2 = 86.77 um

rounded up to a whole site, 86.778 um.

===========================  =====================
Figure (run slice-route-12)  Value
===========================  =====================
Die                          88.938 x 99.360 um,
                             8,836.9 um2
Core                         86.778 x 97.200 um
SRAMs and halos              5,490.0 um2
Synthesized cell area        1,590.2 um2
Starting utilization         54.0%
Rows outside the columns     66.5% full at the start
===========================  =====================

The SRAMs cover M1 to M4, and M5 runs upright, so no wire crosses a column
from west to east. Only the passages of 4.4 um above and below the columns
carry wires between the two sides of a column. The floorplan therefore keeps
apart the logic that talks across a column little, and leaves the passages
mostly to wires. Three floorplans at this outline were judged at global
routing, and the first one that routed is the one described here (run
``slice-route-11``).

Macros
~~~~~~

The SRAM pins all lie on M4 at the macro's left edge, and the macros cover M1
to M4, so they are never rotated by 90 degrees (R0 or MY only). From west to
east the columns are:

=============  ====================  ===========  ==========================
Column         Instances             Orientation  Pins face
=============  ====================  ===========  ==========================
West           data SRAMs 0 and 1    MY           the logic channel
Key            key SRAM              R0           the logic channel
East           data SRAMs 2 and 3    MY           the port logic
=============  ====================  ===========  ==========================

The key SRAM and the first data column face each other across a logic
channel, and the key and east columns stand back to back, so no pin edge
faces the back of another macro. The channel holds the valid table and the
cells at the key SRAM's pins. The floorplan finds the valid table by
connectivity: its flops, the logic that only they and the set addresses
feed (the read select) and the logic that feeds only them (the write
decode). In run ``slice-route-12`` that is 5,127 cells of 694.8 um2, 44% of
the slice's cells, with about 40 nets to the rest of the slice. With the
cells at the key SRAM's pins it takes 742.2 um2, so at the rows' starting
utilization of 66.5% the channel is

    742.2 / 0.665 / 97.2 = 11.49 um

wide (from 21.852 to 33.370 um). The valid table is held there by a region
between the passages during global placement and released for detailed
placement, so that the clock tree's and the repairs' buffers can join it. In
a first build with the region kept, the tree's buffers stood outside the
channel and 404 register clock pins had slews over 60 ps.

Each column starts on a site, and its bottom edge on a multiple of 0.048 um,
so the macros' M4 pins lie on the M4 tracks. The upper data SRAM of a column
stands 0.48 um above the lower one, because a wire to the lowest pin of the
upper macro breaks M4 spacing to the lower macro's obstruction where the two
abut (run ``slice-route-2``). Every macro has a halo of 2 um, inside which no
row is made.

Passages and port logic
~~~~~~~~~~~~~~~~~~~~~~~

The passages above and below the columns span the whole macro block, from
the west edge to the east column's halo. Global placement fills them to at
most 30% (a partial placement blockage), so that the nets between the
channel and the port logic keep their tracks. With no such blockage the
placer filled them, and global routing was 15 gcell edges short there
(attempt a3b of run ``slice-route-11``). Detailed placement turns the
blockages soft, because it would treat a partial blockage as a hard one over
the tap cells in its rows.

The port registers, the response buffer and the rest of the logic lie east
of the east column, where placement is free. A region along the port edge,
as in run ``slice-route-10``, crowded the routing along its west boundary in
every attempt of run ``slice-route-11`` and was dropped. Global placement is
routability-driven.

Pins
~~~~

All 244 signal ports are on the east edge, on M4, six tracks (0.288 um)
apart, in groups in the order of the data flow from north to south, with a
gap of ten pin places between groups. The clock sits near the middle of the
edge.

=====  ===================================================  =====
Order  Ports                                                Count
=====  ===================================================  =====
1      ``cmd_*``, ``flush``                                 114
2      ``result_*``                                         10
3      ``query_set``, ``occupancy``                         11
4      ``clk``, ``rst_n``                                   2
5      ``rsp_credit``, ``rsp_valid``, ``rsp_data``          98
6      ``scan_en``, ``scan_in``, ``scan_out``               9
=====  ===================================================  =====

Mirroring a slice to MY keeps the order along the edge, so the same pin
order serves both sides of the spine.

Power grid
~~~~~~~~~~

Rails on M1 and M2 follow the rows. VDD and VSS straps on M5, 0.12 um wide,
alternate every 4.32 um (180 M5 tracks, 8.64 um, for each net), run over the
SRAMs and join their M4 supply pins by M4 to M5 vias. The M5 straps are the
slice's supply pins. Signals route on M2 to M5. The pattern is placed so that
a VDD strap lies 0.6 um inside the cell rows at the macro block's east edge,
because a strap over a halo feeds no rail (run ``slice-route-4``). At the
earlier pitch of 10.848 um for each net the 11.5 um logic channel held a VSS
strap in its middle and a VDD strap at its east end only, and a clock buffer
at its west end dropped 1.82% of VDD. At 8.64 um no cell of the channel is
more than 4.3 um of rail from a strap of either net. Straps every 5.4 um for
each net left global routing 283 gcell edges short (run ``slice-route-5``).

Every stage joins the supply pins of the cells that it added or swapped,
such as scan flops and repair buffers, to VDD and VSS before it saves the
database. The placement gate fails on any supply pin that is left off its
net (see Checks).

The top's M8 straps run east to west and cross every M5 strap of the
slice, VSS at 2.7 um and VDD at 8.1 um above the slice's bottom edge and
every 10.8 um from there, and its via stacks land at those crossings.
``make slice-sources`` finds them from the final DEF and writes them to
``signoff/eot_slice_sources.toml``, where the sign-off drop check feeds the
slice (10 straps and 90 feed points for each net in run ``slice-route-12``).
The static drop that the slice may add is 1% of the supply, 7 mV at the
0.7 V at which the check judges it.

Clock tree
~~~~~~~~~~

The register tree is built after placement with a bound of 60 ps on skew and
on the slew at register clock pins, with the clock wires estimated on M5
(19 ohm per um), not at the platform's average of the lower layers. The SRAM
clock pins are held off the tree, because the tree builder would drive all
five from one leaf at the edge of the rows, with about 270 ps of slew at the
far SRAMs' pins. Each SRAM clock pin is driven instead from the clock root by
a BUFx12f of its own, which stands in the logic that the macro's pin edge
faces, midway between the VDD and the VSS strap nearest the pin. Beside the
halo, with one net's strap 10 um away, such a buffer was the slice's worst
point of supply drop (2.34% of VDD in a first build at this outline). The
SRAMs are then clocked ahead of the registers by about the depth of the
register tree, which reads from them gain and writes into them pay.

Once the tree is built, the scan chains are reordered so that consecutive
flops share a clock leaf where that costs little wire (see Scan), and the
constraints are read again, so that the port budgets count from the tree's
mean arrival. Setup and hold are then repaired with the slow and fast
corners loaded together, with 10 ps of setup and 15 ps of hold in hand. The
shift constraints, which leave ``scan_en`` free, are then read for a repair
of the scan enable's slew and of hold. The functional constraints hold
``scan_en`` constant, so no earlier repair sees the enable's slew, and in a
first build at this outline the tree had moved the response buffer's clock
gates so far that their SE pins had 423 ps of slew. Global routing repairs
setup and hold again on the routed wires.

===========================  ============================
Figure (run slice-route-12)  Value
===========================  ============================
Register clock latency       297.4 to 309.3 ps (slow)
Skew at the tree             11.9 ps
Hold buffers                 899 at the tree, 58 in
                             shift, 572 at global routing
Sign-off clock skew          16.9 ps
Sign-off clock slew          39.8 ps (typical)
===========================  ============================

Port budgets
~~~~~~~~~~~~

Every slice port is registered inside the slice, and every spine port that
faces it is registered in the spine, so each port path runs between a spine
register and a slice register within one cycle. The budgets count from the
mean clock arrival at the slice's registers, and are set for the outer
slices, whose port edge lies about 130 um from the spine's registers, with
the path crossing the inner slice on M6 and M7 and a repeater in the channel
on either side of it.

The outside part of an input path at the slow corner, from the ASAP7 LVT
library and the platform's wire values (M6: 11.9 ohm and 0.176 fF per um):

=======================================================  ======
Step                                                     ps
=======================================================  ======
Spine register, clock to output (DFFHQNx2)               56
Buffer to the spine's edge (BUFx4, 5 fF)                 40
Repeater and 112 um of M6 over the inner slice
(BUFx12f, 20 fF, wire 0.5 RC = 13 ps)                    44
Repeater in the channel to the slice pin (BUFx4)         40
Sum                                                      180
With the late derate of 5%                               189
Skew between the spine's and the slice's registers       30
Outside part                                             219
=======================================================  ======

An output path has the same repeaters in the other order and ends at the
spine register's setup (17 ps) instead of starting at its clock to output,
about 140 ps outside the slice. Each budget leaves the top more than 170 ps
for detours, via stacks and repair, and leaves the slice 570 ps. Run
``slice-place-3`` reports no port path among its ten worst setup paths. All
ten lie inside the slice, the tenth with 99.0 ps of slack, so every port
path meets its budget inside the slice by at least that. The top does not
yet keep within its part of these budgets (see Top-level floorplan, section
Timing after placement).

====================================  =========  =========  ==========  ==========
Mode and ports                        Input max  Input min  Output max  Output min
====================================  =========  =========  ==========  ==========
``func``, functional ports            400 ps     0 ps       400 ps      0 ps
``func``, ``scan_in``, ``scan_out``   600 ps     -40 ps     750 ps      -20 ps
``shift``, functional ports           4,000 ps   0 ps       4,000 ps    0 ps
``shift``, ``scan_in``, ``scan_out``  5,000 ps   -40 ps     5,000 ps    -20 ps
``shift``, ``scan_en``                5,000 ps   -75 ps     none        none
====================================  =========  =========  ==========  ==========

The minimum delays of the functional ports take the outside part as zero, the
least it can be, so the slice meets hold at its ports on its own. The shift
budgets of the functional ports are the top's limits for scan shift at
100 MHz.

The scan ports differ because a chain runs from the last flop of one slice
straight into the first flop of the next, or into the spine's first scan
flop, with no register of the top between. The outside part of such a path
is the top's wire plus the other slice's own part, so two budgets of 400 ps
can never both hold. Flat timing of run ``top-route-5`` measured up to
707 ps outside ``u_slice_e1/scan_out`` (its chain crosses ``u_slice_e0`` on
repeaters) and 535 ps outside ``u_slice_w1/scan_in``, and as little as
-9.9 ps and -2.0 ps at the fast corner, where the top's clock reaches the
next register before the slice's mean arrival. The budgets cover those with
40 ps or more to spare and leave the slice 370 ps on the way in and 220 ps
on the way out. In the functional mode the scan inputs hold against an
arrival 40 ps ahead of the slice's mean clock, because the top's ``scan_in``
ports drive ``u_slice_w1`` straight (run ``slice-route-10``), and the scan
outputs against 20 ps. The hold budget is taken inside the slice by five to
nine buffers on each scan input (run ``slice-route-12``). A first try with
50 ps of hold and 700 ps on the way in missed setup by 65 ps at global routing
(run ``slice-route-8``).

A chain that passes from one partition to another often gets a lockup latch
at the receiving end instead, which holds the data through the high phase of
the clock and makes the hold budget moot. The buffers are kept here. They
take 28 cells of about 3 um2 in all, and at this outline the ``scan_in``
path has 34.6 ps of setup slack and is no longer the slice's worst. A latch
would need the slice's clock at every chain head, add a level-sensitive
element that the functional timing, the scan shift simulation and the chain
reports must handle, and leave the crossings into the spine, which the top
repairs, as they are. In the shift mode ``scan_en`` reaches all
four slices from one port, and flat timing measured -55.7 ps at its pins, so
its hold budget is 75 ps. Every input is driven by a BUFx4 (LVT), the
repeater nearest the pin, and every output drives 5 fF, about 20 um of M6
and M7 and a buffer's input. These match the top's port limits.

The constraints are in ``sdc/eot_slice_func.sdc`` and
``sdc/eot_slice_shift.sdc``. The functional file holds ``scan_en`` low by
case analysis, because the enable is low whenever the slice runs at speed.
The shift file leaves it free, so that the shift paths and the enable's own
switching between shift and capture are timed at the 10 ns shift clock.
Run ``slice-place-3`` is the first with this split. Run ``slice-place-2``
still timed ``scan_en`` at 1 GHz in the functional mode. The flow reads the
functional file, so the shift paths' hold is repaired from the shift file
once the clock tree is built. Sign-off times both modes on the routed
slice (runs ``slice-route-3`` to ``slice-route-6``). Both files derate cells
and nets by 5% early and late, and the SRAMs by 10%, because they have a
typical view only. Timing figures that involve the SRAMs are estimates for
that reason.

Scan
~~~~

The flops are swapped for scan flops (SDFH) after the floorplan, and four
chains are stitched by location after global placement. Once the clock tree
is built, each chain is reordered so that consecutive flops share a clock
leaf, by a nearest-neighbour walk that charges a change of leaf as 4 um of
wire. A hop across leaves needs about one BUFx2 hold buffer, whose input
loads the flop's output like 3.3 um of wire, so a longer hop within a leaf
costs more than the buffer. Hold buffers on SI pins fell from 1,216 to 111
in a trial on the slice of run ``slice-route-10``. The flops are split
into four bands of equal count from south to north, one band a chain, and
each band is ordered as a snake over four lanes that starts and ends at the
east edge. Each scan input is buffered at its pin. ASAP7's SDFH has only an
inverting output, so every stage inverts; a chain of odd length ends in an
inverter, which makes ``scan_out`` equal to ``scan_in`` delayed by the chain
length. The chain order is written to ``build/eot_slice/reports/
scan_chains.txt`` for the scan shift simulation, one chain a block, with its
length and whether it ends in an inverter. In run ``slice-place-3`` the
3,312 flops form four chains of 828, so no chain ends in an inverter. The
chains of the final database, in their reordered order, are traced into
``scan_chains_final.txt`` beside it, which the scan shift simulation reads.

Spare cells
~~~~~~~~~~~

The slice carries spare cells, so that a later fix can be made in the metal
layers alone. ``flow/spare/insert.tcl`` adds them in the detailed placement
stage, after the scan chains are stitched, so that stitching never takes a
spare flop, and before the first legalization. The top's stage sources the
same script with its own settings. The slice's settings are
``SLICE_SPARE_SHARE``, ``SLICE_SPARE_SPACING``, ``SLICE_SPARE_MIX`` and
``SLICE_SPARE_TIE`` in ``flow/slice/config.mk``. The cell counts below are
those of run ``spare-1`` (see ``runs/``), and the spares' own figures those
of the release 1.2 slice, run ``slice-route-14``.

The mix follows the kinds of cell that the placed slice uses most. Of its
10,568 logic cells, 31% are scan flops, 22% inverters, 16% AND-OR and 16%
OR-AND gates (AO32 alone 1,202), 7% buffers and 5% AND and OR gates, and
two-input NAND and NOR gates and XOR gates about 1% each. One set of spares
holds the cells below, all RVT like the flops and most of the logic. The kit
has no mux cell, and synthesis builds its 2:1 muxes from AND-OR cells, so the
set's mux is an AO22 whose select takes one of the set's inverters. A set
holds one flop, because a fix mostly needs gates, and the flop gives it a
register with its next-state logic.

=================  ==================  ======  ==========
Kind               Cell                Count   Area (um2)
=================  ==================  ======  ==========
Inverter           INVx1               2       0.087
Buffer             BUFx2               1       0.073
NAND, NOR          NAND2x1, NOR2x1     1 each  0.175
AND-OR             AO21x1, AO32x1      1 each  0.204
OR-AND             OA21x2              1       0.102
XOR                XOR2x1              1       0.175
2:1 mux            AO22x1              1       0.131
Scan flop          SDFHx1              1       0.365
Tie low            TIELOx1             1       0.044
Set                                    12      1.356
=================  ==================  ======  ==========

The sets make up 2% of the logic cells' area at insertion, taps and fill
aside. In run ``slice-route-14`` that is 2% of 1,939.9 um2, 38.8 um2 or 28.6
sets, so the slice gets 29 sets, 348 cells of 39.32 um2 (2.03%).

Every logic cell must lie within 25 um of every cell of one cluster, in
Manhattan distance between cell centres, so that a fix finds every kind
nearby. The clusters' centres are chosen so that each row's span, from its
first to its last logic cell, lies within half the spacing of a centre. The
spacing of 40 um leaves 5 um for the cluster's own extent, about 2 um for two
sets, and for the cells that repair and the clock tree later move or add
along the rows. The candidates are the free places nearest the middle of
each 4 um square that holds logic, and the one that brings the most
uncovered logic within reach is taken in turn until none is left. The slice
gets 18 clusters, 11 of two sets and 7 of one. Each set's cells are packed
around their cluster's centre, widest first, on free sites clear of the
taps, the fixed cells and the cells that the stage keeps from repair, and
are fixed there. The legalization that follows moves the logic cells aside.

Every input of a set, the flop's clock pin included, is tied to the set's
own TIELO cell, and every output is left open. A spare flop on a clock leaf
would draw clock power for nothing, and a dont_touch flag on a sink of the
tree stops the tree builder with an error. Tied low, a spare flop is no sink
of the tree and can be kept from repair. A fix that takes one wires its clock
pin to the nearest leaf in metal. By the kit's typical Liberty at 0.7 V and
20 ps of slew, an SDFHx1 with D, SE and SI low takes 0.23 fJ on each rising
and 0.37 fJ on each falling clock edge inside the cell, and its clock pin of
0.477 fF takes 0.23 fJ a cycle to charge. At 1 GHz that is 0.84 uW a flop, so
the 29 tied flops save 24 uW in each slice instance, 97 uW in all four, or
0.08% of the slice's power limit of 28.66 mW. The leaf's wire and the larger
tree that a leaf connection would need come on top.

Every spare cell and tie net is named with the prefix ``spare_``
(``spare_c03_s1_NAND2x1_0`` is the NAND gate of set 1 of cluster 3).
``flow/common.tcl`` sets dont_touch on that prefix whenever a stage reads
the constraints, which every stage that repairs does, and the spares stay
fixed, so no stage resizes, moves or removes them. Each stage also lists the
spares with their placement and dont_touch flags beside its DEF
(``6_place.spares``), because DEF does not carry the flag. Stitching, the
placement gate and the floorplan check exempt spare flops from the chains
and from the unclocked-register check by that prefix. A metal-only ECO names
the spares that it uses (``used_spares.txt`` in the ECO's folder), and the
top's floorplan check, chain trace and hand-off spare list then treat those
as logic: a used spare flop must be on exactly one chain, and a used spare
must drive a net and must not be dont_touch. The scan shift
simulation reads only the flops that the chain reports name, so it needs no
exemption, and it passes on the final netlists of run ``spare-1`` with their
spare flops in. The tree builder lays
its tree out over every flop, also one with its clock pin tied, so the clock
tree stage takes the spare flops out while the tree is built and puts them
back in place (see the tools' README).

==========================  ===============  ===============
Figure (run ``spare-1``)    Placed           Final
==========================  ===============  ===============
Clusters and sets           17 and 29        17 and 29
Spare cells                 348, 39.32 um2   348, 39.32 um2
Share of the logic's area   2.03% of         1.88% of
                            1,941.0 um2      2,095.1 um2
Worst distance from a       20.2 um          20.2 um
logic cell to a cluster
Setup slack, slow corner    64.9 ps          8.2 ps
Without spares              65.4 ps          -1.5 ps
==========================  ===============  ===============

The slack without spares is that of the same flow at the commit before them
(commit ``6297af1``). The placed netlist with its spares is proved equal to
the RTL by the flow's own equivalence check (``make slice-equiv``), in which
the 29 spare flops stand as free registers that reach no point that is
compared. Sign-off's structure, equivalence, size and LVS checks pass on the
final slice with its spares and need no entry under ``[[allow]]``. A whole
sign-off run of it fails only the drop on VSS, 1.04% against the slice's 1%
at a clock leaf buffer beside a data SRAM's halo (0.98% without spares), and
the power goal, which the slice misses without spares too (record
``spare-1``).

Views for the top
~~~~~~~~~~~~~~~~~

``make slice-views`` runs ``flow/slice/views.tcl`` on the final slice with
its extracted parasitics, once for each corner (slow, typical and fast), each
in a session of its own, because with several corners loaded the fast view
would take the slow corner's clock-to-output and hide hold misses at the top.
The slow session also writes the abstract (``eot_slice.lef``), and the GDS is
copied beside them in ``build/eot_slice/views``, from which the top is built.
Each view is written from the functional constraints without their port
drivers, because the timing model would otherwise count the driver into
every arc. ``scan_en`` is held low there, so the views have no timing arc for
it. The SRAMs have a typical view only, so the slice's views are estimates
where a path passes an SRAM.

Checks
~~~~~~

``make slice-gate`` runs ``flow/checks/gate.tcl`` on the placed database.
It fails on a constraint that matches nothing, on an unclocked register other
than a spare flop, on an unconstrained endpoint, a loop or a port without
delay, on a macro that is unplaced, outside the die or turned by 90 degrees,
on an illegal placement, and on a supply pin off its net or a supply grid in
pieces. Unclocked registers are judged first, because an unclocked register
leaves the endpoints that it feeds unconstrained.
``tests/flow/test_gate.sh`` shows it failing on a constraint that matches
nothing, a port without delay, a macro outside the die and a cut supply pin.
``tests/flow/test_spare_flops.py`` lays out a small case of two scan flops
on one chain (``tests/cases/spare_case.v``) with the flow's spare insertion,
and shows the gate passing its spare flop's tied clock and failing when a
functional register's clock is tied low, and the check failing a functional
flop off its chain and a spare flop on one. The slice of run ``spare-1``
passes the gate.

``make slice-check`` holds the placed slice and the flow's settings to the
targets below, prints each figure, and fails on any miss or on an input that
it cannot read. ``tests/flow/test_check_slice.py`` shows it failing on a macro
turned by 90 degrees, on settings that route above M5 or ask for 40%
utilization, on a chain that leaves out a flop, on a pin moved off its
track, and on a spare cell that is not fixed, lacks dont_touch or has an
input off its tie, on spares moved out of reach and on a share of 4% in the
settings. On the slice of run ``slice-route-10`` it fails the utilization at
35.6%. The slice of run ``spare-1`` passes all 17 checks.

``make slice-final-check`` runs the same checks on the final DEF, and
``make signoff`` runs it after the slice's layout. The chains are read as
``flow/scan/chains.tcl`` traces them on the final database, because they are
reordered once the clock tree is built. Fill counts in no utilization, and
the trace from one flop to the next passes the buffers, hold buffers and
inverters that repair adds, clock inverters (CKINVDC) among them. The final
DEF must also carry signal wires, every one of them on M5 or below. The
final slice of run ``release-1.2`` passes all 18 checks, at a placed
utilization of 94.3% without fill. Counted with its fill, it read 127.2%.

Both forms of the fault test show a chain through two clock inverters
passing and one through a single inverter failing, since it reaches
``scan_out`` inverted. CI runs the test on the placed slice. ``make
slice-final-check-faults``, which ``make signoff`` runs, gives it the final
slice (``--final``), where it also fails on every filler swapped for a
logic cell, on the chains of placement, on one signal wire lifted to M6 and
on a layout without signal wires.

=======================  ==================================================
Check                    Target
=======================  ==================================================
Starting utilization     54% within 1 point of the core less the SRAMs and
                         their halos, from the floorplan's DEF
Placed utilization       below 100% of the core less the SRAMs, their halos
                         and the blockages, without fill
Keep-outs                a halo of at least 2 um on every macro, and no
                         standard cell inside one
Pin sides                every signal port on the east edge, with its pin
                         centred on a track of its layer
Macro orientation        every macro fixed in R0 or MY
Scan chains              four chains, lengths within one flop, every flop
                         but the spare flops on exactly one chain, and each
                         chain joined from ``scan_in`` through every flop to
                         ``scan_out``, upright
Routing layers           the flow's top signal layer is M5, no pin or
                         supply strap lies above M5, and on the final
                         layout every signal wire and via lies on M5 or
                         below
Spare cells              spare cells of 2% of the logic's area within half a
                         point, every cluster with the whole mix, every
                         logic cell within 25 um of every cell of a cluster,
                         every spare input on a spare tie cell, no spare
                         output loaded, no spare on a chain, and every
                         spare fixed and dont_touch
=======================  ==================================================

The share may lie half a point off 2%. Whole sets move it by at most 0.04
points, and from placement to the final layout the clock tree, repair and
hold buffers add about 8% of logic in the slice and 10% in the top, which
takes it to 1.88% and 1.81% in run ``spare-1``. The lower bound of 1.5%
leaves room for a third more logic.
