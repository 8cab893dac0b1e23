release-1.2: sign-off and release runs of commit 3c5bbf6
========================================================

Release 1.2 is a new layout of release 1.1's function, with the RTL gated
for power, spare cells at both levels, the bump rows moved toward the die's
centre, and the top's clock tree rebuilt around a trunk to the slices. This
record holds the runs made on a clean checkout of commit ``3c5bbf6`` beside
the locked limits, so that the lock item runs, with ``build/`` an empty
folder: ``make signoff``, the hand-off with its read-back, and ``signoff run
--release`` on both levels. Eight threads served the slice's stages and four
the top's, as set in the Makefile. The slice of this build is run
``slice-route-14`` and the top run ``top-route-10``.

make signoff
------------

``make signoff`` built both levels from the sources and ended with every
step passed, in 81 minutes (4,887 s in its steps):

.. code-block:: text

   PASS slice-build (87 s)
   PASS slice-check (4 s)
   PASS slice-signoff (476 s)
   PASS slice-vt (3 s)
   PASS slice-scan (3 s)
   PASS fourstate (1 s)
   PASS slice-power-table (2 s)
   PASS top-build (261 s)
   PASS top-signoff (3329 s)
   PASS top-vt (8 s)
   PASS top-flat-check (4 s)
   PASS top-final-check (17 s)
   PASS top-pin-compare (5 s)
   PASS top-scan (9 s)
   PASS top-flat-ir (155 s)
   PASS top-power-table (6 s)
   PASS own-faults (517 s)
   PASS config-wrap (0 s)
   PASS config-wrap-fault (0 s)
   19 passed, 0 failed

The final DEFs of the slice and of the top are byte-identical to those of
the working build on which records ``slice-route-13`` and ``top-route-10``
end. The verdicts:

.. code-block:: text

   SIGNOFF PASS eot_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN eot_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The lock item passed at both levels (3 of 3 items), against the locked
limits of both levels and the locked testbench. The top's ``levels`` item passed on the
slice's run, and its ``goals`` item passed all five goals, the top's own
power among them (12.511 mW against at most 13.1 mW). The drop analysis of
the top read the listed fault of the command again, with version 1.6d, now
at the lower slice power:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.5447 % (at most 2), 38.8 mV at u_slice_w1 (45.996, 54)
         fail drop/VSS: 5.829 % (at most 2), 40.8 mV at u_slice_w0 (139.412, 54)

The row ``eot_top:ir`` in ``signoff/pending`` gives these figures. The flat
drop check stands in for it:

.. code-block:: text

   PASS VDD: worst static drop 1.42% of 0.7 V against the whole design's 3%
   PASS VSS: worst static drop 1.49% of 0.7 V against the whole design's 3%

Release bars
------------

``make slice-release`` ran ``signoff run --release`` on the slice of this
build (394 s), with the figures just recorded to compare:

.. code-block:: text

   SIGNOFF PASS eot_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record of 18 figures was compared and passed (18 of 18 items).
``make top-release`` then ran ``signoff run --release`` on the top of the
same build (3,249 s). It fails on the drop analysis alone, the listed fault
of the command, which the release bars do not admit:

.. code-block:: text

   SIGNOFF FAIL eot_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff handoff-check handoff-faults`` ran on the same checkout while
the top's sign-off ran, with the runs named ``slice-route-14`` and
``top-route-10``. The read-back passed with every port slack of the top's
models within 15 ps of the full top's (largest +10.4 ps, hold of
``n_req_data[84]`` at the slow corner). The top's abstract matches release
1.0's pin table (631 pins, 923 shapes), and the fault test passed 18 of 18.
``spares/eot_spares.csv`` lists 1,644 spare cells: 348 of the slice in 18
clusters and 1,296 of the top in 62.

CI
--

``.ci/run`` on a clean clone of commit ``a0daeaa`` with an empty HOME passed
21 of 21 steps in about 13 minutes, among them the spare-flop and spare-list
fault tests, the pin compare of the placed top and the bump-site check.

Before and after
----------------

Release 1.1 is runs ``slice-route-12`` and ``eco-1`` (record
``power-1.1``), release 1.2 this build. Power is the sign-off's on the
workload run, split by ``make slice-power-table top-power-table``.

==========================================  ===========  ===========
Slice power (mW)                            Release 1.1  Release 1.2
==========================================  ===========  ===========
SRAMs, Liberty                              14.548       8.804
SRAMs, the specification's fixed figures    11.500       11.500
Registers, clock tree and clock gates       2.769        2.701
Setup repair, slew and port buffers         0.596        0.597
Hold buffers                                0.259        0.188
Other logic                                 0.502        0.504
Total (goal at most 28.66)                  30.174       24.294
==========================================  ===========  ===========

==========================================  ===========  ===========
Top's own power (mW)                        Release 1.1  Release 1.2
==========================================  ===========  ===========
Clock tree buffers and inverters            2.296        1.791
Clock gates and registers                   4.678        3.903
Setup repair buffers                        1.809        2.124
Hold buffers                                0.642        0.449
Ports, channel repeaters, slew repair       0.997        0.950
Other logic                                 3.390        3.295
Total, own cells (goal at most 13.1)        13.812       12.511
==========================================  ===========  ===========

=========================================  ====================  ====================
Hold buffers by cause                      Release 1.1           Release 1.2
=========================================  ====================  ====================
Slice, all                                 1,398                 1,209
Top, into the slices' functional inputs    1,206                 247
Top, from the top's input ports            965                   728
Top, scan paths                            1,155                 1,102
Top, from the slices' outputs              670                   601
Top, other data paths                      247                   762
Top, scan inputs and scan enable           37                    9
Top, all                                   4,280                 3,449
=========================================  ====================  ====================

==========================================  ===========  ===========
Cells                                       Release 1.1  Release 1.2
==========================================  ===========  ===========
Slice, placed cells (spares included)       12,221       12,317
Slice, spare cells                          none         348
Top, placed cells (spares included)         49,332       51,839
Top, spare cells                            none         1,296
Top's clock tree cells                      866          543
==========================================  ===========  ===========

=================================  ===========  ===========  ===========  ===========
Sign-off slack (ps)                Slice 1.1    Slice 1.2    Top 1.1      Top 1.2
=================================  ===========  ===========  ===========  ===========
Functional setup, slow             34.8         36.3         23.9         34.6
Functional hold, slow              13.7         33.3         14.5         19.0
Functional setup, fast             138.8        131.0        218.3        222.5
Functional hold, fast              12.8         12.4         4.8          12.9
Shift setup, slow                  3,454.7      2,945.6      4,330.0      3,825.6
Shift hold, fast                   12.8         12.4         4.8          12.9
=================================  ===========  ===========  ===========  ===========

=================================  ===========  ===========
Flat timing and drop               Release 1.1  Release 1.2
=================================  ===========  ===========
Functional setup, slow             13.0 ps      20.4 ps
Functional hold, fast              4.1 ps       5.1 ps
Shift setup, slow                  4,294.0 ps   3,783.8 ps
Slice port budget misses           0            0
Worst budget margin, setup         26.6 ps      26.4 ps
Worst budget margin, hold          25.1 ps      3.0 ps
Flat drop, VDD                     2.94%        1.42%
Flat drop, VSS                     1.88%        1.49%
=================================  ===========  ===========

Weaknesses and what was not run
-------------------------------

- The worst hold margin against a slice input's budget fell from 25.1 to
  3.0 ps (``u_slice_e0/query_set[6]``, fast). The budget views now count
  from the slices' mean clock arrival, as the budgets are defined, so the
  top no longer pads those inputs for a later clock, and the top's tree is
  balanced at the slow corner, where flat timing puts the slices' registers
  about 11 ps after the spine's mean and about 20 ps after it at the fast
  corner (record ``top-tree-1``).
- With the spare cells in, the top's tree stage reads -92.4 ps before
  repair against -34.9 ps without them (record ``top-route-10``), and the
  setup repair buffers rose from 3,005 to 3,640. The cause was found later
  on this build's databases (record ``top-route-10``, section Tree stage of
  build 6 before repair): the scan-chain reorder, not the spares, and the
  two buffer counts were taken by different methods (4,099 counted as the
  3,005 was).
- The top's setup repair buffers draw more than in release 1.1 (2.124 mW
  against 1.809 mW).
- The slice's floorplan check reads the placed layout only; the top's runs
  on both.
- Pulled to the closing commit of release 1.2, this checkout rebuilt
  nothing: ``make slice-final slice-views top-final top-flat`` found every
  stage of both levels up to date, and ``make top-bumps-check`` passed.
- The runs were made at commit ``3c5bbf6``. The commits after it change
  documents, the pending row's text, and add the bump-site check
  (``make top-bumps-check``) to CI and to ``make signoff``, which was run
  by hand on this build: ``flow/top/bumps.py`` on the placed top of this build writes a file identical
  to the committed ``signoff/eot_top_bumps.toml`` (36 VDD and 34 VSS bumps).
