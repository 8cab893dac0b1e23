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
   global route repaired: slow wns -13.3 ps, tns -55.2 ps, hold 25.5 ps
   routed: slow wns 28.7 ps, tns 0.0 ps, hold 12.6 ps
   routed: fast wns 223.0 ps, tns 0.0 ps, hold 11.9 ps
   eco: 52036 cells, 0 resized or moved, 0 nets to route again
   flat timing: func slow wns 28.2 ps, tns 0.0 ps, hold 11.7 ps
   flat timing: func fast wns 220.4 ps, tns 0.0 ps, hold 11.9 ps
   flat timing: shift slow wns 4317.0 ps, hold 11.7 ps; shift fast hold 11.9 ps
   flat table: 1944 ports and modes, 0 budget misses

Clock gates
-----------

The setup collapse at the tree of run ``top-route-8`` came from clock gates
clocked some 165 ps before their registers, two or three buffer levels
above them, on paths that placement timed with ideal clocks. Three changes
were tried on the floorplan of run ``top-route-8``, each over placement seeds
1 to 5 (``improve_placement -random_seed``, stages 6 to 9 at four threads,
without scan reordering), and judged after global routing:

==================================  ====================  =================
Change                              Slow wns after global TNS (mean)
                                    routing (mean)
==================================  ====================  =================
None (the flow of ``top-route-8``)  -50.2 ps              -1,230 ps
Gates at their registers' centre    -67 ps (4 seeds)      not kept
An early-clock estimate on each     -53 ps (3 seeds)      not kept
gate's pin during placement repair
Both                                -37.7 ps              -308 ps
Both, and the tree builder's        -43.4 ps, the same    -324 ps
option to copy clock gates          as without it: no
(with scan reordering)              gate was copied
==================================  ====================  =================

The seed-to-seed spread is 20 to 40 ps, so only the pair was kept. Gates now
stand 0.4 um from their registers' centre (25.6 um before), but most still
have two levels below them.

Hold buffers
------------

==========================  ===============  ===============
Endpoint group              ``top-route-8``  ``top-route-9``
==========================  ===============  ===============
Scan paths (SI pins)        6,938            1,181
Port registers              797              865
From a slice output         781              611
Slice inputs                102              147
Spine-internal              805              658
Mixed                       117              11
Total                       9,540            3,473
==========================  ===============  ===============

Each buffer is counted by where its chain of buffers ends, on the final
database, by a script outside the flow.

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
Slow wns, global route         -60.7 ps          -13.3 ps
Slow wns, routed               -30.6 ps          +28.7 ps
Slow wns, after the ECO        +6.0 ps           +28.7 ps
Cells changed by the ECO       293               0
Flat setup, flat hold          6.0 ps, 2.2 ps    28.2 ps, 11.7 ps
Hold buffers                   9,540             3,473
Cells of the final top         59,132            52,036
=============================  ================  ================

SIGNOFF_BLOCK
