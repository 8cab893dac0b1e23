top-route-3: the first top through routing, fill and flat timing
================================================================

The top was built from synthesis with ``make top-final top-flat`` on the
routed slice's views of run ``slice-route-3``, with the flow's hooks loaded,
crosstalk repair off and the slices' reset fed by one inverter for each pair
from the reset register at the spine's centre. It reached the merged GDS
and the flat timing of both levels, and the sign-off run on it was stopped
at once (see below).

Setup repair after the tree and at global routing now converged, and
detailed routing ended clean:

.. code-block:: text

   clock tree repaired: slow wns -118.3 ps, tns -2853.9 ps, hold 25.6 ps, hold tns 0.0 ps
   global route: slow wns -113.9 ps, tns -3430.6 ps, hold -23.6 ps, hold tns -970.4 ps
   global route repaired: slow wns -15.2 ps, tns -68.9 ps, hold 15.0 ps, hold tns 0.0 ps
   detailed route: 0 violations, 0 antenna violations left
   func slow wns 27.0 ps
   func fast hold 9.8 ps

Up to global routing the figures are against the slice's budget views, and
the final ones against its actual views, with extracted parasitics. The
worst path at global routing, -15.2 ps against the budgets, is therefore
met with 27.0 ps to spare against the actual slice.

==========================  ===============  ==============
Figure                      top-route-2      top-route-3
==========================  ===============  ==============
Buffers of slew repair at   15,042           0
global routing
Setup WNS, slow, routed     -261.6 ps        -15.2 ps
(budget views)
Setup TNS, slow, routed     -114,865 ps      -68.9 ps
Detailed routing            stopped          0 violations
Final setup WNS, func,      not reached      27.0 ps
slow
Final hold WNS, func, fast  not reached      9.8 ps
==========================  ===============  ==============

Flat timing found every functional port of every slice within its budgets
in both modes at both corners, and the reset's outside delay at
``u_slice_w1`` at 306.2 ps, against 779.3 ps in run ``top-place-3``. All 32
misses were on the scan ports and ``scan_en`` (see Top-level floorplan,
section Flat timing).

The sign-off run stopped in its netlist reader, which could not add the cell
``reset_slices_east`` because a net of the same name already existed. The
reset inverters had been given their nets' names. They are now named
``reset_driver_west`` and ``reset_driver_east``. The slice was routed again
(run ``slice-route-4``) while this run's sign-off started, so the next run
is built on a copy of the views of run ``slice-route-4``.
