# ============================================================================
# clock_insertion.tcl : clock insertion delay to flops and SRAMs
# ============================================================================

read_db $::env(LAYOUT_IN)
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
# The timer sees extracted wires only once they are read back from a SPEF.
if {[info exists ::env(LAYOUT_PARASITICS)] && $::env(LAYOUT_PARASITICS) eq "extraction"} {
  set spef [file rootname $::env(INSERTION_REPORT)].spef
  extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set corner $::env(INSERTION_CORNER)
set mode   [file rootname [file tail $::env(LAYOUT_SDC)]]
set limit  $::env(INSERTION_LIMIT)

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every flop clock pin and every SRAM clk0 pin. The tied clk1 of port 1 is
# no sink.
set sinks {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^sky130_fd_sc_hd__s?e?df} $cell]} {
    lappend sinks {*}[get_pins -of_objects $inst -filter "name == CLK"]
  } elseif {[string match sky130_sram_* $cell]} {
    lappend sinks {*}[get_pins -of_objects $inst -filter "name == clk0"]
  }
}

# ----------------------------------------------------------------------------
# Arrival of the rising edge
# ----------------------------------------------------------------------------

# The late arrival is taken, with the SDC's derates, as the timer uses it for
# setup. An ideal clock arrives at 0, so a pin at 0 fails as unmeasured.
set by_clock [dict create]
set unmeasured {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6 || ![llength $clocks]} {
    lappend unmeasured [get_full_name $pin]
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set kind [expr {[string match */clk0 [get_full_name $pin]] ? "sram" : "flop"}]
  dict lappend by_clock $clock [list $arrival $kind [get_full_name $pin]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(INSERTION_REPORT) w]
if {$::env(LAYOUT_PARASITICS) eq "extraction"} {
  puts $report "wires extracted with [file tail $::env(LAYOUT_RCX)]"
} else {
  puts $report "wires estimated from placement"
}
set failures 0
set sram_count 0
dict for {clock entries} $by_clock {
  set sorted [lsort -real -index 0 $entries]
  set earliest [lindex $sorted 0 0]
  lassign [lindex $sorted end] latest kind late_pin
  set srams [lsearch -all -inline -index 1 $sorted sram]
  incr sram_count [llength $srams]
  set sram_range "-"
  if {[llength $srams]} {
    set sram_range [format "%.3f-%.3f" [lindex $srams 0 0] [lindex $srams end 0]]
  }
  set verdict [expr {$latest <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  set line [format "%-5s %-13s %-6s %-8s %6d sinks  earliest %6.3f  latest %6.3f  spread %6.3f  sram %-13s limit %5.2f  %s" \
    $verdict $corner $mode $clock [llength $sorted] $earliest $latest [expr {$latest - $earliest}] $sram_range $limit $late_pin]
  puts $line
  puts $report $line

  # earliest, latest and mean of each kind of sink, for the integration notes
  foreach kind {flop sram} {
    set times [lmap entry [lsearch -all -inline -index 1 $sorted $kind] { lindex $entry 0 }]
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "SINKS %-13s %-6s %-8s %-5s %6d  earliest %6.3f  latest %6.3f  mean %6.3f" \
      $corner $mode $clock $kind [llength $times] [lindex $times 0] [lindex $times end] $mean]
  }
}

if {$sram_count != 9} {
  incr failures
  puts "FAIL  $corner $mode: $sram_count SRAM clk0 pins measured, 9 expected"
}
if {[llength $unmeasured]} {
  incr failures
  puts "FAIL  $corner $mode: [llength $unmeasured] sinks without a propagated arrival, [lrange $unmeasured 0 4]"
}
foreach entry [lrange [lsort -real -decreasing -index 0 [concat {*}[dict values $by_clock]]] 0 19] {
  puts $report [format "      %6.3f %-5s %s" {*}$entry]
}
close $report
exit [expr {$failures ? 1 : 0}]
