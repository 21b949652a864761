# ============================================================================
# tools.mk : the tool of each step and its options
# ============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL  = gatesyn
LAYOUT_TOOL = /usr/local/bin/laypnr
SIM_TOOL    = poppy
EQUIV_TOOL  = eqcheck

TOOL_THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# tools/synth.tcl reads its inputs from SYNTH_* variables of the environment
SYNTH_RUN = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# reference of the RTL for the equivalence check: word-level and unoptimised
# $(1) output, $(2) ports left out
REFERENCE_RUN = $(SYNTH_TOOL) ref --top $(SYNTH_TOP) $(foreach setting,$(SYNTH_PARAMETERS),-G $(setting)) \
  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach port,$(2),--remove-port $(port)) \
  --threads $(TOOL_THREADS) -o $(1) $(SYNTH_RTL)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow runs the layout tool in the place of OpenROAD.
FLOW_TOOL_SETTINGS = OPENROAD_EXE=$(LAYOUT_TOOL)

# own scripts of OpenROAD commands, in batch
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_init -threads $(TOOL_THREADS)

# Hand-off parasitics, constraints and their port-slack check run in OpenROAD
# itself. On the base layout the layout tool's extraction put the clock 20 to
# 35 ps earlier than sign-off's, and its timer took the early clock at an
# output delay's reference pin, which moved output slacks by up to 250 ps.
HANDOFF_TIMER = openroad -exit -no_init -threads $(TOOL_THREADS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_RUN = $(SIM_TOOL) sim

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(1) work folder, $(2) golden, $(3) netlist, $(4) stages folder or empty,
# $(5) what the golden is and the claim (rtl, rtl_paired, rtl_open or netlist),
# $(6) ports of the macros
EQUIV_RUN = $(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3) '$(4)' '$(SYNTH_LIBS)' $(SYNTH_TOP) $(TOOL_THREADS) $(5) $(6)

# four-state run of one testbench case: $(1) file list, $(2) plusargs
FOUR_STATE_RUN = $(SIM_TOOL) sim -f $(1) --top srch_tb --seed 1 $(2)

# a failed concurrent assertion in the simulator's log, group 1 its scope
SIM_ASSERT_FAILED = \[ProcAssertFail\] concurrent assertion failed\s+Time: \S+\s+Scope: (\S+)

# scan flush of a layout netlist: $(1) file list, $(2) plusargs
SCAN_SHIFT_RUN = $(SIM_TOOL) sim -f $(1) --top scan_shift_tb --seed 1 -nospecify $(2)

# scan load, capture and unload of a layout netlist: $(1) file list, $(2) plusargs
SCAN_CAPTURE_RUN = $(SIM_TOOL) sim -f $(1) --top scan_capture_tb --seed 1 -nospecify --threads 4 $(2)

# counted run of one testbench case with a bound probe, on at most four
# threads: $(1) file list, $(2) plusargs
LOAD_RUN = $(SIM_TOOL) sim -f $(1) --top srch_tb --seed 1 -nospecify --threads 4 $(2)
