# =============================================================================
# report.mk : worst setup and hold paths per mode
# =============================================================================

.PHONY: worst-paths

# =============================================================================
# Inputs
# =============================================================================
# The target names no stage file as a prerequisite, so it never starts a
# flow stage. A missing view fails the session that reads it.
WORST_STAGE   ?= 7_eco
WORST_BASE    ?= $(BUILD_DIR)/$(WORST_STAGE)
WORST_DIR     ?= $(BUILD_DIR)/worst_paths
WORST_SDC_DIR ?= constraints
WORST_THREADS ?= 2

WORST_MODES   := func shift capture
WORST_CORNERS := SS FF

# =============================================================================
# Sessions
# =============================================================================
# one session a mode and corner, WORST_THREADS of them at a time
worst-paths:
	@mkdir -p $(WORST_DIR)
	@echo "WORST: views $(WORST_BASE).{odb,spef}, logs in $(WORST_DIR)"
	@for mode in $(WORST_MODES); do \
	  for corner in $(WORST_CORNERS); do \
	    env WORST_DB=$(WORST_BASE).odb WORST_SPEF=$(WORST_BASE).spef WORST_SDC_DIR=$(WORST_SDC_DIR) \
	      WORST_WORK=$(WORST_DIR)/liberty WORST_MODE=$$mode WORST_CORNER=$$corner \
	      openroad -exit -no_init -threads 1 scripts/worst_paths.tcl > $(WORST_DIR)/$${mode}_$$corner.log 2>&1 & \
	    if [ $$(jobs -r | wc -l) -ge $(WORST_THREADS) ]; then wait -n; fi; \
	  done; \
	done; wait
	@# tables, then the verdict
	@failed=""; \
	for mode in $(WORST_MODES); do \
	  for corner in $(WORST_CORNERS); do \
	    log=$(WORST_DIR)/$${mode}_$$corner.log; \
	    echo ""; \
	    grep -h "^mode \|^$$mode  *$$corner " $$log || true; \
	    grep -h "^WORST" $$log || echo "WORST FAIL: $$mode $$corner: no verdict in $$log"; \
	    grep -q "^WORST DONE" $$log || failed="$$failed $${mode}_$$corner"; \
	  done; \
	done; \
	echo ""; \
	if [ -n "$$failed" ]; then echo "WORST FAIL:$$failed"; exit 1; fi; \
	echo "WORST DONE: $(words $(WORST_MODES)) modes at $(WORST_CORNERS), path details in $(WORST_DIR)/*.log"
