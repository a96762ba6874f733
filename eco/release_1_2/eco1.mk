# =============================================================================
# eco1.mk : release 1.2, metal-only ECO on the 1.1 database
# =============================================================================

.PHONY: eco1-source eco1-synth eco1 signoff-eco1 views-eco1 picture-eco1 ci-eco1

# =============================================================================
# Inputs
# =============================================================================
# The patched sources are a copy of the 1.1 tree, so that make still builds
# 1.1 from rtl/ exactly. The ECO starts from the 1.1 final database of the
# same build folder.
ECO1_NAME    := $(DESIGN)_eco1
ECO1_BUILD   := build/$(ECO1_NAME)
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCH   := eco/$(ECO1_NAME).patch
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
ECO1_LOGS    := $(ECO1_BUILD)/logs
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_START   := $(BUILD_DIR)/7_eco
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_COPIED  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py tests/*.py)) design.json

# The scratch routing session reads LEF and DEF, with the kit's files that
# flow/lib/platform.tcl and the design's setup name.
ECO1_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Routing layers of the changed nets. The nets that the change rewires had
# their wiring on M1 to M4, so M5 and above keep their masks.
ECO1_BOTTOM_LAYER ?= M2
ECO1_TOP_LAYER    ?= M4

define eco1_run
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	@echo "FLOW: $(2)"
	@$(1) > $(ECO1_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO1_LOGS)/$(2).log; exit 1; }
endef

ECO1_ENV := BUILD_DIR=$(ECO1_BUILD) REPORTS_DIR=$(ECO1_REPORTS)

define eco1_stamp
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,$(1),$(2))
endef

$(ECO1_STAMPS)/source.md5: FORCE
	$(call eco1_stamp,$(ECO1_PATCH) $(ECO1_COPIED),$(ECO1_RTL))
$(ECO1_STAMPS)/synth.md5: $(ECO1_BUILD)/design.json FORCE
	$(call eco1_stamp,$(COMMON_INPUTS) flow/synth/synth.tcl $(ECO1_RTL),$(ECO1_RTL))
$(ECO1_STAMPS)/edit.md5: FORCE
	$(call eco1_stamp,$(OPENROAD_INPUTS) eco/eco1_edit.tcl,$(ECO1_START))
$(ECO1_STAMPS)/route.md5: FORCE
	$(call eco1_stamp,eco/route_nets.py,$(ECO1_BOTTOM_LAYER) $(ECO1_TOP_LAYER) $(ECO1_LEFS))

# =============================================================================
# Patched sources and their synthesis
# =============================================================================
# design.json of the copy names the copy's files from the project's root.
$(ECO1_BUILD)/design.json: $(ECO1_STAMPS)/source.md5
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model tests design.json $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	sed -e 's#"\(rtl\|tb\|model\|tests\)/#"$(ECO1_SRC)/\1/#' $(ECO1_SRC)/design.json > $@

$(ECO1_BUILD)/1_synth.v: $(ECO1_STAMPS)/synth.md5
	$(call eco1_run,env $(ECO1_ENV) RTL_FILES="$(ECO1_RTL)" yosys -c flow/synth/synth.tcl,1_synth)

eco1-source: $(ECO1_BUILD)/design.json
eco1-synth:  $(ECO1_BUILD)/1_synth.v

# =============================================================================
# ECO stages
# =============================================================================
# The edit maps the patched logic onto spare cells and clears the wiring of
# every net whose pins changed. Only those nets are routed, with every other
# wire held, and the final stage writes the netlist, SPEF and GDS as for 1.1.
$(ECO1_BUILD)/8_eco1_edit.odb: $(ECO1_START).gds $(ECO1_STAMPS)/edit.md5
	$(call eco1_run,env $(ECO1_ENV) ECO1_START=$(ECO1_START).odb $(OPENROAD) eco/eco1_edit.tcl,8_eco1_edit)
	@grep "^ECO1: [0-9]" $(ECO1_LOGS)/8_eco1_edit.log

$(ECO1_BUILD)/8_eco1_route.odb: $(ECO1_BUILD)/8_eco1_edit.odb $(ECO1_STAMPS)/route.md5
	$(call eco1_run,env THREADS=$(THREADS) ECO_LEFS="$(ECO1_LEFS)" ECO_BOTTOM_LAYER=$(ECO1_BOTTOM_LAYER) \
	  ECO_TOP_LAYER=$(ECO1_TOP_LAYER) openroad -python -exit eco/route_nets.py $(ECO1_BUILD)/8_eco1_edit.def \
	  $(ECO1_BUILD)/8_eco1_edit.odb $(ECO1_BUILD)/8_eco1_nets.txt $@,8_eco1_route)
	@grep "^ROUTE_NETS" $(ECO1_LOGS)/8_eco1_route.log | grep -v "marker"

$(ECO1_BUILD)/8_eco1.gds: $(ECO1_BUILD)/8_eco1_route.odb $(STAMPS_DIR)/finish.md5
	$(call eco1_run,env $(ECO1_ENV) FINISH_INPUT=8_eco1_route FINISH_OUTPUT=8_eco1 $(OPENROAD) flow/lib/finish.tcl,8_eco1)

eco1: $(ECO1_BUILD)/8_eco1.gds

# =============================================================================
# Views and sign-off
# =============================================================================
# The 1.2 hand-off set. Its abstract and pin order must equal 1.1's.
ECO1_VIEWS := $(ECO1_BUILD)/views

views-eco1:
	$(MAKE) views VIEWS_STAGE=8_eco1 VIEWS_BASE=$(ECO1_BUILD)/8_eco1 VIEWS_DIR=$(ECO1_VIEWS)
	@for file in $(DESIGN).lef $(DESIGN)_pins.csv; do \
	  cmp -s $(BUILD_DIR)/views/$$file $(ECO1_VIEWS)/$$file || \
	    { echo "VIEWS FAIL: $$file of 8_eco1 differs from 1.1's ($(BUILD_DIR)/views)"; exit 1; }; \
	  echo "VIEWS: $$file of 8_eco1 equals 1.1's"; \
	done

# The ECO's sign-off, its own checks on the ECO's views, the 1.2 views and
# the worst paths. Every step runs, and the target fails if any did.
SIGNOFF_ECO1_OUT ?= build/signoff/$(ECO1_NAME)

signoff-eco1: $(ECO1_BUILD)/8_eco1.gds $(ECO1_BUILD)/1_synth.v
	signoff run signoff/$(ECO1_NAME).toml -j $(THREADS) --out $(SIGNOFF_ECO1_OUT) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) own-checks OWN_CHECKS_BASE=$(ECO1_BUILD)/8_eco1 OWN_CHECKS_DIR=$(ECO1_BUILD)/checks \
	  OWN_RESET_DESIGN=$(ECO1_BUILD)/design.json || status=$$?; \
	$(MAKE) views-eco1 || status=$$?; \
	$(MAKE) worst-paths WORST_BASE=$(ECO1_BUILD)/8_eco1 WORST_DIR=$(ECO1_BUILD)/worst_paths || status=$$?; \
	exit $${status:-0}

# =============================================================================
# Picture
# =============================================================================
# The changed nets alone on M2 to M4, with the spares that the ECO used
picture-eco1:
	klayout -zz -r scripts/layout_picture.py -rd def=$(ECO1_BUILD)/8_eco1.def -rd png=runs/eco1_routed.png \
	  -rd layers=M2,M3,M4 -rd nets=$(ECO1_BUILD)/8_eco1_nets.txt \
	  -rd marks=$$(awk 'NR > 1 { printf "%s%s", sep, $$1; sep = "," }' $(ECO1_REPORTS)/eco1_spares.rpt)

# =============================================================================
# CI
# =============================================================================
# The patched copy's model tests and the sign-off groups that need no layout
ci-eco1: $(ECO1_BUILD)/design.json
	python3 -m pytest -q $(ECO1_SRC)/tests/test_model.py
	signoff run signoff/$(ECO1_NAME).toml --only lock,design,bench -j 4 --out build/signoff/ci_eco1
