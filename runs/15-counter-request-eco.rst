Counter request toggle kept through an APB reset alone, as a functional ECO
===========================================================================

This record covers release 1.6: the fix of DR-25 in the RTL, and the same change taken into the
routed layout of release 1.5 as a functional ECO, with every cell that the change does not need
left in place. Figures are at SS in the ``func`` mode unless a table says otherwise.

Cause
-----

An APB reset alone cleared the counter request toggle, while the core's acknowledge, which is not
reset, kept its value. A counter read after such a reset then waited for the acknowledge to follow
the cleared toggle, as late as its tenth access cycle, and a read whose request toggled the cleared
value back could complete on the answer to the request that the reset cleared, with the holding
register loaded for that request.

RTL change
----------

The toggle keeps its value through an APB reset alone, as the configuration toggle does, and is
still cleared by the core reset (``b1692cc``). The reset clears only the sent flag, so a read after
it waits for the answer to any earlier request and then sends its own::

    -        if (apb_reset | core_in_reset) begin
    +        if (core_in_reset) begin
                 count_request <= 1'b0;
    -        end else begin
    +        end else if (!apb_reset) begin
                 count_request <= count_request ^ count_flip;
             end

The interface document's Resets section gives the completion from the release edge of the
synchronized reset (the fourth ``apb_clk`` edge after it, or the fifth when an earlier request is
still unanswered there).

Bench case
----------

The ``reset_apb`` run gained 22 counter reads across APB resets alone, over feedback in every cycle
so that the counters move: the master reset with the block and not, ``apb_rst_n`` low across one
edge and across two to five, the reset taking effect at the setup cycle and at each of the first
three access cycles, and reads starting while the reset holds, at the release edge and later. Each
read is checked for its completion edge, for the model's count copied for its own request, and for
completing before its own request could be answered. The case generator refuses a read whose count
equals what the request before the reset, or one an edge earlier or later, would have copied, so a
stale answer also fails on its value. The twelve bench runs that sign-off allows are all in use, so
the reads are part of ``reset_apb`` rather than a run of their own.

On the RTL of ``70ba41a`` (Verilator, ``+test=reset_apb``) the run fails::

    BENCH FAIL cycle 11931: APB operation 19, counter read at 0x110 with its setup at APB edge 1321,
      reset released at edge 1323: completed at edge 1325, expected at edge 1328, too early for its
      own request, sent at edge 1324 at the earliest: on the answer to a request sent before the reset
    BENCH FAIL cycle 11931: APB operation 19, ...: read 0x00000171, expected 0x0000017a, the count
      copied for its own request
    BENCH FAIL cycle 12471: APB operation 24, counter read at 0x110 with its setup at APB edge 1378,
      reset released at edge 1379: completed at edge 1385, expected at edge 1383

With the failure limit lifted, 8 of the 22 reads fail there: four complete at the second edge after
the release on the old answer and four complete two edges late. On the fix::

    22 counter reads across an APB reset completed in time with the model's count
    BENCH PASS

The run takes 0.82 s (0.36 s before), and sign-off timed the RTL simulation of all twelve runs at 5.4 s.

The ``stall`` run also gained a fill that reaches the mutant survivor at ``candidate_gen.sv:252``:
after a core reset, one-line patterns whose chains run four, two and one steps fill sets 40 to 55
with two ways each, and 48 lookups follow, so that the second chain word of a cycle takes mark
entry 7 while its macro holds no older entry and the next lookup needs that entry. With the
mutation, request 864 is never taken and later requests leave out of order. The run also reads
all 19 counters before its core reset, and the case generator checks that the fill still reaches
that state. Sign-off's mutants check now catches all 30 mutants (19 of 20 in control logic, where
``region_trainer.sv:199`` remains, proved equivalent by the project's own k-induction).

Gate change
-----------

The resynthesised RTL computes the register's input as ``AND2(core_in_reset_n, XNOR2(QN,
AND2(..)))``. ``flow/eco/cone.py`` printed the cone of ``u_apb_regs.count_request$_SDFF_PP0_/D``
in the base's ``final.v``::

    _12464_ <- OA21x2 _93720_/Y      A1 _00363_ (QN), A2 _49375_ (~count_flip), B _49376_
    _49376_ <- OA211x2 _93719_/Y     A1 count_request, A2 _34466_ (count_flip),
                                     B _00078_ (~core_in_reset), C _34483_ (~apb_reset)

``flow/eco/counter_request.tcl`` replaces the two gates with three, from the nets that fed them:

=============================  ==========  ==========================================  ================
cell                           master      inputs                                      output
=============================  ==========  ==========================================  ================
``eco_count_flip_gate``        AND2x2      ``_34466_`` (count_flip), ``_34483_``       ``eco_count_flip_kept``
``eco_count_toggle_gate``      XNOR2x1     ``_00363_`` (QN), ``eco_count_flip_kept``    ``eco_count_request_next``
``eco_count_request_gate``     AND2x2      ``_00078_``, ``eco_count_request_next``      ``_12464_`` (D)
=============================  ==========  ==========================================  ================

No net gains a load. The script traces the OA211's B pin to the status synchronizer and its C pin
to the APB reset synchronizer's QN through buffers and an odd number of inverters, since the two
pins are interchangeable to synthesis (DR-34); with B and C swapped on a copy of the base it stops
with ``_93719_/B is not on _00078_``.

ECO stage
---------

``make LAYOUT=eco`` rebuilt release 1.5's ``final.odb`` from ``83b6566`` with ``git archive`` into
``build/base``, and its checksum matched the release builds' (``3510a584...``). The stage took the
fill out, placed the three cells at the OA21's place with every base cell locked, legalized them
(0, 0.27 and 0.54 um), put back the fill that no new cell covers under its own name, and filled
the five remaining gaps with ``eco_fill_*`` cells. Nine fillers gave way. The block was routed
globally again in full rather than incrementally, because the flow's own ECO stage met GRT-0703
where an incremental route merged the routes around a removed cell (an incremental route was not
tried here). The nine nets whose pins changed lost their wires, and detailed routing ended with
0 markers after four passes (28, 6, 6, 0). No base cell moved. Every path through the new cells
has slack at both corners, so the hold and setup repair was not needed: the worst hold at FF into
the register is 39.6 ps (from its own QN) and 43.3 ps from the status synchronizer, whose path
now passes one AND2 in place of an OA211 and an OA21 (DR-36).

Results
-------

Two clean clones built the base with ``make LAYOUT=eco base`` from empty folders, side by side at
eight threads (97 minutes; both matched ``3510a584...``), then the ECO path at ``3f579b6``, moved to
``8ba7093`` (which adds only the sign-off record) and ran ``make signoff`` (26 minutes each). Both
ended ``SIGNOFF PASS l2pf: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with
``frozen`` among the passes, and ``make signoff: 0 failed steps``. Their ``logic_eco.odb`` and
``final.odb`` (``b84cd1d3...``, the same file, since the final stage finds no gap to fill) and
``final.gds`` (``b4520a3c...``) are byte-identical to each other and to the development build at
``182d198``, whose ``make signoff`` had ended the same way. ``signoff run --record`` on the
development build wrote the sign-off record.

==============================  ==============================  ==============================
figure                          release 1.5 (runs/14)           release 1.6
==============================  ==============================  ==============================
frozen                          not applicable                  3 cells added, 2 removed,
                                                                0 resized, 0 moved, 17 nets
                                                                rerouted
setup SS / TT / FF, func        +2.3 / +124.0 / +170.0 ps       +2.3 / +123.2 / +169.6 ps
setup SS / TT / FF, shift       +4.44 / +4.60 / +4.69 ns        +4.44 / +4.60 / +4.69 ns
hold SS / TT / FF, both modes   +19.4 / +13.0 / +6.8 ps         +20.3 / +13.0 / +6.8 ps
cell area                       8,763.6 um2                     8,763.7 um2
standard cells                  60,454                          60,455
power                           84.4 mW                         84.4 mW
DRC                             0 judged markers, 56 windows    0 judged markers, 56 windows
LVS                             pass                            pass
==============================  ==============================  ==============================

The release 1.5 column is runs/14's sign-off run. Sign-off's slack check on the rebuilt base with
this checkout's tool gave the same figures (+2.273, +123.952 and +169.986 ps of setup, +19.391,
+12.983 and +6.788 ps of hold). Against it the ECO'd layout moved by under 1 ps at every corner:
setup -0.016, -0.75 and -0.41 ps, hold +0.89, -0.01 and -0.014 ps. Sign-off counts 17 rerouted nets
where the stage took the wires of 9, so the detailed router also rewired 8 neighbouring nets, and
their new parasitics account for the change; the ECO's own paths are in the APB domain with over
39 ps of hold and 4.5 ns of setup.

GDS repeat
----------

The two release 1.5 builds wrote byte-identical databases whose GDS files differed in 414 bytes.
KLayout's GDS writer stamps the library and every structure with the time of writing. Written
twice from the ECO'd ``final.def`` a few minutes apart, the release 1.5 script's files differed in
832 bytes, and ``flow/gds.py``, which now turns the timestamps off, wrote the same file both times
(``b4520a3c...``, also the release layout's ``final.gds``).

Time of the ECO path
--------------------

============================================  ==========================================
step                                          minutes
============================================  ==========================================
base rebuild from ``83b6566``                 81 alone, 97 for two side by side
resynthesis of the fixed RTL                  1.2
patch, legalization and routing               12.2
timing of the patched paths                   1.6
final, GDS and views                          8.4
``make signoff`` (sign-off and own checks)    30.4
============================================  ==========================================

The ECO path from the base's database to the views took 22 minutes, against 81 for the full build
to ``final.odb`` and the same 8 for its views. A later fix that starts from a kept base database
saves the base rebuild as well; ``make`` rebuilds it from the release commit only when its folder
is empty or the base commit changes.

Picture
-------

.. image:: images/eco_zoom.png

The 15 by 10 um around the ECO cells (red, ringed 4 um out) at the south edge, among the APB
registers (yellow) and the candidate generator (green), from the ECO'd ``final.odb`` with ``make
picture`` and ``pic_window``. ``images/release.png`` shows the whole routed layout with the same
ring.

Open
----

- DR-35: a transfer whose ``apb_ready`` rises at the edge at which the APB reset is asserted
  completes in the reset's first cycle, and a configuration write completed so is lost. It was so
  before the fix, the interface document states it, and no bench case covers it.
- The bench does not force a first synchronizer stage to miss its change around an APB reset, and
  leaves out a read whose ``apb_ready`` would rise at the assert edge (tested only in the review's
  simulation).
- The full flow of the fixed RTL (``make`` from synthesis) was not built; it is the next revision's.
