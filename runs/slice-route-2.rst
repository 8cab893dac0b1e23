slice-route-2: the slice routed with the macro block
====================================================

The slice was rebuilt with ``make slice-route`` after the fix of run
``slice-route-1``: no cells west of x = 73.332 um, a core of 102.492 by
97.2 um, and the port registers and response buffer in a strip of 1,181 um2
at the port edge. The macro block's rows were cut back to its east edge,
except in the data channel, which kept its rows for the data SRAMs' clock
buffers. Each SRAM clock pin was held off the tree and driven from the clock
root by a BUFx12f of its own beside the pin, because the tree builder had
otherwise driven all five from one leaf at the edge of the rows, with 300 ps
of slew at the pins.

.. code-block:: text

   floorplan: core 102.492 x 97.200 um, die 104.652 x 99.360 um
   floorplan: starting utilization 53.9%
   clock tree repaired: slow wns 101.9 ps, tns 0.0 ps, hold 22.8 ps, hold tns 0.0 ps
   clock tree repaired: fast wns 426.4 ps, tns 0.0 ps, hold 15.0 ps, hold tns 0.0 ps
   detailed route: 2 violations left

The tree reached the registers 232.3 to 243.4 ps after the root, with
11.1 ps of skew and at most 60.3 ps of slew at a register. Global routing
now closes, and timing holds at both corners. The router found 7% of the
die asking for more than detailed routing can fill, up to 134% near
(91.2, 10.3) um, with 1,181 tracks over 115%, no gcell edge short of free
tracks and 0.5 tracks for each crowded gcell, and judged that such a die
usually closes. Detailed routing ended with two M4 spacing markers, both at
y = 49.68 um, where the two data SRAMs of a column abut:

=============  =====  ===========  =================================  ====================================
Marker         Layer  Net          Instance                           Box (um)
=============  =====  ===========  =================================  ====================================
Metal spacing  M4     ``_03505_``  ``g_data[0].u_data_sram.u_macro``  (19.828, 49.680) to (19.852, 49.728)
Metal spacing  M4     ``_03313_``  ``g_data[2].u_data_sram.u_macro``  (33.858, 49.680) to (33.882, 49.728)
=============  =====  ===========  =================================  ====================================

Cause
-----

The wire to the lowest pin of the upper SRAM runs on M4 along the pin edge,
and at the joint it lies within M4 spacing of the lower SRAM's obstruction,
which covers the whole macro.

Fix
---

The upper SRAM of each data column now stands 0.48 um (ten M4 tracks) above
the lower one (``SLICE_STACK_GAP``). Run ``slice-route-3`` routed with no
violation.

Not run: fill, extraction, views and sign-off.
