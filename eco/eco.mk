# ============================================================================
# eco.mk : patched copy of the design files for the final revision
# ============================================================================

ECO_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRCH_ROOT ?= $(abspath $(ECO_DIR)/..)
PYTHON    ?= python3

ECO_BUILD  := $(realpath $(SRCH_ROOT)/build)/final
ECO_TREE    = $(ECO_BUILD)/tree
ECO_LOG     = $(ECO_BUILD)/eco.log
ECO_DESIGN  = $(ECO_BUILD)/design.json

# the copy as the project's root sees it, for the design description
ECO_TREE_PATH = build/final/tree

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

ECO_COPY    = rtl tb model tests design.json
ECO_PATCHES = $(sort $(wildcard $(SRCH_ROOT)/eco/*.patch))

# Paths relative to the project's root, so that the hash follows names and
# contents and not the place of the checkout.
ECO_INPUTS := $(shell cd $(SRCH_ROOT) && find $(ECO_COPY) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort) \
  $(patsubst $(SRCH_ROOT)/%,%,$(ECO_PATCHES)) eco/eco.mk eco/design.py

$(ECO_BUILD)/tree.sha: FORCE
	@test -d $(SRCH_ROOT)/build || { echo "build/ is missing: link it to a folder outside the checkout"; exit 1; }
	@mkdir -p $(@D)
	@cd $(SRCH_ROOT) && sha256sum $(ECO_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Copy and patches
# ----------------------------------------------------------------------------

# Patches apply with no fuzz, so that a hunk that no longer matches the base
# stops the build instead of landing a few lines away. A patch that touches
# the model has the copy's cases written again by the copy's own model, at
# 13.333 ns and for the 90 MHz grade.
$(ECO_LOG): $(ECO_BUILD)/tree.sha
	@test -d $(SRCH_ROOT)/build || { echo "build/ is missing: link it to a folder outside the checkout"; exit 1; }
	rm -rf $(ECO_TREE) $(ECO_DESIGN) $@
	mkdir -p $(ECO_TREE)
	tar -C $(SRCH_ROOT) --exclude=__pycache__ --exclude='*.pyc' -cf - $(ECO_COPY) | tar -C $(ECO_TREE) -xf -
	@: > $@.new
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$(basename $$patch)" | tee -a $@.new; \
	  patch -d $(ECO_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch >> $@.new 2>&1 \
	    || { cat $@.new; echo "$$(basename $$patch) does not apply to the base"; exit 1; }; \
	done
	@if [ -n "$(ECO_PATCHES)" ] && grep -Eq '^(\+\+\+|---) [^/[:space:]]+/model/' $(ECO_PATCHES); then \
	  echo "writing the test cases again from the patched model" | tee -a $@.new; \
	  cd $(ECO_TREE) && $(PYTHON) model/make_cases.py >> $@.new 2>&1 || { tail -20 $@.new; exit 1; }; \
	  cd $(ECO_TREE) && $(PYTHON) model/make_cases.py --period-ns 11.111 --suffix _90 >> $@.new 2>&1 || { tail -20 $@.new; exit 1; }; \
	fi
	cd $(SRCH_ROOT) && $(PYTHON) eco/design.py --tree $(ECO_TREE_PATH) --flow-config flow/config_final.mk --out $(ECO_DESIGN)
	@echo "$(words $(ECO_PATCHES)) patches applied" | tee -a $@.new
	@mv $@.new $@

.PHONY: eco-tree
eco-tree: $(ECO_LOG)
