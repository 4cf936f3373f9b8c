SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export DESIGN_JSON ?= design.json
# LAYOUT=eco takes the routed layout of the release that flow/eco/layout.mk names and applies its metal-only
# fix; the default builds the layout of the RTL from synthesis
LAYOUT ?= full
ifeq ($(LAYOUT),eco)
export BUILD ?= build/release
endif
export BUILD ?= build/flow
# python seeds its string hashing anew in every process, so a set's order, and with it the order in which a
# script creates or removes objects, would change from run to run
export PYTHONHASHSEED := 0
QUEUE_ENTRIES ?=

include flow/settings.mk

export TECH_LEF := $(BUILD)/tech/asap7_tech_m7.lef
export LIB_DIR := $(BUILD)/lib
VT_GROUPS := AO INVBUF OA SIMPLE SEQ
lib_files = $(foreach group,$(VT_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS.lib)
export SS_LIBS := $(call lib_files,LVT) $(call lib_files,RVT) $(call lib_files,SLVT)
export SYNTH_LIBS := $(call lib_files,$(SYNTH_VT))
export SEQ_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(SYNTH_VT)_SS.lib
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_SOURCES := $(SYNTH_DIR)/sources.f
export NETLIST := $(SYNTH_DIR)/l2pf.v
export FLOORPLAN_ODB := $(BUILD)/floorplan.odb
export PDN_ODB := $(BUILD)/pdn.odb
export PLACE_ODB := $(BUILD)/place.odb
export FLOW_SDC := constraints/func.sdc
export REPORTS := $(BUILD)/reports
export FF_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,$(VT_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF.lib))
export SCAN_ODB := $(BUILD)/scan.odb
export SPARES_ODB := $(BUILD)/spares.odb
export CTS_ODB := $(BUILD)/cts.odb
export GRT_ODB := $(BUILD)/grt.odb
export ROUTE_ODB := $(BUILD)/route.odb
export ROUTE_SPEF := $(BUILD)/route.spef
export ECO_PATCH_ODB := $(BUILD)/eco_patch.odb
export ECO_SPEF := $(BUILD)/eco.spef
export ECO_ODB := $(BUILD)/eco.odb
export FINAL_ODB := $(BUILD)/final.odb
export FINAL_DEF := $(BUILD)/final.def
export FINAL_VERILOG := $(BUILD)/final.v
export FINAL_PHYSICAL_VERILOG := $(BUILD)/final_physical.v
export FINAL_SPEF := $(BUILD)/final.spef
export FINAL_GDS := $(BUILD)/final.gds

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit

# content stamps
# a stage reruns when the hash of its inputs changes, so a touched but unchanged file costs nothing
define stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(2); sha256sum $(1) /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all tech synth floorplan pdn place scan spares cts grt route eco final gds ir-drop ci-flow check-floorplan check-constraints check-grid signoff-early clean FORCE
all: place

$(BUILD)/stamps/tech: FORCE
	$(call stamp,flow/tech/reduce_tech.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/setRC.tcl)
$(TECH_LEF): $(BUILD)/stamps/tech
	python3 flow/tech/reduce_tech.py --platform $(PLATFORM_DIR) --out $(BUILD)/tech
tech: $(TECH_LEF)

# the kit's Liberty of a group, threshold voltage and corner, in the release that the settings name for the group
kit_lib = $(or $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_$(LIB_RELEASE_$(1)).lib*),$(error no $(1) $(2) $(3) Liberty of release $(LIB_RELEASE_$(1)) in the kit))
kit_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(VT_GROUPS),$(call kit_lib,$(group),$(vt),$(1))))

$(BUILD)/stamps/lib: FORCE
	$(call stamp,$(call kit_libs,SS))
$(LIB_DIR)/.done: $(BUILD)/stamps/lib
	@mkdir -p $(LIB_DIR)
	$(foreach vt,LVT RVT SLVT,$(foreach group,$(VT_GROUPS),zcat -f $(call kit_lib,$(group),$(vt),SS) > $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS.lib;))
	touch $@

# fast corner, for hold and the two-corner repair after placement
$(BUILD)/stamps/lib_fast: FORCE
	$(call stamp,$(call kit_libs,FF))
$(LIB_DIR)/.fast: $(BUILD)/stamps/lib_fast
	@mkdir -p $(LIB_DIR)
	$(foreach vt,LVT RVT SLVT,$(foreach group,$(VT_GROUPS),zcat -f $(call kit_lib,$(group),$(vt),FF) > $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF.lib;))
	touch $@

$(SYNTH_SOURCES): FORCE
	@mkdir -p $(dir $@)
	@python3 flow/design_sources.py $(DESIGN_JSON) $(DESIGN_TOP) $(if $(QUEUE_ENTRIES),--override QUEUE_ENTRIES=$(QUEUE_ENTRIES) --copies $(SYNTH_DIR)/override) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/stamps/synth: $(SYNTH_SOURCES) $(BUILD)/stamps/lib FORCE
	$(call stamp,flow/synth.tcl $(SYNTH_SOURCES) $(DESIGN_JSON) $$(grep -v '^-' $(SYNTH_SOURCES)) $(BUILD)/stamps/lib $(MACRO_LIBS),$(SYNTH_VT) $(CLOCK_PERIOD_PS))
$(NETLIST): $(BUILD)/stamps/synth | $(LIB_DIR)/.done
	yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl
	python3 flow/cell_count.py $(SYNTH_DIR)/stat.json $(QUEUE_ENTRIES) | tee $(SYNTH_DIR)/cell_count.txt
synth: $(NETLIST)

ifeq ($(LAYOUT),eco)
include flow/eco/layout.mk
else
$(BUILD)/stamps/floorplan: $(NETLIST) $(TECH_LEF) FORCE
	$(call stamp,$(NETLIST) $(TECH_LEF) flow/floorplan.py flow/scan_replace.py flow/macros.py flow/pins.py,$(FLOORPLAN_SETTINGS))
$(FLOORPLAN_ODB): $(BUILD)/stamps/floorplan
	@mkdir -p $(REPORTS)
	$(OPENROAD_PYTHON) -log $(BUILD)/floorplan.log flow/floorplan.py
floorplan: $(FLOORPLAN_ODB)

$(BUILD)/stamps/pdn: $(FLOORPLAN_ODB) FORCE
	$(call stamp,$(FLOORPLAN_ODB) flow/pdn.tcl flow/grid_share.py,$(GRID_SETTINGS))
$(PDN_ODB): $(BUILD)/stamps/pdn
	$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl
	$(OPENROAD_PYTHON) flow/grid_share.py $@ | tee $(REPORTS)/grid_share.txt
pdn: $(PDN_ODB)

$(BUILD)/stamps/place: $(PDN_ODB) FORCE
	$(call stamp,$(PDN_ODB) flow/place.tcl flow/common.tcl $(FLOW_SDC),$(PLACE_SETTINGS))
$(PLACE_ODB): $(BUILD)/stamps/place
	$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl
place: $(PLACE_ODB)

$(BUILD)/stamps/scan: $(PLACE_ODB) FORCE
	$(call stamp,$(PLACE_ODB) flow/scan_stitch.py $(DESIGN_JSON))
$(SCAN_ODB): $(BUILD)/stamps/scan
	$(OPENROAD_PYTHON) -log $(BUILD)/scan.log flow/scan_stitch.py
scan: $(SCAN_ODB)

# spare cells in free sites after the chains are stitched, so that the stitching never sees them
$(BUILD)/stamps/spares: $(SCAN_ODB) FORCE
	$(call stamp,$(SCAN_ODB) flow/spares.py,$(SPARE_SETTINGS))
$(SPARES_ODB): $(BUILD)/stamps/spares
	$(OPENROAD_PYTHON) -log $(BUILD)/spares.log flow/spares.py
spares: $(SPARES_ODB)

$(BUILD)/stamps/cts: $(SPARES_ODB) $(BUILD)/stamps/lib_fast FORCE
	$(call stamp,$(SPARES_ODB) flow/cts.py flow/cts.tcl flow/scan_order.tcl flow/scan_enable.tcl flow/vt_swap.tcl flow/corners.tcl $(FLOW_SDC) $(BUILD)/stamps/lib_fast,$(CTS_SETTINGS))
$(CTS_ODB): $(BUILD)/stamps/cts | $(LIB_DIR)/.fast
	$(OPENROAD_PYTHON) flow/cts.py 2>&1 | tee $(BUILD)/cts.log
cts: $(CTS_ODB)

$(BUILD)/stamps/grt: $(CTS_ODB) FORCE
	$(call stamp,$(CTS_ODB) flow/grt.tcl flow/vt_swap.tcl flow/corners.tcl $(FLOW_SDC),$(GRT_SETTINGS))
$(GRT_ODB): $(BUILD)/stamps/grt
	$(OPENROAD) -log $(BUILD)/grt.log flow/grt.tcl
	sed -n '/Final congestion report/,/^Total/p' $(BUILD)/grt.log > $(REPORTS)/grt_overflow.txt
	grep -q '^Total' $(REPORTS)/grt_overflow.txt
grt: $(GRT_ODB)

$(BUILD)/stamps/route: $(GRT_ODB) FORCE
	$(call stamp,$(GRT_ODB) flow/route.tcl flow/corners.tcl $(FLOW_SDC),$(ROUTE_SETTINGS))
$(ROUTE_ODB): $(BUILD)/stamps/route
	$(OPENROAD) -log $(BUILD)/route.log flow/route.tcl
route: $(ROUTE_ODB)

# timing and slew repair on the extracted routed block, with only the changed nets routed again
$(BUILD)/stamps/eco: $(ROUTE_ODB) FORCE
	$(call stamp,$(ROUTE_ODB) flow/extract.tcl flow/eco.tcl flow/eco_common.tcl flow/corners.tcl $(FLOW_SDC),$(ECO_SETTINGS))
$(ECO_PATCH_ODB): $(BUILD)/stamps/eco | $(LIB_DIR)/.done $(LIB_DIR)/.fast
	@mkdir -p $(REPORTS)
	$(OPENROAD) -log $(BUILD)/extract.log flow/extract.tcl
	$(OPENROAD) -log $(BUILD)/eco.log flow/eco.tcl
# threshold voltage swaps on the extracted patch, which change no wire
$(BUILD)/stamps/eco_vt: $(ECO_PATCH_ODB) FORCE
	$(call stamp,$(ECO_PATCH_ODB) $(ECO_SPEF) flow/eco_vt.tcl flow/eco_common.tcl flow/corners.tcl $(FLOW_SDC),$(ECO_VT_SETTINGS))
$(ECO_ODB): $(BUILD)/stamps/eco_vt
	$(OPENROAD) -log $(BUILD)/eco_vt.log flow/eco_vt.tcl
eco: $(ECO_ODB)

$(BUILD)/stamps/final: $(ECO_ODB) FORCE
	$(call stamp,$(ECO_ODB) flow/finish.tcl flow/corners.tcl $(FLOW_SDC),$(FINAL_SETTINGS))
$(FINAL_ODB): $(BUILD)/stamps/final
	$(OPENROAD) -log $(BUILD)/final.log flow/finish.tcl
final: $(FINAL_GDS)
endif

$(BUILD)/stamps/gds: $(FINAL_ODB) FORCE
	$(call stamp,$(FINAL_DEF) flow/gds.py $(BUILD)/tech/asap7_m7.lyt)
$(FINAL_GDS): $(BUILD)/stamps/gds
	klayout -zz -r flow/gds.py | tee $(REPORTS)/gds.txt
gds: $(FINAL_GDS)

ir-drop: $(PLACE_ODB)
	$(OPENROAD_PYTHON) -log $(REPORTS)/ir_drop.log flow/ir_drop.py | tee $(REPORTS)/ir_drop.txt

check-floorplan: $(PLACE_ODB)
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(PLACE_ODB)

# constraints in every mode on the placed and stitched netlist
# a pattern that matches nothing is only a warning in OpenSTA, so the log is searched for it
check-constraints: $(SCAN_ODB)
	for mode in func shift; do \
	  PLACE_ODB=$(SCAN_ODB) MODE=$$mode $(OPENROAD) -log $(REPORTS)/check_constraints_$$mode.log flow/check_constraints.tcl > /dev/null \
	    || { tail -20 $(REPORTS)/check_constraints_$$mode.log; exit 1; }; \
	  if grep -E 'STA-(035[0-9]|036[0-9]|0471)' $(REPORTS)/check_constraints_$$mode.log; then \
	    echo "constraints: a constraint of mode $$mode matches nothing"; exit 1; fi; \
	  tail -1 $(REPORTS)/check_constraints_$$mode.log; \
	done

check-grid: $(PDN_ODB)
	$(OPENROAD_PYTHON) flow/grid_share.py $(PDN_ODB)

# the chains as stitched after placement; the tree stage orders them again, so make signoff checks the final layout
SCAN_CHECK_ODB ?= $(SCAN_ODB)
check-scan: $(SCAN_CHECK_ODB)
	$(OPENROAD_PYTHON) flow/check_scan.py $(SCAN_CHECK_ODB)

# the spare check on the placed spares, before the tree and the repairs
check-spares-placed: $(SPARES_ODB)
	$(OPENROAD_PYTHON) tests/checks/spares.py $(SPARES_ODB)

ci-flow: check-constraints check-floorplan check-scan check-spares-placed check-grid

# shift through every chain of the final netlist, or of the stitched database before routing
scan-shift: $(SCAN_ODB)
	python3 tests/checks/scan_shift/run.py $(if $(wildcard $(FINAL_VERILOG)),$(FINAL_VERILOG),$(SCAN_ODB))

signoff-early: $(PLACE_ODB)
	signoff run signoff/l2pf.toml -D flow=$(BUILD) --early $(PLACE_ODB) --out build/signoff/early

include flow/views.mk
include tests/checks/checks.mk

# a sign-off run takes about 6 GB, and three side by side beside two builds ran the machine out of memory
SIGNOFF_MEMORY_GB ?= 8

# the whole sign-off: every stage from a clean build, the command and the own checks
# every step runs even after a failure, and the summary line counts the failures
# release 1.8, the fixed layout of flow/eco/layout.mk; SIGNOFF_LAYOUT=full signs off the layout built from synthesis
SIGNOFF_LAYOUT ?= eco
signoff:
	@$(MAKE) --no-print-directory LAYOUT=$(SIGNOFF_LAYOUT) BUILD=$(if $(filter eco,$(SIGNOFF_LAYOUT)),build/release,build/flow) signoff-steps

SIGNOFF_CONFIG := $(if $(filter eco,$(LAYOUT)),signoff/l2pf_eco.toml,signoff/l2pf.toml)
SIGNOFF_OUT := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
signoff-steps:
	@failed=0; \
	$(MAKE) --no-print-directory gds views $(NETLIST) || failed=$$((failed + 1)); \
	bash flow/wait_memory.sh $(SIGNOFF_MEMORY_GB) && \
	  signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD) --out $(SIGNOFF_OUT) | tee $(REPORTS)/signoff.txt || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-scan SCAN_CHECK_ODB=$(FINAL_ODB) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory scan-shift || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-grid ir-drop || failed=$$((failed + 1)); \
	$(if $(filter eco,$(LAYOUT)),$(MAKE) --no-print-directory masks || failed=$$((failed + 1));) \
	echo "make signoff: $$failed failed steps"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)

FORCE:

# layout picture, registers coloured by unit, with the macros and the M7 straps; of the placed design unless
# told otherwise, e.g. make picture PICTURE_ODB=build/flow/final.odb PICTURE_PNG=runs/images/final.png
PICTURE_ODB ?= $(PLACE_ODB)
PICTURE_PNG ?= runs/images/place.png
# PICTURE_WINDOW ("x0 y0 x1 y1" in um) zooms in, and PICTURE_NETS draws those nets' wires; the spares that
# SPARE_USED names are marked as a fix's cells
PICTURE_WINDOW ?=
PICTURE_NETS ?=
picture: $(PICTURE_ODB)
	PICTURE_NETS="$(PICTURE_NETS)" $(OPENROAD_PYTHON) runs/images/dump_boxes.py $(PICTURE_ODB) $(BUILD)/picture_boxes.txt
	klayout -zz -rd pic_boxes=$(BUILD)/picture_boxes.txt -rd pic_gds=$(BUILD)/picture_boxes.gds -rd pic_png=$(PICTURE_PNG) \
	  $(if $(PICTURE_WINDOW),-rd pic_window="$(PICTURE_WINDOW)") -r runs/images/draw_units.py

# clock tree picture, sinks coloured by their slow arrival, with the trunk, leaf, delay and macro buffers and the
# gate copies; of the final layout on its extracted parasitics unless told otherwise
CLOCK_PICTURE_ODB ?= $(FINAL_ODB)
CLOCK_PICTURE_SPEF ?= $(wildcard $(BUILD)/views/l2pf_ss.spef)
CLOCK_PICTURE_PNG ?= runs/images/clock_tree.png
clock-picture: $(CLOCK_PICTURE_ODB) | $(LIB_DIR)/.done
	CLOCK_ODB=$(CLOCK_PICTURE_ODB) CLOCK_SPEF=$(CLOCK_PICTURE_SPEF) CLOCK_BOXES=$(BUILD)/clock_boxes.txt $(OPENROAD) runs/images/dump_clock.tcl
	klayout -zz -rd pic_boxes=$(BUILD)/clock_boxes.txt -rd pic_gds=$(BUILD)/clock_boxes.gds -rd pic_png=$(CLOCK_PICTURE_PNG) -r runs/images/draw_clock.py

# setup slack lost from placement to the tree stage on its worst paths
TREE_LOSS_PATHS ?= 50
tree-loss: $(CTS_ODB) $(PLACE_ODB) | $(LIB_DIR)/.done $(LIB_DIR)/.fast
	rm -f $(REPORTS)/tree_loss_pairs.txt
	TREE_LOSS_ODB=$(CTS_ODB) TREE_LOSS_PAIRS=$(REPORTS)/tree_loss_pairs.txt TREE_LOSS_PATHS=$(TREE_LOSS_PATHS) $(OPENROAD) runs/tree_loss.tcl
	TREE_LOSS_ODB=$(PLACE_ODB) TREE_LOSS_PAIRS=$(REPORTS)/tree_loss_pairs.txt TREE_LOSS_REPORT=$(REPORTS)/tree_loss.txt $(OPENROAD) runs/tree_loss.tcl
	tail -1 $(REPORTS)/tree_loss.txt

# register groups' clock arrivals at the end of the tree stage against the balance, under the tree stage's
# clock wire and under the platform's
group-shift: $(CTS_ODB) | $(LIB_DIR)/.done $(LIB_DIR)/.fast
	for wire in tree platform; do GROUP_SHIFT_WIRE=$$wire $(OPENROAD) runs/group_shift.tcl; tail -1 $(REPORTS)/group_shift_$$wire.txt; done

# the test command of the project
ci:
	bash tests/ci.sh
.PHONY: picture clock-picture tree-loss group-shift ci signoff signoff-steps check-scan check-spares-placed scan-shift
