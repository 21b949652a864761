# ============================================================================
# slew_eco.tcl : slew repair on the routed database
# ============================================================================

# The last repair runs on global-route wires, so a driver can exceed the slew
# limit once the wires are extracted (an o22ai_1 driving an inv_12 in
# the final revision, 0.985 ns at ss against 0.75 ns, run record r20). Each
# such driver is sized up in its own family, the other cells stay where they
# are, and only its nets are routed again. A layout with no violation is left
# as it is. A driver that is already the strongest of its family stays, and
# the stage fails only where a pin still passes the SDC's own limit.

read_db $::env(ECO_IN)
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1

# The timer sees extracted wires only once they are read back from a SPEF.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(ECO_RCX)
  write_spef $::env(ECO_REPORT).$name.spef
  read_spef $::env(ECO_REPORT).$name.spef
}
extract before
read_sdc $::env(ECO_SDC)

# The sign-off's extraction read 15% more slew than this one on the worst
# pin of the final revision (0.783 against 0.68 ns), so the stage holds every
# pin to the limit less a fifth.
set_max_transition $::env(ECO_SLEW_NS) [current_design]

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

proc slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set drivers {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  close $file
  return [lsort -unique $drivers]
}

set block   [ord::get_db_block]
set drivers [slew_drivers $::env(ECO_REPORT).before]
if {![llength $drivers]} {
  puts "SLEW ECO no slew violation, layout left as it is"
  exit 0
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

set sized {}
foreach name $drivers {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> family strength]} {
    utl::error FLW 951 "$name ($master) has no drive strength in its name"
  }
  set stronger ""
  foreach size {2 4 8 12 16} {
    if {$size > $strength && [llength [get_lib_cells -quiet */$family$size]]} {
      set stronger $family$size
      break
    }
  }
  if {$stronger eq ""} {
    puts "SLEW ECO $name ($master) has no stronger cell in its family, left as it is"
    continue
  }
  replace_cell $name $stronger
  lappend sized $inst
  puts "SLEW ECO $name $master to $stronger"
}

# Only the sized cells may move while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $sized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach inst $sized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

extract after
set_max_transition $::env(ECO_SLEW_LIMIT_NS) [current_design]
set left [slew_drivers $::env(ECO_REPORT).after]
if {[llength $left]} {
  utl::error FLW 953 "slew over the limit of $::env(ECO_SLEW_LIMIT_NS) ns at [join $left {, }]"
}
write_db $::env(ECO_OUT)
puts "SLEW ECO [llength $sized] drivers sized, no slew over $::env(ECO_SLEW_LIMIT_NS) ns left"
