# hand-off views of the final database, one openroad session for each view and corner
VIEWS_ODB ?= $(BUILD)/final.odb
VIEWS_DIR := $(BUILD)/views

.PHONY: views views-lef views-lib views-spef views-netlist views-sdc

# abstract
$(VIEWS_DIR)/l2pf.lef: $(VIEWS_ODB) flow/views/abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@ $(OPENROAD) -log $(VIEWS_DIR)/abstract.log flow/views/abstract.tcl
views-lef: $(VIEWS_DIR)/l2pf.lef

# netlist
$(VIEWS_DIR)/l2pf.v: $(VIEWS_ODB) flow/views/netlist.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@ $(OPENROAD) -log $(VIEWS_DIR)/netlist.log flow/views/netlist.tcl
views-netlist: $(VIEWS_DIR)/l2pf.v

# parasitics
$(VIEWS_DIR)/l2pf_ss.spef $(VIEWS_DIR)/l2pf_ff.spef &: $(VIEWS_ODB) flow/views/spef.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -log $(VIEWS_DIR)/spef.log flow/views/spef.tcl
views-spef: $(VIEWS_DIR)/l2pf_ss.spef $(VIEWS_DIR)/l2pf_ff.spef

# timing models
# each corner has a session of its own, because with both loaded the fast model takes the slow clock-to-output
$(VIEWS_DIR)/l2pf_ss.lib: $(VIEWS_ODB) $(VIEWS_DIR)/l2pf_ss.spef flow/views/liberty.tcl flow/views/views.sdc constraints/func.sdc | $(LIB_DIR)/.done
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/l2pf_ss.spef VIEWS_CORNER=ss VIEWS_LIBS="$(SS_LIBS) $(MACRO_LIBS)" VIEWS_OUT=$@ \
	  $(OPENROAD) -log $(VIEWS_DIR)/liberty_ss.log flow/views/liberty.tcl
$(VIEWS_DIR)/l2pf_ff.lib: $(VIEWS_ODB) $(VIEWS_DIR)/l2pf_ff.spef flow/views/liberty.tcl flow/views/views.sdc constraints/func.sdc | $(LIB_DIR)/.fast
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/l2pf_ff.spef VIEWS_CORNER=ff VIEWS_LIBS="$(FF_LIBS) $(MACRO_LIBS)" VIEWS_OUT=$@ \
	  $(OPENROAD) -log $(VIEWS_DIR)/liberty_ff.log flow/views/liberty.tcl
views-lib: $(VIEWS_DIR)/l2pf_ss.lib $(VIEWS_DIR)/l2pf_ff.lib

# constraints of each mode, written on the slow corner
$(VIEWS_DIR)/l2pf_%.sdc: $(VIEWS_ODB) $(VIEWS_DIR)/l2pf_ss.spef flow/views/modes.tcl constraints/%.sdc | $(LIB_DIR)/.done
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/l2pf_ss.spef VIEWS_MODE=$* VIEWS_LIBS="$(SS_LIBS) $(MACRO_LIBS)" VIEWS_OUT=$@ \
	  $(OPENROAD) -log $(VIEWS_DIR)/sdc_$*.log flow/views/modes.tcl
views-sdc: $(VIEWS_DIR)/l2pf_func.sdc $(VIEWS_DIR)/l2pf_shift.sdc

views: views-lef views-lib views-spef views-netlist views-sdc

# read-back of the views in fresh OpenSTA sessions, with the kit's Liberty and no flow script
STA := sta -no_init -no_splash -threads $(THREADS) -exit
VIEWS_LIBS_ss = $(SS_LIBS) $(MACRO_LIBS)
VIEWS_LIBS_ff = $(FF_LIBS) $(MACRO_LIBS)
LIBERTY_CHECKS := $(foreach corner,ss ff,check-views-liberty-$(corner))
SDC_CHECKS := $(foreach mode,func shift,$(foreach corner,ss ff,check-views-sdc-$(mode)-$(corner)))

.PHONY: check-views $(LIBERTY_CHECKS) $(SDC_CHECKS)

# timing model against a fresh timing of the netlist, the corner's SPEF and the functional SDC
$(LIBERTY_CHECKS): check-views-liberty-%: $(VIEWS_DIR)/l2pf_%.lib $(VIEWS_DIR)/l2pf_%.spef $(VIEWS_DIR)/l2pf.v $(VIEWS_DIR)/l2pf_func.sdc flow/views/compare_liberty.tcl | $(LIB_DIR)/.done $(LIB_DIR)/.fast
	@mkdir -p $(VIEWS_DIR)/check
	VIEWS_NETLIST=$(VIEWS_DIR)/l2pf.v VIEWS_SPEF=$(VIEWS_DIR)/l2pf_$*.spef VIEWS_SDC=$(VIEWS_DIR)/l2pf_func.sdc \
	  VIEWS_LIB=$(VIEWS_DIR)/l2pf_$*.lib VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_TABLE=$(VIEWS_DIR)/check/liberty_$*.tsv \
	  $(STA) flow/views/compare_liberty.tcl > $(VIEWS_DIR)/check/liberty_$*.log || { tail -30 $(VIEWS_DIR)/check/liberty_$*.log; exit 1; }
	sed -n '/^ports /,$$p' $(VIEWS_DIR)/check/liberty_$*.log

# each mode's SDC in a session of its own at each corner, as stem MODE-CORNER
$(SDC_CHECKS): check-views-sdc-%: $(VIEWS_DIR)/l2pf.v $(VIEWS_DIR)/l2pf_ss.spef $(VIEWS_DIR)/l2pf_ff.spef $(VIEWS_DIR)/l2pf_func.sdc $(VIEWS_DIR)/l2pf_shift.sdc flow/views/check_sdc.tcl | $(LIB_DIR)/.done $(LIB_DIR)/.fast
	@mkdir -p $(VIEWS_DIR)/check
	VIEWS_NETLIST=$(VIEWS_DIR)/l2pf.v VIEWS_SPEF=$(VIEWS_DIR)/l2pf_$(lastword $(subst -, ,$*)).spef \
	  VIEWS_SDC=$(VIEWS_DIR)/l2pf_$(firstword $(subst -, ,$*)).sdc VIEWS_LIBS="$(VIEWS_LIBS_$(lastword $(subst -, ,$*)))" \
	  VIEWS_OUT=$(VIEWS_DIR)/check/sdc_$*.sdc \
	  $(STA) flow/views/check_sdc.tcl > $(VIEWS_DIR)/check/sdc_$*.log || { tail -30 $(VIEWS_DIR)/check/sdc_$*.log; exit 1; }
	sed -n '/^sdc: /,$$p' $(VIEWS_DIR)/check/sdc_$*.log

check-views: $(LIBERTY_CHECKS) $(SDC_CHECKS)
