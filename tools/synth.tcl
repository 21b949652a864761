# ============================================================================
# synth.tcl : synthesis of srch with a count of cells by unit
# ============================================================================

set out $env(SYNTH_OUT)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner comes first, since the first library sets the units, and
# the macro last.
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use -quiet $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------------

set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$env(SYNTH_RTL)

# Every module is kept while it is built, so that cells can be counted by
# unit, and logic is still optimised across the borders.
set_keep_hierarchy -all -across

# Registers keep the names and the polarity of the RTL, so that the
# register-by-register checks of sign-off and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesis aims at a late derate 5% over the layout's 5%, so that placement
# wires and the scan muxes find some time left on the adder chains.
set_timing_derate -late 1.10

# The clock gates are instantiated in srch_clock_gate and stay, also where an
# enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Reports before flattening
# ----------------------------------------------------------------------------

report_cell_usage > $out/cell_usage.txt
report_results    > $out/results.txt
report_estimate   > $out/estimate.txt

# Cells by unit: a cell belongs to the outermost instance named after a unit
# (u_psc_mf, g_bank[3].u_despread), and the wrappers at the top are grouped.
set units {smp_if psc_mf psc_acc ssc_corr cfd sched buf codegen despread energy metrics cfg_rx rpt_tx}
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  set instance ""
  foreach level [lrange [split $name /] 0 end-1] {
    set leaf [regsub {\[[^\]]*\]} [lindex [split $level .] end] {}]
    if {[regexp {^u_(.*)$} $leaf -> base] && $base in $units} {
      set unit srch_$base
      set instance $level
      break
    }
    if {[string match u_ram_* $leaf]} {
      set unit srch_sram_512x32
      set instance $level
      break
    }
  }
  set master [get_property $cell ref_name]
  dict lappend counts $unit [list $instance $master [get_property $cell area]]
}

set table [open $out/units.txt w]
puts $table [format "%-18s %9s %8s %8s %12s" unit instances cells flops area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  set instances [dict create]
  set cells 0
  set flops 0
  set area 0.0
  foreach entry [dict get $counts $unit] {
    lassign $entry instance master cell_area
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    dict set instances $instance 1
    incr cells
    if {[regexp {__(s?e?df|dlx)} $master]} { incr flops }
    set area [expr {$area + $cell_area}]
  }
  puts $table [format "%-18s %9d %8d %8d %12.1f" $unit [dict size $instances] $cells $flops $area]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
puts $table [format "%-18s %9s %8d %8s %12.1f" total "" $total_cells "" $total_area]
close $table

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Flat, with every made-up name led by the path of its unit, so that the
# floorplan can assign cells to regions by name.
write_netlist -flat -paths $out/srch.v
