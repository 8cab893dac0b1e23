slice-route-4: the slice on one supply grid, signed off but for drop and gate simulation
========================================================================================

The macro block now lies under one soft placement blockage, with its rows,
rails and taps kept (see run ``slice-route-3``). The slice was built with
``make slice-final slice-views`` in a build folder of its own while run
``slice-route-3`` was being signed off, and the same command then gave a
byte-identical final DEF in ``build/``. The sign-off command ran on it whole,
with ``-D slice_build=`` pointing at that folder and ``--record`` (report
folder ``so_slice_full2``).

The tree reached the registers 229.5 to 250.3 ps after the root, with
20.8 ps of skew and at most 60.7 ps of slew at a register, and hold repair
inserted 1,549 buffers. Global routing found 8% of the die asking for more
than detailed routing can fill, up to 132% near (91.2, 8.0) um, with 1,040
tracks over 115% and no gcell edge short of free tracks.

.. code-block:: text

   detailed route: 0 violations left
   slow wns 92.5 ps     slow hold 31.9 ps
   fast wns 414.4 ps    fast hold 12.4 ps
   typical wns 349.2 ps typical hold 22.2 ps

Sign-off report, key lines:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 17 s
   PASS  lvs          7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  routing      6 of 6 items passed, 296 s
   PASS  clocks       10 of 10 items passed, 425 s
   PASS  power        3 of 3 items passed, 542 s
   FAIL  gatesim      0 of 18 items passed, 584 s
           fail final/test=config: fails from seed3, ones: %Error: eot_tracker.sv:439: Assertion failed
             in eot_tb.dut.u_spine.u_tracker.no_result_for_free_entry: 'assert' failed.
   PASS  drc          3 of 3 items passed, 631 s
   FAIL  ir           0 of 2 items passed, 637 s
           fail drop/VDD: 1.5774 % (at most 1), 11 mV at compare_result[5]$_DFF_P_ (74.331, 78.03)
           fail drop/VSS: 1.009 % (at most 1), 7.06 mV at clkbuf_g_data_2_u_data_sram_u_macro (31.212, 49.68)
   PASS  mutants      2 of 2 items passed, 651 s
   SIGNOFF FAIL eot_slice (not signed off): 25 passed; failed: gatesim, ir

======================  ==========  ==========  ==========
Figure                  SS          TT          FF
======================  ==========  ==========  ==========
Setup slack, func       107.5 ps    376.0 ps    433.9 ps
Hold slack, func        33.0 ps     22.9 ps     11.1 ps
Hold slack, shift       33.0 ps                 11.1 ps
======================  ==========  ==========  ==========

Clock skew is 31.1 ps, clock latency 318 ps, port skew 18.3 ps and the
largest clock slew 44.7 ps at the typical corner. Power is 29.82 mW, 26.08 mW
of it in the SRAMs (their own models plus the specification's 2 mW and
3.5 mW), and leakage 0.65 mW. Router violations and DRC markers are 0, beside
10,119 markers of rules that stock blocks break too. ASAP7 has no antenna
rules. Cell area is 2,099.5 um2 in a die of 10,398 um2.

Cause
-----

Drop: the feed points are the top's via stacks under its M8 straps, on the
slice's M5 straps, which stood every 10.8 um for each net. The worst VDD cell
sits at the west edge of the cell rows. The VDD strap west of it, at
x = 72.588 um, runs over the key SRAM's halo, where no row and so no rail
lies, and the next at 83.436 um feeds it through 9 um of M1 and M2 rails. The
worst VSS point is a clock buffer in the data channel, 7.4 um along the rails
from the channel's one VSS strap that reaches rows.

Gate-level simulation: as in run ``slice-route-3``.

Fix
---

The M5 straps now stand every 5.4 um for each net (``SLICE_STRAP_PITCH``),
so every cell is within about 2.7 um of a strap of each net, and twice as many
via stacks of the top land on them (run ``slice-route-5``).
