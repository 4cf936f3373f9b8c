# releases 1.8 and 1.9: the routed layout of release 1.7 with metal-only fixes on its spare cells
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

# metal-only fixes on the routed base, in release order, each on the database of the one before
# a fix script takes the spares that its _SPARES names, and the spare check holds those only to master,
# supplies and place; its new wires may take the layers that its _LAYERS names
# release 1.8: apb_ready held low at the port while the synchronized APB reset is asserted
apb_ready_reset_START := $(BASE_ODB)
apb_ready_reset_SPARES := spare_44_nor2_0
apb_ready_reset_LAYERS := M2-M3
# release 1.8's database, which this fix must write byte for byte, so that its sign-off carries over
apb_ready_reset_SHA256 := 94a3065dfbc95992804a5126f0864fe9aee1c5c183afb5fc224ff2da46bc2b15
# release 1.9: STATUS.config_busy reads 1 whenever STATUS.core_reset does
status_core_reset_START := $(BUILD)/metal_apb_ready_reset.odb
status_core_reset_SPARES := spare_44_and2_0
status_core_reset_LAYERS := M2-M3
METAL_FIXES := apb_ready_reset status_core_reset
export SPARE_USED := $(foreach fix,$(METAL_FIXES),$($(fix)_SPARES))

define metal_fix
$(BUILD)/stamps/metal_$(1): $($(1)_START) $(TECH_LEF) FORCE
	$$(call stamp,$($(1)_START) flow/eco/metal_eco.tcl flow/eco/metal_route.py flow/eco/fix_common.tcl flow/eco/$(1).tcl flow/eco_common.tcl $(TECH_LEF),$($(1)_SPARES) $($(1)_LAYERS) DRT_END_ITERATION=$(DRT_END_ITERATION))
$(BUILD)/metal_$(1).odb: $(BUILD)/stamps/metal_$(1) | $(TECH_LEF)
	@mkdir -p $(REPORTS)
	METAL_ECO_NAME=metal_$(1) METAL_ECO_START=$($(1)_START) METAL_ECO_SCRIPT=flow/eco/$(1).tcl METAL_ECO_SPARES="$($(1)_SPARES)" \
	  METAL_ECO_OPEN_ODB=$(BUILD)/metal_$(1)_open.odb METAL_ECO_OPEN_DEF=$(BUILD)/metal_$(1)_open.def \
	  $(OPENROAD) -log $(BUILD)/metal_$(1).log flow/eco/metal_eco.tcl
	METAL_ECO_NAME=metal_$(1) METAL_ECO_LAYERS=$($(1)_LAYERS) \
	  METAL_ECO_OPEN_ODB=$(BUILD)/metal_$(1)_open.odb METAL_ECO_OPEN_DEF=$(BUILD)/metal_$(1)_open.def \
	  METAL_ECO_ROUTED_ODB=$(BUILD)/metal_$(1)_scratch.odb METAL_ECO_ODB=$$@ \
	  $(OPENROAD_PYTHON) flow/eco/metal_route.py > $(BUILD)/metal_$(1)_route.log 2>&1 || { tail -20 $(BUILD)/metal_$(1)_route.log; rm -f $$@; exit 1; }
	$(if $($(1)_SHA256),echo "$($(1)_SHA256)  $$@" | sha256sum --check --status \
	  || { echo "metal fix $(1): $$@ differs from its release's database ($($(1)_SHA256))"; sha256sum $$@; rm -f $$@; exit 1; })
	$(OPENROAD_PYTHON) flow/eco/wire_diff.py $($(1)_START) $$@ | grep -v '^\[' > $(REPORTS)/metal_$(1)_wires.txt
	cat $(REPORTS)/metal_$(1)_summary.txt $(REPORTS)/metal_$(1)_wires.txt
endef
$(foreach fix,$(METAL_FIXES),$(eval $(call metal_fix,$(fix))))
METAL_ECO_ODB := $(BUILD)/metal_$(lastword $(METAL_FIXES)).odb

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

# masks of the fixes: the GDS of the release against the base's, layer by layer
$(REPORTS)/masks.txt: $(FINAL_GDS) $(BASE_ODB) flow/eco/mask_diff.py FORCE
	$(KLAYOUT_PYTHON) flow/eco/mask_diff.py $(BASE_FLOW)/final.gds $(FINAL_GDS) | tee $@
masks: $(REPORTS)/masks.txt

.PHONY: base metal-eco masks
