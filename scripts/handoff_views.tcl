# ============================================================================
# handoff_views.tcl : Liberty model and LEF abstract of the final layout
# ============================================================================

read_db $::env(LAYOUT_IN)
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}

set out    $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

read_spef $out/srch_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set sta_recovery_removal_checks_enabled 1

# Timing view of one corner, from constraints without driving cells, since
# the model would count the driver into every arc
write_timing_model -library_name srch_$corner -cell_name srch $out/srch_$corner.lib
set written [list $out/srch_$corner.lib]

# Abstract, once
if {![file exists $out/srch.lef]} {
  write_abstract_lef -bloat_occupied_layers $out/srch.lef
  lappend written $out/srch.lef
}

# The writer's own comment lines name the tool and its build, which would
# tell apart views that are otherwise equal, so they are left out.
foreach file $written {
  set input [open $file]
  set lines [split [read -nonewline $input] \n]
  close $input
  set output [open $file w]
  puts $output [join [lsearch -all -inline -not -regexp $lines {^\s*(#|/\*.*\*/\s*$)}] \n]
  close $output
}
