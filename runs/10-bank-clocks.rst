Pattern bank clocks
===================

This record covers the last change to the ECO stage that the release build's sign-off report
(runs/09) called for, and the clean build that followed it. Figures are at SS in the ``func``
mode unless a table says otherwise.

Cause
-----

In the release build's sign-off, five of the seven failing endpoints were launched by pattern
bank 1, and every one was a register of the candidate generator's staged entries::

    Startpoint: u_pattern_unit.u_pattern_bank1.macro
    Endpoint: u_candidate_gen.g_staged[3].target_held[0]$_DFF_P_
         1   25.2293    0.0364    0.0850    0.3091 ^ clkbuf_macro_1/Y (BUFx12f_ASAP7_75t_L)
                        0.0278    0.0028    0.3119 ^ u_pattern_unit.u_pattern_bank1.macro/clk (fakeram_256x64)
        12   10.3984    0.0383    0.0316    1.3291 ^ u_candidate_gen.g_staged[3].u_gate.icg_clone9/GCLK (ICGx4_ASAP7_75t_L)
                        0.0384    0.0013    1.3304 ^ u_candidate_gen.g_staged[3].target_held[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                             -0.0146   slack (VIOLATED)

The bank saw the clock at 312 ps and the staged registers at 219 ps, so the path lost 93 ps to
skew. The tree stage hangs each macro on a leaf buffer of its own, fed like the nearest register
leaf, and the staged registers sit behind a gate copy with no tree below it. The same registers
launch the staged masks' feedback, so the ECO stage could not delay their clock. The banks'
address and write paths had slack to spare, measured by the flow on the release database:

=========  =========  ================  ==================
bank       clock      read paths        address and write
=========  =========  ================  ==================
0          304.8 ps   -6.0 ps           +65.7 ps
1          311.9 ps   -14.6 ps          +28.0 ps
2          303.0 ps   +7.2 ps           +53.8 ps
3          272.0 ps   +23.8 ps          +41.1 ps
=========  =========  ================  ==================

Fix
---

Since ``03c86d3`` the ECO stage advances the clock of every macro whose read paths miss setup,
ahead of its other steps. Among the nets of the ungated trees with a load within 30 um of the
macro's leaf buffer (``ECO_MACRO_TAP_RADIUS_UM``), it takes the one whose arrival at that load best
balances the macro's worst read path against its worst address and write path. The macro's clock
pins move to that net behind a new buffer of the same cell, which the repair's estimate then times.
The stage's hold buffer removal runs after it, so hold buffers on the banks' address paths go where
setup needs the time, and hold repair puts delay back only where setup allows it.

The stage was first run on a copy of the release build's routed database, on eight threads, with
the stage of ``03c86d3``. All four banks moved. The advance that the stage reports is the one on
its estimate, and the extracted one was smaller (bank 1: 34.1 ps estimated, 18.7 ps extracted):

==============================  =========  =========  =============  ===============
ECO stage on the release build  setup WNS  setup TNS  hold SS / FF   added / removed
==============================  =========  =========  =============  ===============
before, extracted               -31.8 ps   -1,017 ps  10.8 / 4.9 ps
stage of ``2a4164b`` (build B)  -14.6 ps   -65 ps     11.1 / 0.2 ps  131 / 9
stage of ``03c86d3``            +0.8 ps    0          6.4 / 0.3 ps   138 / 19
==============================  =========  =========  =============  ===============

After the trial the banks' clocks arrived at 262.7, 293.2, 260.7 and 248.0 ps, their read paths
had +34.2, +3.1, +45.0 and +49.3 ps and their address and write paths +28.3, +40.0, +27.5 and
+22.3 ps. The worst path was then launched by a chain register of the pattern unit::

    Startpoint: u_pattern_unit.chain_row[0][0]$_DFFE_PP_
    Endpoint: u_candidate_gen.g_staged[3].target_held[0]$_DFF_P_
                            0.8   slack (MET)

Clean build
-----------

A clean clone of ``7680565`` (the stage of ``03c86d3``) was built with ``make signoff`` on eight
threads from an empty build folder. Synthesis, placement, the tree and global routing gave the
release build's figures and reports exactly (the placed database is byte for byte the same). Its
detailed routing did not: the extracted slack before the ECO stage was -32.7 ps against -31.8 ps,
and the ECO stage ended short of the trial on the release database:

===============================  =========  =========  =============  ===============
ECO stage of ``03c86d3``         setup WNS  setup TNS  hold SS / FF   added / removed
===============================  =========  =========  =============  ===============
release build's routed database  +0.8 ps    0          6.4 / 0.3 ps   138 / 19
clean build's routed database    -4.3 ps    -6.9 ps    6.0 / -2.0 ps  142 / 19
===============================  =========  =========  =============  ===============

The repair's last estimate had been +10.6 ps setup and +5.3 ps hold at FF. Setup failed at two
endpoints of the fourth staged entry, from a chain register of the pattern unit, whose gate copy
the stage could not delay (its registers launch paths with less slack than the margin)::

    Startpoint: u_pattern_unit.chain_row[1][1]$_DFFE_PP_
    Endpoint: u_candidate_gen.g_staged[3].target_held[3]$_DFF_P_
                              -4.3   slack (VIOLATED)

Hold failed at FF on one scan input, behind the leaf that the stage had delayed by two steps::

    Startpoint: cfg_la_threshold[0]$_SDFF_PN0_
    Endpoint: u_event_counters.events_held[59]$_SDFF_PN0_
    Corner: fast
                              -2.0   slack (VIOLATED)

The build was stopped before the sign-off run, since the flow's extracted figures had matched
sign-off's to 0.1 ps on the release build.

Second round, not kept
----------------------

A second round of the same stage, run on the first round's database and extraction, was tried
twice on a copy of the clean build's patched database. Both stopped in setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_candidate_gen.g_staged\[3\].base_held\[1\]$_DFF_P_/QN' and net '_00223_' at grid (115425, 44745):
    found route to 1 pins, expected 3

The first trial skipped the global route ahead of the repair, as the stage does when nothing
above it changes; the second routed the whole block first and repaired without rebuffering
(``-skip_buffering``), and stopped in the same way on another net (``place14774/Y``). Its first
iterations read +11.3 ps where the round's extraction gave -4.3 ps, so after a global route the
repair times the block on estimates and not on the extracted parasitics that the stage reads.
The two-round stage (``a15f38a``, ``c9970de``) was reverted.

Hold margin
-----------

The hold miss lay 7.3 ps below the repair's estimate, so ``ECO_HOLD_MARGIN_PS`` went from 5 to
10 ps at ``7903a66``, which also covers the 1.8 ps by which the flow's hold lay above sign-off's
at SS. ``make signoff`` was then run again in the same build folder at ``7903a66``, which redid the
ECO stage and the stages after it, from the same routed database:

===================  =========  =========  =============  ===============  ===========
ECO hold margin      setup WNS  setup TNS  hold SS / FF   added / removed  cell area
===================  =========  =========  =============  ===============  ===========
5 ps (``7680565``)   -4.3 ps    -6.9 ps    6.0 / -2.0 ps  142 / 19         9,005.0 um2
10 ps (``7903a66``)  -5.5 ps    -9.4 ps    6.0 / 3.8 ps   317 / 19         9,017.7 um2
===================  =========  =========  =============  ===============  ===========

Hold now passes at both corners, at the price of 253 hold buffers in the patch against 78. Setup
still fails at the same two endpoints, ``target_held[3]`` by 5.5 ps and ``allocate_held`` by
3.9 ps, both from ``u_pattern_unit.chain_row[1][1]``. Every path from the banks meets setup.

Sign-off
--------

The sign-off run of ``make signoff`` at ``7903a66`` ends::

    OPEN  slack        35 of 36 items passed, 294 s
            fail setup/func/SS: -0.0055 ns (at least 0), u_pattern_unit.chain_row[1][1]$_DFFE_PP_/QN to
            u_candidate_gen.g_staged[3].target_held[0]$_DFF_P_/D; 2 of 18277 endpoints miss, by 0.009439 ns in all
    SIGNOFF OPEN l2pf (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The flow's extracted figures after the ECO stage equal sign-off's at both corners. Against release
1.0, on the same placement, tree and global routing:

=====================  =======================  ======================
sign-off figure        release 1.0              release 1.1
=====================  =======================  ======================
setup SS, func         -14.6 ps at 7 endpoints  -5.5 ps at 2 endpoints
setup TNS SS           -65.1 ps                 -9.4 ps
setup TT / FF          +113.5 / +161.8 ps       +113.6 / +162.2 ps
hold SS / TT / FF      +11.1 / +8.7 / +0.2 ps   +6.0 / +6.1 / +3.8 ps
clock slew TT          47.0 ps                  47.4 ps
pin slew SS            280.4 ps                 277.6 ps
port register skew SS  15.8 ps                  16.0 ps
IR drop VDD / VSS      1.17 / 1.08%             1.17 / 1.08%
power, workload at SS  85.0 mW                  85.0 mW
cell area              9,003.6 um2              9,017.7 um2
hold buffers           4,432                    4,597
=====================  =======================  ======================

The project's own checks in the same ``make signoff`` pass: seven of seven (four-state reset, SLVT
share 16.0% of cells, layers, utilization 57.02%, clock tree, abstract, views), the scan shift
simulation through all eight chains on the routed netlist, the grid's track shares (M6 15.7%,
M7 20.3%) and the flow's own static drop estimate (VDD 2.11%, VSS 1.96%). ``make signoff`` ended with
``make signoff: 0 failed steps``, since an open item does not fail the sign-off command. The clock tree check reads
102.3 ps of spread at the register clock pins of ``clk`` (227.7 to 330.1 ps), and the macros'
clock pins lie between 230.7 and 272.4 ps. ``signoff run --record`` on the same build wrote
``runs/signoff.csv`` and ended ``SIGNOFF OPEN l2pf (not signed off): 27 passed; open: slack``.

Not run: a single ``make signoff`` from an empty folder at the release commit (the build above
began at ``7680565`` and redid the ECO stage at ``7903a66``), and ``signoff run --release``, which
fails an open item.
