# the project's own checks, on the final layout unless told otherwise
CHECK_ODB ?= $(BUILD)/final.odb
CHECK_GDS ?= $(BUILD)/final.gds
# extracted parasitics for the clock tree where the views have them, else the placement estimate
CHECK_SPEF ?= $(wildcard $(BUILD)/views/l2pf_ss.spef)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_CHECKS := check-four-state check-counter-reset check-slvt check-layers check-utilization check-clock-tree check-abstract check-views check-spares

.PHONY: own-checks $(OWN_CHECKS)

check-four-state:
	bash tests/checks/four_state_reset/run.sh

# a core reset at every core cycle around a counter read
check-counter-reset:
	bash tests/checks/counter_reset/run.sh

check-slvt: $(CHECK_ODB)
	$(OPENROAD_PYTHON) tests/checks/slvt_share.py $(CHECK_ODB)

check-layers: $(CHECK_GDS)
	$(KLAYOUT_PYTHON) tests/checks/layer_check.py $(CHECK_GDS)

check-utilization: $(CHECK_ODB)
	$(OPENROAD_PYTHON) tests/checks/utilization.py $(CHECK_ODB)

# the specification's register clock skew of clk at SS, without deliberate offsets
CLOCK_SKEW_LIMIT_PS ?= 45
check-clock-tree: $(CHECK_ODB) | $(LIB_DIR)/.done $(TECH_LEF)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) $(OPENROAD) tests/checks/clock_tree.tcl

# abstract against the netlist view and the layout
check-abstract: $(VIEWS_DIR)/l2pf.lef $(VIEWS_DIR)/l2pf.v $(CHECK_GDS)
	$(KLAYOUT_PYTHON) tests/checks/abstract_check.py $(VIEWS_DIR)/l2pf.lef $(VIEWS_DIR)/l2pf.v $(CHECK_GDS)

check-spares: $(CHECK_ODB)
	$(OPENROAD_PYTHON) tests/checks/spares.py $(CHECK_ODB)

# the spare check on copies with one spare output loaded and with one spare input off its tie net, which must
# fail on that item alone
SPARES_REWIRED := $(BUILD)/spares_rewired
check-spares-rewired: $(CHECK_ODB)
	@mkdir -p $(SPARES_REWIRED)
	for variant in outputs inputs; do \
	  $(OPENROAD_PYTHON) tests/checks/spares_rewire.py $(CHECK_ODB) $$variant $(SPARES_REWIRED)/$$variant.odb; \
	  if $(OPENROAD_PYTHON) tests/checks/spares.py $(SPARES_REWIRED)/$$variant.odb > $(SPARES_REWIRED)/$$variant.log; then \
	    echo "spares rewired: the check passed on the $$variant copy"; exit 1; fi; \
	  grep '^FAIL' $(SPARES_REWIRED)/$$variant.log; \
	  grep -q "^FAIL $$variant:" $(SPARES_REWIRED)/$$variant.log; \
	  grep -qx 'spare check: 1 failed' $(SPARES_REWIRED)/$$variant.log; \
	done

# every check runs, and a crash counts as a failure like a FAIL line
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "FAIL $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]
