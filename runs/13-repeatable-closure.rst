Repeatable builds and the margin before routing
===============================================

This record covers the work after release 1.3: why clean builds of one commit gave different
routed databases, the candidate generator's timing change, the tree stage's macro clock moves,
the ECO stage's router, and the clean builds made with them. Figures are at SS in the ``func``
mode unless a table says otherwise.

Why builds differed
-------------------

The global-route database of the release 1.3 build (``grt.odb``, 1369a7fb...) was copied twice and
routed by ``flow/route.tcl`` in two sessions side by side, at eight threads each, on one machine.
Both runs took 1,719 and 1,725 s, printed the same marker count at every step of every iteration,
ended with 0 markers and the same slack (-74.1 ps, -1,871.8 ps TNS), and wrote byte-identical
databases (6e572fbc...), which are also byte-identical to the release build's own ``route.odb``.
So detailed routing repeats at a fixed thread count.

The databases of the release build (eight threads) and of the third build (six threads) of
``020317d`` were then compared stage by stage. The netlist, ``floorplan.odb``, ``pdn.odb`` and
``place.odb`` are byte-identical in both and in an earlier build; ``scan.odb`` is the first that
differs, in 155 bytes, while the DEF written from each is identical. The differing bytes are
object numbers. ``flow/scan_stitch.py`` removed the dead scan input buffers in the iteration order
of a Python set of net names, and Python seeds its string hash anew in each process, so the
buffers were destroyed, and their numbers freed, in another order in each run. Every later stage
then met the same design under other object numbers, which set the order in which the tree
builder, the repairs and the router visit it. The stage figures through global routing still
agreed to the tenth of a picosecond, which is why earlier records took those stages to repeat.

Two runs of the scan stage on one ``place.odb`` with ``PYTHONHASHSEED`` 1 and 2 gave different
databases with the script of ``63fc040`` (c1f76672... and f1603b3e...) and identical ones once the
buffers are removed in name order (d8da2119... both). ``1d6345f`` makes that change and fixes the
hash seed in the Makefile for every Python step.

The candidate generator
-----------------------

Every build since runs/09 was limited by the paths from the pattern banks into the fourth staged
entry of the candidate generator and by the staged rows fed back into the next cycle's acceptance
(``g_staged[3].row_held`` to ``valid_held`` was the release 1.3 build's worst path). ``b6cb84c``
holds, with each staged word, its row's comparison with each context as the context will stand in
the next cycle, so that the merges and the mark entries allocated by a staged word select by a flop
and not by an 8-bit comparison (the release path spent 164 ps from ``row_held`` to that
comparison's result). It also holds the whole L2 mask, decodes the thresholds over the sixteen
confidence values, and finds free mark entries by a count. No output changes; the bench passes 16
of 16 items on the RTL, coverage and mutants pass (survivors 24 and 110, the earlier 22 and 109 under
new numbers), and the review rows are DR-26 to DR-28.

A before-and-after comparison of the module by sby (``tests/proofs/candidate_gen_retimed.sh`` from
``bbfefd9`` until the change was withdrawn) found, without any rule on the inputs, a chain start with ``lookup_word_valid`` low, which the
pattern unit never raises (DR-27). Under that rule neither the bounded check nor the proof decided
within 30 minutes, so the change is not proved equivalent as a whole; each of its parts except the
held comparison was proved equivalent alone, unbounded, from reset. The one-token change of the
task ``broken`` fails at its first step.

A first version drove the FIFO write and the expander from a second copy of each staged valid
flop. On the tree stage's trial the copy ended the worst path (-63.5 ps, from bank 0 to
``g_staged[3]``'s copy beside the expander), so it was dropped before the commit (DR-26).

The bank path keeps no margin on ideal clocks: the placed design of the clean build below misses by
14.3 ps (``g_staged[3].target_held[1]``), against -12.8 ps for the release 1.3 build (whose worst
was ``events_held[64]``, with the staged entry at -1.6 ps). The specification gives the step
budget. The aim of +30 ps at placement is not met; a split of acceptance over two cycles would
meet it and has not been made.

What the tree cost
------------------

On the release 1.3 build's ``cts.odb``, the 50 worst setup paths were split against the same
start and end points on ``place.odb``:

=================================================  ==========  ==========
share of the placement-to-tree loss                mean (ps)   total (ps)
=================================================  ==========  ==========
loss                                               56.1        2,807.3
skew (launch minus capture, nominal)               44.1        2,205.3
5% variation below the common point                29.0        1,449.1
data path, clock to output and setup time          -17.0       -847.0
=================================================  ==========  ==========

46 of the 50 paths run from ``u_pattern_unit.u_pattern_bank0`` to ``g_staged[2]`` or
``g_staged[3]``. The macro's clock arrived at 319.2 ps, the latest of all 8,148 sinks (median
280.2 ps), because its leaf buffer hangs off a level-5 net by a long wire and drives a 25 fF pin,
while the gate copies of the staged entries arrived at 261 to 291 ps. The tree builder makes two
trees that part at the clock port, one for the registers and macro leaves behind its own 61 ps of
head buffers and one for the gate copies, so the paths between them get no common clock path
credit (the 29 ps). The delay buffers of the balance step measured 25 to 32 ps at SS in place
(median 28 ps, 230 buffers), against the 14 ps that the step counted.

``4eba3d3`` moves, in the tree stage, every macro whose read paths keep less than the 40 ps
placement margin onto the nearby tree net that best balances its read and input paths (the search
that the ECO stage already used), counts the delay step at 27 ps, and makes a copy over registers
spread over more than 18 um an ``ICGx4``. On the release 1.3 build's ``cts.odb`` the move alone
took the worst slack before repair from -58.2 to -36.7 ps; the banks went onto leaf nets of the
gate copies' tree, 20 to 43 ps earlier.

Hold buffers and scan
---------------------

Of the release 1.3 build's 4,343 hold buffers on ``final.odb``, 2,771 lie on scan shift paths, 1,345
on functional paths and 227 on both:

==========  =======  =====  ==========  =====
stage       buffers  scan   functional  both
==========  =======  =====  ==========  =====
tree        3,600    2,229  1,201       170
global      481      328    113         40
ECO         262      214    31          17
==========  =======  =====  ==========  =====

2,746 of the scan ones sit on shift steps whose two flops hang under different clock drivers (65%
of all shift steps cross drivers, and 44% of those got buffers, against 0.2% of the steps under one
driver), because the common clock path of such a step ends high in the tree and the 5% variation,
8 ps uncertainty and 10 ps margin then exceed a short Q-to-SI wire. Ordering the chains by clock
driver after the tree is the fix; it is not part of this release (see Open).

The ECO stage's router
----------------------

In the release 1.3 build the ECO stage's router stopped with DRT-1231 at
``u_candidate_gen.g_staged[1].index_held[3]`` SE, with access points found for every pin at its
start (``#stdCellPinNoAp = 0``). The repair had not moved or placed any cell within 3 um of that
flop. The unchanged wire of ``scan_enable_net_0_467`` ran on M2 over the pin and across the gcell
line at x 128.820 um, 3 nm right of the pin's access point, so a routing worker whose box began on
that line took the pin as a terminal with no access point inside the box. The stage then destroyed
that net's wires and ran the router again in the same session, which kept the stopped run's
markers: its iteration 0 opened with 339 markers (the first run with 0), and the count stayed at
339 from iteration 4 to 64 while those iterations took no time, so no worker visited them again.
None of the 60 shorts among them has both nets' wires at the marker in ``eco_patch.odb``.

``b59c2e5`` removes, with the changed nets, the wires of every net whose wire crosses a gcell line
over one of its own pins (498 nets on the release build's ``route.odb``), runs the router once,
and stops the stage when its report holds a marker.

Clean build of ``b59c2e5``
--------------------------

The RTL of ``b6cb84c``, the tree stage of ``4eba3d3`` and the ECO stage of ``b59c2e5``, built by one
``make signoff`` from an empty folder at eight threads. A second clean build of the same commit
beside it (eight threads) gave byte-identical databases from the netlist through ``grt.odb`` and
was stopped in detailed routing to free its cores.

==========================  ========  ==========  =============  ========  ======  ===========
stage                       WNS (ps)  TNS (ps)    hold SS / FF   overflow  DRC     cell area
==========================  ========  ==========  =============  ========  ======  ===========
placement                   -14.3     -32.5
cts                         -41.8     -363.3      19.8 / 9.8                       8,936.9 um2
grt                         -64.3     -901.2      20.4 / 8.4     0                 8,967.5 um2
route, estimate             -63.9     -889.3      20.3 / 5.4     0         0
route, extracted            -44.6     -533.2      10.5 / -0.9
ECO patch, extracted        -40.8     -318.8      18.4 / 7.7               0       8,987.9 um2
after the swaps, extracted  -6.9      -11.6       14.8 / 5.3
==========================  ========  ==========  =============  ========  ======  ===========

The tree stage moved the four banks' clocks by 18 to 44 ps and three region table macros, and
added 2,963 hold buffers. The routed block read 15 ps better than the release 1.3 build's once
extracted, but the ECO stage then had little left to move: bank 0's clock could go no earlier
against its address paths, banks 1 and 3 moved by 16.5 and 15.3 ps, and its patch read -40.8 ps,
against -18.6 ps in release 1.3, where the ECO stage had moved all four banks by 40 to 54 ps. The
ECO stage's router rerouted 1,947 nets (459 of them for their wire over their own pin) and ended
with 0 markers, in one run. The swaps ended at -6.9 ps on the path back from the staging
registers::

    Startpoint: u_candidate_gen.g_staged[1].pending_held[6]$_DFF_P_
    Endpoint: u_candidate_gen.g_staged[3].valid_held$_SDFF_PN0_
                                -6.9   slack (VIOLATED)

whose first cells after ``pending_held`` place the staged mask in the 64-line map and read the
word's eight lines back out, and from bank 0 to ``g_staged[2].valid_held`` (-4.7 ps).

A build of the same commit with the candidate generator of ``70ba41a`` repeated release 1.3's placement and read -35.2 ps after the tree (3,298 hold
buffers) and -75.7 ps with -6,041.5 ps TNS after global routing, against -73.6 and -1,812.3 ps in
release 1.3; it was stopped in detailed routing.

Its sign-off run failed on setup and on one goal, and passed every other check (LVS, DRC, routing,
the bench on the synthesised and routed netlists, equivalence, mutants)::

    FAIL  slack        35 of 36 items passed, 274 s
            fail setup/func/SS: -0.00691 ns (at least 0), u_candidate_gen.g_staged[1].pending_held[6]$_DFF_P_/QN
                 to u_candidate_gen.g_staged[3].valid_held$_SDFF_PN0_/D; 2 of 18377 endpoints miss
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2/max: 26470 (at most 26256)

The floorplan stage had sized the outline anew from 52% of the netlist's area, and the 59 um2 that
the candidate generator change added took it two rows up, to 199.26 x 132.84 um; the project's
utilization check failed on the same outline, and its other seven checks passed. The register
clock pins of ``clk`` spread 82.9 ps at SS (217.2 to 300.1 ps), against 108.7 ps in release 1.3.
``b974f26`` takes the outline fixed at RTL freeze from the settings (52.13% of its core for this
netlist).

So the tree stage's macro moves gave the ECO stage's lever away earlier rather than adding to it.
``f0586a8`` returns the tree stage to its release 1.3 balance (delay step counted at 14 ps, no macro
moves), keeping only the small gate's span limit, and takes each staged mask of a word's row into
that word's frame by the realignment used between words, which removes the 64-line step from the
path that ended the build.

Realigned staged masks, and the return to the frozen RTL
--------------------------------------------------------

``b974f26`` (the RTL of ``b6cb84c`` with the staged masks realigned by ``f0586a8``, the tree stage
of release 1.3 with the small gate's span limit, and the outline fixed) was built twice side by
side from empty folders. Both placements read -52.2 ps (-981.1 ps TNS, 37 failing endpoints in the
candidate generator), on ``u_pattern_bank0`` to ``g_staged[3].target_held[5]``, against -14.3 ps
for ``b59c2e5`` and -12.8 ps for the frozen RTL, and the builds were stopped there. The three
placements of the restructured RTL (-25.8, -14.3 and -52.2 ps) spread more widely than the
restructuring's gains on the paths that it shortened, and none of them met the aim of +30 ps.

``10d3938`` therefore puts the candidate generator back to the frozen RTL of ``70ba41a`` and keeps
the flow changes that do not touch its timing: the repeatable scan stage, the fixed outline, the
small gate's span limit and the ECO stage's router. The restructuring, its review rows (DR-26 to
DR-28) and its comparison by sby stay in the history; the comparison is no longer in the tree,
since it would compare the module with itself.

Release 1.4 builds
------------------

Two clean clones of ``10d3938`` (the frozen RTL, the repeatable scan stage, the fixed outline, the
small gate's span limit and the ECO stage's router) were built by one ``make signoff`` each from
empty folders, side by side at eight threads. The two wrote byte-identical databases at every
stage, ``scan.odb`` (d8da2119...), ``cts.odb``, ``grt.odb`` (29b27211...), ``route.odb``
(d24fedae...) and ``eco.odb`` (f529a22c...) included, so the figures below are those of both.
Placement is byte-identical to release 1.3's, since the netlist and the floorplan are.

==========================  ========  ==========  =============  ========  ======  ===========
stage                       WNS (ps)  TNS (ps)    hold SS / FF   overflow  DRC     cell area
==========================  ========  ==========  =============  ========  ======  ===========
placement                   -12.8     -14.4
cts                         -58.2     -1,211.8    22.2 / 10.0                      8,955.7 um2
grt                         -74.0     -2,084.6    20.4 / 6.0     0                 8,993.6 um2
route, estimate             -74.5     -2,133.8    20.4 / 5.8     0         0
route, extracted            -48.2     -812.2      19.7 / 2.9
ECO patch, extracted        -29.3     -230.2      9.2 / -1.6               0       9,020.2 um2
after the swaps, extracted  +2.0      0           12.3 / 5.5
==========================  ========  ==========  =============  ========  ======  ===========

The routed block read 11 ps better once extracted than release 1.3's (-59.6 ps). The ECO stage
moved the four banks' clocks by 39.5 to 48.8 ps and three register groups by 51.7 to 69.7 ps,
delayed six gated groups, added 324 cells (249 hold buffers) and removed 9; its router rerouted
1,797 nets, 495 of them for their wire over their own pin, and ended with 0 markers in one run.
The swap stage kept three hold moves (the patch's -1.6 ps at FF to +5.5 ps) and swapped 62 data
cells and 16 clock cells. The worst setup paths after the swaps::

    Startpoint: u_candidate_gen.g_staged[1].valid_held$_SDFF_PN0_
    Endpoint: u_event_counters.events_held[64]$_SDFF_PN0_
                                 2.0   slack (MET)
    Startpoint: u_pattern_unit.chain_row[0][1]$_DFFE_PP_
    Endpoint: u_candidate_gen.g_staged[3].valid_held$_SDFF_PN0_
                                 2.0   slack (MET)

The sign-off run inside the first build's ``make signoff`` ended::

    PASS  slack        36 of 36 items passed, 355 s
    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and that ``make signoff`` ended ``make signoff: 0 failed steps``, with eight of eight own checks,
the scan shift simulation, the grid's track shares and the flow's drop estimate passing. In the
second build the kernel killed the sign-off run for memory (``Out of memory: Killed process``,
5.9 GB resident) after its slack check had passed, while the first build's sign-off run and the
``--record`` run below ran beside it, so its ``make signoff`` ended with one failed step and every
own check passing; the same sign-off run started again on that build alone ended with the same
``SIGNOFF PASS`` line. ``signoff run signoff/l2pf.toml -D flow=build/flow --out build/signoff/record --record`` on the
second build wrote ``runs/signoff.csv`` and ended::

    figures: bench_train_rate_mps=450.05 bench_first_prefetch_cycles=10 synth_cells=52709 die_area_um2=26255
             core_area_um2=24845 cell_area_um2=9020.2 wire_length_um=5.3421e+05 power_mw=84.98 period_ns=1.111
             setup_slack_ns=0.001991 hold_slack_ns=0.005461
    SIGNOFF PASS l2pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ======================  ======================
sign-off figure        release 1.3             release 1.4
=====================  ======================  ======================
setup SS, func         +2.1 ps                 +2.0 ps
setup TT / FF          +122.8 / +168.7 ps      +120.0 / +168.0 ps
hold SS / TT / FF      +15.3 / +8.9 / +5.9 ps  +12.3 / +8.4 / +5.5 ps
clock slew TT          39.2 ps                 37.8 ps
pin slew SS            287.7 ps                285.8 ps
port register skew SS  41.5 ps                 51.7 ps
IR drop VDD / VSS      1.17 / 1.08%            1.17 / 1.08%
power, workload at SS  85.0 mW                 85.0 mW
cell area              9,026.7 um2             9,020.2 um2
SLVT share of cells    13.8%                   13.8%
register clock skew    108.7 ps                120.3 ps
=====================  ======================  ======================

The register clock skew is the project's clock tree check at SS (193.2 to 313.5 ps; the macros'
clock pins 235.3 to 276.5 ps against a register mean of 245.3 ps), against the specification's
45 ps, still missed and listed in ``signoff/pending``.

Open
----

- The bank path keeps 2 ps at placement on ideal clocks; the release closes on the ECO stage's
  clock moves and the swaps, with 2.0 ps at SS. The restructured logic did not add margin once
  placed, and a split of acceptance over two cycles was not made.
- Ordering the scan chains by clock driver after the tree halves the tree stage's hold buffers in
  the trial above, and was not built through routing.
- The tree stage's two trees part at the clock port; a shared root would let the common path
  credit cover more of the paths between gated and ungated groups. Not tried.
- Synthesis stamps hold the RTL files' absolute paths, so a checkout in another folder
  synthesises again, with the same result.
