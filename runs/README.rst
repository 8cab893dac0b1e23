Runs
====

Each row is one run of the flow that decided something. Times rest on the
SRAMs' typical-only view, so they are estimates. In the placement runs they
are at the slow corner with ideal clocks and wires estimated from the
placement, hold is the worst hold slack before the clock tree, overflow is
global placement's final density overflow, and area is the standard-cell
area that detailed placement moved, without macros and tap cells.

In the slice's routing runs, WNS and TNS are at the slow corner and hold is
the worst of the slow and fast corners, after repair at global routing (in
run ``slice-route-1``, after the clock tree), or from the sign-off report
where the run reached it. Overflow is the share of the die where global
routing asks for more than 115% of the tracks, DRC the router's violations
after detailed routing, and area sign-off's cell area without fill and taps.

In the top's routing runs, WNS and TNS are at the slow corner and hold is
the worst of the slow and fast corners, all in the functional mode and
against the slices' budget views after repair at global routing (in run
``top-route-1``, against the placed slice's view after the clock tree).
Overflow is global routing's count of tracks short after its last pass,
with the tightest area's share of what detailed routing can fill. Where a
run reached the sign-off report, WNS, TNS, hold and area are its figures.
From run ``top-route-6`` on, a top run that did not reach the sign-off
report gives the final report's figures, which time the slices by their
actual views.

==================  ==========  =========  =========  =======  ========  ==========  ========
Run                 Stage       WNS (ps)   TNS (ps)   Hold     Overflow  DRC         Area
                                                      (ps)                           (um2)
==================  ==========  =========  =========  =======  ========  ==========  ========
``slice-place-1``   placement   -86.0      -196.6     26.4     0.090     not routed  1,779
``slice-place-2``   placement   104.0      0.0        26.0     0.090     not routed  1,787
``top-place-1``     placement   -50.5      -101.1     20.6     0.108     not routed  7,318
``top-place-2``     placement   -17.7      -34.4      19.4     0.108     not routed  7,284
``slice-place-3``   placement   76.5       0.0        28.3     0.096     not routed  1,966
``top-place-3``     placement   51.6       0.0        23.1     0.106     not routed  7,531
``slice-route-1``   global      39.5       0.0        15.1     55% over  not routed  not
                    route,                                     capacity              measured
                    stopped
``slice-route-2``   detailed    64.3       0.0        15.0     7% over   2           not
                    route                                      115%                  measured
``slice-route-3``   sign-off    114.5      0.0        11.6     7% over   0           2,119
                                                               115%
``slice-route-4``   sign-off    107.5      0.0        11.1     8% over   0           2,100
                                                               115%
``top-route-1``     global      -499.6     -56,686    -696.4   not       not routed  not
                    route,                                     measured              measured
                    stopped
``top-route-2``     detailed    -261.6     -114,865   9.4      0, 119%   stopped     not
                    route,                                                           measured
                    stopped
``top-route-3``     GDS, flat   -15.2      -68.9      15.0     0, 113%   0           not
                    timing                                                           measured
``top-route-4``     sign-off,   -16.6      -69.8      15.0     0, 115%   0           not
                    stopped                                                          measured
``top-route-5``     sign-off    16.0       0.0        6.9      0, 115%   0           7,867
``slice-route-5``   sign-off,   137.1      0.0        12.3     7% over   0           2,113
                    layout                                     115%
``slice-route-6``   sign-off,   141.4      0.0        9.5      7% over   0           2,115
                    layout                                     115%
``slice-route-7``   sign-off    141.4      0.0        9.5      7% over   0           2,115
                    pass                                       115%
``slice-route-8``   global      -65.0      -349.7     15.5     not       not routed  not
                    route,                                     recorded              measured
                    stopped
``slice-route-9``   sign-off    45.4       0.0        10.7     7% over   0           2,102
                    pass                                       115%
``top-route-6``     GDS, flat   -10.3      -10.3      6.4      0, 117%   0           not
                    timing                                                           measured
``top-route-7``     sign-off,   13.6       0.0        8.6      0, 117%   0           not
                    stopped                                                          measured
``slice-route-10``  sign-off    11.6       0.0        12.3     7% over   0           2,106
                    pass                                       115%
``top-route-8``     sign-off    15.5       0.0        12.0     0, 118%   0           7,963
                    open
``slice-route-11``  global      -4.6       -12.7      15.0     9% over   not routed  not
                    route, a3c                                 115%                  measured
``slice-route-12``  sign-off    34.8       0.0        12.8     none      0           2,104
                    pass                                       reported
``top-route-9``     sign-off    24.7       0.0        12.1     0, 115%   0           7,567
                    open
``eco-1``           sign-off    23.9       0.0        4.8      not       0           7,643
                    open                                       run
``spare-1a`` top    flat        -28.8      -218.5     -4.6     not       0           not
                    timing                                     recorded              measured
``spare-1`` slice   sign-off    16.1       0.0        8.8      none      0           2,134
                    fail                                       reported
``spare-1`` top     sign-off    24.0       0.0        13.4     0, 116%   0           7,940
                    fail
``slice-route-13``  sign-off,   26.2       0.0        7.6      not       not run     not
                    partial                                    recorded              measured
``top-tree-1``      flat        38.3       0.0        12.2     2 tracks  0           not
                    timing                                                           measured
``slice-route-14``  sign-off    36.3       0.0        12.4     none      0           2,129
                    pass                                       reported
``top-route-10``    sign-off    34.6       0.0        12.9     3, 116%   0           7,917
                    open
``eco-2``           sign-off    34.6       0.0        12.5     not       0           7,917
                    open                                       run
==================  ==========  =========  =========  =======  ========  ==========  ========

Record ``release-1.0`` holds the runs of release 1.0 on a clean checkout of
its commit: ``make signoff``, which rebuilt runs ``slice-route-12`` and
``top-route-9`` with byte-identical final DEFs and the same figures, then
``signoff run --release`` on each level (slice SIGNOFF PASS, top SIGNOFF
FAIL on the drop analysis that ``signoff/pending`` lists as a fault of the
command) and the hand-off with its read-back.

Record ``eco-1`` is release 1.1, the functional ECO on the routed top of
run ``top-route-9``: the patch, its layout stages, timing before and after,
the ECO's sign-off (SIGNOFF OPEN on the drop analysis alone, listed as a
fault of the command), its own checks and what failed on the way. Its row
above gives the sign-off figures. The ECO runs no global routing of its own,
only incremental routing of the touched nets.

Record ``release-1.1`` holds the runs of release 1.1 on a clean checkout of
commit ``5ffa66b``: ``make signoff``, which rebuilt 1.0 and the ECO with
byte-identical final DEFs and signed off the slice, the 1.0 top and the ECO
top (18 steps passed), the flat timing of both tops read with the corrected
flat script, ``signoff run --release`` on the slice and on the ECO
configuration, and the hand-offs of both releases with their read-back.

Record ``power-1.1`` splits the sign-off power of release 1.1 into groups at
the slice (run ``slice-route-12``), the ECO top (run ``eco-1``) and the 1.0
top (run ``top-route-9``), made with ``make slice-power-table
top-power-table eco-power-table`` on a clean build of commit ``0acc7a4``, and
names the candidates for the power goals of release 1.2.

Record ``spare-1`` adds spare cells to both levels and takes them to the
final layout: the clusters, the clock tree's reaction to the spare flops in
run ``spare-1a`` and the change that followed, timing against the same flow
without spares, and whole sign-off runs of both levels: the slice fails the
drop analysis and the power goal of release 1.2, the top its own power goal
and the checks that follow from the slice's run.

Record ``slice-route-13`` gates each SRAM's clock by its chip enable and
takes the slice's drop back under its 1% with a smaller SRAM clock buffer
and a VSS strap at the channel's west edge, judged by partial sign-off runs
(power, drop and slack). Record ``top-tree-1`` finds why the top's setup
collapsed at the clock tree and gives the trunk to the slices' clock pins,
the larger clock gates and the spine's tree built alone and padded to the
slices. Record ``top-route-10`` takes the top of release 1.2 to its own
power goal: the gates on the tracker and the counters, the budget views
counted from the slices' mean clock arrival, the spine held at its released
width, and the tree with the spare cells in. Its last section traces the
tree stage's -92.4 ps before repair to the scan reorder's hand-over at each
chain's end, not to the spares, on the release build's stage databases.

Record ``release-1.2`` holds the runs of release 1.2 on a clean checkout:
``make signoff``, which built run ``slice-route-14`` (the release slice, with
spare cells and a second VSS strap at the macro block's edge) and run
``top-route-10``, the release bars and the hand-off.

Record ``eco-2`` is release 1.2.1, the counter freeze bit as a metal-only
ECO in ten of the spare cells of run ``top-route-10``: the spares used by
kind, with function, cluster and distance, the spares left near the register
block, the freeze flop's clock leaf and chain place, the 34 rerouted nets and
the masks they change, timing before and after, the ECO's run time, the
grouped proofs of the ECO compare with their time before and after, the
bench's changed expectations, and the sign-off's frozen figures against the
goals. Its row above gives the sign-off figures; like ``eco-1`` it runs no
global routing of its own.

Record ``release-1.2.1`` holds the runs of release 1.2.1 on a clean checkout
of commit ``6a6b6a2``: ``make signoff``, which rebuilt release 1.2 and the
ECO with byte-identical final DEFs and signed off the slice, the 1.2 top and
the ECO top (28 steps passed), ``signoff run --release`` on the slice and on
the ECO configuration, and the 1.2.1 hand-off with its read-back.
