# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode and corner
# ============================================================================

read_db $::env(LAYOUT_IN)

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library [string map [list CORNER $corner] $::env(LAYOUT_LIBS)] {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $::env(HANDOFF_DIR)/srch_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# ----------------------------------------------------------------------------
# Measured clock arrival
# ----------------------------------------------------------------------------

set arrivals {}
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set line [format "#   %-8s" $clock]
  foreach corner $corners {
    append line [format "  %s %6.4f" $corner [mean_clock_arrival $clock $corner]]
  }
  lappend arrivals $line
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

set out     $::env(HANDOFF_SDC)
set written $out.written
write_sdc -no_timestamp -digits 6 $written

set input [open $written]
set body [split [read -nonewline $input] \n]
close $input
file delete $written

if {[llength [lsearch -all -regexp $body {at_mean_arrival|mean_clock_arrival|/opt/signoff}]]} {
  error "the written constraints still call the sign-off helper"
}

set output [open $out w]
puts $output "# [string repeat = 76]"
puts $output "# [file tail $out] : hand-off constraints, $::env(HANDOFF_MODE) mode at $corners"
puts $output "# [string repeat = 76]"
puts $output ""
puts $output "# Written by the timer from [file tail $::env(LAYOUT_SDC)] on the routed layout of the"
puts $output "# $::env(HANDOFF_REVISION) revision, with its extracted parasitics. Port budgets count from"
puts $output "# the clock at each -reference_pin, the register nearest the mean clock"
puts $output "# arrival at this corner. Mean arrival in ns, with the derates below:"
puts $output [join $arrivals \n]
puts $output ""
puts $output "# Times are in ns and capacitances in pF."
puts $output "set_units -time ns -capacitance pF"
puts $output ""
puts $output [join $body \n]
close $output
