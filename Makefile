# ============================================================================
# Makefile : simulation, implementation and sign-off of srch
# ============================================================================

BUILD   ?= build
CONFIG  := signoff/srch.toml
SIGNOFF ?= signoff
PYTHON  ?= python3
JOBS    ?= 8

-include tools/tools.mk
-include flow/flow.mk

.PHONY: all model-test cases function early-check ci signoff clean-signoff

all: function

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py

# Function on the RTL (testbench, and mutants once the bench passes)
function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Continuous integration: function, placement flow, equivalence and early checks
ci: model-test function ci-flow equivalence early check-floorplan check-floorplan-fails

# Short four-state run: the bench fails if a control output is unknown
# after reset.
SIM_DIR  = $(BUILD)/sim
KIT_VLOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: four-state
four-state:
	mkdir -p $(SIM_DIR)
	{ echo tb/srch_tb.sv; $(PYTHON) -c "import json; print(chr(10).join(json.load(open('design.json'))['files']))"; \
	  echo tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv; echo $(KIT_VLOG)/primitives.v; \
	  echo $(KIT_VLOG)/sky130_fd_sc_hd.v; echo +define+FUNCTIONAL; } > $(SIM_DIR)/files.f
	$(call FOUR_STATE_RUN,$(SIM_DIR)/files.f,+test=config +period_ns=13.333) > $(SIM_DIR)/four_state.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/four_state.log; exit 1; }
	grep -q "^BENCH PASS" $(SIM_DIR)/four_state.log
	@tail -1 $(SIM_DIR)/four_state.log

# Whole sign-off on the routed design. The command's clock latency counts
# registers only, so the insertion cap is checked first on every flop and
# SRAM clock pin of the routed layout.
signoff:
	$(MAKE) --no-print-directory check-insertion INSERTION_STAGE=route
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(BUILD)/signoff/full
