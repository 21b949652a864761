# ============================================================================
# report_timing.tcl : slack of a saved layout before the clock tree
# ============================================================================

read_db $::env(LAYOUT_IN)
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
estimate_parasitics -placement

set report $::env(LAYOUT_REPORT)
report_tns                                                    > $report
report_wns                                                   >> $report
report_worst_slack -max                                      >> $report
report_worst_slack -min                                      >> $report
report_check_types -max_slew -max_capacitance -max_fanout    >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
