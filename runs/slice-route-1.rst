slice-route-1: first clock tree and global route of the slice
=============================================================

The slice was taken past placement for the first time, with
``make slice-route``, on the floorplan of run ``slice-place-3`` (die
88.776 x 99.360 um). The clock tree was built with the SRAM clock pins held
off it and then joined to the nearest leaf of the register tree, and setup
and hold were repaired at the slow and fast corners in one session. Global
routing then failed on congestion and the run was ended there.

The tree reached the registers 314.3 to 378.1 ps after the root, with
63.7 ps of skew and at most 98.3 ps of slew at a register. Hold repair
inserted 1,029 buffers, and timing held at both corners:

.. code-block:: text

   clock tree repaired: slow wns 39.5 ps, tns 0.0 ps, hold 22.3 ps, hold tns 0.0 ps
   clock tree repaired: fast wns 339.4 ps, tns 0.0 ps, hold 15.1 ps, hold tns 0.0 ps

Global routing found 55% of the die asking for more than detailed routing
can fill, up to 2,597% near (68.4, 8.0) um. It counted 3,033 nets that had to
leave the area from (0.0, 0.0) to (70.7, 99.4) um, with only 677 tracks
across its edge at these settings, and it stopped with the congestion
unresolved.

Cause
-----

The SRAMs cover M1 to M4, and M5 runs upright, so no wire crosses a macro
column from west to east. Everything west of the key SRAM's east halo
reaches the port side only through the passages of 4.6 um above and below the
columns. The placer had filled the data channel and those passages with
logic, about 8,800 of the 13,000 cells (1,207 um2), the valid table among
them, because the strip east of the key SRAM held only the port registers
and the response buffer. A count on the database found 3,083 nets with pins
on both sides of x = 71.3 um, against 677 tracks through the passages.

Fix
---

The macros, their halos, the data channel and the passages now form one
macro block at the west end of the core, under a placement blockage, and the
core is sized so that the standard cells fill the rest at the starting
utilization of 54%. That is the same rule as before with the block in place
of the macros and halos, and it gives a core of 102.492 um in place of
86.616 um. The block then carries only the SRAMs' own nets (run
``slice-route-2``).

==========================  ==================  ==================
Figure                      slice-route-1       slice-route-2
==========================  ==================  ==================
Core width                  86.616 um           102.492 um
Nets across the key column  3,083               SRAM nets only
Global route overflow       55% of the die      7% of the die
                            over capacity,      over 115%, 0 gcell
                            peak 2,597%         edges short
==========================  ==================  ==================

Not run: detailed routing and everything after it.
