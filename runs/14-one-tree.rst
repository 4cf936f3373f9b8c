One clock tree and scan chains ordered by clock driver
======================================================

This record covers the tree stage's rework after release 1.4: one tree for the gate copies and the
registers, a balance timed after each round of delay buffers, and the scan chains ordered again
by clock driver once the tree exists. The RTL and the bench are those of release 1.4. Figures are
at SS in the ``func`` mode unless a table says otherwise.

Cause
-----

In release 1.4 the worst setup slack fell from -12.8 ps at placement to -58.2 ps after the tree
stage's repair. runs/13 split the loss on the 50 worst paths after the tree into 44.1 ps of skew
and 29.0 ps of variation below the common point, less 17.0 ps of data path. The tree builder's
insertion delay option treats every sink that is not a register as a cell with its own insertion
delay, so the gate copies were put on one tree and the registers and macro leaves on another,
behind a ``delaybuf_0_`` and a ``clkbuf_regs_0_clk`` of their own (61 ps). The two trees parted at
the clock port, so a path between a gated and a free group, which is most paths of this block, had
no common clock path to credit.

The same split set the hold repair's work. The chains are stitched by location before the tree,
and 5,306 of the 8,237 shift steps ended up between flops under different clock drivers. A shift
step under one driver has its whole clock path in common; across drivers the common point was the
port or the top of a tree, and the hold check then paid the 5% derate on both whole clock paths.
Of release 1.3's 4,343 hold buffers, 2,771 were on shift steps, nearly all across drivers.

Change
------

``flow/cts.tcl`` now builds the tree with ``-no_insertion_delay``, so the gate copies' clock pins
and the registers' clock pins are sinks of one H-tree per clock. The macros' clock pins are still
taken off before the tree and hung on a leaf buffer of their own after it. The balance groups the
registers by the net on their clock pins and gives every group that arrives more than 14 ps
before the median one ``BUFx4`` a round, timing the arrivals again after each of four rounds; a
group that shares its leaf with gate copies is split off behind its own buffer. The count of
14 ps steps is gone, since a delay buffer took 25 to 32 ps in place.

``flow/scan_order.tcl`` then orders each chain again by clock driver: a flop whose output feeds
the next flop's data input stays ahead of it (which keeps each synchronizer's first stage ahead of
its second), the flops of one driver follow each other, the drivers are visited by location, and a
2-opt over the whole chain counts a step across drivers as 20 um of extra wire. A chain keeps its
flops, its clock, its first and last flop and its ports; only scan inputs move. The scan ports
stay where they are. The port legs are a small part of the scan wire, the first and last flop of
each chain do not change, and spreading the ports would move the floorplan fixed at freeze.

The ECO stage's delay step is now 28 ps (``ECO_DELAY_STEP_PS``), the median that a delay buffer
took in place, and its delay and advance moves also take register groups behind a tree stage
delay buffer. The project's clock tree check reports the balanced register skew with every
deliberate offset listed and left out.

Trials
------

Both trials ran the new tree stage at four threads on the release 1.4 build's ``scan.odb``, which
every clean build of the same RTL repeats byte for byte.

==========================================  ===========  ===========  ===========
figure after the tree stage                 release 1.4  one tree     one tree,
                                                                      macros up
==========================================  ===========  ===========  ===========
worst setup before repair (ps)              -205.2       -181.5       -188.3
worst setup (ps)                            -58.2        -26.1        -25.2
total negative setup (ps)                   -1,211.8     -276.1       -353.7
hold, SS / FF (ps)                          22.2 / 10.0  14.3 / 9.8   14.7 / 9.8
fast hold TNS before repair (ps)            -17,248.2    -2,444.9     -2,478.2
hold buffers                                3,600        850          792
delay buffers                               231          202          199
clock buffers (named clkbuf)                641          543          540
cells to SLVT                               2,292        1,477        1,369
cell area after the stage (um2)             8,955.7      8,734.7      8,731.2
shift steps across clock drivers            5,306        1,101        1,101
==========================================  ===========  ===========  ===========

"Macros up" hangs each macro's leaf buffer on the net one level above the nearest register leaf.
The banks then arrive earlier, and the paths into them (``chain_bank`` to the bank macros) fail by
14.8 ps, while the worst path gains 0.9 ps, so the macros stay at the leaf level
(``CTS_MACRO_LEVELS`` 0). The first trial went on through global routing: -52.1 ps and
-1,289.9 ps TNS after its repair (release 1.4: -74.0 and -2,084.6), 69 hold buffers in that stage
(398), 0 overflow, and 8,748.4 um2 of cell area (8,993.6).

The split of runs/13 on the 50 worst paths of the first trial's ``cts.odb``, against the same
start and end points on ``place.odb``:

=================================================  ===========  =========
share of the placement-to-tree loss, mean (ps)     release 1.3  one tree
=================================================  ===========  =========
loss                                               56.1         35.1
skew (launch minus capture, nominal), median       44.8         29.1
5% variation below the common point                29.0         11.2
=================================================  ===========  =========

The mean of the skew column is not given for the new tree, since three of its 50 paths start at
the port ``pf_ready``, whose clock arrival the split does not read. The worst paths now share the
tree down to ``clkbuf_1_1_0_clk`` or below, and the variation charged below the common point fell
from 29.0 to 11.2 ps. The loss fell by 37%, short of the aim of half. The worst path, from
``u_pattern_unit.chain_bank[4]`` to ``g_staged[3].target_held[4]``, keeps 29 ps of skew: the
``chain_bank`` group shares its leaf with gate copies, was split off behind a ``BUFx4`` that drives
its 15 flops (43 ps) and got a second one in the next round, so it arrives 31 ps after the gate
copy that clocks the staged entry. The balance judges a group by its mean before the stage's
repairs, and on this group the arrival after the repairs differs from that mean by 21 ps; the
cause was not traced.

Release 1.5 builds
------------------

Two clean clones of ``3eed0a2`` were built by ``make gds views`` from empty folders, side by side
at eight threads. They wrote byte-identical databases at every stage: ``cts.odb`` (beab829c...),
``grt.odb`` (ae495034...), ``route.odb`` (e19de727...), ``eco_patch.odb`` (cb89a299...) and
``final.odb`` (3510a584...), the same as an earlier clean build of ``b619c69`` through routing.
The GDS files differ in 414 bytes, which were not traced. ``83b6566`` adds only the sign-off
record below; both checkouts were moved to it and each ran one ``make signoff``.

==========================  ========  ==========  =============  ========  ======  ===========
stage                       WNS (ps)  TNS (ps)    hold SS / FF   overflow  DRC     cell area
==========================  ========  ==========  =============  ========  ======  ===========
placement                   -12.8     -14.4
cts                         -26.1     -276.1      14.3 / 9.8                       8,734.7 um2
grt                         -52.1     -1,289.9    20.1 / 9.9     0                 8,748.4 um2
route, estimate             -52.6     -1,296.8    20.1 / 9.8     0         0
route, extracted            -41.3     -947.4      -15.0 / -10.5
ECO patch, extracted        -22.9     -131.1      19.7 / 9.1               0       8,763.6 um2
after the swaps, extracted  +2.3      0           19.7 / 6.8
==========================  ========  ==========  =============  ========  ======  ===========

The tree stage added 850 hold buffers (release 1.4: 3,600), 202 delay buffers and 543 clock
buffers, and ordered the chains from 5,306 to 1,101 shift steps across drivers. Global routing's
repair added 69 hold buffers (398). The ECO stage moved no macro clock (release 1.4: four banks by
39.5 to 48.8 ps), advanced one register group (``clkbuf_delay23891``, 15 pins) and delayed five,
added 157 cells (80 hold buffers) and removed 2, and its router rerouted 1,703 nets and ended with
0 markers in one run. The swaps kept no hold move and swapped 73 cells (65 data, 8 clock), with
the hold floor of 6 ps; with the earlier floor of 4 ps the clean build of ``b619c69`` ended at
+2.4 ps setup and 5.2 ps hold at FF, short of 5.5 ps.

The sign-off run inside each ``make signoff`` ended::

    PASS  slack        36 of 36 items passed
    SIGNOFF PASS l2pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and both ``make signoff`` runs ended ``make signoff: 0 failed steps`` (32.5 minutes each, side by
side). The clock tree check on ``final.odb`` with the SS extraction::

    clk      balanced    8064 pins  latency min  233.3  mean  252.5  max  277.1 ps  skew   43.7 ps
    clk      offset    clkbuf_delay23891_advanced24969   15 pins   -47.1 ps from the balanced mean, advanced by the ECO stage
    apb_clk  balanced     102 pins  latency min   98.2  mean  105.0  max  109.8 ps  skew   11.6 ps
    CLOCK-TREE PASS balanced register skew of clk 43.7 ps within 45.0 ps

Insertion at SS without derate on the same extraction, over all clock pins: ``clk`` registers
204.7 / 252.5 / 283.5 ps (min / mean / max, the ECO stage's moved groups included), the 22 clock
pins of the 13 macros 234.9 / 240.6 / 247.2 ps, ``apb_clk`` 98.2 / 105.0 / 109.8 ps. The check lists
five delayed groups (+15.3 to +31.0 ps) listed beside the advanced one. The whole spread of
``clk`` is 78.9 ps in sign-off's clocks check (release 1.4: 120.3 ps in the project's check).

=====================  ======================  ======================
sign-off figure        release 1.4             release 1.5
=====================  ======================  ======================
setup SS, func         +2.0 ps                 +2.3 ps
setup TT / FF          +120.0 / +168.0 ps      +124.0 / +170.0 ps
setup shift SS         +4.44 ns                +4.44 ns
hold SS / TT / FF      +12.3 / +8.4 / +5.5 ps  +19.4 / +13.0 / +6.8 ps
clock slew TT          37.8 ps                 37.4 ps
port register skew SS  51.7 ps                 17.8 ps
IR drop VDD / VSS      1.17 / 1.08%            1.17 / 1.08%
power, workload at SS  85.0 mW                 84.4 mW
cell area              9,020.2 um2             8,763.6 um2
hold buffers           4,247                   999
SLVT share of cells    13.8%                   13.0%
balanced skew of clk   54.3 ps                 43.7 ps
=====================  ======================  ======================

Hold buffers by stage and path (a buffer whose cone ends only at scan inputs is scan, only at
functional pins functional), measured on the first release build's ``cts.odb``, ``grt.odb``,
``route.odb``, ``eco_patch.odb`` and ``final.odb``, with the same counts as on the clean build of
``b619c69``; no stage removed one, and the swaps add no cell:

=========  =======================  =====================
stage      release 1.4 (scan/func/  release 1.5 (scan/func/
           both)                    both)
=========  =======================  =====================
tree       3,600 (2,228/1,202/170)  850 (350/494/6)
global     398 (303/63/32)          69 (62/6/1)
ECO        249 (200/30/19)          80 (54/26/0)
final      4,247 (2,731/1,295/221)  999 (466/526/7)
=========  =======================  =====================

On the build of ``b619c69`` the scan wire from flop outputs to scan inputs, counted by branch, grew from 17,204.8 to
24,114.0 um (+40%), the port legs stayed near 0.7 and 1.3 mm, and the routed wire of shift-only
nets fell from 4,930.1 to 2,138.5 um. Steps across drivers that needed a hold buffer fell from
2,381 to 425; these were not measured again on the release builds, whose routed nets
only give whole-net lengths, most of them shared with functional loads. On the release build's
``final.odb`` clock cells (620 gates, 201 delay, 192 leaf, 13 macro leaf, 136 trunk and 5 ECO skew
buffers, and 162 dummy loads of the tree builder) fell from 1,463 cells and 344.2 um2 to 1,329 cells and
324.8 um2, and hold buffers from 310.5 to 72.8 um2.

.. image:: images/clock_tree.png

The clock tree of the release build at SS on its extraction: sinks coloured by arrival, with the
trunk, leaf, delay and macro buffers and the gate copies drawn.

Open
----

- The tree's loss on the 50 worst paths fell from 56.1 to 35.1 ps mean in the first trial and is
  34.7 ps on the release build's ``cts.odb`` (skew median 16.1 ps), short of the aim of half
  (28 ps). Worst setup after
  the tree is 13.3 ps below placement, within the aim of 25 ps.
- The 21 ps by which the worst group's arrival after the repairs differs from its mean before them
  was not traced (DR-33).
- The tree-stage comment that the balance keeps the crossings within 1% of the bound is wrong
  (1,101 against 1,085); it is left until after the release, since a change to the stage's script
  redoes every later stage.
- The scan ports were not spread along the south edge; the reason is given above.
- The DRC deck ran on 56 of the die's 280 windows, with 0 judged markers and 28,795 in rules that
  stock blocks break.
