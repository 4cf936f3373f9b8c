# volcano-l2pf

volcano-l2pf is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses of the L2 tag pipeline, learns which lines of a 4 KB region follow an 8-line access
pattern, and asks the L2 for those lines ahead of demand, with lookahead to a depth of four. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher"
(Merrell, Wang, Kalafatis and Gratz, Texas A&M University). The block is one flat level, `l2pf`,
built in ASAP7 with the metal stack cut to M7, at 900 MHz, with about 50,000 cells and 13 SRAM
macros.

![routed layout, registers coloured by unit, macros outlined, M7 straps grey](runs/images/release.png)

Routed layout of release 1.3: the tag macros (two facing stacks of two) and the bitmap macros (two
facing stacks of two) at the west, the four pattern banks and the sampler at the east, and the
M7 straps of the power grid (grey). Registers are coloured by unit: region table blue, pattern unit
red, candidate generator green, issue queue orange, trainer purple, training and feedback inputs
cyan, counters pink, APB yellow; other cells are light grey.

**Release 1.3 is the build of commit `020317d`, made by one `make signoff` from a clean clone with
an empty build folder. Status: signed off.** The sign-off run of that `make signoff` ends `SIGNOFF
PASS l2pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and every one of
the project's own checks in it passes; the `--record` run on the same build ends `SIGNOFF PASS
l2pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. Setup at SS in
the `func` mode is met by 2.1 ps and hold at FF by 5.9 ps (runs/12). Release 1.2 (`80c5b1c`,
runs/11) was signed off on a build that had been resumed twice in its folder; release 1.1
(`64e4697`, runs/10) missed setup by 5.5 ps at 2 endpoints, release 1.0 (`0fd44b0`, runs/09) by
14.6 ps at 7.

RTL freeze was declared at `06019b9`. After freeze, the sign-off reports called for registered
event counts (`12c7af5`) and for context gates that open on every looked-up word (`a3972d8`), and
a directed check of the RTL found that a counter read meeting the start of a core reset returned
0 (`bdb29f1`: the counter holding register keeps its copy through a core reset, DR-23 in the
design review). That is the RTL of releases 1.2 and 1.3 (`70ba41a`). The ECO stage advances the
clock of a register group below a leaf buffer whose paths out miss setup (`bcecb34`), and a stage
of its own swaps cells to twins of another threshold voltage on the extracted patch, timed on the
extraction itself (`aeac13b`, `b091c95`). Since release 1.2 that stage also times the launching
register's clock path, which it had never reached, tries a clock cell in both directions, and
slows data cells of paths under its hold floor first (`020317d`, runs/12).

**The flow does not close on every run.** A third clean build at `020317d`, at six threads beside
the release build, repeated every figure through the routing estimate, but detailed routing gave
another database, and its ECO stage and swaps ended at -5.4 ps setup at SS (two endpoints of the
fourth staged entry, from the pattern unit's `chain_bank[5]`); its sign-off run failed on setup
alone. On the patches of the four clean builds made since release 1.1 (two of them run again on
copies), the swap stage of `020317d` closes three (-18.6, -25.6 and -42.7 ps before the swaps) and
not the fourth (-42.2 ps).

## Targets

Figures are from the release 1.3 build (runs/12; RTL `70ba41a`, one `make signoff` from an empty
folder at `020317d`): its `--record` sign-off run, whose figures equal those of the sign-off run
inside that `make signoff`, and the project's own checks of the same `make signoff`.

| target | limit | measured | where |
|---|---|---|---|
| bench against the reference model, 12 runs | all pass | 16 of 16 items on the RTL, 24 of 24 on the synthesised and routed netlists | `signoff` bench, gatesim |
| sustained training rate | at least 450 M/s | 450.05 M/s | bench `workload` |
| training input to first request | at most 11 cycles | 10 | bench `latency` |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20) | `signoff` mutants |
| line / branch coverage | 90% / 90% | 100% / 99.76% (1,249 of 1,249, 408 of 409) | `signoff` coverage |
| no control output unknown after reset (four-state, Icarus) | none | pass | `tests/checks/four_state_reset` |
| outline | 1.5:1, long edge north, 52% | 198.45 x 132.30 um die (26,254.9 um2), 52% at the floorplan, 57.06% routed | floorplan stage, `tests/checks/utilization.py`, `signoff` goals |
| cells and macros | about 50,000 cells, 13 macros | 52,709 cells synthesised; routed, 47,017 without buffers and ties and 63,920 standard cells in all; 13 macros | `signoff` size, `tests/checks/slvt_share.py` |
| setup, both modes, SS, TT and FF, routed | 0 ps | +2.1 ps at SS in func; +122.8 ps TT, +168.7 ps FF; shift +4.44 ns | `signoff` slack |
| hold, both modes, SS, TT and FF, routed | 0 ps | +15.3 / +8.9 / +5.9 ps | `signoff` slack |
| clock slew | at most 60 ps | 39.2 ps at TT | `signoff` clocks |
| register clock pin skew of `clk` | 45 ps (specification) | 108.7 ps at SS, extracted (201.3 to 310.0 ps), with groups moved for setup by the ECO stage; the macros' clock pins 233.7 to 278.7 ps, against a register mean of 245.9 ps | `tests/checks/clock_tree.tcl`, missed |
| pin slew | at most 320 ps | 287.7 ps at SS | `signoff` electrical |
| port register skew | within 55.6 ps | 41.5 ps | `signoff` clocks |
| SLVT share of cells | at most 35% | 13.8% | `tests/checks/slvt_share.py` |
| grid share of M6 / M7 tracks | at most 25% / 35% | 15.7% / 20.3% | `flow/grid_share.py` |
| static IR drop per rail | at most 3% | 1.17% (7.35 mV) VDD, 1.08% VSS, at the tag macros; an estimate, since the macros' power is Liberty plus the specification's figure | `signoff` ir |
| nothing on V7, M8 or above | none | pass | `tests/checks/layer_check.py` |
| DRC, LVS, antennas | kit deck, no class beyond a stock block's | 0 judged DRC markers on the 56 of 280 windows that the deck ran (28,884 in rules that stock blocks break); sign-off's routing check 0 shorts and 0 rule violations on the final database; LVS passes; the ECO stage's router report ends with 339 markers that do not match the final wires (open items) | `signoff` drc, lvs |
| equivalence, RTL to netlists | equal | pass | `signoff` equiv, rtl |
| scan: eight chains, none mixing clocks | 8 chains | 7 x 1,162 to 1,163 flops on `clk`, 102 on `apb_clk`; shift simulation on the routed netlist passes | `make check-scan`, `make scan-shift` |
| power, sustained workload | none set | 85.0 mW at SS; an estimate | `signoff` power |

## Open items

- **Repeatability.** Clean builds repeat every figure through the routing estimate, at eight and
  six threads alike, but detailed routing gives another database on every run, and the ECO stage's
  patch then reads between -18.6 and -42.7 ps once extracted. The swap stage closes that on three
  of the four clean builds' patches, and the third build of `020317d` ended at -5.4 ps at SS, on
  `chain_bank[5]` to `g_staged[3].target_held[4]` with every cell of the path SLVT, the launch clock
  path SLVT and the capture clock path RVT (runs/12). The levers left need new wires: a second
  routed patch judged on its own extraction, or more slack on the banks' path into the fourth staged
  entry before routing. Since the release record, the swap stage reaches three tree buffers up a
  clock path (`ECO_VT_TREE_LEVELS`), which took that patch to -2.6 ps and kept the other three
  builds' patches closed (+5.3, +2.0 and +2.2 ps), run on copies of the patches, not yet in a clean
  build (runs/12); the release build's stage reached one.
- **The ECO stage's router report after a retry.** In the release build, the ECO stage's detailed
  routing stopped once on DRT-1231 (a scan enable pin without an access point), and its second run
  reported 339 markers (60 shorts), the same number from its fourth iteration to its 64th.
  Sign-off's routing check finds 0 shorts and 0 rule violations on the final database and LVS
  passes, and of the 60 short markers at most 4 lie where both nets' wires are in the final DEF,
  so the report does not describe the final wires; why the router reported them was not traced,
  and the deck's DRC ran on 56 of the die's 280 windows.
- **Setup margin.** Setup at SS meets by 2.1 ps, from the fourth staged entry's `row_held[1]` to
  its `valid_held`. Six changes attacked the class at its cause since runs/06: registered event
  counts, early context gate enables, the ECO stage's hold buffer relocation and clock delay, the
  banks' earlier clocks, the register group advance with the swaps, and the launch side of the
  swaps: -83.6, -60.9, -14.6, -5.5, +3.0 and +2.1 ps on each release build.
- **Hold at FF** passes with 5.9 ps. The ECO stage keeps 10 ps of hold margin on its estimate, and
  the swaps keep the lower of 4 ps and the patch's worst hold on the extraction.
- **Clock skew.** The register clock pins of `clk` spread 108.7 ps at SS on extracted parasitics,
  with register groups and macros moved for setup by the ECO stage, against the specification's
  45 ps target (62.1 ps before any such move, release 1.0 build A). The stages added 4,344 hold
  buffers (3,600 at the tree, 482 at global routing and 262 in the ECO stage, which removed one).
- **Scan chain starts** are not moved toward their ports. The scan ports sit together at the east
  end of the south edge, after the APB ports, and the chains are slabs across the whole width, so a
  start near each port needs the pins spread under the slabs, a floorplan change that redoes every
  stage.
- **Mutant survivors.** `candidate_gen.sv:252` (mutant 22, the second chain word taking mark
  entry 7) changes the candidate generator's outputs in a directed unit-level trace, which a miter
  of the two copies replays (`tests/proofs/`), so it has no unit-level proof, and no top-level
  stimulus has been found. `region_trainer.sv:199` (mutant 109) is
  proved equivalent by the project's own k-induction (`tests/proofs/`), but sign-off's proof did
  not decide it, so it stays a listed survivor. Sign-off set `apb_regs.sv:358` (mutant 95) aside
  by its own rule and proved `train_in.sv:89` (mutant 93) equivalent.
- **Counter read across an APB reset alone** (DR-25). The request toggle is cleared by an APB
  reset while the core's answer is not, so such a read completes as late as its tenth access
  cycle, and in one case on the answer to the cleared request. The interface document states it.
  The RTL change (keep the toggle through an APB reset alone) is not made, and no bench case
  covers it.
- **The tree stage sizes a clock gate copy by its register count alone**, so a copy of few
  registers spread over 30 um got an `ICGx2`; the ECO stage upsizes such gates (one in the
  release builds, `u_candidate_gen.g_mark[5].u_gate.icg_clone1`).

`signoff/pending` lists each check that the release build's sign-off run left open, with its figure;
it is empty. The third build's setup miss has no row there, since a row under which nothing fails
fails the release build's sign-off.

## Use

The test command is `make ci`. It runs the model's self-test, the four-state reset simulation
and the counter read check at core reset entry, checks that the committed bench cases match the
model, runs `signoff` on the function checks (lock, design, bench, coverage, mutants), takes the
flow through placement (without its timing repair) and scan stitching with its constraint,
floorplan, scan chain and grid checks, and runs `signoff --early` on the placed database. It ends
with a line `N passed, N failed`. On a clean clone of `9f442b2` it gave `7 passed, 0 failed` in
7.7 minutes, with an empty HOME, on an otherwise idle machine (14.4 minutes at `bb9fd91` beside a
whole flow run).

`make` builds the flow stages (`synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`,
`route`, `eco`, `final`, `gds`), each saved as a database under `build/flow/` (or the folder that
`BUILD` names). The ECO stage writes its routed patch to `eco_patch.odb` and `eco.spef`, and its
threshold voltage swaps on that extraction to `eco.odb`, which `final` reads. A stage is redone
when the content of its inputs changes. `make views` writes the hand-off views (abstract, Liberty and SPEF
at SS and FF, netlist, SDC of both modes) under `build/flow/views/`, and `make check-abstract
check-views` reads them back as the integration notes describe. `make signoff` builds
everything, runs `signoff run signoff/l2pf.toml` and the project's own checks (`make
own-checks`, `make scan-shift`, `make check-grid`, `make ir-drop`), and ends with a count of the
failed steps.

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and simulation models of the three macros |
| `model/` | the Python reference model, its self-test and the case generator |
| `tests/cases/` | bench cases written by the case generator |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macro and pin placement, power grid, placement, scan stitching, clock tree, routing, GDS and view scripts |
| `tests/checks/` | the project's own checks: scan shift, four-state reset, counter read at core reset, SLVT share, layers, utilization, clock tree, abstract |
| `tests/proofs/` | the k-induction proof of the region trainer survivor, and the miter and directed trace of the candidate generator survivor |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run |
