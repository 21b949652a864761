# ============================================================================
# macros.tcl : SRAM placement, orientation and keep-outs
# ============================================================================

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

proc um {value} { expr {int(round($value * $::dbu))} }
proc microns {value} { expr {double($value) / $::dbu} }

# Nearest position on the router's 6.9 um cell grid, plus an offset
proc on_grid {value offset} {
  set pitch $::env(FP_GCELL_UM)
  expr {round(($value - $offset) / $pitch) * $pitch + $offset}
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set ::sram_master_name sky130_sram_2kbyte_1rw1r_32x512_8
set ::sram_master [[ord::get_db] findMaster $::sram_master_name]

proc find_sram {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master_name
        && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] SRAMs match $pattern, one expected"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Pin edges of the master
# ----------------------------------------------------------------------------

set ::macro_width  [microns [$::sram_master getWidth]]
set ::macro_height [microns [$::sram_master getHeight]]

# The edge that holds every pin of the pattern, from the LEF
proc pin_edge {pattern} {
  set edges {}
  foreach mterm [$::sram_master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        set gaps [list W $x E [expr {$::macro_width - $x}] S $y N [expr {$::macro_height - $y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        if {$nearest ni $edges} { lappend edges $nearest }
      }
    }
  }
  if {[llength $edges] != 1} {
    utl::error FLW 902 "pins $pattern of $::sram_master_name lie on edges {$edges}, one expected"
  }
  return [lindex $edges 0]
}

set ::data_edge    [pin_edge dout0*]
set ::control_edge [pin_edge csb0]
utl::info FLW 903 "port-0 data on edge $::data_edge, control on edge $::control_edge"

# ----------------------------------------------------------------------------
# Orientation rule
# ----------------------------------------------------------------------------

# The data edge faces the channel of the macro's logic and the control edge a
# column channel, so the orientation follows from the LEF's edges and not from
# a fixed table: port 1 then lies on the other two edges.
proc turned {edge orient} {
  set flip_y [dict create N S S N E E W W]
  set flip_x [dict create N N S S E W W E]
  switch $orient {
    R0   { return $edge }
    MX   { return [dict get $flip_y $edge] }
    MY   { return [dict get $flip_x $edge] }
    R180 { return [dict get $flip_x [dict get $flip_y $edge]] }
  }
}

proc orientation {data_side control_side} {
  foreach orient {R0 MX MY R180} {
    if {[turned $::data_edge $orient] eq $data_side
        && [turned $::control_edge $orient] eq $control_side} {
      return $orient
    }
  }
  utl::error FLW 904 "no orientation puts data $data_side and control $control_side"
}

# ----------------------------------------------------------------------------
# Rows and columns
# ----------------------------------------------------------------------------

set core       [$::block getCoreArea]
set core_left  [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_low   [microns [$core yMin]]
set core_high  [microns [$core yMax]]

set clearance $::env(FP_MACRO_CLEARANCE_UM)
set top_offset $::env(FP_GCELL_TOP_OFFSET_UM)

# Macro edges are put on the router's 6.9 um cell grid. The macro is 99 cells
# wide, so both sides fall on grid lines, and each top edge stands 0.8 um above
# a line, so that the cell it enters keeps nearly all its tracks.
set column_x [list [on_grid [expr {$core_left + $clearance}] 0]]
foreach column {1 2} {
  set previous [lindex $column_x end]
  lappend column_x [on_grid [expr {$previous + $::macro_width + $::env(FP_COLUMN_CHANNEL_UM)}] 0]
}

set south_top  [on_grid [expr {$core_low + $clearance + $::macro_height}] $top_offset]
set middle_top [on_grid [expr {$south_top + $::env(FP_CHANNEL_B_UM) + $::macro_height}] $top_offset]
set north_top  [on_grid [expr {$middle_top + $::env(FP_CHANNEL_A_UM) + $::macro_height}] $top_offset]
set row_y [dict create \
  south  [expr {$south_top  - $::macro_height}] \
  middle [expr {$middle_top - $::macro_height}] \
  north  [expr {$north_top  - $::macro_height}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# instance     row    column  data  control
set floorplan {
  *u_ram_psc0.*  north  0  S  E
  *u_ram_psc1.*  north  1  S  W
  *u_ram_ssc0.*  north  2  S  W
  *u_ram_psc2.*  middle 0  N  E
  *u_ram_prf1.*  middle 1  S  W
  *u_ram_ssc1.*  middle 2  N  W
  *u_ram_buf0.*  south  0  N  E
  *u_ram_buf1.*  south  1  N  W
  *u_ram_prf0.*  south  2  N  W
}

foreach {pattern row column data_side control_side} $floorplan {
  set inst   [find_sram $pattern]
  set orient [orientation $data_side $control_side]
  $inst setOrient $orient
  $inst setLocation [um [lindex $column_x $column]] [um [dict get $row_y $row]]
  $inst setPlacementStatus FIRM
  utl::info FLW 905 [format "%-22s %-4s at %8.2f %8.2f" [$inst getName] $orient \
    [lindex $column_x $column] [dict get $row_y $row]]
}

# ----------------------------------------------------------------------------
# Tie-route clearance
# ----------------------------------------------------------------------------

# Port-1 pins of the outer macros face the core edge. A hard placement
# blockage keeps the strip between such a macro and the edge free for the tie
# routes.
foreach {pattern row column data_side control_side} $floorplan {
  set box [[find_sram $pattern] getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
  set strips {}
  if {$x1 - $core_left  < 2 * $clearance} { lappend strips [list $core_left $y1 $x1 $y2] }
  if {$core_right - $x2 < 2 * $clearance} { lappend strips [list $x2 $y1 $core_right $y2] }
  if {$y1 - $core_low   < 2 * $clearance} { lappend strips [list $x1 $core_low $x2 $y1] }
  if {$core_high - $y2  < 2 * $clearance} { lappend strips [list $x1 $y2 $x2 $core_high] }
  foreach strip $strips {
    lassign $strip left low right high
    odb::dbBlockage_create $::block [um $left] [um $low] [um $right] [um $high]
  }
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# The placer packs the column channels between macros, and global routing then
# overflows where they open into channels A and B. Soft blockages keep the
# ends of each column channel for wires.
set mouth $::env(FP_CHANNEL_MOUTH_UM)
foreach column {0 1} {
  set x1 [expr {[lindex $column_x $column] + $::macro_width}]
  set x2 [lindex $column_x [expr {$column + 1}]]
  foreach row {south middle north} {
    set y1 [dict get $row_y $row]
    set y2 [expr {$y1 + $::macro_height}]
    if {$row ne "south"} {
      set blockage [odb::dbBlockage_create $::block [um $x1] [um $y1] [um $x2] [um [expr {$y1 + $mouth}]]]
      $blockage setSoft
    }
    if {$row ne "north"} {
      set blockage [odb::dbBlockage_create $::block [um $x1] [um [expr {$y2 - $mouth}]] [um $x2] [um $y2]]
      $blockage setSoft
    }
  }
}
