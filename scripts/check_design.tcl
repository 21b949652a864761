# ============================================================================
# check_design.tcl : constraints, macros and supplies of a saved layout
# ============================================================================

read_db $::env(LAYOUT_IN)
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {passed text} {
  puts [format "%-5s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
  if {!$passed} { incr ::failures }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every query of the SDC is watched, so that a name that matches nothing is a
# failure here and not only a warning: each pattern of a query is looked up
# again by itself.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern [expr {[llength $patterns] ? $patterns : [list {}]}] {
        set alone [expr {$pattern eq "" ? $options : [concat $options [list $pattern]]}]
        if {![llength [::watched_COMMAND -quiet {*}[lsearch -all -inline -not -exact $alone -quiet]]]} {
          lappend ::unmatched "COMMAND $options $pattern"
        }
      }
    }
    return [::watched_COMMAND {*}$args]
  }]
}
source $::env(LAYOUT_SDC)
verdict [expr {![llength $unmatched]}] "every query of [file tail $::env(LAYOUT_SDC)] matches ([llength $unmatched] do not)"
foreach query [lrange $unmatched 0 9] {
  puts "      matches nothing: $query"
}

# check_setup's answer does not tell every finding, so its report is read: a
# heading line and the pins below it. A pin that is held constant, as the
# tied clock of an unused SRAM port, is idle and no finding.
sta::redirect_string_begin
check_setup -verbose
set findings {}
set heading ""
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![string is space [string index $line 0]]} {
    set heading [string trim $line]
    dict set findings $heading {}
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} continue
  dict lappend findings $heading [string trim $line]
}
set live [dict filter $findings script {heading pins} { expr {[llength $pins] || ![string match "*:*" $heading]} }]
verdict [expr {![dict size $live]}] "check_setup finds no unconstrained endpoint, unclocked register, loop or stray clock"
dict for {heading pins} $live {
  puts "      $heading [lrange $pins 0 4]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 9}] "[llength $macros] macros"

foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
                   && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                   && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]
                   && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
                   && [$inst getOrient] in {R0 MX MY R180}}]
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      set legal 0
    }
  }
  verdict $legal "$name [$inst getOrient] [$inst getPlacementStatus]: fixed, on the grid, inside the core, apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $loose]}] "every supply pin on a supply net ([llength $loose] not)"
foreach name [lrange $loose 0 9] {
  puts "      loose: $name"
}

# The grid must reach each macro: vias from the met5 straps down onto the
# met4 sides of its rings.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  verdict [expr {$net ne "NULL" && [llength [$net getBTerms]]}] "$net_name has block pins"
  if {$net eq "NULL"} continue
  foreach inst $macros {
    set box [$inst getBBox]
    set vias 0
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { incr vias }
      }
    }
    verdict [expr {$vias > 0}] "$net_name reaches [$inst getName] by $vias vias"
  }
}

if {[info exists ::env(LAYOUT_LEGAL)] && $::env(LAYOUT_LEGAL)} {
  foreach net_name {VDD VSS} {
    verdict [expr {![catch {check_power_grid -net $net_name}]}] "check_power_grid on $net_name"
  }
}

puts "CHECK [expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
