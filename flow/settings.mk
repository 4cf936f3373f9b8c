export DESIGN_TOP := l2pf
export THREADS := 8

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
# kit release of each cell group's Liberty, the files that sign-off reads at every corner
# the kit's SIMPLE RVT FF file of 211120 is a link to its 250407 characterisation
export LIB_RELEASE_AO := 211120
export LIB_RELEASE_INVBUF := 220122
export LIB_RELEASE_OA := 211120
export LIB_RELEASE_SIMPLE := 211120
export LIB_RELEASE_SEQ := 220123
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R

# synthesis
export CLOCK_PERIOD_PS := 1111
export SYNTH_VT := LVT
export ABC_DRIVER := BUFx2_ASAP7_75t_L
# about four buffer inputs on each output of a mapped gate
export ABC_LOAD_FF := 3.9
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL := TIELOx1_ASAP7_75t_L L
export FEEDTHROUGH_BUFFER := BUFx2_ASAP7_75t_L A Y

# floorplan
# the outline was set at RTL freeze (06019b9) by 52% starting utilization and the 1.5:1 aspect on the scanned
# netlist, in steps of two rows, and stays fixed for every later netlist
export CORE_UTILIZATION := 52
export DIE_ASPECT := 1.5
export DIE_WIDTH_UM := 198.45
export DIE_HEIGHT_UM := 132.30
# eight rows, and a multiple of the 0.048 um M4 pitch, so macros flush with the core keep their pins on tracks
export CORE_MARGIN_UM := 2.16
export MACRO_HALO_UM := 1.08
# rows stop further from a macro's pin edge, so that cells do not crowd the pin access on M2 to M4
export PIN_EDGE_KEEPOUT_UM := 2.16
# checkerboard taps 25 um apart leave every cell well inside the 30 um tap rule
export TAP_DISTANCE_UM := 25
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
FLOORPLAN_SETTINGS = $(foreach name,CORE_UTILIZATION DIE_ASPECT DIE_WIDTH_UM DIE_HEIGHT_UM CORE_MARGIN_UM MACRO_HALO_UM PIN_EDGE_KEEPOUT_UM TAP_DISTANCE_UM TAP_CELL PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL,$(name)=$($(name)))

# power grid
export GRID_M5_PITCH := 5.4
export GRID_MACRO_M5_PITCH := 2.16
export GRID_M6_WIDTH := 0.288
export GRID_M6_PITCH := 5.4
export GRID_M7_WIDTH := 0.416
export GRID_M7_PITCH := 5.4
# the 132.3 um die height is 10.5 feed pitches, so that the VDD feeds, counted from the south
# edge, and the VSS feeds, counted from the north edge, interleave
export GRID_FEED_PITCH_UM := 12.6
export GRID_PIN_LENGTH_UM := 1.0
export GRID_M6_SHARE_MAX := 25
export GRID_M7_SHARE_MAX := 35
# toggle rate of the inputs for the drop estimate, until the workload's activity is used
export IR_INPUT_ACTIVITY := 0.2
GRID_SETTINGS = $(foreach name,GRID_M5_PITCH GRID_MACRO_M5_PITCH GRID_M6_WIDTH GRID_M6_PITCH GRID_M7_WIDTH GRID_M7_PITCH GRID_FEED_PITCH_UM GRID_PIN_LENGTH_UM GRID_M6_SHARE_MAX GRID_M7_SHARE_MAX,$(name)=$($(name)))

# placement
export PLACE_DENSITY := 0.62
# global placement stops at 15% overflow, because on the RTL of 12c7af5 its last 40 iterations, from 14% to
# 10%, spread the cells and took the wirelength from 406 to 620 mm, in three placements out of three
export PLACE_OVERFLOW := 0.15
export SETUP_SLACK_MARGIN_PS := 0
# the placement is repaired 40 ps beyond zero with ideal clocks, because the tree's skew and its 5% variation
# and the routed wires took 30 to 80 ps from the placed slack, and the SLVT share (6.8% routed) leaves room
export PLACE_SETUP_MARGIN_PS := 40
export PLACE_REPAIR_TIMING ?= 1
PLACE_SETTINGS = $(foreach name,PLACE_DENSITY PLACE_OVERFLOW PLACE_SETUP_MARGIN_PS PLACE_REPAIR_TIMING,$(name)=$($(name)))

# spare cells
# clusters for metal-only fixes, one on each tile of a 24 um grid over the rows and the rest in the control units;
# the kinds follow the fixes that this block has needed, and every input is tied low in its own cluster
export SPARE_PREFIX := spare_
export SPARE_CELLS := INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 1 XNOR2x1 1 AO21x1 1 OA21x2 1 AO22x1 1 OA211x2 1 SDFHx1 1 TIEHIx1 1
export SPARE_VT := L
export SPARE_TIE := TIELOx1
export SPARE_TIE_FANOUT := 12
export SPARE_PITCH_UM := 24
export SPARE_CLUSTERS := 48
export SPARE_CONTROL_UNITS := u_apb_regs u_candidate_gen u_issue_queue u_region_trainer
# control clusters keep off the rows at the core's edge, where the port buffers and port registers stand: one in
# the second row at the APB pins left the tree stage's legalization to push a port buffer 1.7 um from its pin,
# and the timing view of apb_rdata[26] then read 2.1 ps fast against its read-back
export SPARE_EDGE_MARGIN_UM := 5.4
# spares that a metal-only fix connects, which the spare check then holds only to their master and place
export SPARE_USED :=
# a cluster is packed 3 um wide and the legalizer moves its cells a few um, so a tie net wider than this has a
# cell pulled away from its cluster
export SPARE_TIE_SPAN_UM := 10
SPARE_SETTINGS = $(foreach name,SPARE_PREFIX SPARE_CELLS SPARE_VT SPARE_TIE SPARE_TIE_FANOUT SPARE_PITCH_UM SPARE_CLUSTERS SPARE_CONTROL_UNITS SPARE_EDGE_MARGIN_UM,$(name)=$($(name)))

# clock tree
# the tree is sized with M5's 19 ohm/um in place of the platform's clock wire of 51 ohm/um
export CTS_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_BUFFERS := BUFx12f_ASAP7_75t_L
# sink clusters at each end of the H-tree
export CTS_BRANCH_SINKS := 6
# delay buffers ahead of early groups; the 230 delay buffers of the release 1.3 build took 25 to 32 ps at SS
# in place, so a group is delayed while it arrives more than half the 28 ps median before the target
export CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE_PS := 14
export CTS_BALANCE_ROUNDS := 4
# register groups below this percentile of their clock's arrivals are delayed up to it
export CTS_BALANCE_PERCENTILE := 50
# macro clock buffers hang this many nets above the nearest leaf buffer's input; one level up clocked the
# banks earlier, but the paths into them then failed by 15 ps after the tree and the worst slack gained 1 ps
export CTS_MACRO_LEVELS := 0
export CTS_GATE_FANOUT := 16
# an ICGx4 reaches the 60 ps clock slew limit at TT near 30 fF, and 16 register clock pins take about 10 fF,
# which leaves about 75 um of wire, the Steiner length over 16 pins in a box of about 36 um half perimeter
export CTS_GATE_SPAN_UM := 36
# an ICGx2 over 8 registers reached 67 ps of clock slew at SS, so it serves only small groups, and only over a
# short wire, since copies over four registers spread across 33 to 36 um reached 45 to 51 ps at SS on the
# placement estimate and one of them 93 ps once routed
export CTS_GATE_SMALL := ICGx2_ASAP7_75t_L
export CTS_GATE_SMALL_SINKS := 4
export CTS_GATE_SMALL_SPAN_UM := 18
export CTS_GATE_LARGE := ICGx4_ASAP7_75t_L
export MIN_CLOCK_ROUTING_LAYER := M4
# scan enable tree by location, a BUFx4 over at most 24 nearby SE pins and BUFx8 levels above
export SCAN_ENABLE_FANOUT := 24
export SCAN_ENABLE_LEAF_BUFFER := BUFx4_ASAP7_75t_L
export SCAN_ENABLE_BUFFER := BUFx8_ASAP7_75t_L
export HOLD_SLACK_MARGIN_PS := 10
# cells on paths within this much of failing go to SLVT after setup repair
export VT_SWAP_MARGIN_PS := 20
# setup repair after the tree is bounded, because each move costs seconds on the two corners, and past the
# 445th move on clock gate enables 750 more left the worst slack at -145.2 ps
export SETUP_REPAIR_TNS_PERCENT := 0
export SETUP_REPAIR_PASSES := 20
export SETUP_REPAIR_ITERATIONS := 600
export HOLD_BUFFER_PERCENT := 20
# the tighter of sign-off's two bounds on a port register's distance from the mean arrival
export PORT_REGISTER_OFFSET_PS := 30
CTS_SETTINGS = $(foreach name,CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BRANCH_SINKS CTS_GATE_FANOUT CTS_GATE_SPAN_UM CTS_BALANCE_PERCENTILE SCAN_ENABLE_FANOUT SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_BUFFER CTS_GATE_SMALL CTS_GATE_SMALL_SINKS CTS_GATE_SMALL_SPAN_UM CTS_GATE_LARGE CTS_BUFFERS CTS_DELAY_BUFFER CTS_BALANCE_TOLERANCE_PS CTS_BALANCE_ROUNDS CTS_MACRO_LEVELS MIN_CLOCK_ROUTING_LAYER SETUP_SLACK_MARGIN_PS SETUP_REPAIR_TNS_PERCENT SETUP_REPAIR_PASSES SETUP_REPAIR_ITERATIONS HOLD_SLACK_MARGIN_PS HOLD_BUFFER_PERCENT PORT_REGISTER_OFFSET_PS VT_SWAP_MARGIN_PS,$(name)=$($(name)))

# routing
# with the platform's 0.25 on every layer, M2 and M3 carried 63% of the demand at 49% and 41% use while M5 to M7
# stayed under 20%, and the router's first pass left 40,000 markers, a third of them end-of-line keep-outs on M2
export GRT_LAYER_ADJUSTMENTS := M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15
export DRT_END_ITERATION := 64
GRT_SETTINGS = $(foreach name,GRT_LAYER_ADJUSTMENTS MIN_CLOCK_ROUTING_LAYER SETUP_SLACK_MARGIN_PS SETUP_REPAIR_TNS_PERCENT SETUP_REPAIR_PASSES SETUP_REPAIR_ITERATIONS HOLD_SLACK_MARGIN_PS HOLD_BUFFER_PERCENT VT_SWAP_MARGIN_PS,$(name)=$($(name)))
ROUTE_SETTINGS = $(foreach name,DRT_END_ITERATION,$(name)=$($(name)))

# repair after routing
# the hold margin covers the 1.8 ps by which the flow's extracted hold slack lay above sign-off's at SS on
# the routed run, and the 7.3 ps by which a scan input behind a delayed leaf lost hold at FF between the
# repair's estimate and the extraction of the patch in the clean build of runs/10
export ECO_HOLD_MARGIN_PS := 10
# the repair estimates the nets that it changes from their Steiner trees, and on the closure run the extracted
# slack after the patch lay 18 ps below the repair's last estimate, so setup is repaired with that margin,
# at every failing endpoint
export ECO_SETUP_MARGIN_PS := 20
export ECO_SETUP_REPAIR_TNS_PERCENT := 100
# sign-off bounds clock slew at 60 ps at TT; on the closure run the worst gated clock pin read 125.3 ps at SS
# in the flow and 87.9 ps at TT in sign-off, so 60 ps at TT is about 86 ps at SS, and gates above 75 ps at SS
# take the next drive strength
export ECO_CLOCK_GATE_SLEW_PS := 75
# slew and load repair on the Steiner estimate keeps this share of each limit free, since a rerouted clock
# gate enable read 320.06 ps against the 320 ps limit once extracted
export ECO_DRV_MARGIN_PERCENT := 10
# a group's clock is delayed by one delay buffer for each step of its miss, the median that 230 of them took at
# SS in place in the release 1.3 build
export ECO_DELAY_STEP_PS := 28
# a macro's clock buffer, or a register leaf buffer, takes its clock from tree nets with a load this near it
export ECO_CLOCK_TAP_RADIUS_UM := 30
# after the patch is routed and extracted, cells on paths within this much of failing setup, and the clock
# drivers at their ends, take twins of another threshold voltage, while no hold slack falls below the floor
# (or below the block's worst hold before the swaps, where lower); the flow's extracted setup slack has
# matched sign-off's to 0.1 ps at SS, and its hold slack lay up to 1.8 ps above sign-off's
# the floor keeps FF hold at the end at 5.5 ps or more: with 4 ps, the first one-tree build ended at 5.2 ps
# (setup +2.4 ps), and with 6 ps at 6.8 ps (setup +2.3 ps) on the same patch (runs/14)
# the target stands a picosecond above the release floor of 2 ps: on the release build of 0b65133 the flow read
# 2.0 ps after the patch, kept none of the ten swaps that it tried, and sign-off read 1.96 ps; with a 3 ps target
# two swaps gave 4.5 ps
export ECO_VT_SETUP_TARGET_PS := 3
export ECO_VT_HOLD_FLOOR_PS := 6
export ECO_VT_ROUNDS := 8
# a clock path's swaps reach this many buffers of the tree above its gate copy or leaf and their own delay
# buffers; with one, the third clean build of 020317d ended at -5.4 ps, and with three at -2.6 ps
export ECO_VT_TREE_LEVELS := 3
# the data cells of this many worst paths to an endpoint are swapped together
export ECO_VT_PATHS := 10
ECO_VT_SETTINGS = $(foreach name,ECO_VT_SETUP_TARGET_PS ECO_VT_HOLD_FLOOR_PS ECO_VT_ROUNDS ECO_VT_PATHS ECO_VT_TREE_LEVELS ECO_CLOCK_GATE_SLEW_PS,$(name)=$($(name)))
ECO_SETTINGS = $(foreach name,ECO_CLOCK_TAP_RADIUS_UM ECO_HOLD_MARGIN_PS ECO_CLOCK_GATE_SLEW_PS ECO_DRV_MARGIN_PERCENT CTS_DELAY_BUFFER ECO_DELAY_STEP_PS ECO_SETUP_MARGIN_PS ECO_SETUP_REPAIR_TNS_PERCENT SETUP_REPAIR_PASSES SETUP_REPAIR_ITERATIONS HOLD_BUFFER_PERCENT GRT_LAYER_ADJUSTMENTS MIN_CLOCK_ROUTING_LAYER DRT_END_ITERATION RCX_RULES,$(name)=$($(name)))

# finishing
# each threshold voltage has its own implant, so the filler next to a cell must be of its flavour
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FINAL_SETTINGS = $(foreach name,FILL_CELLS RCX_RULES,$(name)=$($(name)))
