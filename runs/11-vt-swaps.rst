Threshold voltage swaps after the patch
=======================================

This record covers the clean build of the RTL with the counter holding fix (``bdb29f1``, DR-23 in
the design review), the two changes to the ECO stage made on it, and its sign-off. Figures are
at SS in the ``func`` mode unless a table says otherwise.

Build
-----

A clean clone of ``bcecb34`` was built with ``make signoff`` on eight threads from an empty build
folder. Its RTL is that of ``70ba41a``. Synthesis, placement, the tree, global and detailed
routing ran at ``bcecb34``; the build was stopped when the ECO stage began, the clone was brought
to ``aeac13b`` (the swap stage split off) and ``make signoff`` redid the ECO stage from the same
routed database, and at ``b091c95`` it redid only the swap stage and the stages after it, since a
stage is redone when the content of its inputs changes and no earlier stage's inputs had changed.
A single ``make signoff`` from an empty folder at ``80c5b1c`` was then run as a second clean
build, and did not repeat the result (Second clean build, below).

=========  ========  ==========  =========  ========  ======  ===========
stage      WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC     cell area
=========  ========  ==========  =========  ========  ======  ===========
placement  -12.8     -14.4
cts        -58.2     -1,226.7    22.2                         8,955.3 um2
grt        -73.6     -1,812.3    22.6       0                 8,998.5 um2
route      -74.1     -1,871.8    22.6       0         0
=========  ========  ==========  =========  ========  ======  ===========

The counter holding fix costs the tree and global route about 16 ps against release 1.1 (-41.8
and -60.1 ps), with the same failing paths, the pattern banks' read words into the candidate
generator's fourth staged entry.

ECO stage
---------

On the extracted routed block the stage started from -60.4 ps (TNS -1,024.5 ps) and hold +2.9 ps
at FF. It advanced the four banks' clocks, and, new in ``bcecb34``, two register groups below
leaf buffers of the ungated tree whose paths out missed setup while their paths in had slack::

    eco: 2 register groups advanced: clkbuf_leaf_85_clk_regs:-60.4:71.1:clknet_5_26_0_clk:71.4
         clkbuf_leaf_86_clk_regs:-21.1:101.0:clknet_leaf_80_clk:48.8

(group, worst path out, worst path in, tap net, advance on the estimate, in ps). It then delayed
five gated groups by two steps, repaired setup and hold on the estimate and routed the patch with
no marker. The delay buffers that fed only a moved leaf buffer are removed with it, since the
first trial of the move on the release database stopped in detailed routing on their dangling
outputs (DRT-0222). The patch, extracted:

==========================  =========  =========  =============  ===============
ECO stage                   setup WNS  setup TNS  hold SS / FF   added / removed
==========================  =========  =========  =============  ===============
before, extracted           -60.4 ps   -1,024 ps  20.7 / 2.9 ps
patch, extracted            -25.6 ps   -158.5 ps  18.2 / 4.1 ps  322 / 9
after the swaps, extracted  +3.0 ps    0          14.3 / 4.1 ps  45 cells swapped
==========================  =========  =========  =============  ===============

The repair's own table ended at -2.7 ps with 14 endpoints short of its 20 ps margin, on Steiner
estimates of the nets that it changed; the extraction gave -25.6 ps at 12 endpoints. The worst
path ran from a pattern unit chain register through four LVT cells, and lost 25 ps to the clock of the staged entry's gate copy::

    Startpoint: u_pattern_unit.chain_bank[0]$_DFFE_PP_
    Endpoint: u_candidate_gen.g_staged[3].l2_held[3]$_DFF_P_
                      251.4  251.4   clock network delay (propagated)
                17.2    0.0  251.4 ^ u_pattern_unit.chain_bank[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
     2    2.0   17.8   36.0  491.8 ^ place19290/Y (BUFx2_ASAP7_75t_L)
     1    0.6   11.8   25.6  517.3 ^ _52541_/Y (OA22x2_ASAP7_75t_L)
     1    0.8   17.1   28.0  545.3 ^ _52544_/Y (AND3x1_ASAP7_75t_L)
     1    0.6   17.2   34.0  579.4 ^ _52549_/Y (AND4x1_ASAP7_75t_L)
                      226.4 1337.4   clock network delay (propagated)
                             -25.6   slack (VIOLATED)

The chain register's own input path had +79.8 ps, and the paths out of the staged registers more
than 700 ps.

Swap stage
----------

A second round of the ECO stage's repair on its own extraction had stopped on a tool error
(runs/10), and every repair that changes a wire is timed on an estimate until it is routed again.
A cell's twin of another threshold voltage has the same footprint and pins, so a swap changes no
wire and is timed on the extraction itself. Since ``aeac13b`` the new stage ``eco_vt``
(``flow/eco_vt.tcl``) reads the patch and its extraction and, on the paths within 2 ps of missing
setup, tries three kinds of move, each kept only where it brings those endpoints nearer the
target, leaves the worst slack no worse, keeps every hold slack at SS and FF at 4 ps or more and a
swapped clock cell's slew under 75 ps:

- the data cells of an endpoint's ten worst paths, the registers at both ends included, to SLVT,
  together, since an endpoint's slack is often held by several paths of nearly the same delay;
- the clock cells of the capturing register's own clock path (its gate copy or leaf buffer, the
  delay buffers that feed only that, and the tree buffer above them) one step slower;
- those of the launching register one step faster.

Each variant was run on a copy of the patch at four threads before the build took it:

==================================================  =========  =====  =============
swap stage variant                                  setup WNS  moves  cells swapped
==================================================  =========  =====  =============
data cells of each path, all at once, no clock      -8.9 ps           30
one move at a time, kept where the TNS falls        +0.3 ps    36     8
the same, against the 2 ps target                   -0.9 ps    38     9
data cells of ten paths together                    +0.3 ps    31     58
the same, with the tree buffer above                +3.0 ps    22     45 (6 clock)
==================================================  =========  =====  =============

The first is the stage of ``aeac13b``. The second stopped at +0.3 ps once the TNS was zero, short
of the target. In the third, the last miss (``g_staged[3].pending_held[6]`` to
``g_staged[3].valid_held``, -0.9 ps) ran through 15 LVT cells, and swapping any one of them gained
0.016 ps at most, since a parallel path of nearly the same delay then held the endpoint. The last
is the stage of ``b091c95``, and the build's run at eight threads gave the same figures.
It slowed the gate copies ``icg_clone9`` and ``icg_clone12`` of the fourth staged entry to RVT,
with the delay buffer ahead of ``icg_clone12``, the leaf buffers ``clkbuf_leaf_94_clk_regs`` and
``clkbuf_leaf_100_clk`` and the tree buffer ``clkbuf_5_20_0_clk_regs``, and moved 39 data cells
to SLVT. The stage reads the extraction anew after the swaps and stops if the figures differ from
those of its last swap, or if any cell moved or changed beyond its swap; in the build at
``aeac13b`` it stopped once, on a register whose database name escapes its brackets, which the
check then learned to map.

The worst setup path after the swaps::

    Startpoint: u_candidate_gen.g_staged[3].valid_held$_SDFF_PN0_
    Endpoint: u_event_counters.events_held[64]$_SDFF_PN0_
                               3.0   slack (MET)

and the worst hold path, at FF::

    Startpoint: u_pattern_unit.engine_prediction[1]$_DFF_P_
    Endpoint: u_pattern_unit.engine_word[1]$_DFF_P_
                               4.1   slack (MET)

Sign-off
--------

The sign-off run of ``make signoff`` at ``b091c95`` passed every item of every check but one::

    FAIL  slack        36 of 37 items passed, 366 s
            fail pending/*: nothing fails under the pending row l2pf:slack: remove the row
    SIGNOFF FAIL l2pf (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

``80c5b1c`` removed the row, and ``signoff run signoff/l2pf.toml -D flow=build/flow --record`` on
the same build, at ``80c5b1c``, wrote ``runs/signoff.csv`` and ended::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_train_rate_mps=450.05 bench_first_prefetch_cycles=10 synth_cells=52709 die_area_um2=26255
             core_area_um2=24845 cell_area_um2=9026.2 wire_length_um=5.3373e+05 power_mw=85.001 period_ns=1.111
             setup_slack_ns=0.002965 hold_slack_ns=0.004083
    SIGNOFF PASS l2pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's extracted figures after the swap stage equal sign-off's at SS (+3.0 ps setup, 14.3 ps
hold) and at FF (4.1 ps hold). Against release 1.1:

=====================  =======================  ======================
sign-off figure        release 1.1              release 1.2
=====================  =======================  ======================
setup SS, func         -5.5 ps at 2 endpoints   +3.0 ps
setup TNS SS           -9.4 ps                  0
setup TT / FF          +113.6 / +162.2 ps       +121.1 / +164.6 ps
hold SS / TT / FF      +6.0 / +6.1 / +3.8 ps    +14.3 / +7.9 / +4.1 ps
clock slew TT          47.4 ps                  39.5 ps
pin slew SS            277.6 ps                 285.3 ps
port register skew SS  16.0 ps                  42.2 ps
IR drop VDD / VSS      1.17 / 1.08%             1.17 / 1.08%
power, workload at SS  85.0 mW                  85.0 mW
cell area              9,017.7 um2              9,026.2 um2
hold buffers           4,597                    4,332
SLVT share of cells    16.0%                    13.9%
=====================  =======================  ======================

The port register skew grew: after the tree no port register lay more than 30 ps from the mean
on the tree stage's estimate, and at sign-off ``u_region_table.g_valid[3].group_bits[21]``, behind
the region table's valid gate, arrives 42.2 ps after it. Read by the flow on the extracted routed
block, before the ECO stage, the register's clock already arrived at 311.8 ps, through the leaf
buffer ``clkbuf_leaf_154_clk`` (90.0 ps at SS), which feeds four of the region table's gates; the
ECO stage and the swaps left that path as it was (311.6 ps). The time is not the leaf's own net
(16.4 fF, its loads within 35 um) but its input: the branch buffer above it,
``clkbuf_5_2_0_clk`` at (76, 51) um, drives six leaf buffers as far as (18, 14) um over 25.9 fF
of wire, and the leaves' inputs see 146.8 ps of slew at SS. Why the tree stage's estimate kept
that branch within its bounds was not traced.

The project's own checks in the same ``make signoff`` at ``b091c95`` pass: eight of eight
(four-state reset, counter read at core reset entry, SLVT share 13.9% of cells, layers,
utilization 57.06%, clock tree, abstract, views), the scan shift simulation through all eight
chains on the routed netlist, the grid's track shares (M6 15.7%, M7 20.3%) and the flow's own
static drop estimate (VDD 2.44%, VSS 1.96%). That ``make signoff`` ended ``make signoff: 1 failed
steps``, the sign-off run's failure on the stale row.
The clock tree check reads 108.5 ps of spread at the register clock pins of ``clk`` (201.0 to
309.5 ps), and the macros' clock pins lie between 245.9 and 278.6 ps.

Second clean build
------------------

A second clean clone, of ``80c5b1c``, was built with ``make signoff`` on eight threads from an
empty folder, to see the release repeat in one run. Placement, the tree and global routing gave
the same figures, and detailed routing the same estimate (-74.1 ps), but its database differs from
the first build's, and on extraction the block read -59.7 ps and +1.9 ps hold at FF before the ECO
stage (-60.4 and +2.9 ps in the first). The ECO stage then advanced one register group instead of
two, delayed six gated groups instead of five, and its patch and swaps ended short:

==========================  =========  =========  =============  =================
second clean build          setup WNS  setup TNS  hold SS / FF   cells
==========================  =========  =========  =============  =================
before, extracted           -59.7 ps   -1,172 ps  20.4 / 1.9 ps
patch, extracted            -42.7 ps   -487.2 ps  12.3 / 0.8 ps  328 added, 7 removed
after the swaps, extracted  -11.4 ps   -53.7 ps   12.3 / 0.8 ps  187 swapped (15 clock)
==========================  =========  =========  =============  =================

The misses are the fourth staged entry's targets from the pattern unit's ``chain_bank[5]``
(-11.4 to -8.6 ps at five endpoints) and one bank read into ``valid_held`` (-1.8 ps). The swap
stage's hold floor fell to the patch's 0.8 ps. The build was stopped in its final stage, before
its sign-off run, which would have failed setup. So the release is the first build's database, and
the flow as committed does not yet sign off on every run: its ECO repair reads up to 43 ps above
the extraction, and small routing differences swing its outcome by more than the swap stage can
take back.
