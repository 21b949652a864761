# ============================================================================
# clock_repair.tcl : constraints on the built tree, then repair
# ============================================================================

source $::env(TREE_CHOICE_TCL)

# The flow has dropped SDC_FILE by this step, so the constraints come by a
# name of the project's own.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# scan_en and test_mode are left free, so that repair also covers the shift
# mode: hold on the chains from each Q to the next SCD, the shortest paths of
# the block, and the resets that come straight from their pins in test mode.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_timing_helper

source $::env(CELL_PADDING_TCL)
detailed_placement
check_placement -verbose
