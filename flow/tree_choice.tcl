# ============================================================================
# tree_choice.tcl : tree built again while its latest arrival is too late
# ============================================================================

# The tree builder's result moves by up to 0.5 ns of insertion with small
# changes of the netlist: on one final-revision placement the same settings
# gave 3.53 ns at ss with placement wires and other aims 3.09 to 3.25 ns
# (run record r21). Routing added 0.23 to 0.30 ns at ss with the kit's max
# RC rules. The tree is therefore built again with the next setting of
# CTS_RETRIES while its latest arrival at a flop or SRAM clock pin exceeds
# CTS_LATEST_NS. Each entry is a slew aim, a cluster size and a cluster
# diameter. The order is fixed, so the choice repeats on the same netlist.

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
if {$latest > $::env(CTS_LATEST_NS)} {
  utl::warn FLW 971 "latest clock arrival [format %.3f $latest] ns stays over $::env(CTS_LATEST_NS) ns"
}
