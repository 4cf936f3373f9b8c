Repair after routing
====================

The routed database of run B (RTL ``06019b9``, flow ``352463e``, runs/06) was repaired by the new
``eco`` stage of ``4d403ed``, finished, and timed again by sign-off. The stage ran on a copy of run
B's ``route.odb`` on four threads (``make final BUILD=build/flow THREADS=4`` with the route stage held
back by ``-o``). This record also covers the Liberty releases that the flow reads (``0c7e646``).

The stage
---------

The routed block is extracted with the kit's rules in a session of its own, because extraction
rewrites the wires that it reads and would spoil the database that the stage writes. The stage then
reads the routed database, the SPEF at both corners and the constraints, in that order, so that the
port budgets count from the mean clock arrival on the extracted wires as they do in sign-off. It runs
``repair_design``, setup repair and hold repair at both corners. A net that a repair changes is
estimated from its Steiner tree, and every other net keeps its extracted parasitics. Registers, clock
gates and clock buffers are excluded from the repair, so no clock net is routed again.

Cells that the repair left alone are locked around detailed placement, so only new and resized cells
move. Each net whose pins changed or moved loses its wire, and incremental global routing and the
detailed router route it again. Before the database is written, every unchanged cell is compared with
its place and orientation before the repair, and the stage stops with an error if any has moved. The
patched block is then extracted again for ``eco_slack.txt`` (before and after), ``eco_summary.txt``,
``eco_drv.txt`` and the router's ``eco_drc.rpt``. ``final`` reads ``eco.odb``.

Two tool faults shaped the stage. The routes that global routing rebuilds from the guides in
``route.odb`` miss some pins (EST-0026, past its limit of 1,000 messages), and ``repair_design``
stopped on such a net when the changed nets were estimated from global routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_79622_/Y' and net '_38250_'
    at grid (157605, 41895): found route to 1 pins, expected 4

The changed nets are therefore estimated from Steiner trees. The detailed router then stopped eight
minutes in on a net that the patch had not touched::

    [ERROR DRT-1231] Pin global_usefulness\[0\]$_SDFFE_PN0P_/SE does not have access point

The pin is on ``net3101``, a 29-pin branch of the scan enable. The stage takes the wire off a net named
in such an error and starts the router again, five times at most. With ``net3101`` rerouted, the router
finished with no marker after four passes (2,421, 197, 116 and 0 markers).

The move check was seen to fail. Its code, taken from ``eco.tcl``, was run on run B's routed database
with no change (pass), with one unchanged register moved by 54 database units (fail, naming the
register) and with the same register flipped in place (fail).

The hold miss at the scan input
-------------------------------

Sign-off's remaining hold miss was ``scan_in[0]`` to the scan input of
``u_region_table.g_valid[5].group_bits[31]``, through the port buffer alone. Both modes' constraints
give ``scan_in[0]`` the same hold budget (0 ps from the mean arrival of ``clk``), and the flow's
``flow_scan_free`` only frees ``scan_en``, so the flow timed the same check as sign-off. The repair
after global routing did not see the miss because it worked on the global routing estimate, which put
twice the extracted load on the port buffer's net. On run B's routed database, with the constraints
read as the route stage reads them:

==========================  ================  ================
slow corner                 estimate          extracted
==========================  ================  ================
port buffer load            30.4 fF           14.0 fF
wire delay to the SI pin    44.2 ps           22.1 ps
data arrival                371.8 ps          283.8 ps
hold slack, slow / fast     +26.2 / +21.6 ps  -16.2 / -10.4 ps
==========================  ================  ================

The estimate overstated this slack by 42.4 ps at the slow corner and 32.0 ps at the fast one, against
a hold margin of 10 ps. Over the block, the route stage reported +15.0 and +8.1 ps of worst hold slack
where sign-off found -10.3 and -5.5 ps.

Hold margin
-----------

Read the way sign-off reads them (SPEF first, then the constraints), the flow's slack of run B's final
database was compared with sign-off's at each of the 18,209 hold endpoints of both modes. A positive
difference means the flow was the more optimistic.

======  ==============================================  ===========================
corner  flow minus sign-off, per endpoint               worst hold, flow / sign-off
======  ==============================================  ===========================
SS      -1.8 to +1.8 ps (slow corner)                   -12.2 / -10.3 ps
FF      -0.1 to +0.1 ps (fast corner)                   -5.4 / -5.5 ps
TT      at most -0.5 ps (the lower of the two corners)  no flow corner / -6.4 ps
======  ==============================================  ===========================

``ECO_HOLD_MARGIN_PS`` is 5 ps, which covers the 1.8 ps and leaves 3 ps for the nets that the patch
routes again. The repair ended at +12.2 and +5.2 ps in its own view, and the patched block extracted
at +11.6 and +2.5 ps. The endpoint at +2.5 ps, ``u_region_table.compare_tag[28]``, has a path that the
patch did not change (+2.7 ps before it). During the hold repair the extracted parasitics of the
launch register's output net were replaced by a Steiner estimate (10.1 fF against 8.0 fF extracted),
which put the endpoint at +9.6 ps, so no buffer went in there.

Results
-------

The stage's own lines::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [INFO RSZ-0094] Found 125 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 5 buffers.
    [INFO RSZ-0051] Resized 173 instances: 9 up, 0 up match, 0 down, 164 VT
    [INFO RSZ-0043] Swapped pins on 10 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.

``eco_summary.txt`` counts 173 resized and 14 added cells (3 slew buffers, 5 setup buffers and 6 hold
buffers, one of them after ``scan_in[0]``), none removed, none of the 66,655 other instances moved,
598 nets rerouted and 0 router markers. ``check_antennas`` found no violation. The flow's own slack
(``eco_slack.txt``)::

    before, on the extracted routed block
    corner   setup_ws  setup_tns    hold_ws   hold_tns
    slow        -83.6    -1268.5      -12.2      -12.2
    fast        140.2        0.0       -5.4       -5.4

    after, on the extracted patched block
    corner   setup_ws  setup_tns    hold_ws   hold_tns
    slow        -74.5     -763.0       11.6        0.0
    fast        139.9        0.0        2.5        0.0

Sign-off was then run on the finished block for the three timing checks that were open
(``signoff run signoff/l2pf.toml -D flow=build/flow --only slack,clocks,electrical``). The table gives
the func mode, and the shift mode has the same hold, slew and skew figures.

=====================================  ================================  ===============================
figure                                 run B                             after the ECO
=====================================  ================================  ===============================
setup WNS / TNS, SS                    -83.6 / -1,225.0 ps (116 ends)    -74.5 / -747.2 ps (56 ends)
setup WNS, TT / FF                     +89.4 / +140.5 ps                 +88.9 / +141.1 ps
hold WNS, SS / TT / FF                 -10.3 / -6.4 / -5.5 ps            +11.6 / +9.3 / +2.5 ps
pins over 320 ps slew, SS / TT / FF    29 / 26 / 26                      0 / 0 / 0 (worst 314.5 ps)
clock pin slew at TT                   79.3 ps, 186 pins over 60 ps      79.2 ps, 189 pins over 60 ps
port register skew, ``clk``, SS        36.1 ps                           36.3 ps
cells / cell area                      63,213 / 8,966.0 um2              63,227 / 8,967.8 um2
router markers                         0                                 0
=====================================  ================================  ===============================

The slew misses were on one scan enable net (``net3197``, 120 loads on a ``BUFx16f``), which a new
``BUFx16f`` split. The second net that ``repair_design`` buffered is the write data bit 0 of the
region table's access maps. The remaining setup
misses run from the candidate generator's staged base to the mask-drop counter's increment (-74.5 ps),
from pattern bank 3's read data to the staged entries (-37.5 ps) and from ``pf_ready`` to the prefetch
address and request index.

The clock pin slew is outside what the stage can repair. ``repair_design`` mends Liberty's 320 ps
limit on signal nets and leaves clock nets alone, the 60 ps at TT is sign-off's own rule and is in
neither the Liberty nor the constraints, and the flow has no TT corner. The slew comes from an
``ICGx4`` clone driving up to 16 registers, and a larger gate or a buffer below it changes the tree,
which belongs to the clock tree stage. Three more pins went over 60 ps. The clock nets kept their
wires, so the change comes from the nets rerouted beside them.

With the sign-off pending list brought up to date (the electrical row removed, the slack and clocks
rows given the new figures), the same run ended::

    SIGNOFF PARTIAL l2pf (not signed off): 1 passed; open: slack, clocks; ...

Liberty releases
----------------

The flow took the first file that ``ls`` listed for each group. It now names a release for each group,
which picks the same 30 slow and fast files that sign-off reads. Sign-off also reads the TT files of
the same releases.

======  =======
group   release
======  =======
AO      211120
INVBUF  220122
OA      211120
SIMPLE  211120
SEQ     220123
======  =======

The kit's SIMPLE RVT FF file of release 211120 is a link to its 250407 characterisation (library
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, Liberate 23.2, April 2025), which both the flow and
sign-off read.

Sign-off reads its own copy of the SEQ files. In each of the ten ``ICG`` cells of every file, the copy
drops the condition ``(ENA) + (!ENA * SE)`` from the falling CLK to GCLK arc, and nothing else
differs. In OpenSTA, once ENA or SE is held at 1 that condition is true and the arc without a
condition, which carries the rising edge, is dropped, so a gate held open passes no rising edge.
Sign-off holds ``scan_en`` at 1 in the shift mode. The flow leaves ``scan_en`` free and no clock gate
enable is constant, and on run B's routed block its timing was the same with either file at all
107,690 endpoint checks (both corners, setup and hold). The flow therefore does not need the copy. It
would need it if it held ``scan_en`` by case analysis, as the shift mode of ``check-constraints``
does, which leaves the gated registers to sign-off for this reason.

The flow's last slack against sign-off's, per corner (``final_slack.txt``):

======================  =======================  ============================
figure                  run B, flow / sign-off   after the ECO, flow / sign-off
======================  =======================  ============================
setup WNS, slow / SS    -83.6 / -83.6 ps         -74.5 / -74.5 ps
setup TNS, slow / SS    -1,268.5 / -1,225.0 ps   -763.0 / -747.2 ps
setup WNS, fast / FF    +140.2 / +140.5 ps       +139.9 / +141.1 ps
hold WNS, slow / SS     -12.2 / -10.3 ps         +11.6 / +11.6 ps
hold WNS, fast / FF     -5.4 / -5.5 ps           +2.5 / +2.5 ps
======================  =======================  ============================

Runtime
-------

On four threads, ``make final`` took 47.7 minutes: 1 for the extraction, 41 for the stage and 6 for
finishing and the GDS. Of the stage, the repairs took about 4 minutes and the router about 32, of which
8 went to the pass that stopped on DRT-1231 (pin access alone takes 6 to 7 minutes a pass). The
router peaked at 12.4 GB. The sign-off run of the three checks took 9.3 minutes.

What was not checked
--------------------

Only the slack, clocks and electrical checks of sign-off ran on the patched block. Routing, DRC, LVS,
antenna, equivalence, the gate-level bench, power, IR drop and the record check were not run, nor
``make views``, the project's own checks or the scan shift simulation. The router's markers and
``check_antennas`` are the flow's own checks. The buffers and resizings keep the logic by construction,
which no equivalence run has confirmed. The flow still times no TT corner. The setup misses and the
clock pin slew remain open.
