# ============================================================================
# antenna_repair.tcl : antenna diodes after global routing
# ============================================================================

# The ratio margin leaves room for what detailed routing adds to a net, and
# the SRAM inputs count through the gate areas of the run-time LEF.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The diodes reroute some nets, so the guides are written again.
write_guides $::env(RESULTS_DIR)/route.guide
