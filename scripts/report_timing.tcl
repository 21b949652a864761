# ============================================================================
# report_timing.tcl : slack of a saved layout
# ============================================================================

read_db $::env(LAYOUT_IN)
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
if {[info exists ::env(LAYOUT_PROPAGATED)] && $::env(LAYOUT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)

# Placement wires before global routing, the router's own wires after it,
# and extraction once the wires are drawn
set parasitics placement
if {[info exists ::env(LAYOUT_PARASITICS)]} {
  set parasitics $::env(LAYOUT_PARASITICS)
}
# The timer sees extracted wires only once they are read back from a SPEF.
if {$parasitics eq "extraction"} {
  set spef [file rootname $::env(LAYOUT_REPORT)].spef
  extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -$parasitics
}

set report $::env(LAYOUT_REPORT)
report_tns                                                    > $report
report_wns                                                   >> $report
report_worst_slack -max                                      >> $report
report_worst_slack -min                                      >> $report
report_check_types -max_slew -max_capacitance -max_fanout    >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
