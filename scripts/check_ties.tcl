# ============================================================================
# check_ties.tcl : SRAM port-1 tie nets driven and routed
# ============================================================================

read_db $::env(LAYOUT_IN)

set block [ord::get_db_block]
set failures 0
set pins 0
set nets {}
set drivers {}

# Port 1 is held deselected: clk1, csb1 and every addr1 bit must reach a tie
# cell over a routed net. Its data outputs stay open.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(clk1|csb1|addr1\[\d+\])$} $pin]} continue
    incr pins
    set name "[$inst getName]/$pin"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "FAIL  $name is open"
      incr failures
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match *conb* [[$driver getMaster] getName]]} {
      puts "FAIL  $name is not driven by a tie cell ([$net getName])"
      incr failures
    }
    if {[$net getName] ni $nets} {
      lappend nets [$net getName]
      if {$driver ne ""} { lappend drivers [$driver getName] }
      if {![llength [$net getGuides]] && [$net getWire] eq "NULL"} {
        puts "FAIL  [$net getName] to $name has no route"
        incr failures
      }
    }
  }
}

puts [format "CHECK %s: %d port-1 pins of the SRAMs on %d tie nets from %d tie cells, %d failed" \
  [expr {$failures || $pins != 9 * 11 ? "FAIL" : "PASS"}] $pins [llength $nets] [llength [lsort -unique $drivers]] $failures]
exit [expr {$failures || $pins != 9 * 11 ? 1 : 0}]
