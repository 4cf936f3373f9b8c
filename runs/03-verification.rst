Verification of the RTL
=======================

The RTL is checked by the self-checking testbench against the Python reference model, by the
sign-off command's coverage and mutant checks, and by directed unit tests of each module that
are not part of the project (they were run while the modules were written). Figures are from
``signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants`` on commit
``50374bd``. Its lock check fails there because the branch predates the die area goal in the
limits file, which changes nothing that these checks judge.

===========================  ===========  ==================================
check                        bar          result
===========================  ===========  ==================================
bench, 12 runs               all pass     all pass, 8.4 s of simulation
training rate (workload)     450 M/s      450.05 M/s
first request (latency)      11 cycles    10 (probes at 9 and 10)
line coverage                90%          100%
branch coverage              90%          99.8%
mutants, all draw            85%          96.7% (29 of 30)
mutants, control draw        70%          95% (19 of 20)
===========================  ===========  ==================================

Every bench run compares the requests, in order, and the 19 counters with the model, and checks
the port rules that hold in every cycle. It also holds every counter read and every configuration
write to the completion times of the interface document. A configuration write is judged by its
acknowledge, through a STATUS read that starts exactly at the bound or through the write that
waits for it, because no port shows the core's copy itself. Writes that a reset or its resend can
overlap are counted as not judged (up to two a run). The twelve cases come from
``model/make_cases.py`` with fixed seeds, and CI regenerates them and compares them with the
committed files.

Mutant survivors
----------------

The sign-off draws each mutant on one term of the RTL as Yosys unrolls it, so a mutant on a line
inside a loop acts on one word and one entry only.

=========================================  ===========  ===============================================
mutant                                     commit       result
=========================================  ===========  ===============================================
``candidate_gen.sv`` 252, word 0, entry 5  ``50374bd``  caught by the stall run
``candidate_gen.sv`` 252, word 2, entry 7  ``9d36a85``  survives, differs at the unit level
``apb_regs.sv`` 268                        ``e677b40``  caught by the reset_core run
``region_trainer.sv`` 199                  ``5e66248``  proved equivalent, still listed by the sign-off
=========================================  ===========  ===============================================

``candidate_gen.sv`` line 252. ``staged_killed[0]`` inverted acts when the lookup's mask takes
mark entry 5, and ``!staged_killed[word]`` stuck at 0 when the second chain word of a cycle takes
entry 7. Either mutant writes that new entry one cycle late when no older entry waits on its
bitmap macro, which changes an output only if the buffer is otherwise full and a mask needs the
entry in the next cycle. The stall case has two fills for this. In the first, a way 2 region
among one-line fills of way 0 frees its entry in time for the next lookup, which catches a late
write of every new entry but neither drawn mutant. The second comes from a search over fills
of chains and fresh regions on both macros. The lookup of a way 2 region takes entry 5 while every
other entry waits on the other macro, so the entry 5 mutant drops the next lookup's mask and fails
(MASKS_DROPPED 203 against 202, and one request missing). Of 400 generated fills with chains on
all banks, maskless lookups and ``pf_ready`` gaps, none gave the second chain word entry 7 with no
older entry on its macro. The highest was entry 6, once. This mutant stays open, and the unit-level
checks below give the condition that a top-level case has to meet.

The entry 7 mutant was checked at the unit level by ``tests/proofs/candidate_gen_entry7.sh``, which
makes the mutant copy with sed by replacing the right-hand side of line 252 with
``(word == 2 && entry == 7) ? 1'b0 : !staged_killed[word]``. The script stops unless the copy
differs from the design in that line and the module name alone, and unless the loops around the
line are still entry, macro and word. The miter drives both copies from the same free inputs, with
``scan_en`` low and reset high at the first edge, and compares the mark write row and bits while
the write is valid, the expander line while it is valid, and both event outputs. Every register
of the unit is behind a clock gate, so the gate cell is modelled as a latch and sby runs with
multiclock on, which takes two steps a cycle (the edge of cycle n is step 2n - 1). Each task is
named on the command line. The script fails unless every named task reports PASS, or FAIL for the
two replay tasks, which must find the miter failing.

============================  ============  ==========  ==============================================  =========
task                          engine        depth       result                                          run time
============================  ============  ==========  ==============================================  =========
ports, bmc                    smtbmc yices  24 steps    undecided, stopped in step 3                    16 min
ports, bmc                    abc bmc3      24 steps    undecided, stopped in frame 3                   30 min
reach, cover                  smtbmc yices  24 steps    no write of entry 7 up to step 11, stopped in   9 min
                                                        step 12
drop, cover                   smtbmc yices  24 steps    no dropped mask up to step 13, stopped in       9 min
                                                        step 14
reach, cover, shaped          smtbmc yices  40 steps    no write of entry 7 up to step 12, stopped in   31 min
                                                        step 13
drop, cover, shaped           smtbmc yices  40 steps    no dropped mask up to step 14, stopped in       31 min
                                                        step 15
requests, bmc and prove       none          none        not run                                         none
trace                         Icarus        14 cycles   PASS, mark write differs in cycle 10, mask      under 1 s
                                                        dropped by the mutant in cycle 11
replay, bmc                   smtbmc yices  40 steps    FAIL as required, mark write at step 19         25 s
replay_requests, bmc          smtbmc yices  40 steps    FAIL as required, MASKS_DROPPED at step 21      25 s
============================  ============  ==========  ==============================================  =========

The bounded checks stall in the first cycles because each step must show the two copies equal,
and the solvers get the two copies of the 64-line merge and clearing logic as separate terms. The
covers start from the design's own write of entry 7, which the directed trace below reaches at
step 19, and did not get that far, with free inputs or with the word, map and region inputs
narrowed (``SHAPED``, which the covers now use). The rows above the trace were run with reset also
held in step 1, which changes no sampled value.

The directed trace decides the unit-level question instead. Its inputs come from a sequence module
that the trace bench and the replay tasks share. Five lookups of way 0 rows take entries 0 to 4,
and macro 0's write port is held busy throughout. Two maskless lookup words start
chain slots 0 and 1 on a way 0 row and a way 2 row. In cycle 9 the lookup word and the first two
chain steps, all on fresh rows, take entries 5, 6 and 7. In cycle 10 the design writes entry 7 to
macro 1 and the mutant does not, and in cycle 11 the design gives the next lookup's mask entry 7
while the mutant drops it. The bench reports PASS on exactly these two cycles and FAIL with an
unmutated copy, and the replay tasks find the miter failing in the same two cycles. The unit is
therefore not equivalent on its line and event outputs, no unit-level proof can exist, and prove
was not run. Only top-level traffic can decide the mutant.

A top-level case has to give the candidate generator the following, with T the cycle in which
the second chain word is accepted and macro m the one of its row.

==========  ==============================================================================
cycle       inputs of the candidate generator
==========  ==============================================================================
T           the lookup word and the first two chain steps accepted on rows without an
            entry, with enough entries valid that the second chain word takes entry 7, and
            every other entry that stays valid into T + 1 on the other macro
T + 1       no entry on macro m but entry 7, and no allocation on macro m, so that its
            mark write is ready
T + 2       more masks needing a new entry, over T + 1 and T + 2, than entries that the
            other macro's writes free in T and T + 1
==========  ==============================================================================

At the top, a macro's mark write is not ready only in the cycle after a training miss that
allocates in it, and training lookups start in even cycles only. The other macro therefore writes
its oldest entry in T or in T + 1, which the trace avoids by holding that port busy, so a top-level
case needs at least two masks for fresh rows in T + 1 and T + 2 together. No top-level case was
built in this run.

``apb_regs.sv`` line 268. The interface document now gives the completion of a counter read
(three wait states) and of the configuration transfer, derived from the two synchronizers at
900 and 100 MHz. With the mutant, a core reset leaves the counter request toggle high, and a read
that starts in the first APB cycle after the reset's status clears waits one cycle for the core's
answer to the old request. The reset_core case now starts with nine short core resets, released
one core cycle later each against the APB clock, each followed by a counter read. Two of the reads
start in that cycle. The first finishes after four wait states with the mutant and fails the
bound.

``region_trainer.sv`` line 199. ``tests/proofs/run.sh`` proves with sby that the design and a copy
with ``pushed_recent`` set in every cycle after reset have equal outputs from a zero start for
any inputs, given that a pair is taken only while one is presented. It is a k-induction at depth 2
with z3, about 70 s, and it holds because the second bit that the queue keeps for every entry is
the one that the entry's map gives, so the extra rewrites repeat the stored value. The sign-off
still counts the mutant as a survivor because its own proof is not decided in its time limit. ABC's
PDR on the same miter was not decided in 30 minutes either. Yices 2.7.0 returns a wrong model for
the lowest-bit term that the proof uses (``r & ~(r - 1)`` of a 64-bit ``r``), which z3 and ABC
evaluate correctly, so z3 decides.

Findings from directed tests
----------------------------

A directed APB reset with the configuration request toggle high showed the core taking the
defaults at the start of the reset instead of its end (design review DR-18). The RTL was fixed,
and the ``reset_apb`` case now covers both toggle levels. The old RTL fails it with requests
from a core that the written configuration filters.

Two paths that only the unit tests reached before are now in the ``feedback`` case: a feedback
whose ``c + 2`` meets the allocation of its pattern entry, and a region pushed to the trainer one
cycle before the head region leaves. Both were seen to fail on RTL copies with the path broken.

Counter lag and event sums
--------------------------

The review of the registered event counts (DR-22) found two gaps in the counter checks. Every counter read in the cases was taken
while the counters were quiet, so a model with a counter lag of 0 to 3 edges wrote the same cases.
And no cycle had more than three events of one kind, so the fourth input of the increment sums was
never used.

The ``apb`` case now ends with four reads that the core copies while their counter moves in every
cycle. Three read TRAIN_FILTERED during a run of one record a cycle from a core that CTRL leaves
out, and one reads PREFETCHES_ISSUED while a full issue queue drains. The reads went into an
existing case because the sign-off allows twelve bench runs and all twelve are in use. The case
generator takes each expected value from the model at the copy edge, which it derives from the
testbench's clock phases as the fourth ``clk`` edge after the APB edge that ends the setup cycle.
It raises if a ``clk`` edge lies within 100 ps of either APB edge, if the two crossing delays give
different values, or if counter lags of one, two and three edges do not give three different values
for every such read. The reads return 350, 467, 575 and 3166 on the RTL, as the model expects.

The ``stall`` case now ends with its meeting of a lookup and three chain steps in one cycle, twice
more. The first time the issue queue and the mask FIFO are full, so the four masks are dropped. The
second time FILTER holds a drop rate of 15 and a global threshold of 128, and an unused feedback
takes the global usefulness to 127 for the meeting cycle only, so the four words act as grade 1 and
the chains still continue up to that cycle. Four lookups ahead of it move the LFSR past the value
whose low four bits are 15, which keeps a mask at any drop rate. The pattern at offset 1 is trained
again before each meeting, because the first meeting's regions teach it other lines. The generator
raises unless the model reaches four events in one cycle for both counters. Everything before the
added stimulus is unchanged in both cases.

=====================================  ======================  ======================
figure                                 before                  after
=====================================  ======================  ======================
reads copied while the counter moves   0                       4 (``apb``)
most MASKS_DROPPED in one cycle        3 (``streams``)         4 (``stall``)
most MASKS_FILTERED in one cycle       1 (``feedback``)        4 (``stall``)
``apb`` requests                       3,158                   3,215
``stall`` requests                     602                     815
=====================================  ======================  ======================

With ``COUNTER_LAG`` set to 1 or 3 in a copy of the model, the regenerated ``apb`` case fails on
each of the four reads, one count off (the first TRAIN_FILTERED read returns 350 against 351 and
349). Coverage, mutants and gate-level simulation were not run again for these cases.

Counter read at core reset entry
--------------------------------

A counter read that meets the start of a core reset was judged only by reading the RTL, and the
``reset_core`` case accepts any response for its reads that wait as a reset starts. The directed
Icarus check ``tests/checks/counter_reset/run.sh`` (``make check-counter-reset``) drives the
``l2pf`` top with a fresh TRAIN_ACCEPTED count before every read (11 to 56 records, so that no
earlier value can pass) and reads it back once without a reset. It then starts the read again and
lowers ``rst_n`` a quarter core cycle after one of the 46 ``clk`` edges from the start of the setup
cycle, which is from 8 edges before the request to 37 after it, and holds it for eight
``apb_clk`` periods. The sweep runs at three phases of ``apb_clk`` against ``clk`` (0, 370 and
740 ps), and the 138 reads leave no gap wider than 0.71 ns in the reset time.

The check holds every read to the rule of the interface document's Resets section. A read whose
core reset starts before the end of its first access cycle must complete with ``apb_slverr`` at
the third or fourth ``apb_clk`` edge after the reset starts, and a read whose reset starts later
must complete without an error after three wait states with the count. No read may take more than
three wait states. The check also confirms that the synchronized reset rises at the second ``clk``
edge after ``rst_n`` falls, which is where the rule counts the start of the reset.

The fall of ``rst_n`` is given in ``clk`` edges and the synchronized core reset in ns, both from
the APB edge that ends the setup cycle and sends the request. Every offset in ``clk`` edges gives
the same response at all three phases. Responses are given with their wait states, for the RTL
before the fix (``a42bc14``) and after it (``bdb29f1``).

===============  ==========================  =====  ===================  ===================
``rst_n`` falls  synchronized core reset     reads  ``a42bc14``          ``bdb29f1``
===============  ==========================  =====  ===================  ===================
-8 to -2         -7.6 to -0.4 ns             21     SLVERR, 2            SLVERR, 2
-1 to 7          +0.3 to +9.7 ns             27     SLVERR, 3            SLVERR, 3
8 to 24          +10.0 to +28.7 ns           51     OKAY, 0, 3           OKAY, the count, 3
25 to 37         +29.0 to +43.3 ns           39     OKAY, the count, 3   OKAY, the count, 3
===============  ==========================  =====  ===================  ===================

The 51 reads that returned 0 without an error broke the rule of the interface document. In each,
the synchronized reset started after the first APB edge after the request, when the core had
already copied the counter and returned the toggle. The APB side saw the return at the second edge
and raised ``apb_ready`` at the third, but it saw ``STATUS.core_reset`` only at the second edge
after the reset started, and by then the reset had cleared the holding register through its clock
gate. The window ended one core cycle before the third edge, because a later reset cleared the
register after the read data was taken. It was therefore two APB periods wide (17 core edges at
every phase), not one. Such a reset cannot reach the APB side in time to end the read with an
error by the fourth access cycle.

Since ``bdb29f1`` the holding register has no reset, and its clock gate opens only on a load
(design review DR-23). It keeps its copy through a core reset, so these reads return the count
copied before the reset, which the interface document now gives. The register is unknown after
power-up until the first copy, and the four-state reset simulation now checks ``apb_rdata`` in
every ``apb_clk`` cycle, not only in the cycle in which a read completes. The counter reset check
is now one of the own checks (``make own-checks``).

The fix was checked with the commands below. The sign-off groups were run one at a time, each with
its own output folder. Results are unchanged from the release where the release has them.

==========================================================  ===========  ====================================================
command                                                     commit       result
==========================================================  ===========  ====================================================
``signoff run signoff/l2pf.toml --only lock,design,bench``  ``bdb29f1``  PARTIAL, 3 passed: lock 2 of 2, design 14 of 14,
                                                                         bench 16 of 16 (450.05 M/s, first request in 10
                                                                         cycles, 8.8 s of simulation)
``signoff run signoff/l2pf.toml --only coverage``           ``bdb29f1``  PARTIAL, 1 passed: lines 100% (1,249 of 1,249),
                                                                         branches 99.76% (408 of 409)
``signoff run signoff/l2pf.toml --only mutants``            ``bdb29f1``  PARTIAL, 1 passed: 96.7% of all (29 of 30), 95% of
                                                                         control (19 of 20), survivors 22 and 109
``make check-counter-reset``                                ``781c51b``  pass, 48 SLVERR and 90 with the count
``make check-four-state``                                   ``781c51b``  pass
``python3 model/test_model.py``                             ``781c51b``  39 tests pass
``python3 model/make_cases.py --check``                     ``781c51b``  pass
``make ci-flow PLACE_REPAIR_TIMING=0 THREADS=4``            ``781c51b``  pass in 10.8 minutes: constraints clean in both
                                                                         modes, floorplan and scan checks 0 failed, grid
                                                                         15.7% of M6 and 20.3% of M7, and 52,722 cells
                                                                         synthesised (52,744 in the release)
==========================================================  ===========  ====================================================

The early sign-off on the placed database, the gate-level simulation, the equivalence checks and
the rest of the sign-off were not run on the fix.

Checks seen to fail on a bad input
----------------------------------

======================================  ==========================================================
check                                   bad input and result
======================================  ==========================================================
``model/make_cases.py --check``         one committed line of ``latency/expected.hex`` edited:
                                        reports the file and exits 1
``flow/grid_share.py``                  a grid at 2.16 um pitch: M6 39.2%, M7 62.1%, exits 1
``flow/check_floorplan.py``             a tag macro flipped and moved off its track and
                                        ``pf_valid`` moved to the west edge: 5 failures, exits 1
``reset_apb`` bench case                the RTL before the DR-18 fix: BENCH FAIL on extra requests
``make check-constraints``              ``set_input_delay`` on a port that does not exist, added to
                                        the ``func`` SDC: STA-0366 in the log, which the recipe
                                        turns into a failure
bench counter-read bound                the bound set to two wait states: BENCH FAIL on the first
                                        counter read of the apb case
bench acknowledge bound                 the bound set to one APB cycle: BENCH FAIL on the first
                                        back-to-back write and on the STATUS read after it
``tests/proofs/run.sh``                 a copy with ``pushed_recent`` stuck at 0: counterexample
                                        in the base case at step 1, exit 2
stall case checks in ``make_cases.py``  the way 2 region moved in the first fill, or the second
                                        fill without its two-way sets or without chains: each
                                        raises
``apb`` reads at the copy edge          ``COUNTER_LAG`` set to 1, and to 3, in a copy of the
                                        model: BENCH FAIL on each of the four reads
lag check in ``make_cases.py``          the last TRAIN_FILTERED read moved after the record run:
                                        raises with 660 for lags 1, 2 and 3
per-cycle peaks in ``make_cases.py``    the first meeting with ``pf_ready`` high: raises with
                                        MASKS_DROPPED 2, and the second without the four lookups
                                        ahead of it: raises with MASKS_FILTERED 3
``CounterReadTest``                     a copy edge one edge early: 1013 against 1014, and the lag
                                        argument ignored: 6 for every lag
``tests/checks/counter_reset``          every SLVERR taken as a failure, at the first phase: 33
                                        findings against 17
``tests/checks/counter_reset``          with the rule of the Resets section, the RTL before the
                                        fix: 51 findings, each a read that returned 0 without an
                                        error. A copy that answers with ``apb_slverr`` as soon as
                                        the status synchronizer's first stage has the reset: 75
                                        findings, 48 errors one edge early and 27 errors where the
                                        count is due. The earlier rule passed that copy at the
                                        first phase.
``tests/checks/four_state_reset``       ``apb_rdata`` checked in every cycle, a copy that drives
                                        the holding register onto the read data while a counter
                                        read waits: one finding, at the first counter read. The
                                        check passed that copy when it looked only at completed
                                        reads.
``candidate_gen_entry7.sh`` copy check  a scratch copy of the RTL with ``~`` for ``!`` in line 252:
                                        the mutant copy is not made, exit 1, and with the inner loop
                                        variable renamed: the loops have changed, exit 1
entry 7 directed trace                  an unmutated copy in place of the mutant: FAIL, exit 1
entry 7 replay tasks                    an unmutated copy in place of the mutant: sby PASS, which
                                        the script reports as a failure
======================================  ==========================================================

Not run
-------

Gate-level simulation, equivalence, the crossings check, the scan shift simulation and the
four-state reset simulation were not run for the first form of this record, since they need the
final netlist. They now run in ``make signoff`` (runs/09 and runs/10), and the four-state reset
simulation also in ``make ci``.
