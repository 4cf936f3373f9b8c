Integration notes
=================

The l2pf block is hardened as one flat level in ASAP7 with the metal stack cut at M7, and is
delivered to the cluster level as a GDS and a set of views.

Release 1.7 is the layout of the full flow, built from synthesis by the default ``make`` in
``build/flow``, with spare cells for metal-only fixes (see Spare cells). Its figures are those of
the release build, one ``make signoff`` from an empty build folder at ``976acb5`` (runs/16): the
stages' reports in ``build/flow/reports/`` and logs, sign-off's report, the views that it wrote and
their read-back by ``check-abstract`` and ``check-views``, and sign-off's ``frozen`` check of its
outline and pins. Releases 1.8 and 1.9 keep its cells, placement, clock tree and upper layers and
change the wires of nine nets on M1 to M4 (see Late logic fixes), and their sign-off gives release
1.7's slack and power. The figures below are release 1.7's unless a table names a later release.
Each table names the check or report that prints its figures.

Views
-----

``make views`` writes the views from the final database into ``build/flow/views/``, and
``make check-abstract check-views`` reads them back. With ``LAYOUT=eco`` both work in
``build/release/views/``, where the views of release 1.6 are written. The GDS is the flow's
``final.gds``.

===========  =====================================  ===========================  ====================================
view         files                                  written by                   read back by
===========  =====================================  ===========================  ====================================
abstract     ``l2pf.lef``                           ``flow/views/abstract.tcl``  ``check-abstract``
timing       ``l2pf_ss.lib``, ``l2pf_ff.lib``       ``flow/views/liberty.tcl``   ``check-views-liberty-ss``, ``-ff``
parasitics   ``l2pf_ss.spef``, ``l2pf_ff.spef``     ``flow/views/spef.tcl``      the timing and SDC checks
netlist      ``l2pf.v``                             ``flow/views/netlist.tcl``   every check above
constraints  ``l2pf_func.sdc``, ``l2pf_shift.sdc``  ``flow/views/modes.tcl``     ``check-views-sdc-MODE-CORNER``
layout       ``final.gds``                          ``flow/gds.py``              ``check-layers``, ``check-abstract``
===========  =====================================  ===========================  ====================================

Each timing view is written in a session of its own with one corner's Liberty, because with both
corners loaded the fast view takes the slow clock-to-output delays. The functional SDC is read
without its input drivers, since the model writer would count the driver of every port, the clock
ports too, into each arc. The views carry no port budgets and no derates, so the cluster level
applies its own drivers, loads and on-chip variation to the block's arcs as to a cell's. The supply
pins are pg_pins on the corner's voltage (0.63 V at SS, 0.77 V at FF). The kit has one set of
extraction rules, so the two SPEF files hold the same extraction, and in the release build they
differ only in their date line.

The netlist leaves out taps, fillers and decaps, and holds the spare cells like any other cell.
The SDC of each mode is the mode's constraints as the tool read them on the final database at SS,
with every port budget tied to one register's clock pin (see Port timing).

Outline and pins
----------------

The block is a rectangle of 198.45 by 132.30 um with its origin at the lower left corner and its
long edge north. Signal pins are 0.024 um wide and 0.084 um deep, on a routing track of their
layer, and touch the die edge. The level above reaches a pin from outside the die on the pin's own
layer.

Release 1.7 keeps the outline, the pins and the pin order of release 1.6. Sign-off's ``frozen``
check of ``signoff/l2pf_pins.toml`` holds a full build to release 1.6's final layout with
``keep = ["pins", "pin_order", "outline"]``, and it passed on the release build's final layout
with no change to any of the three. The pins of the release build's abstract, in order from north
to south on the west edge and from west to east on the others:

=====  =====  ============================================  ====  ========================
edge   layer  ports                                         pins  centres (um)
=====  =====  ============================================  ====  ========================
west   M4     ``train_*``, ``train_addr[0]`` northmost      51    y = 129.804 to 95.244
west   M4     ``clk``                                       1     y = 94.524
west   M4     ``rst_n``                                     1     y = 93.852
west   M4     ``fb_*``                                      48    y = 93.180 to 60.684
north  M5     ``pf_*``, 0.48 um apart                       49    x = 87.708 to 110.748
south  M5     ``apb_*``, ``apb_clk`` and ``apb_rst_n``      83    x = 75.996 to 175.116
south  M5     ``scan_*``                                    17    x = 176.316 to 195.708
=====  =====  ============================================  ====  ========================

Nothing is placed on the east edge. ``check-abstract`` fails on a pin off its edge, a port of the
netlist without a pin, or a pin of the abstract that the GDS does not draw in the same place.

Routing blockages
-----------------

The abstract obstructs M1 to M7 over the whole die. Around each pin the obstruction leaves an
opening 0.072 um wide on every side, which is the spacing that the kit asks between a wire and wide
metal. The kit sets ``USEMINSPACING OBS OFF``, so a router keeps that spacing from the obstruction,
and a narrower opening would stop a wire from meeting the pin. No metal of another net lies inside
an opening. Nothing is drawn on V7 or above, so the level above routes over the block on M8 and M9
without restriction and lands V7 vias only on the supply pins.

M6 and M7 inside the block carry the power grid and the block's own signal wires, and the
obstruction leaves none of their tracks to the level above. Release build, tracks over the core
and grid share from ``flow/grid_share.py`` at the grid stage (``grid_share.txt``), and signal wire
from the router's report in the ECO stage (``eco.log``), the last routing of the layout:

=====  ======  ==========  ===========  ======================
layer  tracks  grid share  tracks left  block's signal wire
=====  ======  ==========  ===========  ======================
M6     2,000   15.7%       1,686        66,117 um
M7     3,033   20.3%       2,417        1,813 um
=====  ======  ==========  ===========  ======================

Power
-----

The block is fed on M7 only. Its M7 straps are 0.416 um wide, a ``VDD`` and a ``VSS`` strap in
every 5.4 um, and run the full height of the die. The supply pins are pieces of the straps 1 um
long, 11 on every strap and 396 for each net. The ``VDD`` pins are counted from the south edge
and the ``VSS`` pins from the north edge, so the pins of the two nets interleave and no point of a
strap is more than 6.3 um from a pin of its net. Release build abstract, the same as release 1.6:

====  ======  ===============================  ===================================================
net   straps  strap centres (um)               pin centres (um)
====  ======  ===============================  ===================================================
VDD   36      x = 3.672 + 5.4 k, k = 0 to 35   y = 0.5, and y = 12.6 k for k = 1 to 10
VSS   36      x = 3.160 + 5.4 k, k = 0 to 35   y = 131.8, and y = 132.3 - 12.6 k for k = 1 to 10
====  ======  ===============================  ===================================================

The cluster level must land a feed on every pin, since the block's drop analysis holds each pin at
the supply. ``check-abstract`` fails on a supply pin that is not on M7, not on a strap, or on a
strap that carries pins of the other net.

The static drop limit is 3% of 0.63 V (18.9 mV) on each rail, from the cluster's supply to the
cells, at the slow-corner power of the sustained workload. The block's share is the drop between
its pins and its cells, and the rest is left to the cluster's grid. Release build, sign-off's ir
check, at 84.4 mW, which is about 134 mA on each rail:

====  =======  =====  =====================================================  ================
rail  drop     share  worst at, (x, y) in um                                 left to cluster
====  =======  =====  =====================================================  ================
VDD   7.35 mV  1.17%  macro ``u_region_table.u_tag_way2``, (34.042, 45.168)  11.55 mV (1.83%)
VSS   6.82 mV  1.08%  macro ``u_region_table.u_tag_way0``, (6.340, 45.168)   12.08 mV (1.92%)
====  =======  =====  =====================================================  ================

Both figures are estimates (see Estimates).

Clocks and resets
-----------------

``clk`` is the core clock at 900 MHz (1.111 ns) and ``apb_clk`` the configuration clock at
100 MHz. The two are asynchronous, and every crossing inside the block is synchronized. In the
``shift`` mode both clocks run at 100 MHz. Each clock has a tree of its own from its pin, which
reaches every register and macro of its domain.

The views time a clock from the block's pin, with no driver and no derate. Sign-off's mean arrival
at the registers includes the SDC's ``BUFx4`` driver on the clock port and the 5% derates, which
the views leave to the level above. The port register skew is the largest distance of a register
on a port path from that mean, and its limit is 5% of the period (55.6 ps for ``clk``, 500 ps for
``apb_clk``). The pin capacitance and the insertion (rising edge) are those of the release
build's timing views. The mean and the skew in the ``func`` mode are from the release build's
sign-off clocks check:

=============  ======  =========  ==============  ==============  ==========  ==================
clock          corner  pin cap    view earliest   view latest     mean        port register skew
=============  ======  =========  ==============  ==============  ==========  ==================
``clk``        SS      15.8 fF    195.2 ps        251.0 ps        252.0 ps    17.7 ps
``clk``        TT                                                 187.3 ps    12.3 ps
``clk``        FF      16.3 fF    123.9 ps        160.8 ps        152.1 ps    9.5 ps
``apb_clk``    SS      5.5 fF     73.5 ps         90.7 ps         99.4 ps     5.4 ps
``apb_clk``    TT                                                 73.7 ps     5.7 ps
``apb_clk``    FF      6.0 fF     45.6 ps         59.8 ps         60.2 ps     6.2 ps
=============  ======  =========  ==============  ==============  ==========  ==================

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are active low and
asynchronous at the pin, and each passes a two-flop synchronizer of its own domain. Both clocks
must run while a reset is asserted, because every flop has a synchronous reset. ``rst_n`` must
stay low for at least six ``apb_clk`` periods, so that the APB side sees the core reset and sends
the configuration again after it. The first training record taken is the one sampled at the third
rising edge of ``clk`` at which ``rst_n`` is high. The constraints bound each reset only from its
pin to the synchronizer's first stage, by one ``clk`` period of the mode and with no hold check, and
the views give each reset a setup arc to its own clock and no hold arc.

A reset of one domain alone is allowed at any time. A core reset alone clears the prediction
state, the FIFOs, queues and counters and holds ``pf_valid`` low, while the APB side answers
counter reads with ``apb_slverr`` and shows ``STATUS.core_reset``. An APB reset alone returns the
registers to their defaults and sends them to the core when it ends, while the core keeps running
with its prediction state and counters.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, and every input and
output has a minimum delay of 0 against the same reference.

=====================  ===========  ============  ============  ============================================
ports                  clock        input delay   output delay  note
=====================  ===========  ============  ============  ============================================
``train_*``            ``clk``      445 ps                      registered at once
``fb_*``               ``clk``      500 ps                      registered at once
``pf_*``               ``clk``      720 ps        720 ps        ``pf_ready`` only selects precomputed states
``apb_*``              ``apb_clk``  5 ns          5 ns
``scan_*``             its chain's  50%           50%           of the period
every port, ``shift``  its domain   50%           50%           of the 10 ns period
=====================  ===========  ============  ============  ============================================

Every output but ``apb_ready`` comes straight from a register, and every input but ``pf_ready`` goes
straight to a port register. ``apb_ready`` is its register held low by the synchronized APB reset,
through one NOR2.

The SDC of each mode ties the budgets to the clock pin of the register nearest the mean arrival
at SS. Sign-off picks that register at each corner, while the written SDC keeps the SS one, so at
FF the read-back puts the budgets a few picoseconds earlier than sign-off does. Worst slack of each
interface's ports in the ``func`` mode, release build's views, read back by
``check-views-sdc-func-ss`` and ``-ff``:

=============  =========  ========  ========  ========  ========
ports          direction  setup SS  hold SS   setup FF  hold FF
=============  =========  ========  ========  ========  ========
resets         in         1,060.7   none      1,084.1   none
``train_*``    in         424.1     54.4      526.2     16.8
``fb_*``       in         367.0     45.8      470.5     13.2
``pf_ready``   in         39.6      51.9      161.5     21.3
``pf_*``       out        125.8     100.8     241.8     50.5
``apb_*``      in         4,437.3   42.4      4,664.6   13.3
``apb_*``      out        4,773.8   91.1      4,872.0   41.4
``scan_*``     in         314.0     30.4      399.4     15.5
``scan_*``     out        189.5     166.9     332.2     84.4
=============  =========  ========  ========  ========  ========

Slacks are in ps. Every port budget is met. The tightest are ``pf_ready``'s setup (39.6 ps at SS)
and the hold of the ``fb_*`` and APB inputs at FF (13.2 and 13.3 ps).

``check-views-liberty-ss`` and ``-ff`` compare every arc of the timing views with a fresh timing
of the netlist, the SPEF and the functional SDC. The input setup and hold arcs and the clock
insertion arcs agree to 0.01 ps. The clock-to-output tables read their load axis as the whole net,
the block's own wire included, and are up to 1.6 ps faster than the fresh timing at the SDC's
10 fF. A view gives one clock-to-output delay for each output, the latest, so a hold check at the
level above on a path from the block's outputs is optimistic by up to the difference to the
earliest. Release build's views, latest less earliest clock-to-output at 10 fF in the fresh timing,
largest of each interface, from the tables that ``check-views-liberty-ss`` and ``-ff`` write:

=================  ===============  ===============
outputs            SS               FF
=================  ===============  ===============
``pf_*``           24.0 ps          12.0 ps
``apb_*``          15.5 ps          7.2 ps
``scan_out``       24.8 ps          12.2 ps
=================  ===============  ===============

Scan
----

Scan is full scan with ``SDFH`` flops in eight chains, from ``scan_in[n]`` to ``scan_out[n]``.
``scan_en`` high selects the scan input of every scan flop and opens every clock gate. The chains
are stitched by location after placement and ordered again by clock driver once the clock tree is
built, so that consecutive flops share a leaf buffer or gate copy where they can. Their order
therefore follows the layout and the tree, and a clean build of one commit orders them the same
way. A chain never mixes clocks and never ends on a synchronizer's first stage. The spare flops
are on no chain (see Spare cells). Release build, the tree stage's chain report
(``cts_scan_chains.txt``). ``make check-scan`` checks the stitched chains, and ``make signoff``
the chains of the final layout:

=====  ===========  ======  =====================
chain  clock        flops   steps across drivers
=====  ===========  ======  =====================
0      ``clk``      1,162   97
1      ``clk``      1,162   143
2      ``clk``      1,162   162
3      ``clk``      1,163   170
4      ``clk``      1,162   180
5      ``clk``      1,162   173
6      ``clk``      1,162   126
7      ``apb_clk``  102     33
=====  ===========  ======  =====================

A pattern takes 1,163 shift cycles, the length of the longest chain. The chains start where the
stitching's order by location puts them, not next to their ports on the south edge, so the
``scan_in`` and ``scan_out`` wires cross the block. Their timing is in the port timing table. In
the ``shift`` mode OpenSTA passes no clock through a clock gate whose test enable is held at 1, so
a read-back of the shift SDC in OpenSTA times only the registers outside the gates (release
build's views, hold 25.5 ps at SS and 7.9 ps at FF from ``check-views-sdc-shift-ss`` and ``-ff``).
Sign-off times them all and gives the same hold in the shift mode as in the functional mode
(release build, +24.4 ps at SS and +7.9 ps at FF, on scan inputs of registers inside the block).

Estimates
---------

The macros are the kit's ``fakeregfile_64x64`` (4), ``fakeregfile_128x64`` (5) and
``fakeram_256x64`` (4). Each has a typical Liberty view only and no layout, so these figures are
estimates.

=====================================  ============================================================
figure                                 reason
=====================================  ============================================================
power and static IR drop               a macro's power is its typical Liberty figure plus the
                                       specification's 1.2 mW (64x64 and 128x64) or 1.8 mW (256x64)
SS and FF timing through a macro       the typical Liberty serves every corner, with a 10% derate
                                       in sign-off and none in the views
DRC and LVS inside a macro             the GDS holds an empty cell of each macro's name, which
                                       sign-off treats as a black box
=====================================  ============================================================

The port arcs of the views do not pass through a macro, since every port is registered. The clock
insertion includes the macros' clock pins as sinks.

Spare cells
-----------

Release 1.7 carries spare cells, so that a logic fix found after the base layers are made can be
taken with new metal alone. They stand in 48 clusters. Forty are on a grid of 24 um over the core,
one in each tile that holds rows, and the other eight are at the control logic, two at each of
``apb_regs``, ``candidate_gen``, ``issue_queue`` and ``region_trainer``. These keep at least
5.4 um inside the core's edge, where the port buffers and port registers stand. The spare stage
(``flow/spares.py``) places them after the scan chains are stitched and before the clock tree,
with every other cell locked, and writes the place and reason of every cluster and the reach from
the logic of each unit to the nearest spare of each kind to ``spares.txt``. Release build, from
that report:

=================================  ====================================================
figure                             release build
=================================  ====================================================
clusters                           48, 40 on the grid and 8 at the control logic
spare cells, tie cells included    1,056
area                               99.38 um2, 1.18% of the 8,433.41 um2 of logic
largest move in legalization       3.24 um
reach from every logic cell        24.5 um (``AND2x2``) to 27.3 um (``INVx2``)
reach from the APB registers       13.1 um (``AND2x2``) to 15.3 um (``OR2x2``)
=================================  ====================================================

The reach of a kind is the largest Manhattan distance from a cell to the nearest spare of that
kind, and the table gives its range over the kinds.

The grid clusters are numbered 0 to 39, eight to a row, from west to east and from the south row
up. The spare stage placed the clusters of the control logic at these points:

=======  ======================  ======  ======
cluster  unit                    x (um)  y (um)
=======  ======================  ======  ======
40       ``u_apb_regs``          148.09  7.70
44       ``u_apb_regs``          125.69  7.70
41       ``u_candidate_gen``     99.44   27.95
45       ``u_candidate_gen``     99.17   54.41
42       ``u_issue_queue``       74.84   124.61
46       ``u_issue_queue``       50.41   104.08
43       ``u_region_trainer``    49.98   78.44
47       ``u_region_trainer``    25.41   78.97
=======  ======================  ======  ======

Each cluster holds the cells below, all LVT. Every input of a cluster, including the flop's clock,
data, scan enable and scan input, is tied low by a ``TIELOx1`` of the same cluster, and every output
is open.
The specification's Spare cells section gives the reason for each kind.

=============  ===========  ======
cell           in cluster   in all
=============  ===========  ======
``INVx2``      2            96
``BUFx2``      2            96
``NAND2x1``    2            96
``NOR2x1``     2            96
``AND2x2``     2            96
``OR2x2``      1            48
``XNOR2x1``    1            48
``AO21x1``     1            48
``OA21x2``     1            48
``AO22x1``     1            48
``OA211x2``    1            48
``SDFHx1``     1            48
``TIEHIx1``    1            48
``TIELOx1``    4            192
=============  ===========  ======

A spare is named ``spare_<cluster>_<kind>_<copy>`` (``spare_5_and2_1``), and a tie net
``spare_<cluster>_tie_<n>``. The gates, tie cells and tie nets are ``dont_touch``. The spare flops
are kept from the chains and the clock tree because their clock pins are on tie nets, and no spare
has a timed path.

A metal-only fix takes the spares of one or two clusters near the logic that it changes and
connects them with new wires and vias. No cell is added, moved or resized, and the fill stays.
Each fix names the spares that it takes in ``flow/eco/layout.mk`` (``spare_44_nor2_0`` for
release 1.8 and ``spare_44_and2_0`` for release 1.9), and ``SPARE_USED`` lists them all. The
fixes are judged by these checks:

=========================  ========================================================================
check                      holds the patched layout to
=========================  ========================================================================
sign-off ``frozen``        ``keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order",
                           "outline"]`` and the held metal and via layers against the database of
                           the release before
``make check-spares``      the plan for every spare not listed, and a listed spare only to its
                           master, supplies and place
``make check-scan``,       a spare flop whose clock pin has left its tie net, like every other flop
``check-clock-tree``
``make signoff``           the release's limits, in the full sign-off of the patched layout
=========================  ========================================================================

With their inputs low the spares leak about 9.4 uW at SS, under 1% of the leakage of the
block's standard cells, and add far less than a microvolt to the IR drop. These figures are from
the design review (the introduction to DR-38 to DR-40), which measured them on a development build
with the same 1,056 spares, not on the release build.

Late logic fixes
----------------

A logic fix after a release takes one of two routes. From release 1.7 on it is made in metal alone
with the spare cells, as described under Spare cells, so that the base layers stay as made. A
functional ECO places new cells in free sites of the release's routed layout and so changes the
base layers, while every cell that the fix does not need keeps its place and its timing. Release
1.6 was built so from release 1.5, which had no spares. In both routes the RTL change is made in
``rtl/`` with its reason in the design review, and the bench gains a case that fails on the
released RTL and passes on the fix. A metal-only fix takes these inputs:

=====================  ======================================================================
input                  contents
=====================  ======================================================================
base commit            the released commit of the full flow, named with the checksums of its
                       ``final.odb`` and ``final.gds`` in ``flow/eco/layout.mk``
fixes                  ``METAL_FIXES``, in release order, each with the checksum of its
                       release's database once that release is out (``NAME_SHA256``)
fix script             ``flow/eco/NAME.tcl`` for each fix: checks the cells and nets that it
                       reads and reconnects the spares of ``NAME_SPARES`` to them, creating
                       nets but never a cell
layers                 ``NAME_LAYERS``, the lowest and highest routing layer that the new
                       wires may take
sign-off               ``signoff/l2pf_eco.toml``: the locked limits, and ``[frozen]`` on the
                       database of the release before, with the held layers
=====================  ======================================================================

``make LAYOUT=eco`` works in ``build/release``. Its ``base`` target takes the base commit's
sources with ``git archive`` into ``build/base/source``, builds its ``final.odb`` and
``final.gds`` there without this checkout's variables, and stops unless both checksums match.
The ``metal-eco`` target runs the fixes in order, each on the database that the one before
wrote and the first on the base's. For each, ``flow/eco/metal_eco.tcl`` sources the fix script,
stops if any cell, fill included, has changed its master, place or orientation, and takes the
wires off the nets whose pins changed, and only those. ``flow/eco/metal_route.py`` then reads
the result in a scratch session, turns the wire of every other net into special wire, which the
router neither rips up nor moves, routes the changed nets globally and in detail on the allowed
layers, and stops unless detailed routing ends with no marker. The new wires are copied back into
the edited database, whose other wires stay exactly as the base has them, and
``flow/eco/wire_diff.py`` lists every net whose wire differs from the start's. A fix whose
release is out must then write that release's database byte for byte, so the release 1.8 fix
is checked against ``94a3065d...``. The timing step
(``flow/eco/metal_eco_timing.tcl``) extracts the patch and stops if a path through a used spare
misses setup at SS or hold at FF. ``final``, ``gds`` and ``views`` follow as in the full flow,
and ``make masks`` compares the GDS with the base's layer by layer (``flow/eco/mask_diff.py``).

Sign-off's ``frozen`` check holds the patched layout to the base's base layers, placement, clock
tree, pins and outline and to every layer that ``layers`` lists. The list is the fix's cost in
masks and is set from ``make masks``. The router takes vias down to the cells' M1 pins, so a fix on
M2 and M3 also changes V1 and M1. Removing a changed net's old wire changes every layer that the
wire used, and a layer cannot be held by barring the router from it. OpenROAD's router counts a
net with special wire as a special net, and its global router passes over a net that already has a
wire, so a changed net cannot keep part of its old wire. For release 1.8 the old wires of three of
the six changed nets reached M4, so V3 and M4 change, and V4 to M7 are held. For release 1.9 the
old wire of one of its four changed nets reached M4, so the same seven layers change against
release 1.8, and V4 to M7 are held.

``make signoff`` runs that path, sign-off with ``[frozen]``, ``equiv`` against the resynthesised
fixed RTL and ``rtl`` against the fixed RTL, ``make masks``, and every own check on the patched
layout, the spare check with ``SPARE_USED`` among them. ``flow/eco/layout.mk`` names release 1.7
as the base and the fixes of releases 1.8 and 1.9, so this path builds release 1.9. The times are
those of the release builds, in minutes, side by side with other runs:

==========================================  ===========  ===========  ============================================
step                                        release 1.8  release 1.9  judged by
==========================================  ===========  ===========  ============================================
base rebuild, ``make LAYOUT=eco base``      153          82           both checksums against the release's
edit, metal route and splice, each fix      2.5          2.5 and 3    no cell changed, 0 markers, the wire list,
                                                                      a released fix's checksum
timing of the changed paths                 3            2.5          setup at SS and hold at FF through the spares
final, GDS and views                        about 20     about 9      ``check-abstract``, ``check-views``
sign-off and own checks                     about 55     about 28     SIGNOFF PASS, ``make signoff: 0 failed steps``
==========================================  ===========  ===========  ============================================

``make signoff SIGNOFF_LAYOUT=full`` builds and signs off the full flow of the fixed RTL in
``build/flow``, the base of the next revision. Releases 1.8, 1.7 and 1.6 are rebuilt by ``make
signoff`` at their own commits (``e0fa853``, the first metal-only fix, ``976acb5``, the full flow,
and ``8ba7093``, the functional ECO on release 1.5).

Technology cut at M7
--------------------

The block's database, DEF and GDS are built on the kit's technology cut at M7 by
``flow/tech/reduce_tech.py``. The cluster level rebuilds the same files from its own kit install
with::

    python3 flow/tech/reduce_tech.py --platform KIT/platforms/asap7 --out FOLDER

where ``KIT`` is the folder that holds the kit's ``platforms``. The script writes the technology
LEF ``asap7_tech_m7.lef``, the KLayout technology ``asap7_m7.lyt`` with that LEF as its own, and
the layer resistances ``set_rc.tcl``. It copies every other line unchanged, so M1 to M7 and V0 to
V6 keep the kit's rules, and prints one ``removed`` line for each layer, via and via rule that it
drops. On the kit of the release build it removes:

=====================  ===========================================================================
file                   removed
=====================  ===========================================================================
technology LEF         layers V7, M8, V8, M9, V9 and Pad, vias VIA78, VIA89 and VIA9Pad, and via
                       rules M8_M7, M9_M8 and Pad_M9
KLayout layer map      M8 and M9 (drawing, label and pin) and V7, V8 and V9
layer resistances      the via resistances of V7 and V8
=====================  ===========================================================================

A kit whose printed list differs from the first row differs from the release build's. The views
name no layer above M7 and V6, so the cluster level reads them with its full technology LEF.
