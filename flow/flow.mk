# ============================================================================
# flow.mk : synthesis, layout stages and their checks
# ============================================================================

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRCH_ROOT := $(abspath $(FLOW_DIR)/..)

ifndef TOOLS_DIR
include $(SRCH_ROOT)/tools/tools.mk
endif

# The build folder is named by its real path, since the equivalence checker
# refuses paths through links.
FLOW_BUILD := $(realpath $(SRCH_ROOT)/build)/flow
HASHES      = $(FLOW_BUILD)/hash

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# base, or final: the base with the patches of eco/, built in a folder of its
# own from the base's floorplan
REVISION ?= base

ifeq ($(filter base final,$(REVISION)),)
$(error REVISION is base or final, not $(REVISION))
endif

BASE_BUILD := $(FLOW_BUILD)
ifeq ($(REVISION),final)
FLOW_BUILD := $(realpath $(SRCH_ROOT)/build)/final/flow
endif

PYTHON ?= python3

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The RTL's default stands unless DESP_PER_GEN is given.
DESP_PER_GEN ?=

SYNTH_TOP        = srch
SYNTH_PARAMETERS = $(if $(DESP_PER_GEN),DESP_PER_GEN=$(DESP_PER_GEN))
SYNTH_RTL       ?= $(sort $(wildcard $(SRCH_ROOT)/rtl/*.sv))
SYNTH_SOURCES    = $(SYNTH_RTL)
SYNTH_READY      =

# The final revision's sources exist only once the copy is made, so they are
# listed when a recipe runs, and its hash takes them by a shell pattern.
ifeq ($(REVISION),final)
SYNTH_RTL     = $(sort $(shell ls $(ECO_TREE)/rtl/*.sv))
SYNTH_SOURCES = $(ECO_TREE)/rtl/*.sv
SYNTH_READY   = $(ECO_LOG)
endif
SYNTH_SDC        = $(SRCH_ROOT)/constraints/srch_func.sdc
FUNC_SDC         = $(SRCH_ROOT)/constraints/srch_func.sdc
SHIFT_SDC        = $(SRCH_ROOT)/constraints/srch_shift.sdc
FLOW_SDC         = $(FUNC_SDC) $(SHIFT_SDC)

KIT_LIB   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_LEF   = $(FLOW_HOME)/platforms/sky130hd/lef
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB  = $(FLOW_BUILD)/views/$(SRAM_NAME).lib
SRAM_LEF  = $(FLOW_BUILD)/views/$(SRAM_NAME).lef

SYNTH_LIBS     = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
SYNTH_LEFS     = $(KIT_LEF)/sky130_fd_sc_hd.tlef $(KIT_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs or settings changes, not
# their dates: each hash file is rewritten only when its sum moves.
# $(1) name, $(2) files, $(3) settings, $(4) what must exist first
define content_hash
$(HASHES)/$(1).sha: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include $(SRCH_ROOT)/eco/eco.mk

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The macro LEF has no antenna values, so each input pin gets a gate area
# that the router's antenna repair can see.
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM_NAME).lef
	@mkdir -p $(@D)
	awk '/DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }' $< > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR = $(FLOW_BUILD)/results/synth
SYNTH_NET = $(SYNTH_DIR)/srch.v

SYNTH_INPUTS = $(SYNTH_SOURCES) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl $(SRAM_LIB) $(SRAM_LEF)
$(eval $(call content_hash,synth,$(SYNTH_INPUTS),$(SYNTH_PARAMETERS) $(SYNTH_DONT_USE),$(SRAM_LIB) $(SRAM_LEF) $(SYNTH_READY)))

$(SYNTH_NET): $(HASHES)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	SYNTH_RTL='$(SYNTH_RTL)' SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units.txt

.PHONY: synth
synth: $(SYNTH_NET)

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

FLOW_VARIANT = $(REVISION)
FLOW_CONFIG  = $(FLOW_DIR)/$(if $(filter final,$(REVISION)),config_final.mk,config.mk)

FLOW_WORK    = $(FLOW_BUILD)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/srch/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/srch/$(FLOW_VARIANT)
FLOW_LOGS    = $(FLOW_WORK)/logs/sky130hd/srch/$(FLOW_VARIANT)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  SRCH_ROOT=$(SRCH_ROOT) SRCH_BUILD=$(FLOW_BUILD) $(FLOW_TOOL_SETTINGS)

FLOOR_DB  = $(FLOW_RESULTS)/2_floorplan.odb
GLOBAL_DB = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACE_DB  = $(FLOW_RESULTS)/3_place.odb
CTS_DB    = $(FLOW_RESULTS)/4_cts.odb
GRT_DB    = $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_DB  = $(FLOW_RESULTS)/5_2_route.odb

# the base's floorplan, where the final revision starts, and its final layout
BASE_RESULTS    = $(BASE_BUILD)/orfs/results/sky130hd/srch/base
BASE_INITIAL_DB = $(BASE_RESULTS)/2_1_floorplan.odb
BASE_FLOOR_DB   = $(BASE_RESULTS)/2_floorplan.odb
BASE_FINAL_DEF  = $(BASE_BUILD)/final/srch.def
START_DIR       = $(FLOW_BUILD)/start

FLOOR_SCRIPTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/macros.tcl \
  $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/tapcell.tcl $(FLOW_DIR)/pdn.tcl
FLOOR_START   =
PLACE_SCRIPTS = $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/cell_padding.tcl $(FLOW_DIR)/placement_seed.tcl
CTS_SCRIPTS   = $(FLOW_DIR)/clock_repair.tcl $(FLOW_DIR)/tree_choice.tcl $(FUNC_SDC)
GRT_SCRIPTS   = $(FLOW_DIR)/route_layers.tcl $(FLOW_DIR)/antenna_repair.tcl

# The final revision's floorplan is the base's, read from DEFs of the base's
# floorplan databases, with taps and grid made by the base's hooks.
ifeq ($(REVISION),final)
FLOOR_SCRIPTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/config_final.mk $(FLOW_DIR)/scan_swap.tcl \
  $(FLOW_DIR)/base_placement.tcl $(FLOW_DIR)/tapcell.tcl $(FLOW_DIR)/pdn.tcl
FLOOR_START   = $(START_DIR)/floorplan.def $(START_DIR)/placement.def
endif

FLOOR_INPUTS = $(SYNTH_NET) $(SYNTH_SDC) $(FLOOR_SCRIPTS) $(SRAM_LIB) $(SRAM_LEF) $(FLOOR_START)
$(eval $(call content_hash,floorplan,$(FLOOR_INPUTS),$(LAYOUT_TOOL),$(SYNTH_NET) $(FLOOR_START)))
$(eval $(call content_hash,place,$(HASHES)/floorplan.sha $(PLACE_SCRIPTS),,$(FLOOR_DB)))
$(eval $(call content_hash,cts,$(HASHES)/place.sha $(CTS_SCRIPTS),,$(PLACE_DB)))
$(eval $(call content_hash,grt,$(HASHES)/cts.sha $(GRT_SCRIPTS),,$(CTS_DB)))

$(FLOOR_DB): $(HASHES)/floorplan.sha
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NET) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

$(GLOBAL_DB): $(HASHES)/place.sha $(FLOOR_DB)
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACE_DB): $(GLOBAL_DB)
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(CTS_DB): $(HASHES)/cts.sha $(PLACE_DB)
	$(FLOW_MAKE) do-4_1_cts do-4_cts

$(GRT_DB): $(HASHES)/grt.sha $(CTS_DB)
	$(FLOW_MAKE) do-5_1_grt

# Slew and SRAM output load over their limits on the extracted route are
# repaired on the routed database itself (flow/electrical_eco.tcl), which
# leaves it as it is when there is no violation. Load is read on the kit's
# max RC rules, as at sign-off's slow corner, and an SRAM output is buffered
# once it passes its limit less ECO_CAP_MARGIN percent.
ECO_DIR        = $(FLOW_BUILD)/eco
ECO_CAP_MARGIN = 20
define electrical_eco
	mkdir -p $(ECO_DIR)
	ECO_IN=$(ROUTE_DB) ECO_OUT=$(ROUTE_DB) ECO_SDC=$(FUNC_SDC) ECO_REPORT=$(ECO_DIR)/electrical ECO_SLEW_NS=0.625 ECO_SLEW_LIMIT_NS=0.75 \
	ECO_LIBS='$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)' \
	ECO_RCX=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
	ECO_CAP_RCX=$(HANDOFF_RULES).max.calibre ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_CAP_BUFFER=sky130_fd_sc_hd__buf_4 \
	  $(LAYOUT_RUN) $(FLOW_DIR)/electrical_eco.tcl > $(ECO_DIR)/electrical.log 2>&1 || { tail -20 $(ECO_DIR)/electrical.log; exit 1; }
	@grep "^ELECTRICAL ECO" $(ECO_DIR)/electrical.log
endef

ROUTE_SCRIPTS = $(FLOW_DIR)/electrical_eco.tcl
$(eval $(call content_hash,route,$(HASHES)/grt.sha $(ROUTE_SCRIPTS),$(ECO_CAP_MARGIN),$(GRT_DB)))

$(ROUTE_DB): $(HASHES)/route.sha $(GRT_DB)
	$(FLOW_MAKE) do-5_2_route
	$(electrical_eco)

# the same repair on a routed database that exists already
.PHONY: electrical-eco
electrical-eco:
	$(electrical_eco)

# ----------------------------------------------------------------------------
# Start of the final revision
# ----------------------------------------------------------------------------

ifeq ($(REVISION),final)
$(START_DIR)/floorplan.def: $(BASE_INITIAL_DB) $(BASE_FLOOR_DB) $(FLOW_DIR)/floorplan_start.py
	$(call export_layout,$(BASE_INITIAL_DB),$(START_DIR)/initial)
	$(call export_layout,$(BASE_FLOOR_DB),$(START_DIR)/floorplan)
	$(PYTHON) $(FLOW_DIR)/floorplan_start.py $(START_DIR)/initial/srch.def $(START_DIR)/floorplan/srch.def \
	  $@ $(START_DIR)/placement.def

$(START_DIR)/placement.def: $(START_DIR)/floorplan.def

# A base that was never built is built by a make of its own, on its own
# folder, before the final revision goes on.
$(BASE_INITIAL_DB) $(BASE_FLOOR_DB):
	$(MAKE) --no-print-directory REVISION=base floorplan

$(BASE_FINAL_DEF):
	$(MAKE) --no-print-directory REVISION=base final
endif

.PHONY: floorplan place cts grt route
floorplan: $(FLOOR_DB)
place: $(FLOW_BUILD)/place/srch.def
cts:   $(FLOW_BUILD)/cts/srch.def
grt:   $(FLOW_BUILD)/grt/srch.def
route: $(FLOW_BUILD)/route/srch.def

# ----------------------------------------------------------------------------
# Exports of saved layouts
# ----------------------------------------------------------------------------

PLACE_DIR  = $(FLOW_BUILD)/place
GLOBAL_DIR = $(FLOW_BUILD)/global
CTS_DIR    = $(FLOW_BUILD)/cts
GRT_DIR    = $(FLOW_BUILD)/grt
ROUTE_DIR  = $(FLOW_BUILD)/route

# DEF and netlist of a database; $(1) database, $(2) folder
define export_layout
	mkdir -p $(2)
	LAYOUT_IN=$(1) LAYOUT_OUT=$(2)/srch $(LAYOUT_RUN) $(FLOW_DIR)/export.tcl > $(2)/export.log 2>&1 \
	  || { tail -20 $(2)/export.log; exit 1; }
endef

$(PLACE_DIR)/srch.def: $(PLACE_DB)
	$(call export_layout,$(PLACE_DB),$(PLACE_DIR))

$(GLOBAL_DIR)/srch.def: $(GLOBAL_DB)
	$(call export_layout,$(GLOBAL_DB),$(GLOBAL_DIR))

$(CTS_DIR)/srch.def: $(CTS_DB)
	$(call export_layout,$(CTS_DB),$(CTS_DIR))

$(GRT_DIR)/srch.def: $(GRT_DB)
	$(call export_layout,$(GRT_DB),$(GRT_DIR))

$(ROUTE_DIR)/srch.def: $(ROUTE_DB)
	$(call export_layout,$(ROUTE_DB),$(ROUTE_DIR))

# ----------------------------------------------------------------------------
# Fill, final layout and GDS
# ----------------------------------------------------------------------------

FINAL_DB  = $(FLOW_RESULTS)/6_final.odb
FLOW_GDS  = $(FLOW_RESULTS)/6_final.gds
FINAL_DIR = $(FLOW_BUILD)/final

# Filler cells, metal fill and the final database start from the saved
# routed database. USE_FILL is set here and not in config.mk, whose hash
# would start the flow again from the floorplan.
$(FINAL_DB): $(ROUTE_DB)
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW_MAKE) USE_FILL=1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The platform's layer map has no entry for the DEF's fill. A run-time copy
# maps met1 to met5 fill to datatype 28 of each metal's mask layer, as the
# kit's decks read it.
FLOW_LYT  = $(FLOW_BUILD)/views/sky130hd.lyt
FILL_MAP  = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

$(FLOW_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(@D)
	sed "s|layer_map('areaid.analog|layer_map($(FILL_MAP)'areaid.analog|" $< > $@
	grep -q "met5.FILL : 59/28" $@

$(FLOW_GDS): $(FINAL_DB) $(FLOW_LYT)
	$(FLOW_MAKE) KLAYOUT_TECH_FILE=$(FLOW_LYT) do-gds

# The flow streams the port shapes on the pin datatype alone, so a copy of
# each goes onto the drawing datatype, where the decks look for metal.
$(FINAL_DIR)/srch.gds: $(FLOW_GDS)
	@mkdir -p $(@D)
	$(PYTHON) $(SRCH_ROOT)/scripts/gds_pins.py $< $@

$(FINAL_DIR)/srch.def: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.def $@
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/srch.v

.PHONY: final
final: $(FINAL_DIR)/srch.def $(FINAL_DIR)/srch.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, netlist, abstract LEF, and for each corner a Liberty model and a SPEF,
# with an SDC of each mode. Each corner's parasitics are extracted with the
# kit's rules for it (max, nominal and min RC), and each Liberty model is
# written in a session of that corner alone, so that it takes no other
# corner's delays.
HANDOFF_DIR       = $(FLOW_BUILD)/handoff
HANDOFF_LOGS      = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS   = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES     = func shift
HANDOFF_RC        = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
HANDOFF_RULES     = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_TOLERANCE = 0.005

# The layout and its exports; a saved copy can stand in for trials.
HANDOFF_DB   = $(FINAL_DB)
HANDOFF_FROM = $(FINAL_DIR)

# Parasitics, constraints and their check run on the DEF in the timer that
# HANDOFF_TIMER names, as in sign-off (tools/README.rst, section 2).
HANDOFF_ODB   = $(HANDOFF_LOGS)/srch.odb

HANDOFF_SCRIPTS = $(addprefix $(SRCH_ROOT)/scripts/handoff_,layout.tcl spef.tcl sdc.tcl views.tcl slacks.tcl compare.py)
HANDOFF_DONE    = $(HANDOFF_DIR)/sdc_check.txt

# The project's SDCs count port budgets from the clock at the register that
# the sign-off helper finds nearest the mean arrival at each corner. The timer
# writes each mode and corner back, in a session of that corner alone, with
# that register as a plain -reference_pin. No one register of the base's
# smp_clk tree lies within 5 ps of the mean at all three corners, so there is
# one SDC for each mode and corner, and each must give the project's slack
# through every port at its corner.
#
# The Liberty models come from the functional SDC without its driving cells,
# since the model would count the driver into every arc.
$(HANDOFF_DONE): $(HANDOFF_DB) $(HANDOFF_FROM)/srch.def $(HANDOFF_FROM)/srch.gds $(SRAM_LIB) $(SRAM_LEF) \
    $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_FROM)/srch.gds $(HANDOFF_FROM)/srch.v $(HANDOFF_DIR)/
	HANDOFF_LEFS='$(SYNTH_LEFS)' HANDOFF_DEF=$(HANDOFF_FROM)/srch.def HANDOFF_ODB=$(HANDOFF_ODB) \
	  $(HANDOFF_TIMER) $(SRCH_ROOT)/scripts/handoff_layout.tcl > $(HANDOFF_LOGS)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/layout.log; exit 1; }
	@for entry in $(HANDOFF_RC); do \
	  corner=$${entry%%:*}; echo "parasitics at $$corner"; \
	  LAYOUT_IN=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner \
	  HANDOFF_RULES=$(HANDOFF_RULES).$${entry##*:}.calibre \
	    $(HANDOFF_TIMER) $(SRCH_ROOT)/scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/spef_$$corner.log; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  echo "$$mode constraints at $$corner"; \
	  LAYOUT_IN=$(HANDOFF_ODB) LAYOUT_LIBS='$(KIT_LIB)/sky130_fd_sc_hd__CORNER.lib $(SRAM_LIB)' \
	  LAYOUT_SDC=$(SRCH_ROOT)/constraints/srch_$$mode.sdc HANDOFF_SDC=$(HANDOFF_DIR)/srch_$${mode}_$$corner.sdc \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS=$$corner HANDOFF_MODE=$$mode HANDOFF_REVISION=$(REVISION) \
	    $(HANDOFF_TIMER) $(SRCH_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "Liberty model at $$corner"; \
	  grep -v "^set_driving_cell" $(HANDOFF_DIR)/srch_func_$$corner.sdc > $(HANDOFF_LOGS)/views_$$corner.sdc; \
	  LAYOUT_IN=$(HANDOFF_DB) LAYOUT_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	  LAYOUT_SDC=$(HANDOFF_LOGS)/views_$$corner.sdc HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner \
	    $(LAYOUT_RUN) $(SRCH_ROOT)/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/views_$$corner.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/srch_$$corner.lib && test -s $(HANDOFF_DIR)/srch.lef || exit 1; \
	done
	@cases=; for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  name=$${mode}_$$corner; echo "port slacks of $$name"; \
	  for side in project handoff; do \
	    sdc=$(SRCH_ROOT)/constraints/srch_$$mode.sdc; \
	    if [ $$side = handoff ]; then sdc=$(HANDOFF_DIR)/srch_$${mode}_$$corner.sdc; fi; \
	    LAYOUT_IN=$(HANDOFF_ODB) LAYOUT_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	    LAYOUT_SPEF=$(HANDOFF_DIR)/srch_$$corner.spef LAYOUT_SDC=$$sdc HANDOFF_REPORT=$(HANDOFF_LOGS)/slacks_$${name}_$$side.tsv \
	      $(HANDOFF_TIMER) $(SRCH_ROOT)/scripts/handoff_slacks.tcl > $(HANDOFF_LOGS)/slacks_$${name}_$$side.log 2>&1 \
	      || { tail -20 $(HANDOFF_LOGS)/slacks_$${name}_$$side.log; exit 1; }; \
	  done; \
	  cases="$$cases $$name:$(HANDOFF_LOGS)/slacks_$${name}_project.tsv:$(HANDOFF_LOGS)/slacks_$${name}_handoff.tsv"; \
	done; done; \
	$(PYTHON) $(SRCH_ROOT)/scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --report $@.new $$cases
	rm $(HANDOFF_ODB)
	mv $@.new $@
	@ls $(HANDOFF_DIR)

.PHONY: handoff handoff-commit
handoff: $(HANDOFF_DONE)

# The LEF and Liberty models that are committed for integration, and that
# sign-off compares with the views just built
HANDOFF_COMMITTED = $(SRCH_ROOT)/views/$(REVISION)

handoff-commit: $(HANDOFF_DONE)
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_DIR)/srch.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/srch_$(corner).lib) $(HANDOFF_COMMITTED)/
	@ls -l $(HANDOFF_COMMITTED)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The layout that the checks, early sign-off and equivalence judge: the
# detailed placement by default, LAYOUT_STAGE=global for the last of ci-flow,
# or cts, grt and route for the later stages.
LAYOUT_STAGE ?= place
LAYOUT_DIR    = $(FLOW_BUILD)/$(LAYOUT_STAGE)
LAYOUT_DB     = $(STAGE_DB_$(LAYOUT_STAGE))
LAYOUT_CHECK  = $(if $(filter global,$(LAYOUT_STAGE)),global,placed)

STAGE_DB_place  = $(PLACE_DB)
STAGE_DB_global = $(GLOBAL_DB)
STAGE_DB_cts    = $(CTS_DB)
STAGE_DB_grt    = $(GRT_DB)
STAGE_DB_route  = $(ROUTE_DB)

# The final revision shares the base's outline and settings, and its macros,
# pins, taps and grid are compared with the base's final layout.
FLOOR_REFERENCE = $(if $(filter final,$(REVISION)),$(BASE_FINAL_DEF))

FLOOR_CHECK = $(PYTHON) $(SRCH_ROOT)/scripts/check_floorplan.py --config $(FLOW_DIR)/config.mk \
  --lef $(KIT_LEF)/sky130_fd_sc_hd.tlef --lef $(KIT_LEF)/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) \
  --revision $(REVISION) $(if $(FLOOR_REFERENCE),--reference $(FLOOR_REFERENCE))

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(LAYOUT_DIR)/srch.def $(FLOOR_REFERENCE)
	$(FLOOR_CHECK) --def $< --stage $(LAYOUT_CHECK) --report $(LAYOUT_DIR)/floorplan_check.txt

# The check must fail on a layout that breaks its rules: a copy of the DEF
# with one macro turned and clk moved to the west edge.
check-floorplan-fails: $(LAYOUT_DIR)/srch.def $(FLOOR_REFERENCE)
	$(PYTHON) $(SRCH_ROOT)/scripts/check_floorplan.py --spoil $< $(LAYOUT_DIR)/spoiled.def
	! $(FLOOR_CHECK) --def $(LAYOUT_DIR)/spoiled.def --stage $(LAYOUT_CHECK) --report $(LAYOUT_DIR)/spoiled_check.txt
	@echo "the floorplan check failed on the spoiled layout, as it must"

# Each mode's constraints, the macros and the supplies of a database.
# $(1) database, $(2) folder, $(3) 1 once the cells are legal
define check_design
	@status=0; for sdc in $(FLOW_SDC); do \
	  LAYOUT_IN=$(1) LAYOUT_SDC=$$sdc LAYOUT_LIBS='$(SYNTH_LIBS)' LAYOUT_LEGAL=$(3) \
	    $(LAYOUT_RUN) $(SRCH_ROOT)/scripts/check_design.tcl > $(2)/check_$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	  grep -E "^(CHECK|FAIL|PASS|      )" $(2)/check_$$(basename $$sdc .sdc).log; \
	done; exit $$status
endef

# ci-flow: the flow through global placement, failing on an unconstrained
# endpoint, a query that matches nothing, an illegal macro or a loose supply
.PHONY: ci-flow check-design
ci-flow: $(GLOBAL_DIR)/srch.def
	$(call check_design,$(GLOBAL_DB),$(GLOBAL_DIR),0)

check-design: $(PLACE_DIR)/srch.def
	$(call check_design,$(PLACE_DB),$(PLACE_DIR),1)

# slack at the slow corner with placement wires and ideal clocks
.PHONY: timing
timing: $(LAYOUT_DIR)/srch.def
	LAYOUT_IN=$(LAYOUT_DB) LAYOUT_SDC=$(SYNTH_SDC) LAYOUT_LIBS='$(SYNTH_LIBS)' \
	LAYOUT_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl LAYOUT_REPORT=$(LAYOUT_DIR)/timing_func.txt \
	  $(LAYOUT_RUN) $(SRCH_ROOT)/scripts/report_timing.tcl > $(LAYOUT_DIR)/timing.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/timing.log; exit 1; }
	@head -8 $(LAYOUT_DIR)/timing_func.txt

# Setup at the slow corner and hold at the fast one, in both modes, with
# propagated clocks. $(1) database, $(2) folder, $(3) parasitics
TIMING_CORNERS = ss_100C_1v60 ff_n40C_1v95

define stage_timing
	@for corner in $(TIMING_CORNERS); do for sdc in $(FLOW_SDC); do \
	  name=$${corner}_$$(basename $$sdc .sdc); \
	  LAYOUT_IN=$(1) LAYOUT_SDC=$$sdc LAYOUT_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	  LAYOUT_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl LAYOUT_PROPAGATED=1 LAYOUT_PARASITICS=$(3) \
	  LAYOUT_RCX=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules LAYOUT_REPORT=$(2)/timing_$$name.txt \
	    $(LAYOUT_RUN) $(SRCH_ROOT)/scripts/report_timing.tcl > $(2)/timing_$$name.log 2>&1 \
	    || { tail -20 $(2)/timing_$$name.log; exit 1; }; \
	  echo "$$name: $$(grep -E '^(tns|wns|worst slack)' $(2)/timing_$$name.txt | tr '\n' ' ')"; \
	done; done
endef

.PHONY: timing-cts timing-grt timing-route
timing-cts: $(CTS_DIR)/srch.def
	$(call stage_timing,$(CTS_DB),$(CTS_DIR),placement)

timing-grt: $(GRT_DIR)/srch.def
	$(call stage_timing,$(GRT_DB),$(GRT_DIR),global_routing)

# with the platform's extraction rules, short of sign-off's
timing-route: $(ROUTE_DIR)/srch.def
	$(call stage_timing,$(ROUTE_DB),$(ROUTE_DIR),extraction)

# Endpoints of a routed layout under CLASS_SLACK at the slow corner, in both
# modes, sorted into classes by start and end unit. CLASS_DEF and CLASS_SPEF
# time another layout (a release's, with the sign-off's parasitics); without
# CLASS_SPEF the layout's own extraction is used.
CLASS_DEF   ?= $(ROUTE_DIR)/srch.def
CLASS_SPEF  ?=
CLASS_SLACK ?= 0.0
CLASS_DIR   ?= $(FLOW_BUILD)/classes

.PHONY: path-classes
path-classes: $(if $(filter $(ROUTE_DIR)/srch.def,$(CLASS_DEF)),$(ROUTE_DIR)/srch.def) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(CLASS_DIR)
	@for sdc in $(FLOW_SDC); do \
	  name=$$(basename $$sdc .sdc); \
	  LAYOUT_LEFS='$(SYNTH_LEFS)' LAYOUT_IN=$(CLASS_DEF) LAYOUT_SDC=$$sdc \
	  LAYOUT_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	  $(if $(CLASS_SPEF),LAYOUT_SPEF=$(CLASS_SPEF),LAYOUT_RCX=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules) \
	  LAYOUT_SLACK=$(CLASS_SLACK) LAYOUT_REPORT=$(CLASS_DIR)/$$name.txt \
	    $(LAYOUT_RUN) $(SRCH_ROOT)/scripts/grade_timing.tcl > $(CLASS_DIR)/$$name.log 2>&1 \
	    || { tail -20 $(CLASS_DIR)/$$name.log; exit 1; }; \
	done
	$(PYTHON) scripts/path_classes.py --slack $(CLASS_SLACK) --out $(CLASS_DIR)/classes.txt \
	  $(foreach sdc,$(FLOW_SDC),$(basename $(notdir $(sdc)))=$(CLASS_DIR)/$(basename $(notdir $(sdc))).txt)

# Clock sinks per floorplan region, from which the tree's leaf bounds are set
.PHONY: sink-density
sink-density: $(GRT_DIR)/srch.def
	$(PYTHON) scripts/sink_density.py $< | tee $(GRT_DIR)/sink_density.txt

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------

# Latest clock arrival at every flop and SRAM clk0 pin, at each corner and
# mode, against the specification's cap: on the tree with placement wires,
# or with INSERTION_STAGE=route on the routed layout, extracted with the
# kit's rules of each corner as for sign-off (max RC at ss).
# $(1) limit, $(2) name of the reports
INSERTION_LIMIT   ?= 3.5
INSERTION_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
INSERTION_STAGE   ?= cts
INSERTION_DB       = $(if $(filter route,$(INSERTION_STAGE)),$(ROUTE_DB),$(CTS_DB))
INSERTION_DIR      = $(if $(filter route,$(INSERTION_STAGE)),$(ROUTE_DIR),$(CTS_DIR))
INSERTION_WIRES    = $(if $(filter route,$(INSERTION_STAGE)),extraction,placement)

define clock_insertion
	@status=0; for corner in $(INSERTION_CORNERS); do for sdc in $(FLOW_SDC); do \
	  name=$(2)_$${corner}_$$(basename $$sdc .sdc); \
	  LAYOUT_IN=$(INSERTION_DB) LAYOUT_SDC=$$sdc LAYOUT_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	  LAYOUT_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl LAYOUT_PARASITICS=$(INSERTION_WIRES) \
	  LAYOUT_RCX=$(HANDOFF_RULES).$$(echo $(HANDOFF_RC) | tr ' ' '\n' | sed -n "s/^$$corner://p").calibre \
	  INSERTION_CORNER=$$corner INSERTION_LIMIT=$(1) INSERTION_REPORT=$(INSERTION_DIR)/$$name.txt \
	    $(LAYOUT_RUN) $(SRCH_ROOT)/scripts/clock_insertion.tcl > $(INSERTION_DIR)/$$name.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(INSERTION_DIR)/$$name.log || { tail -5 $(INSERTION_DIR)/$$name.log; status=1; }; \
	done; done; exit $$status
endef

.PHONY: check-insertion check-insertion-fails
check-insertion: $(INSERTION_DIR)/srch.def
	$(call clock_insertion,$(INSERTION_LIMIT),insertion)

# The check must fail on a tree that breaks its limit: the same tree against
# a cap of 0.5 ns.
check-insertion-fails: $(INSERTION_DIR)/srch.def
	! $(MAKE) --no-print-directory check-insertion INSERTION_LIMIT=0.5
	@echo "the insertion check failed against a cap of 0.5 ns, as it must"

# ----------------------------------------------------------------------------
# Global route checks
# ----------------------------------------------------------------------------

# port-1 tie nets of the SRAMs, each driven by a tie cell and routed
.PHONY: check-ties
check-ties: $(GRT_DIR)/srch.def
	LAYOUT_IN=$(GRT_DB) $(LAYOUT_RUN) $(SRCH_ROOT)/scripts/check_ties.tcl > $(GRT_DIR)/ties.log 2>&1 \
	  || { grep -E "^(FAIL|CHECK)" $(GRT_DIR)/ties.log | head -20; exit 1; }
	@grep -E "^CHECK" $(GRT_DIR)/ties.log

# early sign-off of constraints and taps on the placed DEF
EARLY_CONFIG = signoff/$(if $(filter final,$(REVISION)),srch_final_90.toml,srch_90.toml)

.PHONY: early
early: $(LAYOUT_DIR)/srch.def
	cd $(SRCH_ROOT) && signoff run $(EARLY_CONFIG) --early $< --out $(FLOW_BUILD)/early

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_DIR = $(FLOW_BUILD)/equivalence

$(EQUIV_DIR)/reference.v: $(HASHES)/synth.sha
	mkdir -p $(@D)
	$(call REFERENCE_RUN,$@,scan_out) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

$(EQUIV_DIR)/synth_netlist.v: $(SYNTH_NET)
	mkdir -p $(@D)
	$(PYTHON) $(SRCH_ROOT)/scripts/drop_ports.py scan_out $< $@

$(EQUIV_DIR)/$(LAYOUT_STAGE)_netlist.v: $(LAYOUT_DIR)/srch.def
	$(PYTHON) $(SRCH_ROOT)/scripts/drop_ports.py scan_out $(LAYOUT_DIR)/srch.v $@

# The layout's netlist is proved in two steps: the synthesized netlist against
# the RTL, guided by the synthesis stages, then the layout against that
# netlist, whose registers it keeps by name.
.PHONY: equivalence equivalence-synth
equivalence: equivalence-synth $(EQUIV_DIR)/$(LAYOUT_STAGE)_netlist.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/$(LAYOUT_STAGE),$(EQUIV_DIR)/synth_netlist.v,$(EQUIV_DIR)/$(LAYOUT_STAGE)_netlist.v,,netlist,$(EQUIV_DIR)/reference.v.boxes)

equivalence-synth: $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/synth_netlist.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/synth,$(EQUIV_DIR)/reference.v,$(EQUIV_DIR)/synth_netlist.v,$(SYNTH_DIR)/stages,rtl,$(EQUIV_DIR)/reference.v.boxes)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The final revision's pictures stay in its build folder.
PICTURE_DIR = $(if $(filter final,$(REVISION)),$(FLOW_BUILD)/pictures,$(SRCH_ROOT)/doc)

.PHONY: picture picture-cts picture-route
picture: $(PLACE_DIR)/srch.def
	@mkdir -p $(PICTURE_DIR)
	DEF_IN=$< IMAGE_OUT=$(PICTURE_DIR)/srch_placed.png \
	LEFS='$(KIT_LEF)/sky130_fd_sc_hd.tlef $(KIT_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)' \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(SRCH_ROOT)/scripts/layout_picture.tcl
	DEF_IN=$< IMAGE_OUT=$(PICTURE_DIR)/srch_placed_small.png IMAGE_RESOLUTION=4 \
	LEFS='$(KIT_LEF)/sky130_fd_sc_hd.tlef $(KIT_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)' \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(SRCH_ROOT)/scripts/layout_picture.tcl

# the routed layout with its signal layers, for the README and run records
picture-route: $(ROUTE_DIR)/srch.def
	@mkdir -p $(PICTURE_DIR)
	DEF_IN=$< IMAGE_OUT=$(PICTURE_DIR)/srch_routed.png IMAGE_RESOLUTION=2 IMAGE_LAYERS='met1 met2 met3 met4' \
	LEFS='$(KIT_LEF)/sky130_fd_sc_hd.tlef $(KIT_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)' \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(SRCH_ROOT)/scripts/layout_picture.tcl
	DEF_IN=$< IMAGE_OUT=$(PICTURE_DIR)/srch_routed_small.png IMAGE_RESOLUTION=5 IMAGE_LAYERS='met1 met2 met3 met4' \
	LEFS='$(KIT_LEF)/sky130_fd_sc_hd.tlef $(KIT_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)' \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(SRCH_ROOT)/scripts/layout_picture.tcl

# the clock nets after the tree, drawn from each driver to its loads
picture-cts: $(CTS_DIR)/srch.def
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) $(SRCH_ROOT)/scripts/clock_picture.py --def $< --out $(PICTURE_DIR)/srch_clock_tree.png
