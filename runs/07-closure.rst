Closure after freeze
====================

This record covers the changes that the sign-off report of the run of record (runs/06) called
for after RTL freeze, the runs that judged them, and the closure run. Every RTL change names that
report as its reason.

Event counts
------------

The worst setup path of the run of record ended at the mask-drop counter's held increment::

    Startpoint: u_candidate_gen.context_row[24]$_DFFE_PP_
    Endpoint: u_event_counters.g_counter[14].increment[2]$_SDFF_PN0_
                                           -0.0836   slack (VIOLATED)

It held the mask clearing, the acceptance chain, the popcount and the wire to the counters in one
cycle. In ``12c7af5`` each unit sends its per-line event bits, the counters register them,
sum each kind after that register and keep their own held stage ahead of the 32-bit adders. An
event is now counted two cycles after it happens, which the interface, the specification and the
model state. The cases read counters only while the core is quiet, so none of them changed.

Two placements of that RTL were made. The counter paths left the top of the list, and the
acceptance chain itself became the limit, into the first event register as into the staged masks:

=================================  ==========  ==========  ========  ===============================
placement                          WNS (ps)    TNS (ps)    SLVT      worst endpoints
=================================  ==========  ==========  ========  ===============================
run of record (06019b9)            -5.2        -30.5       4.7%      counters, staged masks
12c7af5, repair margin 0           -53.9       -2,296.4    8.0%      LFSR, staged masks, events_held
12c7af5, repair margin 40 ps       -47.1       -1,545.3    8.7%      staged masks, events_held
=================================  ==========  ==========  ========  ===============================

The spread between the run of record and these two comes from the placement, not from the change:
the counters' own paths pass in both.

Staged masks
------------

The staged masks feed back into the next cycle's clearing. ``0fc479a`` realigned each staged mask
to each word directly instead of merging it into the 64-line context map, and Yosys
``equiv_induct`` proved the module equal to the previous one at every output and register. Its
placement with the same settings ended at -166.8 ps WNS and -59,491 ps TNS, because the
realignment put a subtraction on each word's offset, which arrives late from the pattern unit's
chain. It was taken back in ``e15bcf7``.

Critical paths in SLVT
----------------------

On the 40 ps margin placement, setup repair had left LVT cells on failing paths. Swapping every
cell on the worst path of each endpoint within 40 ps of failing (3,486 cells, then 90 and 41 in two
more rounds) took TNS from -1,545 to -1,027 ps, but WNS only from -47.1 to -46.5 ps. The worst path
was then entirely SLVT::

    Startpoint: u_pattern_unit.u_pattern_bank2.macro
    Endpoint: u_candidate_gen.g_staged[3].valid_held$_SDFF_PN0_
         239.8  239.8 v u_pattern_unit.u_pattern_bank2.macro/rd_out[8] (fakeram_256x64)
                  ...   28 SLVT cells: bank select, confidence compares, mask clearing, acceptance
                1090.8   data arrival time
                 -46.5   slack (VIOLATED)

This placement turned out to be spread (see Placement wirelength below), and its wires, not the
logic, made up the miss. The swap is kept after setup repair in the tree and global route stages
(``VT_SWAP_MARGIN_PS``).

Clock tree
----------

The run of record spread the register clock pins of ``clk`` from 249 to 336 ps at SS. The spread
came from the last stage of the H-tree, where each branch end drove a dozen leaf buffers on one
wire::

    17   65.9   75.9   29.7  203.4 ^ clkbuf_3_6_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
               199.8   63.9  267.3 ^ clkbuf_leaf_20_clk_regs/A (BUFx12f_ASAP7_75t_L)
    20   12.6   25.0   44.5  311.7 ^ clkbuf_leaf_20_clk_regs/Y (BUFx12f_ASAP7_75t_L)

(fanout, cap fF, slew ps, delay ps, time ps). A leaf of the same branch near the branch end
arrived at 247.6 ps. The tree builder stops dividing the H-tree at 15 sink clusters a branch end,
a limit that only its Python parameters reach. Trials of the tree alone on the run of record's
placement, without repair:

=============================================  ======================  ===========
tree                                           register pins (ps, SS)  5% to 95%
=============================================  ======================  ===========
as in the run of record                        249.3 to 341.8          275 to 320
smaller sink clusters (10, 30 um)              232.9 to 346.3          278 to 322
buffers every 40 um                            327.2 to 399.6          340 to 375
three clustering levels, clusters of 30        266.1 to 337.2          285 to 318
branch limit 4, groups to the median           298.4 to 339.7          304 to 336
branch limit 6, groups to the median           292.3 to 332.6          297 to 320
=============================================  ======================  ===========

The branch limit of six was taken, with each register group (a leaf buffer or a gate copy) below
the median arrival delayed up to it. A first run of the whole tree stage with it gave -77.1 ps
and -14,934 ps after repair. Its report showed the tree's top buffers in SLVT and its dummy loads
sized up: setup repair had resized the clock network and undone the balance by up to 60 ps. The
tree's cells are now fixed before the repairs. On the run of record's placement:

==========================  =================  ======================
after the tree, SS          run of record      new tree
==========================  =================  ======================
setup WNS / TNS             -84.0 / -2,422 ps  -62.2 / -5,450 ps
hold WNS SS / FF            11.8 / 9.0 ps      23.4 / 9.8 ps
register clock pins         249 to 336 ps      292 to 333 ps
delay buffers               30                 299
hold buffers                3,689              3,088
cell area                   8,934.9 um2        8,982.1 um2
==========================  =================  ======================

TNS rose because 469 pattern valid registers, whose groups had been delayed to the ungated mean,
now sit at the median and miss by up to 21 ps.

The gate copies are now bounded by a 36 um half perimeter as well as 16 registers, and an
``ICGx4`` drives any copy over four registers: on the trial tree an ``ICGx2`` over eight
registers reached 67 ps of clock slew at SS. scan_en is rebuilt by location after the copies
(8,911 SE pins under 512 ``BUFx4``, 32 ``BUFx8`` and 2 ``BUFx8``), in place of the 329 buffers
that the placement's fanout repair had left.

On the placement of the event-count RTL (40 ps margin) the tree stage gave the following. Delaying
the early groups to the 90th percentile instead of the median cost more buffers and did not
tighten the spread, because each inserted buffer also loads the net above it:

==========================  ======================  ======================
after the tree, SS          groups to the median    groups to 90%
==========================  ======================  ======================
setup WNS / TNS             -77.2 / -3,584 ps       -89.1 / -4,071 ps
hold WNS SS / FF            16.2 / 9.7 ps           16.7 / 10.0 ps
register clock pins         302 to 344 ps           315 to 368 ps
delay buffers               477                     1,362
hold buffers                3,968                   4,640
cells to SLVT               3,800                   4,494
cell area                   9,254.1 um2             9,393.3 um2
==========================  ======================  ======================

The median stays. Before repair the worst endpoints were the enables of the candidate generator's
context gates (-264.5 ps), whose copies now sit among their registers, away from the enable
logic, which starts at the pattern bank's read word.

Placement wirelength
--------------------

Global routing of that database lost 264 ps before its repair (-341.2 ps, against -119.8 ps in
runs/06), with 965.8 mm of wire against 670.6 mm. The placements of the event-count RTL had
632 to 846 mm of legalized wirelength against 412 mm for the frozen RTL. In each of them the last
40 iterations of global placement spread the cells::

          390 |   0.1461 |  4.062136e+05 |   +0.15% |  1.26e-05 |
          410 |   0.1379 |  4.630084e+05 |   +8.92% |  2.72e-05 |
          439 |   0.0974 |  6.200245e+05 |          |  8.55e-05 |
    [INFO GPL-1001] Global placement finished at iteration 439

(iteration, overflow, HPWL in um). Global placement now stops at 15% overflow
(``PLACE_OVERFLOW``). On the same database it then ended at 402.5 mm and -214.7 ps before repair,
against -876.9 ps. A lower maximum net weight for timing (1.5) diverged the same way.

The closure run (``be44aad``, build of the RTL of ``12c7af5`` with the 40 ps margin) then placed
as follows:

=====================  ======================  ======================
placement              spread (margin 40)      stopped at 15%
=====================  ======================  ======================
legalized wirelength   634.4 mm                415.3 mm
setup WNS / TNS        -47.1 / -1,545.3 ps     +2.8 / 0 ps
SLVT share             8.7%                    5.9%
design area            13,789 um2              13,643 um2
=====================  ======================  ======================

Every unit meets timing there with ideal clocks, the candidate generator by the least (+2.8 ps
on a staged mask).

Closure run
-----------

The closure run builds the RTL of ``12c7af5`` with the flow of ``be44aad`` up to the tree, and
with the flow of ``9e71ba4`` from global routing on (its SLVT swap in the global route stage
re-estimated parasitics inside the incremental routing session and stopped with EST-0104 on the
flow of ``be44aad``). The stages from global routing on were run with ``make -o cts.odb``, since
the Liberty stamps of the merged ECO stage name the same files in a new form.

=================================  ======================  ======================
after the tree, SS                 run of record (06)      closure run
=================================  ======================  ======================
setup WNS / TNS before repair      -119.0 / -43,630 ps     -247.4 / -23,911 ps
setup WNS / TNS after repair       -84.0 / -2,422 ps       -60.2 / -1,234 ps
hold WNS SS / FF                   11.8 / 9.0 ps           21.1 / 9.8 ps
register clock pins                249 to 336 ps           293 to 334 ps
gate copies                        504                     672
delay buffers                      30                      305
hold buffers                       3,689                   3,481
cells to SLVT                      none                    2,974
cell area                          8,934.9 um2             8,946.3 um2
=================================  ======================  ======================

Before repair the worst endpoints were the enables of the candidate generator's context gates.
The enable's last gate drives the copies of one gate spread over the context registers::

    10   32.6  152.5   79.5 1214.1 v _93573_/Y (OR4x2_ASAP7_75t_SL)
               250.2   71.7 1285.8 v u_candidate_gen.g_context[1].u_gate.icg_clone3/ENA (ICGx4_ASAP7_75t_L)

so that 150 ps of the path are the fanout to the copies. Setup repair left it at -60.2 ps.

Global routing had no overflow (M2 at 52.1% and M3 at 46.6% of their resources) and 684.9 mm of
wire. Setup was -110.5 ps before its repair, -52.3 ps after setup repair and the SLVT swap, and
-93.8 ps at the end of the stage, after 1,045 hold buffers and the incremental routing. The worst
endpoints moved to the region table: the access write forwarding into the lookup's prefetched
bitmap, and the mark writes into the prefetched bitmap macros, whose inputs carry hold buffers.

Detailed routing on 14 threads ended with no violation after its ninth pass, in 22.1 minutes
(30,191, 7,207, 6,785, 505, 63, 7, 6, 6 and 0 markers).

The ECO stage (14 threads, 14.1 minutes) started from -76.9 ps and -1,202 ps of setup at SS on
the extracted block and -2.1 ps of hold at FF, with 38 slew and capacitance misses. It resized 242
cells (241 of them to SLVT) and added 22 (6 for slew, 6 on long wires, 10 for hold), rerouted
835 nets and ended with 0 router markers, 0 slew misses and no cell moved that it had not
changed. On the extracted patched block setup is -60.9 ps and -736.9 ps at SS, and hold +17.5 ps
at SS and +5.2 ps at FF.

Sign-off
--------

The whole sign-off run on the closure run's database passed 25 checks::

    OPEN  slack        35 of 36 items passed
      fail setup/func/SS: -0.060884 ns (at least 0), access_write_set[5]$_DFF_P_/QN to
           lookup_prefetch_map[55]$_SDFF_PN0_/D; 51 of 18342 endpoints miss, by 0.7369 ns in all
    OPEN  clocks       14 of 16 items passed
      fail slew/func/TT: 87.92 ps (at most 60), u_candidate_gen.g_mark[2].lines[63]$_SDFF_PP0_/CLK;
           9 of 8237 pins over
    FAIL  electrical   13 of 14 items passed
      fail pending/*: nothing fails under the pending row l2pf:electrical: remove the row

so the scan enable tree and the ECO stage cleared the pin slew, and hold passes at every corner in
both modes. The verdict was ``SIGNOFF FAIL`` for the stale pending row alone; the row was removed
and the run repeated on the same database with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF OPEN l2pf (not signed off): 26 passed; open: slack, clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

=========================  ======================  ==========================
check or figure            runs/06                 closure run
=========================  ======================  ==========================
setup WNS, SS / TT / FF    -83.6 / +89.4 / +140.5  -60.9 / +128.4 / +173.7 ps
failing setup endpoints    116 (1.225 ns)          51 (0.737 ns)
hold WNS, SS / TT / FF     -10.3 / -6.4 / -5.5     +17.5 / +12.9 / +5.2 ps
clock slew at TT           79.3 ps, 186 pins       87.9 ps, 9 pins
pin slew                   358.9 ps, 29 pins       none over
register clock pins, SS    86.2 ps of skew         75.7 ps of skew
port register skew         36.1 ps                 26.5 ps
SLVT share                 6.8%                    13.3%
utilization                56.82%                  57.10%
power, sustained workload  83.5 mW                 85.5 mW
static IR drop             1.17%                   1.17%
DRC / router markers       0 / 0                   0 / 0
=========================  ======================  ==========================

The skew figures are from ``tests/checks/clock_tree.tcl`` on the extracted views; the tree
stage's estimate had put the register clock pins within 42 ps. The scan shift simulation on the
routed netlist passed on all eight chains, and the own checks (four-state reset, SLVT share, layers,
utilization, clock tree, abstract, views) passed. The flow's own IR estimate was not run on this
database.
