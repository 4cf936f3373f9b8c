# volcano-l2pf

volcano-l2pf is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses of the L2 tag pipeline, learns which lines of a 4 KB region follow an 8-line access
pattern, and asks the L2 for those lines ahead of demand, with lookahead to a depth of four. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher"
(Merrell, Wang, Kalafatis and Gratz, Texas A&M University). The block is one flat level, `l2pf`,
built in ASAP7 with the metal stack cut to M7, at 900 MHz, with about 50,000 cells and 13 SRAM
macros.

![routed layout, registers coloured by unit, macros outlined, M7 straps grey](runs/images/release.png)

Routed layout of release 1.1: the tag macros (two facing stacks of two) and the bitmap macros (two
facing stacks of two) at the west, the four pattern banks and the sampler at the east, and the
M7 straps of the power grid (grey). Registers are coloured by unit: region table blue, pattern unit
red, candidate generator green, issue queue orange, trainer purple, training and feedback inputs
cyan, counters pink, APB yellow; other cells are light grey.

**Release 1.1 is commit `64e4697`. Status: not signed off.** Its sign-off run ends
`SIGNOFF OPEN l2pf (not signed off): 28 passed; open: slack`: every check passes but setup at SS
in the `func` mode, which misses by 5.5 ps at 2 of 18,277 endpoints (runs/10). Release 1.0
(`0fd44b0`, runs/09) missed by 14.6 ps at 7 endpoints.

RTL freeze was declared at `06019b9`. After freeze, the sign-off reports called for registered
event counts (`12c7af5`) and for context gates that open on every looked-up word (`a3972d8`), which
is the RTL of release 1.1. Since release 1.0 the ECO stage clocks a pattern bank earlier where its
read paths miss setup (`03c86d3`) and keeps a hold margin of 10 ps (`7903a66`). The release build
was made from a clean clone with an empty build folder: `make signoff` at `7680565` built every
stage, and was stopped after the ECO stage left -4.3 ps setup and -2.0 ps hold at FF. `make
signoff` at `7903a66` then redid the ECO stage and the stages after it in the same folder, since
each stage is redone when the content of its inputs changes and no earlier stage's inputs had
changed. A single `make signoff` from an empty folder at the release commit has not been run.

After release 1.1 the RTL changed once: the counter holding register keeps its copy through a core
reset (`bdb29f1`, DR-23 in the design review), which mends a counter read that met the start of a
core reset. Bench, coverage, mutants, the four-state reset simulation, the counter read check and
the flow through placement pass on it, but the full flow and sign-off have not been run on it, so
the figures below are release 1.1's and do not cover it.

## Targets

Figures are from the `--record` sign-off run of the release 1.1 build (runs/10; RTL `a3972d8`,
ECO stage of `7903a66`) and the project's own checks on the same database, run by `make signoff`
at `7903a66`.

| target | limit | measured | where |
|---|---|---|---|
| bench against the reference model, 12 runs | all pass | 16 of 16 items on the RTL, 24 of 24 on the synthesised and routed netlists | `signoff` bench, gatesim |
| sustained training rate | at least 450 M/s | 450.05 M/s | bench `workload` |
| training input to first request | at most 11 cycles | 10 | bench `latency` |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20) | `signoff` mutants |
| line / branch coverage | 90% / 90% | 100% / 99.76% (1,252 of 1,252, 410 of 411) | `signoff` coverage |
| no control output unknown after reset (four-state, Icarus) | none | pass | `tests/checks/four_state_reset` |
| outline | 1.5:1, long edge north, 52% | 198.45 x 132.30 um die (26,254.9 um2), 52% at the floorplan, 57.02% routed | floorplan stage, `tests/checks/utilization.py`, `signoff` goals |
| cells and macros | about 50,000 cells, 13 macros | 52,744 cells synthesised; routed, 46,977 without buffers and ties and 63,965 standard cells in all; 13 macros | `signoff` size, `tests/checks/slvt_share.py` |
| setup, both modes, SS, TT and FF, routed | 0 ps | **-5.5 ps** at SS in func (2 endpoints, 9.4 ps in all); +113.6 ps TT, +162.2 ps FF; shift +4.43 ns | `signoff` slack, open |
| hold, both modes, SS, TT and FF, routed | 0 ps | +6.0 / +6.1 / +3.8 ps | `signoff` slack |
| clock slew | at most 60 ps | 47.4 ps at TT | `signoff` clocks |
| register clock pin skew of `clk` | 45 ps (specification) | 102.3 ps at SS, extracted, with four groups delayed for setup (62.1 ps before the delay, release 1.0 build A); the macros' clock pins 230.7 to 272.4 ps, against a register mean of 244.7 ps | `tests/checks/clock_tree.tcl`, missed |
| pin slew | at most 320 ps | 277.6 ps at SS | `signoff` electrical |
| port register skew | within 55.6 ps | 16.0 ps | `signoff` clocks |
| SLVT share of cells | at most 35% | 16.0% | `tests/checks/slvt_share.py` |
| grid share of M6 / M7 tracks | at most 25% / 35% | 15.7% / 20.3% | `flow/grid_share.py` |
| static IR drop per rail | at most 3% | 1.17% (7.35 mV) VDD, 1.08% VSS, at the tag macros; an estimate, since the macros' power is Liberty plus the specification's figure | `signoff` ir |
| nothing on V7, M8 or above | none | pass | `tests/checks/layer_check.py` |
| DRC, LVS, antennas | kit deck, no class beyond a stock block's | 0 judged DRC markers (28,769 in rules that stock blocks break), 0 router markers, LVS passes | `signoff` drc, lvs |
| equivalence, RTL to netlists | equal | pass | `signoff` equiv, rtl |
| scan: eight chains, none mixing clocks | 8 chains | 7 x 1,162 to 1,163 flops on `clk`, 102 on `apb_clk`; shift simulation on the routed netlist passes | `make check-scan`, `make scan-shift` |
| power, sustained workload | none set | 85.0 mW at SS; an estimate | `signoff` power |

## Open items

- **Setup at SS** misses by 5.5 ps at 2 endpoints, `target_held[3]` and `allocate_held` of the
  candidate generator's fourth staged entry, both from the pattern unit's chain register
  `chain_row[1][1]` through the chain step and the candidate choice. The gate copy of those
  registers launches paths with less slack than the ECO stage's margin, so its clock cannot be
  delayed, and setup repair ends at +10.6 ps on its estimate, 16 ps above the extraction. The pattern
  banks' read paths, which held most of release 1.0's misses, now meet setup because the ECO stage
  clocks the banks earlier. Four changes attacked the class at its cause since runs/06: registered
  event counts, early context gate enables, the ECO stage's hold buffer relocation and clock delay,
  and the banks' earlier clocks (runs/07 to 10): -83.6, -60.9, -14.6 and now -5.5 ps. A second
  ECO round on the first round's extraction stopped on a tool error (runs/10). It stays in
  `signoff/pending`.
- **Hold at FF** passes with 3.8 ps. The ECO stage keeps 10 ps of hold margin, since the clean
  build's first patch lost 7.3 ps between the repair's estimate and the extraction, and the patch
  then took 253 hold buffers.
- **Clock skew.** The register clock pins of `clk` spread 102.3 ps at SS on extracted parasitics,
  with four register groups delayed for setup by the ECO stage (62.1 ps before that delay in
  release 1.0), against the specification's 45 ps target. The stages added 4,597 hold buffers
  (4,101 at the tree).
- **Scan chain starts** are not moved toward their ports. The scan ports sit together at the east
  end of the south edge, after the APB ports, and the chains are slabs across the whole width, so a
  start near each port needs the pins spread under the slabs, a floorplan change that redoes every
  stage.
- **Mutant survivors.** `candidate_gen.sv:252` (mutant 22, the second chain word taking mark
  entry 7) changes the candidate generator's outputs in a directed unit-level trace, which a miter
  of the two copies replays (`tests/proofs/`), so it has no unit-level proof, and no top-level
  stimulus has been found. `region_trainer.sv:199` (mutant 109) is
  proved equivalent by the project's own k-induction (`tests/proofs/`), but sign-off's proof did
  not decide it, so it stays a listed survivor.
- **Counter read at core reset entry.** In release 1.1, a counter read whose synchronized core
  reset starts after the first APB edge after its request, and up to one core cycle before the
  third, completes without an error after three wait states and returns 0 (51 of the 138 reads of
  `make check-counter-reset`). The RTL at `bdb29f1` fixes it. The counter holding register keeps
  its copy through a core reset, so such a read returns the count copied before the reset, as the
  interface document now gives. The check passes on this RTL and is one of the own checks. The
  flow and the sign-off have not been run on it yet.
- **Counter read across an APB reset alone** (DR-25). The request toggle is cleared by an APB
  reset while the core's answer is not, so such a read completes as late as its tenth access
  cycle, and in one case on the answer to the cleared request. The interface document states it.
  The RTL change (keep the toggle through an APB reset alone) is not made, and no bench case
  covers it.
- **The tree stage sizes a clock gate copy by its register count alone**, so a copy of few
  registers spread over 30 um got an `ICGx2`; the ECO stage upsizes such gates (none in the
  release build).

`signoff/pending` lists each check that the last whole sign-off run left open, with its figure.

## Use

The test command is `make ci`. It runs the model's self-test, the four-state reset simulation
and the counter read check at core reset entry, checks that the committed bench cases match the
model, runs `signoff` on the function checks (lock, design, bench, coverage, mutants), takes the
flow through placement (without its timing repair) and scan stitching with its constraint,
floorplan, scan chain and grid checks, and runs `signoff --early` on the placed database. It ends
with a line `N passed, N failed`. On a clean clone of `328d192` it gave `7 passed, 0 failed` in
13.0 minutes, beside an ECO stage run.

`make` builds the flow stages (`synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`,
`route`, `eco`, `final`, `gds`), each saved as a database under `build/flow/` (or the folder that
`BUILD` names). A stage is redone when the
content of its inputs changes. `make views` writes the hand-off views (abstract, Liberty and SPEF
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
