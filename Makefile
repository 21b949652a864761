# ============================================================================
# Makefile : simulation, implementation and sign-off of srch
# ============================================================================

BUILD   ?= build
SIGNOFF ?= signoff
PYTHON  ?= python3
JOBS    ?= 8

# --release for the release run
SIGNOFF_FLAGS ?=

-include tools/tools.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# REVISION=final (flow/flow.mk) runs the same targets on the patched copy of
# eco/ and on the final revision's layout, with their results in folders of
# their own.
BASE_CONFIG  := signoff/srch.toml
FINAL_CONFIG := signoff/srch_final.toml

ifeq ($(REVISION),final)
CONFIG        := $(FINAL_CONFIG)
SIM_DIR        = $(abspath $(BUILD))/final/sim
DESIGN_PREFIX  = $(ECO_TREE)/
DESIGN_READY   = $(ECO_LOG)
SOURCES_TOML   = signoff/srch_final_sources.toml
OUT_PREFIX     = final_
else
CONFIG        := $(BASE_CONFIG)
SIM_DIR        = $(BUILD)/sim
DESIGN_PREFIX  =
DESIGN_READY   =
SOURCES_TOML   = signoff/srch_sources.toml
OUT_PREFIX     =
endif

.PHONY: all model-test cases function function-final early-check ci signoff signoff-final clean-signoff

all: function

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py

# Function on the RTL (testbench, and mutants once the bench passes)
function: $(DESIGN_READY)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(OUT_PREFIX)function

# lock, design and bench of the final revision on the patched copy
function-final: $(ECO_LOG)
	$(SIGNOFF) run $(FINAL_CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/final_ci

# Unit miters of mutant survivors against the unmutated RTL. The second
# target runs the same flow on a mutant that the bench catches, where the
# miter must fail.
.PHONY: mutant-proofs mutant-proofs-fail
mutant-proofs: $(DESIGN_READY)
	$(PYTHON) scripts/mutant_proof.py --rtl $(DESIGN_PREFIX)rtl --out $(BUILD)/$(OUT_PREFIX)mutant_proof

mutant-proofs-fail:
	$(PYTHON) scripts/mutant_proof.py --negative --out $(BUILD)/mutant_proof_fail

# Continuous integration: function, placement flow, equivalence and early checks
ci: model-test function ci-flow equivalence early check-floorplan check-floorplan-fails function-final

# Short four-state run: the bench fails if a control output is unknown
# after reset. The final revision's bench runs in the patched copy, where
# its cases lie.
KIT_VLOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: four-state
four-state: $(DESIGN_READY)
	mkdir -p $(SIM_DIR)
	{ echo $(DESIGN_PREFIX)tb/srch_tb.sv; \
	  $(PYTHON) -c "import json; print(chr(10).join('$(DESIGN_PREFIX)' + f for f in json.load(open('$(DESIGN_PREFIX)design.json'))['files']))"; \
	  echo $(DESIGN_PREFIX)tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv; echo $(KIT_VLOG)/primitives.v; \
	  echo $(KIT_VLOG)/sky130_fd_sc_hd.v; echo +define+FUNCTIONAL; } > $(SIM_DIR)/files.f
	$(if $(DESIGN_PREFIX),cd $(DESIGN_PREFIX) && )$(call FOUR_STATE_RUN,$(SIM_DIR)/files.f,+test=config +period_ns=13.333) > $(SIM_DIR)/four_state.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/four_state.log; exit 1; }
	grep -q "^BENCH PASS" $(SIM_DIR)/four_state.log
	@tail -1 $(SIM_DIR)/four_state.log

# Scan flush of the routed netlist through every chain, with the chain
# lengths that the floorplan check counted.
SCAN_NETLIST ?= $(BUILD)/$(if $(filter final,$(REVISION)),final/)flow/route/srch.v
SCAN_REPORT  ?= $(BUILD)/$(if $(filter final,$(REVISION)),final/)flow/route/floorplan_check.txt

.PHONY: scan-shift
scan-shift: $(DESIGN_READY)
	mkdir -p $(SIM_DIR)
	{ echo $(DESIGN_PREFIX)tb/scan_shift_tb.sv; echo $(SCAN_NETLIST); echo $(DESIGN_PREFIX)tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv; \
	  echo $(KIT_VLOG)/primitives.v; echo $(KIT_VLOG)/sky130_fd_sc_hd.v; echo +define+FUNCTIONAL; } > $(SIM_DIR)/scan_files.f
	$(PYTHON) -c "import re,sys; print(' '.join('+length%s=%s' % m for m in re.findall(r'chain (\d): scan_in\[\d\] to scan_out\[\d\], (\d+) flops', open(sys.argv[1]).read())))" \
	  $(SCAN_REPORT) > $(SIM_DIR)/scan_lengths.txt
	$(call SCAN_SHIFT_RUN,$(SIM_DIR)/scan_files.f,$$(cat $(SIM_DIR)/scan_lengths.txt)) > $(SIM_DIR)/scan_shift.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/scan_shift.log; exit 1; }
	grep -q "^SCAN PASS" $(SIM_DIR)/scan_shift.log
	@grep "^SCAN" $(SIM_DIR)/scan_shift.log

# The flush must fail on a broken chain: a copy of the netlist with one
# scan data pin tied low.
.PHONY: scan-shift-fails
scan-shift-fails:
	mkdir -p $(SIM_DIR)/broken
	awk '/\.SCD\(/ && ++seen == 5000 { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' $(SCAN_NETLIST) > $(SIM_DIR)/broken/srch.v
	! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SIM_DIR)/broken/srch.v SIM_DIR=$(SIM_DIR)/broken > /dev/null 2>&1
	@grep "^SCAN FAIL" $(SIM_DIR)/broken/scan_shift.log
	@echo "the flush failed on the broken chain, as it must"

# Supply feed points of the IR check, at the met5 strap ends of the routed
# layout, into the committed signoff/srch_sources.toml (srch_final_sources.toml
# for the final revision).
.PHONY: power-sources
power-sources: $(FINAL_DIR)/srch.def
	$(PYTHON) scripts/power_sources.py --def $< --out $(SOURCES_TOML)

# Whole sign-off on the routed design. The command's clock latency counts
# registers only, so the insertion cap is checked first on every flop and
# SRAM clock pin of the routed layout. The floorplan check counts the scan
# chains for the flush and holds the utilization to the plan's figure. The
# hand-off views come before the sign-off, which compares the committed LEF
# and Liberty models with them. The base comes first, since the final
# revision starts from its floorplan and is compared with its final layout.
signoff:
	$(MAKE) --no-print-directory final REVISION=base
	$(MAKE) --no-print-directory check-floorplan REVISION=base LAYOUT_STAGE=route
	$(MAKE) --no-print-directory check-insertion REVISION=base INSERTION_STAGE=route
	$(MAKE) --no-print-directory scan-shift four-state REVISION=base
	$(MAKE) --no-print-directory power-sources picture-route REVISION=base
	$(MAKE) --no-print-directory handoff REVISION=base
	$(SIGNOFF) run $(BASE_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory signoff-final

# The final revision's part alone, on a base that is already built
signoff-final:
	$(MAKE) --no-print-directory final REVISION=final
	$(MAKE) --no-print-directory check-floorplan REVISION=final LAYOUT_STAGE=route
	$(MAKE) --no-print-directory check-insertion REVISION=final INSERTION_STAGE=route
	$(MAKE) --no-print-directory scan-shift four-state REVISION=final
	$(MAKE) --no-print-directory power-sources picture-route REVISION=final
	$(MAKE) --no-print-directory handoff REVISION=final
	$(SIGNOFF) run $(FINAL_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/final_full
