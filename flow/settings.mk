export DESIGN_TOP := l2pf
export THREADS := 8

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R

# synthesis
export CLOCK_PERIOD_PS := 1111
export SYNTH_VT := LVT
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.9
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL := TIELOx1_ASAP7_75t_L L
export FEEDTHROUGH_BUFFER := BUFx2_ASAP7_75t_L A Y

# floorplan
export CORE_UTILIZATION := 52
export DIE_ASPECT := 1.5
export CORE_MARGIN_UM := 2.16
export MACRO_HALO_UM := 1.08
export PIN_EDGE_KEEPOUT_UM := 2.16
export TAP_DISTANCE_UM := 25
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# power grid
export GRID_M6_SHARE_MAX := 25
export GRID_M7_SHARE_MAX := 35

# placement
export PLACE_DENSITY := 0.62
export SETUP_SLACK_MARGIN_PS := 0
