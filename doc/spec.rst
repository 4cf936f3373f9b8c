l2pf specification
==================

The l2pf block is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses that the L2 tag pipeline reports, learns which lines of a 4 KB region tend to follow an
observed 8-line access pattern, and asks the L2 for those lines before the cores demand them. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher" (Merrell,
Wang, Kalafatis and Gratz, Texas A&M University), sections "Design – Region Table" through
"Design – Filtering". The block is one flat level, top module ``l2pf``, built in ASAP7 with metal up
to M7 and clocked at 900 MHz (1.111 ns).

Ports and registers, and what a user sees at them, are specified in the interface document. This
document specifies the behaviour behind the ports to the clock cycle, so that the Python reference
model (``model/l2pf_model.py``) and the RTL can be built and compared independently. Where the two
disagree, this document decides.

Overview
--------

Every training record names a line. The region table keeps, for each recently touched 4 KB region,
a bitmap of the lines that were accessed (the access bitmap) and of the lines that were prefetched
(the prefetched bitmap). The eight lines at and below the accessed line form the history window,
which is hashed with the line's offset into an index of the pattern table. A pattern entry holds
four 8-bit predictions of the eight lines above the access, with a confidence each. Predictions
above a threshold become candidate lines, which are cleared of lines already accessed or prefetched
and sent to the L2 one a cycle. The top prediction is hashed again as the history of a virtual
access eight lines further up (lookahead), to a depth of four. When a region leaves the table, its
final access bitmap trains the pattern table. Fill feedback tells whether prefetched lines were
used, and weak patterns are filtered.

Address geometry
----------------

=====================  ==============================  =========
quantity               bits of the line address        width
=====================  ==============================  =========
line address           ``addr[45:0]``                  46
offset in the region   ``addr[5:0]``                   6
region address         ``addr[45:6]``                  40
set index              ``addr[11:6]``                  6
region tag             ``addr[45:12]``                 34
=====================  ==============================  =========

Line offsets inside a region are 0 to 63. "Line ``o`` of the region" means the line whose address
is ``{region, o}``.

Units and sizes
---------------

======================  =======================================================================
unit                    contents
======================  =======================================================================
``train_in``            port registers, per-core and hit filter, 8-entry training FIFO
``fb_in``               port registers, feedback stage register
``region_table``        4 tag macros, 4 bitmap macros, 256 region valid flops, slot sequencer,
                        lookup, allocation, forwarding, idle sweep, settle
``pattern_unit``        4 pattern banks, 1,024 entry valid flops, bank arbiter, three lookahead
                        chains, read-modify-write engine, count update queue (4 entries)
``region_trainer``      settled region queue (4 entries), window-pair walker
``candidate_gen``       lookup and chain contexts, usefulness filter and LFSR, mark buffer
                        (8 entries), mask FIFO (8 entries), line expander
``usefulness_sampler``  request sampler macro and its 128 valid flops, feedback match, global usefulness
``issue_queue``         ``QUEUE_ENTRIES`` lines (32, set by trial synthesis), enqueue stage,
                        duplicate check, output register
``apb_regs``            APB slave, configuration registers, handshakes to the core domain
``event_counters``      19 counters of 32 bits in the core domain
======================  =======================================================================

Memories and word formats
-------------------------

Every FIFO and queue in the block refuses a push when it is full at the start of the cycle. An
entry that leaves in the same cycle makes no room until the next one.

Every macro access is registered. The address, enables and write data are presented during a
cycle and taken at the clock edge that ends it, and read data is valid during the next cycle. A
read returns the contents including every write presented in the same cycle or earlier, so the
RTL forwards a same-cycle write to the same row into the read data. The single-port pattern banks
take one read or one write in a cycle.

========================  ===================  ======  ==========================================
instances                 macro                rows    row address
========================  ===================  ======  ==========================================
``u_tag_way0..3``         fakeregfile_64x64    64      set index; one macro for each way
``u_access_map0``         fakeregfile_128x64   128     ``{way[0], set}``, ways 0 and 1
``u_access_map1``         fakeregfile_128x64   128     ``{way[0], set}``, ways 2 and 3
``u_prefetch_map0``       fakeregfile_128x64   128     ``{way[0], set}``, ways 0 and 1
``u_prefetch_map1``       fakeregfile_128x64   128     ``{way[0], set}``, ways 2 and 3
``u_pattern_bank0..3``    fakeram_256x64       256     ``index[9:2]``; bank ``index[1:0]``
``u_sampler``             fakeregfile_128x64   128     ``{line[9], line[5:0]}`` of a sampled request
========================  ===================  ======  ==========================================

A bitmap row is bit ``o`` for line ``o``. The bitmap macros are written with a bit mask, so setting
one access bit or a group of prefetched bits needs no read.

Tag word:

=========  ==========================================
bits       field
=========  ==========================================
[33:0]     region tag
[45:34]    last access time (12 bits, in time units)
[52:46]    access count (7 bits, saturates at 127)
[54:53]    last core
[63:55]    zero
=========  ==========================================

Pattern word:

=========  ==========================================
bits       field
=========  ==========================================
[7:0]      prediction 0
[11:8]     confidence 0
[19:12]    prediction 1
[23:20]    confidence 1
[31:24]    prediction 2
[35:32]    confidence 2
[43:36]    prediction 3
[47:44]    confidence 3
[49:48]    usefulness grade, always the grade of the count
[57:50]    usefulness count
[63:58]    zero
=========  ==========================================

Bit ``i`` of a prediction made at offset ``t`` stands for line ``t + 1 + i``. Slots are kept sorted
by confidence, highest first. A slot with confidence 0 is empty.

Sampler row:

=========  ==========================================
bits       field
=========  ==========================================
[45:0]     line address of a sampled request
[55:46]    index of the pattern that predicted it
[63:56]    zero
=========  ==========================================

Valid bits of regions (256), pattern entries (1,024) and sampler rows (128) are flops, cleared
by reset. Macro
contents are never used while the matching valid bit is clear, so no macro needs an
initialization walk.

Window and hash
---------------

The history window of an access at offset ``t`` is 8 bits, where window bit ``j`` is bit
``t - 7 + j`` of the access bitmap, and bits below line 0 read as 0. Bit 7 is the accessed line
itself. The pattern index is

``index[9:0] = {window[7:0], 2'b00} ^ {4'b0000, t[5:0]} ^ {t[3:0], 6'b000000}``

Clock cycles and slots
----------------------

Core cycles are counted by a free-running cycle counter that is 0 in the first cycle after the
synchronized core reset is released (cycle 0 ends with the first clock edge at which the port
registers capture). The counter sets the read slots of the tag and bitmap macros:

==============================  =====================================
cycle counter                   tag read slot
==============================  =====================================
even                            training lookup
odd, ``counter[3:0] != 15``     empty
odd, ``counter[3:0] == 15``     idle sweep
==============================  =====================================

A slot that its owner does not use stays empty. The time unit is 64 cycles. The 12-bit time
counter ``now`` increments at the end of each cycle whose counter bits ``[5:0]`` are 63.

Training input
--------------

A record with ``train_valid`` set is captured by the port registers at a clock edge (stage T0 is
the cycle after that edge). In T0 the record is filtered and written into the training FIFO at the
end of the cycle. A record is accepted when the global enable is set, its core's bit in
``core_enable`` is set, and either ``train_on_hits`` is set or ``train_hit`` is clear or
``train_pf_hit`` is set. A filtered record counts TRAIN_FILTERED. An accepted record finding the
FIFO full (8 records, counting none that leave in the same cycle) is dropped and counts
TRAIN_DROPPED, otherwise it counts TRAIN_ACCEPTED, and TRAIN_PF_HITS if ``train_pf_hit`` is set.
Records are never refused at the port.

Region lookup pipeline
----------------------

A training lookup starts in an even cycle (T1) whenever the FIFO holds a record at the start of
that cycle, and pops it. A record written at the end of T0 can start in the next cycle.

T1
  The four tag macros are read at the set index.
T2
  Each way hits when its valid bit is set and its tag matches. On a miss, the victim is the
  lowest invalid way, else the way with the largest age ``(now - last_time) mod 4096``, the lowest
  way on a tie. The bitmap macros of the chosen way are read at ``{way[0], set}``.
T3
  On a hit the tag word is written with ``last_time = now``, the count raised by one (saturating
  at 127) and ``last_core``, and the access bit is set by a masked write. On a miss the chosen way
  is allocated. The tag word gets the new tag, ``last_time = now``, count 1 and the core. The
  access bitmap row is written with only the access bit, the prefetched bitmap row with zeros,
  and the valid bit is set. If the victim was valid, it settles by eviction, with the access
  bitmap and count read in T2. The history window is taken from the updated access bitmap and
  hashed. REGION_ALLOCATIONS counts allocations.
T4
  The pattern bank of the index is read (the lookup always wins its bank).
T5
  Candidate masks are formed from the word, and a lookahead chain may start.

A read of a tag or bitmap row includes writes presented in the same cycle, so a lookup two cycles
behind another to the same set sees its update, and a second access to a region whose allocation
is still in flight hits the allocated way. Tag words are written only in T3 of training lookups.

Idle sweep
----------

A sweep pointer (6 bits, reset 0) names a set. In its slot (cycle ``s``) the sweep reads that set's
tags and advances the pointer, so every set is visited within 1,024 cycles. In ``s + 1`` it picks
the lowest valid way whose age ``(now - last_time) mod 4096`` is larger than ``idle_timeout``
(no way when ``idle_timeout`` is 0), leaving out a way that a training lookup allocates in the
same cycle. It clears that way's valid bit at the end of ``s + 1`` and reads its access bitmap
row. In ``s + 2`` the region settles as idle with that bitmap and the count from the tag word.
The tag words read in ``s`` do not include the training write of ``s + 1``, so a region that is
accessed in that cycle can still settle, with the access in its bitmap. The time unit and the 11-bit timeout keep the largest age below 2,048 + 17, so the
12-bit time never wraps unseen.

Settled regions
---------------

Every settle counts REGIONS_SETTLED. A settled region with an access count of at least
``train_min_count`` is pushed to the trainer queue (4 entries), and dropped with SETTLED_DROPPED
when the queue is full. Eviction settles happen in even cycles and idle settles in odd ones, so
there is at most one a cycle.

Settle or allocation of a way kills its set and way. An allocation kills in T3 of the allocating
lookup (an even cycle) and an idle settle kills in ``s + 2`` (an odd cycle), so there is at most
one kill a cycle. A kill in a cycle ends, in that same cycle, every other lookup and every chain
of that set and way. Their masks of that cycle and later are discarded, and those chains make no
further bank request. A lookup killed in T4 makes no bank request. A lookup in T2 is not ended,
and can allocate the killed way. The mark buffer entry of that set and way is freed without a
write. Masks already in the mask FIFO are kept.

Pattern table
-------------

Lookup and lookahead use of a word
""""""""""""""""""""""""""""""""""

A word read at offset ``t`` (the access offset for a lookup, ``t + 8k`` for lookahead step ``k``)
is used only if its entry's valid bit was set in the cycle of the read. Its effective grade is its
grade, except that grade 2 counts as 1 while the global usefulness, as it stands at the start of
the cycle, is below ``global_threshold``.

* The L2 mask is the OR of the predictions whose confidence is at least ``l2_threshold``, empty
  slots included when the threshold is 0. The LLC mask is the OR of the predictions whose
  confidence is at least ``pf_threshold`` and below ``l2_threshold``, empty slots included when
  the threshold is 0, less the L2 mask. Bits for lines above 63 are cleared.
* Grade 0 drops both masks. Grade 1 takes a decision from the LFSR and drops both masks when it
  says so. A decision is taken only when one of the masks is not zero. MASKS_FILTERED counts
  one for each word whose non-zero masks are dropped.
* Lookahead continues from this word to step ``k + 1`` when all of these hold: the effective
  grade is 2 or 3, confidence 0 is at least ``la_threshold``, prediction 0 is not zero,
  ``k + 1 <= depth``, and ``t + 8 <= 62``. The next window is prediction 0 and the next offset
  ``t + 8``.

The LFSR is 16 bits, reset to ``16'hACE1``. A decision drops when ``lfsr[3:0] < drop_rate``, and
then the LFSR shifts once: ``lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}``.
Several decisions in one cycle are taken in the processing order below, each after the previous
shift.

Lookahead chains
""""""""""""""""

Up to three chains are in flight. A chain holds its region, set and way, the offset and index of
its next step, and its step number. A chain step requests the bank of its index. When granted in
cycle ``r``, the word is used in ``r + 1``, and if the chain continues, the next step requests in
that same cycle. A step whose bank is taken requests again in the next cycle.

A lookup whose word continues in T5 starts a chain, whose first step requests in T5. If three
chains are then still in flight, the oldest ends before the requests of that cycle are made and
counts CHAINS_ENDED. A chain ends without a count when its word is unused (entry invalid), when
it does not continue, or when its set and way are killed. LOOKAHEAD_STEPS counts chain step words
that are used, that is, whose entry was valid and whose chain was not killed.

Bank arbitration
""""""""""""""""

Each bank serves one request a cycle, in this order: the training lookup in T4, chain steps
oldest first, then the read-modify-write engine. Requests are made without regard to valid bits.

Training the table
""""""""""""""""""

The trainer walks the head region of its queue from offset 0 upward. For every offset ``t`` whose
access bit is set it makes one pair: the window at ``t`` and the observed prediction, whose bit
``i`` is access bit ``t + 1 + i`` (0 above line 63). After the last pair, the region leaves the
queue. The next set bit is found in one cycle, and a region pushed into an empty queue presents
its first pair in the next cycle. The engine updates the entry at ``hash(window, t)`` with the observed prediction ``P``:

* Entry invalid: it is allocated. Slot 0 gets ``P`` with confidence 1, the other slots are
  empty, the count is 128, the grade is 2 and the valid bit is set.
* A slot with non-zero confidence holds ``P``: its confidence rises by one. If it was already 15
  it stays 15 and every other slot's confidence is halved (shifted right once).
* Otherwise slot 3 is replaced by ``P`` with confidence 1.

The changed slot then moves up past every slot whose confidence is not larger than its own, so the
order stays sorted and the newest change wins a tie. Other slots keep their order. The grade is
kept. Each write counts PATTERN_UPDATES.

Read-modify-write engine
""""""""""""""""""""""""

The engine does one operation at a time, so a trainer update and a count update of one entry
never overlap. Count updates at the head of their queue go ahead of trainer pairs, decided when an
operation starts. An operation samples the entry's valid bit when it starts.

* Trainer update of a valid entry and count update: a bank read request until granted (cycle
  ``r``), the new word is formed in ``r + 1``, and a write request from ``r + 2`` until granted.
  A trainer update keeps the count and grade of the word that it read. A count update raises the
  count by one when ``used`` is set (saturating at 255) and lowers it by one otherwise (saturating
  at 0), sets the grade of the new count, and keeps the predictions.
* Allocation: a write request until granted. The valid bit is set in the cycle of the bank write.
* A count update of an invalid entry does nothing.

The next operation starts in the cycle after the write is granted, or after a count update that
did nothing. The trainer presents its next pair from the cycle after a pair is taken.

Usefulness
----------

Each pattern word carries an 8-bit usefulness count and its grade. Feedback is matched to the
pattern that made a request through the request sampler, a table of recent requests from a
sample of the regions, so a count changes only for feedback on a line that this block requested
and only for the pattern that predicted it.

Request sampler
"""""""""""""""

A request is sampled when bits ``[8:6]`` of its line address are 0, that is, when its region lies
in one of the sets 0, 8, 16 and so on up to 56. A request taken in cycle ``x`` (``pf_valid`` and
``pf_ready`` high) that is sampled is written in ``x + 1`` to row ``{line[9], line[5:0]}`` with
its line address and the index of the pattern whose word made its mask, and the row's valid flop
is set at the end of ``x + 1``. A sampled request always overwrites its row, so the sampler holds
the newest sampled request for each row. Sampling does not depend on the configuration, so
requests that drain from the queue while the global enable is clear are sampled too.

Feedback input
""""""""""""""

A feedback record is captured by its port registers and moves into the feedback stage register
at the end of the next cycle when the global enable is set, counting FB_ACCEPTED. Its lookup starts
in the cycle after that (``c``). The lookup takes one record a cycle and never waits, so at most
one record is in the stage and no feedback is dropped. FB_DROPPED stays 0.

c
  The sampler is read at row ``{fb_addr[9], fb_addr[5:0]}``. The read includes a sample written
  to that row in the same cycle.
c + 1
  The global usefulness (8 bits, reset 128) rises by one on ``fb_used`` (saturating at 255) and
  falls by one otherwise (saturating at 0). FB_USED counts records with ``fb_used``. The record
  matches when the row's valid flop is set at the start of ``c + 1`` and its line address equals
  ``fb_addr``. On a match the valid flop is cleared at the end of ``c + 1``, unless a sample
  writes the row in the same cycle, and a count update (index, used) is pushed to the count
  update queue (4 entries), or dropped with REWRITES_DROPPED when the queue is full at the start
  of the cycle.

Feedback for a line that is not in the sampler changes only the global usefulness. This is the
fallback to global usefulness that the reference gives for patterns whose feedback is not seen
("SPPAM: Signature Pattern Prediction and Access-Map Prefetcher", section "Design - Filtering").
The count of a pattern entry that was allocated again after the request was made is updated as
if the new pattern had made it.

The grade of a count:

===========  =====
count        grade
===========  =====
0 to 31      0
32 to 95     1
96 to 159    2
160 to 255   3
===========  =====

Candidate generation
--------------------

Masks are processed in each cycle in this order: the lookup in T5, then chain words oldest first.
The word of a killed lookup or chain is discarded before anything else, with no LFSR decision and
no count. For the others, the masks and the grade filter are applied as given above, and what is
left is cleared of every
line that is set in the region's access bitmap or prefetched bitmap as they stand at the start of
the cycle, or held for its set and way in the mark buffer, including marks merged earlier in the
same cycle. A mask left with no line is discarded without a count.

A remaining mask is accepted when the mark buffer has an entry for its set and way or a free
entry, and the mask FIFO has room. Entries freed and masks popped in the same cycle do not count
as room. An accepted mask merges its lines into the mark buffer and is pushed to the mask FIFO,
with the index of the pattern whose word made it
(8 masks). A mask that finds no room is dropped and counts MASKS_DROPPED, so a line is never sent
without its mark.

Timing of acceptance
""""""""""""""""""""

The four words reach acceptance from the pattern banks in the cycle of their use, and the
accepted masks are held in staging registers and merged into the contexts, the mark buffer and the
FIFO from those registers in the next cycle. Both paths fit one 1,111 ps cycle only just. The
budget of the bank path at SS on ideal clocks, read from the worst bank path into the fourth
staged entry of the placed release 1.3 design, with the step boundaries taken at the cells that
end each step:

===========================================  ========
step                                         ps
===========================================  ========
bank read, clock to read data                240
word select among the four banks             70
threshold comparisons and the OR of four     220
slots
clearing against the context and earlier     182
words, and the any-line test
acceptance of four words in order            190
staged target select                         148
register setup                               24
uncertainty                                  35
===========================================  ========

That is 1,109 ps, so the path keeps 2 ps on ideal clocks after the placement repair, and the
design relies on the banks' clock arriving earlier than the staging registers' (see Clocking).
Restructured logic that kept every output (held row comparisons, the whole L2 mask held, decoded
thresholds, staged masks realigned into each word's frame) did not add margin once placed
(runs/13). A split of acceptance over two cycles would give it, at the cost of the last cycle that
the latency bound of 11 allows and of a changed cycle of clearing against the bitmaps, and has not
been made.

Mark buffer
"""""""""""

Each entry holds a set, a way and the 64 lines not yet written to the prefetched bitmap. In each
cycle, for each prefetched bitmap macro whose write port is not taken by an allocation, the oldest
entry of that macro is written with a masked write and freed, unless lines were merged into it in
the same cycle, in which case only those new lines remain and the entry keeps its age. A kill of
its set and way frees an entry without a write, and the next oldest entry of that macro is written
in its place.

Line expander
"""""""""""""

Every line carries its mask's pattern index through the expander, the enqueue stage, the queue
and the output register, for the request sampler.

The expander takes the mask at the head of the mask FIFO and sends its lines one a cycle to the
enqueue stage, lowest line first, each at level 0 if it is in the L2 mask and 1 otherwise. The mask
leaves the FIFO in the cycle that sends its last line. A line equal to a line in the issue queue,
the enqueue stage or the output register (while ``pf_valid`` is high) is not sent and counts DUPLICATES, using its cycle. The
expander waits while the enqueue stage holds a line and the issue queue is full at the start of
the cycle.

Issue queue
"""""""""""

The issue queue holds ``QUEUE_ENTRIES`` lines in order, ahead of an enqueue stage register and
behind the output register that drives ``pf_valid``, ``pf_addr`` and ``pf_level``. In each cycle:

* The output register is free when it is empty or ``pf_ready`` is high. A core reset empties it
  at the edge that ends the first reset cycle. A free output register
  loads the oldest queue line, else the enqueue stage line when the queue is empty, else it
  empties. PREFETCHES_ISSUED counts cycles with ``pf_valid`` and ``pf_ready`` high.
* An enqueue stage line not taken by the output register moves into the queue when the queue is
  not full at the start of the cycle. Otherwise it stays. The output register takes the enqueue
  stage line only when the queue is empty, so ``pf_ready`` decides where the line goes but never
  whether it moves.
* The enqueue stage loads the expander's line when it is empty or its line moves.

A line sent by the expander in cycle ``x`` is on ``pf_*`` from ``x + 2`` at the earliest. The
first request leaves nine cycles after ``train_valid`` is sampled, or ten when the record reaches
the FIFO head in an odd cycle.

Latency
-------

==========  ==========================================================
stage       work
==========  ==========================================================
edge 0      training port registers capture the record
T0          filter, FIFO write
T1          FIFO head, tag macros read (even cycle)
T2          tag compare, bitmap macros read
T3          bitmap and tag update, window hashed
T4          pattern bank read
T5          masks formed and marked, chain started
T6          expander sends the first line, duplicate check
T7          enqueue stage, bypass to the output register
T8          ``pf_valid`` high
==========  ==========================================================

Configuration
-------------

The core uses its own copy of the configuration registers, which takes the values sent from the
APB domain and returns to the defaults on a core reset. A change takes effect in the cycle after
it arrives. The registers and defaults are listed in the interface document.

Clocks, resets and modes
------------------------

===========  ===========  ============  ============
clock        port         func period   shift period
===========  ===========  ============  ============
``clk``      ``clk``      1.111 ns      10 ns
``apb_clk``  ``apb_clk``  10 ns         10 ns
===========  ===========  ============  ============

``apb_clk`` is asynchronous to ``clk``. Modes are ``func`` (``scan_en`` low) and ``shift``
(``scan_en`` high). ``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are
active low, asynchronous at the pin, and pass a two-flop synchronizer in their own domain. Every
flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. The
synchronized reset takes effect at the second clock edge after the pin falls, and is released
after the second edge at which the pin is high. The port registers capture first at the third
edge at which ``rst_n`` is high. Every clock gate's enable includes its domain's synchronized
reset, so that a reset reaches flops behind a gate that would otherwise stay closed. The one
exception is the counter holding register, which has no reset and whose gate opens only to load
it. It must keep its copy through a core reset, and it is read only after a load.

A core reset alone clears every valid bit, FIFO, queue, chain, counter and the configuration copy,
resets the cycle and time counters, the sweep pointer, the LFSR and the global usefulness, and
drives ``pf_valid`` low. Training and feedback records are ignored during it. The APB side sees
the core reset through a synchronized status bit. While it is set, both handshake toggles on the
APB side are held at 0 and counter reads complete with ``apb_slverr``. When it clears, the APB
side sends the configuration again. ``rst_n`` must stay low for at least six ``apb_clk`` periods
for the status to be seen.

An APB reset alone returns the configuration registers to their defaults and sends them to the
core when it ends, while the core keeps running. Both request toggles keep their value through an
APB reset alone. The core then sees no configuration transfer before the defaults are sent, and a
counter read after the reset waits for the answer to any request sent before it, so it never
completes on that answer. The reset clears only the record that a counter request was sent.
``apb_ready`` is held low at the port while the synchronized APB reset is asserted, so no transfer
completes on registers in reset. A transfer whose ready register is set at the assert edge is
decided again after the reset, as one still in flight then. The port gate reads only the
synchronizer's last stage.

Configuration crosses to the core as held data, qualified by a toggle that passes a two-flop
synchronizer. The core copies the data and returns the toggle through another synchronizer. A
counter read sends a toggle with the counter number as held data, and the core copies the counter
into a holding register and returns the toggle.

Scan is full scan with ASAP7 ``SDFH`` flops, stitched by location after placement in eight
chains: seven core chains of balanced length and one APB chain. No chain mixes clocks or ends on
a synchronizer's first stage. Clock gates are ``ICGx*`` cells whose ``SE`` pin is ``scan_en``.

Floorplan
---------

The outline is a 1.5:1 rectangle with its long edge north, sized for 52% utilization of the
cells and macros after scan replacement. The synthesis at 32 queue entries gives
7,733 um2 of cells with scan flops and 5,150 um2 of macros, so the core needs 24,775 um2. With a
2.16 um margin all round and the height stepped to whole pairs of 0.27 um rows, the die is
198.45 by 132.30 um and the core 194.13 by 127.98 um, at 51.9% utilization. This outline is
fixed at RTL freeze.

=======================  ===========================================================
placement                reason
=======================  ===========================================================
tag macros, west         two facing stacks of two next to the training pins, with the
                         tag compare in the channel between them
bitmap macros            two facing stacks of two east of the tag macros, with the bitmap
                         stage in their channel, next to the candidate generator
pattern banks, east      two columns, the eastern unmirrored and the western mirrored, so
                         that both pin edges face the channel of the lookahead loop
sampler                  beside the western bank column, since it is read with the banks
issue queue              under the north edge, where the ``pf_*`` pins are
=======================  ===========================================================

All macro pins are on M4 at the macro's west edge, so a facing pair shares one channel. A
channel is as wide as the larger of two needs: escape routing for both pin edges (210 pins each,
on half of the M3 and M5 tracks, 17.3 um) and a row of 14 um, the narrowest that keeps its taps,
plus a 2.16 um keep-out over each pin edge and end caps (19.3 um). Macros have a 1.08 um halo,
and the rows beside a stack are at least 14 um wide or removed. The tallest stack holds two
128x64 macros, 67.2 um plus halos, well under the core height.

Pins are placed by interface: ``clk``, ``rst_n``, ``train_*`` and ``fb_*`` on the west edge,
``pf_*`` on the north edge over the issue queue, and ``apb_*`` and ``scan_*`` on the south edge,
on M4 and M5.

Power grid
----------

The grid has M1 and M2 rails along the rows, and M5, M6 and M7 straps 0.12, 0.288 and 0.416 um
wide, each pair of VDD and VSS straps at a 5.4 um pitch. The M5 straps cross the macros and reach
their M4 supply pins. The M7 straps run the full height of the die, and nothing is drawn on V7 or
above. The grid takes 15.6% of the M6 tracks and 20.3% of the M7 tracks, under the limits of 25%
and 35%. The M6 to M7 vias are placed 78 nm apart, because the generator's default of 34 nm breaks
the V6 spacing rule.

Power enters at the block's pins, which are M7 shapes 1 um long on the straps, 12.6 um apart
along each strap. The VDD pins are counted from the south die edge and the VSS pins from the north
edge. The die is 10.5 pitches high, so every strap has a pin at one end, no point of a strap is
more than 6.3 um from a pin of its net, and the pins of the two nets interleave. Each net has 11
pins on each of its 36 straps.

The static drop limit is 3% of 0.63 V on each rail at the slow-corner workload power, with 1.2 mW
for each 64x64 or 128x64 macro and 1.8 mW for each 256x64 bank. The flow's estimate at placement
is held to 2.5%, because sign-off adds these powers to the macros' Liberty power and so sees more
current.

The drop has two parts. Along M7 it grows with the square of the distance between feeds. Below M7
the current spreads through M6, M5 and the rails, and this part does not depend on the feed pitch.
It is largest at the tag macros, which are 8.4 um wide and draw their current through the one or
two M5 straps that cross each of them. Fed along the whole length of every M7 strap, the grid
drops 13.0 mV on VDD, which is the part below M7. The pitch is the largest of those tried that
keeps the VDD drop under 15.75 mV (2.5%). The runs below share one placement and the flow's
estimate of 90.3 mW, with the inputs toggling at 0.2.

=====================  ============  ==============
M7 feeds               VDD drop      VSS drop
=====================  ============  ==============
whole length           13.02 mV      11.48 mV
every 12.6 um          15.41 mV      13.69 mV
every 15.565 um        16.31 mV      14.75 mV
every 20.354 um        17.31 mV      16.07 mV
every 24.054 um        19.08 mV      17.73 mV
strap ends only        92.01 mV      87.81 mV
=====================  ============  ==============

Straps of 0.544 um at a 4.224 um pitch, the widest that the M7 width table allows, dropped
15.22 mV at a feed pitch of 15.565 um but take 31.8% of the M7 tracks. The narrow straps are kept,
since the closer feeds cost no tracks and M7 also carries signals.

Clocking
--------

Both clocks enter on their own pins: ``clk`` on the west edge and ``apb_clk`` on the south edge.
The macros' clock pins belong to the tree of ``clk``, each on a leaf buffer of its own beside the
registers' leaves. Clock gates sit at the
root of each register group that they serve. A gate that serves more than 16 registers, or whose
registers spread over more than 36 um of half perimeter, is split by location into copies before
the tree is built, each copy placed among its registers and driving them without a tree of its
own. A copy over more than four registers, or over registers spread over more than 18 um, is an
``ICGx4``, whose slew at TT stays under the 60 ps limit up to about 30 fF, the load of 16 clock pins
and 75 um of wire. An ``ICGx2`` over four registers spread over 33 to 36 um reached 45 to 51 ps
at SS on the placement estimate, and one reached 93 ps once routed.

The tree of each clock is one H-tree over the registers' clock pins and the gate copies' clock pins
together, with at most six sink clusters at each branch end. With the builder's default of 15, each
branch end drove a dozen leaf buffers over one long wire, and the leaves arrived 65 ps apart on a
single branch. The builder's insertion delay option is turned off. With it, the builder treated the
gate copies as cells with an insertion delay and built them a tree of their own, which parted from
the registers' tree at the clock port, behind 61 ps of extra head buffers on the registers' side, so
that no path between a gated and a free register had any common clock path to credit.

A gate copy adds its own delay below its leaf, so the free registers arrive early. After the tree
is built, every register group (the registers on one clock net, behind a leaf buffer, a gate copy
or a delay buffer) that arrives more than 14 ps before the median arrival of its clock gets one
``BUFx4`` delay buffer, and the arrivals are timed again before the next of four such rounds. A
group that has its net to itself gets the buffer ahead of its driver. A group whose leaf has other
loads, which includes the tree builder's dummy load cells, is split off behind its own delay buffer,
which then drives the whole group. A delay buffer ahead of a driver takes about 25 to 32 ps at SS,
so the 14 ps is half of one; one that drives a split group took up to 46.5 ps in the trial of runs/14. The tree's cells and the gates are then fixed, so that the
timing repairs cannot resize them.

The macros' clock pins are taken off the clock before the tree is built, and each macro then gets
a leaf buffer of its own beside its pins, fed from the net that feeds the nearest register leaf,
so that it sees as many stages as the registers. Fed one level higher, the banks were clocked
earlier, but the paths into them failed by 15 ps after the tree while the worst path gained 1 ps
(runs/14), so the macros stay at the leaf level. The ECO stage moves the banks' clocks where setup
needs it (below).

The ECO stage on the routed block moves a few clock arrivals where setup needs it. A register
group that misses setup, while every path out of it keeps 20 ps of slack, gets ``BUFx4`` delay
buffers ahead of its driver, one for each 28 ps of the miss and a 5 ps margin. A macro whose read
paths miss setup is fed from another buffer net of the tree, above the gate copies and within
30 um of its leaf buffer, whose earlier arrival best balances the macro's
worst read path against its worst address and write path. A free register group below a leaf
buffer or a delay buffer that launches paths missing setup, while the paths into it have slack, is
moved the same way, with the gain counted up to the 20 ps margin only, because every picosecond
of advance is taken from the hold slack of the paths that the group launches. The pattern banks
need the macro move, because
their read words reach the staged target registers of the candidate generator, which are gated. An
earlier bank clock also eases hold at the bank inputs, which need 50 ps at every corner, so the
stage takes out hold buffers on those paths where setup needs the time.

After the patch is routed and extracted, the stage swaps cells to twins of another threshold
voltage, whose footprint and pins are the same, so that no wire changes and every swap is timed
on the extracted parasitics. On each path that lies within 2 ps of missing setup at SS, a data
cell (the registers at both ends included) may go to SLVT, each clock cell of the capturing
register's own clock path (its gate copy or leaf buffer, the delay buffers that feed only that, and
the tree buffer above them) one step slower, and each of the launching register's one step faster.
The data cells of an endpoint's ten worst paths are swapped together, since its slack is often held
by several paths of nearly the same delay. A swap is kept only where it brings those
endpoints nearer the 2 ps target, leaves the worst setup slack no worse, keeps every hold slack at
SS and FF at 4 ps or more (the flow's hold slack has lain up to 1.8 ps above sign-off's), and
keeps a swapped clock driver's slew at SS under 75 ps. The repair itself times the nets that it
changes on Steiner estimates, which read 10 to 43 ps above the extraction on the worst paths of
the builds so far.

The skew target follows from the period and the hold repair. The register clock pins of ``clk``
should arrive within 45 ps of each other at SS, which is 4% of the 1,111 ps period and about
25 ps at FF, the clock-to-output and wire delay of a scan shift step between neighbouring flops.
Scan chains are stitched by location after placement. The tree stage then orders each chain again,
keeping its flops, its clock and its ends, so that consecutive flops share a clock driver where
they can: a step between two drivers counts as 20 um of wire extra in the chain's 2-opt. In the
release 1.5 build, 1,101 of the 8,229 shift steps between flops cross clock drivers, against 5,306
in the stitched order, and the scan wire grows from 19.3 to 26.2 mm. A shift step under one driver
has its whole clock path in common, and its own slack at FF (about 10 ps) meets the hold repair's
margin, so few of them get a hold buffer. Port delays count from the mean clock arrival at the
registers, so the port registers are kept near that mean.

The clock tree check (``make check-clock-tree``) reports, for each clock, the skew of the balanced
register clock pins at SS on the extracted layout, with every deliberate offset left out and
listed by its buffer, pin count, amount and reason (the ECO stage's delayed and advanced register
groups), and the whole spread beside it. It fails when the balanced skew of ``clk`` misses 45 ps,
unless ``signoff/pending`` lists the miss with the measured figure. In the release 1.5 build the
balanced skew of ``clk`` is 43.7 ps and the whole spread 78.4 ps; the macros' clock pins arrive
12 ps before the registers' mean, since no gate copy sits below their leaf.

Scan enable reaches every scan flop and every gate copy. Its tree is built by location after the
copies exist: a ``BUFx4`` over at most 24 nearby SE pins, and ``BUFx8`` levels above them, up to
the port buffer.

Spare cells
-----------

The block is placed 24 times on the die, so a logic fix found after the base layers are made must
be possible with new metal masks alone. Spare cells are placed for that in every part of the
block, in clusters that each hold the cells below. A fix takes the cells of one or two clusters
near the logic that it changes and connects them by new wires and vias.

=============  ======  =========================================================================
cell           count   reason
=============  ======  =========================================================================
``INVx2``      2       inversion of any signal, and a select's complement for the AO22 mux
``BUFx2``      2       a repeater or a delay on a rerouted net, and a hold fix
``NAND2x1``    2       the basic gate of any small function
``NOR2x1``     2       the basic gate of any small function
``AND2x2``     2       the release 1.6 fix took two, and a reset that gates a ready or valid takes one
``OR2x2``      1       a set term added to a next state
``XNOR2x1``    1       a toggle handshake's compare, as in the release 1.6 fix
``AO21x1``     1       a next state with a hold term
``OA21x2``     1       the gate that the release 1.6 fix replaced
``AO22x1``     1       a 2:1 mux with one inverter, since the kit has no mux cell
``OA211x2``    1       the other gate that the release 1.6 fix replaced
``SDFHx1``     1       a register of the block's own scan flop kind, for a fix that adds a cycle
``TIEHIx1``    1       a constant one
=============  ======  =========================================================================

The cells are LVT, as is most of the synthesized logic, since a threshold voltage cannot be
changed by metal. Each cluster holds 18 spare cells and four ``TIELOx1`` tie cells, 2.07 um2 in
all. The 38 inputs of a cluster, the flop's clock, data, scan enable and scan input included, are
tied low, ten or nine to a tie cell of the same cluster, so that no tie net leaves the cluster and
each tie cell can also serve a fix as a constant zero. Outputs are left open.

Clusters stand on a grid of 24 um over the core, one in each tile that holds rows, which gives 40.
Eight more go to the control logic, where fixes are most likely, two to each of ``apb_regs``,
``candidate_gen``, ``issue_queue`` and ``region_trainer`` in turn. Each goes to the unit's register
that lies furthest from every cluster placed so far, moved to at least 5.4 um inside the core's
edge, where the port buffers and port registers stand. Only registers are used, because the
synthesized gates of the flat netlist carry no unit name. The 48 clusters hold 1,056 cells and
about 99 um2, 1.2% of the logic area, a little above the usual 1% for the eight control clusters.
On a 24 um grid no logic cell lies more than about 24 um (Manhattan distance) from the centre of a
cluster, plus the cells' spread within the cluster. The stage reports this reach for each kind,
overall and over the registers of each unit (``spares.txt``).

The spare stage (``flow/spares.py``) runs after the scan chains are stitched, so that the
stitching never sees the spare flops, and before the clock tree, so that the tree, the repairs and
the router are built around them. It creates each cluster packed in rows at its point and legalizes
the spares with every other cell locked, so that no placed cell moves and the placement's timing
stands. All cells are named under ``spare_`` (``spare_<cluster>_<kind>_<copy>``, tie nets
``spare_<cluster>_tie_<n>``). Gates, tie cells and tie nets are ``dont_touch``, so that no resizing,
buffering or hold repair takes them. The flops are left free, because the tree builder stops on a
``dont_touch`` register (ODB-0370). They are kept from the tree and the repairs because their clock
pin is on a tie net, which no clock reaches, and they have no timed path. They are kept from the
chains because the chains exist before them and the tree stage only reorders flops already on a
chain.

The spare check (``make check-spares``, part of ``make signoff``) reads the final database and
fails on a spare missing against the count above, a spare of another master or threshold voltage,
a spare output with a load, a spare input that is not on a tie net of its own cluster, a spare on
a clock, scan enable or chain net, a gate or tie cell without ``dont_touch``, open supply pins, or
a spare outside the core. The scan check and the clock tree check leave out a spare flop whose
clock pin is still on its tie net. A fix lists the spares that it takes in ``SPARE_USED``
(``flow/settings.mk``). The spare check then holds those only to their master, supplies and place,
and a spare flop that the fix clocks is held by the scan and clock tree checks like any other.

A metal-only fix may change the wires and vias of M1 to M7 and V1 to V6, and nothing below them:
no cell is added, moved or resized, and the fill stays. It is judged by sign-off's ``frozen`` check with
``keep = ["placement", "pins", "pin_order", "outline"]`` and the used spares under ``except``, and
by the full sign-off of the patched layout.

Module boundaries
-----------------

The RTL follows the units above. The signals between them are given here with the cycle in which
they are valid. Configuration fields reach every unit from ``apb_regs`` as plain vectors, and
every unit sends its events to ``event_counters``, up to four of a kind in a cycle, in the cycle
in which they happen. The counters register them, sum each kind and register the sums before
adding, which gives the counting lag that the interface document states.

``region_table`` to ``candidate_gen`` (lookup context, registered at the end of T3, used in T4):
valid, region address, set, way, offset, index, access bitmap and prefetched bitmap including
every write presented up to T3. ``region_table`` to ``pattern_unit``: valid, set, way, offset and
index of the same lookup.

``region_table`` to ``candidate_gen`` and ``pattern_unit``, each cycle: the access bit write of a
training hit in T3 (valid, set, way, offset) and the kill port (valid, set, way).

``candidate_gen`` to ``region_table``: one mark write for each prefetched bitmap macro (valid,
row, 64-bit mask), and back a ready for each that is low when an allocation takes the port.

``region_table`` to ``region_trainer``: settled region (valid, access bitmap, count).
``fb_in`` to ``usefulness_sampler``: the stage register (valid, line address, used). ``issue_queue`` to ``usefulness_sampler``: the request taken in each cycle (valid, line
address, pattern index). ``usefulness_sampler`` to ``pattern_unit``: count update (valid, index,
used) with a ready that is low when the queue is full, and the global usefulness.
``region_trainer`` to ``pattern_unit``: head pair (valid, index, observed prediction) and a take
strobe.

``pattern_unit`` to ``candidate_gen``, each cycle, for the lookup and each chain slot: valid,
word, offset, index, and the chain slot events (start with the slot number in T5, end). A chain
start is raised only together with the lookup word's valid. The chain slot's age order is given
by ``pattern_unit``.

``candidate_gen`` to ``issue_queue``: expander line (valid, address, level, pattern index), with the duplicate
result from ``issue_queue`` returned in the same cycle.
