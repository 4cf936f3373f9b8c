Launch clocks in the swap stage
===============================

This record covers the swap stage's change of ``020317d`` and the clean builds made with it.
Figures are at SS in the ``func`` mode unless a table says otherwise.

What held the second clean build
--------------------------------

The second clean build of runs/11 ended its swap stage at -11.4 ps setup and +0.8 ps hold at FF.
Its patch and extraction were kept, and the swap stage was run on copies of them at four threads
with a line printed for each rejected move. Three faults showed:

- **The launching register's clock path was never tried.** The stage took the clock path of a
  path's start point, but a register path starts at the register's output pin, not its clock pin,
  so the test for an input pin never held, and no launch-side clock cell was a candidate in any
  build. The worst path ran from ``u_pattern_unit.chain_bank[5]``, clocked at 275.4 ps through the
  leaf buffer ``clkbuf_leaf_86_clk_regs``, the delay buffer ``clkbuf_delay23941`` that feeds only
  that leaf, and the tree buffer ``clkbuf_5_28_0_clk_regs``, against a capture at 238.9 ps. Swapping
  those three to SLVT by hand on the stage's result took that path from -11.4 to +2.1 ps, with hold
  at FF unchanged.
- **A clock cell was tried in one direction only.** The candidates were kept by cell, so a cell that
  clocks both a capturing and a launching register of failing paths was tried only in the first
  direction found.
- **The hold floor was pinned by a path with nothing to swap but a register.** The patch left a
  scan path at +0.8 ps at FF, ``u_pattern_unit.engine_prediction[1]`` QN straight into
  ``engine_word[1]`` SI, and the floor of every swap is the lower of 4 ps and the block's worst hold,
  so every clock swap that took a fraction of a picosecond from that path was refused; the tree
  buffer ``clkbuf_5_20_0_clk_regs`` was refused so in four rounds while it would have gained up to
  15 ps of shortfall. The ECO stage's own delay buffers ahead of a gate copy (``clkbuf_skew_*``)
  also ended a clock chain, since only the tree's ``clkbuf_delay*`` counted as a chain's own.

``020317d`` takes a launching register's clock path from its clock pin, keeps the candidates by cell
and direction, counts the ECO stage's delay buffers into a chain, and runs a hold pass ahead of each
round: on the worst hold path of each endpoint under the 4 ps floor setting, each data cell, the
launching register included and the capturing one not, goes one threshold voltage step slower where
the endpoints' hold shortfall falls, the worst hold stays, and every path through the cell keeps the
2 ps setup target. The floor itself is unchanged. The procedures that the two ECO scripts share
moved to ``flow/eco_common.tcl``.

The stage on the two patches of runs/11, at four threads:

==============================================  =================  ================  ===============
swap stage                                      release 1.2 patch  second build's    cells swapped
==============================================  =================  ================  ===============
before the swaps, extracted                     -25.6 / 4.1 ps     -42.7 / 0.8 ps
``b091c95``                                     +3.0 / 4.1 ps      -11.4 / 0.8 ps    45 / 187
hold pass and ``clkbuf_skew_*`` in the chain                       -11.4 / 5.0 ps
the same, clock cells tried both ways                              -11.4 / 5.0 ps
``020317d``, launch side timed                  +3.0 / 4.1 ps      +2.1 / 5.9 ps     45 / 96
==============================================  =================  ================  ===============

Figures are setup WNS at SS and hold at FF, on the extraction read anew. On the second build's
patch the hold pass slowed ``engine_prediction[1]`` to RVT (+0.8 to +6.8 ps), and the stage then
swapped 82 data cells to SLVT and 13 clock cells: the three launch-side cells of ``chain_bank``
and one more delay buffer (``clkbuf_delay23926``) to SLVT, and four gate copies of the fourth staged
entry, two of their delay buffers, the leaves ``clkbuf_leaf_100_clk`` and
``clkbuf_leaf_94_clk_regs`` and the tree buffer ``clkbuf_5_20_0_clk_regs`` to RVT. On the release 1.2 patch no hold endpoint lay under the floor and no
launch-side move was kept, so the result is the same.

The ECO stage itself was also run again on the second build's routed database at eight threads,
with a trial change to its register group advance (groups whose paths out lie within the 20 ps
margin rather than below zero); it took every decision as before and its patch read the same
figures once extracted (-42.7 ps, -487.2 ps TNS, +0.8 ps hold at FF). The trial was dropped: the
``chain_bank`` group is never a candidate there, since the advance looks at each failing
endpoint's worst path, and every such path into the staged entries starts at
``u_pattern_unit.chain_row[1][1]`` under another leaf (-59.7 ps after the banks' clocks had moved),
while the worst path out of ``chain_bank`` read -46.6 ps.

A trial that let a clock chain reach up to three buffers of the tree above the gate copy or leaf,
shared ones included, was run on the patch of the third build below (at ``020317d`` otherwise,
four threads): it stood at -6.1 ps after five rounds but ended at -2.6 ps after the eighth, still
keeping one move a round, against -5.4 ps for the stage of ``020317d``. It is not part of the
release build's flow; the commit after the release record takes it up (last section).

Release build
-------------

A clean clone of ``020317d`` was built with one ``make signoff`` on eight threads from an empty
build folder, with nothing resumed or redone by hand. Its RTL is that of ``70ba41a``, as in
release 1.2.

==========================  ========  ==========  =============  ========  ======  ===========
stage                       WNS (ps)  TNS (ps)    hold SS / FF   overflow  DRC     cell area
==========================  ========  ==========  =============  ========  ======  ===========
placement                   -12.8     -14.4
cts                         -58.2     -1,226.7    22.2 / 10.0                      8,955.3 um2
grt                         -73.6     -1,812.3    22.6 / 7.1     0                 8,998.5 um2
route, estimate             -74.1     -1,871.8    22.6 / 7.1     0         0
route, extracted            -59.6     -1,062.1    20.0 / 2.9
ECO patch, extracted        -18.6     -149.1      17.3 / 3.6               see below  9,026.7 um2
after the swaps, extracted  +2.1      0           15.3 / 5.9
==========================  ========  ==========  =============  ========  ======  ===========

Placement, the tree, global routing and the routing estimate repeat release 1.2's figures
exactly; the routed database differs again (-59.6 ps extracted, against -60.4 and -59.7 ps in the
two builds of runs/11). The ECO stage advanced the four banks' clocks and two register groups
(``clkbuf_leaf_85_clk_regs`` by 71.1 ps and ``clkbuf_leaf_86_clk_regs`` by 48.6 ps on the
estimate), delayed five gated groups, added 333 cells and removed 9. The swap stage slowed
``engine_prediction[1]`` to RVT for hold (+3.6 to +5.9 ps at FF), swapped 45 data cells to SLVT,
and five clock cells: the gate copy ``g_staged[3].u_gate.icg_clone8``, the leaf
``clkbuf_leaf_94_clk_regs`` and the tree buffer ``clkbuf_5_20_0_clk_regs`` to RVT on the capture
side, and on the launch side the clock buffer of the fourth bank macro
(``clkbuf_macro_3_advanced28212``) and the leaf that feeds it (``clkbuf_leaf_91_clk``) to SLVT,
which the stage of ``b091c95`` could not have tried. The worst setup path after the swaps::

    Startpoint: u_candidate_gen.g_staged[3].row_held[1]$_DFF_P_
    Endpoint: u_candidate_gen.g_staged[3].valid_held$_SDFF_PN0_
                               2.1   slack (MET)

The ECO stage's detailed routing stopped once on DRT-1231 (``u_candidate_gen.g_staged[1].
index_held[3]`` SE without an access point); the stage destroyed the wires of that pin's net
(``scan_enable_net_0_467``) and routed again, and the second run's report ended with 339 markers
(60 shorts, 120 end-of-line keep-outs, 81 corner spacings, 54 metal spacings, 24 others), the
same number from its fourth iteration to its 64th. Sign-off's routing check on the final
database finds 0 shorts and 0 rule violations and its LVS passes, and a comparison of the 60
short markers with the final DEF's wires found both nets' wires at the marker for 4 of them at
most (counting a generous via enclosure), and neither net's at 14; so the report does not
describe the final wires, but why the router's second run reported them was not traced, and the
deck's DRC judged 56 of the 280 windows only. The ECO stages of the two builds of runs/11 and of
the third build below met no DRT-1231 and ended with 0 markers.

Sign-off
--------

The sign-off run inside that ``make signoff`` ended::

    PASS  slack        36 of 36 items passed, 385 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the project's own checks in the same run passed: eight of eight (four-state reset, counter read
at core reset entry, SLVT share 13.8% of cells, layers, utilization 57.06%, clock tree, abstract,
views), the scan shift simulation through all eight chains on the routed netlist, the grid's
track shares and the flow's own static drop estimate. ``signoff run signoff/l2pf.toml -D
flow=build/flow --out build/signoff/record --record`` on the same build, at the same commit, wrote
``runs/signoff.csv`` and ended::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_train_rate_mps=450.05 bench_first_prefetch_cycles=10 synth_cells=52709 die_area_um2=26255
             core_area_um2=24845 cell_area_um2=9026.7 wire_length_um=5.3381e+05 power_mw=84.997 period_ns=1.111
             setup_slack_ns=0.002075 hold_slack_ns=0.005929
    SIGNOFF PASS l2pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ======================  ======================
sign-off figure        release 1.2             release 1.3
=====================  ======================  ======================
setup SS, func         +3.0 ps                 +2.1 ps
setup TT / FF          +121.1 / +164.6 ps      +122.8 / +168.7 ps
hold SS / TT / FF      +14.3 / +7.9 / +4.1 ps  +15.3 / +8.9 / +5.9 ps
clock slew TT          39.5 ps                 39.2 ps
pin slew SS            285.3 ps                287.7 ps
port register skew SS  42.2 ps                 41.5 ps
IR drop VDD / VSS      1.17 / 1.08%            1.17 / 1.08%
power, workload at SS  85.0 mW                 85.0 mW
cell area              9,026.2 um2             9,026.7 um2
SLVT share of cells    13.9%                   13.8%
register clock skew    108.5 ps                108.7 ps
=====================  ======================  ======================

The register clock skew is the project's clock tree check at SS (201.3 to 310.0 ps; the macros'
clock pins 233.7 to 278.7 ps against a register mean of 245.9 ps), against the specification's
45 ps, still missed.

Third clean build
-----------------

A third clean clone of ``020317d`` was built with one ``make signoff`` at six threads, beside the
release build, to see whether the flow closes on another routed database. Placement, the tree,
global routing and the routing estimate gave the same figures, and its routed database read
-64.8 ps and +3.0 ps hold at FF once extracted. Its ECO stage advanced one register group, delayed
six gated groups, and its patch read -42.2 ps (TNS -494.6 ps) and +3.0 ps at FF. The swap stage
then ended at -5.4 ps (TNS -6.4 ps) and +4.8 ps at FF after eight rounds, on
``u_pattern_unit.chain_bank[5]`` to ``u_candidate_gen.g_staged[3].target_held[4]``: every data cell
of the path was SLVT, the launch clock path SLVT and the capture clock path RVT, with the launch
at 263.4 ps against the capture at 239.4 ps. Its sign-off run failed on setup alone::

    FAIL  slack        35 of 36 items passed, 1056 s
            fail setup/func/SS: -0.005437 ns (at least 0), u_pattern_unit.chain_bank[5]$_DFFE_PP_/QN
                 to u_candidate_gen.g_staged[3].target_held[4]$_DFF_P_/D; 2 of 18290 endpoints miss,
                 by 0.006417 ns in all

Every other check and item of its sign-off run passed (28 checks), and so did the project's own checks
of that ``make signoff``, which ended ``make signoff: 1 failed steps``.

So the flow of ``020317d`` signed off on one of its two clean builds. The builds differ from
detailed routing on (at eight and six threads; the two eight-thread builds of runs/11 also
differed there), and the ECO stage's patch swings from -18.6 to -42.7 ps with them. A patch of
-42 ps is closed by the swaps on one database (the second build of runs/11) and not on another.
The remaining levers need wires: a later capture clock for the fourth staged entry's target
registers, or an earlier ``chain_bank`` group, by a second routed patch judged on its own
extraction, or a path from the pattern banks to the staged entry with more slack before routing.

After the release build: tree buffers further up
------------------------------------------------

With every cell of the third build's worst path already SLVT, and its launch and capture clock
cells a step apart, the levers left to the swap stage lie further up the clock tree. Since the
commit that follows the release record (``e7901c9``), ``ECO_VT_TREE_LEVELS`` (3) sets how many buffers of the tree, shared
ones included, a clock path's swaps reach above the gate copy or leaf and their own delay buffers;
the release build's stage reached one. Each such swap moves the clock of every register below that
buffer, and is kept only under the same checks as any other: the shortfall of the endpoints within
the target falls, the worst setup slack of the whole block stays, every hold slack at SS and FF
stays at the floor or above, and the swapped cell's loads keep their slew under 75 ps.

The stage so set was run on the four clean builds' patches at three threads, on copies of each
patch, with up to 16 rounds (none but the third build's went past its fifth round, and that one
stood still from its sixth); it has not yet run in a clean build:

==========================  =============  =============  ==================
patch                       one level      three levels   cells swapped
==========================  =============  =============  ==================
release 1.2 (runs/11)       +3.0 / 4.1 ps  +5.3 / 5.9 ps  46 (7 clock)
second build (runs/11)      +2.1 / 5.9 ps  +2.0 / 4.6 ps  114 (15 clock)
release 1.3                 +2.1 / 5.9 ps  +2.2 / 5.9 ps  64 (8 clock)
third build                 -5.4 / 4.8 ps  -2.6 / 5.0 ps
==========================  =============  =============  ==================

Figures are setup WNS at SS and hold at FF after the swaps, on the extraction read anew; the
one-level column is the stage of ``020317d`` (for the third build, its own run in that build).
The third build's patch stays short by 2.6 ps, on the same path.
