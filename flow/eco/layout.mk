# release 1.6: the routed layout of release 1.5 with the functional ECO of the counter request toggle
# the base is rebuilt from the release 1.5 commit in a folder of its own and must match that release's
# database byte for byte, so that its closure carries over
BASE_COMMIT := 83b6566
BASE_FINAL_SHA256 := 3510a584b65b41e102dd8f00ed8b2211baff35666fbe402768fbd9a365e4debf
BASE_DIR := build/base
BASE_FLOW := $(BASE_DIR)/source/build/flow
export BASE_ODB := $(BASE_FLOW)/final.odb

# the grid, placement and scan chains are the base's
export PDN_ODB := $(BASE_FLOW)/pdn.odb
export PLACE_ODB := $(BASE_FLOW)/place.odb
export SCAN_ODB := $(BASE_FLOW)/scan.odb

# base
# the base's make runs without this make's variables, which would otherwise reach it through the environment
BASE_ENV := env -i PATH="$$PATH" HOME="$$HOME" LANG="$${LANG:-C.UTF-8}" TERM="$${TERM:-xterm}" FLOW_HOME="$(FLOW_HOME)" \
	$(if $(TMPDIR),TMPDIR="$(TMPDIR)")
$(BASE_DIR)/stamps/source: FORCE
	$(call stamp,/dev/null,$(BASE_COMMIT) $(BASE_FINAL_SHA256))
$(BASE_ODB): $(BASE_DIR)/stamps/source
	rm -rf $(BASE_DIR)/source
	mkdir -p $(BASE_DIR)/source
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	$(BASE_ENV) $(MAKE) --no-print-directory -C $(BASE_DIR)/source build/flow/final.odb > $(BASE_DIR)/build.log 2>&1 \
	  || { tail -30 $(BASE_DIR)/build.log; echo "base: the build of $(BASE_COMMIT) failed (log: $(BASE_DIR)/build.log)"; exit 1; }
	@echo "$(BASE_FINAL_SHA256)  $@" | sha256sum --check --status \
	  || { echo "base: $@ differs from the release database ($(BASE_FINAL_SHA256))"; sha256sum $@; exit 1; }
	@echo "base: $@ equals the release database"
base: $(BASE_ODB)

# functional ECO on the routed base, with its timing on the extracted result
LOGIC_ECO_SETTINGS = $(foreach name,FILL_CELLS GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER DRT_END_ITERATION RCX_RULES,$(name)=$($(name)))
ECO_SCRIPT := flow/eco/counter_request.tcl
LOGIC_ECO_ODB := $(BUILD)/logic_eco.odb
$(BUILD)/stamps/logic_eco: $(BASE_ODB) FORCE
	$(call stamp,$(BASE_ODB) flow/eco/logic_eco.tcl $(ECO_SCRIPT) flow/eco_common.tcl flow/corners.tcl $(FLOW_SDC),$(LOGIC_ECO_SETTINGS))
$(LOGIC_ECO_ODB): $(BUILD)/stamps/logic_eco | $(LIB_DIR)/.done $(LIB_DIR)/.fast $(TECH_LEF)
	@mkdir -p $(REPORTS)
	ECO_SCRIPT=$(ECO_SCRIPT) LOGIC_ECO_ODB=$@ $(OPENROAD) -log $(BUILD)/logic_eco.log flow/eco/logic_eco.tcl
	cat $(REPORTS)/logic_eco_summary.txt
# the final stage waits for the timing of the paths through the new cells
LOGIC_ECO_TIMING := $(REPORTS)/logic_eco_timing.txt
$(BUILD)/stamps/logic_eco_timing: $(LOGIC_ECO_ODB) FORCE
	$(call stamp,$(LOGIC_ECO_ODB) flow/eco/logic_eco_timing.tcl flow/eco_common.tcl flow/corners.tcl $(FLOW_SDC),RCX_RULES=$(RCX_RULES))
$(LOGIC_ECO_TIMING): $(BUILD)/stamps/logic_eco_timing
	LOGIC_ECO_ODB=$(LOGIC_ECO_ODB) LOGIC_ECO_TIMING=$@ $(OPENROAD) -log $(BUILD)/logic_eco_timing.log flow/eco/logic_eco_timing.tcl
logic-eco: $(LOGIC_ECO_TIMING)

$(BUILD)/stamps/final: $(LOGIC_ECO_ODB) $(LOGIC_ECO_TIMING) FORCE
	$(call stamp,$(LOGIC_ECO_ODB) flow/finish.tcl flow/corners.tcl $(FLOW_SDC),$(FINAL_SETTINGS))
$(FINAL_ODB): $(BUILD)/stamps/final
	ECO_ODB=$(LOGIC_ECO_ODB) $(OPENROAD) -log $(BUILD)/final.log flow/finish.tcl
final: $(FINAL_GDS)

.PHONY: base logic-eco
