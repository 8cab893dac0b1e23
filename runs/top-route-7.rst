top-route-7: an ECO stage on the routed top, against the budget views
=====================================================================

A stage ``10_eco`` now runs between detailed routing and fill. It times the
routed top, resizes cells and changes their threshold voltage, legalizes,
drops the wires of every net on a changed or moved cell, and routes them
again. The top was also built against the scan ports' budgets
instead of the slice's actual arcs. Built with ``make top-final top-flat
top-check`` on the slice of run ``slice-route-9``.

.. code-block:: text

   routed: slow wns -79.0 ps, tns -372.8 ps, hold -37.5 ps, hold tns -2015.8 ps
   eco: 57861 cells, 8835 resized or moved, 18481 nets to route again
   eco: 0 violations, 0 antenna violations left
   func slow wns 13.6 ps    func fast hold 8.6 ps
   flat timing: func slow wns 19.3 ps, tns 0.0 ps, hold 18.2 ps, hold tns 0.0 ps
   flat table: 1944 ports and modes, 4 budget misses

The south ready's clock-gate enable of run ``top-route-6`` now met timing.
Two faults of the stage showed, however. It timed the slices by their budget
views, so its figures did not match the final report, which reads their
actual views as sign-off does. Its parasitics came from an extraction in the
same session, after which the repair estimated wires from the placement,
and, without the setting that holds it to the failing paths' cells (in the
hooks of ``tools/``), the repair resized 8,831 cells, most of them on paths
that met. It made 440 cells larger and 1,797 smaller, and moved 6,594 to
another threshold voltage.

The four budget misses were the hold of ``u_slice_w1/scan_in[0]`` and
``[1]``: -30.3 ps at the slow corner and -22.3 ps at the fast corner,
against -20 ps, in both modes. The top's ``scan_in`` ports drive that slice
straight, and its registers are clocked 32.7 ps after the spine's mean.

The whole sign-off run of this top is recorded with run ``top-route-8``. The
next runs took 40 ps of hold on the slice's scan inputs (run
``slice-route-10``), and had the ECO read the routed top's SPEF at each
corner, time the slices by their actual views and change cells on failing
paths alone (run ``top-route-8``).
