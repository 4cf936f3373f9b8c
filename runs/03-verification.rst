Verification of the RTL
=======================

The RTL is checked by the self-checking testbench against the Python reference model, by the
sign-off command's coverage and mutant checks, and by directed unit tests of each module that
are not part of the project (they were run while the modules were written). Figures are from
``signoff run signoff/l2pf.toml --only lock,design,bench,coverage,mutants`` on commit
``b865f4d``.

===========================  ===========  ==================================
check                        bar          result
===========================  ===========  ==================================
bench, 12 runs               all pass     all pass, 15.5 s of simulation
training rate (workload)     450 M/s      450.05 M/s
first request (latency)      11 cycles    10 (probes at 9 and 10)
line coverage                90%          100%
branch coverage              90%          99.8%
mutants, all draw            85%          96.7% (29 of 30)
mutants, control draw        70%          90% (18 of 20)
===========================  ===========  ==================================

Every bench run compares the requests, in order, and the 19 counters with the model, and checks
the port rules that hold in every cycle. The twelve cases come from ``model/make_cases.py`` with
fixed seeds, and CI regenerates them and compares them with the committed files.

Surviving mutants
-----------------

Three mutants survive. None is hidden by a change to the design.

* All draw, ``rtl/candidate_gen.sv`` line 244, ``!staged_killed[word]`` stuck at 0. It acts only
  when the second chain word of a cycle allocates mark buffer entry 7 and is killed, and then
  keeps that entry one cycle longer. A search of several thousand generated scenarios reached the
  trigger but never a cycle in which the extra occupancy changes an output. It stays open.
* Control draw, ``rtl/region_trainer.sv`` line 199, ``push`` stuck at 1 for ``pushed_recent``.
  Forcing the flag only rewrites the second pair's offset with the value that it already holds,
  so it is believed equivalent. The sign-off's proof did not decide it.
* Control draw, ``rtl/apb_regs.sv`` line 268, ``core_in_reset`` stuck at 0 in the counter
  request toggle. Its only effect is extra wait states on the first counter read after a core
  reset that interrupted one, and the value returned is still right. The documents give no bound
  on counter-read latency, so no check was added.

Findings from directed tests
----------------------------

A directed APB reset with the configuration request toggle high showed the core taking the
defaults at the start of the reset instead of its end (design review DR-18). The RTL was fixed,
and the ``reset_apb`` case now covers both toggle levels. The old RTL fails it with requests
from a core that the written configuration filters.

Two paths that only the unit tests reached before are now in the ``feedback`` case: a feedback
whose ``c + 2`` meets the allocation of its pattern entry, and a region pushed to the trainer one
cycle before the head region leaves. Both were seen to fail on RTL copies with the path broken.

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
======================================  ==========================================================

Not run
-------

Gate-level simulation, equivalence, the crossings check, the scan shift simulation and the
four-state reset simulation need the final netlist or scripts that do not exist yet.
