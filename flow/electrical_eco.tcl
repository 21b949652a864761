# ============================================================================
# electrical_eco.tcl : slew and load repair on the routed database
# ============================================================================

# The last repair runs on global-route wires, so a pin can exceed its slew or
# load limit once the wires are extracted. A driver over the slew limit is
# sized up in its own family. An SRAM output cannot be sized, so one whose
# load comes near the view's limit gets a buffer beside the pin. The other
# cells stay where they are, and only the touched nets are routed again. A
# layout with no violation is left as it is.

read_db $::env(ECO_IN)
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
set block [ord::get_db_block]

# The timer sees extracted wires only once they are read back from a SPEF.
proc extract {name rules} {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_REPORT).$name.spef
  read_spef $::env(ECO_REPORT).$name.spef
}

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

# Limit and load of one driver pin, as the timer's check gives them
proc pin_load {pin report} {
  report_check_types -max_capacitance -net [get_nets -of_objects [get_pins $pin]] -digits 6 > $report
  set file [open $report]
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\((MET|VIOLATED)\)} $line -> name limit load] && $name eq $pin} {
      set found [list $limit $load]
    }
  }
  close $file
  if {![llength $found]} {
    utl::error FLW 954 "no load check of $pin"
  }
  return $found
}

proc macro_outputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Slew on the flow's own extraction
# ----------------------------------------------------------------------------

extract slew_before $::env(ECO_RCX)
read_sdc $::env(ECO_SDC)

# The sign-off's extraction read 15% more slew than this one on the worst
# pin of the final revision (0.783 against 0.68 ns), so the stage holds every
# pin to the limit less a fifth.
set_max_transition $::env(ECO_SLEW_NS) [current_design]
set drivers [slew_drivers $::env(ECO_REPORT).slew_before]

# ----------------------------------------------------------------------------
# SRAM output load on the kit's max RC rules
# ----------------------------------------------------------------------------

# Sign-off's slow corner reads 6% more load than this extraction on the
# worst SRAM output of the base (30.79 against 29.01 fF, run record r22), so
# an output is buffered once its load passes the limit less ECO_CAP_MARGIN.
extract load_before $::env(ECO_CAP_RCX)
set loaded {}
foreach iterm [macro_outputs] {
  set pin [pin_name $iterm]
  lassign [pin_load $pin $::env(ECO_REPORT).load_pin] limit load
  if {$load > $limit * (1.0 - $::env(ECO_CAP_MARGIN) / 100.0)} {
    lappend loaded $iterm
    puts [format "ELECTRICAL ECO %s load %.2f fF, limit %.2f fF" $pin [expr {$load * 1e3}] [expr {$limit * 1e3}]]
  }
}

if {![llength $drivers] && ![llength $loaded]} {
  puts "ELECTRICAL ECO no slew or load violation, layout left as it is"
  exit 0
}

# ----------------------------------------------------------------------------
# Sizing and buffering
# ----------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

set moved {}
set sized 0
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
    puts "ELECTRICAL ECO $name ($master) has no stronger cell in its family, left as it is"
    continue
  }
  replace_cell $name $stronger
  lappend moved $inst
  incr sized
  puts "ELECTRICAL ECO $name $master to $stronger"
}

# The buffer is placed at the SRAM pin, and legalising puts it on the
# nearest free site outside the macro.
set index 0
foreach iterm $loaded {
  set net    [$iterm getNet]
  set box    [$iterm getBBox]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set buffer [insert_buffer -buffer_cell $::env(ECO_CAP_BUFFER) -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name eco_load_$index -net_name eco_load_$index]
  set inst [$block findInst [get_full_name $buffer]]
  lappend moved $inst
  puts "ELECTRICAL ECO [pin_name $iterm] buffered by [$inst getName]"
  incr index
}

# Only the sized and new cells may move while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach inst $moved {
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

extract slew_after $::env(ECO_RCX)
set_max_transition $::env(ECO_SLEW_LIMIT_NS) [current_design]
set left [slew_drivers $::env(ECO_REPORT).slew_after]
if {[llength $left]} {
  utl::error FLW 953 "slew over the limit of $::env(ECO_SLEW_LIMIT_NS) ns at [join $left {, }]"
}

extract load_after $::env(ECO_CAP_RCX)
foreach iterm [macro_outputs] {
  set pin [pin_name $iterm]
  lassign [pin_load $pin $::env(ECO_REPORT).load_pin] limit load
  if {$load > $limit * (1.0 - $::env(ECO_CAP_MARGIN) / 100.0)} {
    utl::error FLW 955 [format "%s still drives %.2f fF against %.2f fF less %s%%" $pin \
      [expr {$load * 1e3}] [expr {$limit * 1e3}] $::env(ECO_CAP_MARGIN)]
  }
}
report_check_types -max_capacitance -violators > $::env(ECO_REPORT).load_after
set file [open $::env(ECO_REPORT).load_after]
set violations [regexp -all {\(VIOLATED\)} [read $file]]
close $file
if {$violations} {
  utl::error FLW 956 "load over a limit after the repair, see $::env(ECO_REPORT).load_after"
}

write_db $::env(ECO_OUT)
puts "ELECTRICAL ECO $sized drivers sized, [llength $loaded] SRAM outputs buffered, no slew over $::env(ECO_SLEW_LIMIT_NS) ns left"
