slice-route-5: straps placed against the cell rows
==================================================

The fix planned in run ``slice-route-4``, M5 straps every 5.4 um for each
net, failed at global routing, so it was taken back. Global routing found 9%
of the die asking for more than detailed routing can fill, up to 126% near
(91.2, 96.9) um, with 700 tracks over 115% and 283 gcell edges short of free
tracks, and it stopped with the congestion unresolved.

The straps' via stacks from M2 to M5, one at every rail they cross, close M3
and M4 tracks, and twice as many of them left 283 gcell edges short. The
straps stay every 10.8 um for each net (226 M5 tracks), and the pattern is
now placed so that a VDD strap lands 0.6 um inside the cell rows at the macro
block's edge (x = 73.932 um). The strap over the key SRAM's halo, which fed
no rail, is gone, and the data channel's straps moved with the pattern.

The slice was rebuilt with ``make slice-final slice-views slice-sources``
and checked with ``signoff run signoff/eot_slice.toml -j 6 --only
layout,timing,decks,logic`` (report folder ``so_slice_5``).

.. code-block:: text

   detailed route: 0 violations left
   PASS  grid         7 of 7 items passed, 15 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  routing      6 of 6 items passed, 112 s
   PASS  power        3 of 3 items passed, 273 s
   FAIL  ir           1 of 3 items passed, 340 s
           fail drop/VDD: 1.0633 % (at most 1), 7.44 mV at clkbuf_g_data_0_u_data_sram_u_macro (22.464, 49.41)
   PASS  drc          3 of 3 items passed, 384 s

======================  ===============  ===============
Figure                  slice-route-4    slice-route-5
======================  ===============  ===============
Drop, VDD               1.58%, 11 mV     1.06%, 7.44 mV
Drop, VSS               1.01%, 7.06 mV   0.82%, 5.74 mV
Worst VDD point         compare_result   data SRAM clock
                        [5], cell rows   buffer, channel
Setup slack, SS         107.5 ps         137.1 ps
Hold slack, FF          11.1 ps          12.3 ps
Power                   29.82 mW         29.82 mW
DRC markers             0                0
======================  ===============  ===============

Cause
-----

The worst VDD point is now the clock buffer of ``g_data[0]``, which the flow
places beside the SRAM's pin at the west side of the data channel, 8 um along
the rails from the channel's one VDD strap (x = 30.54 um). A BUFx12f that
switches the SRAM's 25 fF clock pin every cycle draws more than any cell
around it.

Fix
---

Both data SRAM clock buffers of a row now stand midway across the data
channel, within 4 um of a strap of each net (run ``slice-route-6``). The wire
from each buffer to its SRAM pin grows by about 7 um.
