# ============================================================================
# pins.tcl : ports on their edges beside the channels of their logic
# ============================================================================

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Channels from the placed macros
# ----------------------------------------------------------------------------

set die       [$::block getDieArea]
set die_right [microns [$die xMax]]
set core      [$::block getCoreArea]
set core_low  [microns [$core yMin]]
set core_high [microns [$core yMax]]

set lefts {}
set lows  {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sram [$inst getMaster]
  set box  [$inst getBBox]
  lappend lefts [microns [$box xMin]]
  lappend lows  [microns [$box yMin]]
}
set lefts [lsort -real -unique $lefts]
set lows  [lsort -real -unique $lows]
if {[llength $lefts] != 3 || [llength $lows] != 3} {
  utl::error FLW 921 "macros stand in [llength $lefts] columns and [llength $lows] rows, 3 by 3 expected"
}

set width  [microns [$sram getWidth]]
set height [microns [$sram getHeight]]

# mouth of the column channel between columns 1 and 2
set clock_x [expr {([lindex $lefts 1] + $width + [lindex $lefts 2]) / 2}]
# channel A, between the middle and north rows
set sample_y [expr {([lindex $lows 1] + $height + [lindex $lows 2]) / 2}]
# upper half of the east column
set stream_low  [expr {($core_low + $core_high) / 2 + 20}]
set stream_high [expr {$core_high - 20}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}

# Ports spread out from a clock pin on both sides, the nearest at a gap of
# two pitches, so that the clock pin has no close neighbour
proc place_around {names edge center pitch layer} {
  set offset [expr {2 * $pitch}]
  set side 1
  foreach name $names {
    set at [expr {$center + $side * $offset}]
    switch $edge {
      south { set location [list $at 0] }
      west  { set location [list 0 $at] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    if {$side < 0} { set offset [expr {$offset + $pitch}] }
    set side [expr {-$side}]
  }
}

# clock, reset and scan on the south edge
place_pin -pin_name clk -layer met2 -location [list $clock_x 0] -force_to_die_boundary
set south [port_names {rst_n test_mode scan_en scan_in[*] scan_out[*]}]
place_around $south south $clock_x 2.30 met2

# sample interface on the west edge at channel A
place_pin -pin_name smp_clk -layer met3 -location [list 0 $sample_y] -force_to_die_boundary
set west [port_names {smp_rst_n smp_valid smp_i[*] smp_q[*]}]
place_around $west west $sample_y 4.08 met3

# both stream links on the east edge, beside the upper east column
set east [port_names {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata[*]}]
set pitch [expr {($stream_high - $stream_low) / ([llength $east] - 1)}]
set y $stream_high
foreach name $east {
  place_pin -pin_name $name -layer met3 -location [list $die_right $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set open {}
foreach bterm [$::block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend open [$bterm getName] }
}
if {[llength $open]} {
  utl::error FLW 922 "ports left without a place: $open"
}
