# =============================================================================
# Makefile : strahan_fsc flow from RTL to the placed database
# =============================================================================

DESIGN       ?= strahan_fsc
THREADS      ?= 8
BUILD_DIR    ?= build/$(DESIGN)
FLOW_SDC     ?= constraints/flow.sdc
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RTL_FILES    ?= rtl/fsc_pkg.sv $(filter-out rtl/fsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

REPORTS_DIR  := $(BUILD_DIR)/reports
LOGS_DIR     := $(BUILD_DIR)/logs
STAMPS_DIR   := $(BUILD_DIR)/stamps

export DESIGN THREADS BUILD_DIR REPORTS_DIR FLOW_SDC PLATFORM_DIR RTL_FILES
export TMPDIR := /tmp

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: synth floorplan place_gp scan place ci-flow check-floorplan clean-flow FORCE

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# =============================================================================
# Stage inputs
# =============================================================================
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the md5 of the stage's files and settings and is rewritten
# only when that differs, so a fresh checkout redoes nothing.
COMMON_INPUTS    := flow/lib/platform.tcl flow/$(DESIGN)/setup.tcl
OPENROAD_INPUTS  := $(COMMON_INPUTS) flow/lib/common.tcl $(FLOW_SDC)
SYNTH_INPUTS     := $(COMMON_INPUTS) flow/synth/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := $(OPENROAD_INPUTS) flow/lib/floorplan.tcl flow/$(DESIGN)/floorplan.tcl \
                    flow/$(DESIGN)/pdn.tcl scripts/scan_insert.tcl rtl/fsc_pkg.sv
PLACE_GP_INPUTS  := $(OPENROAD_INPUTS) flow/lib/place_gp.tcl flow/$(DESIGN)/place.tcl
SCAN_INPUTS      := $(OPENROAD_INPUTS) flow/lib/scan.tcl flow/$(DESIGN)/place.tcl \
                    scripts/scan_insert.tcl rtl/fsc_pkg.sv
PLACE_INPUTS     := $(OPENROAD_INPUTS) flow/lib/place.tcl flow/$(DESIGN)/place.tcl

define stamp
	@mkdir -p $(STAMPS_DIR)
	@{ echo "$(2)"; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "FLOW: inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS_DIR)/synth.md5: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES))
$(STAMPS_DIR)/floorplan.md5: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOW_SDC))
$(STAMPS_DIR)/place_gp.md5: FORCE
	$(call stamp,$(PLACE_GP_INPUTS),$(FLOW_SDC))
$(STAMPS_DIR)/scan.md5: FORCE
	$(call stamp,$(SCAN_INPUTS),$(FLOW_SDC))
$(STAMPS_DIR)/place.md5: FORCE
	$(call stamp,$(PLACE_INPUTS),$(FLOW_SDC))

# =============================================================================
# Stages
# =============================================================================
# run a tool with its log, and show the log's end when it fails
define run
	@mkdir -p $(LOGS_DIR) $(REPORTS_DIR)
	@echo "FLOW: $(2)"
	@$(1) > $(LOGS_DIR)/$(2).log 2>&1 || { tail -40 $(LOGS_DIR)/$(2).log; exit 1; }
endef

$(BUILD_DIR)/1_synth.v: $(STAMPS_DIR)/synth.md5
	$(call run,yosys -c flow/synth/synth.tcl,1_synth)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMPS_DIR)/floorplan.md5
	$(call run,$(OPENROAD) flow/lib/floorplan.tcl,2_floorplan)

$(BUILD_DIR)/3_1_place_gp.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMPS_DIR)/place_gp.md5
	$(call run,$(OPENROAD) flow/lib/place_gp.tcl,3_1_place_gp)

$(BUILD_DIR)/3_2_scan.odb: $(BUILD_DIR)/3_1_place_gp.odb $(STAMPS_DIR)/scan.md5
	$(call run,$(OPENROAD) flow/lib/scan.tcl,3_2_scan)

$(BUILD_DIR)/3_3_place.odb: $(BUILD_DIR)/3_2_scan.odb $(STAMPS_DIR)/place.md5
	$(call run,$(OPENROAD) flow/lib/place.tcl,3_3_place)

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place_gp:  $(BUILD_DIR)/3_1_place_gp.odb
scan:      $(BUILD_DIR)/3_2_scan.odb
place:     $(BUILD_DIR)/3_3_place.odb

# =============================================================================
# Checks
# =============================================================================
# CI runs the flow through global placement and scan stitching, then holds
# the database to the flow's gates and to the floorplan and scan targets.
CHECK_DB ?= $(BUILD_DIR)/3_2_scan.odb
export CHECK_DB

ci-flow: $(BUILD_DIR)/3_2_scan.odb
	$(call run,$(OPENROAD) flow/lib/check_gates.tcl,check_gates)
	@grep "^GATE" $(LOGS_DIR)/check_gates.log
	$(call run,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@grep "^CHECK" $(LOGS_DIR)/check_floorplan.log

check-floorplan: $(CHECK_DB)
	$(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# =============================================================================
# CI
# =============================================================================
# The sign-off groups that need no layout, the flow through scan stitching
# with its gates, and the early sign-off run on that database.
.PHONY: ci ci-model ci-unit ci-signoff ci-early picture picture-routed picture-floorplan

ci: ci-model ci-unit ci-signoff ci-gates ci-flow ci-early

ci-model:
	python3 -m pytest -q tests/test_model.py

# Register handshake and row pointers with each reset path delayed
ci-unit: unit

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function

# The macro gates' activity on the workload and the held-open bank mutant,
# with the kit cell models of the bench build above
ci-gates: ci-signoff
	$(MAKE) gate-activity gate-mutant GATE_MODELS=build/signoff/ci_function/bench/models.sv

# =============================================================================
# Layout picture
# =============================================================================
picture: $(BUILD_DIR)/3_3_place.odb
	echo "read_db $(BUILD_DIR)/3_3_place.odb; write_def $(BUILD_DIR)/3_3_place.def" > $(BUILD_DIR)/write_def.tcl
	$(OPENROAD) $(BUILD_DIR)/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD_DIR)/3_3_place.def -rd png=runs/placed.png

# The routed layout, from the DEF that the last stage wrote
picture-routed: $(BUILD_DIR)/7_eco.gds
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD_DIR)/7_eco.def -rd png=runs/routed.png \
	  -rd layers=M4,M5,M6,M7

# The floorplan by unit, with the clock trunk, for the README. It reads the
# final DEF and names no stage, so it never starts one.
PYTHON_EXE ?= /opt/eda/bin/python

picture-floorplan:
	$(PYTHON_EXE) scripts/floorplan_picture.py $(BUILD_DIR)/7_eco.def runs/floorplan.png

ci-early: $(BUILD_DIR)/3_2_scan.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_2_scan.odb --out build/signoff/ci_early
include flow/back_end.mk
include flow/checks.mk
include flow/views.mk
include flow/report.mk
include formal/formal.mk
include tests/unit/unit.mk
