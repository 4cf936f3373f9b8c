# volcano-l2pf

volcano-l2pf is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses of the L2 tag pipeline, learns which lines of a 4 KB region follow an 8-line access
pattern, and asks the L2 for those lines ahead of demand, with lookahead to a depth of four. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher"
(Merrell, Wang, Kalafatis and Gratz, Texas A&M University). The block is one flat level, `l2pf`,
built in ASAP7 with the metal stack cut to M7, at 900 MHz, with about 50,000 cells and 13 SRAM
macros.

![routed layout, registers coloured by unit, macros outlined, M7 straps grey](runs/images/release.png)

Routed layout of release 1.2: the tag macros (two facing stacks of two) and the bitmap macros (two
facing stacks of two) at the west, the four pattern banks and the sampler at the east, and the
M7 straps of the power grid (grey). Registers are coloured by unit: region table blue, pattern unit
red, candidate generator green, issue queue orange, trainer purple, training and feedback inputs
cyan, counters pink, APB yellow; other cells are light grey.

**Release 1.2 is the build of commit `80c5b1c`. Status: signed off.** Its `--record` sign-off run
ends `SIGNOFF PASS l2pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`, with setup at SS in the `func` mode met by 3.0 ps and hold at FF by 4.1 ps (runs/11).
Release 1.1 (`64e4697`, runs/10) missed setup by 5.5 ps at 2 endpoints, release 1.0 (`0fd44b0`,
runs/09) by 14.6 ps at 7.

RTL freeze was declared at `06019b9`. After freeze, the sign-off reports called for registered
event counts (`12c7af5`) and for context gates that open on every looked-up word (`a3972d8`), and
a directed check of the RTL found that a counter read meeting the start of a core reset returned
0 (`bdb29f1`: the counter holding register keeps its copy through a core reset, DR-23 in the
design review). That is the RTL of release 1.2. Since release 1.1 the ECO stage also advances the
clock of a register group below a leaf buffer whose paths out miss setup (`bcecb34`), and a new
stage swaps cells to twins of another threshold voltage on the extracted patch, data cells to SLVT
and the clock cells at the ends of the paths that still miss, timed on the extraction itself
(`aeac13b`, `b091c95`).

The release build was made from a clean clone with an empty build folder: `make signoff` at
`bcecb34` built every stage through detailed routing and was stopped when the ECO stage began;
`make signoff` at `aeac13b` redid the ECO stage, and at `b091c95` the swap stage and the stages
after it, in the same folder, since each stage is redone when the content of its inputs changes
and no earlier stage's inputs had changed. Its sign-off then failed only on the pending row of
setup, under which nothing failed any more; `80c5b1c` removed the row, and the `--record` run on
the same build passed.

**The result does not yet repeat from a clean build.** A second `make signoff` from an empty
folder at `80c5b1c` gave the same figures through global routing and the same estimate after
detailed routing, but a routed database that differs, and the ECO stage then took other
decisions: its patch read -42.7 ps setup at SS and +0.8 ps hold at FF once extracted, and the swap
stage ended at -11.4 ps setup (runs/11). That build was stopped before its sign-off run, which
would have failed setup. The release is the first build's database, as signed off; the flow as
committed is not yet known to sign off on every run.

## Targets

Figures are from the `--record` sign-off run of the release 1.2 build (runs/11; RTL `70ba41a`,
flow of `b091c95`, sign-off at `80c5b1c`) and the project's own checks on the same database, run
by `make signoff` at `b091c95`.

| target | limit | measured | where |
|---|---|---|---|
| bench against the reference model, 12 runs | all pass | 16 of 16 items on the RTL, 24 of 24 on the synthesised and routed netlists | `signoff` bench, gatesim |
| sustained training rate | at least 450 M/s | 450.05 M/s | bench `workload` |
| training input to first request | at most 11 cycles | 10 | bench `latency` |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20) | `signoff` mutants |
| line / branch coverage | 90% / 90% | 100% / 99.76% (1,249 of 1,249, 408 of 409) | `signoff` coverage |
| no control output unknown after reset (four-state, Icarus) | none | pass | `tests/checks/four_state_reset` |
| outline | 1.5:1, long edge north, 52% | 198.45 x 132.30 um die (26,254.9 um2), 52% at the floorplan, 57.06% routed | floorplan stage, `tests/checks/utilization.py`, `signoff` goals |
| cells and macros | about 50,000 cells, 13 macros | 52,709 cells synthesised; routed, 47,017 without buffers and ties and 63,909 standard cells in all; 13 macros | `signoff` size, `tests/checks/slvt_share.py` |
| setup, both modes, SS, TT and FF, routed | 0 ps | +3.0 ps at SS in func; +121.1 ps TT, +164.6 ps FF; shift +4.43 ns | `signoff` slack |
| hold, both modes, SS, TT and FF, routed | 0 ps | +14.3 / +7.9 / +4.1 ps | `signoff` slack |
| clock slew | at most 60 ps | 39.5 ps at TT | `signoff` clocks |
| register clock pin skew of `clk` | 45 ps (specification) | 108.5 ps at SS, extracted (201.0 to 309.5 ps), with groups moved for setup by the ECO stage; the macros' clock pins 245.9 to 278.6 ps, against a register mean of 246.0 ps | `tests/checks/clock_tree.tcl`, missed |
| pin slew | at most 320 ps | 285.3 ps at SS | `signoff` electrical |
| port register skew | within 55.6 ps | 42.2 ps | `signoff` clocks |
| SLVT share of cells | at most 35% | 13.9% | `tests/checks/slvt_share.py` |
| grid share of M6 / M7 tracks | at most 25% / 35% | 15.7% / 20.3% | `flow/grid_share.py` |
| static IR drop per rail | at most 3% | 1.17% (7.35 mV) VDD, 1.08% VSS, at the tag macros; an estimate, since the macros' power is Liberty plus the specification's figure | `signoff` ir |
| nothing on V7, M8 or above | none | pass | `tests/checks/layer_check.py` |
| DRC, LVS, antennas | kit deck, no class beyond a stock block's | 0 judged DRC markers (28,833 in rules that stock blocks break), 0 router markers, LVS passes | `signoff` drc, lvs |
| equivalence, RTL to netlists | equal | pass | `signoff` equiv, rtl |
| scan: eight chains, none mixing clocks | 8 chains | 7 x 1,162 to 1,163 flops on `clk`, 102 on `apb_clk`; shift simulation on the routed netlist passes | `make check-scan`, `make scan-shift` |
| power, sustained workload | none set | 85.0 mW at SS; an estimate | `signoff` power |

## Open items

- **Repeatability.** The release build resumed twice in its folder, at the ECO stage and at the
  swap stage (above). A second clean build at `80c5b1c` repeated every figure through global
  routing, but its detailed routing did not give the same database, and its ECO stage and swaps
  ended at -11.4 ps setup at SS (five endpoints of the fourth staged entry, from the pattern unit's
  `chain_bank[5]`) and +0.8 ps hold at FF, on the flow's extraction, which has matched sign-off's
  exactly. The ECO stage's repair reads up to 43 ps above the extraction on the worst paths, so its
  outcome swings with small routing differences; closing that gap, or a second swap round after a
  second patch, is the next step.
- **Setup margin.** Setup at SS meets by 3.0 ps, on paths from the candidate generator's fourth
  staged entry into the event counters and from the pattern banks into that entry. The ECO
  stage's repair is timed on Steiner estimates of the nets that it changes, which read up to
  43 ps above the extraction on this build's worst path, and the swap stage closes the rest on the
  extraction itself with threshold voltage twins of data and clock cells (runs/11). Five changes
  attacked the class at its cause since runs/06: registered event counts, early context gate
  enables, the ECO stage's hold buffer relocation and clock delay, the banks' earlier clocks, and
  the register group advance with the swaps: -83.6, -60.9, -14.6, -5.5 and now +3.0 ps.
- **Hold at FF** passes with 4.1 ps, the swap stage's floor. The ECO stage keeps 10 ps of hold
  margin on its estimate, and the swaps keep 4 ps on the extraction.
- **Clock skew.** The register clock pins of `clk` spread 108.5 ps at SS on extracted parasitics,
  with register groups and macros moved for setup by the ECO stage, against the specification's
  45 ps target (62.1 ps before any such move, release 1.0 build A). The stages added 4,332 hold
  buffers (3,600 at the tree).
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
  release build, `u_candidate_gen.g_mark[5].u_gate.icg_clone1`).

`signoff/pending` lists each check that the last whole sign-off run left open, with its figure; it is empty.

## Use

The test command is `make ci`. It runs the model's self-test, the four-state reset simulation
and the counter read check at core reset entry, checks that the committed bench cases match the
model, runs `signoff` on the function checks (lock, design, bench, coverage, mutants), takes the
flow through placement (without its timing repair) and scan stitching with its constraint,
floorplan, scan chain and grid checks, and runs `signoff --early` on the placed database. It ends
with a line `N passed, N failed`. On a clean clone of `bb9fd91` it gave `7 passed, 0 failed` in
14.4 minutes, with an empty HOME, beside a whole flow run.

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
