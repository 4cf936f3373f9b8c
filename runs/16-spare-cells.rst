Release 1.7: the fixed RTL from synthesis, with spare cells
===========================================================

This record covers release 1.7, the full flow of the RTL of release 1.6 (``b1692cc``) built from
synthesis with 48 clusters of spare cells for metal-only fixes. The outline, macro places and pins
are those of release 1.6. Figures are at SS in the ``func`` mode unless a table says otherwise.

Spare plan against the build
----------------------------

The specification's Spare cells section sets the plan. The spare stage (``flow/spares.py``) runs
after scan stitching and before the tree, legalizes the spares with every earlier cell locked, and
reports its clusters and reach in ``spares.txt``. On the release builds (both the same):

=============  ==========  =========  =========
kind           plan        built      um2
=============  ==========  =========  =========
``INVx2``      48 x 2      96         5.60
``BUFx2``      48 x 2      96         7.00
``NAND2x1``    48 x 2      96         8.40
``NOR2x1``     48 x 2      96         8.40
``AND2x2``     48 x 2      96         8.40
``OR2x2``      48          48         4.20
``XNOR2x1``    48          48         8.40
``AO21x1``     48          48         4.20
``OA21x2``     48          48         4.90
``AO22x1``     48          48         6.30
``OA211x2``    48          48         5.60
``SDFHx1``     48          48         17.50
``TIEHIx1``    48          48         2.10
``TIELOx1``    48 x 4      192        8.40
all            1,056       1,056      99.38
=============  ==========  =========  =========

The spares take 99.38 um2, 1.18% of the 8,433.4 um2 of logic at the stage and 1.12% of the
final cell area (8,859.8 um2). Forty clusters stand on the 24 um grid, and the eight control clusters went to
``apb_regs`` (148.1, 7.7 and 125.7, 7.7 um), ``candidate_gen`` (99.4, 28.0 and 99.2, 54.4),
``issue_queue`` (74.8, 124.6 and 50.4, 104.1) and ``region_trainer`` (50.0, 78.4 and 25.4,
79.0). Legalization moved no spare more than 3.24 um from its packed place, and the tree stage's
legalization moved 82 of them by at most 1.3 um.

The reach is the largest Manhattan distance from a cell to the nearest spare of a kind, over the
14 kinds, at the spare stage. Cells of the flat netlist other than registers carry no unit name,
so a unit's region is its registers:

========================  ====================  ========================
cells                     reach, all kinds      plan
========================  ====================  ========================
every logic cell          24.5 to 27.3 um       about 24 um plus spread
``apb_regs``              13.1 to 15.3 um       two control clusters
``candidate_gen``         21.9 to 24.7 um       two control clusters
``issue_queue``           23.4 to 25.1 um       two control clusters
``region_trainer``        22.2 to 24.3 um       two control clusters
``region_table``          21.3 to 24.3 um       grid
``pattern_unit``          23.5 to 24.9 um       grid
``event_counters``        22.7 to 24.4 um       grid
``usefulness_sampler``    19.9 to 22.0 um       grid
``train_in``              21.4 to 24.6 um       grid
``fb_in``                 22.4 to 25.6 um       grid
========================  ====================  ========================

The grid pitch sets the reach outside the control units, since a cell at a tile corner lies 24 um
from the tile's centre. The control clusters take it to about 15 um at the APB registers, which lie along the
south edge below the grid's first row. In the three larger control units, whose registers spread
over 70 to 130 um, two clusters place a second spare near the worst registers but do not lower the
largest distance.

The development build gave the eight control clusters by the furthest-register rule alone, which
put none at the APB registers (four at the issue queue) and left them at 21.8 to 24.4 um (DR-38).
The clusters now go to the four units in turn, and keep 5.4 um inside the core's edge (see First
release builds).

Spare check
-----------

``make check-spares`` (``tests/checks/spares.py``, in ``make own-checks``) reads the final
database. On the release builds it passes every item: 1,056 of 1,056 spares on their planned
masters, 864 of 864 outputs open, 1,824 of 1,824 inputs on their own cluster's tie nets, the widest
tie net 5.54 um (limit 10 um), no spare pin on a clock, scan enable or chain net (the nets of
1,142 clock-tree cells and 19 ports), 1,200 gates, tie cells and tie nets ``dont_touch``, no
open supply pin, and every spare in the core.

The check was seen to fail. ``make check-spares-rewired`` loads the output of ``spare_0_nand2_0``
with a logic net on one copy and moves one of its inputs to a logic net on another::

    FAIL outputs: 863 of 864 outputs open, 1 loaded [spare_0_nand2_0/Y on u_region_table.compare_offset\[0\] ...]
    FAIL inputs: 1823 of 1824 inputs on their cluster's tie nets, 1 not [spare_0_nand2_0/A on u_region_table.compare_offset\[0\] driven by _73047_/Y]

Its supplies item failed on the stage's first trial, where all 1,008 spare gates and tie cells had
open supply pins because ``global_connect`` passes over ``dont_touch`` cells; the stage now
connects them first. With ``spare_14_sdfh_0`` clocked from ``clk`` on a copy of the stitched
placement, as a fix would clock it, the spare check fails three items, passes with the flop listed
in ``SPARE_USED``, and the scan check then fails its coverage (8,237 of 8,238 scan flops on a
chain), since a clocked spare flop counts as any other (DR-39).

Timing by stage
---------------

The placement repeats exactly between builds at eight threads, and the development build and the
release builds wrote the same ``place.odb`` and ``scan.odb``. The RTL fix and its resynthesis
changed the placement of the bank path: the worst slack on ideal clocks is +25.2 ps, against
-12.8 ps for release 1.5.

=================================  ==========================  ==========================
stage                              release 1.5 (runs/14)       release 1.7
=================================  ==========================  ==========================
placement, ideal clocks            -12.8 / -14.4 ps            +25.2 / 0 ps
tree, after its repair             -26.1 / -276.1 ps           +1.3 / 0 ps
global route, after its repair     -52.1 / -1,289.9 ps         -16.1 / -147.7 ps
routed, estimate                   -52.6 / -1,296.8 ps         -16.1 / -146.9 ps
ECO patch, extracted               -22.9 / -131.1 ps           +2.0 / 0 ps
threshold voltage swaps            +2.3 / 0 ps                 +4.5 / 0 ps
sign-off, SS setup                 +2.3 ps                     +4.5 ps
sign-off, FF hold                  +6.8 ps                     +7.9 ps
=================================  ==========================  ==========================

Figures are worst and total negative slack, at SS, on the stage's own parasitics, and the
sign-off rows are sign-off's. The ECO patch took 72 cells (50 hold buffers, 20 rebuffers) and
resized 84, moved no cell and rerouted 987 nets with 0 router markers. The swaps took the two
cells named above to SLVT. Sign-off's worst setup path runs from ``u_pattern_unit.chain_row[1][2]``
to the staged L2 mask ``g_staged[3].l2_held[1]`` (+4.53 ps), and its worst hold from the core reset
synchronizer to a scan input of ``u_fb_in.port_addr[12]`` at FF (+7.89 ps). The rest: TT and FF
setup +127.6 and +163.4 ps, shift setup +4.44, +4.58 and +4.66 ns, hold +24.4 ps at SS and
+15.0 ps at TT, clock slew 41.5 ps at TT, port register skew 17.7 ps at SS, pin slew 287.1 ps,
IR drop 1.17% (VDD) and 1.08% (VSS), power 84.4 mW, 61,445 cells and 8,859.8 um2 of cells.

Tree loss
---------

``make tree-loss`` times the tree stage's 50 worst setup paths on ``cts.odb`` with the tree
stage's own clock wire model (M5), and the same start and end points on ``place.odb`` with ideal
clocks. On release 1.5's databases it gives 34.7 ps, the figure of runs/14. On release 1.7's it
gives 33.0 ps mean, against the aim of 28 ps. The worst of these paths start at the
``chain_bank`` registers of the lookahead loop and end at a bank's address or in the staged
entries of the candidate generator, as in release 1.5.

The 21 ps shift of DR-33 does not recur. ``make group-shift`` compares each register group's mean
clock arrival at the end of the tree stage with its mean at the balance (``cts_groups.txt``). With
the tree stage's clock wire model, the 778 groups move by -0.05 to +0.31 ps, mean 0.01 ps, on
release 1.7, and the ``chain_bank[4]`` group of release 1.5 moves by 0.19 ps. Read with the
platform's clock wire (51 ohm/um against M5's 19), every group arrives later, by 33.4 ps on average
and up to 49.8 ps, and that group by 31.4 ps. A shift of that size between the balance and the
repairs is therefore a reading under another wire model, and the repairs themselves move no clock
arrival.

Outline, macros and pins
------------------------

Sign-off's ``frozen`` check, configured in ``signoff/l2pf_pins.toml`` with ``keep = ["pins",
"pin_order", "outline"]`` against release 1.6's final layout (``make LAYOUT=eco final``), run
with its own ``--out`` on the release build's ``final.odb``::

    PASS  frozen       3 of 3 items passed, 163 s
        pins | pass | 0 changes
        pin_order | pass | 0 changes
        outline | pass | 0 changes

The 13 macros have the same masters, places, orientations and placement status as in release 1.6,
compared by script on the two final databases.

First release builds
--------------------

Two clean clones of ``84667f6`` were built by ``make signoff`` from empty folders, side by side at
eight threads. Their databases through global routing and their ``final.odb`` (``7de87050...``)
and ``final.gds`` (``483f479c...``) were byte-identical. Sign-off passed (``SIGNOFF PASS l2pf: 29 passed``,
setup +15.95 ps at SS, hold +8.17 ps at FF), and so did the spare, scan, clock tree, abstract and
every other own check but one, ``check-views``::

    LIBERTY FAIL rising_edge rise of apb_rdata[26] to apb_clk: 203.79 ps in the view, 205.92 ps timed

The read-back allows 1 ps or 1% of the fresh timing, here 2.06 ps. The view's clock-to-output
tables take their load axis as the whole net, the block's wire included, so the view reads fast
by about the delay of the wire between the port buffer and the pin (up to 1.4 ps in release 1.6).
One of the two APB control clusters stood in the second row at the APB pins (125.7, 3.4 um). The
spare stage had moved no cell, but the tree stage's legalization, with the cluster's 22 cells in
those rows, moved the ``apb_rdata[26]`` port buffer from 124.31 to 122.63 um, 1.7 um away from
its pin, and its output wire grew from 2.3 to 3.9 um. The control clusters now keep 5.4 um inside
the core's edge (``0b65133``), which takes the APB reach from 10.6 to 12.3 um to 13.1 to 15.3 um.
The first build's ``make signoff`` ended ``make signoff: 1 failed steps``, the second was stopped
in its own checks once the cause was known, and the release was built again.

Second release builds
---------------------

Both clones were emptied and built again at ``0b65133``, side by side. Their databases through
global routing, their ``final.odb`` (``c3a558dc...``) and their GDS (``23474b5b...``) were again
byte-identical. Sign-off passed (29 checks) and all nine own checks passed, ``check-views`` among
them, but setup at SS was +1.96 ps, under the release floor of +2.0 ps::

    setup/func/SS | pass | 0.001959 ns (at least 0), u_pattern_unit.chain_bank[0]$_DFFE_PP_/QN to u_candidate_gen.g_staged[3].l2_held[1]$_DFF_P_/D

The ECO patch read 2.0 ps on its own extraction, at the swaps' 2 ps target, and the swaps tried
ten moves and kept none. The flow's extracted setup slack has matched sign-off's to about
0.1 ps, so a target equal to the floor leaves nothing for that spread. The swaps now aim at 3 ps
(``976acb5``). Run on the same patch, they swap two cells of the worst path (``_52011_`` OA22 and
``_52012_`` OA211) to SLVT and read 4.5 ps, with the worst hold at FF unchanged at 7.9 ps.

Builds and sign-off
-------------------

The release builds are the two clones of the second pair, moved to ``976acb5``, which changes
only the swaps' target, so that ``make signoff`` redid the swaps and every stage after them. Every
earlier stage had been built from an empty folder at ``0b65133``, whose inputs to those stages
are the same. Both builds wrote byte-identical databases at every stage and the same GDS
(``final.odb`` ``831f8a79...``, ``final.gds`` ``aa3f3128...``). Each ``make signoff`` ended::

    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 0 of 9 failed
    make signoff: 0 failed steps

with the spare check, the scan check on the final layout, the scan shift simulation, the grid
shares and the flow's IR estimate among the steps. ``signoff run --record`` on the release build
wrote ``runs/signoff.csv``. A first record run, beside both builds' sign-off and CI, was killed by
the kernel's out-of-memory killer (6.5 GB resident) and was run again on the idle machine.

=====================================  ==============================================
step                                   minutes
=====================================  ==============================================
synthesis to the tree                  about 23, side by side
global route                           5 to 6
detailed route                         22
ECO patch                              15
swaps to the end of ``make signoff``   44, beside the other build, a sign-off run and CI
=====================================  ==============================================

CI (``.ci/run`` on a clean clone of ``976acb5`` with an empty HOME, beside the release builds'
sign-off) gave ``7 passed, 0 failed`` in 25 minutes; at ``84667f6`` it took 12.6 minutes beside
two builds.

ECO scripts
-----------

The post-route ECO stage (``flow/eco.tcl``) and the functional ECO of release 1.6
(``flow/eco/logic_eco.tcl``) now share the changed-net computation, the wire removal and the
checked detailed route as procedures of ``flow/eco_common.tcl``. ``pin_crossing_nets`` is back in
``flow/eco.tcl``, its only user, the functional ECO finds the spans of its new cells once for each
filler, and the functional ECO's timing report has a content stamp. Both stages were rerun on
release 1.5's databases after the change: ``make LAYOUT=eco logic-eco`` wrote ``logic_eco.odb``
byte-identical to release 1.6's (``b84cd1d3...``), and the full flow's ECO stage on release 1.5's
``route.odb`` wrote ``eco_patch.odb`` byte-identical to release 1.5's (``cb89a299...``). The
release 1.6 base in the development build still matches its checksum (``3510a584...``); it was
not rebuilt from an empty folder in this revision, since its sources come from ``83b6566`` by
``git archive`` and no change of this revision reaches them.

Open
----

- The tree loss (33.0 ps) still misses the aim of 28 ps.
- DR-35 stays open: the form of its fix that the plan proposed fails sign-off's crossing check
  (DR-40), and a form that reads only the synchronizer's last stage is still to be worked.
- The reach in the three larger control units is that of the grid.
- DRC ran on 56 of the die's 280 windows, as in every run.
