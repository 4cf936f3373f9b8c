# volcano-l2pf

volcano-l2pf is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses of the L2 tag pipeline, learns which lines of a 4 KB region follow an 8-line access
pattern, and asks the L2 for those lines ahead of demand, with lookahead to a depth of four. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher"
(Merrell, Wang, Kalafatis and Gratz, Texas A&M University). The block is one flat level, `l2pf`,
built in ASAP7 with the metal stack cut to M7, at 900 MHz, with about 50,000 cells and 13 SRAM
macros.

**Status: not signed off.** The design is placed at full size. Clock tree, routing, GDS and the
whole sign-off run are not done yet. Figures below come from commit `b865f4d` (its RTL and flow, run from a clean clone; later commits change only documents).

![placed design, registers coloured by unit, macros outlined](runs/images/place.png)

Placed design: the tag macros (two facing stacks of two) and the bitmap macros (two facing
stacks of two) at the west, the four pattern banks and the sampler at the east. Registers are
coloured by unit: region table blue, pattern unit red, candidate generator green, issue queue
orange, trainer purple, training and feedback inputs cyan, counters pink, APB yellow.

## Targets

| target | limit | measured | where |
|---|---|---|---|
| bench against the reference model, 12 runs | all pass | all pass | `signoff --only bench` |
| sustained training rate | at least 450 M/s | 450.05 M/s | bench `workload` |
| training input to first request | at most 11 cycles | 10 (9 or 10 by slot parity) | bench `latency` |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% (29 of 30, 18 of 20) | `signoff --only mutants` |
| line / branch coverage | 90% / 90% | 100% / 99.8% | `signoff --only coverage` |
| outline | 1.5:1, long edge north, 52% | 198.45 x 132.30 um die, 51.9% | floorplan stage |
| setup at SS, func, placed with ideal clocks | within 5% of the period (-55 ps) | -26.8 ps WNS, -145.9 ps TNS | placement stage |
| setup and hold, both modes, SS and FF, routed | 0 ps | not run | open |
| SLVT share of cells | at most 35% | 5.6% at placement | placement stage |
| grid share of M6 / M7 tracks | at most 25% / 35% | 15.6% / 20.3% | `flow/grid_share.py` |
| static IR drop per rail | at most 3% | 2.07% VDD, 1.82% VSS, the flow's estimate at placement; not run at sign-off | `make ir-drop` |
| nothing on V7, M8 or above | none | reduced technology has no such layer; GDS not built | open |

## Open items

Clock tree synthesis, routing, the GDS, the hand-off views and the whole sign-off run (timing at
both corners with extracted parasitics, power, IR drop, DRC, LVS, equivalence, gate-level
simulation, crossings) are not done. `signoff/pending` lists each check that cannot pass yet.

## Use

The test command is `make ci`. It runs the model's self-test, checks that the committed bench
cases match the model, runs `signoff` on the function checks (lock, design, bench, coverage,
mutants), takes the flow through global placement with its constraint, floorplan and grid checks,
and runs `signoff --early` on the placed database. It ends with a line `N passed, N failed`.

`make` builds the flow stages (`synth`, `floorplan`, `pdn`, `place`), each saved as a database
under `build/flow/`. A stage is redone when the content of its inputs changes.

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
| `flow/` | synthesis, floorplan, macro and pin placement, power grid, scan and placement scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run |
