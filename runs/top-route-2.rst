top-route-2: global routing buried in crosstalk buffers
=======================================================

The top was built from synthesis with ``make top-final top-flat`` on the
routed slice's views (slow, typical and fast, written with the slice's GDS
and abstract), which moved the slice to 104.652 by 99.36 um and state an
insertion delay of 262.5 ps at the slow corner and 156.2 ps at the fast
one. From this run on, the top is built against budget views of the slice
(see Top-level floorplan, section Budget views). The run was stopped in
detailed routing.

The tree now met the slices about where the spine's registers are, and
placement, the tree and shift-mode hold repair ended close to closure:

.. code-block:: text

   clock tree repaired: u_slice_w1 clock pin 322.0 ps, its registers 584.6 ps, +52.9 ps from the spine's mean
   clock tree repaired: slow wns -148.7 ps, tns -15374.3 ps, hold 13.3 ps, hold tns 0.0 ps
   scan shift repaired: slow wns 3080.6 ps, tns 0.0 ps, hold 21.3 ps, hold tns 0.0 ps
   global route: slow wns -126.4 ps, tns -24774.2 ps, hold 1.3 ps, hold tns 0.0 ps

Repair at global routing then made setup worse. Its slew and load repair
judged 8,131 nets into or over the slices to need sharper edges, and
inserted 15,042 buffers in 13,890 nets, most of them against crosstalk on
the nets into and over the slices, which no limit asks for. Setup fell to
-2,234 ps before setup repair, which brought it back only to -258.9 ps:

.. code-block:: text

   global route repaired: slow wns -261.6 ps, tns -114864.6 ps, hold 20.5 ps, hold tns 0.0 ps

The crosstalk repair was meant to be off, but the top's stages did not load
the flow's hooks at all: the top's settings lacked the hook file, which the
slice's carry. So the bound on the tree's skew was not applied either. The
top's settings now name the hook file, and a change of any setting reruns
the stages.

========================  =============  ===============
Figure, slow corner       Global route   After its repair
========================  =============  ===============
Setup WNS                 -126.4 ps      -261.6 ps
Setup TNS                 -24,774 ps     -114,865 ps
Hold WNS                  1.3 ps         20.5 ps
Overflow                  0              0
========================  =============  ===============

Global routing had no overflow after four extra passes. Its tightest area
was at the spine's south-west corner, at 119% of what detailed routing can
fill, and 0.5% of the die was above 100%.
