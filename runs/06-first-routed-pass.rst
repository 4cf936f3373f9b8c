First routed pass and RTL freeze
================================

This record covers the last RTL changes that the clock tree runs called for, the new clock gate
structure, the macro straps, and the first run from synthesis to a routed GDS and a whole
sign-off run. Two databases were built side by side. Run A is the RTL of ``2d7f27a`` (before the
changes) and served to try the tree and the later stages. Run B is the frozen RTL of
``06019b9`` with the flow of ``352463e`` and is the run of record.

Clock gate enables
------------------

After the tree of runs/05 the worst endpoints were clock gate enables. Three enables were moved
off late logic. The register contents are unchanged in every cycle, so the cases and the model
stay as they were.

=====================================  ===============================  ==============================
gate                                   enable before                    enable after
=====================================  ===============================  ==============================
issue queue stage                      line accepted (duplicate check)  stage may change
region valid group                     set or idle clear (tag read)     set, or sweep of the group
pattern valid group                    allocation granted (bank         allocation pending; the grant
                                       arbitration)                     selects the bit
=====================================  ===============================  ==============================

A fourth change registered the mask drops inside the candidate generator and counted them in
the counters without their own register. Placement then fell from -59.3 to -219.0 ps::

    Startpoint: u_candidate_gen.dropped_held[0]$_SDFF_PN0_
    Endpoint: u_event_counters.counts[127]$_SDFF_PN0_
    ...
                            -219.0   slack (VIOLATED)

The wire to the counters had moved ahead of a 32-bit ripple adder, so the change was undone
(``06019b9``). The bench passed 16 of 16 items after each change, with lines at 100%, branches at
99.76% and mutants at 28 of 30 (18 of 20 in control logic), and the four-state reset simulation
passed.

Clock gates in the tree
-----------------------

In run A each gate with more than 16 registers was split by location into clones (118 gates
became 504). The tree builder still put a root and two branch buffers below every clone, so a
clone saw the clock about 150 ps before its registers::

                      374.1  374.1   clock network delay (propagated)   launch register
                      216.9 1327.9   clock network delay (propagated)   gate clone, next edge
                            -172.8   slack (VIOLATED)

The tree is now built from the two port clocks only (``-clk_nets``), and each clone is an
``ICGx2`` or ``ICGx4`` by load that drives its registers directly. Delay buffers ahead of early
gates bring the gated groups to the mean arrival of the ungated registers. In run B the ungated
registers of ``clk`` arrive at 249 to 336 ps (mean 288 ps) at SS and the 504 gated groups at
282 to 321 ps on average. The enables left the list of worst paths.

==========================  =====================  =====================
after the tree, SS          run A                  run B
==========================  =====================  =====================
setup WNS before repair     -217.5 ps              -119.0 ps
setup WNS / TNS after       -172.8 / -30,303.9 ps  -84.0 / -2,422.2 ps
hold WNS after, SS / FF     11.6 / 9.9 ps          11.8 / 9.0 ps
clock buffers               1,909                  320
hold buffers                5,476                  3,689
cells                       67,195                 62,870
==========================  =====================  =====================

The worst paths of run B after the tree start at the candidate generator's staged masks and end
at the mask-drop and duplicate counters' increments and at the issue queue's stage, and at the
staged registers from the pattern bank macros.

Macro straps
------------

Each register file was crossed by one or two of the core's M5 straps of each net, so a tag macro
drew its current (about 9.8 mA with its Liberty power) through a single strap. The macros now
carry M5 straps of their own at 2.16 um. On a copy of the run A placement with the grid rebuilt,
the flow's estimate with Liberty plus the specification's macro power fell from 4.40% to 2.11% on
VDD and from 3.91% to 1.96% on VSS. The M6 share became 15.7% of tracks and the M7 share stayed
at 20.3%.

Routing
-------

Global routing of run B had no overflow, with M2 at 53.1%, M3 at 46.2% and M4 at 39.1% of their
resources (run A, with more hold buffers: 61.3%, 60.1% and 53.3%).

Detailed routing on 14 threads ended with no violation after its sixth pass, in 22.8 minutes
(29,574, 7,060, 6,276, 347, 15 and 0 markers). The fill and the macro straps left the M2
end-of-line keep-outs of runs/05 behind. Run A's detailed route was stopped in its first pass
(21,551 markers at 70%), once run B had shown the tree change, and its finishing, GDS and view
scripts were tried on its global route instead, which showed no fault up to extraction.

Sign-off
--------

``make signoff`` then wrote the final database, the GDS and the hand-off views and ran
``signoff run`` with the project's own checks. The verdict was ``SIGNOFF FAIL``, because 15 rows
of ``signoff/pending`` named checks that now passed. With those rows removed the remaining misses
are::

    OPEN  slack        29 of 36 items passed
      fail setup/func/SS: -0.083576 ns (at least 0), u_candidate_gen.context_row[24]$_DFFE_PP_/QN
           to u_event_counters.g_counter[14].increment[2]$_SDFF_PN0_/D; 116 of 18126 endpoints
           miss, by 1.225 ns in all
      fail hold/func/SS: -0.010315 ns (at least 0), scan_in[0] to
           u_region_table.g_valid[5].group_bits[31]$_SDFF_PN0_/SI; 1 of 18119 endpoints miss
    OPEN  clocks       14 of 16 items passed
      fail slew/func/TT: 79.279 ps (at most 60), u_issue_queue.entry_index[319]$_DFF_P_/CLK;
           186 of 8213 pins over
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 29 pins over; worst u_issue_queue.g_entry[13].u_gate.icg_clone3/SE
           0.3589 ns (at most 0.32)

The worst setup path spends 1.06 ns between the lookup context register and the mask-drop
counter's increment register, through the mask clearing and the acceptance chain of the
candidate generator, so it needs the drop count taken from an earlier point or a cycle later.
The hold miss is the first register of chain 0 behind its scan input. The clock slew miss is the
split clock gates' own load (an ``ICGx4`` driving up to 16 registers), and the SE pin slew comes
from the 386 clones on the scan enable net, which the repair at global routing did not see on
its estimate.

=============================  ==================================================
check or figure                run B
=============================  ==================================================
setup WNS / TNS, SS, func      -83.6 ps / -1,225 ps (116 endpoints)
setup WNS, TT / FF             +89.4 ps / +140.5 ps
hold WNS, SS / TT / FF         -10.3 / -6.4 / -5.5 ps (one endpoint)
clock latency / skew, SS       247.4 ps mean / 86.2 ps (register pins)
port register skew, ``clk``    36.1 ps against 55.6 ps
static IR drop VDD / VSS       1.17% (7.35 mV) / 1.08% (6.81 mV), at the tag macros
power, sustained workload      83.5 mW at SS, 73.1 mW of it in the macros
DRC                            0 judged markers (28,507 in rules stock blocks break)
router markers                 0
LVS, antenna, equivalence      pass
gate-level bench               pass
cells / cell area              63,213 / 8,966.0 um2, with 5,149.8 um2 of macros
utilization of the core        56.82% (51.87% at the floorplan)
SLVT share                     6.8% of cells
=============================  ==================================================

The IR drop and power are estimates, since the macros have typical-only views and their power is
their Liberty figure plus the specification's. The DRC deck ran on 56 of the die's 280 windows,
as sign-off draws them. The scan shift simulation ran on the routed netlist (``final.v``) with
the kit's cell models.

A second whole run on the same database with the pending list brought up to date, and with
``--record``, ended::

    SIGNOFF OPEN l2pf (not signed off): 25 passed; open: slack, clocks, electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its main figures to ``runs/signoff.csv``.

What was not done
-----------------

No ECO was run on the routed database, so the slack, clock slew and pin slew misses stand as
listed. Run A was not routed to the end.
