# release 1.8: the routed layout of release 1.7 with a metal-only fix on its spare cells
# the base is rebuilt from the release 1.7 commit in a folder of its own and must match that release's
# database byte for byte, so that its closure carries over
BASE_COMMIT := 976acb5
BASE_FINAL_SHA256 := 831f8a7972e6a11b864452544088bd919c47a0075a5965fe1bf4bd5121f76a61
BASE_GDS_SHA256 := aa3f3128f72ed036d514b7326c443dacb8d0e1759f20aeb9853c2e06ab827439
BASE_DIR := build/base
BASE_FLOW := $(BASE_DIR)/source/build/flow
export BASE_ODB := $(BASE_FLOW)/final.odb

# the grid, placement, scan chains and spares are the base's
export PDN_ODB := $(BASE_FLOW)/pdn.odb
export PLACE_ODB := $(BASE_FLOW)/place.odb
export SCAN_ODB := $(BASE_FLOW)/scan.odb
export SPARES_ODB := $(BASE_FLOW)/spares.odb

# base
# the base's make runs without this make's variables, which would otherwise reach it through the environment
BASE_ENV := env -i PATH="$$PATH" HOME="$$HOME" LANG="$${LANG:-C.UTF-8}" TERM="$${TERM:-xterm}" FLOW_HOME="$(FLOW_HOME)" \
	$(if $(TMPDIR),TMPDIR="$(TMPDIR)")
$(BASE_DIR)/stamps/source: FORCE
	$(call stamp,/dev/null,$(BASE_COMMIT) $(BASE_FINAL_SHA256) $(BASE_GDS_SHA256))
$(BASE_ODB): $(BASE_DIR)/stamps/source
	rm -rf $(BASE_DIR)/source
	mkdir -p $(BASE_DIR)/source
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	$(BASE_ENV) $(MAKE) --no-print-directory -C $(BASE_DIR)/source build/flow/final.odb build/flow/final.gds > $(BASE_DIR)/build.log 2>&1 \
	  || { tail -30 $(BASE_DIR)/build.log; echo "base: the build of $(BASE_COMMIT) failed (log: $(BASE_DIR)/build.log)"; exit 1; }
	@echo "$(BASE_FINAL_SHA256)  $@" | sha256sum --check --status \
	  || { echo "base: $@ differs from the release database ($(BASE_FINAL_SHA256))"; sha256sum $@; exit 1; }
	@echo "$(BASE_GDS_SHA256)  $(BASE_FLOW)/final.gds" | sha256sum --check --status \
	  || { echo "base: $(BASE_FLOW)/final.gds differs from the release GDS ($(BASE_GDS_SHA256))"; sha256sum $(BASE_FLOW)/final.gds; exit 1; }
	@echo "base: $@ and its GDS equal the release's"
base: $(BASE_ODB)

# metal-only fix on the routed base: spares rewired, and new wires and vias on the changed nets alone
# the fix script names its spares in SPARE_USED, which the spare check then holds only to master, supplies and place
METAL_ECO_SCRIPT := flow/eco/apb_ready_reset.tcl
export SPARE_USED := spare_44_nor2_0
# the layers that the new wires may take; every other layer keeps the base's masks
export METAL_ECO_LAYERS := M2-M3
METAL_ECO_SETTINGS = $(foreach name,SPARE_USED METAL_ECO_LAYERS DRT_END_ITERATION,$(name)=$($(name)))
METAL_ECO_ODB := $(BUILD)/metal_eco.odb
$(BUILD)/stamps/metal_eco: $(BASE_ODB) $(TECH_LEF) FORCE
	$(call stamp,$(BASE_ODB) flow/eco/metal_eco.tcl flow/eco/metal_route.py $(METAL_ECO_SCRIPT) flow/eco_common.tcl $(TECH_LEF),$(METAL_ECO_SETTINGS))
$(METAL_ECO_ODB): $(BUILD)/stamps/metal_eco | $(TECH_LEF)
	@mkdir -p $(REPORTS)
	METAL_ECO_SCRIPT=$(METAL_ECO_SCRIPT) METAL_ECO_OPEN_ODB=$(BUILD)/metal_eco_open.odb METAL_ECO_OPEN_DEF=$(BUILD)/metal_eco_open.def \
	  $(OPENROAD) -log $(BUILD)/metal_eco.log flow/eco/metal_eco.tcl
	METAL_ECO_OPEN_ODB=$(BUILD)/metal_eco_open.odb METAL_ECO_OPEN_DEF=$(BUILD)/metal_eco_open.def METAL_ECO_ROUTED_ODB=$(BUILD)/metal_eco_scratch.odb \
	  METAL_ECO_ODB=$@ $(OPENROAD_PYTHON) flow/eco/metal_route.py > $(BUILD)/metal_route.log 2>&1 || { tail -20 $(BUILD)/metal_route.log; rm -f $@; exit 1; }
	$(OPENROAD_PYTHON) flow/eco/wire_diff.py $(BASE_ODB) $@ | grep -v '^\[' > $(REPORTS)/metal_eco_wires.txt
	cat $(REPORTS)/metal_eco_summary.txt $(REPORTS)/metal_eco_wires.txt
# the final stage waits for the timing of the paths through the used spares
METAL_ECO_TIMING := $(REPORTS)/metal_eco_timing.txt
$(BUILD)/stamps/metal_eco_timing: $(METAL_ECO_ODB) FORCE
	$(call stamp,$(METAL_ECO_ODB) flow/eco/metal_eco_timing.tcl flow/eco_common.tcl flow/corners.tcl $(FLOW_SDC),RCX_RULES=$(RCX_RULES) SPARE_USED=$(SPARE_USED))
$(METAL_ECO_TIMING): $(BUILD)/stamps/metal_eco_timing | $(LIB_DIR)/.done $(LIB_DIR)/.fast
	METAL_ECO_ODB=$(METAL_ECO_ODB) METAL_ECO_TIMING=$@ $(OPENROAD) -log $(BUILD)/metal_eco_timing.log flow/eco/metal_eco_timing.tcl
metal-eco: $(METAL_ECO_TIMING)

$(BUILD)/stamps/final: $(METAL_ECO_ODB) $(METAL_ECO_TIMING) FORCE
	$(call stamp,$(METAL_ECO_ODB) flow/finish.tcl flow/corners.tcl $(FLOW_SDC),$(FINAL_SETTINGS))
$(FINAL_ODB): $(BUILD)/stamps/final
	ECO_ODB=$(METAL_ECO_ODB) $(OPENROAD) -log $(BUILD)/final.log flow/finish.tcl
final: $(FINAL_GDS)

# masks of the fix: the GDS of the release against the base's, layer by layer
$(REPORTS)/masks.txt: $(FINAL_GDS) $(BASE_ODB) flow/eco/mask_diff.py FORCE
	$(KLAYOUT_PYTHON) flow/eco/mask_diff.py $(BASE_FLOW)/final.gds $(FINAL_GDS) | tee $@
masks: $(REPORTS)/masks.txt

.PHONY: base metal-eco masks
