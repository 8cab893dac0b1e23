top-route-10: the top of release 1.2 at its own power goal
===========================================================

The top built from the folded release 1.1 sources with ``make THREADS=8
TOP_THREADS=8 top-final top-flat`` (four threads in builds 1 and 2), on the
slices of run ``slice-route-13`` and then ``slice-route-14``, and its power
judged with ``signoff run signoff/eot_top.toml --only power``. The top's
goal is on its own cells, ``power_mw`` less ``macro_power_mw``: 13.1 mW,
against 13.81 mW in release 1.1 (record ``power-1.1``).

Builds and figures
------------------

=====  ==========================================  ===========  ===========  ===========  =========  ==========  ==========
Build  Change                                      Placement    Tree before  Tree after   Global     Routed      Own power
                                                   setup (ps)   repair (ps)  repair (ps)  route (ps) setup/hold  (mW)
                                                                                                      (ps)
=====  ==========================================  ===========  ===========  ===========  =========  ==========  ==========
1      Gates on the tracker (entry in use) and     27.0         -250.3       -77.4        -1.9       31.3/11.8   13.361
       the counters; budgets from the mean
2      Tracker gate opened on a change alone       46.6         -92.7        -72.6        -18.3      39.2/12.5   13.090
3      Trunk to the slices, ICGx4 gates, spine     13.9         -134.5       -65.3        -12.1      22.6/11.4   not run
       padded to them (record ``top-tree-1``);
       the spine held at 95.202 um
4      Clock tree arcs of the budget view at the   34.9         -34.9        -34.8        -4.8       22.2/12.8   not run
       registers' mean
6      Spare cells at both levels, every tree      25.2         -92.4        -62.7        -39.3      32.5/13.8   12.511
       root padded, VSS strap at the slice's
       block edge
=====  ==========================================  ===========  ===========  ===========  =========  ==========  ==========

Setup is at the slow corner and routed hold at the fast one, from the flow's
stage logs. Build 5 stopped in the tree stage (see below). Flat timing of
build 6 reads 20.4 ps of functional setup at the slow corner and 5.1 ps of
hold at the fast one, with no slice port outside its budgets.

Power
-----

The first gate on the tracker's state and flags opened while the entry was
in use, which the workload keeps true in 90.7% of the cycles. The 512
registers and their 64 gates then drew 0.787 mW, more than free-running
(0.624 mW in release 1.1). Opened only when the state or a flag changes,
they draw 0.090 mW. The six configuration counters fell from 0.232 mW to
about 0.001 mW. Build 6 adds the spare cells, whose flops are tied and
unclocked, and the shallower tree of record ``top-tree-1``:

==========================================  ===========  ===========  ===========
Group (``make power-table``)                Release 1.1  Build 2      Build 6
                                            (mW)         (mW)         (mW)
==========================================  ===========  ===========  ===========
Clock tree buffers and inverters            2.296        1.998        see
Clock gates and registers                   4.678        3.925        record
Setup repair buffers                        1.809        2.238        ``release-1.2``
Hold buffers                                0.642        0.631
Other logic, ports and channel repeaters    4.387        4.298
Own power, sign-off                         13.812       13.090       12.511
==========================================  ===========  ===========  ===========

Budgets from the registers' mean
--------------------------------

The slice's budgets count from the mean clock arrival at its registers, but
the top's budget views took the latest register, which the view's
``max_clock_tree_path`` arc gives, 14.3 ps later at the slow corner and
10.5 ps at the fast one. The hold buffers into the slices' inputs fell from
1,206 to 268 in build 1. The budget views now also give both clock tree arcs
the registers' mean (build 4): with ideal clocks the timer subtracted the
view's shortest path, an SRAM's clock at 104 ps, from a capture at the
slice, so placement timed the spine-to-slice paths some 196 ps too well and
repair never saw them. Placement then read +34.9 ps and the tree -34.9 ps
before repair, where build 3 read +13.9 and -134.5 ps.

Outline
-------

The floorplan sized the spine at 65% starting utilization. The release 1.2
cells (6,170.6 um2 and 716.5 um2 more after the scan swap, against 5,904.1
and 711.8 um2 in 1.0) made it 99.144 um wide and the die 486.810 um, which
the pin compare against release 1.0's table failed (627 pins changed). The
spine is now held at release 1.0's 95.202 um, at 67.7% starting utilization,
and the die is 482.922 by 108.0 um again.

What failed on the way
----------------------

- Build 5 with the spare cells stopped in the tree stage. With the spare
  flops taken out while the tree was built, the tree builder left two roots
  on the clock net and the stage padded only one, so half the spine's
  registers were clocked about 400 ps ahead of the rest (hold -497 ps). The
  stage now pads every root.
- The slice views' mean clock arrival read -inf with the spare flops, whose
  clock pins are tied, and the budget view then failed. Both now take only
  the registers that the clock reaches.
- With the spare cells the tree again reads -92.4 ps before repair, against
  -34.9 ps without them (build 4), and global routing -39.3 ps after repair.
  Detailed routing closes it (+32.5 ps). The section below gives the cause,
  which is the scan reorder and not the spares.

Not run here: the top's whole sign-off, which record ``release-1.2`` gives.

Tree stage of build 6 before repair
-----------------------------------

The -92.4 ps that the tree stage of build 6 reads before repair comes from
the scan chain reorder that the stage runs once the tree stands. The spare
cells play no part in it. The stage's own script was run again on build 6's
placed database up to its first timing report, in sessions that wrote no
database. It gave the stage log's figures to the last digit, and the variants
below show which step makes them.

==============================================  ==========  ===========
Tree stage on build 6's placed top,             Slow WNS    Slow TNS
first report                                    (ps)        (ps)
==============================================  ==========  ===========
As the stage runs                               -92.4       -7,797.7
Scan reorder skipped                            -62.9       -1,467.5
As the stage runs, after repair's slew pass     -62.9       -2,006.9
Every spare cell taken out before the tree      -84.0       -6,258.8
Spares taken out and the reorder skipped        -71.2       -1,250.5
Build 4, no spares (its stage log)              -34.9       -666.3
==============================================  ==========  ===========

The reorder hands the end of each chain's spine segment to the first pin on
the way to ``scan_out`` that serves the chain alone behind an even count of
inverters. On two chains, placement's repair had joined functional loads to
the start of that way. On chain 1, ``rebuffer7843`` beside the spine's east
edge drives ``_72605_`` and also the 92 um wire to ``scan_spine_inverter_1``
beside the ``scan_out`` ports. On chain 3, the first inverter drives a
functional gate, so the hand-over moves two inverters on, past the INVx13 that
drove a 122 um wire, to ``rebuffer8720`` at (387.7, 103.8) um. The new last
flops, ``u_spine.u_tracker.g_entry[14].key_word[18]`` and
``u_spine.u_lookup_east.g_entry[3].word[26]``, then drive 95 and 104 um of
wire from an SDFHx1's output. The output of ``key_word[18]`` also feeds the
key compare behind the tracker's control gates, and 198 of the 232 failing
endpoints fail from it, all 64 control gate enables among them. The paths
from ``word[26]`` keep their slack.

.. code-block:: text

   scan reorder: chain 1, 2457 flops on 185 leaves, 1886 hops across leaves before and 339 after, hops 3286 um before and 4235 um after
   clock tree: slow wns -92.4 ps, tns -7797.7 ps, hold -56.5 ps, hold tns -14003.4 ps

   Fanout    Cap   Slew  Delay   Time   Description
                  51.8    2.3  499.8 ^ u_spine.u_tracker.g_entry[14].key_word[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        6   20.8  326.3  228.9  728.7 ^ u_spine.u_tracker.g_entry[14].key_word[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                              1417.4   data arrival time
                               -92.4   slack (VIOLATED)

The first step of the repair, the slew pass, puts one buffer beside each of
the two flops, and the stage then reads -62.9 ps before setup repair. The
reorder prices a hop by its length and its leaf alone, so it cannot see that
the hand-over moves a long wire onto a functional net. On build 6's placed
top the hand-over pins of chains 1 and 3 lie 92 and 122 um from the
segment's last flop. Run ``spare-1``'s placed top has the same on chains 2
and 3 (144 and 122 um). In the placed tops of runs ``top-route-9`` and
``top-tree-1``, without spares, every hand-over pin lies within 48 um of the
last flop. Four builds cannot show whether the spares make placement's
sharing of a chain's tail more likely.

After the slew pass, the worst paths are those of record ``top-tree-1``.
They run from the slices' ``rsp_valid`` into the response unit's credit
counters and landing gates, and they remain after repair (-62.7 ps) and
after global routing (-39.3 ps). The slices' registers lie within 1.2 ps of
the spine's mean. The budget view lets ``rsp_valid`` leave ``u_slice_e1``
at 1,131 ps, which leaves 93 ps to the enable of the gate
``g_landing[3].g_entry[0]``, and the path takes 156 ps. The gate has two
levels of buffers below it and is clocked 121.1 ps before the mean of its 96
registers. Its twin ``g_entry[1]`` has one level and leads by 102.0 ps, and
in run ``top-tree-1`` the same gate had one level and led by 98.5 ps. With
every spare cell taken out, the tree builder still puts two levels below the
gate (129.2 ps). Build 4 also differs from build 6 in its synthesis (41,869
against 42,148 cells) and in its slice views (runs ``slice-route-13`` and
``slice-route-14``, insertion delay 300.0 and 305.1 ps). Its databases were
overwritten by builds 5 and 6, so the remaining 28 ps cannot be split among
those changes.

What was checked for the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Displacement. From global to detailed placement, the spine's cells moved
  1.15 um on average (5.4% of them more than 2 um), 1.31 um within 2 um of a
  spare cell and 1.17 um beyond 10 um. The placed tops of runs
  ``top-tree-1`` and ``top-route-9`` moved theirs 1.39 and 1.03 um.
- Path lengths. The cells of the worst paths after repair lie within 2 um of
  the straight Manhattan length (146.3 um to ``credit[17]``, 192.1 um
  against 190.5 um to the landing gate). No spare cell lies within 5 um of
  any of them but the far channel repeater of ``rsp_valid``.
- Tied spare flops. All 108 have their clock pins on their tie nets, no
  clock arrival and no output net, and none appears in any path report. The
  balance counts the same 9,828 spine registers as without spares.
- Setup repair buffers. 570 of the 3,122 buffers that placement inserted
  lie within 5 um of a spare cell, about the same share as the spine's cells
  as a whole (18.0%).

The setup repair buffers below are counted by repair's own names (rebuffer
and split). The figure of 3,005 in record ``top-tree-1`` also counted the
cells that repair rebuilds (remap), so like for like it compares with 4,099
here. Run ``top-tree-1`` predates the gates on the tracker and counters
(149 clock gates, against 219). After placement, build 6 holds 765 more than
that run and its spine 852 more, where the budget views of build 4 first let
placement see the spine-to-slice paths. Build 4's own count is not
known. At global routing, repair starts from -68.8 ps and the count grows by
533 (build 4 started from -56.6 ps). The tree stage's
setup repair was taken back whole and added none. The power of these buffers
had already risen in build 2, without spares (2.238 mW, table above).

=================================  ==================  ==================
Setup repair buffers               Run ``top-tree-1``  Build 6
=================================  ==================  ==================
Placement                          2,357               3,122
Tree stage                         2,470               3,107
Global routing                     2,464               3,640
Global routing, in the spine       2,102               3,394
Rebuilt cells at global routing    541                 459
=================================  ==================  ==================

Fix for the next base-layer release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow stays as released. The next base-layer release should change two
things.

- The scan reorder (``flow/scan/reorder.tcl``) keeps each segment's last
  flop last and orders only the flops before it, so that the way to
  ``scan_out`` that placement repaired keeps its driver. If that costs too
  many hops across leaves, it should instead put a buffer beside the new
  last flop whenever the hand-over pin lies more than the leaf penalty
  away.
- The tree stage also prints its figures after the slew pass, so that the
  figure before setup repair compares builds and not reorders.

Not checked: the spares' effect through placement, which needs a placement
of build 6's commit without spares and so a new layout, the 533 buffers of
global routing path by path, and hold.
