# volcano-l2pf

volcano-l2pf is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses of the L2 tag pipeline, learns which lines of a 4 KB region follow an 8-line access
pattern, and asks the L2 for those lines ahead of demand, with lookahead to a depth of four. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher"
(Merrell, Wang, Kalafatis and Gratz, Texas A&M University). The block is one flat level, `l2pf`,
built in ASAP7 with the metal stack cut to M7, at 900 MHz, with about 50,000 cells and 13 SRAM
macros.

**Status: not signed off. RTL freeze is declared at commit `06019b9`.** The whole flow has run
under make in a new build folder to a routed GDS, and `make signoff` then found every stage
current and ran every check at full size on it (RTL `06019b9`, flow `352463e`, records in `runs/06-first-routed-pass.rst`). With the pending
list brought up to date, a second whole run on the same database gave `SIGNOFF OPEN`: 25 checks
pass, and slack, clock slew and pin slew stay open. Function figures come from the
same sign-off run and match the clean-clone `make ci` of `352463e`.

![placed design, registers coloured by unit, macros outlined](runs/images/place.png)

Placed design of the frozen RTL: the tag macros (two facing stacks of two) and the bitmap macros
(two facing stacks of two) at the west, the four pattern banks and the sampler at the east.
Registers are coloured by unit: region table blue, pattern unit red, candidate generator green,
issue queue orange, trainer purple, training and feedback inputs cyan, counters pink, APB yellow.

## Targets

Figures are from the `make signoff` run on RTL `06019b9` and flow `352463e` unless the table
says otherwise.

| target | limit | measured | where |
|---|---|---|---|
| bench against the reference model, 12 runs | all pass | all pass (16 of 16 items), RTL and routed netlist | `signoff` bench, gatesim |
| sustained training rate | at least 450 M/s | 450.05 M/s | bench `workload` |
| training input to first request | at most 11 cycles | 10 (9 or 10 by slot parity) | bench `latency` |
| mutants caught, all / control | 85% / 70% | 93.3% / 90% (28 of 30, 18 of 20) | `signoff` mutants |
| line / branch coverage | 90% / 90% | 100% / 99.76% | `signoff` coverage, also in CI |
| no control output unknown after reset (four-state, Icarus) | none | pass | `tests/checks/four_state_reset` |
| outline | 1.5:1, long edge north, 52% | 198.45 x 132.30 um die (26,254.9 um2), 51.87% at the floorplan, 56.82% routed | floorplan stage, `tests/checks/utilization.py` |
| setup at SS, func, placed with ideal clocks | within 5% of the period (-55 ps) | -5.2 ps WNS, -30.5 ps TNS | placement stage |
| setup, both modes, SS, TT and FF, routed | 0 ps | -83.6 ps at SS in func (116 endpoints); +89.4 ps at TT, +140.5 ps at FF; shift +4.4 ns | `signoff` slack, open |
| hold, both modes, SS, TT and FF, routed | 0 ps | -10.3 ps at SS, -6.4 ps at TT, -5.5 ps at FF, one scan input endpoint | `signoff` slack, open |
| clock slew | at most 60 ps | 79.3 ps at TT at 186 register clock pins | `signoff` clocks, open |
| pin slew | at most 320 ps | 358.9 ps at 29 clock gate SE pins | `signoff` electrical, open |
| port register skew | within the port budget | 36.1 ps against 55.6 ps (`clk`), 4.2 ps against 500 ps (`apb_clk`) | `signoff` clocks |
| SLVT share of cells | at most 35% | 6.8% | `tests/checks/slvt_share.py` |
| grid share of M6 / M7 tracks | at most 25% / 35% | 15.7% / 20.3% | `flow/grid_share.py` |
| static IR drop per rail | at most 3% | 1.17% VDD (7.35 mV), 1.08% VSS (6.81 mV), at the tag macros; an estimate, since the macros' power is Liberty plus the specification's figure | `signoff` ir |
| nothing on V7, M8 or above | none | pass (M7 is the top layer drawn) | `tests/checks/layer_check.py` |
| DRC, LVS, antennas | kit deck, no class beyond a stock block's | 0 judged DRC markers, 0 router markers, LVS and antenna checks pass | `signoff` drc, lvs, antenna |
| equivalence, RTL to netlists | equal | pass (with `scan_en` low) | `signoff` equiv, rtl |
| scan: eight chains, none mixing clocks | 8 chains | 7 x 1,157 to 1,160 flops on `clk`, 102 on `apb_clk`; shift simulation on the routed netlist passes (every chain returns its pattern after exactly its length) | `make check-scan`, `make scan-shift` |
| power, sustained workload | none set | 83.5 mW at SS, 73.1 mW of it in the macros; an estimate for the same reason | `signoff` power |

## Open items

Setup at SS misses by 83.6 ps on paths from the candidate generator's lookup context and staged
masks to the mask-drop counter's increment, the staged masks and the issue queue's stage. Hold
misses by 10.3 ps on one scan input. The split clock gates drive up to 16 registers each, which
breaks the clock slew limit at 186 register pins, and their SE pins lengthen the scan enable net
beyond the pin slew limit at 29 pins. `signoff/pending` lists each open check with its figure,
and runs/06 gives the paths.

Four mutants survive. The two at `candidate_gen.sv:252` (the staged-kill term) each reach one
mark entry and one word, and change only the cycle in which a new entry is written. A case that
shows them needs the mark buffer full on one port when the entry is allocated, and none of the
directed or 2,300 random model sequences tried reached it. `region_trainer.sv:199` is believed
equivalent by a written argument (the rewritten field always repeats its stored value), but the
tool did not decide it. `apb_regs.sv:268` only adds one wait state to a counter read in the first
APB cycle after a core reset ends, and the documents give no bound on those.

## Use

The test command is `make ci`. It runs the model's self-test, the four-state reset simulation,
checks that the committed bench cases match the model, runs `signoff` on the function checks
(lock, design, bench, coverage, mutants), takes the flow through placement and scan stitching
with its constraint, floorplan, scan chain and grid checks, and runs `signoff --early` on the
placed database. It ends with a line `N passed, N failed`.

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run |
