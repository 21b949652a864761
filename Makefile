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

# Whole sign-off on the routed design. The command's clock latency counts
# registers only, so the insertion cap is checked first on every flop and
# SRAM clock pin of the routed layout.
signoff:
	$(MAKE) --no-print-directory check-insertion INSERTION_STAGE=route
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(BUILD)/signoff/full
