# =============================================================================
# checks.mk : the block's own checks on the final layout
# =============================================================================

.PHONY: own-checks

# =============================================================================
# Inputs
# =============================================================================
# The ECO's views once the ECO has written its GDS, the final views before.
# The target names no stage file as a prerequisite, so it never starts a
# flow stage. A missing view fails the check that reads it.
CHECK_STAGE        ?= $(if $(wildcard $(BUILD_DIR)/7_eco.gds),7_eco,6_final)
OWN_CHECKS_BASE    ?= $(BUILD_DIR)/$(CHECK_STAGE)
OWN_CHECKS_DIR     ?= $(BUILD_DIR)/checks
OWN_CHECKS_CHAINS  ?= $(wildcard $(BUILD_DIR)/reports/scan_chains.tcl)
OWN_CHECKS_SDC_DIR ?= constraints
OWN_CHECKS_THREADS ?= 6
OWN_RESET_DESIGN   ?= design.json

# The simulations' seeds are fixed, so that a run repeats exactly. With
# OWN_SEEDS=random each script draws its own and prints them.
OWN_SEEDS          ?= fixed
ifeq ($(OWN_SEEDS),fixed)
OWN_SCAN_SEED      := --seed 20261
OWN_CAPTURE_SEEDS  := --seeds 11 23 37
OWN_RESET_SEEDS    := --seeds 41 53 67
endif

OWN_CHECKS_MODES   := func shift capture
OWN_CHECKS_CORNERS := SS TT FF

# =============================================================================
# Checks
# =============================================================================
# Each check writes its log and its exit status. Every check runs even when
# an earlier one fails, and the last step fails if any did.
define own_check
	@echo "CHECKS: $(1)"
	@$(2) > $(OWN_CHECKS_DIR)/$(1).log 2>&1; echo $$? > $(OWN_CHECKS_DIR)/$(1).status
	@grep -h "^[A-Z]* \(PASS\|FAIL\)" $(OWN_CHECKS_DIR)/$(1).log | tail -3 || true
endef

OWN_SCAN_CHAINS := $(if $(OWN_CHECKS_CHAINS),--chains $(OWN_CHECKS_CHAINS))

own-checks:
	@mkdir -p $(OWN_CHECKS_DIR)
	@rm -f $(OWN_CHECKS_DIR)/*.status
	@echo "CHECKS: views $(OWN_CHECKS_BASE).{odb,v,spef}, logs in $(OWN_CHECKS_DIR)"
	$(call own_check,scan_shift,python3 scripts/scan_shift_sim.py $(OWN_CHECKS_BASE).v $(OWN_SCAN_CHAINS) $(OWN_SCAN_SEED) \
	  --work $(OWN_CHECKS_DIR)/scan_shift)
	$(call own_check,capture,python3 scripts/capture_sim.py $(OWN_CHECKS_BASE).v $(OWN_CAPTURE_SEEDS) \
	  --work $(OWN_CHECKS_DIR)/capture)
	$(call own_check,reset_xcheck,python3 scripts/reset_xcheck.py --netlist $(OWN_CHECKS_BASE).v $(OWN_RESET_SEEDS) \
	  --work $(OWN_CHECKS_DIR)/reset_xcheck)
	$(call own_check,reset_xcheck_rtl,python3 scripts/reset_xcheck.py --design $(OWN_RESET_DESIGN) $(OWN_RESET_SEEDS) \
	  --work $(OWN_CHECKS_DIR)/reset_xcheck_rtl)
	$(call own_check,design_figures,env FIGURES_DB=$(OWN_CHECKS_BASE).odb \
	  openroad -exit -no_init -threads 1 scripts/design_figures.tcl)
	$(call own_check,clock_tree,env THREADS=$(OWN_CHECKS_THREADS) REPORTS_DIR=$(OWN_CHECKS_DIR) \
	  CLOCK_DB=$(OWN_CHECKS_BASE).odb CLOCK_PARASITICS=$(OWN_CHECKS_BASE).spef CLOCK_SDC_DIR=$(OWN_CHECKS_SDC_DIR) \
	  openroad -exit -no_init -threads 1 scripts/check_clock_tree.tcl)
	@# pulse gates, one session a mode and corner, the corners of a mode side by side
	@mkdir -p $(OWN_CHECKS_DIR)/pulse_gates
	@echo "CHECKS: pulse_gates"
	@for mode in $(OWN_CHECKS_MODES); do \
	  for corner in $(OWN_CHECKS_CORNERS); do \
	    env PULSE_DB=$(OWN_CHECKS_BASE).odb PULSE_SPEF=$(OWN_CHECKS_BASE).spef PULSE_SDC_DIR=$(OWN_CHECKS_SDC_DIR) \
	      PULSE_MODE=$$mode PULSE_CORNER=$$corner openroad -exit -no_init -threads 1 scripts/check_pulse_gates.tcl \
	      > $(OWN_CHECKS_DIR)/pulse_gates/$${mode}_$$corner.log 2>&1 & \
	    if [ $$(jobs -r | wc -l) -ge $(OWN_CHECKS_THREADS) ]; then wait -n; fi; \
	  done; \
	done; wait
	@failed=0; \
	for mode in $(OWN_CHECKS_MODES); do \
	  for corner in $(OWN_CHECKS_CORNERS); do \
	    log=$(OWN_CHECKS_DIR)/pulse_gates/$${mode}_$$corner.log; \
	    grep -h "^$$mode \|^PULSE" $$log || echo "PULSE FAIL: $$mode $$corner: no verdict in $$log"; \
	    grep -q "^PULSE PASS" $$log || failed=1; \
	  done; \
	done > $(OWN_CHECKS_DIR)/pulse_gates.log; \
	echo $$failed > $(OWN_CHECKS_DIR)/pulse_gates.status
	@grep -h "^PULSE \(PASS\|FAIL\)" $(OWN_CHECKS_DIR)/pulse_gates.log
	@# scan_en against the first capture pulse, one session a corner
	@mkdir -p $(OWN_CHECKS_DIR)/scan_enable
	@echo "CHECKS: scan_enable"
	@for corner in $(OWN_CHECKS_CORNERS); do \
	  env ENABLE_DB=$(OWN_CHECKS_BASE).odb ENABLE_SPEF=$(OWN_CHECKS_BASE).spef ENABLE_CORNER=$$corner \
	    openroad -exit -no_init -threads 1 scripts/check_scan_enable.tcl \
	    > $(OWN_CHECKS_DIR)/scan_enable/$$corner.log 2>&1 & \
	done; wait
	@failed=0; \
	for corner in $(OWN_CHECKS_CORNERS); do \
	  log=$(OWN_CHECKS_DIR)/scan_enable/$$corner.log; \
	  grep -h "^[a-z_]*clk \|^ENABLE" $$log || echo "ENABLE FAIL: $$corner: no verdict in $$log"; \
	  grep -q "^ENABLE PASS" $$log || failed=1; \
	done > $(OWN_CHECKS_DIR)/scan_enable.log; \
	echo $$failed > $(OWN_CHECKS_DIR)/scan_enable.status
	@grep -h "^ENABLE \(PASS\|FAIL\)" $(OWN_CHECKS_DIR)/scan_enable.log
	$(call own_check,gate_activity,python3 scripts/gate_activity.py --models $(GATE_MODELS) \
	  --work $(OWN_CHECKS_DIR)/gate_activity)
	@# verdict
	@failed=""; \
	for check in scan_shift capture reset_xcheck reset_xcheck_rtl design_figures clock_tree pulse_gates scan_enable \
	  gate_activity; do \
	  status=$$(cat $(OWN_CHECKS_DIR)/$$check.status 2>/dev/null || echo missing); \
	  [ "$$status" = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS: every own check of $(OWN_CHECKS_BASE)"

# =============================================================================
# Clock gate activity
# =============================================================================
# Both build the testbench with the kit cell models that the sign-off run
# wrote beside its own bench build.
GATE_MODELS ?= $(or $(wildcard build/signoff/$(DESIGN)/bench/models.sv),build/signoff/ci_function/bench/models.sv)

.PHONY: gate-activity gate-mutant

gate-activity:
	python3 scripts/gate_activity.py --models $(GATE_MODELS) --work $(BUILD_DIR)/gate_activity

gate-mutant:
	bash scripts/gate_mutant.sh $(BUILD_DIR)/gate_mutant $(GATE_MODELS)

# =============================================================================
# Power before routing
# =============================================================================
# The sign-off power check simulates the workload on the stage's netlist and
# writes each pin's activity before it extracts, and on an unrouted database
# it stops at the extraction. The estimate reads that activity with the
# placement's parasitics.
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_OUT   := build/signoff/estimate_$(notdir $(BUILD_DIR))_$(ESTIMATE_STAGE)

.PHONY: power-estimate

power-estimate:
	-signoff run signoff/$(DESIGN).toml --only power -j 2 -D build=$(BUILD_DIR) -D stage=$(ESTIMATE_STAGE) \
	  --out $(ESTIMATE_OUT) > $(BUILD_DIR)/power_estimate_signoff.log 2>&1
	@test -s $(ESTIMATE_OUT)/activity/activity.tcl || \
	  { echo "ESTIMATE FAIL: no activity in $(ESTIMATE_OUT)"; exit 1; }
	ESTIMATE_DB=$(BUILD_DIR)/$(ESTIMATE_STAGE).odb ESTIMATE_ACTIVITY=$(ESTIMATE_OUT)/activity/activity.tcl \
	  $(OPENROAD) scripts/power_estimate.tcl | grep -v "^\[\(WARNING\|INFO\)"
