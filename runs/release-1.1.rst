release-1.1: sign-off and release runs of commit 5ffa66b
========================================================

Release 1.1 is the functional ECO of run ``eco-1`` on the top of release
1.0, with the slices of 1.0 unchanged. This record holds the runs made on a
clean checkout of commit ``5ffa66b``, with ``build/`` an empty folder: ``make
signoff`` (release 1.0 and the ECO), then ``signoff run --release`` on the
slice and on the ECO configuration, then the hand-offs of both releases.
The commit is the first with both fixes of the checks that run ``eco-1``
left open: the flat timing script reads the parasitics before the
constraints (commit ``35bcd2e``), and the top's floorplan and scan check
serves the final layout (commit ``5ffa66b``). Eight threads served the
slice's stages and four the top's and the ECO's, as set in the Makefile.

make signoff
------------

``make signoff`` rebuilt both levels of 1.0 and the ECO from the sources and
ended with every step passed, in 2 hours 27 minutes (8,797 s in its steps):

.. code-block:: text

   PASS slice-build (54 s)
   PASS slice-signoff (332 s)
   PASS slice-vt (2 s)
   PASS slice-scan (3 s)
   PASS fourstate (1 s)
   PASS top-build (208 s)
   PASS top-signoff (2894 s)
   PASS top-vt (7 s)
   PASS top-flat-check (3 s)
   PASS top-final-check (38 s)
   PASS top-scan (9 s)
   PASS top-flat-ir (133 s)
   PASS own-faults (439 s)
   PASS eco-build (1352 s)
   PASS eco-wrap (0 s)
   PASS eco-wrap-fault (0 s)
   PASS eco-signoff (3148 s)
   PASS eco-checks (174 s)
   18 passed, 0 failed

The final DEFs of the slice, of the 1.0 top and of the ECO top are
byte-identical to those of the working build on which run ``eco-1`` was
made, and the figures that the three sign-off runs wrote with ``--record``
left ``runs/signoff.csv`` unchanged. The verdicts:

.. code-block:: text

   SIGNOFF PASS eot_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN eot_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN eot_top_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clean checkout's folder and
reads not applicable there; ``signoff lock`` in the working tree gave LOCK
PASS (0 of 2 locked files missing or changed). The drop analysis of both tops
read the listed fault of the command again, with version 1.6d: 7.2194% VDD at
``u_slice_e1`` and 8.4979% VSS at ``u_slice_w1``, as before, so the rows
``eot_top:ir`` and ``eot_top_eco:ir`` in ``signoff/pending`` stand.

The ECO configuration's own items, as in run ``eco-1``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, clock_tree: 0 changes)
   PASS  goals        7 of 7 items passed
         cells_added 844 (at most 900), cells_moved 36 (at most 80), nets_rerouted 1987 (at most 2200)
   frozen figures: cells_added 844, cells_removed 253, cells_resized 30, cells_moved 36, nets_rerouted 1987
   setup_slack_ns=0.023871 hold_slack_ns=0.004798

Flat timing
-----------

Flat timing of both levels, with the flat script of commit ``35bcd2e``. The
port delays count from the register at the extracted mean clock arrival of
the whole design (``u_slice_e1/u_valid_table.valid[912]`` at the slow corner
of 1.0, 536.0 ps; ``u_slice_e1/u_response_buffer.g_entry[6].word[0]`` in
the ECO top, 538.0 ps). No slice port of either top misses its budgets, 972
ports a mode and corner:

========  ======  ===============  ==============  ===============  ==============
Mode      Corner  Setup 1.0 (ps)   Hold 1.0 (ps)   Setup 1.1 (ps)   Hold 1.1 (ps)
========  ======  ===============  ==============  ===============  ==============
func      slow    13.7             11.7            13.0             11.7
func      fast    199.3            2.6             199.9            4.1
shift     slow    4,306.8          11.7            4,294.0          11.7
shift     fast    5,063.0          2.6             5,062.4          4.1
========  ======  ===============  ==============  ===============  ==============

The worst budget margins of 1.0 are 29.9 ps of setup at
``u_slice_w1/scan_in[0]`` and 23.3 ps of hold at
``u_slice_e0/cmd_result[23]``; of 1.1, 26.6 ps of setup at
``u_slice_w1/scan_in[0]`` and 25.1 ps of hold at ``u_slice_w0/scan_en``.
The fast hold of 2.6 ps (1.0) is on the north output ``n_rsp_data[37]``,
whose hold requirement counts in flat timing from the mean arrival of the
whole design, slices included (294.8 ps at the fast corner), where the top's
own timing counts from the spine's (275.4 ps).

With the earlier script the same 1.0 layout read 25.3 ps of functional
setup at the slow corner and 11.9 ps of hold at the fast one (record
``runs/release-1.0.rst``), and the ECO top -4.1 ps of setup (run
``eco-1``): the reference register was chosen on clock nets without
parasitics (see record ``runs/eco-1.rst``, section Later findings).

Own checks of the ECO top
-------------------------

``make eco-checks``:

- SLVT share: PASS, every share at most 32%.
- Flat timing against the budgets: PASS, as above.
- Scan shift: PASS, 4 of 4 chains of 5,769 flops, 6,169 bits each.
- Flat drop: PASS, 2.94% VDD and 1.88% VSS against 3%.
- The top's floorplan and scan check on the final ECO layout and its traced
  chains: 16 passed, 0 failed (placed utilization 71.7% of the spine
  without fill, 4 chains of 2,457 spine flops, 9,828 of 9,828 flops on a
  chain, every chain joined through the four slices and the spine, 482 of
  482 outer slice signals with both repeaters).

On 1.0, ``make top-final-check`` passed the same 16 items (placed
utilization 70.9%, 2,441 spine flops a chain).

Release runs
------------

The slice and the ECO configuration were then run with ``--release``,
which admits no open item, on the same build (``make slice-release
eco-release``), one after the other:

.. code-block:: text

   signoff run signoff/eot_slice.toml --release -j 8 -D slice_build=build/eot_slice \
     --out build/signoff_release/eot_slice
   signoff run signoff/eot_top_eco.toml --release -j 4 -D slice_views=build/eot_slice/views \
     -D slice_report=build/signoff/eot_slice/report.json --out build/signoff_release/eot_top_eco

=================  ======================================================  ==========
Configuration      Verdict line                                            Time
=================  ======================================================  ==========
``eot_slice``      ``SIGNOFF PASS eot_slice: 28 passed; not applicable:    about 6 min
                   lock, frozen, antenna, rebuilt, levels, faults``
``eot_top_eco``    ``SIGNOFF FAIL eot_top_eco (not signed off): 29         about 50 min
                   passed; failed: ir; not applicable: lock, antenna,
                   rebuilt, faults``
=================  ======================================================  ==========

In both release runs the record check compared the 18 figures with
``runs/signoff.csv`` and passed, and the ECO's frozen check (6 of 6) and
goals (7 of 7) passed again. The ECO top fails its release bar on the drop
analysis alone, the item that ``signoff/pending`` lists as a fault of the
command under ``eot_top_eco:ir``, with the same figures as in ``make
signoff``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1134 s
           fail drop/VDD: 7.2194 % (at most 2), 50.5 mV at u_slice_e1 (436.878, 54) [open: tool: ...]
           fail drop/VSS: 8.4979 % (at most 2), 59.5 mV at u_slice_w1 (41.724, 54) [open: tool: ...]

Release 1.1 therefore signs off the slice and releases the ECO top from its
routed database without sign-off, as 1.0 was released, with the flat drop
check (2.94% VDD and 1.88% VSS against 3%) standing in for the listed
analysis.

Hand-off
--------

The first hand-offs on this build, at commit ``5ffa66b``, named the 1.0
top's folder as the source of the 1.1 top's files and its slice run as
unnamed. Commit ``8e8c64d`` fixed the manifest. After a pull to commit
``a2364f0`` (documents and that fix alone), both hand-offs were written again
on the same build:

.. code-block:: text

   make handoff handoff-check handoff-faults HANDOFF_TOP_RUN=top-route-9 HANDOFF_SLICE_RUN=slice-route-12
   make eco-handoff eco-handoff-faults ECO_HANDOFF_RUN=eco-1 ECO_HANDOFF_SLICE_RUN=slice-route-12

Both manifests name commit ``a2364f0`` with a clean tree; the 1.1 one names
``build/eco/top/11_final.odb`` for the top. Both read-backs passed, and so
did every fault case (6 of 6 for 1.0, and the two broken abstracts of the
compare for 1.1). The 1.1 read-back:

.. code-block:: text

   readback: eot_top outline 482.922 x 108.000 um in both
   readback: eot_top 629 signal pins and 2 supplies in both, 637 GDS labels on their pins
   readback: slow setup: 627 ports, largest difference -4.6 ps at n_req_data[103]
   readback: slow hold: 627 ports, largest difference +10.4 ps at n_req_data[103]
   readback: fast setup: 627 ports, largest difference -3.9 ps at n_req_data[103]
   readback: fast hold: 627 ports, largest difference +6.0 ps at n_req_data[103]
   readback: PASS, every slack within 15 ps
   PASS abstract compare: 631 pins with 923 shapes and the outline of build/handoff/eot_top/eot_top.lef,
     against build/eco/handoff/eot_top/eot_top.lef

The flat timing reports in both hand-offs are those of the table above.

Known weaknesses
----------------

- The flow's own timing sessions of the top (the 1.0 ECO stage, the final
  reports, the 1.1 repair and report stages and the hand-off's constraints
  and timing views) read the constraints before the parasitics, as the flat
  script did, so their port delays' reference register is chosen on clock
  nets without parasitics. At the top, where the slices' registers do not
  count, that register (``u_spine.u_response.u_port.skid_data[57]``, also
  the hand-off constraints' reference) lies within 1.3 ps of the extracted
  mean at both corners in both releases, against 15.3 ps in the flat
  session. The layout scripts of 1.0 stay as they are so that 1.0 rebuilds
  with the same final DEFs; the sign-off runs above choose their own.
- The flat fast hold of 2.6 ps (1.0) and 4.1 ps (1.1) on the north
  response outputs is thin, though met.
- The ECO's netlist compare (``flow/eco/patch.py``) proves one net at a
  time and takes about 20 of the ECO build's 23 minutes.

Not run
-------

No sign-off at the typical corner, no crosstalk, dynamic drop or
electromigration analysis, and no DRC or LVS other than the sign-off
command's were run for the release.
