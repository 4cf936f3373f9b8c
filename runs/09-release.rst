Release 1.0
===========

This record covers the last changes that the closure run's sign-off report (runs/07) called for,
the release build made from an empty build folder, and its sign-off runs. Figures are at SS in the
``func`` mode unless a table says otherwise.

Context gate enables
--------------------

In the closure run's sign-off the enables of the candidate generator's context gates were among
the worst endpoints at SS::

    Startpoint: u_pattern_unit.chain_row[1][1]$_DFFE_PP_
    Endpoint: u_candidate_gen.g_context[3].u_gate.icg_clone2
              (rising clock gating-check end-point clocked by clk)
                                            -0.0345   slack (VIOLATED)

The enable of a chain slot's gate carried the chain start decision, which comes from the pattern
banks' read word through the continuation test and the choice of a free slot, into a gate whose
setup time is 53 ps and whose clock arrives about 30 ps ahead of its registers'. The ECO stage's
setup repair stopped on these endpoints on the closure database, at -36.8 to -42.5 ps on its
estimate.

A chain starts only from a looked-up word, and a slot whose gate opens without loading keeps its
contents (its map takes ``context_map_updated``, which equals the map when neither an access write
nor a staged word hits the slot). Since ``a3972d8`` the slots' gates open on ``lookup_word_valid``,
which is a function of registers, in place of the load decision; the lookup context's gate is
unchanged. No register takes another value in any cycle, so no case, model or document changed.
The first form of the change (``df6886c``) named the genvar in a conditional expression of a port
connection, which Icarus does not accept, and the four-state reset simulation could not compile it;
``a3972d8`` names the enable in each generate branch.

On that RTL: bench 16 of 16 items, coverage 3 of 3, mutants 29 of 30 (96.7%) and 19 of 20 in
control logic (95%), as before, and the four-state reset simulation passes with the same three
notes of a context gate with an unknown enable at cycle 2145 as on the RTL before the change.

ECO stage
---------

The ECO stage of ``4d403ed`` repaired setup at the worst endpoint only, with no margin, and hold
without regard to setup. The changes below were judged in two trials on copies of the closure
run's routed database (``route.odb`` of runs/07), each on six threads:

=====================================================  ==========  ==========  ==============
ECO stage on the closure run's routed database          setup WNS   setup TNS   hold SS / FF
=====================================================  ==========  ==========  ==============
before, extracted                                       -76.9 ps    -1,202 ps   3.9 / -2.1 ps
stage of ``4d403ed`` (runs/07)                          -60.9 ps    -737 ps     17.5 / 5.2 ps
hold buffers off failing paths, every endpoint, 20 ps   -40.4 ps    -489 ps     21.8 / 5.2 ps
the same, hold repair keeping the setup margin          -46.3 ps    -459 ps     21.8 / 5.4 ps
=====================================================  ==========  ==========  ==============

The worst paths of the closure run carried the buffers of the flow's own hold repair::

     1   11.7892    0.1328    0.0669    1.1824 ^ _56084_/Y (AO221x1_ASAP7_75t_SL)
     2    1.9539    0.0246    0.0707    1.2531 ^ hold27695/Y (BUFx2_ASAP7_75t_R)
     1    1.4118    0.0166    0.0330    1.2861 ^ hold27833/Y (BUFx2_ASAP7_75t_R)
     3    2.3901    0.0221    0.0275    1.3136 ^ _56085_/Y (OR2x2_ASAP7_75t_L)

The hold repairs before routing had put them on nets that feed both the prefetched bitmap macros'
write inputs, which need about 50 ps of hold, and the lookup's prefetched bitmap and the mark
registers, so the registers' setup paths paid for the macros' hold. On the closure database 129 hold
buffers lay on the worst paths of endpoints within 20 ps of failing.

- **Hold buffers off failing paths.** The stage removes every hold buffer on the worst path of an
  endpoint within the setup margin. Removing a buffer inside an incremental global route stops the
  tool (``GRT-0703``: it merges the two nets' routes and finds no segment at the buffer's pin), so the
  buffers go first and the whole block is routed globally again; detailed routing still touches only
  the nets that lose their wires.
- **Every endpoint, with a margin.** Setup repair works on every failing endpoint
  (``ECO_SETUP_REPAIR_TNS_PERCENT = 100``) with a margin of 20 ps (``ECO_SETUP_MARGIN_PS``), since the
  closure run's extracted slack after the patch lay 18 ps below the repair's last estimate.
- **Hold repair keeps the margin.** Without it, hold repair put three new buffers (100 ps) on the
  shared part of the same nets, and ``lookup_prefetch_map[46]`` missed by 25.9 ps once extracted.
  With it, no prefetched bitmap path fails; the worst are the context gate enables, which the RTL
  above takes off the critical paths, and the next the candidate generator's fourth staged entry.
- **Slow clock gates.** A gate copy whose registers see more than 75 ps of clock slew at SS
  (``ECO_CLOCK_GATE_SLEW_PS``; 60 ps at TT, the sign-off limit, is about 86 ps at SS by the closure
  run's ratio of 125.3 to 87.9 ps) takes the next drive strength. On the closure database that took
  three ``ICGx2`` copies of mark entry gates (104 to 126 ps, 30 to 88 um of wire to three registers)
  and one ``ICGx4`` (79 ps). The cause is in the tree stage, which sizes a copy by its register
  count alone; it is not changed in this release.
- **Slew and load margin.** The second trial left one gate enable at 320.06 ps against the 320 ps
  limit once extracted, so ``repair_design`` keeps 10% of each limit (``ECO_DRV_MARGIN_PERCENT``).
  This and the clock delay below were not run on the closure database.

Release build
-------------

The release build was made on eight threads from a clean clone with an empty build folder:
``make route`` at ``a3972d8``, then ``make signoff`` at ``bebe6ba`` (build A), then, after the clock
delay below, ``make signoff`` at ``2a4164b`` (build B), which redid the ECO stage and the stages after
it. Each stage is redone when the content of its inputs changes, and no input of a stage before the
ECO stage changed between these commits, so those stages ran once. A single ``make signoff`` from an
empty folder at the release commit was not run, for want of the three hours that it takes.

==========================  ======================  ========================================
stage                       SS setup WNS / TNS      notes
==========================  ======================  ========================================
placement                   +13.1 ps / 0            404.9 mm legalized, SLVT 6.5%, 13,665 um2
clock tree, before repair   -80.6 / -40,555 ps      hold -47.2 ps SS, -71.2 ps FF
clock tree                  -41.8 / -3,549 ps       hold 14.5 / 9.9 ps; 4,101 hold buffers
global route, before        -70.9 / -25,016 ps
global route                -60.1 / -2,131 ps       0 overflow, 656.3 mm; 258 hold buffers
detailed route              -60.0 / -2,125 ps       0 markers after 8 passes, 33 minutes
ECO, extracted before       -31.8 / -1,017 ps       hold 10.8 / 4.9 ps
ECO of build A              -31.0 / -443 ps         hold 10.8 / 6.3 ps; 9 removed, 39 added
ECO of build B              -14.6 / -65 ps          hold 11.1 / 0.2 ps; 11 delay, 82 hold added
==========================  ======================  ========================================

The placement of this RTL met timing with ideal clocks by 13.1 ps (the closure run's by 2.8 ps),
and the tree stage ended 18 ps better than the closure run's. Before repair at global routing, and
from then on, every failing endpoint was a register of the candidate generator's fourth staged
entry, which the pattern unit's chain registers launch into::

    Startpoint: u_pattern_unit.chain_row[2][0]$_DFFE_PP_
    Endpoint: u_candidate_gen.g_staged[3].target_held[7]$_DFF_P_
                     297.349  297.349   clock network delay (propagated)
                     231.017 1342.016   clock network delay (propagated)

(closure database, the same in the release build): the entry's gate copies clock it 60 to 70 ps
ahead of its launching registers, and the path holds about 30 cells.

Clock delay for register groups
-------------------------------

On the release build's routed database the failing endpoints of the fourth staged entry sat in
four register groups, each below one copy of its clock gate. Two of them had 142 and 171 ps of
slack on every path out; the other two launch the staged masks' feedback and the event bits, with
-2.1 and 2.8 ps (routed database before the ECO stage):

===================================  ==============  ===============  ==========
gate copy of ``g_staged[3]``          worst capture   worst path out   registers
===================================  ==============  ===============  ==========
``icg_clone11``                       -31.8 ps        +170.6 ps        12
``icg_clone10``                       -27.8 ps        +142.1 ps        11
``icg_clone9``                        -25.0 ps        -2.1 ps          12
``icg_clone8``                        -25.0 ps        +2.8 ps          6
===================================  ==============  ===============  ==========

Since ``dd4fdec`` the ECO stage puts delay buffers (``BUFx4``, 14 ps each at SS) ahead of the clock
input of the gate copy or leaf buffer of each group that misses setup, one for each 14 ps of its
miss and 5 ps, as long as the group's worst path out keeps the 20 ps margin. Hold repair then
covers the paths into the delayed registers. In build B, where the step runs after the hold buffer
removal, it delayed ``icg_clone11``, ``icg_clone10``, ``icg_clone7`` (3 buffers each, for misses of
31.8, 27.8 and 24.1 ps) and the leaf buffer ``clkbuf_leaf_92_clk_regs`` (2, for 11.9 ps), and hold
repair added 82 buffers. A second round, which would have taken the groups whose paths out end in a
delayed group, found none on a copy of the database (the worst path out of ``icg_clone8`` ends at
an event register, not in the entry) and was not kept. A trial of the step on a copy of the
database stopped after routing, before writing its database, because its script was edited while
it ran; build B is the first complete run of it.

Sign-off
--------

Build A's sign-off run (``bebe6ba``) passed 26 checks with setup at -31.0 ps (32 endpoints,
443 ps in all) and clock slew clean at 47.0 ps, so the pending row for clocks had nothing under it
and failed, as did the record check (below); the row was removed (``2a4164b``). Build B's run (``2a4164b``) ended::

    OPEN  slack        35 of 36 items passed
      fail setup/func/SS: -0.014604 ns (at least 0), u_pattern_unit.u_pattern_bank1.macro/rd_out[8]
           to u_candidate_gen.g_staged[3].target_held[0]$_DFF_P_/D; 7 of 18277 endpoints miss,
           by 0.06508 ns in all
    FAIL  record       15 of 17 items passed
      fail setup_slack_ns: -0.014604, recorded as -0.060884 (within 0.0222)
      fail wire_length_um: 5.2675e+05, recorded as 5.5366e+05 (within 1.11e+04)
    SIGNOFF FAIL l2pf (not signed off): 27 passed; failed: record; open: slack

The record check compares the run with ``runs/signoff.csv``, which still held the closure run's
figures. The pending row was brought to build B's figure (``3052160``). Sign-off writes the record
only in a run without ``--release`` (a release run with ``--record`` stops with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your own``), so two more runs
followed on the same build. ``signoff run --record`` at ``3052160`` wrote ``runs/signoff.csv``
(committed as ``0fd44b0``)::

    SIGNOFF OPEN l2pf (not signed off): 27 passed; open: slack; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

and ``signoff run --release`` at ``0fd44b0``, the release commit, ended::

    FAIL  slack        35 of 36 items passed
    SIGNOFF FAIL l2pf (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
    rebuilt, levels, faults

Hold at FF passes by 0.2 ps, at ``u_event_counters.events_held[59]``, behind the leaf buffer whose
group the ECO stage delayed; the ECO stage's own extraction gave the same figure, so its 5 ps hold
margin was not kept on that path. ``make signoff`` on build B also ran the own checks (all seven
pass: four-state reset, SLVT share 16.0%, layers, utilization 56.97%, clock tree, abstract, views),
the scan shift simulation of the routed netlist (8 chains, no mismatch), the grid share (M6 15.7%,
M7 20.3%) and the flow's own IR estimate (2.11% on VDD and 1.96% on VSS at the tag macros, against
sign-off's 1.17% and 1.08%).

=========================  =======================  =======================  ==========================
check or figure            closure run (07)         build A                  build B, release
=========================  =======================  =======================  ==========================
setup WNS, SS / TT / FF    -60.9 / +128.4 / +173.7  -31.0 / +113.3 / +162.0  -14.6 / +113.5 / +161.8 ps
failing setup endpoints    51 (0.737 ns)            32 (0.443 ns)            7 (0.065 ns)
hold WNS, SS / TT / FF     +17.5 / +12.9 / +5.2     +11.2 / +11.7 / +6.3     +11.1 / +8.7 / +0.2 ps
clock slew at TT           87.9 ps, 9 pins over     47.0 ps                  47.0 ps
pin slew, worst at SS      261.3 ps                 280.3 ps                 280.4 ps
register clock pins, SS    75.7 ps of skew          62.1 ps of skew          102.6 ps, groups delayed
port register skew         26.5 ps                  15.6 ps                  15.8 ps
SLVT share                 13.3%                    16.0%                    16.0%
utilization                57.10%                   56.94%                   56.97%
power, sustained workload  85.5 mW                  85.0 mW                  85.0 mW
static IR drop, VDD        1.17%                    1.17%                    1.17%
DRC / router markers       0 / 0                    0 / 0                    0 / 0
=========================  =======================  =======================  ==========================

Open
----

- Setup at SS, -14.6 ps at 7 endpoints, stays in ``signoff/pending``. The limit is the candidate
  generator's staged target logic, whose registers are both late-captured and late-launching.
- Hold at FF passes by 0.2 ps only.
- The register clock pins of ``clk`` spread 62.1 ps before the clock delay (102.6 ps after it),
  against the specification's 45 ps.
- The tree stage sizes a gate copy by its register count alone; the ECO stage's upsizing covers it.
- The scan chains still start where the stitching's order puts them, not next to their ports.
- A single ``make signoff`` from an empty folder at the release commit has not been run.

After the release, ``6135281`` made the clock delay step take the worst path out of a group over
every path group (it kept the last one returned) and added the delay settings to the ECO stage's
stamp. Run on a copy of the release build's routed database, eight threads, the stage delayed the
same four groups by the same steps as build B and gave the same summary and slack (-14.6 ps,
hold +0.2 ps at FF). A build at a later commit redoes the ECO stage.
