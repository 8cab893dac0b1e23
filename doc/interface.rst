Interface specification
=======================

Chamonix-EOT is the execute-once table of one scale-out fabric port. It sits
between the link layer (north) and the atomic unit (south), and makes sure
that an atomic that the sender retries is executed once and answered with its
original result. This document gives everything that can be seen at the ports
of ``eot_top`` and of its partition ``eot_slice``: words, codes, registers,
timing, reset and the outcome wherever two operations meet. It is written so
that you can verify the design from it alone.

Top-level ports
---------------

Every interface is valid/ready. A transfer happens on a rising edge of ``clk``
at which valid and ready are both high. Every functional output is driven by
a register, and so is ``scan_out`` once the chains are stitched.
A sender must hold valid and data until the transfer. While ``n_rsp_valid``
or ``s_req_valid`` is low, its data output keeps the value of the last word
transferred, and is zero from edge R+2 of a reset (see Reset) until the
first transfer after it.

=================  =====  =========  ================================================
Port               Width  Direction  Description
=================  =====  =========  ================================================
``clk``            1      in         The only clock, 1.0 GHz
``rst_n``          1      in         Synchronous reset, active low
``n_req_valid``    1      in         Request from the link layer
``n_req_ready``    1      out
``n_req_data``     192    in         Request word
``n_rel_valid``    1      in         Release from the link layer
``n_rel_ready``    1      out
``n_rel_data``     32     in         Release word
``n_rsp_valid``    1      out        Response to the link layer
``n_rsp_ready``    1      in
``n_rsp_data``     96     out        Response word
``s_req_valid``    1      out        Request to the atomic unit
``s_req_ready``    1      in
``s_req_data``     192    out        Request word, exactly as received
``s_cmp_valid``    1      in         Completion from the atomic unit
``s_cmp_ready``    1      out
``s_cmp_data``     96     in         Completion word
``scan_en``        1      in         Scan shift enable, low in functional mode
``scan_in``        4      in         Scan chain inputs
``scan_out``       4      out        Scan chain outputs
=================  =====  =========  ================================================

Words and codes
---------------

The key of an atomic is 29 bits: source (10 bits), epoch (3 bits) and
sequence number (16 bits), in that order from the most significant bit.

.. table:: Request word (192 bits)

   ===========  =====================================================
   Bits         Field
   ===========  =====================================================
   [191:188]    Kind
   [187:184]    Register index (configuration packets)
   [183:155]    Key: source [183:174], epoch [173:171], sequence [170:155]
   [154:128]    Rest of the header, passed south unchanged
   [127:0]      Operands; a configuration write takes its value from [63:0]
   ===========  =====================================================

.. table:: Release word (32 bits)

   ===========  =====================================================
   Bits         Field
   ===========  =====================================================
   [31:22]      Source
   [21:19]      Epoch
   [18:3]       First sequence number
   [2:0]        Count minus one (one to eight sequence numbers)
   ===========  =====================================================

.. table:: Completion and response word (96 bits)

   ===========  =====================================================
   Bits         Field
   ===========  =====================================================
   [95:67]      Key
   [66:64]      Status
   [63:0]       Result
   ===========  =====================================================

.. table:: Request kinds

   ======  =====================  ==============================================
   Kind    Name                   Handling
   ======  =====================  ==============================================
   1       Atomic                 Looked up, then replayed or sent south
   2       Configuration write    Waits for quiescence, then acknowledged
   3       Configuration read     Waits for quiescence, then answered
   other   (refused)              Answered with status 7 without waiting for
                                  quiescence, never sent south
   ======  =====================  ==============================================

.. table:: Status codes

   ======  =====================  ==============================================
   Status  Meaning                Made by
   ======  =====================  ==============================================
   0 to 4  Atomic unit's own      The atomic unit; stored and replayed unchanged
   5       Not executed, retry    The table, in probe mode (see Full sets)
   6       Configuration ack      The table
   7       Refused                The table
   ======  =====================  ==============================================

The atomic unit must never return status 5, 6 or 7. A response made by the
table carries the key field of the request that caused it, and a result of
zero unless a configuration read returns a value.

Normal operation
----------------

Atomic requests
~~~~~~~~~~~~~~~

A request of kind 1 is hashed to one candidate set in the west pair of slices
and one in the east pair (see Hash). In the same cycle its key is matched
against every key held in the pending-key tracker.

- If the key is held, the request is absorbed. It gets no response of its own,
  because the response of the operation in flight answers the sender. The
  absorbed count is incremented.
- Otherwise the key enters a free tracker entry and both candidate sets are
  probed. If one of them holds the key, the stored status and result are
  replayed north (the replayed count is incremented) and the request is never
  sent south.
- If neither set holds the key (a miss), the request is sent south unchanged.
  Misses leave south in the order in which they were accepted north.

A miss keeps its tracker entry until its result is stored. Any request with the
same key that arrives meanwhile is absorbed. The one exception is a request
that arrives after one half of a lookup of its key has hit but before the other
half has answered. The replay may already have left, so such a request is not
absorbed. It is looked up again and gets a replay of its own.

Completions
~~~~~~~~~~~

A completion is matched by key to the tracker entry whose request has been
sent south and has not yet received a completion. The table reads the
occupancy of both candidate sets, adds the inserts already chosen for each set
and not yet written, and stores key, status and result in the less loaded set.
On a tie it alternates between west and east, starting with west after reset.
Only a tie moves the alternation.
The response is sent north once the result is stored, so that a retry that
follows the response always hits. The tracker entry is freed when the slice
reports the insert done. A completion that matches no entry under this rule is
unmatched: it is sent north unchanged, counted, and never stored.

Releases
~~~~~~~~

A release names a source, an epoch and up to eight consecutive sequence
numbers (modulo 2^16). Each becomes one delete, at most one a cycle, in
order. A delete
clears the stored entry of its key in both candidate sets, if there is one.
It makes no response. A release of a key that is not stored has no effect.

Latency
~~~~~~~

With no other traffic and every ready held high, edges are counted from the
edge of the request's north transfer (edge 0).

==================  ==============================  ======
Outcome             Transfer                        Edge
==================  ==============================  ======
Miss                ``s_req`` transfer              8
Hit                 ``n_rsp`` transfer of replay    8
==================  ==============================  ======

The limit for a miss and for a hit is 10.

Rates and sizes
~~~~~~~~~~~~~~~

With all four slices on and keys evenly spread, the table sustains one new
atomic every two cycles, with the atomic unit's round trip (from the ``s_req``
transfer to the ``s_cmp`` transfer of the same key) up to 95 cycles. With one
slice off, its partner carries every lookup and delete of its pair, and the
sustained rate falls to one atomic every three cycles. A sender that offers
more can see deletes fall behind, sets fill and requests answered with
status 5.

==========================  =========
Resource                    Size
==========================  =========
Tracker entries             64, plus one probe entry
Request FIFO                8 requests
Sets                        1,024 (256 in each slice), 4 ways each
Stored results              4,096
==========================  =========

Backpressure
------------

- ``n_req_ready`` falls when the north input and skid registers are full. They
  fill when the tracker has no free entry, the request FIFO is full, the lookup
  queues are full (slices out of response credits), a configuration packet
  waits, or a refused packet waits for room in the spine's own response
  queue, which sends its responses north in the order in which they entered
  it.
- ``n_rel_ready`` falls while the port holds two releases, the one being
  expanded into deletes and the next. A release of n keys is expanded one key
  a cycle, so it is held at least n cycles, and longer while the delete queues
  are full or deferred deletes take their turn.
- ``s_cmp_ready`` falls when a completion finds both candidate sets full, when
  the insert path is full, and when the spine's own response queue is full.
  The completion port holds two completions. One that goes north unchanged
  (unmatched, or with the table off) stays two cycles at the head of the
  port, so after the first two such completions are taken at most one every
  two cycles.
- When ``n_rsp_ready`` stays low, responses fill the slices' response buffers,
  response credits run out, and lookups and inserts stop issuing. Deletes go on,
  because they make no response.
- When ``s_req_ready`` stays low, misses fill the request FIFO.

Full sets and probe mode
~~~~~~~~~~~~~~~~~~~~~~~~

When a completion finds both candidate sets full, it waits, and ``s_cmp_ready``
stays low until a delete frees a way in one of them. The waiting completion
queries its sets again every five cycles, so with no other traffic its
response is on ``n_rsp`` at most 20 edges after the ``n_rel`` transfer of a
one-key release that frees a way in one of its sets. While it waits the table
is in probe mode. A request that cannot enter the tracker in probe mode,
because no tracker entry is free or the request FIFO is full, is looked up
through the single probe entry. A hit is replayed as usual. A miss
is answered north with status 5 (not executed, retry) and is not sent south.
A request whose key is held in the tracker or in the probe entry is still
absorbed. Probe mode lets a sender whose retry waits in the link layer get its
stored result and release it, which is what frees the set. The FIFO counts
too, because an atomic unit whose completion is held back can stop accepting
requests, and the misses then fill the FIFO while tracker entries are free.

Configuration
-------------

Packets
~~~~~~~

A configuration packet (kind 2 or 3) waits in the north input register, at
the head of the request stream, until the table is quiescent: no tracker entry
or probe entry in use, no lookup or insert queued or in a slice, no completion
being placed, and the request FIFO empty. Deletes are not waited for, and
neither are responses that wait in the slices' buffers or on the way north.
An entry that only waits to queue its delete is not in use. The packet then
takes effect in one cycle and is answered on ``n_rsp`` with status 6, or with
status 7 if it is refused. A read returns the register's value in result bits
[63:0].

A packet that waits while the table is in probe mode is refused instead, when
the spine's own responses next have room on ``n_rsp``, because the retries
that would free the full sets are queued behind it.

Registers
~~~~~~~~~

=====  ==============  ======  ========================  ==========================================
Index  Name            Access  Reset                     Contents
=====  ==============  ======  ========================  ==========================================
0      ``control``     RW      ``0x1F``                  [0] table on, [1] slice w0 on, [2] w1 on,
                                                         [3] e0 on, [4] e1 on, [5] counters frozen;
                                                         [63:6] read as zero
1      ``seed_west``   RW      ``0x9E3779B97F4A7C15``    Hash seed of the west pair
2      ``seed_east``   RW      ``0xC2B2AE3D27D4EB4F``    Hash seed of the east pair
3      ``absorbed``    RO      0                         Requests absorbed as duplicates
4      ``replayed``    RO      0                         Results replayed from the table
5      ``unmatched``   RO      0                         Completions that matched no entry
6      ``refused``     RO      0                         Packets refused
7      ``retried``     RO      0                         Status-5 responses (not executed, retry)
                                                         issued by the table
8      ``full_waits``  RO      0                         Completions that found both candidate sets
                                                         full and waited
=====  ==============  ======  ========================  ==========================================

Counters are 32 bits wide, wrap at 2^32 and read as zero above bit 31. They
are cleared by reset alone, and keep their values when the table is turned
off or on. Bits [63:6] of a ``control`` write are ignored.

``retried`` counts one for each probe-entry miss, on the edge at which its
status-5 response is queued north, whether or not probe mode has ended by
then. A duplicate absorbed by the probe entry shares that response and adds
nothing. ``full_waits`` counts each completion once, on the edge at which it
first finds both candidate sets full, however often it queries its sets again
while it waits.

A read takes effect on one edge, and an event of the counter read may be
counted on that same edge. The counters then read as follows.

==================================  ===============================================
Counter                             Event counted on the edge of the read
==================================  ===============================================
``absorbed``, ``unmatched``         Included. These events are counted one edge
                                    after they happen, and a read adds the one
                                    still pending, so a read returns every event
                                    of the cycles before its own.
``replayed``, ``refused``,          Not included. The read returns the value
``retried``, ``full_waits``         before that edge, and the event shows in the
                                    next read.
==================================  ===============================================

Counter freeze
^^^^^^^^^^^^^^

Bit 5 of ``control`` freezes the six counters, so that you can read them one
packet at a time and get values from a single moment. A write can set or clear
it whether the table is on or off. An event is counted only if bit 5 was 0
before the edge on which the event happens. While the bit is 1 no counter
changes, and an event of that time is never counted. Clearing the bit lets
counting go on from the held values. Reset clears the bit, as it clears the
counters.

In the table below, S is the edge of the accepted write that sets bit 5 and
C the edge of the one that clears it. The step of ``absorbed`` and
``unmatched`` is the one described above, added to the counter one edge
after its event.

.. table:: Counting around the writes that set and clear bit 5

   ==================  ============================  ==============================================
   Edge of the event   ``replayed``, ``refused``,    ``absorbed``, ``unmatched``
                       ``retried``, ``full_waits``
   ==================  ============================  ==============================================
   S-1                 Counted                       Counted. The step is added on S.
   S                   Counted                       Counted. The step is added on S+1, though
                                                     bit 5 is then 1, and a read on S+1 adds it
                                                     as pending.
   S+1 to C            Not counted                   Not counted. No step is taken, so none is
                                                     pending after C.
   C+1                 Counted                       Counted. The step is added on C+2.
   ==================  ============================  ==============================================

Since a read returns the counts of the edges before its own, every read of a
counter that takes effect on S+1 to C+1 returns the same value, which counts
every event up to and including edge S. A read of ``control`` returns bit 5. A
packet that is refused while bit 5 is 1 is still answered with status 7, but
``refused`` does not count it.

S and C are edges of accepted configuration packets, and at the ports of
``eot_top`` no event of the six counters falls on such an edge. An accepted
packet takes effect only while the table is quiescent and not in probe mode.
On its edge it is the one request decided at the head of the request stream,
and its answer is the one response that enters the spine's own response queue.

==============================  ==================================================
Events                          Why none falls on the edge of an accepted packet
==============================  ==================================================
``absorbed``, ``refused``       An absorbed duplicate and the refusal of another
                                packet are each decided at the head of the
                                request stream, which decides one request an
                                edge. On this edge it decides the configuration
                                packet.
``unmatched``, ``retried``      Each is counted on the edge at which its response
                                enters the spine's own response queue, which takes
                                one response an edge. On this edge it takes the
                                packet's answer.
``replayed``, ``full_waits``    A replay is counted when a lookup's hit reaches
                                the spine, while its tracker or probe entry is
                                still in use, and a full wait while a completion
                                is being placed. The packet waits until no
                                entry is in use and no completion is being
                                placed.
==============================  ==================================================

At the ports, the only count that can change on S or C is therefore the step
of an ``absorbed`` or ``unmatched`` event on the edge before. A step from S-1
is added on S, and an event on C-1 takes no step. The table's cases of an
event on S or C itself apply to the register block on its own, where an event
and a write can meet on one edge. A packet refused in probe mode does not wait
for quiescence, so replays and full waits can fall on its edge, but it changes
no bit of ``control``.

Refusals
~~~~~~~~

A packet is refused when:

- its kind is not 1, 2 or 3;
- it reads or writes an index above 8, or writes index 3 to 8;
- it writes a seed while the table is on;
- it writes ``control`` while the table is on with bits [4:1] that differ
  from the current ones (bits [4:1] may not change while the table is on,
  and bit 5 may change whether it is on or off);
- it writes ``control`` with both slices of a pair off;
- it waits for quiescence while the table is in probe mode.

A refused packet is answered with status 7 and counted in ``refused`` (see
Counter freeze). It has no other effect, so a refused write of ``control``
leaves bit 5 as it was too.

Turning the table off (bit 0 from 1 to 0) drops every stored result and every
queued delete, deliberately. Responses already made, in the slices' buffers
or on the way north, are still delivered. Turning it on starts with an empty
table. A write that leaves bit 0 unchanged keeps the contents. With the table
off, atomics go south without a lookup and in order, completions go north
unchanged without an insert and are not counted, and releases are accepted and
dropped. A completion that waits in the completion port while a write turns
the table on or off may be counted or not. Requests sent south while the table
is off have no tracker entry, so their retries are not protected.

A slice that is off receives no command. Every set of a slice that is off is
served by the other slice of its pair (see Hash).

Where operations meet
---------------------

Two requests with one key
    The second sees the first however close they are, because the key is
    matched and entered in one cycle. Back-to-back duplicates are absorbed,
    unless the first has already hit (see Atomic requests), in which case
    each gets its own replay.

A request and a release with one key on the same edge
    The request counts first. The delete waits until the request has finished
    (replayed, or stored after its completion), then removes the stored result.

A release while its key is in flight
    A key is in flight while a request for it is in the north input or skid
    register, or held in the tracker or probe entry. Its delete is
    deferred until the key is no longer in flight, and then issued from the
    tracker entry with the same candidate sets. If the key is in flight in
    more than one place, the delete waits on the youngest request: the skid
    register, then the input register (where the request is hashed), then
    the tracker or probe entry. A deferred delete never holds back later deletes.

A release while a request for its key waits unaccepted
    The table cannot see such a request. The link layer must not present a
    release while a request for one of its keys is valid and not yet accepted.

Two completions into one set
    Each sees the other, because inserts already chosen count toward the
    occupancy. An insert always finds a free way.

A repeated completion
    A completion matches only an entry that has been sent south and has no
    completion yet. A second completion for the same key is unmatched.

A lookup and an insert or delete in one set
    Each slice performs one command at a time in a fixed pipeline, and every
    command sees the stored state left by the command before it. The order of
    commands to one slice is chosen by the allocator and is free, except that
    a delete is never issued while its key is in flight.

A retry whose tracker entry is reused
    A request at the head of the FIFO leaves south only if its own lookup
    missed. A lookup that hits marks its own FIFO slot before its tracker
    entry is freed, and a lookup that misses keeps its entry until its
    request has left, so a freed and reused entry is never read for another
    request's payload.

A configuration packet and traffic
    The packet waits for the tracker to drain. Requests behind it wait in the
    skid register. Releases go on and their deletes are deferred as usual, and
    deferred deletes do not hold the packet back.

A configuration write and stored results
    Seeds and slice enables can be written only with the table off, and
    turning the table off drops its contents. A stored result is never lost
    while the table stays on.

Reset
-----

The reset covers the whole design and is synchronous. Let edge R be the first
edge that samples ``rst_n`` low, and edge E the first edge after it that
samples ``rst_n`` high. ``rst_n`` is registered at the top, and again at the
entry of each slice.

==========================  ==========================================
Part                        Edges at which it is held in reset
==========================  ==========================================
Spine and top registers     R+1 to E+2
Slices                      R+2 to E+1
==========================  ==========================================

- Every ready (``n_req_ready``, ``n_rel_ready``, ``s_cmp_ready``) is low on
  edges R+1 to E+3. A transfer on edge E+4 is the first that is accepted.
- ``n_rsp_valid`` and ``s_req_valid`` are low on edges R+2 to E+3.
- A transfer on edge R completes before the reset acts, and is then dropped by
  it like every other operation in flight. A ready cannot fall on edge R
  without a path from the ``rst_n`` pin to the ready pins, which the port
  budgets do not allow.
- The spine is held in reset one edge past the slices, so that it never reads
  a slice output from before the reset, however short the reset pulse.
- The reset clears the tracker, the queues, the response buffers and every
  valid flop, so the table leaves reset empty. Registers return to the values
  in the register table.

Hash
----

Each side has a 64-bit seed S. For a key K (29 bits, K[0] the least
significant), the side's hash H is 9 bits:

    H[j] = XOR over i = 0 .. 28 of ( K[i] AND S[(i + j) mod 64] ),  j = 0 .. 8

H[7:0] is the set. H[8] selects the slice of the pair: 0 the inner slice (w0
or e0), 1 the outer slice (w1 or e1). If the selected slice is off, the other
slice of the pair is used with the same set.

Slice partition
---------------

``eot_slice`` holds 256 sets of four ways. One 256x128 SRAM holds each way's
key and status (way w in bits [32w+31:32w], key in the upper 29 bits), one
256x64 SRAM for each way holds the result, and 256 by 4 valid flops hold the
set occupancy. Every port is registered inside the slice.

=====================  =====  =========  ==========================================
Port                   Width  Direction  Description
=====================  =====  =========  ==========================================
``clk``                1      in
``rst_n``              1      in         Registered once more inside the slice
``cmd_valid``          1      in         Command
``cmd_op``             2      in         0 lookup, 1 insert, 2 delete, 3 probe
``cmd_set``            8      in
``cmd_key``            29     in
``cmd_index``          6      in         Tracker index, returned with the result
``cmd_status``         3      in         Insert only
``cmd_result``         64     in         Insert only
``flush``              1      in         Clears the valid flops of every set
``query_set``          8      in         Occupancy query
``occupancy``          3      out        Valid ways of the queried set, 0 to 4
``result_valid``       1      out        One result for each command
``result_op``          2      out
``result_index``       6      out
``result_hit``         1      out        Lookup or probe hit, delete found, insert done
``rsp_valid``          1      out        Response to the spine
``rsp_data``           96     out
``rsp_credit``         1      in         Returns one response credit to the slice
``scan_en``            1      in
``scan_in``            4      in
``scan_out``           4      out
=====================  =====  =========  ==========================================

Command timing
~~~~~~~~~~~~~~

Counted from the edge at which the slice registers a command (edge 0):

- Edge 1: the key row of the set is read, and for every command but an
  insert all four data words too.
- Edge 2: the result is registered on ``result_*``. A lookup or probe that hits
  writes its response (key, stored status, stored result) into the response
  buffer. An insert writes the key row with the new key and status in its
  first free way (lowest way number), writes the result into that way's data
  SRAM, sets the way's valid flop and writes its response (the command's key,
  status and result). A delete clears the valid flop of the way that holds its
  key.

An insert uses the SRAM on edges 1 and 2, so the spine never sends a command
on the edge after an insert. Every other command can follow on the next edge,
and sees the valid flops and key row left by the command before it. A lookup
compares only ways whose valid flop is set. The slice asserts that an insert
finds a free way. ``flush`` clears the valid flops of every set on the edge
after it is registered. The response buffer keeps its responses. While
``scan_en`` is high the SRAMs are disabled.

Occupancy query
~~~~~~~~~~~~~~~

The set on ``query_set`` is registered at edge t. At edge t+1 ``occupancy``
registers the number of valid ways of that set, as the valid flops stood after
edge t. The query has no valid signal.

Responses and credits
~~~~~~~~~~~~~~~~~~~~~

The response buffer holds 20 responses. The spine issues a lookup, probe or
insert to a slice only while it holds a response credit for that slice, so the
buffer never overflows. The slice sends its oldest response on ``rsp_*``
whenever it holds a send credit. It starts with 2 send credits, uses one for
each response, and gets one back for each cycle with ``rsp_credit`` high. A
response written into an empty buffer with a send credit is on ``rsp_*`` on
the same edge.

Obligations of the neighbours
-----------------------------

- The link layer does not present a release while a request for one of its
  keys is valid and not yet accepted. It may present the release on the edge
  at which that request is accepted.
- The link layer retries with the same key, and does not reuse a key after
  releasing it until the epoch changes.
- The atomic unit returns exactly one completion for each request sent south,
  with the request's key, and never uses status 5, 6 or 7.
- Both neighbours are reset with the table, since a completion or retry of a
  request from before the reset finds no tracker entry.

Version
-------

This is version 1.2.1 of the specification, which release 1.2.1 of the
design implements. Releases 1.1 and 1.2 implement version 1.1. Release 1.1
was made as an ECO on the layouts of release 1.0, and release 1.2 is a new
layout of the same function. Release 1.2.1 is made as an ECO in the metal
layers of release 1.2's top, with the top's spare cells, and keeps the slices
of release 1.2.

=======  ==================================================================
Version  Changes
=======  ==================================================================
1.0      First release.
1.1      Adds the read-only counters ``retried`` (index 7) and
         ``full_waits`` (index 8). A packet that reads or writes an index
         above 8, or writes index 3 to 8, is refused (above 6, and 3 to 6,
         in 1.0). States what a counter read returns when an event of that
         counter is counted on the same edge.
1.2.1    Adds bit 5 of ``control``, which freezes the six counters
         (section Counter freeze). ``control`` reads bits [63:6] as zero,
         and a write ignores them ([63:5] in 1.1). The refusal rule of
         ``control`` names bits [4:1], which may not change while the table
         is on. Its effect on bits [4:0] is that of 1.1, and bit 5 may
         change whether the table is on or off.
=======  ==================================================================

RTL freeze
----------

The RTL of release 1.0 was frozen at commit ``12b65ea``, the last change to
``rtl/``, which keeps the slice's assertions off until its ``rst_n`` pin has
been sampled low. Release 1.1 was that RTL with the ECO's patch applied to a
copy. The patch touched the register block, the completion path and the
spine's wiring only, and its counters count their events as enables, not as
carries into their adders, so that the ECO's logic met timing. Releases 1.0
and 1.1 are rebuilt from their own commits (see the release notes, section
Rebuilding releases 1.0 and 1.1).

For release 1.2 the patch is folded into ``rtl/``, and the RTL changes only
for power. Each change gates a clock whose registers or macro the power
report of release 1.1 shows clocked on edges that change nothing, and none
changes what is seen at the ports:

================================  ===========================================
Clock gate                        Opened by
================================  ===========================================
Each SRAM's clock                 The SRAM's chip enable. Read data holds
                                  between accesses.
Each tracker entry's state and    A change of any of them, and reset.
flags
Each configuration counter        The counter's own events, and reset.
================================  ===========================================

Release 1.2.1 is the RTL of release 1.2 with ``eco/rtl.patch`` applied to a
copy, as release 1.1 was, so that ``rtl/`` still rebuilds release 1.2. The
patch touches the register block alone: a flop for bit 5, the read of
index 0, the enables of the clock gates of ``replayed``, ``refused``,
``retried`` and ``full_waits``, and the steps of ``absorbed`` and
``unmatched``. This document describes the patched RTL.

After the freeze, a change to ``rtl/``, to ``eco/rtl.patch`` or to this
document needs a reason from a sign-off report, a review or a failing test,
and its commit names that reason.
