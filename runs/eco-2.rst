eco-2: release 1.2.1 as a metal-only ECO in the top's spare cells
==================================================================

Release 1.2.1 adds bit 5 of ``control``, which freezes the six counters
(interface specification, sections Registers and Counter freeze). The base
layers of release 1.2 are fixed, so the change is made on the routed top of
release 1.2 (run ``top-route-10``) in the metal layers alone, with the top's
spare cells: no cell is added, removed, moved or resized, and only
connections change. The slices are not touched. The top reads the same slice
GDS, LEF and Liberty as release 1.2, one layout for all four instances.

The figures below are those of the working build at commit ``c23a879``
(spare map, layout and timing), unless a section names another run. The
ECO's layout rebuilt with the same final DEF on clean checkouts of
``887898f`` and ``6a6b6a2``; the whole sign-off of the ECO top ran on the
latter (record ``release-1.2.1``, and section Sign-off below).

Flow
----

=====================  =====================================================
Stage                  What it does
=====================  =====================================================
``eco-source``         Copies ``rtl/``, ``tb/`` and the rest to
                       ``build/eco/src`` and applies ``eco/rtl.patch`` and
                       ``eco/bench.patch``
``eco-synth``          Synthesizes the patched RTL with the top's own rule
``patch``              ``flow/eco/spare_map.py`` finds the endpoints that the
                       new register reaches, proves each one's function
                       against the routed netlist with the bit clear and
                       set, and maps the difference onto spare cells
``1_edit``             ``flow/eco/spare_edit.tcl`` joins the used spares'
                       pins to their nets, moves the changed endpoints onto
                       the spares' outputs, checks that no cell was added,
                       removed, moved or swapped, and takes the wires off
                       every net whose pins changed
``2_held``             ``flow/eco/hold_nets.py hold`` writes the layout with
                       every other routed net as a special net
``2_route``            ``flow/eco/spare_route.tcl`` routes the patch's nets
                       alone, on M2 and M3
``3_splice``           ``flow/eco/hold_nets.py splice`` copies the patch's
                       wires into the released layout, and fails on any
                       router violation that names a patch net
``11_final``           ``flow/eco/spare_final.tcl`` reads the spliced layout
                       and keeps the spares left dont_touch
=====================  =====================================================

The router rips up and reroutes wires near those that it lays, fixed or
not, so every net that is not the patch's is handed to it as a special net,
whose shapes it routes around and never moves. The held nets' shapes are
widened by what a net's non-default rule asks beyond the layer's spacing,
so the new wires keep the clock nets' rule. The converted shapes break
rules among themselves (8,336 violations in the scratch layout), but none
names a patch net, and only the patch's nets are copied back. Every other
net of the final DEF is byte-identical to release 1.2's.

The patch
---------

Every changed endpoint equals its routed function while the bit is clear,
so its patch selects, by the bit, between the routed net and the function
that the patched synthesis gives while the bit is set. Random patterns
seldom reach these cones (a read of index 0, say), so a SAT solver first
gives 32 patterns under which each endpoint depends on the bit, and every
net that the map takes is then proved, not only simulated.

.. code-block:: text

   spare map: 11 endpoints in the fan-out of u_spine.u_config.frozen, 12 nets
   spare map: 10 endpoints change, on 7 routed nets
   spare map: 15 of 181 candidate proofs held
   spare map: 10 spares, 10 new nets, 11 pins rewired

==========================  =====  ==========================================  =======  =============
Spare                       Kind   Function                                    Cluster  Distance (um)
==========================  =====  ==========================================  =======  =============
``spare_c26_s0_SDFHx1_0``   SDFH   The freeze bit (output inverted)            c26      15.3
``spare_c26_s1_INVx1_1``    INV    The bit in true polarity, and the chain's   c26      0.7
                                   next scan input
``spare_c26_s0_AO32x1_0``   AO32   The bit's next state: loaded by an          c26      1.0
                                   accepted write of index 0, held, cleared
                                   in reset
``spare_c26_s0_AO21x1_0``   AO21   ``absorbed_step`` taken only while clear    c26      6.8
``spare_c19_s0_AO21x1_0``   AO21   ``unmatched_step`` taken only while clear   c19      24.4
``spare_c21_s0_AO21x1_0``   AO21   Clock enable of ``replayed``                c21      16.6
``spare_c19_s1_AO21x1_0``   AO21   Clock enable of ``refused``                 c19      15.8
``spare_c26_s1_AO21x1_0``   AO21   Clock enable of ``retried``                 c26      7.9
``spare_c21_s1_AO21x1_0``   AO21   Clock enable of ``full_waits``              c21      14.6
``spare_c19_s0_AO32x1_0``   AO32   Bit 5 of the own queue's word: the bit on   c19      2.9
                                   a read of index 0
==========================  =====  ==========================================  =======  =============

A distance is from the spare to the centroid of the cells it joins (for the
flop, of ``control[4:0]``). By kind: one SDFH, one INV, two AO32 and six
AO21. Each clock enable becomes ``(routed & ~bit) | reset`` on the reset net
nearest the spare, each pending step ``routed & ~bit`` with the OR input
tied low, and the queue's bit ``routed | (bit & a & b)`` with the AO32's
second OR input joined to the first. The spares left within 30 um of the
register block are 78: INV 15, AO22 8, BUF 8, NAND2 8, NOR2 8, OA21 8,
XOR2 8, SDFH 7, AO32 6 and AO21 2.

The first map took candidate nets on equal simulation alone. The ECO
sign-off's ``equiv`` then found 5 registers differing (the freeze flop's D
inputs and bit 5 of the own queue's four words), because rare selects leave
many routed nets equal on every pattern. The map now proves each candidate,
and searches the queue's select term as a product of up to four routed nets
or their inverses at the gates where ``control[4:0]`` are read.

The freeze flop keeps the spare's name, since a renamed cell counts as one
removed and one added. ``equiv`` compares with the patched synthesis in
which that register is named after the spare
(``flow/eco/name_registers.py``), and the RTL check, which pairs registers
by name, lists it under ``[[retimed]]``. Both pass (6 of 6 each, run
``so_eco_equiv2``).

Clock and scan
--------------

The flop is clocked from ``clknet_leaf_92_clk``, the leaf of
``control[4:0]``:

.. code-block:: text

   insertion slow: spare_c26_s0_SDFHx1_0 432.6 ps; control[4:0] 432.9 to 433.0 ps
   insertion fast: spare_c26_s0_SDFHx1_0 231.4 ps; control[4:0] 231.8 to 231.9 ps
   leaf clknet_leaf_92_clk: 14 clock pins, 6.27 fF of pin load, 0.45 fF of it the new register's

It sits in chain 2 between the flop that drove
``u_spine.u_tracker.g_entry[61].key_word[24]``'s scan input and that flop,
with its scan enable on that flop's enable net. The spare inverter behind it
keeps the chain upright. Chain 2 now has 2,458 spine flops and 5,770 flops
in all, the others 2,457 and 5,769. The scan shift bench passes on all four
chains.

Nets and layers
---------------

34 nets change their pins and are routed again: the 10 new nets, the 7
routed nets whose endpoints move to a spare, the sources that gain a spare
input (three reset copies, two write selects, the hold term and the queue's
select), the clock leaf, the scan enable and the scan source that gain the
flop, and the 7 spare sets' tie nets. Their new wires are on M2 and M3
(19,876 um, with VIA12 and VIA23); the wires that they lose were on M1 to M7
(14,750 um).

=========  ============================================================
Layers     Change
=========  ============================================================
M1, V1     Pin landings of the new wires and of the removed ones
M2, V2,    New and removed wires
M3
V3 to V6,  Removed wires only: eight nets whose pins changed had run up
M4 to M7   to M5, three of them to M6 and one (the ``full_waits`` enable)
           to M7
M8, M9,    Unchanged (held by the frozen check)
V7, V8
=========  ============================================================

The new wires need nothing above M3. The changes on M4 to M7 come from
taking whole nets' wires off: the splice copies whole nets, and no step
trims a wire down to the pins that stay, so a net whose driver and old
endpoint were joined on M6 or M7 loses that wire.

Timing before and after
-----------------------

Final timing of the top with the slices timed by their actual views:

========  ======  ==============  =============  ================  ===============
Mode      Corner  Setup 1.2 (ps)  Hold 1.2 (ps)  Setup 1.2.1 (ps)  Hold 1.2.1 (ps)
========  ======  ==============  =============  ================  ===============
func      slow    32.5            20.0           10.8              21.4
func      fast    221.0           13.8           215.4             11.4
shift     slow    3,795.9         20.0           3,775.6           21.4
shift     fast    4,935.9         13.8           4,917.6           11.4
========  ======  ==============  =============  ================  ===============

Flat timing of both levels:

========  ======  ==============  =============  ================  ===============
Mode      Corner  Setup 1.2 (ps)  Hold 1.2 (ps)  Setup 1.2.1 (ps)  Hold 1.2.1 (ps)
========  ======  ==============  =============  ================  ===============
func      slow    20.4            30.2           10.8              34.2
func      fast    200.7           5.1            196.1             3.5
shift     slow    3,783.8         30.2           3,766.8           34.2
shift     fast    4,881.2         5.1            4,878.1           3.5
========  ======  ==============  =============  ================  ===============

No slice port misses its budget in any mode or corner; the worst margins
are 21.2 ps of setup (``u_slice_e1``) and 2.1 ps of hold (``u_slice_e0``),
against 26.4 and 3.0 ps in release 1.2.

The worst path through the changed logic is the ``full_waits`` clock
enable, 10.8 ps at the slow corner: the completion state through the
full-set compare to the routed enable, then the spare AO21 (81 ps at the
RVT AO21x1 with a 75 ps input slew). The worst hold into the rewired
endpoints is 65.0 ps at the fast corner, and from the freeze flop 87.0 ps;
no hold fix was needed. The fast hold of 11.4 ps is the scan hop from
``key_word[23]`` into the freeze flop. The port delays now count from a
register whose arrival is 4.7 ps later than release 1.2's reference: the
rerouted reset, scan enable and tie nets run beside 136 of the 544 clock
nets, whose capacitance rises by up to 6% (the leaf ``clknet_leaf_92_clk``
by 48%, rerouted on M2 and M3).

Run time
--------

The ECO's stages, from the spare map to the final database, took about
70 s at four threads: the map 45 s (reading both netlists, the directed
patterns of 11 endpoints and 181 candidate proofs), the edit 3 s, the held
layout 11 s, routing 8 s, and the splice and final database 5 s. Extraction,
final timing, GDS, flat timing and the chain trace of the top's own rules
follow.

The ECO compare
---------------

``flow/eco/patch.py``, the netlist compare that built release 1.1's ECO
(record ``eco-1``), proved one endpoint at a time, each proof a new solver
run on the whole cone, in one thread: 21 min 43 s of release 1.1's
23-minute ECO build.
It now keeps one incremental solver for each group of endpoints (the bits of
one register, pin or port, 64 at most), merges the nets of both netlists
from the leaves up, by their function over the few nets below them or by the
solver, asks each proof as an assumption, and runs the groups side by side.
Measured on release 1.1's inputs (its routed top of release 1.0 and its
patched synthesis) at commit ``07ad543``:

=====================================  ==================  ==================
Release 1.1's patch                    One proof a net     Grouped proofs
=====================================  ==================  ==================
Run time, 4 threads                    -                   2 min 29 s
Run time, 1 thread                     21 min 43 s         4 min 12 s
Endpoints left undecided               58                  0
Cells to add, to remove                844, 253            844, 253
Endpoints rewired                      164                 164
Edit script                            -                   identical byte for
                                                           byte
=====================================  ==================  ==================

A check mode (``--check``) proves every endpoint of a routed netlist after
an ECO (register inputs, clock gate enables, macro pins, ports and each scan
flop's scan enable) equal to the changed synthesis with the scan enable held
low, by the same grouped proofs, and fails with a line for each endpoint
that differs, is undecided or is missing. Release 1.1's ECO netlist passed
against its patched synthesis (20,751 endpoints, 201 s, commit
``b71143e``). Its fault test (``tests/flow/test_eco_check.py``, a CI step)
builds a small metal-only ECO that rebuilds a 24-bit match from NAND2 and
NOR2 spares and keeps a new bit in a spare scan flop: the check passes it,
and fails on a match that lost one input (a difference that random
simulation misses and the solver finds), on a spare flop whose scan enable
is a functional input, and without the map that names the spare flop; with
the solver's verdict ignored, the test fails on the short match.

The spare map of this release asks few proofs, each on a small cone, and
keeps a one-shot proof of its own. With the grouped compare merged, it gave
the same ``patch.tcl`` and ``patch.json``, and the ECO's final DEF stayed
the same byte for byte (commit ``6a6b6a2``). ``make eco-checks`` now proves
this release's routed netlist equal to its patched synthesis first:

.. code-block:: text

   PASS 20893 endpoints of build/eco/top/11_final.v equal build/eco/top/synth_named.v: 15120 by structure, 5773 by proof

in 2 min 15 s on 4 threads.

Bench
-----

``eco/bench.patch`` adds run ``freeze`` (11 of the command's 12 runs, 4.81 s
of simulation), ones above bit 5 in run ``config``, a tracker case for one
surviving mutant, and the register block's module test of every counter's
event on the edge before, on and after a setting, clearing and refused write
(``tools/run_config_freeze.sh``: 583 checks pass; with
``+fault=wrong_freeze`` 18 fail). It deletes no check of the locked 1.2
bench. On the patched copy lock, design, bench, coverage (99.0% of lines,
98.2% of branches) and mutants (30 of 30, control 20 of 20) pass. The locked
1.2 bench on the patched RTL fails run ``config`` alone, whose random write
of ``control`` sets bit 5 with seed 1 ("read control ... returned 63,
expected 31"). The lines of the locked bench whose expected value changes:

=====================================  =========================================  ========================
Locked line                            Now                                        Rule (section Registers
                                                                                  unless named)
=====================================  =========================================  ========================
``tb/eot_tb.sv`` 2608, the random      Bit 5 of the random value is stored; with  Bits [63:6] ignored,
write of ``control``                   seed 1 it is 1 and the counters freeze     bit 5 loaded
``tb/eot_tb.sv`` 2609 and 2615,        The replay is answered as before and not   Counter freeze
``expect_replay``                      counted while frozen
``tb/eot_tb.sv`` 2610 to 2613, the     Status 7 as before, not counted, and bit   Refusals; Counter
refused writes of ``control``          5 stays 1                                  freeze
``tb/eot_tb.sv`` 2614, the read of     ``0x3F`` (``0x1F`` in 1.2)                 Bit 5 read back
``control``
``tb/eot_tb.sv`` 860, the end-of-run   Two replays and four refusals fewer        Counter freeze
reads of run ``config``
=====================================  =========================================  ========================

In the reference model, the read of ``control`` returns bit 5, an accepted
write loads it and reset clears it; ``refused``, ``replayed``, ``retried``,
``absorbed``, ``full_waits`` and ``unmatched`` count only while the bit is
clear. An unmatched completion within 5 edges of a write that changes the
bit may count either way until a read settles it, which the bench's sweep of
completions from 7 edges before to 8 after each write bounds. No other 1.2
run changes a figure (1.792 cycles an atomic, latencies 8 and 8, 3.000 with
one slice off).

Sign-off
--------

``make signoff`` on a clean checkout of ``6a6b6a2`` (record
``release-1.2.1``) signed off the ECO top against its start and goals:

.. code-block:: text

   SIGNOFF OPEN eot_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

======================================  ==========  ==========
Frozen figure or goal                   Figure      Goal
======================================  ==========  ==========
``cells_added``                         0           at most 0
``cells_removed``                       0           at most 0
``cells_moved``                         0           at most 0
``cells_resized``                       0           at most 0
``nets_rerouted``                       34          at most 34
Changes to base layers, ports, pins,    0           kept
pin order, outline, M8, M9, V7, V8
Changes to the clock tree               0           kept, but for
                                                    the freeze flop
======================================  ==========  ==========

The sign-off's own timing of the ECO top gives 34.6 ps of setup at the slow
corner on the same path, the ``full_waits`` enable (10.8 ps in the flow's
report above; the 23.8 ps between the two was not traced), and 12.5 ps of
hold at the fast corner (12.9 ps in release 1.2). The drop
analysis reads the listed fault of the command (``eot_top_eco:ir``: 5.54% VDD,
5.83% VSS), and the flat drop check stands in (1.42% and 1.49%).

What failed on the way
----------------------

- The first map took candidates on equal simulation and was wrong on 5
  registers, which ``equiv`` showed; candidates are now proved.
- Without the spare's name in the reference, ``equiv`` and ``rtl`` found no
  partner for the freeze register and 134 registers read as differing.
  Renaming the cell in the layout fails the goals (one cell removed, one
  added, seen in a trial run); the reference copy and ``[[retimed]]``
  serve instead.
- The scan shift bench refused the chain report's count of 2 inverters at
  chain 2's end; it now reads the count.
- The router's check counts the held nets' converted shapes; the splice
  judges only violations that name a patch net.
- The first ``make signoff`` on a clean checkout (commit ``9de91c4``) stopped
  at the ECO's edit stage, whose stamp read ``patch.tcl`` before the spare
  map had written it; the map now runs first (commit ``887898f``).
- With the grouped compare merged, the spare map stopped at once: it
  imported the one-shot miter that ``patch.py`` no longer has. It keeps its
  own now, and gave the same patch (commit ``6a6b6a2``).
