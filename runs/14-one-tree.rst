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
