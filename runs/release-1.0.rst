release-1.0: sign-off and release runs of commit a2583a8
========================================================

Release 1.0 is commit ``a2583a8``, which marks the README and the interface
specification as version 1.0. Its layouts are those of runs
``slice-route-12`` and ``top-route-9``. This record holds the runs made on a
clean checkout of that commit, with ``build/`` an empty folder: ``make
signoff``, then ``signoff run --release`` on each level, then the hand-off.

make signoff
------------

``make signoff`` rebuilt both levels from the sources and ended with every
step passed, in 56 minutes:

.. code-block:: text

   PASS slice-build (49 s)
   PASS slice-signoff (294 s)
   PASS slice-vt (2 s)
   PASS slice-scan (3 s)
   PASS fourstate (1 s)
   PASS top-build (182 s)
   PASS top-signoff (2334 s)
   PASS top-vt (6 s)
   PASS top-flat-check (4 s)
   PASS top-scan (19 s)
   PASS top-flat-ir (115 s)
   PASS own-faults (401 s)
   12 passed, 0 failed

The final DEF of each level is byte-identical to that of the clean runs at
commits ``9454973`` and ``3515fe2``, and the figures that the sign-off runs
wrote with ``--record`` left ``runs/signoff.csv`` unchanged. The GDS files
differ from those runs' only in their time stamps. The verdicts were the
same as before:

.. code-block:: text

   SIGNOFF PASS eot_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 624 s
           fail drop/VDD: 7.2194 % (at most 2), 50.5 mV at u_slice_e1 (436.878, 54) [open: tool: ...]
           fail drop/VSS: 8.4979 % (at most 2), 59.5 mV at u_slice_w1 (41.724, 54) [open: tool: ...]
   SIGNOFF OPEN eot_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS VDD: worst static drop 2.94% of 0.7 V against the whole design's 3% (shares: top 2%, slice 1%)
   PASS VSS: worst static drop 1.88% of 0.7 V against the whole design's 3% (shares: top 2%, slice 1%)

The drop analysis of the top was also run alone (``--only ir``) on the
layouts of commit ``3515fe2`` before this run, to try the listed fault again
with the installed command (version 1.6d). It read the same 7.2194% and
8.4979%, so the row in ``signoff/pending`` stands.

Release runs
------------

Each level was then run with ``--release``, which admits no open item, on
the same build:

.. code-block:: text

   signoff run signoff/eot_slice.toml --release -j 8 -D slice_build=build/eot_slice \
     --out build/signoff_release/eot_slice
   signoff run signoff/eot_top.toml --release -j 4 -D slice_views=build/eot_slice/views \
     -D slice_report=build/signoff/eot_slice/report.json -D top_build=build/eot_top \
     --out build/signoff_release/eot_top

=============  ======================================================  =======
Level          Verdict line                                            Time
=============  ======================================================  =======
``eot_slice``  ``SIGNOFF PASS eot_slice: 29 passed; not applicable:    281 s
               frozen, antenna, rebuilt, levels, faults``
``eot_top``    ``SIGNOFF FAIL eot_top (not signed off): 29 passed;     2,289 s
               failed: ir; not applicable: frozen, antenna, rebuilt,
               faults``
=============  ======================================================  =======

In both release runs the record check compared the 18 figures with
``runs/signoff.csv`` and passed. The top fails its release bar on the drop
analysis alone, the item that ``signoff/pending`` lists as a fault of the
command, with the same figures as in ``make signoff``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 773 s
           fail drop/VDD: 7.2194 % (at most 2), 50.5 mV at u_slice_e1 (436.878, 54) [open: tool: ...]
           fail drop/VSS: 8.4979 % (at most 2), 59.5 mV at u_slice_w1 (41.724, 54) [open: tool: ...]

Release 1.0 therefore signs off the slice and releases the top from its best
routed database without sign-off, with the flat drop check (2.94% VDD and
1.88% VSS against 3%) standing in for the listed analysis.

Hand-off
--------

``make handoff HANDOFF_TOP_RUN=top-route-9 HANDOFF_SLICE_RUN=slice-route-12``,
``make handoff-check`` and ``make handoff-faults`` then ran on the same build
in 45 seconds. The manifest names commit ``a2583a8`` with a clean tree. The
read-back passed, with every port slack of the top's models within 15 ps of
the full top's:

.. code-block:: text

   readback: eot_top outline 482.922 x 108.000 um in both
   readback: eot_top 629 signal pins and 2 supplies in both, 637 GDS labels on their pins
   readback: eot_slice outline 88.938 x 99.360 um in both
   readback: eot_slice 244 signal pins and 2 supplies in both, 246 GDS labels on their pins
   readback: slow setup: 627 ports, largest difference -4.7 ps at n_req_data[103]
   readback: slow hold: 627 ports, largest difference +10.4 ps at n_req_data[103]
   readback: fast setup: 627 ports, largest difference -3.9 ps at n_req_data[103]
   readback: fast hold: 627 ports, largest difference +6.0 ps at n_req_data[103]
   readback: PASS, every slack within 15 ps
   6 passed, 0 failed

Scan order
----------

The check of each flop's place in the chain reports came after the release
commit (commit ``d92a558``). It was run on the release build's final
netlists and chain reports with ``tools/run_scan_shift.sh`` and
``tests/flow/test_scan_shift.py`` at that commit: all four chains of both
levels passed, with 3,312 flops read in the slice and 23,012 in the top, and
the fault test passed 13 of 13 cases, the two swapped-flop reports among
them.

Not run
-------

No sign-off at the typical corner, no crosstalk, dynamic drop or
electromigration analysis, and no DRC or LVS other than the sign-off
command's were run for the release.
