# =============================================================================
# unit.mk : unit testbenches of the reset crossings
# =============================================================================

UNIT_BUILD_DIR ?= build/unit
UNIT_RTL_DIR   ?= rtl
UNIT_DEFINES   ?=

REGS_DIR        := $(UNIT_BUILD_DIR)/regs_handshake
REGS_SOURCES    := $(addprefix $(UNIT_RTL_DIR)/,fsc_pkg.sv fsc_sync.sv fsc_reset_sync.sv \
                   fsc_clock_gate.sv fsc_clock_mux.sv fsc_occ.sv fsc_regs_apb.sv fsc_regs_core.sv) \
                   tests/unit/cells.sv tests/unit/regs_handshake_tb.sv

POINTER_DIR     := $(UNIT_BUILD_DIR)/pointer_reset
POINTER_SOURCES := $(addprefix $(UNIT_RTL_DIR)/,fsc_pkg.sv fsc_sync.sv fsc_reset_sync.sv \
                   fsc_clock_gate.sv fsc_clock_mux.sv fsc_occ.sv fsc_pixel_in.sv fsc_strip_buffer.sv \
                   fsc_strip_reader.sv) \
                   tb/macros/fakeregfile_128x64.sv tests/unit/cells.sv tests/unit/pointer_reset_tb.sv

# Verilator 5.046's life optimization folds counters that a loop with
# timing controls updates to their value before the loop, so it is off.
UNIT_VERILATOR  := verilator --binary --timing -Wno-fatal -j 4 -fno-life --timescale 1ns/1ps $(UNIT_DEFINES)

.PHONY: unit unit-regs unit-pointer

unit: unit-regs unit-pointer

# Each run passes only when its last line is UNIT PASS.
unit-regs:
	mkdir -p $(REGS_DIR)
	$(UNIT_VERILATOR) --top-module regs_handshake_tb --Mdir $(REGS_DIR) $(REGS_SOURCES) \
	    > $(REGS_DIR)/build.log 2>&1 || { tail -40 $(REGS_DIR)/build.log; exit 1; }
	$(REGS_DIR)/Vregs_handshake_tb > $(REGS_DIR)/unit.log 2>&1; \
	    grep -v '^- ' $(REGS_DIR)/unit.log | grep -E '^(RESULT|CASE|TOTAL|UNIT)'; \
	    grep -v '^- ' $(REGS_DIR)/unit.log | tail -n 1 | grep -qx 'UNIT PASS'

unit-pointer:
	mkdir -p $(POINTER_DIR)
	$(UNIT_VERILATOR) --top-module pointer_reset_tb --Mdir $(POINTER_DIR) $(POINTER_SOURCES) \
	    > $(POINTER_DIR)/build.log 2>&1 || { tail -40 $(POINTER_DIR)/build.log; exit 1; }
	$(POINTER_DIR)/Vpointer_reset_tb > $(POINTER_DIR)/unit.log 2>&1; \
	    grep -v '^- ' $(POINTER_DIR)/unit.log | grep -E '^(FAIL|CASE|TOTAL|UNIT)'; \
	    grep -v '^- ' $(POINTER_DIR)/unit.log | tail -n 1 | grep -qx 'UNIT PASS'
