slice-route-12: the slice at the specification's outline
=========================================================

The slice of attempt a3c (run ``slice-route-11``) taken to GDS, with the
scan chains reordered after the clock tree. Built with ``make THREADS=8
slice-final slice-views slice-sources``. The first builds at this outline
failed four sign-off checks, and each was mended at its cause before this
one:

==========================  ===============================  ===============================
Check, first build          Cause                            Fix
==========================  ===============================  ===============================
clocks: 404 register clock  The valid table's region kept    The region is released before
pins over 60 ps (92.0 ps)   the tree's buffers out of the    detailed placement
                            channel
electrical: 31 clock-gate   The tree moved the response      The scan enable's slew is
SE pins at 423 ps           buffer's gates, and no repair    repaired under the shift
                            with ``scan_en`` free followed   constraints
ir: 2.34% VDD at a data     The SRAM clock buffers stood     Each stands between the strap
SRAM's clock buffer         midway between the data SRAMs'   pair nearest its pin
                            pins, an arrangement earlier
ir: 1.82% VDD at a clock    The 11.5 um channel held one     M5 straps every 8.64 um for
leaf in the channel         VDD strap, at its east end       each net (10.848 before)
detailed route: 41 shorts   Cells at the channel's ends,     The valid table's region stays
where the channel meets     where its wires turn into the    between the passages, whose
the passages                passages                         blockage spans the macro block
==========================  ===============================  ===============================

The strap pitch was judged by building both pitches with all other fixes
(four threads, a scratch folder): at 10.848 um the drop was 1.82% VDD and
1.15% VSS, at 8.64 um 0.98% and within the slice's 1%. Global routing had no
gcell edge short at either. The tree of this run reaches the registers at
297.4 to 309.3 ps (slow), with 11.9 ps of skew and at most 59.5 ps of slew at
a register by the tree builder's estimate.

.. code-block:: text

   floorplan: core 86.778 x 97.200 um, die 88.938 x 99.360 um, 8836.9 um2
   floorplan: starting utilization 54.0%
   floorplan: rows at 66.5%, channel 11.49 um for 742.2 um2 (key SRAM's cells 47.4 um2)
   scan reorder: 4 chains, 2042 hops across leaves before and 332 after
   clock tree repaired: slow wns 4.2 ps, tns 0.0 ps, hold 15.4 ps
   global route repaired: slow wns 3.6 ps, tns 0.0 ps, hold 38.4 ps; fast hold 15.4 ps
   detailed route: 0 violations left
   slow wns -1.5 ps, hold 9.1 ps; fast wns 120.5 ps, hold 11.9 ps; typical wns 77.0 ps
   views: slow wns -1.5 ps, hold 24.7 ps
   views: fast wns 121.0 ps, hold 3.6 ps

The flow's final report misses setup by 1.5 ps on the path from the last
flop of chain 0 to ``scan_out[0]``, against the 750 ps output budget: the
reordering ended the chain on a flop whose leaf is clocked 52 ps after the
flow's reference register. The sign-off command, which counts the budgets
from the mean arrival over all registers, meets every path.

``make signoff`` on a clean checkout rebuilt the slice with a
byte-identical final DEF and signed it off whole with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 36 s
   PASS  clocks       10 of 10 items passed, 172 s
   PASS  gatesim      18 of 18 items passed, 266 s
   PASS  drc          3 of 3 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 300 s
   PASS  ir           2 of 2 items passed, 347 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS eot_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================  ================  ================
Figure                  slice-route-10    slice-route-12
======================  ================  ================
Die                     104.652 x 99.360  88.938 x 99.360
                        um, 10,398.2 um2  um, 8,836.9 um2
Utilization (spec.)     35.6%             54.0%
Setup slack, SS         11.6 ps           34.8 ps
Hold slack, FF          12.3 ps           12.8 ps
Drop, VDD / VSS         0.92% / 0.76%     0.60% / 0.98%
Clock slew, TT          45.8 ps           39.8 ps
Clock skew              30.8 ps           16.9 ps
Cell area               2,105.9 um2       2,104.2 um2
Power                   29.8 mW           30.2 mW
======================  ================  ================

The same run's own checks passed the SLVT share and the shift of all four
chains.

Hold buffers: 899 at the tree, 58 in the shift repair and 572 at global
routing; each scan input carries five to nine of them for its 40 ps budget.
