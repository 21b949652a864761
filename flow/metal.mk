# ============================================================================
# metal.mk : release 1.1's routed layouts and the metal change on them
# ============================================================================
#
# LAYOUT_FROM=metal, the default since release 1.2: each revision's routed
# layout is release 1.1's, rebuilt from the repository's history, with each
# SRAM's port-1 clock moved from a low tie to a high one by
# flow/metal_eco.tcl. Fill, GDS, checks and hand-off views follow as in the
# flow from synthesis. LAYOUT_FROM=synthesis routes the layout from main's
# synthesis instead. Both use the same folders, and a change of LAYOUT_FROM
# makes the routed layout again.
#
# Targets:
#   start       release 1.1's layouts of both revisions, built by release
#               1.1's own makefiles from commit START_COMMIT and checked byte
#               for byte against START_SUMS
#   metal-eco   the metal change on that start, the routed database of this
#               revision
#   final       fill, final database and GDS, the released layout
#   metal-eco-fails  the change refused on three spoiled starts

# LAYOUT_FROM is set in flow.mk.

# ----------------------------------------------------------------------------
# Start: release 1.1, rebuilt from the history
# ----------------------------------------------------------------------------

# Release 1.1 is built by its own makefiles, in a copy of its commit, with a
# build folder of its own, and each make starts with no variable of the
# caller's make. Its layouts are deterministic at the thread count that its
# tools file pins; the sums are those of release 1.1's run.
START_COMMIT = 2424e662c15ac64dc960cbb6cd19c45cca02c6bd
START_SUMS   = $(FLOW_DIR)/release_1_1.sha256
START_HOME   = $(realpath $(SRCH_ROOT)/build)/release_1_1
START_TREE   = $(START_HOME)/tree
START_BUILD  = $(START_HOME)/build
START_DONE   = $(START_HOME)/sums.txt
START_HASH   = $(realpath $(SRCH_ROOT)/build)/release_1_1.sha
START_MAKE   = env -u MAKEFLAGS -u MFLAGS -u MAKEFILES -u MAKELEVEL -u REVISION -u LAYOUT_FROM -u BUILD \
               -u JOBS -u TOOL_THREADS -u SIGNOFF_FLAGS make --no-print-directory

$(START_HASH): FORCE
	@test -d $(SRCH_ROOT)/build || { echo "build/ is missing: link it to a folder outside the checkout"; exit 1; }
	@{ sha256sum $(START_SUMS) | cut -c1-64; echo '$(START_COMMIT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START_DONE): $(START_HASH)
	rm -rf $(START_HOME)
	mkdir -p $(START_TREE) $(START_BUILD)
	git -C $(SRCH_ROOT) archive -o $(START_HOME)/tree.tar $(START_COMMIT)
	tar -xf $(START_HOME)/tree.tar -C $(START_TREE)
	ln -s $(START_BUILD) $(START_TREE)/build
	cd $(START_TREE) && $(START_MAKE) final REVISION=base > $(START_HOME)/base.log 2>&1 \
	  || { tail -20 $(START_HOME)/base.log; exit 1; }
	cd $(START_TREE) && $(START_MAKE) final REVISION=final > $(START_HOME)/final.log 2>&1 \
	  || { tail -20 $(START_HOME)/final.log; exit 1; }
	cd $(START_HOME) && sha256sum -c $(START_SUMS) > $@.new
	@cat $@.new
	@mv $@.new $@

.PHONY: start
start: $(START_DONE)

# ----------------------------------------------------------------------------
# The metal change
# ----------------------------------------------------------------------------

# release 1.1's routed database of this revision, and its final DEF, which
# the sign-off's frozen check takes as the start
START_RESULTS_base  = $(START_BUILD)/flow/orfs/results/sky130hd/srch/base
START_RESULTS_final = $(START_BUILD)/final/flow/orfs/results/sky130hd/srch/final
START_RESULTS       = $(START_RESULTS_$(REVISION))
START_ROUTE_DB      = $(START_RESULTS)/5_2_route.odb

METAL_DIR    = $(FLOW_BUILD)/metal
METAL_REPORT = $(METAL_DIR)/eco.txt
METAL_LIBS   = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

# $(1) routed database, $(2) database written, $(3) folder of its report and log
metal_eco = mkdir -p $(3) && METAL_IN=$(1) METAL_SDC=$(START_RESULTS)/5_1_grt.sdc METAL_LIBS='$(METAL_LIBS)' \
  METAL_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl METAL_OUT=$(2) \
  METAL_REPORT=$(3)/eco.txt METAL_DRC=$(3)/route_drc.rpt \
  $(LAYOUT_RUN) $(FLOW_DIR)/metal_eco.tcl > $(3)/eco.log 2>&1

# LAYOUT_FROM alone; the hash of the empty file stands for the files
$(eval $(call content_hash,layout_from,/dev/null,$(LAYOUT_FROM),))
$(eval $(call content_hash,metal,$(START_SUMS) $(FLOW_DIR)/metal_eco.tcl $(SRAM_LIB),$(START_COMMIT) $(LAYOUT_FROM),$(SRAM_LIB)))

# The flow's later stages read the routed database and the global route's
# constraints from the results folder, which holds nothing else here.
ifeq ($(LAYOUT_FROM),metal)
$(ROUTE_DB): $(HASHES)/metal.sha $(HASHES)/layout_from.sha $(START_DONE)
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(METAL_DIR)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	cp $(START_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/
	$(call metal_eco,$(START_ROUTE_DB),$(ROUTE_DB).new,$(METAL_DIR)) \
	  || { tail -20 $(METAL_DIR)/eco.log; exit 1; }
	@grep -E "^(MOVE|REMOVE|ECO [0-9])" $(METAL_REPORT)
	mv $(ROUTE_DB).new $@
endif

.PHONY: metal-eco
metal-eco: $(ROUTE_DB)
	$(if $(filter metal,$(LAYOUT_FROM)),,$(error metal-eco needs LAYOUT_FROM=metal))

# The change must stop on a start where a clk1 has no net, where it is
# driven by a logic gate, and where the HI output of its tie is in use.
METAL_SPOILS = no_clk1:missing not_tie:"is driven by .*, not by the LO output" hi_used:"is in use"

.PHONY: metal-eco-fails
metal-eco-fails: $(START_DONE) $(SRAM_LIB)
	@for entry in $(METAL_SPOILS); do \
	  spoil=$${entry%%:*}; says=$${entry#*:}; dir=$(METAL_DIR)_spoiled/$$spoil; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  METAL_IN=$(START_ROUTE_DB) METAL_SPOIL=$$spoil METAL_OUT=$$dir/start.odb \
	    $(LAYOUT_RUN) $(FLOW_DIR)/metal_eco_spoil.tcl > $$dir/spoil.log 2>&1 \
	    || { tail -5 $$dir/spoil.log; exit 1; }; \
	  if $(call metal_eco,$$dir/start.odb,$$dir/eco.odb,$$dir); then \
	    echo "the change passed on the spoiled start $$spoil"; exit 1; fi; \
	  grep -E "^ECO FAIL .*$$says" $$dir/eco.txt || { echo "no such failure for $$spoil"; tail -5 $$dir/eco.log; exit 1; }; \
	  rm -f $$dir/start.odb; \
	done
	@echo "the change stopped on all three spoiled starts, as it must"

# ----------------------------------------------------------------------------
# Cells of the changed layout against the start
# ----------------------------------------------------------------------------

# release 1.1's final DEF of this revision, the sign-off's frozen start
START_FINAL_DEF_base  = $(START_BUILD)/flow/final/srch.def
START_FINAL_DEF_final = $(START_BUILD)/final/flow/final/srch.def
START_FINAL_DEF       = $(START_FINAL_DEF_$(REVISION))

# the released layout's folder, which flow.mk names FINAL_DIR further down
METAL_FINAL = $(FLOW_BUILD)/final

# Every instance of the released layout, fill cells and macros included, must
# have the cell, place and orientation that it has in release 1.1's. The
# second target runs the same comparison on a copy with one cell moved.
.PHONY: compare-cells compare-cells-fails
compare-cells: $(START_DONE) $(METAL_FINAL)/srch.def
	@status=0; $(PYTHON) $(SRCH_ROOT)/scripts/compare_cells.py $(START_FINAL_DEF) $(METAL_FINAL)/srch.def \
	  > $(METAL_FINAL)/compare_cells.txt || status=1; cat $(METAL_FINAL)/compare_cells.txt; exit $$status

compare-cells-fails: $(START_DONE) $(METAL_FINAL)/srch.def
	$(PYTHON) $(SRCH_ROOT)/scripts/compare_cells.py --spoil $(METAL_FINAL)/srch.def $(METAL_FINAL)/spoiled_cells.def
	! $(PYTHON) $(SRCH_ROOT)/scripts/compare_cells.py $(START_FINAL_DEF) $(METAL_FINAL)/spoiled_cells.def
	rm $(METAL_FINAL)/spoiled_cells.def
	@echo "the comparison failed on a layout with one cell moved, as it must"
