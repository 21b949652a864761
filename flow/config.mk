# ============================================================================
# config.mk : flow settings for srch on sky130hd
# ============================================================================

export PLATFORM        = sky130hd
export DESIGN_NAME     = srch
export DESIGN_NICKNAME = srch

SRCH_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRCH_BUILD ?= $(SRCH_ROOT)/build/flow
FLOW_DIR    = $(SRCH_ROOT)/flow

export NUM_CORES = 8

# ----------------------------------------------------------------------------
# Libraries and views
# ----------------------------------------------------------------------------

KIT_LIB   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Run-time copies made by the flow: the Liberty without the 0.04 ns pin limit
# that stops repair at the slow corner, and the LEF with antenna gate areas.
SRAM_LIB = $(SRCH_BUILD)/views/$(SRAM_NAME).lib
SRAM_LEF = $(SRCH_BUILD)/views/$(SRAM_NAME).lef

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_LIB)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(SRCH_BUILD)/results/synth/srch.v
export SDC_FILE            = $(SRCH_ROOT)/constraints/srch_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 5,870 sites by 617 rows, a core of 2,700.2 x 1,678.24 um: the final
# revision's cell area (the routed base plus 8%) at 47% over the core less the
# macros, at an aspect of 1.6:1 (doc/plan.rst, section 7). Across: the west
# clearance, three macro columns, two column channels and the east column; up:
# the south clearance, three macro rows, channels B and A and the north
# clearance.
export DIE_AREA  = 0 0 2707.56 1683.68
export CORE_AREA = 3.68 2.72 2703.88 1680.96

export FP_MACRO_CLEARANCE_UM  = 10
export FP_COLUMN_CHANNEL_UM   = 60
export FP_CHANNEL_A_UM        = 204
export FP_CHANNEL_B_UM        = 204.5
export FP_CHANNEL_MOUTH_UM    = 20
export FP_MACRO_HALO_UM       = 5
export FP_GCELL_UM            = 6.9
export FP_GCELL_TOP_OFFSET_UM = 0.8

export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL   = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO       = $(FP_MACRO_HALO_UM) $(FP_MACRO_HALO_UM)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/placement_seed.tcl
export GLOBAL_PLACEMENT_ARGS  = -skip_initial_place

# Placement is driven by wire length and routes, not by timing. Weighted by
# the slack of the netlist before repair, it took the base to 2.45 m of
# wire at global placement against 1.85 m without, and global routing
# overflowed on 4.8% of the die (run record r19). Repair after placement and
# after the tree closes timing.
export GPL_TIMING_DRIVEN      = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/cell_padding.tcl
export CELL_PADDING_TCL       = $(FLOW_DIR)/cell_padding.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built from the clk pin at the mouth of the channel between
# macro columns 1 and 2. Timing repair waits until the constraints are read
# again with propagated clocks.
export PRE_CTS_TCL            = $(FLOW_DIR)/cell_padding.tcl

# The tree aims at 250 ps of clock slew at the slow corner, and leaves
# over 200 ps there are then sized up (flow/tree_choice.tcl). Sign-off caps
# clock-pin slew at 150 ps at the typical corner, which the routed trees gave
# at about 0.62 times the slow corner's slew with placement wires: 158 ps
# for the 250 ps aim alone (run record r21). An aim of 200 ps made the trees
# 0.1 to 0.25 ns later. At 150 ps the final revision's tree reached 3.57 ns
# at ss once routed and extracted with the kit's max RC rules, over the
# 3.5 ns limit.
#
# The tree's cells are named. With the clock gates of the SRAMs and the
# despreaders, the builder kept to the clkbuf family when left to choose,
# which added 38% to the tree's latency and took insertion to 4.2 ns at the
# slow corner (run record r13). Buffers and inverters of both families, as
# the release 1.0 tree used, gave 2.9 ns.
CTS_CELLS = clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 buf_4 buf_6 buf_8 buf_12 buf_16 \
            clkinv_4 clkinv_8 clkinv_16 inv_4 inv_6 inv_8 inv_12 inv_16

# Leaf clusters are bounded, because unbounded ones let one changed net move
# the whole tree (1,193 against 2,017 buffers and 0.40 ns of insertion, run
# record r15). The 18,400 registers and clock gates stand 8,900 to 12,700 per
# mm2 in channels A and B and the east column (make sink-density). Clusters
# of 30 sinks within 120 um left most leaves at 8 to 12 sinks, since every
# clock gate's registers are clustered apart, and the final revision's tree
# 12 levels deep. At 64 sinks within 200 um the final revision's tree on the
# same placement came 0.22 ns earlier at the tree step (3.36 against
# 3.58 ns at ss, run record r21).
CTS_CLUSTER_SINKS       = 64
CTS_CLUSTER_DIAMETER_UM = 200

export CTS_TREE_ARGS          = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {$(addprefix sky130_fd_sc_hd__,$(CTS_CELLS))}
export CTS_ARGS               = $(CTS_TREE_ARGS) -max_slew 0.250 \
                                -sink_clustering_size $(CTS_CLUSTER_SINKS) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER_UM)

# The tree is built again, in this order, while its latest arrival at ss
# with placement wires exceeds 3.1 ns (flow/tree_choice.tcl): slew aim,
# cluster size and diameter of each build.
export TREE_CHOICE_TCL        = $(FLOW_DIR)/tree_choice.tcl
export CTS_LATEST_NS          = 3.1
export CTS_SINK_SLEW_NS       = 0.200
export CTS_RETRIES            = {0.225 64 200} {0.200 64 200} {0.250 30 120} {0.200 30 120}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export FUNC_SDC_FILE          = $(SRCH_ROOT)/constraints/srch_func.sdc

# Hold is repaired at the fast corner with this margin, and setup at the
# slow one without.
export HOLD_SLACK_MARGIN      = 0.15

# Slew is repaired with 15% in hand, because antenna diodes and detailed
# routing add load after the last repair. The slew stage on the routed
# database (flow/electrical_eco.tcl) sizes up what still passes 0.625 ns there. At
# 30% the placement's repair inserted 5,289 buffers in the final revision,
# at 15% 4,185, which is 0.4% of utilization (run record r21).
export SLEW_MARGIN            = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on met1 to met4, since met5 carries the chip grid alone.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna_repair.tcl

# Antennas are repaired in the hook after global routing, with a ratio
# margin, in place of the flow's own repair.
export SKIP_ANTENNA_REPAIR = 1
