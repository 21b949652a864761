# ============================================================================
# placement_seed.tcl : units seeded in their floorplan regions
# ============================================================================

# Global placement starts from places in each unit's floorplan region (plan
# section 7), and the glue between units from the least wire length to them,
# so that the start follows the plan and repeats. On its own this did not
# keep timing-driven placement from taking the matched filter to the east
# column, and with placement driven by wire length it changed the wire by
# 0.3% (run record r19). The draw is seeded.

set ::block [ord::get_db_block]
expr {srand(1)}

# ----------------------------------------------------------------------------
# Regions from the macros
# ----------------------------------------------------------------------------

set columns {}
set rows {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend columns [$box xMin] [$box xMax]
  lappend rows [$box yMin] [$box yMax]
}
set columns [lsort -integer -unique $columns]
set rows    [lsort -integer -unique $rows]
if {[llength $columns] != 6 || [llength $rows] != 6} {
  utl::error FLW 941 "macros stand in [expr {[llength $columns] / 2}] columns and [expr {[llength $rows] / 2}] rows, not 3 by 3"
}

set core   [$::block getCoreArea]
set west   [$core xMin]
set south  [$core yMin]
set east   [$core xMax]
set north  [$core yMax]
set column [lindex $columns end]
set middle [expr {($south + $north) / 2}]

set regions [dict create]
dict set regions channel_a  [list $west [lindex $rows 3] $column [lindex $rows 4]]
dict set regions channel_b  [list $west [lindex $rows 1] $column [lindex $rows 2]]
dict set regions east_upper [list $column $middle $east $north]
dict set regions east_lower [list $column $south $east $middle]
dict set regions east       [list $column $south $east $north]

set units {
  u_smp_if    channel_a
  u_psc_mf    channel_a
  u_psc_acc   channel_a
  u_ssc_corr  east_upper
  u_cfd       east_upper
  u_cfg_rx    east_upper
  u_rpt_tx    east_upper
  u_sched     east
  u_buf       channel_b
  g_gen       channel_b
  u_energy    east_lower
  u_metrics   east_lower
}

# ----------------------------------------------------------------------------
# Unit cells at random places in their regions
# ----------------------------------------------------------------------------

# Array instances keep the escaped bracket of the DEF (g_gen\[0\]).
set seeded [dict create]
set held {}
set glue {}
foreach inst [$::block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set region ""
  foreach {unit place} $units {
    set next [string index $name [string length $unit]]
    if {[string first $unit $name] == 0 && $next in {. \\ \[}} {
      set region $place
      dict incr seeded $unit
      break
    }
  }
  if {$region eq ""} {
    lappend glue $inst
    continue
  }
  lassign [dict get $regions $region] x1 y1 x2 y2
  $inst setLocation [expr {int($x1 + rand() * ($x2 - $x1))}] [expr {int($y1 + rand() * ($y2 - $y1))}]
  $inst setPlacementStatus FIRM
  lappend held $inst
}

foreach {unit place} $units {
  if {![dict exists $seeded $unit]} {
    utl::error FLW 942 "no cell of $unit found for region $place"
  }
  utl::info FLW 943 [format "%-12s %-12s %6d cells" $unit $place [dict get $seeded $unit]]
}
utl::info FLW 944 "[llength $glue] cells between units placed by wire length"

# ----------------------------------------------------------------------------
# Glue by wire length, then every cell free again
# ----------------------------------------------------------------------------

global_placement -skip_nesterov_place -initial_place_max_iter 20

foreach inst $held {
  $inst setPlacementStatus PLACED
}
