Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only
the requirements and the plan. Each finding below comes with the case that fails, worked by hand.
The plan was changed as stated, and the specification carries the fix. Findings DR-12 to DR-17 came
up while the plan was turned into the cycle-level specification, DR-18 in a directed test
of the RTL, DR-19 to DR-21 in a second review of the plan, and DR-22 in the review of a change
after RTL freeze, by a reviewer given only the requirements, the specification and the change.
They were worked the same way. DR-23 was found by a directed check of the RTL after freeze, and
its fix was reviewed in the same way as DR-22. That review found no fault in the fix, and found
DR-24 and DR-25 beside it, both present before it. DR-26 to DR-28 came from the review of the
candidate generator's timing change after freeze (``b6cb84c``), again by a reviewer given only the
requirements, the specification and the change, who worked by hand the same row in consecutive
cycles (with the context loaded towards and away from the row), a full mark buffer with a killed
staged allocation, a mask FIFO with one free slot, all four words accepted with two of one row,
core resets after an acceptance and in a burst with the first cycle after them, and a context
loaded together with an access write and a staged merge of its row. None of these cases gave a
different output, and neither did about five million cycles of random stimulus comparing the
module before and after the change in every cycle. The change was withdrawn after its builds
(runs/13), so the three rows describe that change and none of them applies to the released RTL.
DR-29 to DR-33 came from the review of the tree stage's rework after release 1.4 (one tree for the
gate copies and the registers, the balance in timed rounds, the chains ordered by clock driver;
``f2ec7cc`` to ``b619c69``), by a reviewer given only the requirements, the specification's
Clocking section and the change, who worked these cases on the tree stage's trial database
through global routing (runs/14): the worst gate copy enable path against the gate's own earlier
clock (26.4 ps of setup after the tree, 61.7 ps of hold) and a delay buffer ahead of a gate copy;
shift steps across two drivers and under one at FF (9.5 and 10.0 ps of hold with ``scan_en``
free); the port registers against the mean arrival (-11.6 to +14.7 ps at SS); the bank inputs'
hold at FF (10.2 ps beyond the macros' 50 ps); the ``apb_clk`` tree and its chain (8.2 ps of skew,
no hold buffer); and the chain rules after the new order. Those cases showed no fault.
DR-34 to DR-37 came from the review of the counter request fix (``b1692cc``) and of the functional
ECO that carries it into release 1.6, by a reviewer given only the requirements, the interface
document's APB, register and reset sections, the RTL diff and the ECO script. The reviewer worked
an APB reset alone at each phase of a counter read, with the master reset and not and the reset
across one to four edges, a core reset alone at 228 points of a read, both resets in either
order, a configuration write across an APB reset, the reset released within a picosecond of an
edge, the new cells in scan shift and their hold at FF, and the ECO gates against the RTL's next
state in all 16 input combinations, in a simulation of the old RTL, the fix and the fix with the
ECO gates in place. The fix and the gates were found correct, with no read completing on the
answer to an earlier request, hanging or returning a wrong count.

DR-38 to DR-40 came from the review of the spare cells (the specification's Spare cells section, the
spare stage and the spare check, ``4d37fbe`` to ``dc5f741``), by a reviewer given only the
requirements, that section, the stage and the check, who worked the cases on the stage's trial
database (release 1.5's stitched placement) and on this revision's build through the final stage.
These showed no fault. A spare flop with its clock tied low never loads, so it changes nothing in
shift or capture, its open output reaches nothing, and the four-state simulation runs on the RTL,
which has no spares. A fix that takes the flop finds a clock driver 4.2 um away (median, 15.4 um at
most, mostly a clock gate copy or a delay buffer of the tree), a chain flop 1.0 um away and a scan
enable leaf 3.5 um away (25.3 um at cluster 23). The 192 tie nets have ten or nine loads and span at
most 5.8 um, no Liberty or SDC limit applies to ``TIELOx1``, and every spare supply pin is on VDD or
VSS. The open supplies of the trial database were already corrected in the stage (``10813be``). No
spare lies in a macro halo, off a site or in a wrong orientation (cluster 17 is nearest, 0.15 um
outside its halo). The tree, the hold repair, the router and the ECO kept all 1,056 spares with
their masters, tie nets and ``dont_touch``, and connected no other cell to them, and the spare check
passes on the final database. The tree stage's legalization moved 82 of them by at most 1.3 um.
After routing, each cluster keeps free M2 or M3 tracks over it, and global routing has no overflow
(M2 at 51.8%). No logic cell lies more than 25.8 um from a cluster centre, and no spare more than
2.6 um from its own, as the section states. The count and area (1,056 cells, 99.4 um2, 1.18% of the
logic area) match the report. The spares leak 9.4 uW at SS and 1.0 uW at TT with their inputs low
(0.9% of the cells' 1.05 mW at SS), which adds far less than a microvolt to the 7.35 mV drop at the
tag macros.

DR-46 came from a directed probe of STATUS across a core reset alone after release 1.8.

DR-41 to DR-45 came from the review of the DR-35 fix (``4c06b6f``) and of the metal-only ECO of
release 1.8, by a reviewer given only the requirements, the interface document's APB and Resets
sections, the RTL diff and the ECO script. The reviewer worked an APB reset alone with its assert
edge one edge before, at and one edge after the edge that sets the ready register, for a CTRL
write, a STATUS and a CTRL read and a counter read in wait states, a core reset alone at 30 points
of a counter read, both resets together, an APB reset released while a transfer waits, and
``apb_slverr``, ``apb_rdata`` and ``write_commit`` at the assert edge. The cases ran in a directed
testbench on the fixed RTL (122 checks), on the resynthesised netlist (92) and on release 1.8's
patched routed netlist (51 of the APB reset cases), with no failure, and the port traces of the
netlists equal the RTL's. With the fix reversed the same testbench fails 27 checks, and on release
1.7's routed netlist 20. The four-state reset and counter reset checks pass on the fixed RTL, and
sign-off's ``crossings`` on release 1.8 passes 8 of 8 items, with the fix reading only the last
stage. The core reset and both-resets cases were not run on the routed netlist, and no simulation
with delays was run.

Bench runs are named by their case (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - A stream at one access every two cycles reads the prefetched bitmap in T2, while marks landed only at enqueue (T7 and later). Access j sees marks only from j-3 and older, and lines already sent are no longer in the queue, so about two lines an access are requested again.
     - Marks are formed with each mask in T5 and at every lookahead step, held in a mark buffer by set and way, and every new mask is cleared of the lines in the buffer and in the bitmaps. The duplicate check also covers the enqueue stage and the output register.
     - bench ``streams`` (stream and two-core runs), bench ``workload``, ``random``; the model's request list
   * - DR-2
     - serious
     - Two streams whose regions share one prefetched-bitmap macro mark two rows a cycle through one write port. A losing mark falls further behind, a dropped mark reopens its lines, and a late mark lands on a reallocated row.
     - The mark buffer merges marks by row, writes one row per macro in each cycle that an allocation leaves the port free, frees a killed row's entry without a write, and drops and counts the newest mask when full.
     - bench ``streams`` (two streams in one macro, a row reallocated while its marks wait), ``stall``
   * - DR-3
     - serious
     - With ``apb_rst_n`` released first, the defaults toggle the request to 1 and a write toggles it back to 0. The core then leaves reset with its toggle at 0, sees no event and runs on defaults. A counter read after a core reset alone can complete at once with a stale value.
     - While the APB side sees the core in reset it holds both toggles at 0 and answers counter reads with ``apb_slverr``, and sends the configuration again when the status clears. ``rst_n`` is held low for at least six ``apb_clk`` periods.
     - bench ``reset_core``, ``reset_apb``
   * - DR-4
     - serious
     - The 1,024 pattern valid flops sit behind a clock gate opened by the trainer's write. With no traffic during reset the gate never opens, and the first lookup reads a random bank word.
     - Every clock gate's enable includes its domain's synchronized reset.
     - four-state reset simulation, gate-level simulation from random starts
   * - DR-5
     - serious
     - The sampler was read once per access, so 32 of an access's 40 candidate lines came from lookahead patterns whose usefulness was never read. Reading it per step needs 2.5 reads a cycle on one port.
     - Each pattern word carries a 2-bit grade that follows its usefulness count. Every lookup and lookahead step applies its own word's grade.
     - bench ``feedback``
   * - DR-6
     - serious
     - The sampler cannot hold both a useful and an issued count per pattern. Counting issues there needs a read-modify-write per request; in flops it costs 8,192 flops.
     - One 8-bit usefulness count per pattern, raised by ``fb_used`` and lowered without it. Issued requests are counted only by the event counters.
     - bench ``feedback``
   * - DR-7
     - serious
     - The eight region-table macros need 246 um of height in two columns against a 123 um core, and a third column puts pins against a macro's back, pushing about 630 nets to M6.
     - The tag macros form two facing stacks of two around the tag compare, and the bitmap macros two facing stacks of two around the bitmap stage.
     - floorplan stage, floorplan check script, layout picture in the run record
   * - DR-8
     - serious
     - With two chains in flight at one access every two cycles, one bank wait pushes step four into the next chain's start cycle, and about two thirds of chains lose depth four.
     - Up to three chains are in flight, served oldest first after the lookup, and a fourth ends the oldest.
     - bench ``streams``, counters LOOKAHEAD_STEPS and CHAINS_ENDED in ``workload``
   * - DR-9
     - minor
     - Training takes every other read slot and feedback the rest, so the sweep never runs and regions settle only by eviction, and the 12-bit time can wrap unseen.
     - The sweep owns one read slot in 16 cycles, so every set is visited within 1,024 cycles, and the 64-cycle time unit keeps the 12-bit time from wrapping within the longest timeout plus one sweep.
     - bench ``idle``
   * - DR-10
     - minor
     - The region pipeline could take a lookup every cycle, so the FIFO never held more than one record and feedback got no slot in a burst.
     - At most one training lookup every two cycles, in even cycles; feedback and the sweep use the odd ones.
     - bench ``burst``
   * - DR-11
     - minor
     - One chain per clock domain leaves six of eight scan port pairs unused, and a core chain of about 7,000 flops takes 70 us to load.
     - Eight chains, seven balanced core chains and one APB chain, none mixing clocks.
     - scan shift simulation, floorplan check script
   * - DR-12
     - minor
     - After DR-5 the sampler read in T4 feeds nothing, yet it competes with feedback for the read port, and an allocation's neutral write meets feedback's write in the same cycle.
     - The lookup no longer reads the sampler. Its read port serves feedback alone, feedback writes in even cycles and allocations in odd cycles.
     - bench ``feedback``
   * - DR-13
     - serious
     - The idle sweep and a training lookup can pick the same way in one cycle, one to settle it and one to evict it, so the region trains twice and its valid bit is both cleared and set.
     - The sweep leaves out a way that a training lookup allocates in the same cycle.
     - bench ``idle``, ``random``
   * - DR-14
     - minor
     - An idle settle decided from tag data in ``s + 1`` would reach the chains' bank requests in the same cycle, inside the lookahead loop.
     - The idle settle's kill is registered and acts in ``s + 2``. Eviction kills in T3 and idle kills in odd cycles, so one kill port serves both.
     - bench ``idle``; timing of the lookahead loop at placement
   * - DR-15
     - minor
     - If the expander's advance depended on ``pf_ready``, the late ready (356 ps left) would run through the mask FIFO.
     - The enqueue stage moves by the queue state at the start of the cycle, and ``pf_ready`` only chooses between queue and output.
     - bench ``stall``; timing of ``pf_ready`` paths at placement
   * - DR-16
     - minor
     - A two-port macro read at the edge that writes the same row returns old data, so a lookup two cycles behind another to the same set misses its update.
     - A read includes every write presented in the same cycle, so the RTL forwards same-cycle writes (tags, bitmaps, sampler).
     - the model's request list in every bench case
   * - DR-17
     - minor
     - Training lookups in even cycles only put a record that reaches the FIFO head in an odd cycle one cycle later: 10 cycles instead of 9.
     - None needed. The bound of 11 still holds, and the slot plan keeps the training rate.
     - bench ``latency``
   * - DR-18
     - serious
     - An APB reset alone that starts while the configuration request toggle is high (after every resend) clears the toggle, and the core takes that as a transfer of the registers, which the same reset has just returned to their defaults. The core then runs on the defaults during the reset instead of after it.
     - The request toggle keeps its value through an APB reset alone, and is still held at 0 while the core is in reset.
     - bench ``reset_apb`` (toggle high and toggle low at the reset)
   * - DR-19
     - serious
     - Feedback names only a line. An access at line 16 reads pattern P, which predicts line 20, and lines 17 to 20 are accessed before line 20's feedback arrives. The rule that took the highest accessed line below the feedback's line as the trigger then charges the pattern at line 19, and feedback after the region settles finds no window at all, so weak patterns keep their grades.
     - The sampler macro holds sampled requests (one region in eight) with the index of the pattern that made them, and feedback that matches one updates that pattern's count, which moved into the spare bits of its bank word. Feedback needs no region lookup any more, so it is taken at one record a cycle and the feedback FIFO became a stage register.
     - bench ``feedback`` (offset-16 trigger with lines 17 to 20 accessed, feedback after eviction, unsampled sets, repeated feedback, every grade boundary); the model's self-tests
   * - DR-20
     - serious
     - Every M7 strap was a block pin along its whole length, so an IR analysis fed at the pins held M7 at the ideal voltage. With nothing above M7, the level above reaches a vertical strap only at the north and south edges, and the middle of a strap is about 64 um from its nearest real feed while the macros alone draw 28.6 mA.
     - The supply pins are 1 um pieces of the M7 straps every 12.6 um along each strap, where the cluster lands its feeds, so the analysis counts the drop along M7 between feeds. Pins only at the strap ends were not taken, because power enters at M7 pins across the block and ends alone would drop about 14% at the flow's power.
     - the flow's drop estimate (``make ir-drop``), which stops on a pin off its strap or without a solver node; sign-off's ``ir`` check, fed at the block pins
   * - DR-21
     - minor
     - Access B reads the prefetched bitmap in cycle 4, access A forms a mask with line 24 in cycle 5, and A's mark is written and leaves the mark buffer in cycle 6. B's second lookahead mask in cycle 8 covers lines 21 to 28, and line 24 has left the output register by the queue check in cycle 9, so a bitmap copy taken before the mark would request line 24 twice.
     - None needed. The specification already clears each mask of the lines in the bitmaps as they stand at the start of its cycle: a context takes the marks of every mask formed for its row, and a lookup context takes the mark buffer's lines when it is loaded.
     - bench ``streams`` (the access pair at the case's timing, line 24 requested once)
   * - DR-22
     - minor
     - Registered event counts (``12c7af5``). An event in cycle c is added to its counter at the end of c+2, and every case reads its counters while they are quiet, so cases written with a lag of 0, 1, 2 or 3 are identical and the bench cannot tell them apart. No case gives four events of one kind in a cycle (mask drops reach three, filtered masks one), so a two-bit sum would pass. The documents stated the lag twice, in words that allow the copy in c+2 to see the event.
     - The interface document states the lag once, as the edge of the copy that first includes the event. Cases that read a counter while it changes every cycle, and that reach four mask drops in one cycle, are added to the bench.
     - the model's two-stage history checked against a reference cleared at reset; the bench cases for the lag and the four events where runs/03 lists them
   * - DR-23
     - serious
     - A counter read whose synchronized core reset starts after the first ``apb_clk`` edge after the request, and up to one core cycle before the third, completes without an error after three wait states and returns 0. The core has copied the counter and returned the toggle, the reset then clears the holding register through its gate, and the APB side sees ``STATUS.core_reset`` only after it has taken the read data. A reset cannot be seen on the APB side before the fourth access cycle, so the read cannot be turned into an error within the bound.
     - The holding register has no reset, and its gate opens only on a load, which is the one exception to the rule of DR-4. Such a read now completes with the count copied before the reset, and a read whose core reset starts before the end of its first access cycle still completes with ``apb_slverr``.
     - ``make check-counter-reset`` (a core reset at each of 46 core edges around the request, at three phases of ``apb_clk``); four-state reset simulation (``apb_rdata`` never unknown)
   * - DR-24
     - minor
     - A counter read whose setup cycle begins at the first ``apb_clk`` edge after the core reset ends still sees ``STATUS.core_reset`` and completes in its first access cycle with ``apb_slverr``. The interface document gave no end to that window, so the row for a read outside a reset, three wait states, seemed to apply.
     - The interface document's Resets section gives the end of the window in ``apb_clk`` edges.
     - ``reset_core`` (a counter read after each core reset); the review's simulation of reads from the first edge after a reset ends
   * - DR-25
     - minor
     - An APB reset alone clears the counter request toggle but not the core's acknowledge. A read that starts in the cycle after a one-period APB reset with the toggles at 1 waits for the acknowledge to fall and completes in its sixth access cycle, and a read in flight during such a reset, with the master not reset, in its seventh to tenth. With the reset low across one edge and the toggle raised at the next, a new request can complete on the acknowledge of the cleared one, with 4.4 ns from the holding register's load to its use, against at least 14 ns otherwise.
     - The request toggle keeps its value through an APB reset alone, as the configuration toggle does, and the reset clears only the sent flag (``b1692cc``). A read after the reset waits for the answer to any earlier request and sends its own, and the interface document gives its completion from the release edge. Release 1.6 carries the change as a functional ECO on the routed layout of release 1.5 (runs/15).
     - ``reset_apb`` (22 counter reads across APB resets alone, with the master reset and not, the reset across one edge and up to five: 8 of them fail on the RTL of ``70ba41a``, all pass on the fix); the review's simulation of the fix and of its ECO gates
   * - DR-26
     - minor
     - The first version of the change drove the FIFO write and the expander from a second copy of each staged valid flop, with the same input, reset and clock. A synthesis run of the reviewer's merged the two flops; the project's synthesis kept both, and on the tree stage's trial the copy, placed beside the expander, ended the worst path from the banks (-63.5 ps).
     - The copy was dropped before the change was committed; the change itself was withdrawn later.
     - runs/13, tree stage trial
   * - DR-27
     - minor
     - Each staged word holds its row's comparison with a context as loaded when the context's load is raised. At the candidate generator alone, a chain start with ``lookup_word_valid`` low leaves the slot's gate closed and its row unchanged, so in the next cycle a staged mask merges into a context of another row; a formal search and a random unit test found such a case within about 1,000 cycles.
     - None needed at the top, since the pattern unit raises a chain start only with the looked-up word valid, which the module boundaries now state; a held comparison should follow the slot's effective load. The change was withdrawn.
     - the bench's 12 runs; an sby comparison of the module before and after showed the case without the rule and was undecided under it after 30 minutes (runs/13)
   * - DR-28
     - minor
     - The held L2 mask now keeps bits outside the held lines, and the FIFO's copy of it is unknown after a reset until written. The expander reads the level only under the lowest held line, so no output changes, but nothing at the unit boundary asserts it.
     - None needed, since the expander reads the L2 mask only under the held lines. The change was withdrawn.
     - bench ``latency``, ``burst`` and ``random`` (levels of every request against the model); four-state reset simulation
   * - DR-29
     - minor
     - In the shift mode's constraints ``scan_en`` is held at 1 at its port, which reaches every gate copy's ``SE`` pin. OpenSTA then disables the gate's unconditional clock arc and passes no rising edge to ``GCLK``, so in a plain OpenSTA session with the shift constraints 6,495 of the 8,229 flop-to-flop shift steps of the trial had no hold check (963 of the 1,101 across drivers).
     - None in the constraints. Sign-off times registers behind a gate whose enable is held at 1, and its shift mode hold report of release 1.4 at FF has gated captures among its ten worst paths. The flow's own repairs time every shift step in the ``func`` view with ``scan_en`` left free (worst 9.5 ps in the trial).
     - ``signoff`` slack, shift mode at SS, TT and FF; the tree and global route stages' hold repair
   * - DR-30
     - major
     - The clock tree check looked for the ECO stage's advanced groups by the suffix ``_advanced``, while the buffer insertion appends a number to the name (``clkbuf_leaf_86_clk_regs_advanced28138``). On release 1.4's final layout it counted three advanced groups (17, 7 and 14 pins, 32.6 to 51.7 ps early) as balanced and read 90.6 ps instead of 54.3 ps.
     - The check matches the numbered names.
     - ``make check-clock-tree`` on release 1.4's final layout: 54.3 ps balanced, nine offsets listed
   * - DR-31
     - minor
     - The check passed any skew while ``signoff/pending`` had a ``clock_skew`` row, whatever figure the row gave.
     - The check reads the row's figure and fails when the measured balanced skew differs from it by more than 1 ps.
     - ``make check-clock-tree`` on release 1.4's final layout against the row of release 1.4 (120.3 ps): fails as it must
   * - DR-32
     - minor
     - The balance treats a leaf as shared when any other load sits on it, and the tree builder's dummy load inverters (``clkload*``) count as such. In the trial, 59 leaves that clock only registers had their whole group split off behind one ``BUFx4``, which then drives up to 23 clock pins and takes up to 46.5 ps, so the 202 delay buffers took 24.8 to 46.5 ps (median 33.0) against the 14 ps tolerance, which assumes at most about 32 ps.
     - Not changed in release 1.5, whose builds were under way; the specification states what the balance does. The fix is to leave the dummy loads out of the count, so that such a group gets its buffer ahead of the leaf.
     - open: the tree stage's delay buffer table (runs/14)
   * - DR-33
     - minor
     - Claims that the trial contradicts: that a shift step under one driver needs no hold buffer (17 such steps had one after global routing, since the step's own slack, about 10 ps, equals the repair margin); that the 20 um penalty kept the crossings within 1% of the fewest (1,101 against a bound of 1,085, 1.5%); 8,237 shift steps (8,237 flops and 8,229 flop-to-flop steps); that a macro sees the registers' insertion delay (9 to 18 ps earlier after global routing); and that the skew target is missed (30.8 ps balanced after global routing).
     - The specification and runs/14 give the release build's figures. The tree stage's comment on the penalty still gives the earlier trial's 1%; it is corrected after the release, since a change to the tree stage's script redoes every stage from the tree on.
     - the release build's ``cts_scan_chains.txt``, ``make check-clock-tree``

   * - DR-34
     - minor
     - The ECO script took ``core_in_reset`` and ``apb_reset`` from the OA211's B and C pins by position. The two pins are interchangeable to synthesis, and with them swapped the script builds D = ~apb_reset & (count_request ^ (count_flip & ~core_in_reset)), which clears the toggle on an APB reset again and keeps it in a core reset. It also removed the OA211's output net without checking that the OA21 was its only load.
     - The script traces B to the status synchronizer's register and C through buffers and an odd number of inverters to the APB reset synchronizer's QN, and stops unless the OA211 feeds only the OA21 and the register's own value keeps other loads.
     - the script run on a copy of the base with B and C swapped stops with ``_93719_/B is not on _00078_`` (runs/15); sign-off's ``equiv`` against the resynthesised RTL
   * - DR-35
     - minor
     - A transfer whose ``apb_ready`` is registered at the edge at which the synchronized APB reset is asserted completes in the next cycle, while the registers are already in reset. A configuration write completed so gets OKAY and is then overwritten by the defaults; a counter read completed so returns its count. This was so before the counter fix.
     - ``apb_ready`` at the port is the ready register held low while the synchronized APB reset is asserted (``ready & ~apb_reset``), so a transfer whose ready register is set at the assert edge does not complete, and is decided again after the reset as one in flight at the assert edge (``4c06b6f``). In release 1.7's layout this is one spare NOR2 of the ready register's QN and the last stage's QN, driving the port buffer. The gate reads only the last stage (DR-40). Gating the register's input with the last stage comes one edge too late, and a third stage that delays the registers' reset needs a spare flop, a chain change and every reset load rewired, while the write would still be overwritten by the defaults. The cost is that ``apb_ready`` no longer comes straight from a register. Its budget keeps 4.76 ns of setup at SS, the views carry an arc from both registers, the last stage joins the port registers, and the port is known during the reset. ``apb_rdata`` and ``apb_slverr`` can carry the response in that one cycle with ``apb_ready`` low, which the interface document now states. ``write_commit`` and the decision read the ungated register, and a commit in that cycle is discarded by the reset.
     - ``reset_apb``: ten transfers whose ready register is set at the assert edge (five counter reads, a STATUS read, a CTRL read and three CTRL writes, the master reset with the block in two), each failing on ``976acb5`` and passing on the fix; the gate-level runs on the resynthesised and the patched netlists; sign-off's ``crossings`` on release 1.8 (runs/17)
   * - DR-36
     - minor
     - The patch shortens one path into the counter request register: from the status synchronizer's register, which passed an OA211 and an OA21, it now passes one AND2. Its hold at FF was not known.
     - None needed. The ECO stage reports every startpoint into the register at both corners: at FF the path from the status synchronizer keeps 43.3 ps of hold and the register's own QN, the worst, 39.6 ps (runs/15).
     - the ECO stage's ``logic_eco_startpoints.txt``; sign-off's hold at FF
   * - DR-37
     - minor
     - The interface document gave no completion for a configuration write that meets an APB reset alone, left out of the counter table the setup-time case of a core reset at the end of the first access cycle, said that the counter copy comes four edges after the request reaches the core (it is four edges after the request is sent), and said that every read in flight at an APB reset sends its request again, which is not so for a read whose ``apb_ready`` rises at the assert edge.
     - The interface document states each of these, with the assert and release edges of the synchronized APB reset defined once.
     - the review's simulation (2,308 checks a run at seven clock phases); ``reset_apb`` for the counter reads
   * - DR-38
     - minor
     - The eight further clusters go to the control unit register furthest from every cluster so far, since the synthesized gates carry no unit name, and the rule gave none to ``apb_regs`` in the trial or in this revision's build (two to ``region_trainer``, two to ``candidate_gen`` and four to ``issue_queue``). The APB registers lie along the south edge below the grid's first row. Of the 143, 101 have their second-nearest cluster beyond 24 um (median 26.4 um, at most 36.1 um), and the counter request register of the release 1.6 fix has cluster 5 at 14.8 um and the next at 30.5 um, against the section's two clusters for that kind of fix in every control unit. Meanwhile grid clusters 32, 38 and 39 stand in nearly empty rows in the north-west corner and beside the pattern banks, with 7, 32 and 9 logic cells within 10 um. Each is the nearest cluster for fewer than 170 of the 57,958 logic cells.
     - The eight control clusters go to the four units in turn, two each, each at the unit's register furthest from every cluster placed so far, as the specification's Spare cells section now states. On this revision's stitched placement two clusters then stand at the APB registers, 5.4 um inside the south edge, and the largest distance from an APB register to a spare of each kind falls from 21.8 to 24.4 um to 13.1 to 15.3 um. The grid tiles with little logic keep their clusters, since a tile that is empty now may hold the logic of a later fix.
     - the spare stage's reach and cluster tables in ``spares.txt`` of the release build (runs/16)
   * - DR-39
     - minor
     - The scan check and the clock tree check leave out every cell named ``spare_``, used or not. On a copy of this build's tree stage database, ``spare_14_sdfh_0`` was clocked from ``clknet_leaf_145_clk`` (4.2 um away) as a fix would clock it and left off the chains. The scan check passed with 8,237 of 8,237 scan flops on a chain, and the clock tree check passed at 30.4 ps, counting 8,135 ``clk`` register pins as on the database without the change. The spare check fails on that copy (clock pin off its tie net) and cannot be told which spares a fix has taken, so every metal-only fix fails ``make signoff`` there.
     - A spare flop is left out of the scan and clock tree checks only while its clock pin is on its cluster's tie net. ``SPARE_USED`` names the spares that a fix has taken, and the spare check then holds those only to their master, supplies and place.
     - a copy of the stitched placement with ``spare_14_sdfh_0`` clocked from ``clk``: the scan check fails its coverage (8,237 of 8,238 scan flops on a chain), the spare check fails three items with ``SPARE_USED`` empty and passes with the flop listed (runs/16)
   * - DR-40
     - minor
     - The AND2 count rests in part on a fix of DR-35's kind. With the spares near the APB registers it takes one ``AND2x2`` of cluster 5, which has two. Its inputs are the old D net of the ``apb_ready`` register and the net ``u_apb_reset_sync.first`` (the first stage's QN through its inverter), and its output drives that register's D, so the register still drives the port. The cluster lies 16.4 um from the register and 19.7 um from the first stage, and the three nets span 18.8, 21.3 and 18.5 um. Timed on this build's placement with ideal clocks, the path keeps 4,570.8 ps of setup at SS (from ``apb_addr[7]``) and 52.5 ps of hold at FF. Sign-off's crossing check, run on release 1.6's final netlist with the same gate added, fails with "stage 1 of 2 (u_apb_reset_sync.first) must feed one flip-flop of its own clock and nothing else, and feeds apb_ready, apb_reset_n_sync".
     - The fix of DR-35 gates the port with the synchronizer's last stage and leaves its first stage feeding only the last, so the crossing check passes.
     - the review's crossing run on a copy of release 1.6's final layout for the failing form; sign-off's ``crossings`` on release 1.8, 8 of 8 items (runs/17)
   * - DR-41
     - minor
     - Both resets together. The Resets section of the interface document ends the core reset rules with "unless an APB reset alone meets it", and gives no outcome when both resets meet a counter read. A counter read set up three edges before the assert edge, with ``apb_rst_n`` low for 10 samples and ``rst_n`` low from 0.3 ns after ``apb_rst_n`` falls to 0.3 ns after it rises, completes without an error in the cycle that begins at the fourth edge after the release edge, with a count copied after the core reset. With the core released four ``apb_clk`` periods after the APB reset it completes at the first edge after the release edge with ``apb_slverr``. The requirements ask for each reset alone, so the design is not at fault.
     - Open in release 1.8. The text is to drop "alone" there and state that the APB reset rules set when such a read is decided again, with ``apb_slverr`` when ``STATUS.core_reset`` is still set at the release edge and otherwise the count copied after the core reset.
     - the review's directed testbench on the fixed RTL and the resynthesised netlist, both-resets group (runs/17)
   * - DR-42
     - minor
     - The Resets section leaves three outcomes undefined, though the fix gives each a sensible one: a register read or a transfer answered with ``apb_slverr`` whose setup cycle begins after the assert edge and up to the release edge (a STATUS read set up one edge before the release edge completes at the first edge after it, with one wait state that the APB table does not list), a transfer answered with ``apb_slverr`` whose ready register is set at the assert edge (``apb_slverr`` high with ``apb_ready`` low, then completed with ``apb_slverr`` at the first edge after the release edge), and a transfer whose setup cycle begins exactly at the assert edge, which the RTL treats as one in flight.
     - Open in release 1.8. One rule ahead of the rules for each kind: every transfer in flight at the assert edge, or set up from the assert edge up to the release edge, is decided again in the cycle that begins at the release edge.
     - the review's directed testbench on the fixed RTL, the resynthesised and the patched routed netlists (runs/17)
   * - DR-43
     - minor
     - ``reset_apb`` drives a register access across an APB reset only with its ready register set exactly at the assert edge, sets up no register read, configuration write or error transfer inside the reset, lets no error transfer meet it, checks ``apb_slverr`` only at a completion, overlaps no APB reset with a core reset under traffic, and judges neither the later transfer of the defaults behind an unanswered transfer nor the wait states of the first register access after the reset. A regression in any of these passes CI.
     - Open in release 1.8. The case generator and the bench are to take these plans. The review's own testbench covers each of them and passes on the fix.
     - the review's directed testbench (122 checks on the RTL, 92 on the resynthesised netlist, 51 on the patched routed netlist, none failed; 27 failures with the fix reversed)
   * - DR-44
     - minor
     - ``apb_ready`` can pulse at the assert edge. When the ready register is set at that edge its QN falls at 157 to 186 ps at SS and the last stage's QN rises at 184 to 226 ps, so the NOR2 can drive the port high for up to about 70 ps (36 ps at FF) before it settles low. A master that samples on ``apb_clk`` does not see it. The figures are arrival times from static timing, and no simulation with delays was run.
     - None in metal, since a metal-only fix cannot register the gate's output. The interface document's Ports section states that ``apb_ready`` can pulse after the assert edge and must be sampled only at the ``apb_clk`` edge.
     - the review's arrival times at the NOR2 pins on the patched layout
   * - DR-45
     - minor
     - ``flow/eco/apb_ready_reset.tcl`` walks back from the last stage's D through inverters and buffers to the first stage without counting the inverters. With an even count the NOR2 would take the wrong polarity of the reset, and ``apb_ready`` would be high only during the reset. The base has exactly one inverter there, so release 1.8 is correct, as the review's reading of the patched netlist and the bench's ``gatesim`` on it show.
     - Open in release 1.8, whose stage stays as built. The script is to count the inverters and stop unless the count is odd.
     - the review's reading of ``final.v`` of release 1.8; sign-off's ``gatesim``, 24 of 24
   * - DR-46
     - minor
     - ``STATUS.config_busy`` read 0 in the first APB cycle in which ``STATUS.core_reset`` read 1. The read data took the bit as ``config_pending | send_pending``, and ``send_pending`` is set by the core reset one edge after ``core_in_reset`` rises, so a STATUS read set up at that edge returned 0x1. Back-to-back reads across a core reset alone returned 0x1 at 12 of 40 reset phases, most after a configuration write had left the handshake toggle at 0. The configuration was still sent again after the reset.
     - The bit takes ``core_in_reset`` as well (``db3bc19``). In release 1.8's layout this is one spare AND2 of the APB control cluster, on the QNs of ``send_pending`` and ``core_in_reset``, driving the read data mux input that took ``send_pending``'s QN alone (release 1.9).
     - ``reset_core``, whose closing STATUS sweep reads back to back across 40 core resets (448 reads, 12 failures on release 1.8's RTL)

The review also worked these and found them sound: the nine-cycle latency against the bound of
11, the 356 ps budgets at the request port, the lookahead loop's time after macro delay,
uncertainty and setup, the training and feedback input budgets, macro word widths and address
splits, same-set forwarding for gaps of one and two cycles, the outline of about 185 by 123 um at
52%, the block pin counts per edge, and the layer removal list.
