# ============================================================================
# base_placement.tcl : macros, pins and blockages placed as in the base
# ============================================================================

set ::block [ord::get_db_block]

# The DEF updates the place, orientation and status of each macro and port
# that the netlist has under the same name.
read_def -incremental $::env(START_PLACEMENT_DEF)

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# An incremental read takes no blockages, so the base's are made here. The
# halo blockages tied to a macro are left to the macro placer, which makes
# them again.
set start [open $::env(START_PLACEMENT_DEF)]
set blockages 0
while {[gets $start line] >= 0} {
  if {![regexp {^\s*-\s+PLACEMENT\s+(.*)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
          $line -> options x1 y1 x2 y2]} continue
  if {[string match "*COMPONENT*" $options]} continue
  set blockage [odb::dbBlockage_create $::block $x1 $y1 $x2 $y2]
  if {[string match "*SOFT*" $options]} { $blockage setSoft }
  incr blockages
}
close $start

# ----------------------------------------------------------------------------
# Every macro and port placed
# ----------------------------------------------------------------------------

set open {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend open [$inst getName]
  }
}
foreach bterm [$::block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend open [$bterm getName] }
}
if {[llength $open]} {
  utl::error FLW 943 "not placed by the base's floorplan: $open"
}
utl::info FLW 944 "macros, ports and $blockages blockages placed as in the base's floorplan"
