# ============================================================================
# metal_eco.tcl : port 1's clock of each SRAM onto a high tie, in metal alone
# ============================================================================
#
# Design review finding 28: each SRAM's clk1 is tied low, so port 1's word
# line and sense enable, which the macro gates with clk1 low and its
# registered chip select, can be on from power-up. The fix ties clk1 high. On
# a routed layout whose cells are fixed it is made in metal: every clk1 is
# driven by the LO output of a tie cell of its own, whose HI output is free.
#
# For each SRAM the script finds by query its clk1 pin, the tie cell that
# drives it and that cell's HI output, and takes the shorter of two wires,
# each routed in a trial with every other net's wiring held in place:
#   own  the tie's HI output takes over clk1's net, with its wire and any
#        antenna diode on it, and LO is left without a net;
#   csb1 clk1 joins the net that already ties csb1 high, from a tie of its own.
# A choice whose pin can't be reached without moving other wires fails its
# trial. The old net is removed when only its driver is left on it. Then all
# moves are made at once, only the changed nets are routed, incrementally, on
# met1 to met4, and the result is checked: no cell added, removed, moved or
# resized, no routing violation and no open.
#
# It stops with an error if a clk1 pin is missing, if it is not driven by the
# LO output of a tie cell, if that cell's HI output is in use, or if neither
# choice routes.
#
# Environment: METAL_IN routed database, METAL_SDC its constraints, METAL_LIBS
# Liberty files, METAL_RC the platform's wire values, METAL_OUT database written,
# METAL_REPORT the printed difference, METAL_DRC the routing check's report.

foreach name {METAL_IN METAL_SDC METAL_LIBS METAL_RC METAL_OUT METAL_REPORT METAL_DRC} {
  if {![info exists ::env($name)]} {
    puts "ECO FAIL $name is not set"
    exit 1
  }
}

set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set tie_master   sky130_fd_sc_hd__conb_1
set route_args   {-bottom_routing_layer met1 -top_routing_layer met4 -no_timing -bridge_antennas -verbose 0}

set report [open $::env(METAL_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}
proc fail {text} {
  say "ECO FAIL $text"
  close $::report
  exit 1
}

foreach lib $::env(METAL_LIBS) {
  read_liberty $lib
}
read_db $::env(METAL_IN)
read_sdc $::env(METAL_SDC)
source $::env(METAL_RC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
  if {$net == "NULL"} {
    return "-"
  }
  return [$net getName]
}

proc wire_um {net} {
  if {$net == "NULL" || [$net getWire] == "NULL"} {
    return 0.0
  }
  return [expr {[[$net getWire] getLength] / double($::dbu)}]
}

# The shapes of a net's wire, each as a key: a via by name and place, a wire
# by layer and box, with its length in the value (0 for a via).
proc wire_shapes {net} {
  set shapes [dict create]
  if {$net == "NULL" || [$net getWire] == "NULL"} {
    return $shapes
  }
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      dict set shapes [list [$via getName] {*}$box] 0
    } else {
      set long [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      dict set shapes [list [[$shape getTechLayer] getName] {*}$box] $long
    }
  }
  return $shapes
}

# the one output pin on a net, or NULL
proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return NULL
  }
  return [lindex $drivers 0]
}

# instance, position and cell of every instance, to show that none changed
proc cell_table {} {
  set table {}
  foreach inst [$::block getInsts] {
    lappend table [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $table]
}

# The SRAMs, their clk1 and csb1 tie cells
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $macro_master} {
    continue
  }
  set name [$inst getName]
  set clk1 [$inst findITerm clk1]
  if {$clk1 == "NULL" || [$clk1 getNet] == "NULL"} {
    fail "clk1 of $name is missing or has no net"
  }
  set old_net [$clk1 getNet]
  set lo [driver_of $old_net]
  if {$lo == "NULL" || [[[$lo getInst] getMaster] getName] != $tie_master || [[$lo getMTerm] getName] != "LO"} {
    set by [expr {$lo == "NULL" ? "no single output" : [pin_name $lo]}]
    fail "clk1 of $name (net [net_name $old_net]) is driven by $by, not by the LO output of a $tie_master"
  }
  set tie [$lo getInst]
  set hi  [$tie findITerm HI]
  if {[$hi getNet] != "NULL"} {
    fail "the HI output of [$tie getName], which drives clk1 of $name, is in use (net [net_name [$hi getNet]])"
  }
  set csb1 [$inst findITerm csb1]
  set csb1_net [expr {$csb1 == "NULL" ? "NULL" : [$csb1 getNet]}]
  set csb1_tie NULL
  if {$csb1_net != "NULL"} {
    set csb1_drv [driver_of $csb1_net]
    if {$csb1_drv != "NULL" && [[[$csb1_drv getInst] getMaster] getName] == $tie_master
        && [[$csb1_drv getMTerm] getName] == "HI"} {
      set csb1_tie $csb1_drv
    }
  }
  lappend srams [dict create name $name clk1 $clk1 old_net $old_net lo $lo hi $hi tie $tie \
                             csb1_net $csb1_net csb1_tie $csb1_tie \
                             old_name [net_name $old_net] csb1_name [net_name $csb1_net]]
}
if {[llength $srams] == 0} {
  fail "no instance of $macro_master"
}
say "ECO [llength $srams] instances of $macro_master in [$block getName], read from $::env(METAL_IN)"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Makes one choice for one SRAM; returns the nets that it changes and the net
# that it leaves without a load, if any.
proc apply_choice {sram choice} {
  set clk1    [dict get $sram clk1]
  set old_net [dict get $sram old_net]
  set lo      [dict get $sram lo]
  set hi      [dict get $sram hi]
  if {$choice == "own"} {
    $lo disconnect
    $hi connect $old_net
    return [list [list $old_net] NULL]
  }
  set csb1_net [dict get $sram csb1_net]
  $clk1 disconnect
  $clk1 connect $csb1_net
  set left [$old_net getITerms]
  if {[llength $left] == 1} {
    # only LO is left: the net goes, and LO with it
    return [list [list $csb1_net] $old_net]
  }
  return [list [list $csb1_net $old_net] NULL]
}

# Every routed signal net is held: its wire is taken off the net and its
# shapes stand in as special wires, which the router does not move. A net
# that a choice changes is released again before the choice is made. The
# held nets are kept by name, with their wires, in ::held.
proc hold_wires {} {
  set ::held [dict create]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set ::held [$net getName] [list $net $wire]
  }
}

# Gives the named nets their wires back; with forget, they leave ::held.
proc release_wires {names {forget 0}} {
  foreach name $names {
    if {![dict exists $::held $name]} {
      continue
    }
    lassign [dict get $::held $name] net wire
    if {![$net isSpecial]} {
      continue
    }
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    if {$forget} {
      dict unset ::held $name
    }
  }
}

# routing violations in the router's report
proc violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set fh [open $file]
  set count [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
  return $count
}

# Releases the nets that the choices change, makes the choices, routes those
# nets with all else held, and returns {ok nets removed}, with ok 0 where
# routing failed or left violations. In a trial, end_trial -undo takes all
# of it back, the hold of the released nets too.
proc route_choices {choices drc forget} {
  set names {}
  foreach {sram choice} $choices {
    lappend names [dict get $sram old_name]
    if {$choice == "csb1"} {
      lappend names [dict get $sram csb1_name]
    }
  }
  release_wires $names $forget
  global_route -start_incremental
  set moving {}
  set removed {}
  foreach {sram choice} $choices {
    lassign [apply_choice $sram $choice] nets gone
    lappend moving {*}$nets
    if {$gone != "NULL"} {
      lappend removed [$gone getName]
      odb::dbNet_destroy $gone
    }
  }
  global_route -end_incremental
  file delete -force $drc
  set ok [expr {![catch {detailed_route {*}$::route_args -output_drc $drc} message]}]
  if {!$ok} {
    say "ECO   router: [lindex [split $message \n] 0]"
  } elseif {[violations $drc] > 0} {
    say "ECO   router: [violations $drc] violations left"
    set ok 0
  }
  return [list $ok $moving $removed]
}

# ----------------------------------------------------------------------------
# Choices, by trial
# ----------------------------------------------------------------------------

set cells_before [cell_table]
hold_wires
say "ECO [dict size $held] routed nets held"

# A choice is measured by the wire that it draws anew: the shapes of the
# nets that it changes that were not there before. The own HI output keeps
# the old net's wire and needs only a way into its pin; csb1's net gets a
# branch to clk1. The old net's wire that a choice takes away is not counted.
set choices {}
set drc_trial $::env(METAL_DRC).trial
foreach sram $srams {
  set name [dict get $sram name]
  set drawn {}
  foreach choice {own csb1} {
    if {$choice == "csb1" && [dict get $sram csb1_tie] == "NULL"} {
      say "ECO   $name: csb1 is not tied high by a tie cell of its own"
      continue
    }
    set names [list [dict get $sram old_name]]
    if {$choice == "csb1"} {
      lappend names [dict get $sram csb1_name]
    }
    begin_trial
    release_wires $names
    set before [dict create]
    foreach net_name $names {
      dict set before $net_name [wire_shapes [$block findNet $net_name]]
    }
    lassign [route_choices [list $sram $choice] $drc_trial 0] ok nets removed
    if {$ok} {
      set um 0.0
      set vias 0
      foreach net $nets {
        set old [expr {[dict exists $before [$net getName]] ? [dict get $before [$net getName]] : {}}]
        dict for {key long} [wire_shapes $net] {
          if {![dict exists $old $key]} {
            set um [expr {$um + $long / double($dbu)}]
            incr vias [expr {$long == 0}]
          }
        }
      }
      dict set drawn $choice $um
      say [format "ECO   %s: %s routes, drawing %.1f um of wire and %d vias anew" $name $choice $um $vias]
    } else {
      say "ECO   $name: $choice does not route with the other wires held"
    }
    end_trial -undo
  }
  if {[dict size $drawn] == 0} {
    fail "neither choice routes for clk1 of $name"
  }
  set best [lindex [lsort -real -stride 2 -index 1 $drawn] 0]
  lappend choices $sram $best
}
file delete -force $drc_trial

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

lassign [route_choices $choices $::env(METAL_DRC) 1] ok moving removed
if {!$ok} {
  fail "the changed nets do not route together with the other wires held"
}
release_wires [dict keys $held] 1

set moved 0
foreach {sram choice} $choices {
  set name [dict get $sram name]
  set from "[dict get $sram old_name] ([pin_name [dict get $sram lo]])"
  if {$choice == "own"} {
    set to "[dict get $sram old_name] ([pin_name [dict get $sram hi]]), its net with its wire moved from LO to HI"
  } else {
    set to "[dict get $sram csb1_name] ([pin_name [dict get $sram csb1_tie]]), the net of csb1"
  }
  set clk1 [dict get $sram clk1]
  set now [driver_of [$clk1 getNet]]
  if {$now == "NULL" || [[$now getMTerm] getName] != "HI"} {
    fail "clk1 of $name is not on a HI output after the change"
  }
  set box [$clk1 getBBox]
  say [format "MOVE %s/clk1 from %s to %s; pin at (%.2f, %.2f) um" $name $from $to \
    [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  incr moved
}
foreach name $removed {
  say "REMOVE net $name, left with its driver alone"
}
foreach net $moving {
  if {[llength [$net getITerms]] > 0} {
    say [format "ROUTE net %s, %.1f um, pins %s" [$net getName] [wire_um $net] \
      [join [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]] " "]]
  }
}

if {[cell_table] != $cells_before} {
  fail "the cells or their places changed"
}
set opens [check_wiring]
if {$opens != 0} {
  fail "$opens wiring faults after the change"
}
file delete -force $::env(METAL_DRC)
detailed_route -check_only -output_drc $::env(METAL_DRC)
if {[violations $::env(METAL_DRC)] > 0} {
  fail "[violations $::env(METAL_DRC)] routing violations in the changed layout, listed in $::env(METAL_DRC)"
}
say "ECO $moved pins moved, [llength $removed] nets removed, [llength $moving] nets routed; cells, places and orientations unchanged; 0 routing violations; 0 wiring faults"

write_db $::env(METAL_OUT)
close $report
