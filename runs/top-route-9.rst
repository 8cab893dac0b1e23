top-route-9: the top at the specification's outline
====================================================

The top built on the slice of run ``slice-route-12`` (88.938 um wide), with
channels derived from what they hold (7.776 um at most), the outer slices'
halos at the die's ends, clock gates placed at their registers, and the scan
chains reordered after the tree. Built with ``make THREADS=8 top-final
top-flat top-check``.

.. code-block:: text

   floorplan: die 482.922 x 108.000 um, spine 95.202 um wide from 193.914 um
   outline: 482.922 x 108.000 um, 52156 um2, ratio 4.47
   detail place repaired: slow wns 23.0 ps, tns 0.0 ps, hold 19.4 ps
   detail place repaired: 149 clock gates 0.4 um from their registers' centre on average, 1.6 um at most
   scan reorder: 4 chains, 6806 hops across leaves before and 1371 after
   clock tree repaired: slow wns -92.2 ps, tns -2681.6 ps, hold 18.0 ps
   scan shift: enable tree of 264 buffers repaired alone
   global route repaired: slow wns -12.6 ps, tns -51.1 ps, hold 18.3 ps
   routed: slow wns 25.6 ps, tns 0.0 ps, hold 12.9 ps
   routed: fast wns 221.3 ps, tns 0.0 ps, hold 11.9 ps
   eco: 52023 cells, 0 resized or moved, 0 nets to route again
   flat timing: func slow wns 25.3 ps, tns 0.0 ps, hold 11.7 ps
   flat timing: func fast wns 219.4 ps, tns 0.0 ps, hold 11.9 ps
   flat timing: shift slow wns 4318.3 ps, hold 11.7 ps; shift fast hold 11.9 ps
   flat table: 1944 ports and modes, 0 budget misses

Clock gates
-----------

The setup collapse at the tree of run ``top-route-8`` came from clock gates
clocked some 165 ps before their registers, two or three buffer levels
above them, on paths that placement timed with ideal clocks. Three changes
were tried on the floorplan of run ``top-route-8``, each over placement seeds
1 to 5 (``improve_placement -random_seed``, stages 6 to 9 at four threads,
without scan reordering), and judged after global routing:

==================================  =====================  =================
Change                              Slow wns after global  TNS (mean)
                                    routing (mean)
==================================  =====================  =================
None (the flow of ``top-route-8``)  -50.2 ps               -1,230 ps
Gates at their registers' centre    -67 ps (4 seeds)       not kept
An early-clock estimate on each     -53 ps (3 seeds)       not kept
gate's pin during placement repair
Both                                -37.7 ps               -308 ps
Both, and the tree builder's        -43.4 ps, the same     -324 ps
option to copy clock gates          as without it: no
(with scan reordering)              gate was copied
==================================  =====================  =================

The seed-to-seed spread is 20 to 40 ps, so only the pair was kept. Gates now
stand 0.4 um from their registers' centre (25.6 um before), but most still
have two levels below them.

Hold buffers
------------

==========================  ===============  ===============
Endpoint group              ``top-route-8``  ``top-route-9``
==========================  ===============  ===============
Scan paths (SI pins)        6,938            1,172
Port registers              797              985
From a slice output         781              662
Slice inputs                102              1,076
Spine-internal              805              339
Mixed                       117              46
Total                       9,540            4,280
==========================  ===============  ===============

Each buffer is counted by where its chain of buffers ends, on the final
database, by a script outside the flow. The buffers at the slices' inputs
rose with this slice, whose budget views take a later mean clock; flat
timing finds at least 23.3 ps of hold margin there, so part of them is not
needed. This is left open.

The first build of this run repaired the scan enable's slew only with the
functional constraints, and sign-off found 94 enable pins at 334 ps against
320 ps. The shift stage now repairs the enable's tree alone with 10% of
slew in hand. A margin on every net instead had left 3.3 ps of hold at the
slow corner.

Before and after
----------------

=============================  ================  ================
Figure                         ``top-route-8``   ``top-route-9``
=============================  ================  ================
Die                            571.914 x 108.0   482.922 x 108.0
                               um, 61,766.7 um2  um, 52,155.6 um2
Strip ratio                    5.30              4.47
Slow wns, placement            +51.6 ps          +23.0 ps
Slow wns, clock tree           -155.9 ps         -92.2 ps
Slow wns, global route         -60.7 ps          -12.6 ps
Slow wns, routed               -30.6 ps          +25.6 ps
Slow wns, after the ECO        +6.0 ps           +25.6 ps
Cells changed by the ECO       293               0
Flat setup, flat hold          6.0 ps, 2.2 ps    25.3 ps, 11.7 ps
Hold buffers                   9,540             4,280
Logic cells of the top         54,312            48,741
=============================  ================  ================

``make signoff`` on a clean checkout of commit ``9454973`` rebuilt the top
with a byte-identical final DEF and ran its whole sign-off with
``--record`` (``-j 4``, 44 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 502 s
   OPEN  ir           0 of 2 items passed, 1051 s
           fail drop/VDD: 7.2194 % (at most 2), 50.5 mV at u_slice_e1 (436.878, 54) [open: tool: ...]
           fail drop/VSS: 8.4979 % (at most 2), 59.5 mV at u_slice_w1 (41.724, 54) [open: tool: ...]
   PASS  clocks       10 of 10 items passed, 1633 s
   PASS  gatesim      18 of 18 items passed, 1668 s
   PASS  mutants      2 of 2 items passed, 2627 s
   PASS  drc          3 of 3 items passed, 2649 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN eot_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off reads 24.7 ps of setup and 12.1 ps of hold, 4,369 ps of setup in
the shift mode, 134.3 mW, a clock skew of 16.4 ps and a clock slew of
40.3 ps. The drop analysis stays open as a fault of the command, which
draws each slice's whole current at its centre. The flat drop check of the
same run passes:

.. code-block:: text

   flat ir: power: 13.64 mW in the top's own cells, 30.17 mW in each slice copy, 134.34 mW in all
   PASS VDD: worst static drop 2.94% of 0.7 V against the whole design's 3% (shares: top 2%, slice 1%)
   PASS VSS: worst static drop 1.88% of 0.7 V against the whole design's 3% (shares: top 2%, slice 1%)

The worst VDD drop lies in a data SRAM of ``u_slice_e1`` at the die's east
end (x = 470.6 um), 0.06 points under the limit, against 1.81% in the
mirrored SRAM of ``u_slice_w1`` at the west end.

The own checks of the same run passed the SLVT share, the four-state check,
flat timing with no budget miss, and the scan shift of both levels. The
fault tests failed on one case of the scan shift's test, which took a
repair inverter that the traced chain report names for a spine flop and
expected a chain of 5,754 flops. The test now tells them apart by cell (commit
``3846262``) and passes all 11 cases on the same build.

A second ``make signoff``, on a clean checkout of commit ``3515fe2``, rebuilt
both levels with byte-identical final DEFs, gave the same verdicts and the
same ``runs/signoff.csv``, and ended with 12 steps passed and none failed in
64 minutes.
