slice-route-11: three floorplans at the specification's outline
================================================================

The slice of run ``slice-route-10`` is 104.652 um wide and runs at 35.6% of
the core less the SRAMs and their halos, the specification's definition of
utilization (``make slice-check`` now measures it so, and fails on that
slice). The goal is at most 8,850 um2, a die 88.9 um wide. Three floorplans
were built from the same netlist (1,590.2 um2 of cells) up to global routing
at four threads each, and judged there by the router's congestion, the
layout picture and the timing after repair. Pictures: ``runs/images``,
cells after the clock tree coloured as in the floorplan document, congested
gcells in magenta.

On the final slice of run ``slice-route-10``, ``make slice-check`` now
reports:

.. code-block:: text

   FAIL starting utilization: 35.6% of 4472 um2 of core less SRAMs and halos, target 54% +/- 1
   11 passed, 1 failed

All three hold the valid table in a channel between SRAM columns. The
floorplan finds it by connectivity: its flops, the logic that only they and
the set addresses feed (the read select), and the logic that feeds only them
(the write decode), 5,127 cells and 694.8 um2, 44% of the slice's cell area.
Its interface to the rest is about 40 nets, so it can stand behind a column
where the passages carry only those.

=========  ============  =================  ==========================================
Attempt    Arrangement   Sizing             Channel
=========  ============  =================  ==========================================
a1         stack         rows at 54%,       13.26 um between the data columns, the
                         passages blocked   valid table in it
a2         stack         specification,     10.76 um between the data columns, the
                         54% (rows 66.5%)   valid table in it
a3         split         specification,     11.49 um between the first data column and
                         54% (rows 66.5%)   the key SRAM, the valid table and the key
                                            SRAM's cells in it
=========  ============  =================  ==========================================

In the split arrangement the key SRAM's pins face the first data column
across the channel, and the second data column stands back to back with the
key SRAM, its pins toward the port logic. All three kept the port strip
region of run ``slice-route-10``.

.. code-block:: text

   a1: die 94.662 x 99.360 um; clock tree repaired: slow wns -2.0 ps
   a2: die 88.938 x 99.360 um; clock tree repaired: slow wns -5.9 ps
   a3: die 88.938 x 99.360 um; clock tree repaired: slow wns -17.6 ps

Global routing reported, for each, the share of the die that asks for more
than 115% of what detailed routing can fill, the peak, and the gcell edges
left short of tracks:

=======  ==========  ================================  ==================
Attempt  Over 115%   Peak                              Gcell edges short
=======  ==========  ================================  ==================
a1       13%         136% near (80.9, 61.6) um         92
a2       15%         167% near (69.5, 47.9) um         315
a3       18%         138% near (77.5, 73.0) um         112
=======  ==========  ================================  ==================

Every run stopped with global routing congested. In all three the congested gcells form a line
along the port strip's west boundary (``slice-route-11-a1.png``): the strip
holds its members at the target density and the rest of the port-side logic
is packed against it, so every net between the two crosses one column of
gcells. In a2 a second group lies over the key SRAM's pin edge, where the
stack arrangement leaves only the strip beside it.

Second round
------------

The port strip region was dropped, and global placement made
routability-driven, since the congestion lay at a region boundary and at pin
edges.

After repair at the tree, a1b met setup by 11.4 ps and a3b by 4.8 ps. Global
routing of a1b gave no congestion warning, and its repair left 8.2 ps of
setup and 21.8 ps of hold (15.0 ps at the fast corner). In a3b 12% of the die
asked for more than 115%, with a peak of 147% near (34.2, 94.6) um and 15
gcell edges short.

Attempt a1 routes, but at 9,405.6 um2 it misses the goal by 6%. In a3b the
last congestion lies in the passages above and below the back-to-back
columns (``slice-route-11-a3b.png``), which the placer had filled with
cells: the passages carry every net between the channel and the port logic.

Third round
-----------

The passages were given a partial blockage of 30%, so that placement leaves
them mostly to wires and still counts them as free core.

In a3c 9% of the die asked for more than 115%, with a peak of 138% near
(34.2, 93.5) um, 757 tracks over 115% and no gcell edge short. The repair
at global routing left -4.6 ps of setup (TNS -12.7 ps) and 15.5 ps of hold
(15.0 ps at the fast corner).

==========  =========  ===========  ============  =========  ===========
Attempt     Die (um2)  Utilization  Over 115%,    Slow WNS   Outcome
                       (spec.)      edges short   (ps)
==========  =========  ===========  ============  =========  ===========
a1          9,405.6    45.4%        13%, 92       -2.0 (1)   overflow
a2          8,836.9    54.0%        15%, 315      -5.9 (1)   overflow
a3          8,836.9    54.0%        18%, 112      -17.6 (1)  overflow
a1b         9,405.6    45.4%        no warning    8.2 (2)    routable
a3b         8,836.9    54.0%        12%, 15       4.8 (1)    overflow
a3c         8,836.9    54.0%        9%, 0         -4.6 (2)   routable
==========  =========  ===========  ============  =========  ===========

(1) after repair at the clock tree; (2) after repair at global routing.

Attempt a3c meets the outline goal and global routing closes, with timing
nearly met, so it became the slice's floorplan (run ``slice-route-12``).
Not run for any attempt: detailed routing and everything after it.
