Releases
========

Each release of ``eot_top`` is one commit of this repository. It holds the
RTL at one version of the interface specification, the layouts of one slice
run and one top run, and the hand-off views that ``make handoff`` writes from
them. In releases 1.0 to 1.2 the slice is signed off and the top is released
from its best routed database without sign-off, because the sign-off
command's drop analysis of the top is listed as a fault of the command in
``signoff/pending``. The project's flat drop check stands in for it. The
records in ``runs/`` hold the runs of each release.

Release 1.2.1
-------------

Release 1.2.1 adds bit 5 of ``control``, which freezes the six counters
(interface specification, version 1.2.1). The base layers of release 1.2
are fixed, so the change is a metal-only ECO on release 1.2's routed top in
ten of the top's spare cells, with no cell added, removed, moved or resized
(run ``eco-2``). The slices, their views and release 1.2's sources are
unchanged: ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a copy,
and ``make signoff`` rebuilds release 1.2 byte for byte before the ECO.
Release 1.2.1 is commit ``6a6b6a2``, and record ``release-1.2.1`` holds its
runs on a clean checkout of that commit.

============================================  =============  ===============  =========
Figure                                        Release 1.2    Release 1.2.1    Run
============================================  =============  ===============  =========
Top's sign-off setup, slow                    34.6 ps        34.6 ps          eco-2
Top's sign-off hold, fast                     12.9 ps        12.5 ps          eco-2
Top's final setup, slow (flow report)         32.5 ps        10.8 ps          eco-2
Top's final hold, fast (flow report)          13.8 ps        11.4 ps          eco-2
Top's own power (goal 13.1 mW)                12.511 mW      12.514 mW        eco-2
Flat functional setup, slow                   20.4 ps        10.8 ps          eco-2
Flat functional hold, fast                    5.1 ps         3.5 ps           eco-2
Worst slice-port margins, setup and hold      26.4, 3.0 ps   21.2, 2.1 ps     eco-2
Spare cells used, top                         0 of 1,296     10 of 1,296      eco-2
Flops on chain 2 (chains 0, 1, 3)             5,769          5,770 (5,769)    eco-2
Nets rerouted                                 -              34               eco-2
Masks changed                                 -              M1 to M7,        eco-2
                                                             V1 to V6
============================================  =============  ===============  =========

- Sign-off. ``make signoff`` on the clean checkout passed its 28 steps in
  169 minutes. The slice gave SIGNOFF PASS, and both tops SIGNOFF OPEN on
  the drop analysis alone, the fault of the command listed in
  ``signoff/pending`` (rows ``eot_top:ir`` and ``eot_top_eco:ir``, 5.54% VDD
  and 5.83% VSS on both):

  .. code-block:: text

     SIGNOFF PASS eot_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF OPEN eot_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
     SIGNOFF OPEN eot_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

  With ``--release``, which admits nothing open, the slice passes and the
  ECO top fails on that analysis alone, so release 1.2.1 is released
  unsigned, as releases 1.0 to 1.2 were:

  .. code-block:: text

     SIGNOFF PASS eot_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF FAIL eot_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

  The flat drop check on the ECO layout stands in, at 1.42% VDD and 1.49%
  VSS against 3%.
- ECO check. The ECO's ``frozen`` item found no change to the base layers,
  ports, pins, pin order, outline, M8, M9, V7 or V8, and none to the clock
  tree but the freeze flop; the goals were met with no cell added, removed,
  moved or resized and 34 nets rerouted (at most 34). ``equiv`` proved the
  ECO netlist against the patched RTL's synthesis, and ``make eco-checks``
  proved it again endpoint by endpoint (20,893 endpoints).
- Hand-off. ``make eco-handoff`` writes release 1.2.1's views into
  ``build/eco/handoff``. Its read-back passes, its abstract has release
  1.0's outline and all 631 pins with the same 923 shapes, and its spare
  list marks the ten used spares with their functions.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function (interface
specification, version 1.1) in the same outline, with the same pins, pin
shapes and pin order. It draws less power, carries spare cells at both
levels for fixes in the metal layers alone, and widens the margins that the
reviews of releases 1.0 and 1.1 found thin. The RTL of release 1.1 is folded
into ``rtl/`` and changes only for power. A clock gate is added on each
SRAM, on each tracker entry's state and flags, and on each configuration
counter (review rows P1 to P3). Release 1.2 is commit ``3c5bbf6``, and record
``release-1.2`` holds its runs.

=====================================  =============  =============  ==============
Figure                                 Release 1.1    Release 1.2    Run
=====================================  =============  =============  ==============
Slice power on the workload            30.17 mW       24.29 mW       slice-route-14
Top's own power (less the slices)      13.81 mW       12.51 mW       top-route-10
Flat drop, VDD and VSS (limit 3%)      2.94%, 1.88%   1.42%, 1.49%   top-route-10
Spare cells, slice and top             none           348, 1,296     both
Top's clock tree, mean arrival (slow)  617 ps         497 ps         top-route-10
Flat functional setup, slow            13.0 ps        20.4 ps        top-route-10
Flat functional hold, fast             4.1 ps         5.1 ps         top-route-10
=====================================  =============  =============  ==============

- Power. Each SRAM drew 2.69 mW on its clock pin at every edge, accessed or
  not, and now draws it only when its chip enable is high. The top's tracker
  state and configuration counters are clocked only when they change
  (records ``power-1.1``, ``slice-route-13`` and ``top-route-10``).
- Spare cells. Each cluster holds two inverters, a buffer, NAND2, NOR2,
  AO21, AO32, OA21, XOR2, AO22 and a scan flop, with the inputs tied low and
  the outputs open. The clusters are fixed and off the scan chains, take
  about 2% of each level's logic, and every logic cell lies within 25 um of
  one (floorplan documents, sections Spare cells). The hand-off lists them
  in ``spares/eot_spares.csv``.
- Bumps. The shifted bump rows now move toward the die's centre, so each end
  has a bump of each rail near its edge, on the same M9 straps (top
  floorplan, section Bumps). The chip's bump map changes as the integration
  notes say.
- Clock tree. A trunk of its own reaches the four slices' clock pins at
  about 190 ps, and the spine's tree is built alone and padded to them. The
  slices' budget views state their registers' mean insertion delay, so that
  placement times the slice ports as the tree will clock them (records
  ``top-tree-1`` and ``top-route-10``).
- Parasitics. Every top timing session reads the parasitics before the
  constraints, so the port delays count from the register at the extracted
  mean arrival.
- Pins. The top's abstract is held to release 1.0's pin table (``make
  top-pin-compare`` in CI, ``make top-final-pin-compare`` and ``make
  handoff-pin-compare`` on the final layout and the hand-off).

Verdicts
~~~~~~~~

``make signoff`` on a clean checkout of commit ``3c5bbf6``, beside the
locked limits, built both levels to GDS, ran the whole sign-off of each with
``--record`` and the project's own checks with their fault tests, and ended
with 19 steps passed and none failed, in 81 minutes. ``make handoff`` and its
read-back passed on the same build, and ``signoff run --release`` then ran
on each level (record ``release-1.2``):

- ``eot_slice`` is signed off. It gives SIGNOFF PASS (run ``slice-route-14``,
  28 passed), and SIGNOFF PASS with ``--release`` (29 passed), at the
  specification's outline of 88.938 by 99.360 um (8,836.9 um2, goal at most
  8,850 um2), with both power goals met.
- ``eot_top`` is **not signed off**. It gives SIGNOFF OPEN (run
  ``top-route-10``), with 28 checks passed and one open, and with every goal
  met, the top's own power among them (12.51 mW against 13.1 mW). With
  ``--release``, which admits nothing open, it gives SIGNOFF FAIL on that
  check alone. The open check is the drop analysis, which
  ``signoff/pending`` lists as a fault of the command, and the project's
  flat drop check stands in for it. The outline is 482.922 by 108.0 um,
  52,155.6 um2 against the goal of at most 52,488 um2, a ratio of 4.47. The
  top is released unsigned, as releases 1.0 and 1.1 were.
- The project's own checks passed. These are the floorplan and scan checks
  on the placed and final layouts, spare cells included, the pin compare
  with release 1.0, scan shift through every chain of both levels with each
  flop in its reported place, no unknown control output after reset, the
  SLVT share, flat timing against every slice port's budget, the flat drop
  (1.42% on VDD and 1.49% on VSS against 3%), the power tables and each
  check's fault test.

Flat timing
~~~~~~~~~~~

Flat timing of both levels, which the top hands over, meets setup and hold
in both modes at both corners with no slice port outside its budgets
(run ``top-route-10``). The port delays count from the mean clock arrival
of the whole design, spine and slices together.

==========  ===========  ==========  ===========  ==========
Mode        Setup, slow  Hold, slow  Setup, fast  Hold, fast
==========  ===========  ==========  ===========  ==========
functional  20.4 ps      30.2 ps     200.7 ps     5.1 ps
shift       3,783.8 ps   30.2 ps     4,881.2 ps   5.1 ps
==========  ===========  ==========  ===========  ==========

The fast hold of 5.1 ps is on the south output ``s_req_data[175]``. Counted
from the spine's own mean arrival, as the top's reports count, it is about
16.5 ps more. The integration notes, section Release 1.2, say which
reference to use.

Closed and open
~~~~~~~~~~~~~~~

Release 1.2 closes these items:

- both power goals,
- spare cells at both levels, with their hand-off list,
- the flat drop, now under 2.7% on each rail,
- the top's setup collapse at the clock tree, now -34.9 ps before repair
  without spares, against -109.1 ps in release 1.0,
- the reading order of parasitics and constraints in every timing session,
- the pin compare with release 1.0.

These stay open (record ``release-1.2``, section Weaknesses and what was
not run):

- the sign-off command's drop analysis of the top, a listed fault of the
  command, so the top is released unsigned,
- a hold margin of 3.0 ps against one slice input's budget at the fast
  corner,
- a tree stage that reads -92.4 ps before repair once the spare cells are
  in. Its cause was found later, without a new layout (record
  ``top-route-10``, section Tree stage of build 6 before repair): the
  scan-chain reorder after the tree hands two chains' ends to flops that
  then drive 95 and 104 um of wire from their scan outputs, not the spare
  cells. The fix waits for the next base-layer release.

Release 1.1
-----------

Release 1.1 (commit ``0acc7a4``) added two read-only counters to the register
map, ``retried`` (index 7) and ``full_waits`` (index 8), and refused packets
that read or write an index above 8 or write index 3 to 8. The interface
specification is at version 1.1 (section Version). The change was made as a
functional ECO on the layouts of release 1.0. Its RTL and bench changes were
patches in ``eco/`` that make applied to a copy, and the ECO was a scripted
stage on the released top's routed database, with the slices untouched.
Record ``eco-1`` gives the patch, the layout, the timing before and after,
and what failed on the way.

.. figure:: images/eot_top_eco.png
   :width: 100%

   The ECO top (run ``eco-1``). The 844 new cells (red), 64 of them
   registers, are placed beside the register block with every released cell
   locked. The 253 released cells that the patch removes are in blue.

The figures and make targets below are those of release 1.1 at its own
commit.

- 844 cells were added, 253 removed and 164 endpoints rewired. The new
  registers are on their neighbours' clock leaves, within 2.3 ps of their
  insertion delay, with 16 on each scan chain (2,457 spine flops a chain).
- Final timing of the ECO top, with the slices timed by their views, gives
  setup 15.3 ps and hold 13.7 ps at the slow corner and hold 6.0 ps at the
  fast one (1.0: 25.6, 12.9 and 11.9 ps).
- The 1.1 hand-off's abstract has the same outline and all 631 pins with the
  same shapes as 1.0's, and its read-back passes (``make eco-handoff``,
  record ``release-1.1``).
- Flat timing of both levels (the ECO top with the 1.0 slices' netlists and
  parasitics) meets setup and hold in both modes at both corners, and no
  slice port misses its budgets. Functional setup is 13.0 ps and hold
  11.7 ps at the slow corner, 199.9 ps and 4.1 ps at the fast one. Shift
  setup is 4,294.0 ps and 5,062.4 ps (record ``release-1.1``). Run
  ``eco-1`` read -4.1 ps of functional setup here, because the flat script
  chose the port delays' reference register before it read the parasitics,
  15.3 ps after the mean clock arrival. It reads them first since commit
  ``35bcd2e``, as sign-off does.
- The top's floorplan and scan check passes 16 of 16 items on the final ECO
  layout, new flops and traced chains included (``make eco-checks``).

The ECO top is **not signed off**, like the 1.0 top and for the same reason
alone. ``make signoff`` on a clean checkout of commit ``5ffa66b`` gave
SIGNOFF OPEN (28 passed, only the drop analysis open), and SIGNOFF FAIL with
``--release`` (29 passed, failed: ir), which admits nothing open (record
``release-1.1``, with run ``eco-1`` before it). ``signoff/pending`` lists
that analysis as a fault of the command under ``eot_top_eco:ir`` (7.22% VDD
and 8.50% VSS, as in 1.0). The flat drop check on the ECO layout stands in
for it, at 2.94% VDD and 1.88% VSS against 3%. The frozen check kept ports,
pins, pin order, outline and clock tree against the 1.0 layout, and
``equiv`` proved the ECO netlist against the patched synthesis. The goals
were met with 844 cells added (at most 900), 36 moved (at most 80) and 1,987
nets rerouted (at most 2,200). The slice is signed off, with SIGNOFF PASS in
the same ``make signoff`` and SIGNOFF PASS with ``--release`` (28 passed).

Release 1.0
-----------

Release 1.0 (commit ``a2583a8``) holds the RTL frozen at commit ``12b65ea``,
version 1.0 of the interface specification, the layouts of runs
``slice-route-12`` and ``top-route-9``, and the hand-off views that
``make handoff`` writes from them. The top was released from its best routed
database without being signed off, because the sign-off command's drop
analysis of the top stayed open as a listed fault of the command (record
``release-1.0``).

Rebuilding releases 1.0 and 1.1
-------------------------------

Release 1.2.1, with release 1.2 under it, is rebuilt by ``make signoff`` on
a clean checkout of commit ``6a6b6a2`` beside the locked limits, then ``make
slice-release eco-release`` and ``make eco-handoff``, as in its verdicts
above. Release 1.2 alone is rebuilt the same way from its own commit. Releases 1.0 and 1.1 are
rebuilt from clean checkouts of their own commits, ``a2583a8`` and
``0acc7a4``, with their own limits and bench, in a folder where the sign-off
command finds no locked limits beside the checkout, so that their lock item
reads not applicable (as in record ``release-1.1``). Give each checkout an
empty build folder of its own:

.. code-block:: sh

   git clone REPOSITORY eot-1.0 && cd eot-1.0 && git checkout a2583a8
   make signoff              # release 1.0, both levels
   make handoff handoff-check

   git clone REPOSITORY eot-1.1 && cd eot-1.1 && git checkout 0acc7a4
   make signoff              # release 1.0, then the release 1.1 ECO on it
   make eco-handoff

Records ``release-1.0`` and ``release-1.1`` hold what these runs gave. The
layout scripts of the 1.1 ECO (``flow/eco/``, with its netlist compare
``flow/eco/patch.py``) stay for later ECOs. The patches that made 1.1 are
folded into the sources and gone from ``eco/``.
