l2pf interface
==============

The l2pf block takes one training record per L2 access and one fill feedback record per filled
prefetch, and sends prefetch requests to the L2 request arbiter. A slow APB port sets the
configuration and reads the event counters. The behaviour behind the ports is specified to the
cycle in the specification document. This document gives what a user sees at the ports.

Ports
-----

=================  ====  =====  =======  ============================================================
port               dir   width  clock    meaning
=================  ====  =====  =======  ============================================================
``clk``            in    1               core clock, 900 MHz
``rst_n``          in    1               core reset, active low, asynchronous at the pin
``train_valid``    in    1      clk      training record present
``train_addr``     in    46     clk      physical line address of the access
``train_hit``      in    1      clk      the access hit in the L2
``train_pf_hit``   in    1      clk      the access hit a line that a prefetch brought in
``train_core``     in    2      clk      requesting core
``fb_valid``       in    1      clk      fill feedback record present
``fb_addr``        in    46     clk      line address of a prefetched line that leaves the L2
``fb_used``        in    1      clk      the line was demanded while it was in the L2
``pf_valid``       out   1      clk      prefetch request present
``pf_addr``        out   46     clk      line address to prefetch
``pf_level``       out   1      clk      0 fills the L2, 1 fills the LLC only
``pf_ready``       in    1      clk      the arbiter takes the request in this cycle
``apb_clk``        in    1               APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``      in    1               APB reset, active low, asynchronous at the pin
``apb_sel``        in    1      apb_clk  APB select
``apb_enable``     in    1      apb_clk  APB access phase
``apb_write``      in    1      apb_clk  APB write
``apb_addr``       in    12     apb_clk  APB byte address
``apb_wdata``      in    32     apb_clk  APB write data
``apb_rdata``      out   32     apb_clk  APB read data
``apb_ready``      out   1      apb_clk  APB transfer completes
``apb_slverr``     out   1      apb_clk  APB transfer error
``scan_en``        in    1               scan shift enable, low in functional mode
``scan_in``        in    8               scan chain inputs
``scan_out``       out   8               scan chain outputs
=================  ====  =====  =======  ============================================================

Every output comes from a register, except ``apb_ready``, which is its register held low by the
synchronized APB reset (see Resets). It can pulse high for up to about 70 ps after the edge at
which that reset is asserted, so it must be sampled only at the ``apb_clk`` edge. Every input but ``pf_ready`` goes straight to a port register.
``scan_out`` is driven low until scan is stitched in the layout.

Training and feedback
---------------------

Both interfaces are valid-only: a record is taken in every cycle in which its valid is high, and
the block never pushes back. The training rate that the block sustains is one record every two
cycles (450 million a second). Bursts of up to eight records at one a cycle are held in the
training FIFO, and training records beyond that are dropped and counted. Feedback records are
processed at one a cycle and never dropped.

The L2 sends one feedback record for each prefetched line when the line leaves the L2, with
``fb_used`` set if a demand access used it. Feedback changes the global usefulness, and also the
count of the pattern that predicted the line if its request was sampled (one region in eight, by
region address bits [2:0]) and is still held in the request sampler.

A record is ignored while the core reset is asserted and in the two cycles after ``rst_n`` rises.
The first record taken is the one sampled at the third rising edge of ``clk`` at which ``rst_n``
is high.

Prefetch requests
-----------------

``pf_valid``, ``pf_addr`` and ``pf_level`` follow valid/ready rules. A request is taken at a
rising edge where ``pf_valid`` and ``pf_ready`` are both high. While ``pf_valid`` is high and
``pf_ready`` is low, the request holds. ``pf_valid`` may rise in any cycle, independent of
``pf_ready``. While ``pf_valid`` is low, ``pf_addr`` and ``pf_level`` hold their last values (0
after a core reset). The block sends at most one request a cycle.

The first request for a training record with no other traffic comes nine or ten cycles after the
record is sampled (ten when the record reaches the FIFO head in an odd cycle). The bound is 11.

A line is never requested twice by one allocation of its region. Masks accepted before an eviction
are still sent after it. A region that is evicted and allocated again can have its lines requested
again. Such a line that is still waiting in the issue queue is removed by the duplicate check.

APB
---

The APB port follows the APB protocol with wait states and error response. A transfer has a setup
cycle (``apb_sel`` high, ``apb_enable`` low) followed by access cycles (``apb_enable`` high) until
``apb_ready`` is high. ``apb_addr[1:0]`` is ignored. ``apb_rdata`` is valid only in the cycle in
which a read completes and is 0 otherwise, except in the cycle that begins at the assert edge of an
APB reset (see Resets).

=====================================================  ==================================================
access                                                 completion
=====================================================  ==================================================
read of a configuration or status register             first access cycle
write of a configuration register, no transfer busy    first access cycle
write of a configuration register, transfer busy       fourth ``apb_clk`` edge after the earlier write
                                                       completed, or its own first access cycle if later
write of a configuration register while                first access cycle, sent with the configuration
``STATUS.core_reset`` is 1                             when the core reset ends
read of a counter                                      fourth access cycle (three wait states)
read of a counter while the core is in reset           first access cycle, with ``apb_slverr``
read of a counter when the core enters reset           by the fourth access cycle with ``apb_slverr``
                                                       if the core reset starts before the end of the
                                                       first access cycle and outside the setup time of
                                                       that edge, and otherwise in the fourth access
                                                       cycle with the count copied before the reset
                                                       (see Resets)
write of a read-only register or unmapped address      first access cycle, with ``apb_slverr``
read of an unmapped address                            first access cycle, with ``apb_slverr``
=====================================================  ==================================================

A write that completes with an error changes nothing. A write of a configuration register
completes with the new value in the register, and starts a transfer of all configuration registers
to the core at the ``apb_clk`` edge at which it completes. The core copies the registers at the
third ``clk`` edge after that edge, or at the fourth when the first stage of the synchronizer misses
the change, and uses the new values from the cycle that this edge starts. At 900 MHz the copy is
at most 4.4 ns after the write completes, before the next ``apb_clk`` edge. The core returns the
toggle at the same edge, and the APB side sees it at the second ``apb_clk`` edge after the write
completed. ``STATUS.config_busy`` reads 1 until then, and 0 in a read whose setup cycle starts at
that edge or later.

A counter read sends its request at the end of its setup cycle. The core copies the counter into
its holding register and returns the toggle at the fourth ``clk`` edge after the request, or the
fifth when the first stage misses it, which is at most 5.6 ns later. The APB side sees the return
at the second ``apb_clk`` edge after the request and raises ``apb_ready`` one edge later. The
completion times in the table hold exactly whether or not a first stage misses its change, because
five ``clk`` periods and the synchronizer setup time fit in one ``apb_clk`` period.

Registers
---------

======  ===============  ====  ============================================================
offset  name             type  contents
======  ===============  ====  ============================================================
0x000   ``CTRL``         rw    configuration enables
0x004   ``THRESHOLDS``   rw    confidence thresholds and lookahead depth
0x008   ``FILTER``       rw    usefulness filter and training settings
0x00C   ``SWEEP``        rw    idle timeout
0x010   ``STATUS``       ro    handshake status
0x100   ``COUNTER[n]``   ro    event counter ``n`` at ``0x100 + 4n``, ``n`` = 0 to 18
======  ===============  ====  ============================================================

Bits not listed read as 0 and ignore writes.

====================  =================  =======  ======================================================================================
field                 bits               default  meaning
====================  =================  =======  ======================================================================================
``enable``            CTRL[0]            1        training and feedback records are taken
``core_enable``       CTRL[4:1]          0xF      bit ``n`` lets core ``n`` train
``train_on_hits``     CTRL[5]            1        L2 hits that are not prefetched hits also train
``pf_threshold``      THRESHOLDS[3:0]    2        lowest confidence that fills the LLC only (``pf_level`` 1)
``l2_threshold``      THRESHOLDS[7:4]    8        lowest confidence that fills the L2 (``pf_level`` 0), whatever ``pf_threshold`` is
``la_threshold``      THRESHOLDS[11:8]   4        lowest top confidence that continues lookahead
``depth``             THRESHOLDS[14:12]  4        lookahead steps, 0 to 4; a write of 5 to 7 stores 4
``drop_rate``         FILTER[3:0]        8        drop chance of a grade 1 pattern, in sixteenths
``global_threshold``  FILTER[11:4]       64       global usefulness below which grade 2 acts as grade 1
``train_min_count``   FILTER[18:12]      2        fewest accesses for a settled region to train
``idle_timeout``      SWEEP[10:0]        32       idle time before a region settles, in units of 64 cycles (0 disables the idle settles)
``core_reset``        STATUS[0]          1        the APB side sees the core in reset; not changed by an APB reset
``config_busy``       STATUS[1]          1        a configuration transfer is in flight or due, as during a core reset
====================  =================  =======  ======================================================================================

Event counters
--------------

Counters are 32 bits, wrap, and are cleared by a core reset only. Where several events of one kind
happen in a cycle, the counter adds them all. A read includes an event when the core copies the
counter at the third ``clk`` edge after the end of the event's cycle or later, and never earlier.
The copy comes at the fourth ``clk`` edge after the request is sent or later, so every event
before the request is included.

===  =====================  ===========================================================
n    name                   counts
===  =====================  ===========================================================
0    TRAIN_ACCEPTED         training records written into the training FIFO
1    TRAIN_DROPPED          training records dropped because the FIFO was full
2    TRAIN_FILTERED         training records removed by the enables or the hit filter
3    TRAIN_PF_HITS          accepted training records with ``train_pf_hit`` set
4    FB_ACCEPTED            feedback records taken while the global enable is set
5    FB_DROPPED             always 0, since every feedback record is processed
6    FB_USED                processed feedback records with ``fb_used`` set
7    REGION_ALLOCATIONS     regions allocated by training lookups
8    REGIONS_SETTLED        regions settled by eviction or by the idle sweep
9    SETTLED_DROPPED        settled regions dropped because the trainer queue was full
10   PATTERN_UPDATES        pattern words written by the trainer
11   LOOKAHEAD_STEPS        lookahead step words used
12   CHAINS_ENDED           lookahead chains ended early by a newer chain
13   MASKS_FILTERED         non-zero candidate masks dropped by the usefulness filter
14   MASKS_DROPPED          candidate masks dropped for lack of mark buffer or FIFO room
15   REWRITES_DROPPED       count updates dropped because their queue was full
16   DUPLICATES             lines removed by the issue queue's duplicate check
17   PREFETCHES_ISSUED      requests taken by the arbiter
18   GLOBAL_USEFULNESS      the global usefulness value (8 bits) at the start of the copy
                            cycle, not a counter
===  =====================  ===========================================================

Requests that meet
------------------

===========================================  ================================================
case                                         outcome
===========================================  ================================================
two training records to one line             both are processed in order; the second hits
two training records to one set, two cycles  the second sees the first's tag and bitmap
apart                                        update, and hits a region whose allocation is
                                             still in flight
feedback for a line sampled at or after the  the feedback sees the sample
edge at which its sampled request is taken
two feedback records for one sampled line    the first updates the pattern's count and clears
                                             the sample; the second changes only the global
                                             usefulness
a training access to a line that a mask      the line is requested unless its access bit was
predicts in the same cycle                   set before the cycle that forms the mask; the
                                             order of the demand and the request is free
two masks with one line in one cycle         the first in processing order (lookup, then
                                             chains oldest first) takes the line
a line still queued when its region is       the line is sent once; the later copy is removed
evicted, allocated again and predicted       as a duplicate
again
trainer and lookup on one pattern entry      the lookup wins the bank and reads the word as
                                             last written
trainer and feedback on one pattern entry    the updates are done one after the other in the
                                             read-modify-write engine, so neither is lost
idle sweep and training on one region        a region accessed in the cycle after the sweep's
                                             tag read can settle, with the access included
configuration write during traffic           records use the old or new value by stage until
                                             the core copies the registers (see APB)
counter read during traffic                  the value at the start of the copy cycle
two APB writes in a row                      the second waits for the first transfer
===========================================  ================================================

Resets
------

A core reset alone (``rst_n`` low) clears the prediction state, the FIFOs, queues and counters,
and returns the core's configuration copy to the defaults. ``pf_valid`` is low during it. The APB
side sees it through ``STATUS.core_reset`` and answers counter reads with ``apb_slverr``. When the
core reset ends, the APB side sends its configuration again, so the core runs with the values that
the registers read back. It starts the transfer at the first ``apb_clk`` edge after the one at
which ``STATUS.core_reset`` clears, and the core runs with the defaults until it copies the
registers. ``rst_n`` must stay low for at least six ``apb_clk`` periods.

The core reset starts at the second rising edge of ``clk`` after ``rst_n`` falls. A counter read
whose core reset starts before the end of its first access cycle completes with ``apb_slverr`` in
the ``apb_clk`` cycle that begins at the third edge after the reset starts (the fourth when the
first stage of the status synchronizer misses the reset), or in its first access cycle if that
begins later. A counter read whose core reset starts after the end of its first access cycle
completes without an error in the fourth access cycle. The core has copied the counter by then and
keeps the copy through the reset, so the read returns the count that it would return without the
reset. A reset that the status synchronizer misses at the end of the first access cycle, because
it starts within the setup time of that edge, acts as a later one. No counter read completes after
its fourth access cycle, and none completes without an error with a value other than that count,
unless an APB reset alone meets it as described below.

``STATUS.core_reset`` sets at the second ``apb_clk`` edge after the core reset starts and clears
at the second edge after it ends (the third when the first stage of its synchronizer misses the
change). A counter read whose setup cycle begins before the clearing edge completes in its first
access cycle with ``apb_slverr``. ``STATUS.config_busy`` reads 1 in every read that returns
``STATUS.core_reset`` at 1.

An APB reset alone (``apb_rst_n`` low) returns the registers to their defaults and sends them to
the core when it ends. The core keeps running and keeps its prediction state and counters.
An APB reset alone keeps the counter request toggle, as it keeps the configuration toggle, and
clears only the record that a request was sent. The synchronized reset is asserted at the edge
after the first ``apb_clk`` edge at which ``apb_rst_n`` is low (the assert edge), even when
``apb_rst_n`` is high again at that edge, and released at the edge after the first edge at which it
is high again (the release edge). The registers are held in reset at the edges after the assert
edge up to and including the release edge. ``apb_ready`` is held low in every cycle that begins at
the assert edge up to the release edge, so no transfer completes while the registers are in reset.

A transfer whose ready register is set at the assert edge does not complete in the cycle that this
edge begins. ``apb_rdata`` and ``apb_slverr`` can carry its response in that cycle, with
``apb_ready`` low, and are cleared at the next edge. The transfer is decided again after the
reset, as one still in flight at the assert edge. A read of a configuration or status register
then completes in the cycle that begins at the first edge after the release edge, with the
register's value at that time (a configuration register's default, and ``STATUS.config_busy`` at
1). A counter read or a configuration write follows the rules below. A master that is reset with
the block drops the transfer. A counter read still in flight at the assert edge
(the master not reset), or whose setup cycle begins after it and up to the release edge, sends its
request at the first edge after the release edge, or at the second when the answer to a request
sent before the reset has not returned by the release edge. It completes with ``apb_ready`` high
in the cycle that begins at the fourth ``apb_clk`` edge after the release edge, or at the fifth in
the second case, with the count copied for its own request. A counter read whose setup cycle
begins after the release edge completes in its fourth access cycle. No counter read completes on
the answer to a request sent before an APB reset.

A configuration write still in flight at the assert edge, or whose setup cycle begins after it and
up to the first edge after the release edge, waits for the transfer of the defaults that starts at
the first edge after the release edge, and completes with ``apb_ready`` high in the cycle that
begins at the fourth edge after the release edge. ``STATUS.config_busy`` reads 1 while the
transfer of the defaults is due or in flight. The
transfer of the defaults can start one edge later, and the write complete one edge later, when a
transfer started before the reset has not been answered by the release edge.
