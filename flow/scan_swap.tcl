# ============================================================================
# scan_swap.tcl : every flop becomes its scan twin
# ============================================================================

set db    [ord::get_db]
set ::block [ord::get_db_block]

set scan_enable [[$::block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "the scan_en port drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twin of a kit flop carries the same name with an s in front
# (dfrtp to sdfrtp, edfxtp to sedfxtp) and every pin of the flop. The
# database swaps masters only between cells with the same pins, so each flop
# is replaced by a new instance of its twin under its own name.
set swapped  0
set by_cell  [dict create]
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "[$master getName] of [$inst getName] has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $::block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  dict incr by_cell [$twin getName]
  incr swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

dict for {cell count} $by_cell {
  utl::info FLW 913 [format "%-28s %6d" $cell $count]
}
utl::info FLW 914 "$swapped flops swapped to scan flops, scan inputs open until stitching"
