# volcano-l2pf

volcano-l2pf is the L2 spatial data prefetcher slice of a four-core cluster. It watches the
accesses of the L2 tag pipeline, learns which lines of a 4 KB region follow an 8-line access
pattern, and asks the L2 for those lines ahead of demand, with lookahead to a depth of four. The
prediction scheme follows "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher"
(Merrell, Wang, Kalafatis and Gratz, Texas A&M University). The block is one flat level, `l2pf`,
built in ASAP7 with the metal stack cut to M7, at 900 MHz, with about 50,000 cells and 13 SRAM
macros.

![routed layout, registers coloured by unit, macros outlined, M7 straps grey, spare clusters ringed in black](runs/images/release.png)

Routed layout of release 1.7, whose placement and base layers releases 1.8 and 1.9 keep: the tag
macros (two facing stacks of two) and the bitmap macros (two facing stacks of two) at the west, the
four pattern banks and the sampler at the east, and the M7 straps of the power grid (grey).
Registers are coloured by unit: region table blue, pattern unit red, candidate generator green,
issue queue orange, trainer purple, training and feedback inputs cyan, counters pink, APB yellow;
other cells are light grey. The 48 spare cell clusters are black, each in a black ring.

**Release 1.9 (`1d71717`) is the signed-off release.** It is release 1.8's routed layout with
DR-46 fixed in metal alone: `STATUS.config_busy` reads 1 whenever `STATUS.core_reset` does
(`core_in_reset | config_pending | send_pending` in `rtl/apb_regs.sv`), where a STATUS read set up
at the edge at which the synchronized core reset first shows returned 0x1. In the layout it is the
spare AND2 `spare_44_and2_0` of the APB control cluster, on the QNs of `send_pending` and
`core_in_reset`, driving the read data AO21 input that took `send_pending`'s QN alone. No cell is
added, moved or resized, and the four changed nets are routed again on M2 and M3 (runs/18).
Against release 1.8 the masks of M1 to M4 and V1 to V3 change and those of V4 to M7 are held, as
sign-off's `frozen` check confirms against release 1.8's database. Two builds from empty folders
rebuilt release 1.7's `final.odb` (`831f8a79...`) and GDS (`aa3f3128...`) from `976acb5` and
release 1.8's database (`94a3065d...`) byte for byte, and, moved to `1d71717`, redid every stage
from the release 1.8 fix on and wrote byte-identical patched databases and GDS (`final.odb`
`3a3e87e8...`, `final.gds` `6166a430...`). Both `make signoff` runs ended
`SIGNOFF PASS l2pf: 30 passed` and `make signoff: 0 failed steps`, with setup at SS +4.531 ps and
hold at FF +7.888 ps, release 1.8's figures exactly.

Release 1.8 (`e0fa853`, runs/17), release 1.7's routed layout with DR-35 fixed in metal alone
(`apb_ready` held low at the port while the synchronized APB reset is asserted, by the spare NOR2
`spare_44_nor2_0`), is signed off on two clean builds, at `e0fa853` and at `9826128`, whose flow
and sign-off inputs are the same. Its fix script, `flow/eco/apb_ready_reset.tcl`, runs in release
1.9's build ahead of release 1.9's own. Release 1.8, release 1.7 (`976acb5`, runs/16), the RTL of
release 1.6 built by the full flow from synthesis with 48 clusters of spare cells, and release 1.6
(`8ba7093`, runs/15), the routed layout of release 1.5 with the functional ECO of the counter
request toggle, stay buildable: `make signoff` at each of those commits rebuilds and signs off
that release as it was. Release 1.5 (`83b6566`, runs/14), 1.4 (`10d3938`, runs/13) and 1.3
(`020317d`, runs/12) were signed off before them; releases 1.1 and 1.0 missed setup.

A clean build repeats: since `1d6345f` the scan stage removes dead buffers in name order and the
Makefile fixes Python's hash seed, and the GDS is written without timestamps, so two clean builds
of one commit at eight threads write the same databases and GDS (runs/13, runs/15, runs/16).

RTL freeze was declared at `06019b9`. The RTL of releases 1.2 to 1.5 is that of `70ba41a`, and
releases 1.6 to 1.9 change only `rtl/apb_regs.sv` (`b1692cc` for 1.6 and 1.7, `4c06b6f` for
1.8, `db3bc19` for 1.9). Since release 1.3 the outline
fixed at freeze is a setting of the floorplan rather than sized anew from the netlist (`b974f26`).

## Targets

Figures are from the release 1.9 sign-off run (runs/18, `make signoff` at `1d71717`), with the
own checks of the same `make signoff`; the other clean build wrote the same databases and GDS
and gave the same verdict. Except where a row says so, they equal release 1.7's and 1.8's, since
the block's worst paths do not pass the fixes.

| target | limit | measured | where |
|---|---|---|---|
| bench against the reference model, 12 runs | all pass | 16 of 16 items on the RTL, 24 of 24 on the synthesised and the routed netlists | `signoff` bench, gatesim |
| sustained training rate | at least 450 M/s | 450.05 M/s | bench `workload` |
| training input to first request | at most 11 cycles | 10 | bench `latency` |
| mutants caught, all / control | 85% / 70% | 100% / 95% (30 of 30, 19 of 20) | `signoff` mutants |
| line / branch coverage | 90% / 90% | 100% / 99.76% (1,249 of 1,249, 409 of 410) | `signoff` coverage |
| no control output unknown after reset (four-state, Icarus) | none | pass | `tests/checks/four_state_reset` |
| outline | 1.5:1, long edge north, 52% | 198.45 x 132.30 um die (26,254.9 um2), fixed at RTL freeze; outline, pins and pin order equal to release 1.6's | floorplan stage, `tests/checks/utilization.py`, `signoff` goals, frozen |
| cells and macros | about 50,000 cells, 13 macros | 52,626 cells synthesised for release 1.7 (52,388 in the resynthesis of the fixed RTL that `equiv` compares); routed, 61,445 standard cells with 1,056 spares; 13 macros | `signoff` size |
| setup, both modes, SS, TT and FF, routed | 0 ps (release floor +2.0 ps at SS) | +4.5 ps at SS in func; +127.6 ps TT, +163.4 ps FF; shift +4.44 / +4.58 / +4.66 ns | `signoff` slack |
| hold, both modes, SS, TT and FF, routed | 0 ps (release floor +5.5 ps at FF) | +24.4 / +15.0 / +7.9 ps | `signoff` slack |
| clock slew | at most 60 ps | 41.5 ps at TT | `signoff` clocks |
| register clock pin skew of `clk` | 45 ps (specification) | 39.3 ps balanced at SS, extracted (234.3 to 273.6 ps, 8,135 pins); whole spread with the macros 43.2 ps | `tests/checks/clock_tree.tcl`, `signoff` clocks |
| pin slew | at most 320 ps | 287.1 ps at SS | `signoff` electrical |
| port register skew | within 55.6 ps | 17.7 ps at SS | `signoff` clocks |
| SLVT share of cells | at most 35% | 12.8% | `tests/checks/slvt_share.py` |
| grid share of M6 / M7 tracks | at most 25% / 35% | 15.7% / 20.3% | `flow/grid_share.py` |
| static IR drop per rail | at most 3% | 1.17% (7.35 mV) VDD, 1.08% VSS, at the tag macros; an estimate, since the macros' power is Liberty plus the specification's figure | `signoff` ir |
| nothing on V7, M8 or above | none | pass | `tests/checks/layer_check.py` |
| DRC, LVS, antennas | kit deck, no class beyond a stock block's | 0 judged DRC markers on the 56 of 280 windows that the deck ran (28,707 in rules that stock blocks break); sign-off's routing check 0 shorts and 0 rule violations; LVS passes | `signoff` drc, lvs, routing |
| equivalence, RTL to netlists | equal | pass | `signoff` equiv, rtl |
| spare cells | 48 clusters as planned, unconnected but for the used ones | 1,056 of 1,056 on their masters; the two that the fixes use keep master and place, and the other 1,054 have their outputs open and inputs on their own cluster's tie nets, none on a clock or chain | `make check-spares` |
| scan: eight chains, none mixing clocks | 8 chains | 7 x 1,162 to 1,163 flops on `clk`, 102 on `apb_clk`, 48 spare flops apart; shift simulation on the routed netlist passes | `make check-scan`, `make scan-shift` |
| power, sustained workload | none set | 84.4 mW at SS; an estimate | `signoff` power |

## Open items

- **Margin before routing.** The aim of +30 ps at placement on ideal clocks is still not met by
  design: release 1.7's placement keeps +25.2 ps on the bank path into the staged entries of the
  candidate generator (release 1.5: -12.8 ps), a gain of the resynthesis rather than of a change
  to the path, and the release closes on the ECO stage as before. A split of acceptance over two
  cycles would give the margin, at the cost of the last cycle that the latency bound allows, and
  is not made.
- **Tree loss.** The setup slack lost from placement to the tree stage on the 50 worst paths is
  33.0 ps mean on the release build (release 1.5: 34.7 ps), against the aim of 28 ps (runs/16).
  The 21 ps shift of DR-33 does not recur: with the tree stage's own clock wire model no group
  moves more than 0.31 ps between the balance and the end of the stage.
- **Scan chain starts** are not moved toward their ports. The scan ports sit together at the east
  end of the south edge, after the APB ports, and the chains are slabs across the whole width, so a
  start near each port needs the pins spread under the slabs, a floorplan change that would move
  the pins that release 1.6 fixed for the cluster.
- **Mutant survivors.** `region_trainer.sv:199` is proved equivalent by the project's own
  k-induction (`tests/proofs/`), but sign-off's proof did not decide it, so it stays a listed
  survivor among the control mutants (19 of 20). Sign-off set `apb_regs.sv:360` aside by its own
  rule.
- **Masks of the metal fixes.** Releases 1.8 and 1.9 each change V3 and M4 as well as M1 to M3,
  because old wires of their changed nets reached M4 and OpenROAD's router cannot keep part of a
  changed net's wire: a net with special wire counts as a special net in detailed routing, and
  global routing passes over a net that has a wire (runs/17, runs/18).
- **Survivors of the fix's own mutants.** `tests/mutants/apb_ready.sh` catches the ungated,
  inverted and core-reset forms of the port, but two mutants survive: the decision or the commit
  reading the port instead of the register. The commit form is equivalent, and the decision form
  differs only for a master that changes the address of a waiting transfer, which the bench never
  drives (runs/17).
- **Full flow of the fixed RTL.** `make signoff SIGNOFF_LAYOUT=full` builds it as the next
  revision's base. A build from an empty folder at `1d8dd64`, with release 1.8's RTL, closed at
  +1.3 ps of setup at SS on the flow's extraction, under the release floor of +2.0 ps, and its
  sign-off was not read. The full flow of release 1.9's RTL has not been built.
- **Review findings DR-41 to DR-45.** The interface text for both resets together and for three
  undefined outcomes, the bench's reset gaps and the fix script's unchecked reset polarity are
  open; the `apb_ready` pulse after the assert edge is stated in the interface document.
- **Spare reach in the large control units.** Two control clusters each at the candidate
  generator, the issue queue and the trainer do not lower the largest distance there below the
  grid's, about 23 to 25 um (runs/16).
- **DR-32** (the balance counts the tree builder's dummy loads as other loads on a leaf) is not
  changed.
- **DRC windows.** The kit deck's DRC ran on 56 of the die's 280 windows, as in every run.

`signoff/pending` is empty: every target above is met.

## Use

The test command is `make ci`. It runs the model's self-test, the four-state reset simulation
and the counter read check at core reset entry, checks that the committed bench cases match the
model, runs `signoff` on the function checks (lock, design, bench, coverage, mutants), takes the
flow of the RTL through placement (without its timing repair), scan stitching and the spare stage
with its constraint, floorplan, scan chain, spare and grid checks, and runs `signoff --early` on
the placed database with its spares. It ends with a line `N passed, N failed`. `.ci/run` on
clean clones of `1d71717` and `382231a` with an empty HOME gave `7 passed, 0 failed`, in 10
minutes beside the two release builds and in 8 minutes alone.

`make` builds the flow stages of the RTL (`synth`, `floorplan`, `pdn`, `place`, `scan`, `spares`,
`cts`, `grt`, `route`, `eco`, `final`, `gds`), each saved as a database under `build/flow/` (or
the folder that `BUILD` names). A stage is redone when the content of its inputs changes. The ECO
stage writes its routed patch to `eco_patch.odb` and `eco.spef`, and its threshold voltage swaps
on that extraction to `eco.odb`, which `final` reads. `make views` writes the hand-off views
(abstract, Liberty and SPEF at SS and FF, netlist, SDC of both modes) under `BUILD/views/`, and
`make check-abstract check-views` reads them back as the integration notes describe.

`make signoff` signs off release 1.9 in `build/release`: it rebuilds release 1.7's routed
database and GDS from `976acb5` in `build/base` and stops unless both checksums match, applies the
metal-only fixes of `flow/eco/layout.mk` in order (`make LAYOUT=eco metal-eco`): release 1.8's
`flow/eco/apb_ready_reset.tcl`, whose database must equal release 1.8's, and release 1.9's
`flow/eco/status_core_reset.tcl`, then times the paths through the used spares, writes the GDS and
the views, runs `signoff run signoff/l2pf_eco.toml` with `[frozen]` on release 1.8's database,
compares the masks with release 1.7's (`make masks`), and runs the project's own checks (`make own-checks` with the spare check,
`make check-scan` on the final layout, `make scan-shift`, `make check-grid ir-drop`). It ends with
a count of the failed steps. `make signoff SIGNOFF_LAYOUT=full` builds every stage of the fixed
RTL from synthesis in `build/flow` and signs it off with `signoff/l2pf.toml`.
`signoff run signoff/l2pf_pins.toml --only frozen` holds a build's outline, pins and pin order to
those of `build/release/final.odb`, which are release 1.6's. `make check-spares-rewired` shows the
spare check failing on two rewired copies of the final layout, `make tree-loss` and `make
group-shift` give the tree stage's figures of runs/16, and `tests/mutants/apb_ready.sh` runs the
hand mutants of the fix.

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
| `flow/` | synthesis, floorplan, macro and pin placement, power grid, placement, scan stitching, spare cells, clock tree, routing, GDS and view scripts; `flow/eco/` the metal-only fixes of releases 1.8 and 1.9 and their stage |
| `tests/checks/` | the project's own checks: scan shift, four-state reset, counter read at core reset, SLVT share, layers, utilization, clock tree, abstract, spare cells |
| `tests/proofs/` | the k-induction proof of the region trainer survivor, and the miter and directed trace of the candidate generator survivor |
| `tests/mutants/` | the hand mutants of the APB reset fix |
| `signoff/` | sign-off configurations (`l2pf.toml` for the full flow of the RTL, `l2pf_eco.toml` for release 1.9's patched layout, `l2pf_pins.toml` for the outline and pins against release 1.6's) and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, a record of each run, and the scripts of the tree loss and group shift figures |
