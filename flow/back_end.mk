# =============================================================================
# back_end.mk : clock tree, routing, final views and ECO stages
# =============================================================================

.PHONY: cts route finish eco check-clock-tree count-hold-buffers

# =============================================================================
# Stage inputs
# =============================================================================
CTS_INPUTS    := $(OPENROAD_INPUTS) flow/lib/cts.tcl flow/$(DESIGN)/clock.tcl \
                 scripts/scan_insert.tcl scripts/scan_reorder.tcl
ROUTE_INPUTS  := $(OPENROAD_INPUTS) flow/lib/route.tcl flow/$(DESIGN)/clock.tcl \
                 flow/$(DESIGN)/route.tcl
FINISH_INPUTS := $(OPENROAD_INPUTS) flow/lib/finish.tcl
ECO_INPUTS    := $(OPENROAD_INPUTS) flow/lib/eco.tcl flow/lib/eco_extract.tcl flow/lib/eco_vt.tcl \
                 flow/lib/finish.tcl \
                 scripts/eco_vt_recover.tcl scripts/compare_wiring.py scripts/eco_route_whole.tcl \
                 flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/route.tcl flow/$(DESIGN)/eco.tcl

$(STAMPS_DIR)/cts.md5: FORCE
	$(call stamp,$(CTS_INPUTS),$(FLOW_SDC))
$(STAMPS_DIR)/route.md5: FORCE
	$(call stamp,$(ROUTE_INPUTS),$(FLOW_SDC))
$(STAMPS_DIR)/finish.md5: FORCE
	$(call stamp,$(FINISH_INPUTS),$(FLOW_SDC))
$(STAMPS_DIR)/eco.md5: FORCE
	$(call stamp,$(ECO_INPUTS),$(FLOW_SDC))

# =============================================================================
# Stages
# =============================================================================
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_3_place.odb $(STAMPS_DIR)/cts.md5
	$(call run,$(OPENROAD) flow/lib/cts.tcl,4_cts)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb $(STAMPS_DIR)/route.md5
	$(call run,$(OPENROAD) flow/lib/route.tcl,5_route)

# The GDS is the last file that the stage writes.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/5_route.odb $(STAMPS_DIR)/finish.md5
	$(call run,$(OPENROAD) flow/lib/finish.tcl,6_final)

# The ECO starts from the final database and its extraction. Each pass
# (flow/lib/eco.tcl) repairs on its input's extraction and, where it
# changed any net, routes the whole block again along its global routes; a
# further pass may repair on the new wiring's extraction, up to ECO_PASSES,
# and one is the default. The threshold-voltage repairs and the leakage
# recovery (flow/lib/eco_vt.tcl), which change no wire, then run on the
# last pass's extraction. The stage writes its own final views as 7_eco.
# ECO_START_PASS resumes the stage at a later pass, on the database and
# extraction that the pass before it left in the build folder.
ECO_PASSES     ?= 1
ECO_START_PASS ?= 1

$(BUILD_DIR)/7_eco.gds: $(BUILD_DIR)/6_final.gds $(STAMPS_DIR)/eco.md5
	@mkdir -p $(LOGS_DIR) $(REPORTS_DIR)
	@rm -f $(BUILD_DIR)/7_eco_last.txt
	@pass=$(ECO_START_PASS); \
	if [ $$pass -eq 1 ]; then input=6_final; else input=7_eco_pass$$((pass - 1)); fi; \
	for file in $(BUILD_DIR)/$$input.odb $(BUILD_DIR)/$$input.spef; do \
	  [ -f $$file ] || { echo "FLOW: ECO pass $$pass needs $$file"; exit 1; }; \
	done; \
	if [ $$pass -gt 1 ]; then \
	  echo "FLOW: ECO resumed at pass $$pass on $$input ($$(cat $(BUILD_DIR)/$$input.status))"; \
	  [ "$$(cat $(BUILD_DIR)/$$input.status)" = whole ] || { echo "FLOW: $$input did not route the whole block"; exit 1; }; \
	fi; \
	rm -f $(BUILD_DIR)/7_eco_pass$$pass*.status; \
	while :; do \
	  echo "FLOW: 7_eco_pass$$pass"; \
	  ECO_PASS=$$pass ECO_INPUT=$$input $(OPENROAD) flow/lib/eco.tcl > $(LOGS_DIR)/7_eco_pass$$pass.log 2>&1 \
	    || { tail -40 $(LOGS_DIR)/7_eco_pass$$pass.log; exit 1; }; \
	  status=$$(cat $(BUILD_DIR)/7_eco_pass$$pass.status) || exit 1; \
	  echo "FLOW: ECO pass $$pass: $$status"; \
	  input=7_eco_pass$$pass; \
	  echo "FLOW: 7_eco_extract$$pass"; \
	  EXTRACT_INPUT=$$input $(OPENROAD) flow/lib/eco_extract.tcl > $(LOGS_DIR)/7_eco_extract$$pass.log 2>&1 \
	    || { tail -40 $(LOGS_DIR)/7_eco_extract$$pass.log; exit 1; }; \
	  case $$status in \
	    clean) break ;; \
	    whole) [ $$pass -lt $(ECO_PASSES) ] || { echo "FLOW: ECO pass $$pass routed the whole block, and it is the last"; break; } ;; \
	    *) echo "FLOW: ECO pass $$pass wrote no status"; exit 1 ;; \
	  esac; \
	  pass=$$((pass + 1)); \
	done; \
	echo $$input > $(BUILD_DIR)/7_eco_last.txt
	$(call run,ECO_INPUT=$$(cat $(BUILD_DIR)/7_eco_last.txt) $(OPENROAD) flow/lib/eco_vt.tcl,7_eco_route)
	$(call run,FINISH_INPUT=7_eco_route FINISH_OUTPUT=7_eco $(OPENROAD) flow/lib/finish.tcl,7_eco)

cts:    $(BUILD_DIR)/4_cts.odb
route:  $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/6_final.gds
eco:    $(BUILD_DIR)/7_eco.gds

# =============================================================================
# Measurements
# =============================================================================
# Insertion delay and skew of core_clk and pix_clk in every mode and corner,
# from the final database and its SPEF. Each mode and corner runs in a
# session of its own, THREADS at a time.
CLOCK_STAGE ?= 6_final

check-clock-tree: $(BUILD_DIR)/$(CLOCK_STAGE).gds
	$(call run,CLOCK_DB=$(BUILD_DIR)/$(CLOCK_STAGE).odb CLOCK_PARASITICS=$(BUILD_DIR)/$(CLOCK_STAGE).spef \
	  openroad -exit -no_init -threads 1 scripts/check_clock_tree.tcl,check_clock_tree)
	@grep "^CLOCK\|^clock \|^core_clk\|^pix_clk" $(LOGS_DIR)/check_clock_tree.log

# Hold buffers by endpoint class on the ECO's database
count-hold-buffers: $(BUILD_DIR)/7_eco.gds
	$(call run,CHECK_DB=$(BUILD_DIR)/7_eco.odb $(OPENROAD) scripts/count_hold_buffers.tcl,count_hold_buffers)
	@grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components" $(LOGS_DIR)/count_hold_buffers.log

# =============================================================================
# Sign-off
# =============================================================================
# The whole block from a clean checkout: every stage to the ECO's GDS, the
# sign-off command on it, the block's own checks, the hand-off views with
# the pin order compared against the committed table, and the worst paths.
.PHONY: signoff
SIGNOFF_OUT  ?= build/signoff/$(DESIGN)
SIGNOFF_ARGS ?=

signoff: $(BUILD_DIR)/7_eco.gds
	python3 scripts/power_sources.py $(BUILD_DIR)/7_eco.def -o $(BUILD_DIR)/power_sources.toml
	@grep -v "^#" $(BUILD_DIR)/power_sources.toml > $(BUILD_DIR)/power_sources.points
	@grep -v "^#" signoff/$(DESIGN).sources.toml | cmp -s - $(BUILD_DIR)/power_sources.points || \
	  { echo "SOURCES FAIL: signoff/$(DESIGN).sources.toml differs from the points of $(BUILD_DIR)/7_eco.def"; exit 1; }
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) own-checks CHECK_STAGE=7_eco || status=$$?; \
	$(MAKE) views || status=$$?; \
	$(MAKE) worst-paths || status=$$?; \
	exit $${status:-0}
