# volcano-l2pf

volcano-l2pf is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses of the L2 tag pipeline, learns which lines of a 4 KB region follow an 8-line access
pattern, and asks the L2 for those lines ahead of demand, with lookahead to a depth of four. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher"
(Merrell, Wang, Kalafatis and Gratz, Texas A&M University). The block is one flat level, `l2pf`,
built in ASAP7 with the metal stack cut to M7, at 900 MHz, with about 50,000 cells and 13 SRAM
macros.

**Status: not signed off.** RTL freeze was declared at `06019b9`. After freeze, the sign-off
report called for registered event counts (`12c7af5`), which is the RTL of this commit. The
closure run built that RTL to a routed and repaired GDS (`runs/07-closure.rst`, flow of `be44aad`
up to the tree and of `9e71ba4` from global routing on), and a whole sign-off run on it passed 25
checks with setup and clock slew open. With the pin slew row, which that run cleared, removed
from the pending list, the repeated run ended `SIGNOFF OPEN l2pf (not signed off): 26 passed;
open: slack, clocks`, and its figures are in `runs/signoff.csv`.

![placed design, registers coloured by unit, macros outlined](runs/images/place.png)

Placed design of the RTL of `12c7af5` (runs/07): the tag macros (two facing stacks of two) and the bitmap macros
(two facing stacks of two) at the west, the four pattern banks and the sampler at the east.
Registers are coloured by unit: region table blue, pattern unit red, candidate generator green,
issue queue orange, trainer purple, training and feedback inputs cyan, counters pink, APB yellow.

## Targets

Figures are from the whole sign-off run on the closure run's database (RTL `12c7af5`, runs/07),
and its own checks on the same database.

| target | limit | measured | where |
|---|---|---|---|
| bench against the reference model, 12 runs | all pass | 16 of 16 items on the RTL, 24 of 24 on the routed netlist | `signoff` bench, gatesim |
| sustained training rate | at least 450 M/s | 450.05 M/s | bench `workload` |
| training input to first request | at most 11 cycles | 10 | bench `latency` |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20) | `signoff` mutants |
| line / branch coverage | 90% / 90% | 100% / 99.76% | `signoff` coverage |
| no control output unknown after reset (four-state, Icarus) | none | pass | `tests/checks/four_state_reset` |
| outline | 1.5:1, long edge north, 52% | 198.45 x 132.30 um die (26,254.9 um2), 51.87% at the floorplan, 57.10% routed | floorplan stage, `tests/checks/utilization.py`, `signoff` goals |
| setup, both modes, SS, TT and FF, routed | 0 ps | -60.9 ps at SS in func (51 endpoints, 0.737 ns); +128.4 ps TT, +173.7 ps FF; shift +4.42 ns | `signoff` slack, open |
| hold, both modes, SS, TT and FF, routed | 0 ps | +17.5 / +12.9 / +5.2 ps | `signoff` slack |
| clock slew | at most 60 ps | 87.9 ps at TT at 9 of 8,237 register clock pins | `signoff` clocks, open |
| pin slew | at most 320 ps | none over | `signoff` electrical |
| port register skew | within the port budget | 26.5 ps | `signoff` clocks |
| SLVT share of cells | at most 35% | 13.3% | `tests/checks/slvt_share.py` |
| grid share of M6 / M7 tracks | at most 25% / 35% | 15.7% / 20.3% | `flow/grid_share.py` |
| static IR drop per rail | at most 3% | 1.17% (7.35 mV), at the tag macros; an estimate, since the macros' power is Liberty plus the specification's figure | `signoff` ir |
| nothing on V7, M8 or above | none | pass | `tests/checks/layer_check.py` |
| DRC, LVS, antennas | kit deck, no class beyond a stock block's | 0 judged DRC markers (28,401 in rules that stock blocks break), 0 router markers, LVS passes | `signoff` drc, lvs |
| equivalence, RTL to netlists | equal | pass | `signoff` equiv, rtl |
| scan: eight chains, none mixing clocks | 8 chains | 7 x 1,162 to 1,163 flops on `clk`, 102 on `apb_clk`; shift simulation on the routed netlist passes | `make check-scan`, `make scan-shift` |
| power, sustained workload | none set | 85.5 mW at SS, 73.1 mW in the macros; an estimate | `signoff` power |

## Open items

- **Setup at SS** misses by 60.9 ps at 51 endpoints (runs/07). The worst paths are the region
  table's access write forwarding into the lookup's prefetched bitmap, the staged entries into
  the prefetched bitmap macros, whose inputs carry hold buffers, and the pattern banks' read words
  into the staged masks. The enables of the candidate generator's context gates, which fan out
  to the gate copies on one net, were the worst endpoints after the tree. The run of record of
  runs/06 missed by 83.6 ps.
- **Clock slew at TT** reaches 87.9 ps at 9 register clock pins behind the copies of one mark
  entry's gate (186 pins at 79.3 ps in runs/06). The register clock pins of `clk` spread 75.7 ps
  at SS on extracted parasitics (86.2 ps in runs/06), wider than the 45 ps target of the
  specification, although the tree stage's estimate had them within 42 ps.
- **Hold buffers.** The tree, global route and ECO stages added 4,536 hold buffers, against 4,004
  in runs/06, most of the increase at global routing.
- **Mutant survivors.** `candidate_gen.sv:252` (mutant 22, the second chain word taking mark
  entry 7) has no stimulus found and no bounded proof. `region_trainer.sv:199` (mutant 109) is
  proved equivalent by the project's own k-induction (`tests/proofs/`), but sign-off's proof did
  not decide it, so it stays a listed survivor.
- **Counter read at core reset entry.** Reading the RTL shows that a counter read whose core
  reset lands between the second and third APB edges after its request can complete without an
  error and return 0, where the interface document gives `apb_slverr`. It has not been simulated.
- **Release 1.0** has not been made, and the integration notes still give the figures of runs/06.

`signoff/pending` lists each check that the last whole sign-off run left open, with its figure.

## Use

The test command is `make ci`. It runs the model's self-test, the four-state reset simulation,
checks that the committed bench cases match the model, runs `signoff` on the function checks
(lock, design, bench, coverage, mutants), takes the flow through placement (without its timing
repair) and scan stitching with its constraint, floorplan, scan chain and grid checks, and runs
`signoff --early` on the placed database. It ends with a line `N passed, N failed`. On a clean
clone of `de069e3` it gave `6 passed, 0 failed` in 13.7 minutes.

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
