# ============================================================================
# tree_choice.tcl : leaf sizing, and the tree built again while too late
# ============================================================================

# Sign-off caps clock-pin slew at 150 ps at the typical corner, which is
# about 0.62 times the slow corner's slew at the pins with placement wires
# (run record r21). Once the tree is chosen, leaves that the 250 ps aim
# leaves over CTS_SINK_SLEW_NS there are sized up in their own family, round
# by round; a lower aim for the whole tree made it up to 0.25 ns later.
#
# The tree builder's result moves by up to 0.5 ns of insertion with small
# changes of the netlist: on one final-revision placement the same settings
# gave 3.53 ns at ss with placement wires and other aims 3.09 to 3.25 ns.
# Routing added 0.1 to 0.3 ns at ss with the kit's max RC rules. The tree is
# therefore built again with the next setting of CTS_RETRIES while its
# latest arrival at a flop or SRAM clock pin exceeds CTS_LATEST_NS. Each
# entry is a slew aim, a cluster size and a cluster diameter. The order is
# fixed, so the choice repeats on the same netlist.

proc ::stronger_cell {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family strength]} {
    return ""
  }
  foreach size {2 4 6 8 12 16} {
    if {$size > $strength && [llength [get_lib_cells -quiet */$family$size]]} {
      return $family$size
    }
  }
  return ""
}

proc ::size_leaves {limit} {
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set drivers [dict create]
    foreach inst [get_cells *] {
      if {![regexp {^sky130_fd_sc_hd__s?e?df} [get_property $inst ref_name]]} continue
      set pin [get_pins -of_objects $inst -filter "name == CLK"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit} continue
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    set sized 0
    foreach name [dict keys $drivers] {
      set next [::stronger_cell [get_property [get_cells $name] ref_name]]
      if {$next ne ""} {
        replace_cell $name $next
        incr sized
      }
    }
    puts "TREE leaves round $round: [dict size $drivers] over $limit ns, $sized sized"
    if {!$sized} break
  }
  source $::env(CELL_PADDING_TCL)
  detailed_placement
}

proc ::latest_clock_arrival {} {
  estimate_parasitics -placement
  set latest 0.0
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[regexp {^sky130_fd_sc_hd__s?e?df} $cell]} {
      set pin [get_pins -of_objects $inst -filter "name == CLK"]
    } elseif {[string match sky130_sram_* $cell]} {
      set pin [get_pins -of_objects $inst -filter "name == clk0"]
    } else {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e5 && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set latest [::latest_clock_arrival]
puts "TREE first build, latest clock arrival [format %.3f $latest] ns"
foreach retry $::env(CTS_RETRIES) {
  if {$latest <= $::env(CTS_LATEST_NS)} break
  lassign $retry aim size diameter
  clock_tree_synthesis {*}$::env(CTS_TREE_ARGS) -max_slew $aim \
    -sink_clustering_size $size -sink_clustering_max_diameter $diameter
  source $::env(CELL_PADDING_TCL)
  detailed_placement
  set latest [::latest_clock_arrival]
  puts "TREE built again at $aim ns, $size sinks, $diameter um: latest clock arrival [format %.3f $latest] ns"
}
::size_leaves $::env(CTS_SINK_SLEW_NS)
set latest [::latest_clock_arrival]
puts "TREE leaves sized, latest clock arrival [format %.3f $latest] ns"
if {$latest > $::env(CTS_LATEST_NS)} {
  utl::warn FLW 971 "latest clock arrival [format %.3f $latest] ns stays over $::env(CTS_LATEST_NS) ns"
}
