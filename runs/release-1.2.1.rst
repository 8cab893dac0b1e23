release-1.2.1: sign-off and release runs of commit 6a6b6a2
==========================================================

Release 1.2.1 adds the counter freeze bit of ``control`` as a metal-only ECO
in the spare cells of release 1.2's routed top (record ``eco-2``). This
record holds the runs made on a clean checkout of commit ``6a6b6a2`` beside
the locked limits, so that the lock item runs, with ``build/`` an empty
folder: ``make signoff``, which builds release 1.2 and the ECO and signs off
the slice, the 1.2 top and the ECO top; the hand-off of release 1.2.1 with
its read-back; and ``signoff run --release`` on the slice and on
``eot_top_eco``. Eight threads served the slice's stages and four the top's
and the ECO's, as set in the Makefile.

make signoff
------------

``make signoff`` ended with every step passed, in 169 minutes (10,142 s in
its steps):

.. code-block:: text

   PASS slice-build (130 s)
   PASS slice-check (3 s)
   PASS slice-final-check (11 s)
   PASS slice-signoff (588 s)
   PASS slice-vt (3 s)
   PASS slice-scan (4 s)
   PASS fourstate (0 s)
   PASS slice-power-table (3 s)
   PASS top-build (245 s)
   PASS top-signoff (3677 s)
   PASS top-vt (9 s)
   PASS top-flat-check (5 s)
   PASS top-final-check (89 s)
   PASS top-pin-compare (6 s)
   PASS top-bumps-check (3 s)
   PASS top-scan (12 s)
   PASS top-flat-ir (159 s)
   PASS top-power-table (6 s)
   PASS own-faults (607 s)
   PASS eco-build (275 s)
   PASS eco-signoff (3759 s)
   PASS eco-checks (385 s)
   PASS eco-check-faults (163 s)
   PASS eco-wrap (0 s)
   PASS eco-freeze (0 s)
   PASS eco-freeze-fault (0 s)
   PASS config-wrap (0 s)
   PASS config-wrap-fault (0 s)
   28 passed, 0 failed

The final DEFs of the slice and of the 1.2 top are byte-identical to those of
release 1.2 (runs ``slice-route-14`` and ``top-route-10``), and the ECO's
final DEF to that of the working build on which record ``eco-2`` ends. The
figures that ``--record`` wrote for the slice and the 1.2 top equal those of
record ``release-1.2``; the ECO top's are new rows of ``runs/signoff.csv``.
The verdicts:

.. code-block:: text

   SIGNOFF PASS eot_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN eot_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN eot_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Both tops are open on the drop analysis alone, the fault of the command that
``signoff/pending`` lists in rows ``eot_top:ir`` and ``eot_top_eco:ir``. It
read the same figures on both, with version 1.6d of the command, since the
ECO changes no cell or supply wire:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.5447 % (at most 2), 38.8 mV at u_slice_w1 (45.996, 54)
         fail drop/VSS: 5.829 % (at most 2), 40.8 mV at u_slice_w0 (139.412, 54)

The flat drop check stands in for it on both tops, with the same result
(``top-flat-ir`` on the 1.2 top, and on the ECO top within ``eco-checks``):

.. code-block:: text

   PASS VDD: worst static drop 1.42% of 0.7 V against the whole design's 3% (shares: top 2%, slice 1%)
   PASS VSS: worst static drop 1.49% of 0.7 V against the whole design's 3% (shares: top 2%, slice 1%)

The ECO top
-----------

The ECO configuration includes the top's locked limits unchanged, so its
lock item compares them (2 of 2 items). Its ``frozen`` item compares the
ECO's final layout with release 1.2's final database, and its goals hold
the ECO to connections alone:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
         note: clock_tree: frozen.except allows 1 changes
   PASS  goals        10 of 10 items passed

====================  ============  ======================================
Frozen item or goal   Figure        Limit
====================  ============  ======================================
base_layers           0 changes     kept
ports, pins,          0 changes     kept
pin_order, outline
clock_tree            0 changes     kept, except the freeze flop
                                    ``spare_c26_s0_SDFHx1_0``
M8, M9, V7, V8        0 changes     kept
cells_added           0             at most 0
cells_removed         0             at most 0
cells_moved           0             at most 0
cells_resized         0             at most 0
nets_rerouted         34            at most 34
====================  ============  ======================================

``equiv`` compared the ECO netlist with the patched RTL's synthesis (its
new register under the spare flop's name, listed under ``[[retimed]]``) and
passed 6 of 6 items; ``rtl`` passed 6 of 6, and the bench, coverage (99.0%
of lines, 98.2% of branches) and mutants (30 of 30) ran on the patched
copy. The other figures against release 1.2's top of the same build:

=================================  ===============  ===============
Sign-off figure                    Top 1.2          ECO top 1.2.1
=================================  ===============  ===============
Functional setup, slow             34.6 ps          34.6 ps
Functional hold, slow              19.0 ps          19.3 ps
Functional setup, fast             222.5 ps         221.5 ps
Functional hold, fast              12.9 ps          12.5 ps
Shift setup, slow                  3,825.6 ps       3,825.6 ps
Clock skew                         29.1 ps          29.0 ps
Top's own power (goal 13.1 mW)     12.511 mW        12.514 mW
Wire length                        444,967 um       445,321 um
Vias                               572,051          572,561
Placed cells                       51,839           51,839
=================================  ===============  ===============

The worst setup path of the ECO top is the ``full_waits`` clock enable
through its spare AO21 (``u_spine.u_completion.state[2]`` to
``u_spine.u_config.u_full_waits_gate.u_icg/ENA``), as in the flow's report
of record ``eco-2``. The worst hold at the typical corner is the scan hop
from ``key_word[23]`` into the freeze flop (23.2 ps).

``make eco-checks`` on the same build:

.. code-block:: text

   PASS 20893 endpoints of build/eco/top/11_final.v equal build/eco/top/synth_named.v: 15120 by structure, 5773 by proof
   vt share: PASS, every SLVT share is at most 32%
   flat check: PASS, every slice port of 4 instances meets its budgets and every flat slack is positive in func and shift at slow and fast
   PASS chain 0: scan_in[0] -> scan_out[0], 6171 bits through 5769 flops, not inverted
   PASS chain 1: scan_in[1] -> scan_out[1], 6171 bits through 5769 flops, not inverted
   PASS chain 2: scan_in[2] -> scan_out[2], 6170 bits through 5770 flops, not inverted
   PASS chain 3: scan_in[3] -> scan_out[3], 6171 bits through 5769 flops, not inverted
   22 passed, 0 failed

The floorplan and scan check of the top passed its 22 checks on the ECO
layout, and the pin compare with release 1.0 passed. Flat timing of the ECO
top with the 1.2 slices:

=====  ======  ========  ========  =============  =============
Mode   Corner  WNS (ps)  TNS (ps)  Hold WNS (ps)  Budget misses
=====  ======  ========  ========  =============  =============
func   slow    10.8      0.0       34.2           0
func   fast    196.1     0.0       3.5            0
shift  slow    3,766.8   0.0       34.2           0
shift  fast    4,878.1   0.0       3.5            0
=====  ======  ========  ========  =============  =============

The worst slice-port margins are 21.2 ps of setup (``u_slice_e1``, slow)
and 2.1 ps of hold (``u_slice_e0``, fast). ``make eco-check-faults`` passed
5 of 5: on a copy of the ECO top with the freeze flop taken off its chain,
the chain trace, the chain wiring check and the report of flops on chains
each fail and name the flop.

Release bars
------------

``make slice-release`` ran ``signoff run --release`` on the slice of this
build (7 min 27 s), with the figures just recorded to compare:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS eot_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make eco-release`` then ran ``signoff run --release`` on the ECO top of the
same build (66 min 17 s). Its record of 19 figures was compared and passed
(19 of 19 items). It fails on the drop analysis alone, the listed fault of
the command, which the release bars do not admit:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.5447 % (at most 2), 38.8 mV at u_slice_w1 (45.996, 54)
         fail drop/VSS: 5.829 % (at most 2), 40.8 mV at u_slice_w0 (139.412, 54)
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL eot_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Release 1.2.1 is therefore released unsigned, as releases 1.0 to 1.2 were.

Hand-off
--------

``make eco-handoff ECO_HANDOFF_RUN=eco-2 ECO_HANDOFF_SLICE_RUN=slice-route-14``
ran on the same checkout while the ECO top's sign-off ran (66 s). The
read-back passed with every port slack of the top's models within 15 ps of
the full top's (largest +11.2 ps, hold of ``n_req_data[84]`` at the slow
corner). The abstract matches release 1.0's pin table:

.. code-block:: text

   PASS outline: 0 0 482.922 108 um against 0 0 482.922 108
   PASS pin compare: 631 pins (326 north, 303 south, 0 west, 0 east) with 923 shapes of flow/handoff/eot_top_pins_1.0.tsv, against build/eco/handoff/eot_top/eot_top.lef

``spares/eot_spares.csv`` lists 1,644 spare cells, 348 of the slice and
1,296 of the top, and marks the ten that the ECO used, each with its
function: the AO21 and AO32 cells of clusters 19, 21 and 26, the spare
scan flop ``spare_c26_s0_SDFHx1_0`` that stores the bit, and the inverter
``spare_c26_s1_INVx1_1`` behind it. The slice's spares are all unused.

CI
--

``.ci/run`` on a clean clone of commit ``6a6b6a2`` with an empty HOME passed
30 of 30 steps in 13 min 17 s, while ``make signoff`` ran beside it. Among
them are the ECO's function run and early check on the patched synthesis,
the register block's freeze test and its fault case, the used-spare fault
tests and the ECO netlist check's fault test.

Weaknesses and what was not run
-------------------------------

- The drop analysis of both tops stays open as a fault of the command; the
  top is released unsigned, as in releases 1.0 to 1.2.
- Thin margins remain: the flat fast hold of 3.5 ps, the hold margin of
  2.1 ps against the budget of a ``u_slice_e0`` input, and the ECO's
  worst setup of 10.8 ps in the flow's report (34.6 ps in sign-off).
- The slice's timing views were written in one session for each corner, as
  ``flow/slice/views.tcl`` does; on this build the first clock-to-output
  arcs of the three views read 406.9 to 681.1 ps slow, 287.5 to 470.9 ps
  typical and 216.9 to 348.1 ps fast, so the fast view does not carry the
  slow delays.
- The commits after ``6a6b6a2`` that land this record change documents and
  run records only: ``runs/signoff.csv`` takes the ECO top's figures that this build's
  ``make signoff`` recorded, which ``make eco-release`` compared.
