Verification
============

The top-level testbench checks ``eot_top`` against the interface
specification, and nothing else. It was written from that document alone and
looks only at the ports of ``eot_top``. The slice partition has its own bench.

The testbench has three parts:

- ``tb/eot_ref_model.sv`` holds the reference model, a class that keeps the
  table as the specification describes it: stored results by slice, set and
  way, the hash, the keys in flight, the probe entry, the registers with their
  refusal rules, and the counters.
- ``tb/eot_tb_pkg.sv`` holds a random number generator that gives the same
  sequence in every simulator, and a solver that finds keys whose hashes land
  in chosen sets.
- ``tb/eot_tb.sv`` is the top module ``eot_tb``. It drives the link layer and
  plays the atomic unit, passes every transfer to the model, and holds the
  runs.

Running the bench
-----------------

Run every bench run from the repository root with::

    tests/run_bench.sh

The script builds the bench once in Verilator under ``build/bench`` and prints
one line for each run, with its time and any figures, then a final line
``N passed, N failed``. It exits with a non-zero status when a run fails. Name
runs on the command line to run only those, for example
``tests/run_bench.sh +test=latency``. Each run's log is kept in
``build/bench``.

A run is chosen with ``+test=NAME``. ``+seed=N`` changes the random traffic
(the default is 1), and ``+period_ns=N`` sets the clock period (1.0 ns). A run
ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the
first error and stops. Every run has a watchdog. The runs in a four-state
simulator are described in ``tools/``.

What is checked
---------------

The model predicts the following, and the bench compares them with the ports:

- every request word sent south, exactly and in order;
- every response word sent north, as a multiset, because the specification
  leaves the order of responses free;
- every configuration response, with the value that a read must return;
- that no key goes south a second time while it is held;
- which completions must wait for a free way, from the set choice (less loaded
  set, ties alternating from west after reset).

These checks hold at every edge of every run:

- while ``n_rsp_valid`` or ``s_req_valid`` is low, its data output holds the
  last word transferred, or zero since the last reset;
- a valid output stays high with the same data until its transfer;
- every ready is low on edges R+1 to E+3 of a reset, both output valids are
  low on edges R+2 to E+3, and every ready is high on edge E+4.

Every run ends by draining all traffic, checking that the ports are idle with
every ready high, and reading every register. The counters must then match the
model exactly.

Some outcomes depend on timing that the specification does not fix. A
duplicate that arrives after its original has finished inside the table, but
before the original's response has left, may be absorbed or replayed. The model
accepts either, and the counters must still add up (absorbed plus replayed
equals the duplicates). Directed parts of runs keep the timing under control
and set the model to strict, so that such a duplicate must be absorbed. A
configuration packet that waits for quiescence is applied by the model at its
place in the request stream, and the model checks that every earlier key has
finished by the time the packet is answered.

The bench observes a delete only through a later lookup. To see that a key
was deleted, directed steps request a released key again once the table has
been idle for 200 cycles, which the link layer would not do, and expect it to
go south. The lookup rule fixes that outcome, because a delete clears the
stored entry of its key. The same steps then store the key again.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 15 50 12 23

   * - Run
     - What it covers
     - Review rows
     - Protocol cases
   * - ``+test=workload``
     - New atomics offered every cycle with evenly spread keys, atomic-unit
       round trips of 70 to 95 cycles, releases of every key. Starts from an
       empty table and prints ``FIGURE cycles_per_atomic``, measured over the
       atomics after the first 1,000, and the load of each slice. Fails above
       2.0. Then 3,000 more atomics with 25% retries, and keys released up to
       1,500 cycles after their response, so that stored keys are retried.
     - R4, R6
     - 
   * - ``+test=latency``
     - One miss and one hit for a key in each pair of slices, uncontended.
       Prints ``FIGURE miss_latency_cycles`` and
       ``FIGURE hit_latency_cycles``, and fails unless every transfer is on
       edge 8.
     -
     - 
   * - ``+test=collisions``
     - Back-to-back duplicates of a new and of a stored key, duplicates
       during the round trip, a request and a release on one edge, a release
       while the retry waits in the north skid or input register, a release
       while the retry's lookup waits for a response credit, a release of a
       key in flight, a deferred delete ahead of another delete, a
       configuration packet (a read, a control write and a refused seed
       write) with a retry and its release behind it, a release with two
       retries in flight, the younger behind a packet, at 11 timings, a
       delete and a lookup in the cycles after an insert into their set at 8
       timings, a repeated completion, a completion of an unknown key, and a
       release range across the sequence number wrap. The tracker filled
       with 64 misses that are all released in flight, then again with the
       complement of every key. A release of a key whose insert waits for a
       response credit, once after an insert into each slice.
     - R2, R3, R9, S2, S3
     - ``release_overtakes_retry``, ``config_and_deferred_delete``,
       ``delete_flag_youngest``, ``command_after_insert``,
       ``repeated_completion``
   * - ``+test=fullsets``
     - Sixty inserts into four families of keys that share two west and two
       east sets, with deletes, checking the set choice and tie alternation.
       Two completions into a set one way short of full. Full sets with the
       tracker full: ``s_cmp_ready`` low, a later completion not accepted,
       probe mode (stored key replayed, new key answered with status 5, held
       keys absorbed), a release that lets the waiting completion in, the
       key answered with status 5 sent south once when requested again, and
       insert, delete and insert into one way. A release swept over 20
       timings around the edge that frees its retry's entry, each followed
       by an insert into the way it frees. Then a sweep of 4,096 keys
       that fills every way of every set of every slice, replays every key,
       releases every other key and requests it again, and stores every key
       once more after the table is turned off and on. Last, full sets with
       the atomic unit stopped and the request FIFO full (stored key
       replayed, new key answered with status 5), and a packet waiting when
       probe mode begins, which is refused.
     - R1, R7, S1, S4
     - ``two_inserts_one_set``, ``full_sets_probe``,
       ``delete_without_index``, ``delete_flag_on_free_edge``,
       ``fifo_full_probe``, ``config_in_probe_mode``
   * - ``+test=tracker``
     - 64 misses held at the atomic unit: exactly 64 go south, 66 are
       accepted, then ``n_req_ready`` stays low until completions return.
       Retries of 160 stored keys mixed with 40 new keys, all with one
       candidate in the same slice, so that their lookups wait there and the
       other half answers first, once for an east slice and once for a west
       one. A retry replayed behind two misses held at ``s_req`` while its
       freed entry is taken by a new miss. A retry whose other half waits
       behind an insert with one tracker entry left, at 8 timings. Then
       2,500 new atomics with 40% retries and round trips of 100 to 160
       cycles, which keeps the tracker nearly full while entries are freed
       and reused.
     - R3, R6
     - ``replay_index_reuse``, ``tracker_index_reuse``
   * - ``+test=config``
     - Reads of every register after reset, unknown indices, writes to read-
       only registers, kinds 0 and 4 to 15, seed and slice writes refused
       with the table on while stored results stay, a pair turned off
       refused, table off (requests south in order without lookup, duplicates
       not absorbed, completions passed north uncounted, releases dropped),
       seeds and enables written with the table off, a completion for a
       request sent while off arriving after the table is on, eight keys
       filling both sets under the new seeds, and table off and on dropping
       stored results.
     - R5
     - ``seed_write_with_results``
   * - ``+test=sliceoff``
     - With ``u_slice_w1`` off: the merged sets of ``w0`` hold keys of both
       slice bits, then new atomics offered one every three cycles, printing
       ``FIGURE slice_off_cycles_per_atomic`` (fails above 3.03). Then the
       same set check with ``u_slice_e0`` off.
     - R10
     - 
   * - ``+test=reset``
     - Reset registers changed first. A four-cycle reset in mid-traffic with
       every valid held high, the held transfers accepted on edge E+4,
       registers back at their reset values. Then a one-cycle reset while 48
       replays wait behind a stalled ``n_rsp_ready``, with no stale response
       afterwards and an empty table. Then a one-cycle reset on the fourth
       edge after a request, while its lookup reads the slice SRAM, with
       every valid held high and the next request accepted on edge R+5.
     - R8, S5
     - ``reset_stale_result``
   * - ``+test=backpressure``
     - ``s_req_ready`` held low until the request FIFO fills, ``n_rsp_ready``
       held low until ``n_req_ready`` falls while releases are still
       accepted, the rate of releases of eight keys and of one key. Twice,
       256 keys released in ranges of eight while 256 replays keep every
       slice busy, so that the delete queues fill, then every released key
       requested again. Then 5,000 new atomics with random gaps on every
       input, random and long stalls on both readies, retries of keys that
       stay stored up to 600 cycles, repeated and unknown completions, and
       configuration reads.
     -
     -
   * - ``+test=counters``
     - Every counter zero after reset. One pair of sets filled, the tracker
       filled with misses held at the atomic unit, and a completion that
       waits on the full sets: probe mode, with two counter reads refused
       because they wait in it, a stored key replayed, and a new key and its
       back-to-back duplicate answered with one status 5. Six rounds of a
       release that ends probe mode with a new key accepted 0 to 6 edges
       after it, so that its probe miss is answered around the edge at which
       the waiting completion goes in, each round followed by a new waiting
       completion. Fails unless one of those status-5 responses leaves after
       ``s_cmp_ready`` has risen. Then every counter's step exactly, every counter
       kept when the table is turned off and on, and a reset while a probe
       miss is looked up and a completion waits: every counter reads zero,
       the cut miss is neither answered nor sent south, and counting starts
       again from zero.
     - E4
     -

Every sequence that the protocol models found (the case files in
``tests/cases``) is a directed step of the run named in the last column.
Where a case leaves a timing open, the step repeats it over the timings
listed. Against the RTL before probe mode counted the request FIFO, the full
FIFO step and the refused packet step of the fullsets run fail, because the
table deadlocks and the retry or the packet is never answered. The steps for
the youngest request's delete flag and for a release on the edge that frees
its entry pass against that RTL as well, so they guard the rules without
having shown a fault.

``tests/run_bench.sh`` and ``tools/run_bench_poppy.sh`` take their runs from
the run list in ``design.json``. In a run of ``tests/run_bench.sh`` on ``rtl/``
(the RTL of release 1.2), all ten runs together took 9.6 seconds of
simulation in Verilator, with the build excluded. The workload, fullsets and backpressure
runs took 1.8, 1.7 and 2.7 seconds, collisions 1.1 seconds, and every other
run less than a second.

Figures
-------

The last run against the current RTL measured these figures.

===============================  ========  ==============================
Figure                           Measured  Limit
===============================  ========  ==============================
``cycles_per_atomic``            1.792     2.0
``miss_latency_cycles``          8         10, and 8 in the specification
``hit_latency_cycles``           8         10, and 8 in the specification
``slice_off_cycles_per_atomic``  3.000     3.0 with one slice off
===============================  ========  ==============================

In the workload run the atomic unit answers after 70 to 95 cycles, but
``s_cmp_ready`` was low for 6,137 cycles with a completion offered, so the
round trips measured at the port reach 125 cycles. The model puts 0.79 of
each slice's SRAM cycles to use in that run. With ``u_slice_w1`` off, ``w0``
is used in 0.98 of its cycles.

Faults that the bench catches
-----------------------------

Each fault below was put into a copy of the RTL, and the runs listed failed.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Failing runs
   * - Tie pointer never toggles, so every tie goes west
     - fullsets
   * - East chosen on equal load regardless of the tie pointer
     - fullsets
   * - Absorbed counter never counts
     - collisions, fullsets, tracker, reset, backpressure
   * - Bit 0 of the absorbed counter read as zero
     - fullsets, tracker, reset, backpressure
   * - Unmatched counter never counts
     - collisions, fullsets, config, reset, backpressure
   * - Delete not checked against the north skid register
     - collisions, backpressure
   * - Delete not checked against the north input register
     - collisions
   * - Delete not checked against the tracker
     - collisions
   * - Completion matched to an entry in any state
     - collisions, backpressure
   * - Duplicate of the key in the probe entry not absorbed
     - fullsets
   * - Hash rows rotated one bit further
     - fullsets, config, sliceoff
   * - Pair check on the west pair only
     - config
   * - Seed writes accepted with the table on
     - config
   * - Output data registers not cleared by the reset
     - reset
   * - Spine leaves reset on the same edge as the slices
     - every run
   * - Readies not forced low by the ``rst_n`` pin
     - reset
   * - Request FIFO full one request late
     - workload, collisions, tracker, reset, backpressure
   * - FIFO head ignores the hit recorded in its own slot
     - every run but workload
   * - Completion never waits for full sets
     - fullsets, config, sliceoff
   * - Only the first waiting completion lowers ``s_cmp_ready``
     - fullsets
   * - Release length read from two bits
     - workload, backpressure
   * - Release sequence numbers ORed with the offset
     - workload, collisions, backpressure
   * - Release kept while the table is off
     - config

Three faults were not caught. A replayed counter that drops a fourth replay
in one cycle, one response credit fewer for each slice, and deferred deletes
that always give way to new ones change no output that the specification
fixes in these runs.

Mutants
~~~~~~~

The sign-off command's mutant check runs every run against single-bit
mutants of the RTL. At the slice level the mutants are put into
``u_slice_w0``, and the top-level bench runs them. The sign-off runs of
``make signoff`` (runs ``slice-route-12`` and ``top-route-9``) gave these
results.

=============  ===============  ===============  ==========================
Level          All modules      Control logic    Needed
=============  ===============  ===============  ==========================
``eot_top``    30 of 30         20 of 20         26 of 30 and 14 of 20
``eot_slice``  29 of 30         20 of 20         26 of 30 and 14 of 20
=============  ===============  ===============  ==========================

The mutants below survived the runs as they stood before the sweep, the
deferred deletes over a full tracker, the release behind a waiting insert,
the deletes among replays and the lookups held in one slice were added.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Mutant
     - Failing run
   * - One valid flop of a set inverts on every edge that does not write
       the set (``e1`` set 135 way 1, and ways 2 and 3 of one ``w0`` set)
     - fullsets
   * - One valid flop of ``w0`` stuck at zero
     - fullsets
   * - Way 3 of ``w0`` compared in a lookup whether valid or not
     - fullsets
   * - One set of ``w0`` not cleared by the reset or by turning the table off
     - fullsets
   * - A valid update not forwarded to the next command of the same set
       in ``w0``
     - fullsets
   * - Set 175 of ``e0`` written with the valid row of every other set
       that is updated, and never with its own
     - tracker
   * - The oldest-entry pick of the east delete queue taking two entries
     - backpressure
   * - Entry 5 of the east delete queue loaded on every edge
     - backpressure
   * - The delete flag of one tracker entry not kept, so a deferred delete
       is lost
     - collisions
   * - Bit 5 of the key ignored in one tracker entry's delete match
     - collisions
   * - An insert result of ``e0`` seen while its result valid is low
     - collisions
   * - The east half of tracker entry 23 taken as answered
     - tracker

One mutant survives at the slice level. It resets bit 5 of ``result_index``
to one. The slice holds ``result_index`` while ``result_valid`` is low, and
the specification fixes neither that value nor its value after reset. The
spine reads ``result_index`` only with ``result_valid``, so no output of
``eot_top`` changes, and the bench does not see the slice's ports.

Coverage
~~~~~~~~

The sign-off command's coverage check counts the RTL lines and branches that
all runs together reach, and continuous integration runs it at both levels.
The slice's bench reaches all 97 lines and 42 branches of the slice. The
top-level bench reaches 594 of 600 lines (99%) and 264 of 269 branches
(98.1%); the limit is 90% of each. What is not reached:

- The ``default`` arms of the slot and entry state machines in
  ``eot_completion`` and ``eot_tracker``, which no legal state reaches.
- A completion slot that waits in ``RETRY`` and is not relaunched on the next
  edge.
- A probe that finds a delete flag on its entry when the probe is released,
  and a waiting probe that a deferred delete takes.

No line or branch is excluded.

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off command runs every bench run on the synthesized and the final
netlist from random start states. At the top the slices are simulated as
their RTL, and a slice's ``rst_n`` pin comes from a register of the top,
which holds its random start value until the first edge. The slice's
assertions therefore stay off until the pass action of the assertion
``reset_pin_sampled`` has seen that pin low once. Synthesis and the
equivalence reference drop assertions as they read the RTL, so this flag
never becomes a register. With the flag, 16 of the 18 top-level gate-level
runs passed on the netlists of run ``top-route-5``, which predate the
spine's probe mode; the two ``fullsets`` runs failed on that old spine, as
expected.

Not covered
-----------

- Scan: ``scan_en`` is held low and ``scan_out`` is not checked. The chains
  are checked on the final netlists by the scan shift simulation.
- That no slice command follows an insert on the next edge. This bench sees
  only the ports of ``eot_top``, so the step for it checks the outcome of the
  insert, the delete and the lookup.
- Counter wrap at 2^32 would take too long to reach.
- A second request that finds no free tracker entry while the probe entry is
  busy.
- The exact edge at which ``s_cmp_ready`` or ``n_rel_ready`` falls, which the
  specification does not give. Only the outcome is checked, and the number of
  requests accepted with ``s_req_ready`` low is checked as at least 10.
- Completions that arrive while a packet that turns the table on or off waits
  for quiescence. Whether such a completion is counted as unmatched depends on
  timing, so the runs avoid it.
- Queued deletes dropped when the table is turned off, because the specification
  does not say when a queued delete is done, and an empty table shows no
  difference.

Unknown values after reset
--------------------------

A short four-state simulation checks that no control output is unknown after
reset. ``tools/run_xcheck.sh`` runs the bench ``tests/fourstate/eot_xcheck.sv``
in the four-state simulator: an 8-edge reset, then three misses, their
completions, a replayed retry, a release and a read of the control register.
On every edge from E+3 on (see the interface specification, section Reset),
the bench checks that ``n_req_ready``, ``n_rel_ready``, ``n_rsp_valid``,
``s_req_valid`` and ``s_cmp_ready`` are known, and that ``n_rsp_data`` and
``s_req_data`` are known while their valid is high. The clean case gives 416
passed, 0 failed. To show that the check can fail, the script also runs a
fault case that holds ``rst_n`` unknown through the reset, which must end with
``n_req_ready is unknown on edge E+3`` and a failing exit. The script passes
only when both cases give the expected result, and then prints
``2 passed, 0 failed``. ``make signoff`` runs it, and continuous integration
does not.

Scan shift
----------

The layout flow swaps every flop for a scan flop after the floorplan,
stitches four chains by location after global placement and reorders them
by clock leaf once the clock tree is built, so the chains exist only in the
netlists. A scan shift simulation checks every chain of the final
netlist of each level. Run it with::

    make slice-scan
    make top-scan

Both targets first trace the chains of the final database into
``scan_chains_final.txt`` (``flow/scan/chains.tcl``), in the format of the
stitching's report, with one inverter named for each hop that inverts. They
then run ``tools/run_scan_shift.sh``, which takes the netlist and that chain
report by default, and other paths with ``--netlist``,
``--chains``, ``--slice-netlist`` and ``--slice-chains``. Its output goes to
``build/scan/slice`` or ``build/scan/top``, or to the folder given with
``--out``.

``tests/scan/prepare_shift.py`` reads the chain report first. It checks that
every element listed is an instance of the netlist, a scan flop in the slice,
and a slice, a scan flop or an inverter in the top, and works out the number
of flops and the inversion of each chain. The scan flop has only an inverting
output, and a chain whose flops invert ends in an inverter, so no chain
inverts as a whole. A top chain passes through the four slices and its part
of the spine in the order that the report gives, and the final netlist of the
slice stands in for all four instances.

=============  ===============  ========  ======  ====================
Level          Flops per chain  Inverted  Cycles  Bits checked a chain
=============  ===============  ========  ======  ====================
``eot_slice``  828              no        2,056   1,228
``eot_top``    5,753            no        11,906  6,153
=============  ===============  ========  ======  ====================

The bench ``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` high and ``rst_n``
high from the start, with the netlist starting from unknown values and every
functional input at zero. It clocks at 100 MHz and drives each ``scan_in``
with its own pseudo-random sequence for twice the chain length plus 400
cycles. Each bit that leaves ``scan_out[i]`` from cycle L on, for a chain of L
flops, must equal the bit driven L cycles before. A wrong bit, or an unknown
value on ``scan_out`` once the chain is full, fails the chain. The bench then
looks for the delay and polarity under which the bits seen do match, and
prints a ``FAIL chain`` line with the expected and the observed length, the
first wrong bit and the number of unknown bits. The run ends with a line such
as ``scan shift: eot_slice 4 of 4 chains pass``, and passes only when all four
chains pass and the simulator exits cleanly. A missing file, a report that
cannot be read or an error of the simulator also fails it.

The bench also checks each flop's place in the report. Over the last 64
shift cycles, when every chain is full, it reads the output of every flop
that the report lists, by its hierarchical name (through each of the four
slice instances at the top), and compares it with the bit driven at that
flop's stage, inverted once for each flop and inverter from ``scan_in`` up to
that output. ``prepare_shift.py`` writes the reader
(``scan_flop_state.sv``) and the list of flops in chain order
(``scan_flops.txt``) into the bench folder. Each chain prints a line such
as ``order: chain 0: 828 flops in report order, each read at 64 stops``. A
chain passes only when its stream and every flop agree with the report. Two
stages whose 64 reads are equal or complementary could not be told apart, so
the line counts such stages. None occurred in the runs below, and no test
covers that branch.

The simulation runs without timing, so hold on the chains is left to the
timing of the shift mode. The order check reads the flops' outputs, so the
inverter at the end of a chain is checked by the stream alone.

Results
~~~~~~~

In ``make signoff`` (runs ``slice-route-12`` and ``top-route-9``) all four
chains of both levels passed, on the chain reports traced from the final
databases. The order check, added after that run, was run on the same final
netlists and reports: every one of the 3,312 slice flops and 23,012 top flops
(the four slices' included) held the bit that the report's order predicts,
in under 5 seconds of simulation at the top. Every flop of the 233 clock gates of the flat top (21 in each
slice) is on a chain, so a gate that ``scan_en`` did not open would
fail the chains through its flops.

``make scan-faults`` runs ``tests/flow/test_scan_shift.py``, which writes
broken copies of both netlists and reports into ``build/scan/faults`` and
expects each of them to fail. It passes when every case does what the table
below says, and then prints ``13 passed, 0 failed``. It took 20 to 30 seconds.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Result
   * - Clean slice and clean top
     - 4 of 4 chains pass at each level
   * - Flop 100 of slice chain 1 takes its scan input from chain 2
     - chain 1 fails, no delay matches, chains 0, 2 and 3 pass
   * - Flop 300 of slice chain 0 bypassed
     - chain 0 fails, observed 827 flops, inverted
   * - Scan input of flop 400 of slice chain 3 left open
     - chain 3 fails, all 1,228 bits unknown
   * - Report one flop short on slice chain 2
     - chain 2 fails, expected 827 flops, observed 828
   * - Report line that cannot be read, netlist missing
     - setup fails before the simulation
   * - Netlist with a syntax error
     - the simulation fails
   * - Spine flop 1,001 of top chain 2 bypassed
     - chain 2 fails, observed 5,752 flops, inverted
   * - Top report whose inversion column disagrees with the inverter it
       lists on chain 1
     - setup fails before the simulation
   * - Slice report with flops 500 and 501 of chain 1 swapped
     - chain 1 fails on order alone: the stream matches, 2 of 828 flops
       differ from the report, and both are named
   * - Top report with spine flops 700 and 701 of chain 3 swapped
     - chain 3 fails on order alone, 2 of 5,753 flops differ
