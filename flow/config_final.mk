# ============================================================================
# config_final.mk : flow settings of the final revision
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The final revision starts from the base's floorplan databases, exported to
# DEF. The outline, rows and tracks of the base's first floorplan step start
# it, and the outline variables are cleared, since the flow takes one source
# of the floorplan only. The platform's tracks are not made a second time
# over the DEF's.
export FLOORPLAN_DEF = $(SRCH_BUILD)/start/floorplan.def
export DIE_AREA      =
export CORE_AREA     =
export MAKE_TRACKS   = $(FLOW_HOME)/scripts/noop.tcl

# Macros, ports and blockages come from the base's finished floorplan at the
# macro step, where the base's hooks made them. Taps and grid are made by
# the base's hooks on the same rows and macros.
export START_PLACEMENT_DEF  = $(SRCH_BUILD)/start/placement.def
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/base_placement.tcl
export POST_MACRO_PLACE_TCL =
