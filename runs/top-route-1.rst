top-route-1: clock tree and global routing on the placed slice's view
======================================================================

The top's new stages (clock tree, shift-mode hold, global routing) were run
with ``make top-route`` on the only slice view that existed then, the
slow-corner view of the placed slice from run ``slice-place-3``, read at both
corners. The run was stopped in global routing.

That view has no clock tree, so its clock pin carries the clock pins of all
3,312 registers, 749 fF, and states no insertion delay. The top's tree
drove each slice pin from one leaf, and the slices were clocked 510 to 670 ps
after the spine's registers. The tree reached its sinks 533.9 to 1,183.2 ps
after the root, with 649.3 ps of skew and up to 2,942.7 ps of slew at a
register.

.. code-block:: text

   clock tree: u_slice_w1 clock pin 1174.7 ps, its registers 1174.7 ps, +598.0 ps from the spine's mean
   clock tree: u_slice_e1 clock pin 1242.4 ps, its registers 1242.4 ps, +665.7 ps from the spine's mean

Hold repair then strung chains of 40 and more buffers in front of the
slices' inputs, and at global routing the worst setup path, from
``u_spine.insert_result_reg[48]`` to ``u_slice_e1/cmd_result[48]``, ran
through those chains. Setup repair stood at -60.7 ns when the run was
stopped.

=========================  ===============
Figure                     top-route-1
=========================  ===============
Slices after the spine     +512 to +666 ps
Setup WNS, slow, tree      -499.6 ps
Hold WNS, fast, tree       -696.4 ps
Setup WNS, slow, routed    -60,661 ps (first repair step)
=========================  ===============

The top's tree can only be balanced to the slices' registers on a view of
the routed slice, which states its clock pin's load and its insertion delay.
The following runs wait for the routed slice's views. Detailed routing,
fill and the final timing were not run.
