# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# The port behind a clock pin, through clock gates, buffers and inverters,
# and whether the flop takes the falling edge.
proc clock_of {flop} {
  set pin [$flop findITerm CLK]
  set falling 0
  if {$pin eq "NULL"} {
    set pin [$flop findITerm CLK_N]
    set falling 1
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $falling] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match *inv* [[$cell getMaster] getName]]} { set falling [expr {!$falling}] }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 931 "clock of [$flop getName] traces to no port"
}

set flops [dict create]
foreach inst [$::block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} continue
  lassign [clock_of $inst] clock falling
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  dict lappend flops $clock [list $inst $x $y $falling]
}

foreach clock {clk smp_clk} {
  if {![dict exists $flops $clock]} {
    utl::error FLW 932 "no scan flop is clocked from $clock"
  }
}
if {[dict size $flops] != 2} {
  utl::error FLW 933 "scan flops are clocked from [dict keys $flops], only clk and smp_clk expected"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops are taken in bands 50 um high, west to east and back, so that each
# chain link is short.
proc serpentine {members} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {int($y / 50.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $member]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted { lindex $entry 2 }]
}

# Falling-edge flops go last, and a chain never ends on the first stage of a
# synchronizer, whose only load must be the second stage.
proc finish_chain {members} {
  set rising  [lmap member $members { expr {[lindex $member 3] ? [continue] : $member} }]
  set falling [lmap member $members { expr {[lindex $member 3] ? $member : [continue]} }]
  set chain [concat $rising $falling]
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *_sync.stage1* [[lindex $chain $index 0] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 934 "every flop of a chain is a synchronizer's first stage"
  }
  if {$index != $last} {
    set keep [lindex $chain $index]
    lset chain $index [lindex $chain $last]
    lset chain $last $keep
  }
  return $chain
}

set chains [list [finish_chain [serpentine [dict get $flops smp_clk]]]]

set core_flops [serpentine [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 1} {$chain <= 7} {incr chain} {
  set first [expr {($chain - 1) * $count / 7}]
  set last  [expr {$chain * $count / 7 - 1}]
  lappend chains [finish_chain [lrange $core_flops $first $last]]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]
}

# The net that a scan input drives, behind its port buffer if it has one
proc scan_input {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [output_net [[[lindex $loads 0] getInst] findITerm X]]
  }
  return $net
}

# Hangs a scan output on the net of the chain's last flop, through its port
# buffer if it has one, and removes the tie cell that held it low.
proc drive_scan_output {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  set driver [expr {$old eq "NULL" ? "" : [driver_of $old]}]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {$old eq "NULL"} return
  set tie [driver_of $old]
  if {[llength [$old getITerms]] + [llength [$old getBTerms]] == ($tie ne "" ? 1 : 0)} {
    if {$tie ne ""} { odb::dbInst_destroy [$tie getInst] }
    odb::dbNet_destroy $old
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %-40s %s" chain clock flops first last]

foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set net [scan_input "scan_in\[$index\]"]
  foreach member $chain {
    set flop [lindex $member 0]
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net [$flop findITerm Q]]
  }
  drive_scan_output "scan_out\[$index\]" $net
  set clock [expr {$index == 0 ? "smp_clk" : "clk"}]
  puts $report [format "%-6d %-8s %7d  %-40s %s" $index $clock [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
close $report

utl::info FLW 935 "8 scan chains stitched, [join [lmap chain $chains { llength $chain }] { }] flops"
