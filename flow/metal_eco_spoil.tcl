# ============================================================================
# metal_eco_spoil.tcl : a routed database that the metal change must refuse
# ============================================================================
#
# Writes a copy of the start with one fault planted at the first SRAM, for
# make metal-eco-fails:
#   no_clk1  clk1 taken off its net
#   not_tie  clk1 moved onto the net of csb0, which a logic gate drives
#   hi_used  the free HI output of clk1's tie cell put on a net of its own
#
# Environment: METAL_IN routed database, METAL_SPOIL fault, METAL_OUT database
# written.

set macro_master sky130_sram_2kbyte_1rw1r_32x512_8

read_db $::env(METAL_IN)
set block [ord::get_db_block]

set sram NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $macro_master} {
    set sram $inst
    break
  }
}
if {$sram == "NULL"} {
  puts "SPOIL FAIL no instance of $macro_master"
  exit 1
}

set clk1 [$sram findITerm clk1]
set net  [$clk1 getNet]
set tie  NULL
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie [$iterm getInst]
  }
}

switch $::env(METAL_SPOIL) {
  no_clk1 {
    $clk1 disconnect
  }
  not_tie {
    set csb0 [[$sram findITerm csb0] getNet]
    $clk1 disconnect
    $clk1 connect $csb0
  }
  hi_used {
    set spare [odb::dbNet_create $block spoil_hi]
    [$tie findITerm HI] connect $spare
  }
  default {
    puts "SPOIL FAIL no fault named $::env(METAL_SPOIL)"
    exit 1
  }
}
puts "SPOIL $::env(METAL_SPOIL) at [$sram getName]"
write_db $::env(METAL_OUT)
