Design review
=============

The plan was reviewed before design work by three independent passes, each
given only the requirements and the plan. A second review of the plan found
five more cases (S1 to S5). Every row below held for the plan as reviewed and
is fixed in the specification. The last column names the testbench run or the
model that covers the row. The runs are described in the verification
document and the models in the protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two completions pick one set that is a way short of full, because the
       second query still reads the old occupancy. The second insert finds no
       free way and a stored result is lost.
     - Serious
     - The spine adds the inserts chosen for a set and not yet done to the
       queried count. The slice asserts that an insert finds a free way.
     - Run ``fullsets``, pipeline model
   * - R2
     - A release overtakes a retry of its key that waits in the north skid
       register, or arrives on the same edge, and the retry executes again.
     - Serious
     - Deletes are checked against the north input and skid registers, stage
       A and the tracker, a request on the same edge counts first, and the
       link layer must not release while a request for the key waits.
     - Run ``collisions``, message model
   * - R3
     - A tracker index is freed by one half of a lookup while the other half
       is outstanding, and the late half is joined to the next user.
     - Serious
     - An entry is freed only when both halves have answered, and the FIFO
       head never reads a freed entry (S2).
     - Runs ``collisions`` and ``tracker``, pipeline model
   * - R4
     - West on a tie loads the west slices up to 0.97 of their cycles from an
       empty table, and the rate is lost.
     - Serious
     - Ties alternate between west and east.
     - Run ``workload``
   * - R5
     - A seed or enable write erases results that retries still need.
     - Serious
     - Seeds and slice enables can be written only with the table off, and
       turning it off drops the contents deliberately.
     - Run ``config``, pipeline model
   * - R6
     - 32 tracker entries limit the atomic unit's round trip to about 40
       cycles.
     - Serious
     - 64 entries, and a stated round trip of 95 cycles.
     - Runs ``workload`` and ``tracker``
   * - R7
     - The kit's SRAM model ORs a write into the old word, so a reused way
       holds a merged key.
     - Minor
     - Every simulation uses the project's own models, in which a write
       replaces the word, and sign-off names them.
     - Run ``fullsets``
   * - R8
     - A ready that was set before the reset accepts a transfer on the edge
       that resets the logic behind it.
     - Minor
     - Every ready is a flop whose next state includes the raw ``rst_n``, and
       stays low until the spine has left reset.
     - Run ``reset``
   * - R9
     - A repeated completion matches the same entry, the key is inserted
       twice, and a reused index is freed.
     - Minor
     - A completion matches only an entry that went south and has no
       completion yet. Others are unmatched.
     - Run ``collisions``, pipeline model
   * - R10
     - With one slice off its partner is saturated by lookups and deletes.
     - Minor
     - The full rate applies with four slices on, and the specification
       states one atomic every three cycles with one off.
     - Run ``sliceoff``
   * - R11
     - The halo area was wrong and gave a slice at 152% utilization.
     - Minor
     - Corrected in the plan's Floorplan section.
     - Slice floorplan check
   * - R12
     - The slice's drop analysis was fed along whole M5 straps, which hides
       the drop between the top's via stacks.
     - Minor
     - The slice is fed at the landing points of the top's via stacks, and the
       top's M8 pitch over the slices is at most 20 um.
     - Sign-off ir at both levels
   * - S1
     - A completion waits on two full sets, the tracker fills and
       ``n_req_ready`` falls. The senders of the stored keys have retries
       waiting in the link layer and may not release, so nothing moves again.
     - Serious
     - Probe mode: while a completion waits on full sets, a request that finds
       no free tracker entry, or a full request FIFO, is looked up through one
       probe entry. A hit is replayed, a miss is answered with status 5 (not
       executed, retry). A configuration packet that waits in probe mode is
       refused.
     - Run ``fullsets``, message model
   * - S2
     - A retry hits and frees its tracker entry while its payload is still in
       the request FIFO. A new miss reuses the entry, and at the FIFO head the
       retry's payload reads the new entry's miss and goes south.
     - Serious
     - A hit marks the request's own FIFO slot before its entry is freed, and
       a miss keeps its entry until its request has left, so the head never
       reads an entry that another request has taken.
     - Run ``collisions``, pipeline model
   * - S3
     - A configuration packet waits for quiescence while a retry of K sits
       behind it, and the delete of K's release is deferred by that retry.
       Each waits for the other.
     - Serious
     - Deletes are not part of quiescence. A delete deferred by a request
       rides on it as a flag and is issued when its entry is freed.
     - Run ``collisions``, pipeline model
   * - S4
     - Deletes joined by tracker index need a free entry exactly when the
       tracker is full and only a delete can make room.
     - Serious
     - Deletes carry no tracker index and their halves are never joined. A
       deferred delete uses the entry that deferred it.
     - Run ``fullsets``, pipeline model
   * - S5
     - After a one-cycle reset the spine leaves reset before a slice and reads
       its stale response and credit.
     - Serious
     - The spine is held in reset one edge past the slices, whatever the
       length of the reset pulse.
     - Run ``reset``, pipeline model

Review of the layout
--------------------

The layout of runs ``slice-route-10`` and ``top-route-8`` was reviewed
against the specification's outline and margins. Each finding below is
closed by the run or check in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The slice ran at 35.6% of its core less the SRAMs and halos, while
       the floorplan check measured 53.9% over the core outside the whole
       macro block, channel and passages included.
     - Serious
     - The check measures the specification's definition and fails on that
       slice. The slice is sized by it at 54%, 88.938 um wide.
     - ``make slice-check`` and its fault test, runs ``slice-route-11`` and
       ``slice-route-12``
   * - C2
     - The strip's spine density, end margins and channel widths were stock
       values.
     - Moderate
     - Channels hold a halo on each side and rows for one strap of each net
       (7.776 um at most), and the outer halos reach the die's ends.
     - ``make top-check`` prints the ratio, 4.47 in run ``top-route-9``
   * - C3
     - The top's setup fell by some 200 ps at the clock tree, at clock-gate
       enables, and closed only by the ECO.
     - Serious
     - Clock gates stand at their registers' centre, and placement repairs
       their enables against an early-clock estimate.
     - Run ``top-route-9``: routed +25.6 ps, the ECO changes no cell
   * - C4
     - Hold repair put about 9,500 buffers into the top, 6,938 of them on
       scan paths.
     - Moderate
     - The chains are reordered by clock leaf once the tree is built.
     - Run ``top-route-9``: 4,280 buffers, 1,172 on scan paths
   * - C5
     - The slice's worst setup path ran from ``scan_in`` through eight hold
       buffers.
     - Minor
     - The hold buffers are kept and a lockup latch judged against them
       (see the slice floorplan, section Port budgets). The path has 34.6 ps
       of slack at the new outline.
     - Run ``slice-route-12``
   * - C6
     - The flat margins of 6.0 ps setup and 2.2 ps hold were thin.
     - Moderate
     - No change of its own: the outline, gate placement and reordering
       together. Read with the flat script of commit ``35bcd2e``, which
       takes the port delays' reference register at the extracted mean,
       the margins of run ``top-route-9`` are 13.7 ps of setup and 2.6 ps of
       hold (fast corner, output ``n_rsp_data[37]``): the hold margin is
       still thin, though met.
     - ``make top-flat-check``, run ``top-route-9``, record
       ``runs/release-1.1.rst``

Review of the changed plan
--------------------------

The slice's new macro arrangement and the reordering of the scan chains
after the clock tree were reviewed as the plan was, by one pass given only
the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With the passages left mostly to wires, the channel and port logic
       run far above 54% and may not route.
     - Serious
     - The rows outside the columns start at 66.5% and the passages take
       cells up to 30%. Detailed routing must close.
     - Run ``slice-route-12``: no gcell edge short, no router violation,
       sign-off drc and routing
   * - L2
     - The channel's traffic to the port logic, write data, address, read
       data and key fields, passes only through the passages.
     - Serious
     - The read select of the first data column and the key SRAM's cells
       stand in the channel, and global routing is judged there.
     - Run ``slice-route-11`` (attempt a3c), run ``slice-route-12``
   * - L3
     - The SRAM paths across the columns have no timing budget of their own.
     - Moderate
     - Sign-off times every path at three corners with the routed
       parasitics. Paths through an SRAM are estimates (typical view).
     - Sign-off slack of run ``slice-route-12``
   * - L4
     - The channel holds 44% of the cells between two macros and may drop
       too much.
     - Minor
     - Each net has an M5 strap every 8.64 um, so the channel holds one of
       each.
     - Sign-off ir of run ``slice-route-12``
   * - L5
     - The plan's sizes still named the earlier outline.
     - Minor
     - The plan gives the new outline with its runs.
     - The plan, section Measured sizes
   * - L6
     - The hold budget at the slice's scan inputs must cover every source
       that drives them, and the crossing from a slice into the spine needs
       hold repair in the spine.
     - Moderate
     - The budgets are stated in the slice floorplan, and the top repairs
       hold in the shift mode.
     - ``make top-flat-check`` in both modes at both corners
   * - L7
     - Reordering can change the flop beside a scan port, whose latency the
       port's hold repair assumed.
     - Moderate
     - Setup and hold are repaired after the reordering, in both modes.
     - Sign-off slack of runs ``slice-route-12`` and ``top-route-9``
   * - L8
     - The chain order changes after the checks that read it, and an
       end-to-end shift passes even with a wrong order map.
     - Moderate
     - The chains of each final database are traced into
       ``scan_chains_final.txt``, which the shift simulation and the hand-off
       use. The shift checks lengths and polarity, and reads every flop
       to check its place in the report.
     - ``make slice-scan top-scan``, and the swapped-flop cases of
       ``make scan-faults``
   * - L9
     - Reordered scan wires can load functional outputs.
     - Minor
     - A hop across leaves is priced as 4 um of wire, so no long hop is
       chosen, and setup is repaired after the reordering.
     - Runs ``slice-route-12`` and ``top-route-9``

Change review of release 1.1
----------------------------

The request for release 1.1 was reviewed by one pass. The reviewer was given
the requirements, the released specification and plan, and the request. Each
row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - All 64 new registers go on one scan chain, which then has 2,505 spine
       flops against 2,441 on the others. The chain check fails, and the
       chip's patterns shift that chain by the wrong length.
     - Serious
     - The ECO stage splits the new registers over the four chains in
       groups of 16, an even count, so each chain keeps its polarity. Each
       chain then has 2,457 spine flops.
     - ``make eco-checks``: the top's floorplan and scan check on the ECO
       layout, and the scan shift through every traced chain
   * - E2
     - The ECO top meets the command's listed drop fault under a
       configuration name that the row ``eot_top:ir`` does not match.
       ``--release`` admits nothing open.
     - Moderate
     - ``signoff/pending`` gives ``eot_top_eco:ir`` a 'tool:' row with the
       ECO's own figures. The flat drop check on the ECO layout stands in
       for it.
     - ``make eco-signoff``, ``make eco-checks`` (flat drop), record
       ``runs/eco-1.rst``
   * - E3
     - A wrap of a 32-bit counter at the top takes some 10^10 cycles.
     - Minor
     - The wrap is tested in a module test of the patched register block,
       with the counter preset, and is listed as not covered by the top
       bench.
     - ``tools/run_config_wrap.sh`` and its ``+fault=wrong_wrap`` case, in
       CI
   * - E4
     - The first definition of ``retried`` counted an absorbed duplicate
       twice, and missed a probe miss that is answered after probe mode has
       ended.
     - Serious
     - ``retried`` counts one per status-5 response when it is queued
       north, whether or not probe mode has ended by then. An absorbed
       duplicate shares that response.
     - The interface specification, section Registers; the bench's
       ``counters`` run
   * - E5
     - CI would not run the shipped 1.1 design.
     - Moderate
     - CI applies ``eco/`` to a copy, synthesizes it, and runs the ECO
       configuration's function checks and early check. It also runs the
       wrap test.
     - ``tests/ci.sh`` steps ``eco-synth``, ``eco-function``, ``eco-early``,
       ``eco-wrap`` and ``eco-wrap-fault``

Rows E3 and E5 describe release 1.1, in which the RTL and bench changes were
patches applied to a copy. Release 1.2 folds them into the sources, and the
wrap test runs on ``rtl/`` (``tests/ci.sh`` steps ``config-wrap`` and
``config-wrap-fault``).

Change review of release 1.2
----------------------------

The request for release 1.2 was reviewed by one pass, given the requirements,
the released specification and plan, and the request.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The verdicts first asked for cannot occur. A slice power goal on the
       pending list leaves the slice OPEN and the top OPEN on ``levels``,
       and ``--release`` at the top fails on the command's lumped drop
       analysis at any slice power.
     - Serious
     - The slice is asked to pass, or to be OPEN on a listed power goal
       alone. The top is OPEN on ``ir`` (and on ``levels`` only if the
       slice's goal is listed), and FAIL on ``ir`` alone with
       ``--release``.
     - The release 1.2 record, ``runs/release-1.2.rst``
   * - F2
     - Old releases rebuilt beside today's lock fail. The RTL of 1.0
       refuses the 1.1 bench's reads of indices 7 and 8, and at ``0acc7a4``
       the bench patch no longer applies to a locked ``tb/`` that already
       holds it.
     - Serious
     - Releases 1.0 and 1.1 are rebuilt from clean checkouts of their own
       commits, with their own limits and bench, where the sign-off command
       finds no locked limits, so that their lock item reads not
       applicable.
     - Release notes, section Rebuilding releases 1.0 and 1.1
   * - F3
     - Spare flops off the chains fail the project's scan checks, a tied
       clock fails the gate's unclocked-register check, and a
       ``dont_touch`` on a clock leaf's sink stops the tree builder.
     - Serious
     - Spare flops have their clock pins tied low and are off the tree.
       The scan checks and the gate exempt them by name (``spare_``), and
       a functional flop off its chain or with a tied clock still fails.
     - ``tests/flow/test_spare_flops.py`` (a functional flop off its
       chain, a functional register with its clock tied), in CI; the
       slice's and top's checks on both release layouts
   * - F4
     - A bump plan symmetric about the centre puts the east VDD bump
       3.08 um off any VDD strap, so the M9 grid and the abstract's supply
       pins would move.
     - Serious
     - The shifted bump rows move toward the centre on the present straps,
       so each end has a bump of each net within 22.5 um of its edge. The
       top's pins are held to release 1.0's table.
     - Top floorplan, sections Bumps and Flat drop; ``make top-flat-ir``;
       ``make top-pin-compare`` in CI
   * - F5
     - A goal on the top's whole power counts each slice four times, so a
       slice that misses its goal would need the spine 15 to 20% lower.
     - Moderate
     - The top's goal is on its own cells, ``power_mw`` less
       ``macro_power_mw``.
     - The locked top limits; ``goals`` of the top's sign-off

Power changes of release 1.2
----------------------------

The RTL of release 1.2 changes only for power. Each row gives the power
report that calls for the change (record ``runs/power-1.1.rst``) and what
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Finding
     - Severity
     - Change
     - Covered by
   * - P1
     - Each SRAM draws 2.69 mW on its clock pin at every edge, 13.45 mW a
       slice, while its chip enable is high in 51 to 76% of the cycles.
     - Serious
     - A clock gate in each SRAM wrapper, opened by the chip enable. Read
       data then holds between accesses, where an idle edge left it
       unknown.
     - Bench, coverage and mutants of the slice; equivalence at both
       levels; the slice's power goal
   * - P2
     - The tracker's 512 state and flag registers run free at 0.624 mW and
       change in 2.6% of the cycles or fewer. A gate opened while an entry
       is in use was open 90.7% of the cycles and drew more (0.787 mW).
     - Moderate
     - A clock gate for each entry, opened when its state or a flag
       changes, and in reset.
     - Bench, coverage and mutants of the top; equivalence; the top's
       power goal
   * - P3
     - The six 32-bit configuration counters run free at 0.232 mW and most
       cycles carry none of their events.
     - Minor
     - A clock gate for each counter, opened by its events and in reset.
     - Bench and the wrap test of the register block; equivalence

Change review of release 1.2.1
------------------------------

The counter freeze of release 1.2.1 and its metal-only ECO were reviewed by
one pass, given the requirements, the released specification, the register
RTL, the spare and scan plans and the ECO scripts of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The refusal rule said that only bit 0 of ``control`` may change while
       the table is on. A model written from it refuses a write of ``0x3F``
       that the RTL accepts, and the counters could not be frozen while the
       table runs.
     - Serious
     - The rule names bits [4:1], which may not change with the table on.
       Bit 5 may change either way, and a refused write changes nothing,
       bit 5 included.
     - The interface specification, section Refusals; the bench's directed
       write of ``0x3F``
   * - G2
     - The spare flop's only output is inverted, so the chain that gains the
       freeze flop reaches ``scan_out`` inverted and fails the top's upright
       check.
     - Serious
     - Every chain is kept upright at ``scan_out``, for example with a spare
       inverter behind the freeze flop.
     - The top's scan check and scan shift on the ECO database
   * - G3
     - At the top, a replay, a full-set wait, an absorbed duplicate or
       another packet's refusal never falls on a configuration write's edge,
       since a write waits for a quiescent table and takes the one outcome
       of its stage. Neither does an unmatched completion or a status-5
       response, since the spine's own response queue takes one response an
       edge. The edge rules for such events cannot be tested at the top.
     - Moderate
     - The specification states that only the pending step of ``absorbed``
       and ``unmatched`` can fall on a write's edge at the top, with the
       reason for each counter. The register block is tested with events on
       the writes' own edges.
     - The interface specification, section Counter freeze; the bench's
       before-and-after runs; the register block's module test of exact
       coincidence
   * - G4
     - The lock compares ``tb/``, not the patched bench, so a patch that
       dropped a check would pass unseen.
     - Moderate
     - The bench patch only adds runs and checks. Every expected value of
       the 1.2 bench that it changes is listed in the ECO's run record with
       the rule of the specification that changes it.
     - The bench patch and the ECO's run record; the lock item of
       ``eot_top_eco``, which includes ``signoff/eot_top.limits.toml``
   * - G5
     - With a low tie only, an AO32 whose unused input of the three-input
       AND is tied low loses that term and computes its other term alone.
     - Serious
     - An unused input of an OR term is tied low, and an unused input of an
       AND term is joined to another input of the same term.
     - The spare tying rule; equiv on the ECO top
