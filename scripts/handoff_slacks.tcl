# ============================================================================
# handoff_slacks.tcl : worst slack through each port at one corner
# ============================================================================

read_db $::env(LAYOUT_IN)
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
read_spef $::env(LAYOUT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# The session is set up as the sign-off timing: parasitics read again after
# the SDC has asked for arrivals, and asynchronous checks timed.
read_spef $::env(LAYOUT_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# A port that case analysis holds starts no path and is listed as none.
set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
    set slacks {none none}
  }
  lappend rows [join [list [get_name $port] [get_property $port direction] {*}$slacks] \t]
}
set output [open $::env(HANDOFF_REPORT) w]
puts $output [join [lsort -dictionary $rows] \n]
close $output
