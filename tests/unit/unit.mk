# =============================================================================
# unit.mk : unit testbench of the register handshake
# =============================================================================

UNIT_BUILD_DIR ?= build/unit
UNIT_RTL_DIR   ?= rtl
UNIT_DEFINES   ?=
UNIT_SOURCES   := $(addprefix $(UNIT_RTL_DIR)/,fsc_pkg.sv fsc_sync.sv fsc_reset_sync.sv \
                  fsc_clock_gate.sv fsc_clock_mux.sv fsc_occ.sv fsc_regs_apb.sv fsc_regs_core.sv) \
                  tests/unit/cells.sv tests/unit/regs_handshake_tb.sv

.PHONY: unit

# Verilator 5.046's life optimization folds counters that a loop with
# timing controls updates to their value before the loop, so it is off.
# The run passes only when its last line is UNIT PASS.
unit:
	mkdir -p $(UNIT_BUILD_DIR)
	verilator --binary --timing -Wno-fatal -j 4 -fno-life --timescale 1ns/1ps $(UNIT_DEFINES) \
	    --top-module regs_handshake_tb --Mdir $(UNIT_BUILD_DIR) $(UNIT_SOURCES) \
	    > $(UNIT_BUILD_DIR)/build.log 2>&1 || { tail -40 $(UNIT_BUILD_DIR)/build.log; exit 1; }
	$(UNIT_BUILD_DIR)/Vregs_handshake_tb > $(UNIT_BUILD_DIR)/unit.log 2>&1; \
	    grep -v '^- ' $(UNIT_BUILD_DIR)/unit.log | grep -E '^(RESULT|CASE|TOTAL|UNIT)'; \
	    grep -v '^- ' $(UNIT_BUILD_DIR)/unit.log | tail -n 1 | grep -qx 'UNIT PASS'
