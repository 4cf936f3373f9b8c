# volcano-l2pf

volcano-l2pf is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses of the L2 tag pipeline, learns which lines of a 4 KB region follow an 8-line access
pattern, and asks the L2 for those lines ahead of demand, with lookahead to a depth of four. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher"
(Merrell, Wang, Kalafatis and Gratz, Texas A&M University). The block is one flat level, `l2pf`,
built in ASAP7 with the metal stack cut to M7, at 900 MHz, with about 50,000 cells and 13 SRAM
macros.

![routed layout, registers coloured by unit, macros outlined, M7 straps grey](runs/images/release.png)

Routed layout of release 1.6: the tag macros (two facing stacks of two) and the bitmap macros (two
facing stacks of two) at the west, the four pattern banks and the sampler at the east, and the
M7 straps of the power grid (grey). Registers are coloured by unit: region table blue, pattern unit
red, candidate generator green, issue queue orange, trainer purple, training and feedback inputs
cyan, counters pink, APB yellow; other cells are light grey. The ring at the south edge marks the three cells of the
release 1.6 ECO.

**Release 1.6 is commit `8ba7093`: the routed layout of release 1.5 with a functional ECO, built
twice from clean clones with empty build folders, side by side at the pinned eight threads.
Status: signed off.** The ECO fixes DR-25, the counter request toggle that an APB reset alone
cleared (`b1692cc`). `make signoff` rebuilds release 1.5's `final.odb` from its commit `83b6566`
and stops unless it matches that release's checksum, replaces the two gates that computed the
toggle's next state with three new cells in free sites, with every other cell locked, and routes
only the nine nets whose pins changed (runs/15). Sign-off then holds the layout to release 1.5's
under `[frozen]` (3 cells added, 2 removed, none moved or resized), compares it with the
resynthesised fixed RTL, and judges every limit again: setup at SS +2.3 ps and hold at FF +6.8 ps,
as in release 1.5. Both builds rebuilt the base to release 1.5's checksum, wrote byte-identical
ECO'd databases and GDS files (the GDS no longer carries timestamps), and each `make signoff` at
`8ba7093` ended `SIGNOFF PASS l2pf: 30 passed; not applicable: antenna, rebuilt, levels, faults`
and `make signoff: 0 failed steps` (26 minutes).

The full flow of the fixed RTL, `make` from synthesis, is the next revision's flow. It has not been
built and is not the signed-off release; `make signoff SIGNOFF_LAYOUT=full` would sign it off.
Release 1.5 (`83b6566`, runs/14), 1.4 (`10d3938`, runs/13) and 1.3 (`020317d`, runs/12) were
signed off before it; releases 1.1 and 1.0 missed setup.

Clean builds of one commit used to differ from the scan stage on, because the scan stitching
removed dead buffers in the order of a Python set, which the interpreter's per-process hash seed
reorders; every later stage then met the same design under other object numbers, and detailed
routing, which itself repeats exactly at a fixed thread count, gave another database each time
(runs/13). Since `1d6345f` the scan stage removes them in name order and the Makefile fixes the hash
seed, so a clean build repeats, and the closure of the release build is the closure of every clean
build of its commit.

RTL freeze was declared at `06019b9`, and the RTL of releases 1.2 to 1.5 is that of `70ba41a`.
Release 1.6 changes only `rtl/apb_regs.sv` (`b1692cc`), as the ECO.
Since release 1.3 the outline fixed at freeze is a setting of the floorplan rather than sized anew
from the netlist (`b974f26`), a small clock gate copy serves at most four registers within 18 um
(`4eba3d3`), and the ECO stage's router runs once, with the wires of nets that cross a gcell line
over their own pin routed again, and stops on any marker (`b59c2e5`). A restructured candidate
generator (held row comparisons, decoded thresholds, staged masks realigned into each word's frame)
and a tree stage that moved the macros' clocks itself were built and taken out again, since neither
left more slack at the end (runs/13).

## Targets

Figures are from the release 1.6 sign-off run on the ECO'd layout (runs/15, `make signoff` at
`8ba7093` in a clean build), with the own checks of the same `make signoff`; the second clean
build and the development build at `182d198` gave the same databases and the same verdict. Figures that the ECO cannot move, the clock tree's above all,
are release 1.5's layout as rebuilt.

| target | limit | measured | where |
|---|---|---|---|
| bench against the reference model, 12 runs | all pass | 16 of 16 items on the RTL, 24 of 24 on the resynthesised and the ECO'd routed netlists | `signoff` bench, gatesim |
| sustained training rate | at least 450 M/s | 450.05 M/s | bench `workload` |
| training input to first request | at most 11 cycles | 10 | bench `latency` |
| mutants caught, all / control | 85% / 70% | 100% / 95% (30 of 30, 19 of 20) | `signoff` mutants |
| line / branch coverage | 90% / 90% | 100% / 99.76% (1,249 of 1,249, 409 of 410) | `signoff` coverage |
| no control output unknown after reset (four-state, Icarus) | none | pass | `tests/checks/four_state_reset` |
| outline | 1.5:1, long edge north, 52% | 198.45 x 132.30 um die (26,254.9 um2), fixed at RTL freeze | floorplan stage, `tests/checks/utilization.py`, `signoff` goals |
| cells and macros | about 50,000 cells, 13 macros | 52,626 cells in the resynthesis of the fixed RTL; routed, 60,455 standard cells in all; 13 macros | `signoff` size |
| setup, both modes, SS, TT and FF, routed | 0 ps | +2.3 ps at SS in func; +123.2 ps TT, +169.6 ps FF; shift +4.44 ns | `signoff` slack |
| hold, both modes, SS, TT and FF, routed | 0 ps | +20.3 / +13.0 / +6.8 ps | `signoff` slack |
| clock slew | at most 60 ps | 37.4 ps at TT | `signoff` clocks |
| register clock pin skew of `clk` | 45 ps (specification) | 43.7 ps balanced at SS, extracted (233.3 to 277.1 ps, 8,064 pins), with one group advanced and five delayed by the ECO stage listed apart; whole spread 78.9 ps | `tests/checks/clock_tree.tcl`, `signoff` clocks |
| pin slew | at most 320 ps | 281.6 ps at SS | `signoff` electrical |
| port register skew | within 55.6 ps | 17.8 ps at SS | `signoff` clocks |
| SLVT share of cells | at most 35% | 13.0% | `tests/checks/slvt_share.py` |
| grid share of M6 / M7 tracks | at most 25% / 35% | 15.7% / 20.3% | `flow/grid_share.py` |
| static IR drop per rail | at most 3% | 1.17% (7.35 mV) VDD, 1.08% VSS, at the tag macros; an estimate, since the macros' power is Liberty plus the specification's figure | `signoff` ir |
| nothing on V7, M8 or above | none | pass | `tests/checks/layer_check.py` |
| DRC, LVS, antennas | kit deck, no class beyond a stock block's | 0 judged DRC markers on the 56 of 280 windows that the deck ran (28,795 in rules that stock blocks break); sign-off's routing check 0 shorts and 0 rule violations; the functional ECO's router ended with 0 markers; LVS passes | `signoff` drc, lvs, routing |
| equivalence, RTL to netlists | equal | pass: the ECO'd layout against the resynthesised fixed RTL and against the fixed RTL | `signoff` equiv, rtl |
| layout held to release 1.5 | only the ECO's cells differ | 3 cells added, 2 replaced, 0 moved or resized, 17 nets rerouted | `signoff` frozen |
| scan: eight chains, none mixing clocks | 8 chains | 7 x 1,162 to 1,163 flops on `clk`, 102 on `apb_clk`; shift simulation on the routed netlist passes | `make check-scan`, `make scan-shift` |
| power, sustained workload | none set | 84.4 mW at SS; an estimate | `signoff` power |

## Open items

- **Margin before routing.** The bank path into the fourth staged entry of the candidate generator
  keeps 2 ps at placement on ideal clocks (-1.6 ps on the L2 mask), against the aim of +30 ps, and
  the release closes on the ECO stage's clock moves and threshold voltage swaps (setup
  2.3 ps at SS in release 1.5). The two attempts of release 1.4 did not add margin once built: the
  restructured logic of `b6cb84c` with the tree stage moving the macros' clocks (placement -14.3 ps,
  -6.9 ps after the swaps, the tree's move having only taken the ECO stage's lever earlier), and the
  same logic with the staged masks realigned (`f0586a8`, placement -52.2 ps). The specification gives the path's budget; a
  split of acceptance over two cycles would give the margin, at the cost of the last cycle that the
  latency bound allows, and is not made.
- **Tree loss.** The setup slack lost from placement to the tree stage on the 50 worst paths is
  34.7 ps mean on the release build, against the aim of 28 ps (runs/14); worst setup after the
  tree's repair is 13.3 ps below placement. A 21 ps arrival shift of the worst group between the
  balance and the repairs is not traced (DR-33).
- **Scan chain starts** are not moved toward their ports. The scan ports sit together at the east
  end of the south edge, after the APB ports, and the chains are slabs across the whole width, so a
  start near each port needs the pins spread under the slabs, a floorplan change that redoes every
  stage.
- **Mutant survivors.** `region_trainer.sv:199` is proved equivalent by the project's own
  k-induction (`tests/proofs/`), but sign-off's proof did not decide it, so it stays a listed
  survivor among the control mutants (19 of 20). `candidate_gen.sv:252` is now caught by the
  `stall` run (runs/15). Sign-off set `apb_regs.sv:360` aside by its own rule.
- **A transfer at the first edge of an APB reset** (DR-35). A transfer whose `apb_ready` rises at
  the edge at which the synchronized APB reset is asserted completes in the reset's first cycle,
  and a configuration write completed so is overwritten by the defaults. It was so before
  release 1.6, the interface document states it, and only the review's simulation covers it.
- **The full flow of the fixed RTL** has not been built or signed off (see above).
- **DR-32** (the balance counts the tree builder's dummy loads as other loads on a leaf) is not
  changed, since the release keeps release 1.5's tree.
- **DRC windows.** The kit deck's DRC ran on 56 of the die's 280 windows, as in every run.

`signoff/pending` is empty: every target above is met.

## Use

The test command is `make ci`. It runs the model's self-test, the four-state reset simulation
and the counter read check at core reset entry, checks that the committed bench cases match the
model, runs `signoff` on the function checks (lock, design, bench, coverage, mutants), takes the
flow of the RTL through placement (without its timing repair) and scan stitching with its
constraint, floorplan, scan chain and grid checks, and runs `signoff --early` on the placed
database. It ends with a line `N passed, N failed`. On a clean clone of `0b22fd4` with an empty
HOME it gave `7 passed, 0 failed` in 9 minutes, beside the two release builds.

`make signoff` signs off the release: with `LAYOUT=eco` it works in `build/release`, rebuilds
release 1.5's routed database from `83b6566` in `build/base` and checks its checksum (`make
LAYOUT=eco base`), applies the functional ECO of `flow/eco/counter_request.tcl` to it (`make
LAYOUT=eco logic-eco`), writes `final`, `gds` and `views` from the result, runs `signoff run
signoff/l2pf_eco.toml` (the limits, `[frozen]` on the base) and the project's own checks (`make
own-checks`, `make check-scan` on the final layout, `make scan-shift`, `make check-grid ir-drop`),
and ends with a count of the failed steps. The integration notes give the steps and their times.

`make` builds the flow stages of the RTL (`synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`,
`grt`, `route`, `eco`, `final`, `gds`), each saved as a database under `build/flow/` (or the folder
that `BUILD` names). At the pinned eight threads a clean build writes the same databases every
time, and the GDS is written without timestamps, so it repeats too. The ECO stage of this flow
writes its routed patch to `eco_patch.odb` and `eco.spef`, and its threshold voltage swaps on that
extraction to `eco.odb`, which `final` reads. A stage is redone when the content of its inputs
changes. `make views` writes the hand-off views (abstract, Liberty and SPEF at SS and FF, netlist,
SDC of both modes) under `BUILD/views/`, and `make check-abstract check-views` reads them back as
the integration notes describe. `make signoff SIGNOFF_LAYOUT=full` signs off this flow with
`signoff/l2pf.toml`.

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and git
(the ECO path takes the base commit's sources from the checkout's history).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and simulation models of the three macros |
| `model/` | the Python reference model, its self-test and the case generator |
| `tests/cases/` | bench cases written by the case generator |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macro and pin placement, power grid, placement, scan stitching, clock tree, routing, GDS and view scripts; `flow/eco/` the functional ECO of release 1.6 and its stage |
| `tests/checks/` | the project's own checks: scan shift, four-state reset, counter read at core reset, SLVT share, layers, utilization, clock tree, abstract, spare cells |
| `tests/proofs/` | the k-induction proof of the region trainer survivor, and the miter and directed trace of the candidate generator survivor |
| `signoff/` | sign-off configurations (`l2pf.toml` for the flow of the RTL, `l2pf_eco.toml` for the release's ECO'd layout) and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run |
