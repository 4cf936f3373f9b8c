# volcano-l2pf

volcano-l2pf is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses of the L2 tag pipeline, learns which lines of a 4 KB region follow an 8-line access
pattern, and asks the L2 for those lines ahead of demand, with lookahead to a depth of four. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher"
(Merrell, Wang, Kalafatis and Gratz, Texas A&M University). The block is one flat level, `l2pf`,
built in ASAP7 with the metal stack cut to M7, at 900 MHz, with about 50,000 cells and 13 SRAM
macros.

**Status: not signed off.** RTL freeze was declared at `06019b9`. The last whole sign-off run
is on that RTL with the flow of `352463e` (`runs/06-first-routed-pass.rst`): `SIGNOFF OPEN`, with
25 checks passing and setup, clock slew and pin slew open. The ECO stage added since then repaired
that routed database and cleared hold and pin slew in a sign-off run of the timing checks
(`runs/08-eco.rst`); setup at SS and clock slew at TT stay open there.

After freeze, the sign-off report called for one RTL change, registered event counts (`12c7af5`),
which is the RTL of this commit. It has passed the function checks (bench, coverage, mutants,
four-state reset), and the tree and flow changes of `runs/07-closure.rst` have been run on it up
to the clock tree. It has not been routed or signed off yet.

![placed design, registers coloured by unit, macros outlined](runs/images/place.png)

Placed design of the RTL of `12c7af5` (runs/07): the tag macros (two facing stacks of two) and the bitmap macros
(two facing stacks of two) at the west, the four pattern banks and the sampler at the east.
Registers are coloured by unit: region table blue, pattern unit red, candidate generator green,
issue queue orange, trainer purple, training and feedback inputs cyan, counters pink, APB yellow.

## Targets

Layout figures are from the sign-off run of `runs/06` (RTL `06019b9`, flow `352463e`), and the
ECO column from the sign-off run of the timing checks on its repaired database (`runs/08`, flow
`4d403ed`). Function figures are from `signoff run --only lock,design,bench,coverage,mutants` on
the RTL of `12c7af5` (merge `419c985`).

| target | limit | measured | after ECO | where |
|---|---|---|---|---|
| bench against the reference model, 12 runs | all pass | 16 of 16 items, RTL; routed netlist of `06019b9` | | `signoff` bench, gatesim |
| sustained training rate | at least 450 M/s | 450.05 M/s | | bench `workload` |
| training input to first request | at most 11 cycles | 10 | | bench `latency` |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20) | | `signoff` mutants |
| line / branch coverage | 90% / 90% | 100% / 99.76% | | `signoff` coverage |
| no control output unknown after reset (four-state, Icarus) | none | pass | | `tests/checks/four_state_reset` |
| outline | 1.5:1, long edge north, 52% | 198.45 x 132.30 um die (26,254.9 um2), 51.87% at the floorplan, 56.82% routed | | floorplan stage, `tests/checks/utilization.py` |
| setup, both modes, SS, TT and FF, routed | 0 ps | -83.6 ps at SS in func (116 endpoints); +89.4 ps TT, +140.5 ps FF | -74.5 ps at SS (56 endpoints) | `signoff` slack, open |
| hold, both modes, SS, TT and FF, routed | 0 ps | -10.3 / -6.4 / -5.5 ps, one scan input | +11.6 / +9.3 / +2.5 ps | `signoff` slack |
| clock slew | at most 60 ps | 79.3 ps at TT, 186 pins | 79.2 ps, 189 pins | `signoff` clocks, open |
| pin slew | at most 320 ps | 358.9 ps at 29 gate SE pins | 314.5 ps, none over | `signoff` electrical |
| port register skew | within the port budget | 36.1 ps against 55.6 ps (`clk`), 4.2 ps against 500 ps (`apb_clk`) | | `signoff` clocks |
| SLVT share of cells | at most 35% | 6.8% | | `tests/checks/slvt_share.py` |
| grid share of M6 / M7 tracks | at most 25% / 35% | 15.7% / 20.3% | | `flow/grid_share.py` |
| static IR drop per rail | at most 3% | 1.17% VDD, 1.08% VSS, at the tag macros; an estimate, since the macros' power is Liberty plus the specification's figure | | `signoff` ir |
| nothing on V7, M8 or above | none | pass | | `tests/checks/layer_check.py` |
| DRC, LVS, antennas | kit deck, no class beyond a stock block's | 0 judged DRC markers, 0 router markers, LVS and antennas pass | 0 router markers, antennas pass | `signoff` drc, lvs, antenna |
| equivalence, RTL to netlists | equal | pass | | `signoff` equiv, rtl |
| scan: eight chains, none mixing clocks | 8 chains | 7 x 1,157 to 1,160 flops on `clk`, 102 on `apb_clk`; shift simulation on the routed netlist passes | | `make check-scan`, `make scan-shift` |
| power, sustained workload | none set | 83.5 mW at SS, 73.1 mW in the macros; an estimate | | `signoff` power |

## Open items

- **Setup at SS.** The counters' paths were moved off the acceptance chain (`12c7af5`). What
  remains is the cycle from a pattern bank's read (240 ps clock to output) through the confidence
  compares, the mask clearing and the acceptance chain into the staged masks, about 1.09 ns
  with every cell in SLVT on the placement of that RTL (`runs/07`). Lookahead of one step a
  cycle puts the bank read and the acceptance in one cycle, so closing it needs a pipeline
  change with its own review. A logic restructuring of the clearing (`0fc479a`) was equivalent
  but slower, and was taken back.
- **Clock slew at TT.** The gate copies are now bounded by a 36 um half perimeter as well as 16
  registers, and an `ICGx4` drives any copy over four registers; this has not yet been measured
  by sign-off on a routed database.
- **Closure run of the current RTL.** The placement of `12c7af5` first spread its cells in the
  last iterations of global placement (632 to 846 mm of wire against 412 mm); global placement now
  stops at 15% overflow (`be44aad`). The run of that RTL with the current flow has not been routed.
- **Mutant survivors.** `candidate_gen.sv:252` (mutant 22, the second chain word taking mark
  entry 7) has no stimulus found and no bounded proof. `region_trainer.sv:199` (mutant 109) is
  proved equivalent by the project's own k-induction (`tests/proofs/`), but sign-off's proof did
  not decide it, so it stays a listed survivor.
- **Counter read at core reset entry.** Reading the RTL shows that a counter read whose core
  reset lands between the second and third APB edges after its request can complete without an
  error and return 0, where the interface document gives `apb_slverr`. It has not been simulated.

`signoff/pending` lists each check that the last whole sign-off run left open, with its figure.

## Use

The test command is `make ci`. It runs the model's self-test, the four-state reset simulation,
checks that the committed bench cases match the model, runs `signoff` on the function checks
(lock, design, bench, coverage, mutants), takes the flow through placement (without its timing
repair) and scan stitching with its constraint, floorplan, scan chain and grid checks, and runs
`signoff --early` on the placed database. It ends with a line `N passed, N failed`. On a clean
clone of `e15bcf7` it gave `6 passed, 0 failed` in 16 minutes.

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
| `tests/checks/` | the project's own checks: scan shift, four-state reset, SLVT share, layers, utilization, clock tree, abstract |
| `tests/proofs/` | the k-induction proof of the region trainer survivor |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run |
